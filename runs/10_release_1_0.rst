Release 1.0
===========

This record covers the last two misses of the release candidate (run record
Release run), the top's clock at the SRAMs and the port registers and the
flat hold at the mean-arrival ports, their fixes, and the one ``make
release`` from a fresh clone that gives the figures of release 1.0. Every
build was made at 8 threads, and the release run began with ``build/`` a
link to an empty folder.

Release bars on the candidate
-----------------------------

The top's release run of the candidate, ``signoff run signoff/hemera.toml -j 6
--release`` on the databases of ``ef46ee7``, passed in 19 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hemera: 31 passed; not applicable: frozen, rebuilt, faults

Flat hold at the mean-arrival ports
-----------------------------------

The ports whose budgets count from the mean clock arrival (the test ports in
both modes, every port in shift mode) missed hold flat by up to 0.304 ns.
Flat, ``at_mean_arrival`` takes in the slices' registers, which the top's
sign-off leaves out because there the slices are blocks, and picks a
reference register 0.54 ns (``clk``) and 0.79 ns (``ring_clk``) later at the
slow corner. The hand-off SDC counts from the register that the top's
sign-off chose.

The fix (``464bd9d``) makes flat timing check the budgets that sign-off and
the hand-off state. The flat design reads, from the top sign-off's resolved
constraints of the same mode and corner (``effective.sdc``), the one
reference register of each clock, and the top's constraints take it in
place of their own choice when the flat script names one. The flat script
fails when a clock has no single reference register there, or when the
register is missing from the flat design. On the databases of ``ef46ee7``
and their sign-off extraction:

.. list-table::
   :header-rows: 1

   * - flat hold, worst
     - reference over every register
     - reference of the top's sign-off
   * - func, slow
     - -0.304 ns (``scan_out[1]``)
     - +0.097 ns
   * - func, fast
     - -0.162 ns (``scan_out[1]``)
     - +0.026 ns
   * - shift, slow
     - -0.304 ns
     - +0.097 ns
   * - shift, fast
     - -0.162 ns
     - +0.026 ns

Run once on the release's sign-off folder with one reference register of
``ring_clk`` renamed in a copy of the resolved constraints, the flat timing
check failed as it should::

    flat_timing: FAIL
      func:slow failed, ERROR: .../effective.sdc names no single reference register for ring_clk: {u_registers.address_stage[7]$_DFFE_PN0P_/CLK} {u_registers.address_stage[8]$_DFFE_PN0P_/CLK}

The registers named on the candidate were ``u_bank0.wdata_q[51]`` (``clk``) and
``u_registers.k_stage[7]`` (``ring_clk``) at the slow corner, and
``u_pipeline.bank_word_3[114]`` and ``u_registers.u_transfer_pulse.held[4]``
at the fast corner. The worst flat hold is now inside the slice, as in the
slice's own run.

The top's clock at the SRAMs and the port registers
---------------------------------------------------

The candidate's top skew with SRAM pins was 0.895 ns at the slow corner
against 0.8 ns, and the motion port registers were clocked at up to
2.006 ns against 2.0 ns. A trace of the extracted clock paths, flat at the
slow corner (late arrivals), showed the cause of both::

    TRACE table: sram_clock_buffer_u_table_u_macro/X 1.195
       clock_pad_clock_root_core_row1_21/X 1.054
       ...
    TRACE latest motion: clkbuf_5_24__f_clock_core_row3/X 2.122
       clkbuf_3_6_0_clock_core_row3/X 1.970
       clkbuf_0_clock_core_row3/X 1.782
       clock_root_core_row3/X 1.641
       clock_pad_route_clock_root_core_row3_5/X 1.536
       clock_pad_clock_root_core_row3_36/X 1.430

Each SRAM hangs on a tap above its group's root. The clock stage aims it at
0.5 ns ahead of its registers, and then pads every group's root to the
latest group, which moves the registers and not the SRAM: the leads were
0.63 to 0.69 ns at the end of the clock stage, and 0.74 to 0.82 ns once the
route stage had padded the roots again. The motion registers on the deepest
leaves of the ``core_row3`` group reached 2.006 ns through the pad that the
route stage added to that group
(``clock_pad_route_clock_root_core_row3_5``).

The fix (``d84b719``) pads each SRAM branch back to its registers' mean less
0.5 ns after the clock stage's balance, and to the top registers' mean less
0.5 ns after the route stage's. In the route stage a group that holds load,
motion or echo port registers gives back its last pad where that pad takes
one of them past 1.95 ns::

    clock: sram_clock_buffer_u_table_u_macro at 1.292 ns behind 2 pads, aimed at 1.285 ns
    clock: route_clock_root_core_row2 one pad back, 69 port registers at up to 1.941 ns, ceiling 1.950 ns
    clock: route_clock_root_core_row3 one pad back, 45 port registers at up to 1.956 ns, ceiling 1.950 ns
    clock: route_clock_root_core_east one pad back, 34 port registers at up to 1.973 ns, ceiling 1.950 ns
    route: top registers at 1.995 ns after the balance

