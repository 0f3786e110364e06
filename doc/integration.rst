HEMERA-RTS integration
======================

HEMERA-RTS synthesizes the radar echo of a rotating target, one range line
of 512 complex samples per pulse, and streams it to the playback DAC at
100 MHz. It is delivered as one hard block, ``hemera``, which holds its own
memories and pipeline and four copies of the hardened range slice
``hemera_slice``. You place it as a macro, bring ``clk`` and ``ring_clk`` to
its south edge, connect the load and motion ports on the west edge, the echo
port on the east edge and the control ring and test ports on the south edge,
and connect its supply on TopMetal2.

The figures on this page come from the run record Release 1.0, on the
databases that ``make release`` built from a fresh clone of commit
``d84b719``, and from the hand-off views that it wrote from them. Both levels
pass sign-off in their recorded runs and with the release bars (SIGNOFF
PASS), and every check of the project's own passes. The open items at the
end of this page are those that no check fails on.

Release 1.1
-----------

Release 1.1 is release 1.0 with one read-only register added at node 0,
REVISION (0x0D), which reads 0x11. For integration nothing else changes: the
outline, the pins and their order, the clock tree, the slices and every
budget on this page are those of release 1.0, and sign-off's ``frozen``
check holds them to the released database. The hand-off views of the top
come from the ECO's database, and those of the slice are release 1.0's.

Each bit N of the REVISION byte enters the read path at input ``A1`` of the
multiplexer ``revision_data_N`` (``sg13g2_mux2_1``), which is tied to one of
two cells that stand among the multiplexers, west of slice 0 and north of the
ring pins. To change the byte in a later release, you move a bit's ``A1``
from one tie net to the other in metal alone.

.. list-table::
   :header-rows: 1

   * - cell
     - kind
     - place (um, lower left)
     - net, and the bits that it drives in release 1.1
   * - ``u_registers.u_revision_tie.u_high``
     - ``sg13g2_tiehi``
     - (998.40, 453.60)
     - ``revision_high``, bits 0 and 4
   * - ``u_registers.u_revision_tie.u_low``
     - ``sg13g2_tielo``
     - (988.32, 457.38)
     - ``revision_low``, bits 1, 2, 3, 5, 6 and 7

The multiplexers stand between (978.24, 378.00) and (1,002.24, 480.06) um,
halfway between the read path's logic and the ``u_registers.u_node.out_data``
flops. Every multiplexer is within 47 um of both ties (distance along x plus
y), except ``revision_data_2``, which is 76 um from the tie-high and 89 um
from the tie-low.

Release 1.2
-----------

Release 1.2 is release 1.1 with REVISION reading 0x12, made as a metal-only
respin. The tie input of ``revision_data_0`` moved from ``revision_high`` to
``revision_low``, and that of ``revision_data_1`` from ``revision_low`` to
``revision_high``, so that ``revision_high`` now drives bits 1 and 4 and
``revision_low`` bits 0, 2, 3, 5, 6 and 7. Net ``net6382``, which drives
``_29752_/A1`` and ``_29595_/A1`` at (138, 1,856 to 1,897) um in the bank
column, gained a jumper on Metal4 near those gates for the stricter antenna
deck of the sign-off guide. Nothing else changes for integration: cells, fill,
placements, outline, pins, clock tree, budgets and slices are release 1.1's.

The masks that differ from release 1.1's are Metal1, Via1, Metal2, Via2,
Metal3, Via3 and Metal4 (``make metal-masks`` lists the shapes added and
removed on each, in the run record Release 1.2). Every base layer and Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are release 1.1's, and
sign-off's ``frozen`` check holds them and the placement to release 1.1's
database. The hand-off views of the top come from the metal ECO's database;
those of releases 1.1 and 1.0 are still written with ``make handoff
HANDOFF_TOP=hemera_revision`` and ``HANDOFF_TOP=hemera``.

Release 2.0
-----------

Release 2.0 is a full-layer rebuild of both levels for lower power, and it
fits the place of releases 1.0 to 1.2 exactly: the outline, the pins and
their order, the port budgets and the supply straps are release 1.0's, and
so are the slices' places and orientations inside the top. Its function,
register map and cycle counts are those of release 1.2, except that
REVISION reads 0x20. The echo port's ``echo_data`` now holds the last
sample while ``echo_valid`` is low, where earlier releases showed a stale
entry of the output FIFO; a sample is still taken only when ``echo_valid``
and ``echo_ready`` are both high.

