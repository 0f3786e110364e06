Release 3.0, area breakdown of release 2.1
==========================================

Release 3.0 takes area back. Its die is derived by the outline rule of
``flow/outline.tcl`` from the two levels' synthesized area, so a smaller die
comes only from fewer cells. This record breaks release 2.1's area down before
any change, in the outline's own terms: cells without buffers, every flop as
its scan twin, one tie cell per tied pin, and the SRAMs. The candidates are
chosen from it in the run record Release 3.0, candidates and goals.

Method
------

``make area-breakdown`` synthesizes each level of release 2.1's patched
sources with ``scripts/area_breakdown.tcl``: the synthesis stage's reader,
flattening, Kogge-Stone carry trees, flop map and ABC script, with each cell
labelled after flattening by the source file that it came from, and each
label's gates mapped as a module of their own. The MAC lane is kept as a
module through flattening, so the three lanes are counted apart, and the
multipliers are moved into modules of their own before the map, since the
map that expands them drops the label. ``scripts/area_breakdown.py`` then
counts each module in the outline's terms.

Each level is run twice. The unit run has one module a unit. The class run
splits each unit's logic further into adders, partial products and other
logic. That split stops ABC from optimizing across the classes and grows a
MAC lane by about 14% (85,507 against 75,181 um²), so the tables take each
unit's area from the unit run and divide its logic among the three classes
in the class run's proportions. Flops, clock gates, ties and SRAMs are
counted by cell type, exactly. ``make area-breakdown-fails`` shows the script
refusing the top's statistics read as the slice's (``unknown unit label
table``).

Even the unit run stops ABC at the unit boundaries, so its totals are a
little above the synthesis stage's flat figures, which the outline uses:

.. list-table:: Breakdown against the synthesis stage (um², outline terms)
   :header-rows: 1

   * - level
     - breakdown
     - synthesis stage
     - difference
     - flops
   * - slice
     - 351,914
     - 334,443
     - +5.2%
     - 1,799 (1,799)
   * - top
     - 330,919
     - 316,211
     - +4.7%
     - 2,522 (2,479)

The shares below are therefore good to a few percent. Every candidate's
saving is measured with the synthesis stage itself, never with this script.

The slice
---------

.. list-table:: Slice area by unit and class (um², outline terms, unit run of ``make area-breakdown``)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - scan flops
     - clock gates
     - adders
     - partial products
     - ties
     - other logic
     - SRAMs
     - total
   * - accumulator
     - 830
     - 210
     - 13,336
     - 154
     - 2,601
     - 0
     - 1,437
     - 2,875
     - 0
     - 20,403
   * - banks
     - 374
     - 76
     - 4,826
     - 0
     - 961
     - 0
     - 290
     - 1,582
     - 192,533
     - 200,193
   * - convolver control
     - 2,099
     - 238
     - 15,114
     - 31
     - 1,225
     - 1,045
     - 1,343
     - 13,820
     - 0
     - 32,577
   * - MAC lane 0
     - 6,924
     - 208
     - 13,209
     - 0
     - 5,151
     - 47,334
     - 1,510
     - 7,978
     - 0
     - 75,181
   * - MAC lane 1
     - 6,924
     - 208
     - 13,209
     - 0
     - 5,151
     - 47,334
     - 1,510
     - 7,978
     - 0
     - 75,181
   * - MAC lane 2
     - 6,924
     - 208
     - 13,209
     - 0
     - 5,151
     - 47,334
     - 1,510
     - 7,978
     - 0
     - 75,181
   * - taps SRAM
     - 47
     - 41
     - 2,604
     - 0
     - 0
     - 0
     - 298
     - 49
     - 50,489
     - 53,439
   * - stream
     - 935
     - 166
     - 10,542
     - 123
     - 567
     - 237
     - 697
     - 6,239
     - 0
     - 18,405
   * - registers
     - 456
     - 123
     - 7,811
     - 0
     - 182
     - 0
     - 276
     - 3,220
     - 0
     - 11,488
   * - ring
     - 100
     - 23
     - 1,461
     - 0
     - 60
     - 0
     - 0
     - 662
     - 0
     - 2,183
   * - slice glue
     - 840
     - 298
     - 18,924
     - 0
     - 0
     - 0
     - 7,795
     - 3,986
     - 0
     - 30,705
   * - total
     - 26,453
     - 1,799
     - 114,244
     - 308
     - 21,047
     - 143,285
     - 16,663
     - 56,366
     - 243,022
     - 594,937

