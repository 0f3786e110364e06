Release 2.2
===========

Release 2.2 mends two defects of release 2.1 and changes nothing else of the
function: motion words accepted while two lines still held both banks, and a
tap transfer that a core reset could tear into the tap SRAM. Both levels are
laid out anew with release 2.0's flow on release 1.0's outline. This record
covers the cases that showed each defect, the mends, the tests that fail on
release 2.1 and pass on release 2.2, the first build in the working folder and
the release run, and what is still open.

Late echoes when short pulses queue
-----------------------------------

Release 2.1 raised ``motion_ready`` as soon as the previous pulse had been
read, whatever the slices' banks held. With ``echo_ready`` high and words of
count 0 offered back to back, word 2 on was accepted while one bank still
convolved the line two ahead and the other held the line one ahead, so its
line waited behind both. The first echo then came 5,675 to 6,072 cycles
after the motion word, and a pulse of 4,096 behind three short ones waited
7,035 cycles.

The top now counts its accepted lines whose last sample has not yet left
slice 3 (``lines_open`` in ``hemera_pulse_control``, decremented by a mark
from the echo collection as the line's 512th sample moves into its buffer),
and ``motion_ready`` rises only while at most one line is open. Slice 3 frees
its bank only once its last sample has left, so the mark never comes before
the bank is free. At 4,096 scatterers back to back the line two ahead has
left long before the reads of the line one ahead end, so the period stays at
4,120 cycles and the first echo at 4,220.

The ``workload`` run of release 2.2's bench appends the model-generated
``sustained`` case: six words each of counts 0, 1, 64, 512, 1,024 and 2,048,
pulses of 4,096 right behind short ones, and six of 4,096, every word offered
in the cycle after the previous one was accepted. Every first echo and every
interval is checked against 4,400 cycles. The worst figures by count, from
that run on the RTL of each release (testbench page, Release 2.2), in
cycles:

.. list-table::
   :header-rows: 1

   * - count
     - first echo, 2.1
     - interval, 2.1
     - first echo, 2.2
     - interval, 2.2
   * - 0
     - 6,072
     - 3,236
     - 3,257
     - 3,256
   * - 64
     - 5,674
     - 2,902
     - 2,840
     - 2,839
   * - 512
     - 5,611
     - 3,287
     - 2,840
     - 2,839
   * - 1,024
     - 5,163
     - 3,351
     - 2,840
     - 2,839
   * - 2,048
     - 4,651
     - 3,863
     - 2,840
     - 2,839
   * - 4,096
     - 7,431
     - 7,331
     - 4,220
     - 4,120

``make sustained-release-2-1`` runs release 2.2's workload run on release
2.1's RTL in Verilator and requires it to fail. At ``2a1aa74``::

    [249959] ERROR pulse 9 (count 0): echo_latency_cycles 6072, over 4400
    FIGURE pulse_cycles 7331
    FIGURE echo_latency_cycles 7431
    sustained-release-2-1: 43 limit misses on release 2.1

The ``stall`` run holds the echo port with the last samples of line p in the
device. Release 2.1's run required the waiting pulse p+2 to be accepted
before the hold and ``load_ready`` and ``motion_ready`` low during it. At
release 2.2 the waiting word is never accepted while lines p and p+1 are
open, so ``load_ready`` is legitimately high, and the old check failed on the
correct design (``pulse 9 read while 8 samples of line 7 were held
(load_ready 1, motion_ready 0)``). The run now fails when the waiting word is
accepted before or during the hold or ``motion_ready`` rises. The part of the
old check that held ``load_ready`` low is gone and has no counterpart.

The power check takes its activity from the workload run with
``+case_alone``, which leaves the ``sustained`` case out, so power is measured
on the pulses of 4,096 that release 2.0's goal was set on.

A torn tap at a core reset
--------------------------

The core side of ``hemera_set_transfer`` (``ack``, ``valid``, ``q``) reset
asynchronously, one flop at a time on the reset tree. With ``valid`` cleared
after the edge at which ``rst_n`` fell and ``q`` before it, the convolver took
a torn index and word as a pending tap and wrote it into the tap SRAM, which
keeps its contents, one edge before the sampled reset cleared the enables. A
zero-delay simulation clears both at once, so no RTL run showed it.

The transfer's core side now resets from the sampled reset, and its request
synchronizer has no reset, so every flop of it changes at clock edges alone.
The same cause was looked for by the floorplan check's SRAM input rule,
extended from two stages to four ahead of every memory that keeps its
contents through a core reset: a flop four stages back reaches the pins one
edge before the sampled reset has cleared the enables. The walk follows data
pins and, through the clock gates, their enables. On release 2.1's slice it
found 51 registers (``make sram-inputs-release-2-1``)::

    u_taps.u_macro: register u_registers.u_transfer.valid$_DFF_PN0_, 3 stage(s) back, has an asynchronous reset
    u_taps.u_macro: register u_bank_control.state\[0\]$_DFFE_PN0P_, 3 stage(s) back, has an asynchronous reset
    u_taps.u_macro: register u_accumulator.end_2$_DFF_PN0_, 4 stage(s) back, has an asynchronous reset
    FAIL sram-inputs: 51 fault(s), 217 SRAM input registers and 148 registers up to 4 stages ahead of retained SRAMs without asynchronous reset, 0 exempt

Besides the transfer, the slice's bank states, its last write-back valid and
its end marks reach the tap SRAM through the convolver's start. They can only
turn a tap write into a read there, but the specification's rule names every
register ahead of these memories, so they reset from the sampled reset too.
At the top the rule found only the ready flops of the load and motion ports,
which must fall with ``rst_n``. A handshake that they tear loses its beat or
word or leaves the beat's own word undefined, since the load address resets
from the sampled reset, so the check lists them as exempt with that reason.
On release 2.2's floorplans::

    PASS sram-inputs: 217 SRAM input registers and 148 registers up to 4 stages ahead of retained SRAMs without asynchronous reset, 0 exempt
    PASS sram-inputs: 351 SRAM input registers and 1230 registers up to 4 stages ahead of retained SRAMs without asynchronous reset, 2 exempt

A first request synchronizer with a synchronous reset was tried and dropped:
the scan stage refused it, since its first stage fed the reset gate of the
second rather than its D pin alone.

Function
--------

``signoff run --only lock,design,bench,coverage,mutants`` on release 2.2's
sources, in the working folder at ``cdbe914``, passed at both levels: 16 of
16 bench items, coverage 3 of 3, mutants 2 of 2, with
``bench_pulse_cycles`` 4,120 and ``bench_echo_latency_cycles`` 4,220. The
survivors at the slice are four: a lane's ``imag_sum_q[36]`` stuck at 0, the
tap SRAM's ``ren_q`` stuck at 1, bit 1 of ``state[acc_bank]`` stuck at 0 in
the compare that gives ``slice_ready``, and the ring reset synchronizer's
first stage stuck at 1. The third is in logic that release 2.2's acceptance
rule makes hard to reach from the top: a word is accepted only once the bank
that its pulse needs is free or about to be, so the slices' free-bank sample
seldom decides when a pulse starts. No run of the top's bench was found that
kills it. The one survivor at the top is a clock gate's enable (``bcast_end``
stuck at 1 in slice 1's accumulator input gate).

The slice testbench (HEMERA-RTS testbench, Slice testbench) drives the slice
alone and checks ``slice_ready`` in every cycle against the bank for the next
pulse. Sign-off runs it as an extra bench of ``hemera_slice_2_2``, in the
coverage and mutant checks only. ``signoff run --only
lock,design,bench,coverage,mutants`` at ``08a3ede`` passed, and its mutant
check caught the ``slice_ready`` compare and the ring synchronizer's first
stage in the ``steady`` run. It caught 28 of 30 over all modules (26 of 30 by
the top's bench alone, which is what binds at a release) and 20 of 20 in
control logic. ``imag_sum_q[36]`` and ``ren_q`` still survive. On a scratch
copy of the patched sources with the compare changed, every run of the slice
testbench failed::

    [6685] ERROR slice_ready 1 after the token of line 1, with 128 samples of line 0 still to leave
    [9460] ERROR slice_ready 1 after the token of line 2, with 128 samples of line 1 still to leave
    BENCH FAIL

The first build
---------------

The slice was built in the working folder at 8 threads from the commit
``7d6090f`` sources, from synthesis to GDS in 35 minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow
     - hold, slow
     - hold, fast
   * - placement
     - +0.503 ns
     - −0.638 ns
     - −0.877 ns
   * - clock trees
     - +0.249 ns
     - +0.042 ns
     - +0.031 ns
   * - global route
     - +0.060 ns
     - +0.121 ns
     - +0.080 ns
   * - ECO, round 2
     - +0.376 ns
     - +0.142 ns
     - +0.050 ns

The clock tree gave a clk skew of 0.558 ns over 1,723 registers and 372 hold
buffers (1.61% of the cell area). Global routing had no overflow, and the
final database holds 30,092 cells of 381,430 um².

Sign-off's logic checks on that database (``--only
size,equiv,rtl,structure,crossings,sdc,exceptions``) failed ``equiv``,
``rtl`` and ``crossings`` on one register::

    fail clocks: 1 of 1799 registers' clocks and edges differ from the synthesised netlist: port_b_data[17]
    fail unlisted/func: 5 crossings with no [[crossing]] entry: port_b_data[17] (ring_clk) to u_stream.g_entry[2].entry_data[17] (clk), ...

The ECO stage moves a register that the tree builder left on an inner clock
net to the nearest leaf of the same root, and it named every port root
``port``, so the leaves of ``ring_clk`` counted as leaves of ``clk``::

    clock: port_b_data\[17\]$_DFF_P_ moved from inner net clknet_4_13_0_clk to leaf net clknet_4_2__leaf_ring_clk, 55.6 um from its buffer

The root now carries the port's name. Run again on the same detailed routes
in a scratch folder, the stage moved the register to ``clknet_leaf_22_clk``,
184.4 um from its buffer, and the five other moves were unchanged. Release
2.0's moves, which its sign-off passed, all stayed on their own trees, so
the nearest leaf that each takes is the same with the fix; ``make
release-2`` was not run again to show it.

The first release run
---------------------

``make release-2-2 THREADS=8`` on a fresh clone of ``2a1aa74`` was stopped
at the slice's clock stage once the clock leaf fault above was found. A
second fresh clone, of ``ce1f021`` with the fix, ran from 16:24 to 18:13 and
ended with status 2:

- ``hemera_slice_2_2``: SIGNOFF PASS (29 passed, recorded), and its release
  bars passed (30 passed). Its figures were equal to the working folder's
  build: setup +0.582 ns and hold +0.066 ns at sign-off, 12.152 mW.
- ``hemera_2_2``: SIGNOFF FAIL on ``parasitics`` alone, 29 passed::

      fail slow_1p08V_125C: 1 of 24287 loaded nets have no or partial parasitics (unrouted or open?): spare_9_tie_low_0_net

- The flat timing and clock reports failed on the same net (``1 partly
  annotated``), so the hand-off refused its missing flat reports.
- The strict antenna deck found no marker on either merged GDS file, and
  scan shift, hold buffers, utilization, TopMetal2 spacing and four-state
  passed.

``spare_9_tie_low_0_net`` ties the inputs of a spare group's four gates. Its
routing, DRC and LVS were clean, but the extracted network of its branch to
``spare_9_0/A`` (a Metal2 path from a junction up to the inverter's pin) was
apart from the rest::

    *RES
    1 *29259:L_LO *21699:6 21.1968
    ...
    13 *29150:A *21699:65 21.1088

The ECO stage now reads ``report_parasitic_annotation`` after each
extraction, and a partly annotated net triggers a round. Routing the net
anew, tried on the same detailed routes in a scratch folder, gave the same
wires and the same split. A tie net's loads that the extraction left apart
therefore move to the nearest other net of a tie cell of the same kind, with
room under the spare groups' tie fanout of 8, and both nets are routed
again. On the scratch run::

    eco: 1 nets only partly extracted: spare_9_tie_low_0_net
    eco: spare_9_0/A moved from spare_9_tie_low_0_net to spare_9_tie_low_1_net, only partly extracted
    eco: after round 1, setup 0.184 ns, hold 0.049 ns, 0 antenna nets, ...

The first form of the move failed on the spare cell's hold from repair
(ODB-0370), which the stage now lifts for the move alone.

The release run
---------------

``make release-2-2 THREADS=8`` ran on a fresh clone of ``2ed3b82`` with the
locked files beside it and an empty ``build/``, from 18:36 to 20:15, and ended
with status 2 after 1 h 39 min. The clone was moved forward twice while it
ran, since the stage that changed had not yet started: to ``b84fcf8`` during
the slice's detailed routing, and to ``9f5e0bc`` during the top's clock
stage. Every stage before an ECO stage reads no file that those commits
changed. The slice's ECO stage ran with ``b84fcf8``'s ``flow/eco.tcl``, which
differs from ``9f5e0bc``'s only in the hold lifted for a tie load's move, a
step that the slice never reached. The top's ECO stage and everything after
it ran at ``9f5e0bc``. So the run is not one make of one commit from its
start, and a release run of one commit is still to be made.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``hemera_slice_2_2``, recorded
     - SIGNOFF PASS, 29 passed (``record`` not applicable on the first row)
   * - ``hemera_slice_2_2``, release bars
     - SIGNOFF PASS, 30 passed, ``record`` 17 of 17
   * - ``hemera_2_2``, recorded
     - SIGNOFF PASS, 30 passed
   * - ``hemera_2_2``, release bars
     - SIGNOFF PASS, 31 passed, ``record`` 17 of 17
   * - strict antenna deck, both merged GDS files
     - 0 markers on each
   * - scan shift
     - 2 of 2 chains at the slice, 10 of 10 at the flat top
   * - flat timing, both modes, slow and fast
     - met: setup +0.183 ns, hold +0.141 ns slow and +0.050 ns fast
   * - flat clock
     - **FAIL**: clk skew inside each slice 0.896 ns against 0.8 ns at the
       slow corner (the top 0.630 ns)
   * - hold buffers
     - slice 2.05%, top 3.35%, flat 2.31%
   * - flat utilization
     - 55.74% (report only)
   * - TopMetal2 spacing, four-state
     - pass
   * - hand-off
     - written, 73 files, manifest naming ``9f5e0bc``

The top's ECO moved the inverter's input as on the scratch run::

    eco: spare_9_0/A moved from spare_9_tie_low_0_net to spare_9_tie_low_1_net, only partly extracted
    eco: after round 2, setup 0.183 ns, hold 0.050 ns, 0 antenna nets, 1 ports without a buffer, 1 pins over a capacitance, slew or fanout limit, 0 registers on inner clock nets

Sign-off's figures against release 2.1's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - slice setup / hold
     - +0.481 / +0.068 ns
     - +0.582 / +0.066 ns
   * - top setup / hold
     - +0.235 / +0.059 ns
     - +0.380 / +0.058 ns
   * - slice power (goal 13.01 mW)
     - 12.392 mW
     - 12.152 mW
   * - top power (goal 73.94 mW)
     - 72.014 mW
     - 70.979 mW
   * - clock slew, slice / top
     - 85.5 / 77.3 ps
     - 64.7 / 84.9 ps
   * - pulse period and first echo
     - 4,120 and 4,220 cycles at 4,096 only
     - 4,120 and 4,220 cycles, worst over every count

The flat clock miss comes from the tap SRAM's clock lead on top of the
register spread (sign-off's clock skew of the slice is 0.637 ns). The tap
SRAM's clock pin arrives at 2.187 ns at the slow corner, 0.442 ns ahead of
its 73 registers, as the clock stage aims it (``cts_sram_clock_lead``
0.5 ns), and the latest register at 3.083 ns::

    u_slice0   1728 sinks, clock input 0.978 ns, 2.187 to 3.083 ns, mean 2.776 ns, skew 0.896 ns
               earliest u_slice0/u_taps.u_macro/A_CLK, latest u_slice0/u_accumulator.sum_2[0]$_DFF_P_/CLK

Release 2.1's slice gave 0.740 ns with the same settings. A smaller tap SRAM
lead, or the late accumulator registers pulled in, is the next step; each
rebuilds the slice from its clock stage and the top after it, which did not
fit in the time left.

The slice's skew and the release run of one commit
---------------------------------------------------

**The tap SRAM's lead.** The clock stage of the release run's slice had
already shown the miss: with the SRAM clock pins, ``clk`` reached the slice's
sinks from 1.587 ns (the tap SRAM) to 2.500 ns (the latest accumulator
register), 0.913 ns, where the flat report later read 0.896 ns. The tap SRAM
did not need its lead: its read paths kept 3.33 ns of setup slack at the slow
corner, and its inputs' hold slack was 0.112 ns at the fast corner, which hold
repair can take. The clock stage now keeps every SRAM clock pin within a set
skew of the level's latest register once the tree is balanced
(``cts_sram_skew_limit``, 0.70 ns at release 2.2's slice; released levels do
not set it). On the release run's placed slice, in a scratch folder, the
stage gave::

    clock: sram_clock_buffer_u_taps_u_macro at 1.785 ns behind 2 pads, aimed at 1.800 ns
    u_taps.u_macro/A_CLK       latency 1.788 ns, slew 0.059 ns, lead 0.271 ns over its registers (2.059 ns)
    clk with the SRAM clock pins, latency 1.788 to 2.505 ns, skew 0.717 ns

with 384 hold buffers against 372. A first form that also applied the limit
at the first aim, before the branches are balanced, put bank A's clock pins
0.185 ns ahead of their registers instead of 0.431 ns, since the latest
register then stood 0.2 ns later than after the balance; the limit applies
only once the tree is balanced (``17f4b2d``).

**Two flow faults on the way.** Three release runs on fresh clones followed:

- ``17f4b2d``: the slice built as above, and the top's route stage stopped
  on ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net
  reset_core_net``. The reset trees' nets are marked so that repair keeps
  their buffers, and a marked net takes no diode. Antenna repair now lifts
  the marks for its own step and puts them back (``b42f46e``). The reset
  report then counted the diodes in a net's fanout (11 against the tree's
  8), though its walk already passed over them as loads; it now counts them
  apart (``3d65b28``). On that route stage, in a scratch folder::

      reset: core   389 sinks, 65 buffers, 4 levels, fanout 8 at most, 4 diodes, latency 1.370 to 2.274 ns, slew 0.151 ns at the sinks and 0.962 ns in the tree

- ``3d65b28``: the slice gave ``SIGNOFF PASS hemera_slice_2_2: 29 passed``
  (power 12.168 mW, setup +0.530 ns, hold +0.060 ns). The top's ECO stage
  ended at -1.620 ns of setup: its second round's design repair buffered
  ``scan_en``'s path to the slices and the pipeline's ``cos_aspect`` fanout
  through ``sg13g2_dlygate4sd3_1`` cells (1.4 to 1.6 ns each). The top's
  final netlist held 22 such fanout buffers, and the first release run's 11,
  all on paths with room until then. Both release 2.2 levels now keep the
  delay cells out of the rounds' design repair and give them back to hold
  repair (``eco_design_dont_use``, ``cc0c1c0``). The run was stopped.
- ``cc0c1c0``: the release run below.

**Release 2.0 and 2.1 at the clock stage change.** ``make release-2
THREADS=8`` on a fresh clone of ``17f4b2d``, under ``nice -n 10`` beside the
first of these runs, ended with status 0 after 2 h 4 min: release 2.0's
slice and top databases gave the fingerprints recorded under
``eco/release_2_1/``, and ``SIGNOFF PASS hemera_slice_2_1: 31 passed`` and
``SIGNOFF PASS hemera_2_1: 32 passed`` with the release bars, the clone's
records unchanged. The three later commits change only what a release 2.x
level reaches when antenna repair meets a marked net, which would have
stopped that run, and what a level that sets ``eco_design_dont_use`` gets;
``make release-2`` was not run again on them. ``make release-1`` was not run
this session.

**The release run.** ``make release-2-2 THREADS=8`` on a fresh clone of
``cc0c1c0`` with the locked files beside it and an empty ``build/`` started
at 00:28:01 and built both levels. The top's ECO stage ended at -0.209 ns of
setup: the second round's design repair put a buffer level into
``scan_en``'s fanout (its fanout limit of 8 with the first round's diodes
among the loads), and the max delay to the slices' ``scan_en`` missed, while
setup repair runs in a round only when the round starts under its margin.
The run was stopped in the top's sign-off. ``920ace2`` gives the top a third
ECO round; the clone was moved to it and ``make release-2-2 THREADS=8`` ran
again from 01:24:40. The stages run by the content of their inputs, so only
the top's ECO stage and what follows ran again::

    eco: after round 2, setup -0.209 ns, hold 0.051 ns, 1 antenna nets, 1 ports without a buffer, 2 pins over a capacitance, slew or fanout limit, 0 registers on inner clock nets
    eco: after round 3, setup 0.175 ns, hold 0.051 ns, 1 antenna nets, 1 ports without a buffer, 3 pins over a capacitance, slew or fanout limit, 0 registers on inner clock nets

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``hemera_slice_2_2``, recorded
     - SIGNOFF PASS, 29 passed
   * - ``hemera_slice_2_2``, release bars
     - SIGNOFF PASS, 30 passed, ``record`` 17 of 17
   * - ``hemera_2_2``, recorded
     - SIGNOFF PASS, 30 passed
   * - ``hemera_2_2``, release bars
     - SIGNOFF PASS, 31 passed, ``record`` 17 of 17
   * - strict antenna deck, both merged GDS files
     - 0 markers on each
   * - scan shift
     - 2 of 2 chains at the slice, 10 of 10 at the flat top
   * - flat timing, both modes, slow and fast
     - met: setup +0.271 ns, hold +0.131 ns slow and +0.038 ns fast
   * - flat clock
     - met: clk skew inside each slice 0.691 ns, the top 0.675 ns, at the
       slow corner; the tap SRAM 0.251 ns ahead of its registers
   * - hold buffers
     - slice 2.09%, top 3.15%, flat 2.31%
   * - flat utilization
     - 55.76% (report only)
   * - TopMetal2 spacing, four-state
     - pass
   * - hand-off
     - written, 73 files, manifest naming ``920ace2``

The flat clock report of each slice::

    u_slice0   1728 sinks, clock input 0.960 ns, 2.368 to 3.059 ns, mean 2.751 ns, skew 0.691 ns

Sign-off's figures against the first release run's:

.. list-table::
   :header-rows: 1

   * - figure
     - first release run (``9f5e0bc``)
     - this run (``920ace2``)
   * - slice setup / hold
     - +0.582 / +0.066 ns
     - +0.530 / +0.060 ns
   * - top setup / hold
     - +0.380 / +0.058 ns
     - +0.292 / +0.059 ns
   * - slice power (goal 13.01 mW)
     - 12.152 mW
     - 12.168 mW
   * - top power (goal 73.94 mW)
     - 70.979 mW
     - 71.129 mW
   * - clock skew (sign-off), slice / top
     - 0.637 / 0.536 ns
     - 0.622 / 0.547 ns
   * - clock slew, slice / top
     - 64.7 / 84.9 ps
     - 58.1 / 75.9 ps
   * - cell area, slice / top
     - 381,409 / 392,232 um²
     - 381,516 / 393,122 um²

``runs/signoff.csv`` holds this run's rows for both 2.2 levels, and the
routed pictures are this run's.

Still open after this run: a make from a fresh clone of ``920ace2`` itself;
``make release-2`` on the commits after ``17f4b2d`` and ``make release-1``
on any commit of this session; the ECO rounds' design repair, which buffers
nets whose fanout the diodes of the round before took over 8, in every
release's flow; and the one antenna net and the pins over a capacitance,
slew or fanout limit that the top's ECO stage leaves to sign-off, which
passed them.