What differs in the hand-off: every cell and wire is new, so none of the
earlier releases' cell names, placements or parasitics carry over. Each
level holds groups of spare cells named ``spare_<group>_<index>`` for later
metal-only changes (the floorplan page gives the grid), and the spare flops
are in the scan chain of ``clk``, so chain 0 is longer by their count. The
hand-off views of release 2.0 are written by ``make handoff``, from
``hemera_2`` and ``hemera_slice_2``. Release 2.0 is signed off (commit
``37ab62c``; the README gives its targets table and the run record Release
2.0, the release run, its figures). The figures further down this page are
release 1.0's unless a line names release 2.0. Two of release 2.0's differ
in a way that an integrator sees: the top draws 72.0 mW on the sustained
workload where release 1.0 drew 78.5 mW, and its port registers are clocked
ahead of its registers' mean, at 1.594 to 1.854 ns at the slow corner
(release 1.0: up to 1.890 ns), with a port skew of 0.459 ns.

Release 2.1
-----------

Release 2.1 is release 2.0 with one change of function: a frame addressed
to node 0 to 4 whose address that node does not implement comes back with
status bit [1] set (the interface description, Control ring, gives the status
byte), and REVISION reads 0x21. It is a metal-only ECO at both levels on
release 2.0's final databases, made from release 2.0's spare cells, so every
cell, fill cell and placement, the pins and their order, the outline, the
clock tree, the scan chains and every budget on this page are release
2.0's. Sign-off's ``frozen`` check holds them to release 2.0's database at
each level, together with every base layer and Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2. The masks that differ from release 2.0's
are Metal1 to Metal4 and Via1 to Via3, at both levels (``make
release-2-1-masks`` lists the shapes added and removed on each, in the run
record Release 2.1).

Since the four slices share one macro, every slice instance changes, and the
top takes the slice's views from the slice's ECO database: its LEF keeps
release 2.0's pins, and its Liberty views and GDS are written again. The
used spare cells leave their group's tie nets, and ``frame_match`` of the
slice's node keeps its old wires from Metal4 up, now without a pin, so the
Via4 and Metal5 masks stay as they were. The hand-off views of release 2.1
are written by ``make handoff HANDOFF_TOP=hemera_2_1``, from ``hemera_2_1``
and ``hemera_slice_2_1``; ``HANDOFF_TOP=hemera_2`` writes release 2.0's. Release 2.1 is signed off (commit ``015fa74``; the README gives its
targets table and the run record Release 2.1, the release run, its
figures): an integrator sees the same power (72.0 mW for the top on the
sustained workload), clock arrivals and budgets as release 2.0's. The spare cells left after the ECO are listed in the run
record Release 2.1.

Release 2.2
-----------

Release 2.2 is release 2.1 with two defects mended. The top takes a motion
word only once at most one earlier line is still to leave the slices, so the
first echo and the spacing of accepted motion words stay within 4,400 cycles
at every scatterer count with ``echo_ready`` high (the interface description,
Motion port). A core reset can no longer write a torn tap into a slice's tap
SRAM. REVISION reads 0x22. Both levels are laid out anew with release 2.0's
flow, on release 1.0's outline and with the same pin places and order, macro
places and orientations, channels and port budgets, so release 2.2 drops into
release 2.x's place in a chip. Cell placement, the clock trees and the wires
are new, so the clock arrivals and the power are those that release 2.2's
run record gives. ``make handoff`` writes release 2.2's views, from
``hemera_2_2`` and ``hemera_slice_2_2``.

Outline and pins
----------------

The block is 3,258.24 × 2,328.48 um. The slices are stacked on its east side
between x = 1,048.80 um and 3,139.68 um, slice 0 at the south, each
2,090.88 × 540.54 um with 30.24 um channels between them. The slices use
Metal1 to TopMetal1 and the top runs its TopMetal2 straps over everything, so
the hand-off LEF obstructs every layer from Metal1 to TopMetal2 over the
block. You must route nothing across it.

