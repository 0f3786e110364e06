Release 1.1
===========

Release 1.1 adds the read-only REVISION register (0x0D, reads 0x11) to the
top's node by a functional ECO on the routed database of release 1.0. This
record covers the start database, how the patch was derived, what the ECO
changed, the attempts that failed on the way, and the one ``make release``
from a fresh clone that gives the figures of release 1.1. Every build was
made at 8 threads.

The start database
------------------

``make signoff`` of the release 1.0 flow, run in a working folder from an
empty ``build/``, gave SIGNOFF PASS at ``hemera_slice`` and
``hemera`` and rewrote ``runs/signoff.csv`` with no change, so its figures
equal those of the release run of ``d84b719``. ``flow/fingerprint.sh`` hashes
the top's ``final.def`` followed by ``final.v``. Neither file holds a date or
a path::

    fingerprint: build/hemera/final/final.def and final.v give d050de6cffa0d31ddb7889ae291fe459

That value is recorded in ``eco/revision/release_1_0.md5``, and the ECO stage
compares its start with it before it reads the database. The release run of
``d84b719`` recorded no fingerprint, so the comparison with that build rests
on its recorded figures alone.

The release run below, on a fresh clone with an empty ``build/``, rebuilt
the top to the same fingerprint::

    fingerprint: build/hemera/final/final.def and final.v give d050de6cffa0d31ddb7889ae291fe459
    fingerprint: equal to the release 1.0 database in eco/revision/release_1_0.md5

and its ECO gave a DEF equal, byte for byte, to that of the ECO built in the
working folder.

The patch
---------

``eco/revision/01_register.patch`` adds REVISION to the register map of
``hemera_top_registers``, with each bit taken from one of two kept tie cells
in a new wrapper, ``hemera_tie``. ``eco/revision/02_bench.patch`` adds the
``revision`` run to the testbench and lets the ``ring`` run's address sweep
expect 0x0D served at node 0. The build applies both to a copy of ``rtl/``
and ``tb/`` under ``build/hemera_revision/src``, and the released files stay
as the lock holds them.

Synthesis of the patched RTL gives the equivalence reference: 17,989 cells
against 17,928 for release 1.0. The registers whose next state changes are
the node's data byte ``u_registers.u_node.out_data[7:0]`` and its served flag
``frame_served``. Their fan-in cones hold 112 cells in the release 1.0
netlist and 132 in the patched one (100 and 114 without buffers). Copying
the patched cones into the database would have added over 100 cells against
the ECO's goal of 60, so the ECO keeps the released cones and adds only the
difference in front of the nine registers. At 0x0D the released read path
gives the unmapped result, which passes the byte unchanged and leaves the
frame unserved, so a read of 0x0D at byte 2 of a frame to node 0 selects
the tie levels into the data registers and sets the served flag, and every
other access keeps the released logic. Sign-off's ``equiv`` check proves the
ECO's netlist equal to the patched synthesis, and ``rtl`` proves it equal to
the patched RTL.

What the ECO changed
--------------------

``flow/revision_eco.tcl`` reads the released final database, adds the cells
below, puts each on the nearest run of fill cells whose width equals its own
(or a wider run up to 5 um nearer), with every released cell left where it
is, routes the touched nets incrementally, puts a diode beside each gate that
its routes leave over the antenna ratio, and fills the gaps. The stage's own
lines on the final build::

    eco: REVISION reads 0x11
    eco: u_registers.reg_addr\[2\] has 8 loads, _26741_ moved behind revision_buffer_1
    eco: 30 fill cells removed under the new cells, 13 gaps left to fill
    eco: diode revision_diode_1 on u_registers.u_node.forward_data\[0\] beside revision_data_0/A0
    eco: 0 routing violations, 0 nets with antenna violations
    eco: 19 logic cells and 23 fill cells added, 31 fill cells removed, 41 nets routed again
    eco: pins over a limit, 0 before and 0 after

.. list-table::
   :header-rows: 1

   * - cells
     - kind
     - function
   * - ``u_registers.u_revision_tie.u_high``, ``u_low``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - the REVISION levels, nets ``revision_high`` and ``revision_low``
   * - ``revision_decode_idle``, ``_zeros``, ``_match``, ``_rest``
     - ``sg13g2_nor4_1`` (2), ``sg13g2_nand4_1`` (2)
     - a read at byte 2 of a frame to node 0, address 0x0D
   * - ``revision_decode_read_0``, ``_1``
     - ``sg13g2_nor2_1``
     - two copies of the decode, within the fanout limit of 8
   * - ``revision_data_0`` to ``_7``
     - ``sg13g2_mux2_1``
     - the tie level in place of the released byte, ahead of each
       ``out_data`` flop
   * - ``revision_served``
     - ``sg13g2_or2_1``
     - sets ``frame_served`` on the same read
   * - ``revision_buffer_1``
     - ``sg13g2_buf_2``
     - takes one released load off ``reg_addr[2]``, which had 8
   * - ``revision_diode_1``
     - ``sg13g2_antennanp``
     - antenna diode on ``forward_data[0]`` at ``revision_data_0``