Two groups kept their port registers above the ceiling on the global
routes, having no route-stage pad left to give back. The extracted arrivals
came out about 0.1 ns under the global routes' estimate on this build,
against 0.013 ns over it on the candidate; the cause was not traced.

The figures below for ``d84b719`` are from the fresh clone's ``make
release`` (below).

.. list-table::
   :header-rows: 1

   * - figure, slow corner (flat where extracted)
     - candidate (``ef46ee7``)
     - release 1.0 (``d84b719``)
   * - SRAM leads at the clock stage (table, banks 0 to 3)
     - 0.690, 0.625, 0.630, 0.298, 0.295 ns
     - 0.493, 0.527, 0.531, 0.298, 0.295 ns
   * - SRAM leads, extracted (table, banks 0 to 3)
     - 0.816, 0.744, 0.746, 0.361, 0.361 ns
     - 0.510, 0.506, 0.509, 0.344, 0.344 ns
   * - top skew with SRAM pins
     - 0.895 ns
     - 0.639 ns (0.269 ns fast)
   * - top registers, mean
     - 1.946 ns
     - 1.895 ns
   * - load, motion, echo port registers, latest
     - 1.957, 2.006, 1.903 ns
     - 1.860, 1.890, 1.782 ns
   * - slice ``clk`` pins
     - 0.930 to 0.971 ns
     - 0.858 to 0.926 ns
   * - top registers after the slice pins
     - 0.975 to 1.016 ns
     - 0.969 to 1.037 ns
   * - ECO stage before repair: setup, hold, electrical items
     - -0.007 ns, -0.101 ns, 26
     - +0.117 ns, -0.057 ns, 28
   * - ECO stage after round 2: setup, hold
     - +0.223 ns, +0.051 ns
     - +0.117 ns, +0.050 ns
   * - top sign-off: setup, hold, port skew
     - +0.371 ns, +0.072 ns, 0.073 ns
     - +0.474 ns, +0.072 ns, 0.128 ns
   * - hold cells, top
     - 3.02% of cell area
     - 3.19% of cell area

Port skew rose because the groups that gave back a pad now stand about
0.1 ns ahead of the others; it stays within sign-off's 0.5 ns. The clock
stage's hold repair added 560 hold buffers (2.50% of the cell area) against
531 before.

Release run
-----------

``make release THREADS=8`` on a fresh clone of ``d84b719``, with
``build/`` a link to an empty folder, ran as one command and exited 0 after
82 minutes 53 seconds. The top's stages through the ECO stage gave the same
databases, byte for byte, as a build of the same flow in the working folder
before the commit, whose figures the commit message gives, and the slice's
stages through global routing the same as the candidate's.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - slice flow, synthesis to abstract
     - 11 minutes
   * - slice sign-off, recorded, ``-j 6``, beside the top's flow
     - 15 minutes
   * - top flow, synthesis to GDS (clock tree 232 s, global route 133 s,
       detailed route 555 s, ECO 509 s)
     - 27 minutes
   * - top sign-off, recorded (DRC ends at 1,299 s)
     - 22 minutes
   * - own checks
     - 4 minutes
   * - hand-off views, 73 files
     - 2 minutes
   * - release runs, the slice's at ``-j 6`` beside the top's (DRC ends at
       1,036 s)
     - 17 minutes

The recorded runs::

    SIGNOFF PASS hemera_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=3.6683e+05 wire_length_um=1.2794e+06 power_mw=13.937 period_ns=10 setup_slack_ns=0.46321 hold_slack_ns=0.034839 ...
    SIGNOFF PASS hemera: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... cell_area_um2=3.7368e+05 wire_length_um=1.6765e+06 power_mw=78.539 period_ns=10 setup_slack_ns=0.47432 hold_slack_ns=0.072439 ...

The release runs::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hemera_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hemera: 31 passed; not applicable: frozen, rebuilt, faults

The slice's figures are those of the candidate, since its flow did not
change. The top's clock slew is at most 56.2 ps at the typical corner, IR
drop 0.110%, power 78.54 mW on the sustained workload (22.79 mW in the top's
own cells and SRAMs), mutants 96.7% and 95%, coverage 99.9% of lines and
99.1% of branches.