Positions below are pin centres along the edge in the hand-off LEF. The
north edge has no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - position (um)
     - layer
   * - west
     - ``load_ready``, ``load_valid``, ``load_data[31:0]``
     - y = 879.06 to 906.78
     - Metal3
   * - west
     - ``motion_valid``, ``motion_ready``, ``motion_data[63:0]``
     - y = 1,784.58 to 1,866.06
     - Metal3
   * - east
     - ``echo_data[31:0]``, ``echo_ready``, ``echo_valid``
     - y = 542.22 to 577.50
     - Metal3
   * - south
     - ``clk``
     - x = 843.36
     - Metal2
   * - south
     - ``scan_out[9:0]``, ``ring_out_data[7:0]``, ``test_mode``,
       ``scan_in[9:0]``, ``ring_in_data[7:0]``, ``ring_rst_n``, ``scan_en``,
       ``rst_n``, ``ring_in_start``, ``ring_clk``, ``ring_out_start``
     - x = 1,006.56 to 1,047.84, in this order
     - Metal2

The function of every port is in the HEMERA-RTS interface description.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - uncertainty (setup, hold)
   * - ``clk``
     - 10 ns
     - 40 ns
     - 0.3 ns, 0.05 ns
   * - ``ring_clk``
     - 40 ns, asynchronous to ``clk``
     - 40 ns
     - 1.0 ns, 0.05 ns

