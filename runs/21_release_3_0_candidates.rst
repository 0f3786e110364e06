Release 3.0, candidates and goals
=================================

The area breakdown of release 2.1 (run record Release 3.0, area breakdown of
release 2.1) puts 64% of the slice's cell area in the three MAC lanes and 59%
of the top's in the scatter pipeline. A die of at most 7,207,400 um² needs
about 196,000 um² less flat cell area, and each um² taken from the slice
counts four times. This record measures each candidate, chooses, and derives
the goals that ``signoff/hemera_slice_3.toml`` and ``signoff/hemera_3.toml``
hold.

How the candidates were measured
--------------------------------

Each candidate was built on a copy of release 2.1's patched sources and
synthesized with the synthesis stage itself (``scripts/trial_synth.sh``,
which runs ``flow/synth.tcl`` with the level's settings and an optional file
of trial settings). The figure is the stage's ``synth_estimate_cell_area``,
in the outline's terms. The outline rule then gives the die
(``flow/outline.tcl`` with ``OUTLINE_SLICE_AREA`` and ``OUTLINE_TOP_AREA``).

A single synthesis moves by up to about ±5,000 um² a slice on edits that
change no function (the order of instances, even comments), because ABC's
structural choices follow the netlist's order. The three-product lane, for
one, gave 299,614 to 309,870 um² in five function-neutral orderings. A
difference below about 5,000 um² between two variants is therefore not
resolved by one run, and the goals rest on one synthesis of the final
sources, which is repeatable.