The own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 2 of 2 chains of the slice, 10 of 10 of the flat top
   * - flat timing
     - pass: setup +0.323 ns, hold +0.097 ns slow and +0.026 ns fast (both
       inside the slices), broadcast +6.093 ns and +0.568 ns, echo stream
       +1.035 ns and +0.844 ns
   * - flat clock
     - pass: top skew 0.639 ns slow, slices 0.685 ns, latest flop
       2.789 ns, port registers at up to 1.890 ns
   * - hold buffers
     - pass: slice 1.64%, top 3.19%, flat 1.95%
   * - flat utilization
     - 54.67%, slice 54.98% of its own core
   * - TopMetal2 spacing
     - pass
   * - four-state
     - pass at both levels

``make handoff`` wrote 73 files; the manifest names ``d84b719``, marked
dirty for ``runs/signoff.csv`` and the top's picture, which the run wrote.

What failed or went unchecked
-----------------------------

- The stricter antenna deck of the sign-off guide was run once by hand on
  the top's checked GDS of the recorded run (4 threads, 10 minutes). It
  finds one gate at a ratio of 200.5 against 200, at (138.3, 1,896.3) um in
  the bank column, within the 220 that the guide lets stand (the candidate
  had four, at 201 to 215). This run is not part of ``make signoff``.
- The route stage's port cap can give back only its own pads. On this build
  the ``core_row3`` and ``core_east`` groups kept port registers above the
  1.95 ns cap on the global routes (1.956 and 1.973 ns), and extraction put
  them at 1.890 ns and 1.782 ns; the 0.1 ns gap between the global routes'
  estimate and extraction was not traced.
- The core reset is still distributed by repair, not as a planned buffered
  net. Sign-off's slew check passes on it.
- The review of the bank-row groups and the SRAM and port balance (design
  review, C8 to C10) was made from the floorplan page before this run's
  figures existed.

Targets and results
-------------------

The README of release 1.0 gave these figures, from the release run above:
sign-off's recorded runs of both levels and the own checks on the same
databases and on sign-off's extraction of them.

.. list-table::
   :header-rows: 1

   * - target (the specification's)
     - limit
     - measured
     - source
   * - core clock, slice, every mode and corner
     - 10 ns
     - setup +0.463 ns (slow), hold +0.035 ns (fast)
     - slice sign-off
   * - core clock, top, every mode and corner
     - 10 ns
     - setup +0.474 ns (slow), hold +0.072 ns (fast)
     - top sign-off
   * - core clock, flat, both modes, slow and fast
     - 10 ns
     - setup +0.323 ns, echo stream +1.035 ns, broadcast +6.093 ns; hold +0.097 ns slow, +0.026 ns fast
     - ``make flat-timing``
   * - pulse period, 4,096 scatterers
     - 4,400 cycles
     - 4,120 cycles
     - bench ``workload``, both levels
   * - first echo after its motion word
     - 4,400 cycles
     - 4,220 cycles
     - bench ``workload``, both levels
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
     - top 56.2 ps, slice 83.8 ps
     - sign-off ``clocks``
   * - hold buffers
     - under 10% of cell area
     - slice 1.64%, top 3.19%, flat 1.95%
     - ``make hold-buffers``
   * - flat utilization
     - 52% at the start
     - 52.0% sized; 54.67% routed, every cell of the final databases
     - floorplan check, ``make flat-utilization``
   * - outline
     - 52% starting utilization within 1%
     - top 3,258.24 x 2,328.48 um (7,586,747 um²), slice 2,090.88 x 540.54 um (1,130,204 um²), 30.24 um channels
     - sign-off ``goals`` and ``size``
   * - layers
     - slice to Metal5 with its grid on TopMetal1, top to TopMetal1 with TopMetal2 power
     - as built; sign-off ``routing`` passes at both levels
     - sign-off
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
     - slice 13.94 mW; top 78.54 mW with its four slices at their own runs' figure, of which 22.79 mW in the top's own cells and SRAMs; flat 78.54 mW
     - sign-off ``power``
   * - DRC and LVS
     - clean
     - clean at both levels
     - sign-off ``drc``, ``lvs``
   * - antennas
     - kit rule
     - slice and top pass; the stricter deck of the sign-off guide, run once by hand on the top's checked GDS, finds one gate at a ratio of 200.5 against 200, within the 220 that the guide lets stand
     - sign-off ``antenna``
   * - scan chains
     - every chain shifts
     - 10 of 10 chains of the flat top, 2 of 2 of the slice
     - ``make scan-shift``
   * - no unknown control output after reset
     - four-state
     - met at both levels (RTL)
     - ``make four-state``
   * - mutants caught
     - 26 of 30, 14 of 20 in control
     - slice 90% and 95%, top 96.7% and 95%
     - sign-off ``mutants``
   * - line and branch coverage
     - 90%
     - slice 99.8% and 99.5%, top 99.9% and 99.1%
     - sign-off ``coverage``