No cell was removed and no released cell moved. The 41 rerouted nets are
the 18 new nets and 23 released ones: the nine that fed the patched
registers (now the multiplexers' ``A0`` and the OR gate's ``A``), the 13
register outputs that the decode reads (``reg_addr[7:0]``, ``reg_write``,
``frame_match``, ``next_index[2:0]``, with one load of ``reg_addr[2]`` moved
behind the buffer) and the output of the delay cell behind ``ring_in_start``.
The picture ``hemera_revision_eco.png`` in this folder shows the new cells
and their nets over the placed cells.

Timing before the edit (the released database) and after it, on the ECO
stage's own extraction and in sign-off (``signoff/hemera.toml`` on the
released database, ``signoff/hemera_revision.toml`` on the ECO's, both from
the release run below):

.. list-table::
   :header-rows: 1

   * - figure
     - ECO stage, before
     - ECO stage, after
     - sign-off, 1.0
     - sign-off, 1.1
   * - setup, slow
     - +0.117 ns
     - +0.098 ns
     - +0.474 ns
     - +0.474 ns
   * - hold, slow
     - +0.133 ns
     - +0.133 ns
     - +0.149 ns
     - +0.149 ns
   * - setup, fast
     - +2.001 ns
     - +2.001 ns
     - +2.015 ns
     - +2.015 ns
   * - hold, fast
     - +0.050 ns
     - +0.050 ns
     - +0.072 ns
     - +0.072 ns
   * - pins over a slew, capacitance or fanout limit
     - 0
     - 0
     - 0
     - 0

The new logic is on ``ring_clk`` (40 ns), and the worst paths of both
clocks touch no new cell. The stage's own extraction lost 19 ps of setup on
a ``clk`` path because the detailed router moved neighbouring wires while it
connected the new cells. In sign-off the worst setup slack moved from
+0.474316 ns to +0.474293 ns, and hold did not move.

Sign-off's ``frozen`` check compares the ECO's database with the released
one. It passed ports, pins, pin order, outline, placement and the clock
tree, with these figures: cells_added 18, cells_removed
0, cells_resized 0, cells_moved 0 and
nets_rerouted 62. It leaves fill out of every count. Its cells_added
is one fewer than the 19 cells that the stage added and that its database
lists. Traced after the release (from the check's own listing of both
databases in ``build/signoff/hemera_revision/frozen/`` and the check's
source): the check counts only cells that have pins and are not of the
physical kind, and it takes a cell with no output and fewer than two inputs
as physical, as it does fill. The one left out is the antenna diode
``revision_diode_1`` (``sg13g2_antennanp``, one input pin); the other 18 are
the 2 ties, 2 ``nor4``, 2 ``nand4``, 2 ``nor2``, 8 ``mux2``, the ``or2`` and
the ``buf_2``. Its rerouted nets are the
stage's 41 and the neighbours whose wires the detailed router moved.

Attempts that failed
--------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - what the tools said
     - cause and fix
   * - fill cleared round each target, cells legalized by
       ``detailed_placement`` with the released cells locked
     - ``DPL-0036`` within 6 um, then placed within 12 um after 289 fill
       cells were removed
     - fill covers every free site; the stage now takes runs of fill of the
       cell's width, so about 30 fill cells give way
   * - antenna repair by ``repair_antennas``
     - ``DPL-0036`` on ``ANTENNA_244``; Metal2 ratio 208.44 against 200 on
       ``forward_data[4]`` at ``revision_data_4/A0``, 25 um off its register
     - no free site for the diode; the stage puts its own diode on a run of
       fill, and a wider run up to 5 um nearer is taken
   * - cells and nets of one name
     - ``STA-1652 ... pin revision_read_1:12 not found`` while reading the
       stage's SPEF
     - a SPEF node of a net named like a cell reads as that cell's pin;
       the decode cells are now ``revision_decode_*``
   * - decode read ``reg_addr[2]`` directly
     - ``u_registers.u_node.reg_addr[2]$_DFFE_PN0P_/Q  8  9  (VIOLATED)``
     - fanout limit; the stage gives a full net a buffer for one released
       load and the new one
   * - decode took the flop of ``next_index[2]`` as holding the bit
     - sign-off: ``gatesim`` ``read of REVISION not served`` on the ECO's
       netlist in runs ``revision`` and ``ring``; ``equiv`` and ``rtl``:
       ``9 of 2479 registers' next states differ``
     - ``next_index`` resets to 4, and the kit's flops reset only to 0, so
       synthesis keeps bit 2 inverted; the decode now takes that output as
       high at index 2, and the stage checks the flop's kind first. ``equiv``
       then passed
   * - ``[frozen]`` with ``except`` entries for the fill cells
     - ``2 frozen.except names that match no change``
     - the ``frozen`` check does not count fill cells; the entries were
       dropped