Timing was judged before placement with OpenSTA on each trial netlist: slow
corner, ideal 10 ns clock, no wires, the level's functional constraints with
their 0.3 ns setup uncertainty. On release 2.1 this put the slice's worst
path, the read-add-write loop, at +0.23 ns, and the top's worst at +1.68 ns
(echo data from the slices' timing views), and release 2.1 closed from
there, so a candidate that left a path below about 0 ns before placement was
not taken.

The slice
---------

.. list-table:: Slice candidates (um², outline terms, one synthesis each)
   :header-rows: 1

   * - candidate
     - estimate
     - against release 2.1
     - worst path before placement
     - taken
   * - release 2.1
     - 334,443
     -
     - read-add loop +0.23 ns
     -
   * - MAC lanes' carry-save registers removed (393 flops)
     - 311,978
     - −22,465
     - lanes +0.84 ns
     - yes
   * - the same, every adder Brent-Kung
     - 304,352
     - −30,091
     - lanes −1.39 ns
     - no
   * - the same, Brent-Kung off the lanes and the read-add loop, by a
       positive list of Kogge-Stone files
     - 321,262
     - −13,181
     -
     - no (ABC's spread)
   * - three products, tap sum written into bits 48:32, sample sum carried
     - 305,690
     - −28,753
     - lanes +1.96 ns (no uncertainty)
     - no
   * - three products, sample sum formed in each lane
     - 304,056
     - −30,387
     - lanes −0.61 ns (no uncertainty)
     - no
   * - three products, tap sum formed at read, sample sum carried
     - 300,436
     - −34,007
     -
     - no
   * - common product c = hI·(XI+XQ), tap sum written, sample sum carried
     - 298,161
     - −36,282
     -
     - no
   * - common product, both tap sums formed at read, sample sum carried
     - 300,646
     - −33,797
     -
     - yes
   * - the same with Brent-Kung adders in the control files (final form)
     - 297,745
     - −36,698
     - lanes +2.15 ns, read-add loop +0.53 ns, others ≥ 3.96 ns
     - yes

Removing the carry-save registers puts each lane's product trees and its
accumulate in one cycle from the digit and sample registers. The lane path
held +0.84 ns before placement, so the accumulate keeps its Kogge-Stone
adder, and every flag of the convolver from the lanes on moves one cycle
earlier.

The three-product multiply reduces the four Booth products of a lane to
three. In the form taken, c = hI·(XI+XQ) is shared, real = c − (hI+hQ)·XQ and
imag = c + (hQ−hI)·XI. The tap's sum and difference are formed once for all
lanes from the registered tap word, between two registers with time to
spare, so the tap word, its write path and the taps SRAM stay as they are.
The sample sum is formed once as the sample enters the delay line and travels
with it, which keeps an adder out of the lanes' deepest path (formed in each
lane, three of its four trial syntheses missed the period before placement).
Each product tree returns its product plus a known offset, and the offsets
leave −2^33 in each part, which sits in free bits of the common product's
sum, so no compressor row is spent on constants.

Brent-Kung trees on every adder made the lanes miss by 1.39 ns, so release
3.0's slice settings give them only to the adders of the files whose paths
had time to spare (bank control, stream, registers, ring node, convolver
counters, accumulator window), by a new ``synth_brent_kung_sources`` list in
``flow/synth.tcl``. Released levels set no list and synthesize byte for byte
as before.

Not taken: the read-data registers beside the slice's SRAMs, which give the
accumulator and the convolver their timing (the SRAMs' clock-to-output is
5.13 to 5.27 ns at the slow corner), a tap write without the taps wrapper's
data register (it needs a proof that no tap transfer lands in the cycle of a
tap write, and the convolver already handles that case), two taps a cycle
(design review A1), and a one-hot rounding register built from the 5-bit
shift (about 1,500 um², not needed).

The top
-------

.. list-table:: Top candidates (um², outline terms, one synthesis each)
   :header-rows: 1

   * - candidate
     - estimate
     - against release 2.1
     - worst path before placement
     - taken
   * - release 2.1
     - 316,211
     -
     - echo data +1.68 ns, bank words +1.86 ns
     -
   * - Booth multipliers
     - 313,872
     - −2,339
     -
     - with the merges
   * - Brent-Kung adders everywhere
     - 311,339
     - −4,872
     -
     - no
   * - rotation in one stage
     - 311,216
     - −4,995
     - +3.33 ns (no uncertainty)
     - yes
   * - carrier phase in one stage
     - 306,437
     - −9,774
     - +4.14 ns (no uncertainty)
     - yes
   * - amplitude in one stage
     - 307,398
     - −8,813
     - +4.56 ns (no uncertainty)
     - yes
   * - all three in one stage each
     - 291,991
     - −24,220
     - +3.44 ns (no uncertainty)
     - yes
   * - the same, Booth multipliers
     - 266,194
     - −50,017
     -
     - yes
   * - the same, Booth and Brent-Kung everywhere
     - 259,709
     - −56,502
     - rotation −0.08 ns
     - no
   * - one write-data register for the four banks
     - 298,587
     - −17,624
     -
     - yes
   * - all three stages, one register for the banks and the table
     - 273,396
     - −42,815
     -
     - yes
   * - the same, Booth multipliers (final form)
     - 244,361
     - −71,850
     - rotation +1.82 ns
     - yes
   * - the same, Brent-Kung in the control files
     - 246,187
     - −70,024
     - rotation +2.11 ns
     - no (no smaller)

Each of the scatter pipeline's three split multiplies (rotation, carrier
phase, amplitude) registered its partial products and summed them in the
next stage. Release 2.x's slack no longer needs the split, so each is
computed whole in one stage. The pipeline is three stages shorter, every
contribution and token reaches the slices three cycles earlier in the same
order, and the pulse period and first-echo latency drop by 3 and 6 cycles.
Taken whole, the multiplies map to Booth trees far better than Yosys's own
arrays (−25,800 um² against −2,339 on the split ones), so release 3.0's top
settings set ``synth_booth``. Brent-Kung adders on top of that made the
rotation miss before placement, and limited to the control files they gave
nothing that the spread of a synthesis resolves.

The four scatterer banks and the table each registered the same write data
beside their macro. One register now serves all five, in the cycle after the
request as before, since a memory reads its data pins only in the cycle of
its own write. The address and enable registers stay in each wrapper.

