HEMERA-RTS design review
========================

The plan was reviewed twice before design work, each time by readers who had
only the requirements and the plan and worked concrete cases through it. This
table keeps each finding that held, with the fix now in the specification and
the bench run or flow run that covers it. Bench runs are the ``+test=NAME``
runs of ``tb/hemera_tb.sv``. The status of each run is in the run records
(HEMERA-RTS runs).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A scatterer at bin 200 in pulse p only leaves window word 135 of slice
       1 set, so pulse p+2 in the same bank shows a ghost of pulse p.
     - serious
     - Port B zeroes words 128 to 190 after the convolution, and outputs past
       127 are discarded.
     - bench ``review`` (pulses p, p+1, p+2, each line exact)
   * - R2
     - The table resolves 1,024 points a turn, so at 0.02 degrees a pulse the
       range stands still for 17 pulses and then jumps 0.61 bins.
     - serious
     - First-order refinement of the aspect with its six low bits.
     - bench ``review`` (aspects stepping 1 to 63 LSB); ``model/check_aspect.py``
   * - R3
     - Reading a result and zeroing it takes two port-B cycles, so slices 1
       to 3 stream at half rate.
     - moderate
     - After the convolution the stream reads on port A and port B zeroes
       behind it.
     - bench ``workload`` (``echo_valid`` high through slices 1 to 3)
   * - R4
     - The period formula ignored the ping-pong, so P was chosen on a wrong
       bound.
     - moderate
     - Three bounds in the specification; P set from counted cells among the
       values that meet the measured figures.
     - first synthesis at P=2 and P=3 and bench ``workload`` figures (run record Choice of taps per cycle)
   * - R5
     - K written across a pulse boundary runs a pulse with a mixed K, and a new
       shift scales the line still being convolved.
     - serious
     - Staging registers moved by an apply; the top latches the set at motion
       acceptance; the shift travels with the end token.
     - bench ``review`` and ``taps``
   * - R6
     - A core reset alone returns the core's K to its default while the ring
       reads back the old value.
     - serious
     - The core asks the ring for the applied set after its reset; ports stay
       not ready until it arrives; the holding register has no reset.
     - bench ``core_reset``, ``ring_reset``, ``reset_min``
   * - R7
     - Count 0 never ends a pulse, and count 5,000 wraps and adds scatterers
       twice.
     - moderate
     - The end token is its own cycle; counts above 4,096 read as 4,096.
     - bench ``edges`` (counts 0, 1, 4,096, 5,000)
   * - R8
     - An asynchronous reset during a bank write clears address bits inside
       the SRAM's setup window and overwrites a retained word.
     - moderate
     - Wrapper input registers have no reset; enables clear synchronously.
     - floorplan check (no SRAM input driven by a register with an
       asynchronous reset)
   * - R9
     - The slice stack has 30 um of height to spare and is sized for the
       wrong P.
     - serious
     - Slice and die recomputed from the first synthesis at the chosen P,
       widening the slices.
     - placed floorplans of both levels, floorplan check (52% flat)
   * - R10
     - The table is wider than the spine in every orientation.
     - moderate
     - The table sits at the south end of the bank column.
     - placement of the top (legal macro placement)
   * - R11
     - SRAM inputs need about 1.0 ns of hold, which the 0.5 ns clock lead
       cannot give within the skew limit.
     - moderate
     - One delay cell per driven SRAM input, counted in the hold budget.
     - hold at both corners in sign-off; hold-buffer area report
   * - R12
     - 52% utilization was defined at no level.
     - minor
     - Flat figure of all five instances over the top core.
     - floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - At P=2 the bank and convolver bounds alternate, so every second line
       waits for its predecessor and leaves about 4,520 cycles after its
       motion word, over the 4,400 limit, while the mean period passes.
     - serious
     - P is chosen on the worst single pulse's latency, which selects P=3.
     - bench ``workload`` (``echo_latency_cycles`` is the largest over all
       pulses); run record of the choice of P
   * - S2
     - An asynchronous core reset during a load clears some address bits of
       the load pointer before others while the write enable is still
       captured, and overwrites another scatterer.
     - serious
     - Every register in the fan-in of a retained memory resets
       synchronously from a sampled copy of ``rst_n``.
     - bench ``core_reset`` and ``reset_min``; floorplan check (R8 query)
   * - S3
     - A tap apply sent while the previous tap write waits for an idle
       convolver is lost, and a steady stream of short pulses starves tap
       writes.
     - moderate
     - An apply passes unserved while a transfer is pending; the convolver
       takes a pending tap write before it starts the next line.
     - bench ``taps`` and ``ring``
   * - S4
     - A shift applied during a convolution is latched at a later pulse's end
       token and rescales the line still being convolved; slices can get
       different shifts.
     - moderate
     - The shift is part of the top's pulse set, travels with the end token
       and is stored with its bank.
     - bench ``taps`` and ``review``
   * - S5
     - An unrelated apply or a ring reset moves the load pointer of a load in
       progress.
     - moderate
     - The load set moves only by its own apply; ring defaults leave the load
       alone.
     - bench ``load`` and ``ring_reset``

