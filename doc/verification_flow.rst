HEMERA-RTS scan and own checks
==============================

Sign-off is the installed ``signoff`` command, run on each level with its
configuration under ``signoff/``. It judges the function, logic, timing,
layout and DRC/LVS of each level alone. This page describes the scan chains
and the project's own scripts, which cover what the command does not measure:
the chains, flat timing across the hierarchy, the flat clock figures, the
hold-cell share, flat utilization, the TopMetal2 spacing rule and a
four-state reset simulation. ``make own-checks`` runs them all, and
``make signoff`` rebuilds both levels, signs them off and then runs them.

Scan chains
-----------

Every flop is replaced by its scan twin at the floorplan, and the scan stage
(``make scan``) stitches the chains on the placed database, ahead of the clock
tree. Each instance has one chain for each clock, so no chain crosses a clock
or an instance and no lockup latch is needed. The slices' chains reach the
top's ports through wiring in the RTL and are not touched at the top.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - flops
   * - hemera_slice
     - ``scan_in[0]``, ``scan_out[0]``: every flop on ``clk``, gated ones included
     - 1,693
   * - hemera_slice
     - ``scan_in[1]``, ``scan_out[1]``: every flop on ``ring_clk``
     - 106
   * - hemera
     - ``scan_in[0]``, ``scan_out[0]``: every flop of the top on ``clk``
     - 2,321
   * - hemera
     - ``scan_in[1]``, ``scan_out[1]``: every flop of the top on ``ring_clk``
     - 158
   * - hemera
     - ``scan_in[2+2k]``, ``scan_in[3+2k]`` and their outputs: chains 0 and 1
       of ``u_slice<k>``
     - 1,693 and 106

The stage finds the flops of each clock with ``all_registers -clock``, which
follows the clock through the clock gates. A chain's flops are split at the
midpoint between its two pins, taken band by band away from the pin edge on
the ``scan_in`` side and back on the other, so the chain starts beside
``scan_in`` and ends beside ``scan_out``. The first stage of each
synchronizer is always followed by its own second stage, so its output feeds
only that flop in shift mode too, and no chain ends on it. ``scan_en`` drives
every SCE pin, each ``scan_out`` is moved from its tie cell to the last
flop's output, and ``scan_en`` is buffered. The stage fails if a flop is left
off a chain or a synchronizer rule is broken.

``make check-floorplan STAGE=scan`` traces each chain from ``scan_in`` to its
``scan_out`` and each flop's clock back to its port. CI runs it on both
levels.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - ``chains``
     - a scan flop is on no chain, a chain forks or stops short of its own
       ``scan_out``, or an SCE pin is not on ``scan_en``
   * - ``chain-domains``
     - a chain mixes clocks or runs into a block's chain
   * - ``chain-balance``
     - two chains of one clock in one instance differ by more than one flop
   * - ``chain-syncs``
     - a synchronizer's first stage feeds anything but its own second stage

With one chain per clock and instance, ``chain-balance`` can only fail on a
planted split. ``make check-floorplan-fails STAGE=scan`` plants one fault for
each check in a copy of the database and fails unless every check reports it.

``make scan-shift LEVEL=<level>`` simulates the final netlist in Icarus with
the PDK's cell and SRAM models, the top flat with the slice's netlist.
``test_mode`` and ``scan_en`` are held high, the resets are released, and a
pseudo-random pattern 64 bits longer than the longest chain is shifted
through every chain at once. A chain passes when its ``scan_out`` returns the
pattern after exactly as many cycles as there are flops on its clock in its
instance. Each flop output gets a 0.1 ns delay in the simulation, because with
the PDK's zero-delay models a flop behind a longer clock path otherwise takes
its neighbour's new value on the same edge. The pattern changes about once in
32 cycles, which keeps the flat top under three minutes.
``make scan-shift-fails`` leaves one flop out of chain 0 in a copy of the
netlist and fails unless that chain is reported.

Flat timing and clock report
----------------------------

Sign-off sees the slice at the top through its Liberty view, so the paths
across the slice boundary and the clock arrivals inside the slices are timed
only by the flat run. It links ``hemera`` with the slice's netlist under
``u_slice0`` to ``u_slice3`` in OpenSTA, reads the top's parasitics and the
slice's once for each copy (all from the sign-off runs' extraction), and reads
the top's constraints of the mode with the clocks propagated. Budgets that
count from the registers' mean clock arrival count from the register that
the top's sign-off chose at the same mode and corner, read from its resolved
constraints (``effective.sdc``), because flat the mean would take in the
slices' registers too.

.. code-block:: sh

   make flat-timing    # setup and hold, func and shift, slow and fast
   make flat-clock     # insertion and skew, func and shift, slow and fast
   make flat-fails     # both scripts failing on a bad input