Not taken: a single 64-bit register for the four bank words in place of one
beside each bank (the 1,024 × 64 SRAM's clock-to-output is 7.27 to 7.51 ns at
the slow corner, which leaves no time for a mux and the wire), one broadcast
copy for two slices (the slices' input budgets rest on a copy beside each),
and the tie cells of unused SRAM pins (one a tied pin is the outline's own
term).

A module bench drove release 2.1's scatter pipeline and each merged one with
the same random inputs (3,000 pulses each, 127,000 to 153,000 contributions)
and found every output and flag equal, 1 or 3 cycles earlier. Two planted
faults failed it. Release 2.1's bench passed its 12 runs on every merged
variant. These trial benches ran outside the project, on copies.

Choice and goals
----------------

Release 3.0's patches (``eco/release_3/``) are the carry-save removal, the
three-product lanes, the one-stage multiplies, the shared write-data
register, REVISION 0x30 and the bench's REVISION byte, with the synthesis
settings above. ``make release-3-sources`` and the syntheses of
``hemera_slice_3`` and ``hemera_3`` give:

.. list-table:: Release 2.1 and release 3.0 by synthesis and outline
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - slice cells without buffers
     - 23,717
     - 21,903
   * - slice flops
     - 1,799
     - 1,484
   * - slice cell area, outline terms (um²)
     - 334,443
     - 297,745
   * - top cells without buffers
     - 16,994
     - 12,846
   * - top flops
     - 2,479
     - 1,859
   * - top cell area, outline terms (um²)
     - 316,211
     - 244,200
   * - flat cell area (um²)
     - 1,653,983
     - 1,435,180
   * - flat area with SRAMs (um²)
     - 3,731,344
     - 3,512,543
   * - top die (um)
     - 3,258.24 × 2,328.48 (released)
     - 3,157.44 × 2,268.00
   * - top die (um²)
     - 7,586,750
     - 7,161,074 (94.4%)
   * - slice die (um)
     - 2,090.88 × 540.54
     - 2,017.92 × 525.42
   * - slice die (um²)
     - 1,130,204
     - 1,060,256 (93.8%)

The flat cell area drops by 218,803 um² (13.2%). The outline rule
(``build/outline_3/outline.rpt``) gives a flat utilization of 0.5201 and a
slice utilization of 0.5200. Each level's ``die_area_um2`` goal is its die
from that outline, 7,161,074 um² at the top and 1,060,256 um² at the slice,
written before any layout run of release 3.0. It leaves 46,326 um² under the
specification's 7,207,400 um², a little more than one synthesis's spread
across four slices.

The area by unit, from ``make area-breakdown-3`` (the breakdown of release
3.0's sources with its own settings), against ``make area-breakdown`` of
release 2.1:

.. list-table:: Area by unit, release 2.1 and release 3.0 (um², outline terms, unit runs)
   :header-rows: 1

   * - unit
     - release 2.1
     - release 3.0
   * - slice: accumulator
     - 20,248
     - 20,174
   * - slice: banks (logic)
     - 7,482
     - 7,546
   * - slice: convolver control
     - 32,555
     - 35,973
   * - slice: MAC lanes (three)
     - 223,230
     - 182,602
   * - slice: taps wrapper
     - 2,950
     - 2,950
   * - slice: stream
     - 18,138
     - 18,033
   * - slice: registers and ring
     - 13,624
     - 13,742
   * - slice: glue
     - 31,010
     - 34,969
   * - slice total
     - 349,238
     - 315,989
   * - top: banks and table (logic)
     - 33,454
     - 6,024
   * - top: scatter pipeline
     - 193,300
     - 148,481
   * - top: pulse control
     - 26,027
     - 26,100
   * - top: echo collection
     - 21,556
     - 21,608
   * - top: load intake
     - 12,594
     - 12,594
   * - top: registers and ring
     - 17,804
     - 17,737
   * - top: glue
     - 24,431
     - 21,022
   * - top total
     - 329,165
     - 253,565

These totals carry the breakdown's own offset from the flat synthesis
(+4.4% and +4.1% at release 2.1, +6.1% and +3.8% at release 3.0), so the
flat figures above are the ones that size the die. The slice glue holds 51
flops more than at release 2.1, which the breakdown did not trace to a file.

What was run on release 3.0's sources
-------------------------------------

``signoff run signoff/hemera_slice_3.toml --only
lock,design,bench,coverage,mutants`` passes: the bench's 12 runs, coverage,
and 28 of 30 mutants in all and 19 of 20 in the control draw caught (one
control mutant equivalent). The survivors hold the taps SRAM's read enable
at 1, the ring reset synchronizer's first stage at 1, and the convolver's
write-back valid at 1, as release 2.x's survivor 92 did. None is in the
lanes or the pipeline, and the mutants are a random draw, so this is no
claim that every new line is tested. The bench's figures are a pulse period
of 4,117 cycles and a first-echo latency of 4,213 cycles, against 4,120 and
4,220 at release 2.x.

The three-product lane is not proved equal to release 2.1's. Each attempt of
a one-step equivalence (ABC ``iprove`` on a combinational miter, SBY
``smtbmc z3`` and ``abc pdr`` with ``aigsmt z3``) on an earlier form of the
lane stopped at its time limit of 600 to 900 s, so the result is undecided,
and the bench's checks against the model carry the lane. A lane bench
compared an earlier form (tap sum written) with release 2.1's lane over
12.25 M cycles of corner and random operands with no mismatch, and a convolver
bench, with both convolvers on their own taps SRAM models and core resets
near tap writes, 20 M cycles; a planted sign error and a planted mask fault
failed them. These benches ran outside the project. The final form's own
runs are in the run record of its closure.