Changes after the first layout
------------------------------

The slice's first clock tree met the read-add-write loop only with a 1.0 ns
SRAM clock lead, which breaks the 0.8 ns skew limit once the SRAM pins are
counted. The accumulator now registers its raw sums and saturates them on the
way into the bank, so the loop closes at the plan's 0.5 ns lead (see the run
record on the loop and the slice's first pass to GDS). The slice's flops are
clocked 1.9 to 2.3 ns after its pin, against the plan's 1.5 ns, and the top
hangs each slice's clock pin on an early tap of its own tree instead of
balancing it with the top's registers. These changes were worked through
against R11 and the slice's port budgets only in the flat timing and clock
reports. The top's tree has since been rebuilt as a planned trunk (floorplan
page, Clock plan), and that plan with the slice's budgets was reviewed once
more (below).

Review of the clock and budget plan
-----------------------------------

The planned ``clk`` trunk of the top, the slice pins' 1.0 ns lead and the
slice's port budgets (floorplan page, Clock plan and Port budgets of the
slice) were reviewed once more by a reader who had only the requirements,
the specification and the floorplan page, with the kit's Liberty tables for
figures. Estimates below are the reader's, from cell delays without wires.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The ring budgets of 10 ns in and 10 ns out at 40 ns let each slice use
       29 ns on its side of a hop, so two slices that each pass their own
       budget can miss a hop by 17.5 ns.
     - moderate
     - None in the budgets. Each hop leaves ``out_data`` of a ring node's
       register and enters a small compare and forward cone of the next
       node, so neither side comes near its 29 ns. Flat timing times every
       hop across the slice boundary, and the floorplan page now says so.
     - ``make flat-timing`` (ring paths, both modes)
   * - C2
     - The page gave no budgets for the test and reset ports; with a tester
       minimum of 0 ns, a top ``scan_in`` feeding slice k's first chain flop
       misses hold by about 2.3 ns at the slow corner.
     - moderate
     - The top's scan ports have budgets counted from the registers' mean
       arrival in both modes (top interface constraints), and the flow
       repairs their hold in shift mode. The floorplan page now names them.
     - top sign-off ``slack`` (shift mode); ``make flat-timing`` shift hold
   * - C3
     - The 0.8 ns skew limit is mostly spent by design: 0.5 ns of SRAM lead
       and 0.05 ns between group means leave about 0.25 ns for the spread
       inside each group's tree.
     - moderate
     - The clock stage reports each group's mean and the top's spread with
       the SRAM pins, and the flat clock report measures the limit. The
       lead stays at 0.5 ns for the slice's one-cycle loop.
     - clock stage report; ``make flat-clock``
   * - C4
     - The slice's minimum budgets take one value at both corners: 0.3 ns in
       drops the 1.0 ns clock offset (about 1.3 ns slow, 0.65 ns fast), and
       -1.0 ns out keeps the slow offset at the fast corner (about -0.5 ns).
     - minor
     - None. Both minimums are harder than the flat case at each corner, so
       the slice pads more hold than it needs. Flat timing gives the real
       figure.
     - slice sign-off ``slack``; ``make flat-timing`` broadcast and echo
   * - C5
     - SRAM input hold grows with the SRAM clock slew (1.34 ns at the
       Liberty limit of 0.595 ns against 0.89 ns at 0.2 ns), and the plan
       sets no slew target for the SRAM clock pins.
     - minor
     - Each SRAM hangs on a buffer of its own at its pins, and the clock
       stage reports the slew at each SRAM clock pin (about 0.06 ns).
     - clock stage report; sign-off ``clocks``
   * - C6
     - The echo port has no hold figure, so its hold check passes by
       default.
     - minor
     - The requirements give none. The integration notes give the echo
       port's earliest change after the clock pin edge at the fast corner.
     - integration notes
   * - C7
     - The clock targets are stated at the slow corner only.
     - minor
     - The flat clock report gives every target at the slow and fast
       corners.
     - ``make flat-clock``

