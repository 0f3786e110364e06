Release run
===========

This record covers the runs that led to release 1.0: the flow changes after
the second full sign-off, the first release candidate, the one miss that it
left and its fix, and the release runs. Every run was made at 8 threads from
a fresh clone, with ``build/`` a link to an empty folder.

Changes after the second full sign-off
--------------------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason (run record Second full sign-off)
   * - ``53a6140``
     - ``buffer_ports`` and ``repair_design`` run with ``test_mode`` free of
       its case analysis; timing repair still sees it held
     - ``test_mode`` had 3.245 ns of slew against 2.507 ns, since both
       repairs leave a port under case analysis alone
   * - ``a0ac16d``
     - the ECO stage extracts in a session of its own, scales the SPEF to
       sign-off's corners (1.12 slow, 0.88 fast), repairs in up to two
       rounds, legalizes with every unchanged cell locked and routes only
       the changed nets, incrementally
     - the earlier ECO stage routed the whole top again and did not converge
       (423 violations after 42 minutes), so hold and capacitance repairs
       never reached the database
   * - ``3ffedbc``
     - the top's rows leave ``signoff/pending`` before the release run
     - each names a miss that the changes above address; a run that still
       shows one brings its row back
   * - ``2008f77``
     - ``make signoff`` records both levels; ``make release`` follows with
       ``--release`` runs into ``build/release/``
     - sign-off refuses ``--release`` with ``--record``
   * - ``ef46ee7``
     - the top's clock sinks in the bank column are grouped by the row
       between its macros
     - the one miss of the first candidate, below

Three points of the incremental ECO stage came from trials on the second
sign-off's routed top, which are not repeated here: extraction in the same
session as routing made the detailed router read the rewritten wires as
diagonal (DRT-1010), so extraction runs in a child session;
``sta::max_fanout_violation_count`` crashed (signal 11), so the stage reads
``report_check_types`` instead; and repair put an ``sg13g2_buf_1`` on
``scan_en`` that drove 302 fF with 1.9 ns of slew, since it has no wire
estimate for the nets that it makes (EST-0027), so the ECO stage may not use
``sg13g2_buf_1`` or ``sg13g2_buf_2``. On that database the first round gave 0
routing violations, setup +0.156 ns and hold +0.042 ns, with three
electrical misses at its own buffers.

First release candidate
-----------------------

``make signoff THREADS=8`` on ``3ffedbc``, which then still passed
``--release --record`` to both sign-off runs. The slice was built in 12
minutes and the top in 26 minutes (detailed routing 679 s, ECO 672 s). The
slice's sign-off stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``2008f77`` separates the two. The sign-off runs of this candidate were then
started by hand with the commands of that recipe on the same databases.

Slice: the ECO stage found nothing to repair (setup +0.323 ns, hold
+0.026 ns on its own extraction), and::

    SIGNOFF PASS hemera_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... die_area_um2=1.1302e+06 ... power_mw=13.937 period_ns=10 setup_slack_ns=0.46321 hold_slack_ns=0.034839

Top: the ECO stage started from setup +0.364 ns, hold -0.091 ns and 18
electrical items, and ended its second round at setup +0.365 ns, hold
+0.052 ns and none, with 0 routing violations in each round::

    eco: round 1, 86 cells added, 0 nets split, 202 nets changed (2 clock nets), 116 wires cleared
    eco: after round 1, setup 0.367 ns, hold 0.047 ns, 0 antenna nets, 0 ports without a buffer, 12 pins over a capacitance, slew or fanout limit
    eco: round 2, 5 cells added, 0 nets split, 14 nets changed (0 clock nets), 9 wires cleared
    eco: after round 2, setup 0.365 ns, hold 0.052 ns, 0 antenna nets, 0 ports without a buffer, 0 pins over a capacitance, slew or fanout limit

