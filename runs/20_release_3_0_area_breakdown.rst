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
flattening, settings (Kogge-Stone carry trees at release 2.1), flop map and
ABC script, with each cell
labelled after flattening by the source file that it came from, and each
label's gates mapped as a module of their own. The MAC lane is kept as a
module through flattening, so the three lanes are counted apart, and the
multipliers are moved into modules of their own before synthesis, since the
maps that expand them drop the label. ``scripts/area_breakdown.py`` then
counts each module in the outline's terms.

Each level is run twice. The unit run has one module a unit. The class run
splits each unit's logic further into adders, partial products and other
logic. That split stops ABC from optimizing across the classes and grows a
MAC lane by about 15% (85,835 against 74,410 um²), so the tables take each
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
     - 349,238
     - 334,443
     - +4.4%
     - 1,799 (1,799)
   * - top
     - 329,165
     - 316,211
     - +4.1%
     - 2,499 (2,479)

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
     - 823
     - 210
     - 13,336
     - 154
     - 2,626
     - 0
     - 1,437
     - 2,695
     - 0
     - 20,248
   * - banks
     - 360
     - 76
     - 4,826
     - 0
     - 864
     - 0
     - 290
     - 1,501
     - 192,533
     - 200,015
   * - convolver control
     - 2,085
     - 238
     - 15,114
     - 31
     - 1,187
     - 992
     - 1,343
     - 13,888
     - 0
     - 32,555
   * - MAC lane 0
     - 6,831
     - 208
     - 13,209
     - 0
     - 5,151
     - 46,701
     - 1,510
     - 7,839
     - 0
     - 74,410
   * - MAC lane 1
     - 6,831
     - 208
     - 13,209
     - 0
     - 5,151
     - 46,701
     - 1,510
     - 7,839
     - 0
     - 74,410
   * - MAC lane 2
     - 6,831
     - 208
     - 13,209
     - 0
     - 5,151
     - 46,701
     - 1,510
     - 7,839
     - 0
     - 74,410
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
     - 910
     - 166
     - 10,542
     - 123
     - 549
     - 0
     - 697
     - 6,227
     - 0
     - 18,138
   * - registers
     - 472
     - 123
     - 7,811
     - 0
     - 185
     - 0
     - 276
     - 3,167
     - 0
     - 11,439
   * - ring
     - 100
     - 23
     - 1,461
     - 0
     - 56
     - 0
     - 0
     - 668
     - 0
     - 2,185
   * - slice glue
     - 875
     - 298
     - 18,924
     - 0
     - 0
     - 0
     - 7,729
     - 4,356
     - 0
     - 31,010
   * - total
     - 26,165
     - 1,799
     - 114,244
     - 308
     - 20,922
     - 141,094
     - 16,598
     - 56,071
     - 243,022
     - 592,260

The three MAC lanes hold 64% of the slice's cell area (223,230 of
349,238 um²), and their Booth partial-product trees alone 40%. Each lane
registers its two carry-save pairs (4 × 39 bits, 131 flops after synthesis
drops the constant bits) between the product trees and the accumulate,
which is 9,300 um² a lane with their tie cells. Every adder is a Kogge-Stone
tree: 20,922 um², 6% of the slice, of which the six 39-bit accumulate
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
     - 11,857
     - 1,317
     - 83,635
     - 31
     - 4,051
     - 90,160
     - 8,310
     - 7,114
     - 0
     - 193,300
   * - pulse control
     - 886
     - 272
     - 17,273
     - 0
     - 1,987
     - 319
     - 1,981
     - 4,467
     - 0
     - 26,027
   * - echo collection
     - 1,166
     - 214
     - 13,590
     - 185
     - 261
     - 0
     - 0
     - 7,520
     - 0
     - 21,556
   * - load intake
     - 455
     - 129
     - 8,192
     - 123
     - 230
     - 0
     - 929
     - 3,119
     - 0
     - 12,594
   * - registers
     - 645
     - 174
     - 11,050
     - 0
     - 0
     - 0
     - 305
     - 4,298
     - 0
     - 15,652
   * - ring
     - 105
     - 23
     - 1,461
     - 0
     - 57
     - 0
     - 0
     - 635
     - 0
     - 2,152
   * - top glue
     - 1,801
     - 19
     - 1,207
     - 0
     - 0
     - 0
     - 7,178
     - 16,046
     - 0
     - 24,431
   * - total
     - 18,300
     - 2,499
     - 158,696
     - 339
     - 6,585
     - 90,479
     - 21,250
     - 51,816
     - 1,105,273
     - 1,434,438

The scatter pipeline holds 59% of the top's cell area. Its partial products
are the twelve multiplies of the rotation, the carrier phase and the
amplitude, each split into registered halves whose sums form the next
stage, and its 1,317 flops are those halves, the fields that travel with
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

Figures from ``make area-breakdown`` (the script as committed with the run
record Release 3.0, candidates and goals; its first version, which moved the
multipliers out after the word-level steps, gave level totals within 1% of
these) and the syntheses of release 2.1's levels
(``build/hemera_slice_2_1/synth``, ``build/hemera_2_1/synth``); the rule probed with
``OUTLINE_SLICE_AREA``/``OUTLINE_TOP_AREA`` on ``flow/outline.tcl``.