Review of the bank-row groups and the SRAM and port balance
-----------------------------------------------------------

The top's clock plan later gained a group for each row of the bank column,
the SRAM branches padded back to their lead after each balance, and a
ceiling of 1.95 ns on the route-stage pads of groups that hold port
registers (floorplan page, Clock plan). These were reviewed by a reader who
had only the requirements, the specification and the floorplan page, with
the kit's Liberty tables for figures. Three findings held. Two did not: the
root buffer does not drive all eight trunks, since the clock stage splits
its loads under the fanout limit of 8 (root 0.198 ns and split buffers
0.431 ns at the slow corner, flat, on the release candidate), and the route
stage repairs hold after its balance, so pads given back there are covered.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C8
     - A group that holds port registers and is itself the latest group has
       no pad to give back, so the ceiling bounds only groups that were
       padded. With the latest group at 2.0 ns, a motion register above its
       group's mean would end near 2.05 ns extracted.
     - moderate
     - None in the 1.x flow. The route stage logs the port registers' latest
       arrival for every group that gives back a pad, and the flat clock
       report fails a port register past 2.0 ns. Release 2.0 gives the port
       groups a target of their own, 1.6 ns at the clock stage, whether or
       not a group is the latest, and its top's ECO stage repairs the
       output hold in shift mode that the earlier clock costs (floorplan
       page, Port registers' clock).
     - ``make flat-clock`` (port registers, slow corner); release 2.0:
       sign-off ``slack`` (``output_hold/shift``) of ``hemera_2``
   * - C9
     - One ``sg13g2_buf_8`` pad is 0.11 to 0.13 ns at the slow corner,
       wider than the 0.05 ns window, so an SRAM branch can keep a lead of
       up to 0.55 ns and a group can end one pad past the goal. Stacked,
       the top's skew with SRAM pins could reach about 0.81 ns.
     - moderate
     - None in the flow. The skew budget is measured, not assumed: the
       clock stage reports each SRAM's lead and the flat clock report the
       top's skew with SRAM pins.
     - clock stage report; ``make flat-clock``
   * - C10
     - A group that gives back a pad moves its registers 0.1 ns earlier,
       while its SRAM is aimed at the top's mean, so that SRAM's lead over
       its own registers falls to about 0.4 ns and its input hold margin
       with it.
     - minor
     - Hold at the SRAM inputs is repaired after the balance, at the route
       stage and by the ECO stage, and flat timing checks it.
     - ``make flat-timing`` (hold, both corners)

Review of the release 2.0 plan
------------------------------

The plan for release 2.0, a full-layer rebuild of both levels for power
(specification, Release 2.0), was reviewed by a reader who had the
requirements, the plan and the released design. Each finding is covered by a
test or a run of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Half of the power candidates are already built (the convolver lanes
       and the top's pipeline are gated, their operands are on the gated
       clock, every SRAM request is for a used word), so a 10% goal had no
       fixes behind it.
     - serious
     - The breakdown of release 1.0's power by group and unit comes first,
       the candidates already built are struck, and each level's goal is
       release 1.0's figure less the estimated savings of the chosen
       fixes, at least 5% below it, written before the fixes are built.
     - run record of the power breakdown; ``power_mw`` goals of
       ``hemera_slice_2`` and ``hemera_2``; the before-and-after table of
       release 2.0
   * - P2
     - An accumulator gate on the window hit alone does not clock
       ``data_1`` and ``data_2`` in the token's cycle (``bcast_valid``
       low), so the end shift comes from stale data, and after a pulse with
       no in-window contribution ``end_bank`` stays behind ``acc_bank`` and
       the slice sends no line.
     - serious
     - One gate a stage, each enabled by the valid or token of the stage
       before it (``hit_0 | in_end``, ``hit_1 | end_1``, ``hit_2``,
       ``sum_valid_1``).
     - the bench's ``token`` run (slice) and ``onebin`` run, which ends
       with the same pulses (top), on the patched RTL and both netlists of
       each level; the gate enables' formal proofs (``make formal``)
   * - P3
     - The antenna fix named nets that the rebuild removes, and no run
       measured it; gates over 200 on the stricter deck move with each
       build.
     - moderate
     - Protection by rule: a diode at every driven SRAM input and beside
       each slice input pin, and the strict deck run to its end on each
       level's merged GDS, failing over 200.
     - ``make strict-antenna-release-2`` in ``make signoff``
   * - P4
     - CI would grow well past 20 minutes with a second slice flow, the
       patched slice's bench, coverage and mutants, and two more early
       runs.
     - moderate
     - Release 2.0's function checks and flow through placement replace
       release 1.0's flows and release 1.2's function checks in CI, and the
       parts that leave CI are named.
     - the timed CI run (README)
   * - P5
     - ``make signoff`` would stop rebuilding the four released levels,
       and the whole in sequence would take about 6 h 52 min.
     - moderate
     - ``make signoff`` keeps all six levels, run side by side; if one
       fresh-clone run cannot end within five and a half hours, the 1.x
       line moves to a target of its own, each part is run once from a
       fresh clone, and the README says so.
     - the timed release run