Every input goes straight into a register and every output comes straight
from one. In functional mode the budgets below are the delay outside the
block, counted from the clock edge at the block's own clock pin. The block's
insertion delay to its port registers is therefore on the block's side of
the budget. Any difference between the clock's arrival at ``clk`` and at your
registers on these ports is on your side, a late arrival against setup and an
early one against hold.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input and output budget (the specification's)
   * - scatterer load
     - west
     - 4.0 ns
   * - motion word
     - west
     - 5.0 ns
   * - echo output, data and ``echo_ready``
     - east
     - 6.5 ns
   * - control ring
     - south
     - 18 ns on ``ring_clk``

The measured insertion to the port registers, from the flat clock report of
the release run, is given below. The plan allows at most 2.0 ns on ``clk`` at
the slow corner. The latest register of the whole block, in the slices, is
reached at 2.789 ns at the slow corner against the specification's 5.1 ns.

.. list-table::
   :header-rows: 1

   * - port registers
     - clock
     - slow corner (ns)
     - fast corner (ns)
   * - load
     - ``clk``
     - 1.825 to 1.860
     - 0.792 to 0.818
   * - motion
     - ``clk``
     - 1.840 to 1.890
     - 0.810 to 0.848
   * - echo
     - ``clk``
     - 1.768 to 1.782
     - 0.816 to 0.823
   * - ring
     - ``ring_clk``
     - 0.517 to 0.565
     - 0.223 to 0.252

Echo port and the playback block
--------------------------------

The playback block sits by the DAC lanes across the die and captures
``echo_data`` and ``echo_valid`` without retiming, and ``echo_ready`` comes
back from it under the same budget. The 6.5 ns must hold the wire across the
die, the playback block's setup time or clock-to-output delay, and the
difference between the clock's arrival at the playback block's registers and
at the block's ``clk`` pin. That leaves the block 3.2 ns of the 10 ns period,
after the 0.3 ns setup uncertainty, for its insertion, clock-to-output delay
and port wiring. At the release run every echo output met its 6.5 ns at
every corner in the top's sign-off. The requirements give no hold figure for
the echo port. The echo port registers are clocked at 0.816 to 0.823 ns at
the fast corner, which with their clock-to-output delay is the earliest the outputs can
change after the edge at ``clk``. Tell the block's owner the playback
block's hold requirement so that it can be constrained.

Supply
------

``VDD`` and ``VSS`` are the block's only supply pins. Each is 47 horizontal
TopMetal2 straps, 10 um wide, running from x = 8.4 um to 3,249.84 um (the
southernmost and northernmost ``VSS`` straps from 23.4 um to 3,234.84 um).
The straps come in ``VDD``/``VSS`` pairs 5.0 um apart, one pair about every
50.4 um, and the outermost straps lie 7.8 um inside the south and north
edges. You connect your grid to them on TopMetal2, at their ends.

The kit's TopMetal2 rule (TM2.bR) asks for 5 um between two lines where one
is wider than 5 um and they run side by side for over 50 um. Because the
straps of a pair are exactly 5.0 um apart, an extension that you add to a
strap's end must be no wider than the strap. A line of yours that runs along
the south or north edge outside the outline keeps at least 7.8 um from the
straps.

The specification's 3% static drop is shared as 1.5% for the top and 1.5%
for each slice. Both are measured from the block's own supply pins, so the
drop of your grid up to the straps comes on top of them.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release run
   * - static drop, top (``VDD`` worst)
     - 1.5%
     - 0.110%
   * - static drop, slice
     - 1.5%
     - 0.046%
   * - TopMetal2 spacing, top with the slices
     - 5 um
     - 0 violations, 47 pairs at exactly 5.000 um

Control ring
------------

The ring is an 8-bit register path with a frame start bit on ``ring_clk``. A
byte entering on ``ring_in_data`` and ``ring_in_start`` passes the top's node,
the nodes of slices 0 to 3 and one more register, and leaves on
``ring_out_data`` and ``ring_out_start`` six ``ring_clk`` cycles later. You
drive ``ring_in_*`` from your controller and take ``ring_out_*`` back to it.
The frame format and the register maps are in the
HEMERA-RTS interface description.

``ring_clk`` runs at 25 MHz and is asynchronous to ``clk``. Its budget is
18 ns in and out, counted from the edge at the block's ``ring_clk`` pin. The
ring pins sit beside ``ring_clk`` on the south edge. ``ring_rst_n`` resets
the ring alone, as described next.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in every instance. No port accepts a transfer while the
logic behind it is in reset. The lengths and effects are the specification's
(section Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what a reset of this domain alone does
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears the core of every instance and loses echo lines in flight. The
       memories keep their contents. Each slice sweeps its banks (256
       cycles), the core asks the ring for the applied settings, and
       ``load_ready`` and ``motion_ready`` stay low until both are done. A
       load starts again at the default target and address.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - Clears the ring nodes and staging registers and loses a frame in
       flight. After ``ring_rst_n`` rises alone, the ring moves its default
       pulse set to the core as a transfer, which node 0's STATUS bit [0]
       shows as pending, and the core uses it from the first motion word that
       it accepts after that transfer has ended. A load in progress continues.
       Drive the first byte of a frame after the third rising edge of
       ``ring_clk`` that follows the rise of ``ring_rst_n``.

When you assert both, hold each for its own minimum.

Scan and test mode
------------------

The block has ten scan chains, one per clock and instance, so no chain
crosses a clock or an instance. Shift runs at 25 MHz on both clocks with
``scan_en`` and ``test_mode`` high. ``test_mode`` opens every clock gate and
bypasses the reset synchronizers. Hold both low in functional use. Begin
functional use with a core reset taken with ``test_mode`` low.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops (HEMERA-RTS scan and own checks)
   * - ``scan_in[0]`` to ``scan_out[0]``, the top
     - ``clk``
     - 2,321
   * - ``scan_in[1]`` to ``scan_out[1]``, the top
     - ``ring_clk``
     - 158
   * - ``scan_in[2+2k]`` to ``scan_out[2+2k]``, slice k
     - ``clk``
     - 1,693
   * - ``scan_in[3+2k]`` to ``scan_out[3+2k]``, slice k
     - ``ring_clk``
     - 106

In shift mode every port budget, and in both modes those of ``scan_en``,
``test_mode`` and the chain ports, counts from the mean clock arrival at the
block's registers rather than from the clock pin. ``scan_en`` and
``test_mode`` get 2.0 ns and the chain ports 4.0 ns in and out. The hand-off
SDC names the register whose clock pin stands for that mean, and it is one
of the top's registers: the slices' registers, which the top sees only
through their timing views, do not take part. The flat timing check counts
from the same register as the top's sign-off at each mode and corner, and
these ports meet hold there. At the release run the scan shift simulation
passed all ten chains of the flat top. A mean taken over every register of
the block, slices included, lies 0.54 ns (``clk``) and 0.79 ns
(``ring_clk``) later at the slow corner (release candidate), and against it
hold missed by up to 0.304 ns at ``scan_out[1]``, and in shift mode at
``echo_data``, ``ring_out_data`` and ``scan_out[0]``. If your tester or your
budgets count from the mean over all registers, add 0.3 ns of hold margin on
these outputs on your side.

Models and estimates
--------------------

Every timing figure on this page rests on the kit's Liberty models of the
standard cells and of the four SRAMs, at three corners. None of them is a
typical-only model.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
   * - slow
     - 1.08 V, 125 °C
     - 1.08 V, 125 °C
   * - typ
     - 1.20 V, 25 °C
     - 1.20 V, 25 °C
   * - fast
     - 1.32 V, -40 °C
     - 1.32 V, -55 °C

Note that the fast SRAM models are characterized at -55 °C, so the fast
figures mix two temperatures. The top's own sign-off times each slice through
the slice's Liberty view rather than its netlist, so its figures at the slice
boundary are estimates. The flat figures time both levels' extracted
netlists together and are the ones to use for the broadcast, the echo stream
and the clock.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff`` from the final
databases and from sign-off's extraction. The views are those of release 2.2,
from the final databases of ``hemera_2_2`` and ``hemera_slice_2_2`` and their
sign-off runs, and keep the cells' names ``hemera`` and ``hemera_slice``.
``HANDOFF_TOP`` selects another release's top with its slice:
``hemera_2_1`` (release 2.1), ``hemera_2`` (2.0), ``hemera_metal`` (1.2),
``hemera_revision`` (1.1) and ``hemera`` (1.0), each with a ``HANDOFF_DIR``
of its own. ``manifest.txt`` names the release, the commit and the
databases, lists the files of the checkout that the run wrote (the recorded
figures and the pictures) and whether each equals the committed one, and
lists every file with its size, MD5 and the run that made it. The corners are
those of the table above.

.. list-table::
   :header-rows: 1

   * - files
     - content
   * - ``hemera.odb``, ``hemera_slice.odb``
     - final databases
   * - ``hemera.gds``, ``hemera_slice.gds``
     - layout, the top's with the slices and the kit's cells and SRAMs merged
   * - ``hemera.lef``, ``hemera_slice.lef``
     - abstracts with pins and obstructions
   * - ``hemera_<corner>.lib``, ``hemera_slice_<corner>.lib``
     - timing views for slow, typ and fast in functional mode, with the
       inputs driven ideally and ``test_mode`` held low, so ``test_mode`` has
       no arc
   * - ``hemera.v``, ``hemera.pg.v`` and the slice's
     - netlists without and with supply pins, fill cells left out
   * - ``hemera_<corner>.spef``, ``hemera_slice_<corner>.spef``
     - sign-off's extraction, its capacitance scaled by 1.12 (slow), 1.00
       (typ) and 0.88 (fast) in each file's header
   * - ``hemera_func.sdc``, ``hemera_shift.sdc`` and the slice's
     - constraints of each mode, written by the timer after the clock tree
       with every value resolved and no file read from elsewhere
   * - ``hemera_slice_budgets.sdc``
     - the slice's port budgets, derived in the HEMERA-RTS floorplan page,
       section Port budgets of the slice
   * - ``flat/timing``, ``flat/clock``
     - flat timing (broadcast and echo stream apart) and flat clock insertion
       and skew by instance and SRAM, both modes, slow and fast corners

Open items
----------

No check of sign-off's or of the project's fails on the release databases,
and ``signoff/pending`` is empty. The items below are what is left thin or
is not checked by a run of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
   * - flat hold, worst, inside each slice at the fast corner
     - +0.026 ns
     - 0 ns
   * - skew inside the top, SRAM pins included, flat
     - 0.639 ns slow, 0.269 ns fast
     - 0.8 ns
   * - ``clk`` insertion at the port registers, slow
     - 1.890 ns (motion)
     - 2.0 ns (plan)
   * - core reset ``rst_n``
     - distributed by the flow's repair with a 30% margin rather than as a
       planned buffered net; sign-off's slew check passes on it
     - 2.507 ns slew (Liberty)
   * - antenna ratio in the stricter deck of the sign-off guide, top, run
       outside ``make signoff`` (``make strict-antenna-metal``)
     - release 1.2: two gates inside SRAM layouts, 215.17 in
       ``u_bank0.u_macro`` and 211.03 in ``u_slice0.u_bank_b.u_macro``, on
       the GDS with the SRAMs' layouts merged; none on sign-off's checked
       GDS. Release 1.0's and 1.1's gate at 200.5, at (138, 1,896) um, is
       gone (run record Release 1.2)
     - 200, and up to 220 may stand