With both fixes, ``signoff run signoff/hemera_revision.toml -j 6 --record``
on the ECO built in the working folder from ``13989a3`` passed in 50
minutes, beside the release run's flow::

    PASS  frozen       6 of 6 items passed, 258 s
    PASS  gatesim      24 of 24 items passed, 1381 s
    PASS  mutants      2 of 2 items passed, 2648 s
    PASS  drc          3 of 3 items passed, 2959 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS hemera_revision: 31 passed; not applicable: rebuilt, faults, record

The own checks on it (``make own-checks-revision``) all passed, with the
figures of the README's table.

The release bars on the same database, ``signoff run
signoff/hemera_revision.toml -j 4 --release``, with the figures of that
recorded run in ``runs/signoff.csv``, passed in 43 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 271 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hemera_revision: 32 passed; not applicable: rebuilt, faults

Release run
-----------

``make release THREADS=8`` on a fresh clone of ``903a4d8``, with ``build/``
a link to an empty folder, ran its ``make signoff`` part to the end in 3
hours 3 minutes, beside the working folder's runs above and CI's run. The
clone had no locked files beside it when it started, so the slice's and the
top's sign-off found no lock to compare (``lock`` not applicable); they
were beside it from the ECO's sign-off on, whose ``lock`` passed. Its
release runs were still running when the work was landed, so the release
bars of release 1.1 are those of the working folder's run above, on an ECO
database whose DEF is equal, byte for byte.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - slice flow, synthesis to abstract
     - 22 minutes
   * - slice sign-off, recorded, ``-j 6``, beside the top's flow
     - 24 minutes
   * - top flow of release 1.0, synthesis to GDS (clock tree 407 s, global
       route 233 s, detailed route 1,194 s, ECO 1,145 s)
     - 55 minutes
   * - top sign-off of release 1.0, recorded, beside the ECO's build
     - 50 minutes
   * - ECO of release 1.1: patched sources, synthesis 33 s, ECO stage
       678 s, GDS 10 s
     - 12 minutes
   * - ECO's sign-off, recorded, ``-j 6``, beside the own checks of release
       1.0
     - 46 minutes
   * - own checks of release 1.1
     - 6 minutes
   * - hand-off views of release 1.1, 73 files and the manifest
     - 2 minutes

The recorded runs::

    SIGNOFF PASS hemera_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hemera: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS hemera_revision: 31 passed; not applicable: rebuilt, faults, record

They rewrote ``runs/signoff.csv`` to the committed file, byte for byte, and
the figures of ``hemera_revision`` equal those of the working folder's run:
setup +0.474293 ns, hold +0.072439 ns, cells_added 18, cells_moved 0,
nets_rerouted 62, clock slew 56.5 ps, port skew 0.128 ns, IR drop 0.110%,
power 78.54 mW. Every own check passed on both releases::

    scan_shift: 10 of 10 chains shift correctly, 207 s
    flat_timing: PASS
    flat_clock: PASS
    hold_buffers: PASS, every figure under 10% of the cell area
    tm2_spacing: PASS
    four_state: PASS hemera in 1 s
    handoff: build/handoff written, files listed in build/handoff/manifest.txt

The manifest's head::

    release 1.1
    commit 903a4d88acb5b01523af82ade1cb88a52e3362a5-dirty
    top hemera from build/hemera_revision/eco/eco.*, sign-off run hemera_revision
    slice hemera_slice from build/hemera_slice/final/final.*, sign-off run hemera_slice

The commit is marked dirty for ``runs/signoff.csv``, which the recorded
runs rewrite.


Targets of release 1.1
----------------------