Its recorded run failed on one item::

    FAIL  clocks       14 of 16 items passed, 115 s
            fail slew/func/typ_1p20V_25C: 324.92 ps (at most 150), u_pipeline.bank_word_3[151]$_DFF_P_/CLK; 2 of 2479 pins over
    SIGNOFF FAIL hemera (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record
    figures: ... power_mw=79.167 period_ns=10 setup_slack_ns=0.49668 hold_slack_ns=0.062287

Hold, electrical, the scan output buffers and the timing of every mode and
corner passed, as did DRC, LVS, antennas, IR (0.110%) and the outline goal.

The cause: the net ``clknet_4_6__leaf_clock_u_pipeline_u_cg_pipeline_u_cell_north``
is driven at (297, 1444) um, in the row between banks 1 and 2, and feeds four
leaf buffers there and one leaf buffer and one register at y = 1,835 um, in
the row between banks 2 and 3. The routed net runs east on Metal5 to the
spine, 350 um north on Metal2 beside bank 2, and 550 um back west on Metal3,
about 1,400 um in all with 0.289 pF at the typical corner. The clock stage
had grouped every sink west of the slices by half of the die only, so one
group spanned both rows and the tree builder joined them through a level of
its tree. The earlier miss of the second full sign-off, on
``u_bank2.wdata_q[23]``, had the same form.

The fix (``ef46ee7``) groups the sinks in the bank column by their row
between the column's macros, keeps the half-die groups for sinks between the
column and the slices, and gives a gated group whose root is in another row
than its gate a trunk by the spine. At the clock stage the top's registers
then spanned 1.632 to 1.856 ns (0.225 ns) against 1.431 to 1.923 ns
(0.493 ns) in the candidate. The grouping applies to the top's trunk only,
and the slice's stages, which run again because the clock stage's script
changed, gave the same final database and abstract, byte for byte. Its GDS
was written again, with the same content and a new time in it, which the
section after next comes back to.

The own checks on this candidate (``make own-checks`` on its databases and
sign-off extraction):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 2 of 2 chains of the slice, 10 of 10 of the flat top
   * - flat timing
     - setup met in both modes at both corners; **hold missed**: -0.306 ns
       slow and -0.165 ns fast at ``scan_out[1]`` in both modes, and in
       shift mode at ``echo_data[26]``, ``echo_data[8]``, ``echo_data[10]``,
       ``ring_out_data[7]`` and ``ring_out_data[1]`` by up to 0.25 ns
   * - flat clock
     - **top skew 0.836 ns** at the slow corner (0.8 ns allowed), **motion
       port registers at up to 2.152 ns** (2.0 ns planned); slices met
       (latest register 2.803 ns, skew 0.685 ns)
   * - hold buffers
     - pass: slice 1.64%, top 3.93%, flat 2.11%
   * - flat utilization
     - 54.73%, slice 54.98% of its own core
   * - TopMetal2 spacing
     - pass
   * - four-state
     - pass at both levels

Every flat hold miss is a port whose budget counts from the mean clock
arrival at the registers. Flat, the mean takes in the slices' registers, and
``at_mean_arrival`` picks a register in slice 0 at about 1.27 ns on
``ring_clk`` at the slow corner. The top's own constraints, the hand-off SDC
and the top's sign-off count from the top's registers alone, whose mean is
0.542 ns on ``ring_clk`` and 1.928 ns on ``clk``. The two readings differ by
0.79 ns and 0.54 ns at the slow corner, and 0.33 ns and 0.22 ns at the fast
corner; the ports meet hold against the top's reference and miss it
against the flat one. The flat check keeps the flat reading, and the miss
stays open with this cause.

Release candidate
-----------------

The top was rebuilt from its floorplan with the flow of ``ef46ee7`` at 8
threads (floorplan 1 s, placement 81 s, scan 27 s, clock tree 216 s, global
route 155 s, detailed route 699 s, ECO 649 s, final 30 s). The stages up to
scan gave the same databases as in the first candidate.

.. list-table::
   :header-rows: 1

   * - figure
     - first candidate
     - release candidate
   * - ``clk`` registers at the clock stage
     - 1.431 to 1.923 ns, mean 1.617 ns
     - 1.632 to 1.856 ns, mean 1.777 ns
   * - top registers after the routed balance
     - 1.812 ns
     - 1.933 ns
   * - global route: setup, hold, overflow
     - +0.469 ns, +0.079 ns, 0
     - +0.229 ns, +0.033 ns, 0
   * - detailed route: violations, antenna nets before repair
     - 0, 38
     - 0, 36
   * - ECO before repair: setup, hold, electrical items
     - +0.364 ns, -0.091 ns, 18
     - -0.007 ns, -0.101 ns, 26
   * - ECO after round 2
     - +0.365 ns, +0.052 ns, 0
     - +0.223 ns, +0.051 ns, 0

The ECO stage's first round split six drivers that repair left over their
capacitance on detoured nets, each with a buffer halfway to its loads, and
its second round added three cells::

    eco: u_pipeline.bank_word_3[221]$_DFF_P_/Q at 340 fF against 300 fF, buffer eco_split_1_1 at (393.2, 1782.6)
    eco: round 1, 81 cells added, 6 nets split, 182 nets changed (3 clock nets), 101 wires cleared
    eco: after round 1, setup 0.224 ns, hold 0.051 ns, 0 antenna nets, 0 ports without a buffer, 21 pins over a capacitance, slew or fanout limit
    eco: round 2, 3 cells added, 0 nets split, 9 nets changed (0 clock nets), 6 wires cleared
    eco: after round 2, setup 0.223 ns, hold 0.051 ns, 0 antenna nets, 0 ports without a buffer, 0 pins over a capacitance, slew or fanout limit

The stage clears every net with a pin on a cell that repair added, resized
or moved, so the three clock nets of round 1 reach such cells; which cells
they were was not read. They were routed again with the rest, and the
recorded run below judges the clock nets as routed.

The top was rebuilt in a second build folder, and its stage folders and the
slice's were then copied into the release clone's build folder; the content
stamps showed every stage up to date there. The slice's GDS, however, had
been written again in the second folder, since its stages ran again after
the clock stage's script changed, and a GDS carries the time it was written.
Its bytes were no longer those that the slice's recorded run had judged. The
first recorded top run of ``ef46ee7`` (``-j 14``) therefore failed on that
alone::

    ERROR lvs          12 of 13 items passed, 1113 s
            error inside/hemera_slice: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    FAIL  drc          3 of 4 items passed, 10091 s
            fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: ...' at (2573.23, 2256.14) in hemera ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail hemera_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL hemera (not signed off): 27 passed; failed: drc, lvs, levels; not applicable: frozen, rebuilt, faults, record
    figures: ... power_mw=22.809 period_ns=10 setup_slack_ns=0.37076 hold_slack_ns=0.072343 ...

With the slice not judged, DRC checked inside each slice, the kit's SRAM
cells included, which took 2 hours 48 minutes and found the Metal1 pin
shapes of those cells off the 5 nm grid; the slice's own run leaves its
SRAMs as black boxes. Every other check passed, the clock slew among them.
The slice's recorded run was then made again on the GDS in place, and the
top's after it.

The slice's recorded run gave again::

    SIGNOFF PASS hemera_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the top's recorded run, ``signoff run signoff/hemera.toml -j 14 --record``::

    SIGNOFF PASS hemera: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: bench_pulse_cycles=4120 bench_echo_latency_cycles=4220 synth_cells=17919 die_area_um2=7.5867e+06 core_area_um2=7.1674e+06 cell_area_um2=3.7319e+05 wire_length_um=1.6814e+06 power_mw=78.557 period_ns=10 setup_slack_ns=0.37076 hold_slack_ns=0.072343 timed_endpoints=12347 exceptions=10 excepted_endpoints=1458 max_delays_ns=10

Every check passed: setup +0.371 ns (slow) and hold +0.072 ns (fast) in both
modes, clock slew at most 55.5 ps at the typical corner, port skew
0.073 ns, every electrical item, DRC and LVS with the slices judged by their
own run, IR 0.110%, antennas, mutants 96.7% and 95%, coverage 99.9% of lines
and 99.1% of branches. Power is 78.56 mW on the sustained workload, of which
4 x 13.94 mW are the slices at their own run's figure and 22.81 mW the top's
own cells and SRAMs. ``make handoff`` was then run again on these runs'
folders and wrote 73 files; its manifest names ``ef46ee7`` marked dirty, for
``runs/signoff.csv`` and the two pictures that the runs had written.


Release runs
------------

``make release`` was not run as one command for this candidate; its steps were
run by hand with the recipe's commands on the databases of ``ef46ee7``.

Slice, ``signoff run signoff/hemera_slice.toml -j 4 --release --out
build/release/hemera_slice``, made after the slice's second recorded run on
the GDS in place (an earlier release run of the slice had passed too, on the
GDS written by the first candidate's build)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hemera_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top: not made in the same session. It was made later on the same
databases, ``signoff run signoff/hemera.toml -j 6 --release --out
build/release/hemera``, in 19 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hemera: 31 passed; not applicable: frozen, rebuilt, faults

The run record Release 1.0 follows on from here.

Run time
--------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - slice flow, synthesis to abstract, 8 threads
     - 12 minutes (detailed route 334 s)
   * - top flow of the first candidate, synthesis to GDS
     - 26 minutes (detailed route 679 s, ECO 672 s)
   * - top flow of ``ef46ee7``, floorplan to GDS
     - 31 minutes (clock tree 216 s, detailed route 699 s, ECO 649 s)
   * - slice sign-off, recorded, ``-j 6``
     - 15 minutes
   * - top sign-off of the first candidate, recorded, ``-j 12``
     - 26 minutes
   * - top sign-off of ``ef46ee7``, recorded, ``-j 14``, first run
     - 2 hours 50 minutes, DRC most of it (slice not judged, below)
   * - slice sign-off, recorded again, ``-j 14``
     - 19 minutes
   * - top sign-off of ``ef46ee7``, recorded, ``-j 14``, second run
     - 31 minutes (DRC ends at 1,835 s), beside the slice's release run
   * - own checks, beside the top's sign-off
     - 12 minutes
   * - hand-off views
     - 3 minutes
   * - ``make ci`` on a fresh clone of ``ef46ee7``, empty HOME
     - 11.5 minutes, 7 passed, 0 failed

The first recorded top run of ``ef46ee7`` spent 2 hours 48 minutes in DRC,
against about 11 minutes in the first candidate's run, for the reason given
under Release candidate.

What failed or went unchecked
-----------------------------

- The top's run with the release bars was made later (above), and passed.
- The flat hold and flat clock misses above stand in ``signoff/pending``.
- The kit's antenna deck in the stricter form that the sign-off guide gives
  (a driver joined only by a higher metal does not count as a diode) was run
  once by hand on the top's checked GDS of the recorded run. It finds four
  gates at ratios of 201.3, 202.8, 211.0 and 215.2 against 200 (two of them
  near (156, 410) um and (90, 856) um in the bank column, one at (258, 807) um
  and one at (1,135, 483) um inside slice 0's outline), within the 220 that
  the guide lets stand. This run is not part of ``make signoff``.
- The ECO stage's three clock nets of round 1 were not traced to their cells.