Each run is one ``sta`` process. Results are in ``build/flat/timing`` and
``build/flat/clock``, with ``summary.txt`` joining their tables. A run fails
when a file is missing, the design does not link, a loaded net has no
parasitics, a constraint matches nothing, the top's resolved constraints name
no single reference register for a clock, a report cannot be read, or a limit
is missed.

The timing table gives the worst slack and the total negative slack of the
whole design for each mode, corner and check, and the same two figures for
the broadcast (paths through ``bcast_valid``, ``bcast_bin``, ``bcast_data``
and ``bcast_end`` of every slice) and for the echo stream (through
``echo_valid``, ``echo_data`` and ``echo_ready``). ``paths.rpt`` holds the
worst paths of each group with the clocks expanded.

The clock report takes each arrival from the clock port, midway between the
early and late arrival, so the derates cancel as in sign-off's latency
figures.

.. list-table::
   :header-rows: 1

   * - table
     - content
     - limit
   * - insertion
     - per clock, for the top and each slice: registers, SRAM clock pins, the
       arrival at the slice's clock pin, and min, max, mean and skew with the
       SRAM pins included
     - 5.1 ns, skew 0.8 ns
   * - ports
     - the top's registers on the load, motion, echo and ring ports
     - 2.0 ns on ``clk``
   * - SRAMs
     - each SRAM clock pin, the mean arrival of the registers that feed it or
       take its data, and the lead
     - reported only

Other own checks
----------------

.. list-table::
   :header-rows: 1

   * - target
     - measures
     - fails when
   * - ``make hold-buffers``
     - area of hold cells as a share of standard-cell area, for the slice, the
       top and flat (the top plus its four slices)
     - any share is 10% or more
   * - ``make flat-utilization``
     - every standard cell and SRAM of the five instances over the top's core
       area, against the starting 52%
     - a bound set in ``UTIL_MIN_PCT`` or ``UTIL_MAX_PCT`` is missed
   * - ``make tm2-spacing``
     - TopMetal2 lines wider than 5 um that run beside another TopMetal2 line
       for more than 50 um at under 5 um, in the top's GDS
     - any such pair, or any TopMetal2 in the slice's GDS
   * - ``make four-state``
     - control outputs of the top and of the slice alone in a four-state
       Icarus simulation of the RTL
     - any of them is X or Z in the 2,000 cycles after the resets are released

A cell counts as a hold cell when its name matches ``HOLD_NAMES`` (``hold*``,
the name that ``repair_timing -hold`` gives) or when it is a delay cell
(``sg13g2_dlygate*``) under any name. A delay cell that synthesis left in the
logic is counted too, so the figure errs high. Fill cells are left out of
both the hold share and the utilization. The flat utilization counts every
cell of the routed databases, clock tree and repair buffers included, so it
is expected to lie above the 52% that the outline was sized for, and by
default it is only reported.

The TopMetal2 check repeats the kit's TM2.bR on the GDS: the wide parts are
found by sizing every line down and up by 2.5 um, and every line is checked
against them over a projected run of more than 50 um. Note that the kit deck's
form of this rule never flags two wide lines that face each other, because
KLayout's shielding hides each wide edge behind the same edge of its own
line. This was seen on a planted pair of 10 um lines 4 um apart, which the
deck passed. The script therefore also measures the wide parts against each
other. Power straps are exactly that case. It lists legal pairs within 1 um of
the rule too, because the top's straps stand exactly 5 um apart.

The four-state bench ``tb/four_state_tb.sv`` drives every input to a known
value and initializes no register. It holds both resets for 16 ``ring_clk``
cycles with both clocks running, releases them, and checks ``load_ready``,
``motion_ready``, ``echo_valid``, ``ring_out_start``, ``ring_out_data`` and
``scan_out`` of the top (``slice_ready`` for the slice) once a cycle for
2,000 cycles. Because an RTL simulation can hide an X behind an ``if``,
``FOUR_STATE_NETLISTS`` can name the synthesized netlists of both levels to
repeat the top's run at gate level. CI runs the RTL form.

``make checks-fail`` shows every check failing once: a hold limit of 0.1%, a
utilization bound of 1%, a copy of the top's GDS with five planted TopMetal2
pairs of which only the two illegal ones may be reported, and a copy of the
top's RTL whose ``scan_out[1:0]`` is left undriven.

The specification's clock-path slew check applies only where the SDC sets
``set_max_transition -clock_path``. Neither level's SDC does, so no own slew
script is run, and the clock-pin slew is left to sign-off's ``clocks`` check
(150 ps at the typical corner). The static IR drop of each level is measured
by sign-off against the 1.5% share that each level's limits give, so the two
levels together stay within the specification's 3%.