The README gave this table for release 1.1 until release 1.2 replaced it.
Every figure comes from the ``make signoff`` of the release run above.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured, release 1.1
     - source
   * - REVISION at node 0
     - reads 0x11, a write passes unserved
     - as specified on the patched RTL, the synthesized netlist and the ECO's netlist
     - bench ``revision`` and ``ring``, sign-off ``bench`` and ``gatesim``
   * - ECO netlist against the patched RTL
     - equal
     - proved against the patched synthesis and the patched RTL
     - sign-off ``equiv``, ``rtl``
   * - ECO cells added, cells moved
     - at most 60, none (the ECO's goals)
     - 18 added (19 in the database, with one diode), 0 moved, 0 removed
     - sign-off ``frozen``, ``goals``
   * - ports, pins, pin order, outline, placement, clock tree
     - as released
     - unchanged
     - sign-off ``frozen``
   * - core clock, top, every mode and corner
     - 10 ns
     - setup +0.474 ns (slow), hold +0.072 ns (fast)
     - top sign-off (``hemera_revision``)
   * - core clock, slice, every mode and corner
     - 10 ns
     - setup +0.463 ns (slow), hold +0.035 ns (fast)
     - slice sign-off
   * - core clock, flat, both modes, slow and fast
     - 10 ns
     - setup +0.323 ns, echo stream +1.034 ns, broadcast +6.093 ns; hold +0.097 ns slow, +0.026 ns fast
     - ``make flat-timing``
   * - pulse period, 4,096 scatterers
     - 4,400 cycles
     - 4,120 cycles
     - bench ``workload``
   * - first echo after its motion word
     - 4,400 cycles
     - 4,220 cycles
     - bench ``workload``
   * - clock insertion, any flop or SRAM
     - 5.1 ns
     - 2.789 ns at the latest (slices' flops), slow corner
     - ``make flat-clock``
   * - skew inside each slice, SRAM pins included
     - 0.8 ns
     - 0.685 ns slow, 0.289 ns fast
     - ``make flat-clock``
   * - skew inside the top, SRAM pins included
     - 0.8 ns
     - 0.639 ns slow, 0.269 ns fast
     - ``make flat-clock``
   * - top port registers
     - 2.0 ns (plan)
     - load 1.860 ns, motion 1.890 ns, echo 1.782 ns, slow
     - ``make flat-clock``
   * - port skew at port registers
     - 0.5 ns (sign-off)
     - top 0.128 ns, slice 0.135 ns
     - sign-off ``clocks``
   * - clock slew
     - 150 ps (sign-off, typical)
     - top 56.5 ps, slice 83.8 ps
     - sign-off ``clocks``
   * - hold buffers
     - under 10% of cell area
     - slice 1.64%, top 3.19%, flat 1.95%
     - ``make hold-buffers``
   * - flat utilization
     - 52% at the start
     - 54.67% routed, every cell of the final databases
     - ``make flat-utilization``
   * - outline
     - 52% starting utilization within 1%
     - top 3,258.24 x 2,328.48 um (7,586,747 um²), as released
     - sign-off ``goals``
   * - TopMetal2 spacing
     - 5 um beside lines over 5 um wide for over 50 um
     - 0 violations, 47 pairs at exactly 5.000 um
     - ``make tm2-spacing``
   * - static IR drop
     - 3% a rail, 1.5% a level
     - slice 0.046%, top 0.110%
     - sign-off ``ir``
   * - power, sustained workload
     - none given
     - top 78.54 mW with its four slices at their own run's 13.94 mW
     - sign-off ``power``
   * - DRC, LVS, antennas
     - clean, kit rule
     - clean at both levels
     - sign-off ``drc``, ``lvs``, ``antenna``
   * - scan chains
     - every chain shifts
     - 10 of 10 chains of the flat top
     - ``make scan-shift``
   * - no unknown control output after reset
     - four-state
     - met on the patched RTL
     - ``make four-state-revision``
   * - mutants caught, patched RTL
     - 26 of 30, 14 of 20 in control
     - 96.7% and 95%
     - sign-off ``mutants``
   * - line and branch coverage, patched RTL
     - 90%
     - 99.9% and 99.1%
     - sign-off ``coverage``

What was not checked
--------------------

- The fingerprint of the release run's database of ``d84b719`` was not
  recorded, so the start is compared with a rebuild of the same flow, which
  reproduced that release's recorded sign-off figures.
- The stricter antenna deck of the sign-off guide, started by hand on the
  ECO's checked GDS, was stopped by its 90-minute limit while it evaluated
  rule Ant.i. Until then it had reported only the gate at (138, 1,896) um
  that release 1.0's run found, 900 um from the ECO's cells; the rules after
  Ant.h were not evaluated.
- The bench's ``revision`` run borrows the pulses of the ``ring_reset``
  case, since a patch to ``tb/`` cannot add a case folder.
- The mutant draw on the patched RTL placed no mutant in the REVISION logic.
  The ``revision`` run was shown to fail by hand on three wrong variants of
  the patched RTL (REVISION reading 0x12, REVISION writable, slices serving
  0x0D).