The three MAC lanes hold 64% of the slice's cell area (225,543 of
351,914 um²), and their Booth partial-product trees alone 40%. Each lane
registers its two carry-save pairs (4 × 39 bits, 131 flops after synthesis
drops the constant bits) between the product trees and the accumulate,
which is 9,300 um² a lane with their tie cells. Every adder is a Kogge-Stone
tree: 21,047 um², 6% of the slice, of which the six 39-bit accumulate
adders of the lanes take 15,453. The slice glue is mostly the read-data
registers beside the three SRAMs (160 flops) and the tie cells of the SRAMs'
unused pins (BIST, masks).

The top
-------

.. list-table:: Top area by unit and class (um², outline terms, unit run of ``make area-breakdown``)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - scan flops
     - clock gates
     - adders
     - partial products
     - ties
     - other logic
     - SRAMs
     - total
   * - banks
     - 1,217
     - 308
     - 19,559
     - 0
     - 0
     - 0
     - 2,235
     - 7,430
     - 1,055,785
     - 1,085,009
   * - table
     - 168
     - 43
     - 2,731
     - 0
     - 0
     - 0
     - 312
     - 1,187
     - 49,488
     - 53,718
   * - scatter pipeline
     - 13,311
     - 1,340
     - 85,095
     - 31
     - 4,105
     - 104,026
     - 8,542
     - 7,139
     - 0
     - 208,938
   * - pulse control
     - 1,066
     - 272
     - 17,273
     - 0
     - 1,979
     - 325
     - 1,981
     - 4,545
     - 0
     - 26,103
   * - echo collection
     - 1,197
     - 214
     - 13,590
     - 185
     - 246
     - 161
     - 0
     - 7,537
     - 0
     - 21,719
   * - load intake
     - 451
     - 129
     - 8,192
     - 123
     - 235
     - 0
     - 929
     - 3,120
     - 0
     - 12,599
   * - registers
     - 647
     - 174
     - 11,050
     - 0
     - 0
     - 0
     - 305
     - 4,423
     - 0
     - 15,778
   * - ring
     - 103
     - 23
     - 1,461
     - 0
     - 59
     - 0
     - 0
     - 665
     - 0
     - 2,184
   * - top glue
     - 233
     - 19
     - 1,207
     - 0
     - 0
     - 0
     - 7,243
     - 1,695
     - 0
     - 10,144
   * - total
     - 18,393
     - 2,522
     - 160,157
     - 339
     - 6,624
     - 104,512
     - 21,548
     - 37,739
     - 1,105,273
     - 1,436,192

The scatter pipeline holds 63% of the top's cell area. Its partial products
are the twelve multiplies of the rotation, the carrier phase and the
amplitude, each split into registered halves whose sums form the next
stage, and its 1,340 flops are those halves, the fields that travel with
them, and the four 64-bit bank words registered beside the banks. Scan flops
are 48% of the top's cell area.

The die of release 2.1's sources
--------------------------------

The outline rule applied to release 2.1's two syntheses (slice 334,443 +
243,022 um², top 316,211 + 1,105,273 um², flat 3,731,344 um²) gives a top
die of 3,261.60 × 2,328.48 um (7,594,570 um²), a little above release 2.x's
die, which release 1.0's syntheses sized (3,258.24 × 2,328.48 um,
7,586,750 um²). The specification's target of at most 7,207,400 um² needs a
flat area of at most about 3,535,000 um² by the same rule (a flat area of
3,534,000 um² gives 7,204,620 um², one of 3,537,000 um² gives
7,210,063 um²). That is about 196,000 um² less cell area, 11.9% of the flat
1,653,983 um², and since four slices share one macro, each um² taken from
the slice counts four times.

Figures from ``make area-breakdown`` and the syntheses of release 2.1's
levels (``build/hemera_slice_2_1/synth``, ``build/hemera_2_1/synth``) in the
working folder at ``29fb968``; the rule probed with
``OUTLINE_SLICE_AREA``/``OUTLINE_TOP_AREA`` on ``flow/outline.tcl``.