Review of the release 2.1 plan
------------------------------

The plan for release 2.1, the unmapped-address status bit made by a
metal-only ECO on release 2.0's spare cells (specification, Release 2.1), was
reviewed against the requirements, the plan and release 2.0's databases. Each
finding is covered by a test or a run of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - An ECO that routes only the new nets and the tie nets leaves an open
       on every existing net that gains a spare input (``frame_match``, the
       address decode, the byte position) and a short where an old wire
       still lands on a pin that moved, and a ``nets_rerouted`` goal
       counted from those nets alone fails once the rest are routed.
     - serious
     - The mapping step lists every net whose pin list changes (new nets,
       tie nets that lose pins, existing nets that gain a pin, the net that
       loses a pin with its wire to it), and the ECO routes exactly those
       nets with every other wire held. A net that reaches its loads on
       Metal5 keeps its wires and gains a branch. Each level's goal is the
       count of that list, written before the ECO is routed.
     - sign-off ``routing``, ``lvs``, ``frozen`` and ``goals`` at
       ``hemera_slice_2_1`` and ``hemera_2_1``; the ECO stage's own checks
       (every listed net routed, the DEF equal to the start outside them,
       the netlist changed in the mapping's pins alone)
   * - E2
     - The bench sends every frame with random status bits [7:1] and fails
       any that change, so about half of the unmapped frames of the address
       sweep, and the ``revision`` run's frames to 0x0D at the slices, would
       fail on a correct 2.1 node.
     - moderate
     - The bench patch changes the ring engine's check: bit [1] as sent, or
       set where the node is 0 to 4 and the address is unmapped there,
       from one address map that the sweep also uses, and bits [7:2] as
       sent. The ``revision`` run expects bit [1] at the slices' 0x0D, and
       the ``ring`` run gains the unmapped-frame checks. No check is
       removed or loosened.
     - the ``ring`` and ``revision`` runs on the patched RTL and on both
       2.1 netlists (sign-off ``bench`` and ``gatesim``); release 2.0's
       bench failing on release 2.1's RTL (run record)

Review of the release 3.0 plan
------------------------------

The plan for release 3.0, area recovery on a smaller outline (specification,
Release 3.0), was reviewed against the requirements and the plan. Each
finding is covered by a run of release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The first echo of pulse n waits for line n−1's last sample, so the
       period plus the latency is at least W, the time from a pulse's start
       to the cycle after its line's last sample. At two taps a cycle the
       measured greedy run has W = 4,160 + 4,658 = 8,818 cycles at
       N = 4,096, against the 8,800 that the two 4,400-cycle limits allow
       together. Paced at 4,360 cycles the latency is 4,458, and at 4,400 it
       is 4,418, so the largest area saving (about 6,500 cells a slice) is
       not available.
     - serious
     - Taps per cycle stay at 3 and no pacing is added. The area target
       rests on the other candidates, each measured by a trial synthesis
       before any layout run.
     - run records Release 3.0, area breakdown of release 2.1 and Release
       3.0, candidates and goals; the workload bench on release 3.0's RTL
       and netlists (sign-off ``bench`` and ``gatesim`` at
       ``hemera_slice_3`` and ``hemera_3``)
   * - A2
     - A pacing grid from the bank bound (S_n = n·T) breaks the latency
       after a late motion word: pulse n starts at nT + 100 while pulse n+1
       still starts at (n+1)T, and its first echo leaves 4,440 cycles after
       its start. Counts 1, 1, 4,096, 1 start the last pulse 4,160 cycles
       after the long one, and it waits 4,520.
     - moderate
     - No pacing in release 3.0 (A1). A later pacing is a minimum spacing
       from the previous pulse's actual start, tested with a late motion
       word, a load before a pulse, and the counts 4,096 then 1 and
       1, 1, 4,096, 1.
     - the workload bench on release 3.0's RTL and netlists, whose pulse
       period and first-echo latency stay within 4,400 cycles with pulse
       starts unpaced
   * - A3
     - The released die (7,586,750 um²) is 12.0% above the plan's estimate
       of 3,080 × 2,200 um at three taps a cycle, not 8% as the plan and the
       floorplan page said, and the bank bound at two taps a cycle is 4,340
       cycles with the 40-cycle pipeline, not 4,330. The slice's cell count
       read 23,900 in one place and 23,700 in another.
     - minor
     - The 95% die target stands as a target of its own. The floorplan
       page and the README state the 12% overrun and give one slice count
       with the run that measured it.
     - floorplan page (release 3.0 derivation); run record Release 3.0,
       area breakdown of release 2.1

Defects in release 2.1
----------------------

Two defects were found in release 2.1 after its release, by working concrete
cases through the RTL. Release 2.2 mends both (specification, Release 2.2).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - With ``echo_ready`` high and motion words offered back to back, a
       word is accepted while one bank still convolves the line two ahead
       and the other holds the line one ahead, so its line waits behind
       both. Short pulses gave a first echo 6,072 cycles after the motion
       word (count 0), and a pulse of 4,096 behind three short ones 7,035
       cycles, with 6,935 cycles to the next accepted word.
     - serious
     - The top accepts a motion word only once at most one earlier line is
       still to leave the slices, from its own count of accepted lines whose
       last sample has left slice 3. The figures at 4,096 back to back stay
       at a period of 4,120 and a first echo at 4,220 cycles.
     - bench ``workload`` with the ``sustained`` case (counts 0 to 4,096
       back to back, and full pulses behind short ones), every first echo
       and interval checked against 4,400 cycles, on the RTL and on both
       2.2 netlists (sign-off ``bench`` and ``gatesim``); the same run
       failing on release 2.1's RTL (run record)
   * - D2
     - A core reset clears the tap transfer's core-side flops one by one on
       the reset tree. With ``valid`` cleared after the edge and ``q``
       before it, the convolver takes a torn index and word as a pending tap
       and writes it into the tap SRAM, which keeps its contents, before the
       sampled reset clears its enables.
     - serious
     - The settings transfers' core side resets from the sampled reset, and
       its request synchronizer has no reset. The bank states, the last
       write-back and the end marks of the slice, which reach the tap SRAM
       through the convolver's start, reset from the sampled reset too.
     - floorplan check ``sram-inputs`` (every register up to four stages
       ahead of a retained SRAM without asynchronous reset, the two port
       ready flops exempt with their reasons) at both 2.2 levels, failing
       on release 2.1's slice (``make sram-inputs-release-2-1``)
