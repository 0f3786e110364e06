HEMERA-RTS runs
===============

Each row is one run of the flow that decided something. Timing is at the slow
corner. Up to placement it is taken with placement parasitics and ideal
clocks, after the tree with estimated parasitics, at global route with the
global routes, and after detailed routing on the database extracted with the
flow's nominal RC rules, unless the row names sign-off. Hold is the worst
hold slack of both corners at that point. Area is the standard-cell area
without the SRAMs and the slices.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um²)
   * - first placement
     - slice
     - placement
     - -0.758
     - -58.5
     - -0.731
     - not routed
     - not routed
     - 331,464
   * - first placement
     - top
     - placement
     - -1.860
     - -14.1
     - -1.721
     - not routed
     - not routed
     - 310,301
   * - prefix adders
     - slice
     - placement
     - -0.568
     - -26.4
     - -0.723
     - not routed
     - not routed
     - 337,338
   * - prefix adders
     - top
     - placement
     - -0.874
     - -1.54
     - -1.761
     - not routed
     - not routed
     - 310,301
   * - buffering repair
     - slice
     - placement
     - -0.996
     - -24.8
     - -0.728
     - not routed
     - not routed
     - 337,338
   * - sizing repair, SRAM lead
     - slice
     - placement
     - -0.006
     - -0.006
     - -0.719
     - not routed
     - not routed
     - 351,437
   * - sizing repair, SRAM lead
     - top
     - placement
     - +1.332
     - 0
     - -1.748
     - not routed
     - not routed
     - not recorded

   * - clock tree, 1.0 ns SRAM lead
     - slice
     - detailed route
     - +0.330 (extracted), -0.097 at global route
     - 0 (extracted)
     - +0.070 slow, -0.074 fast
     - 0
     - 0 router violations
     - 364,346
   * - raw sums registered, 0.5 ns lead
     - slice
     - placement
     - +0.207
     - 0
     - -0.912
     - not routed
     - not routed
     - not recorded
   * - gates lifted, roots at the pins
     - slice
     - clock tree
     - +0.062
     - 0
     - +0.028
     - not routed
     - not routed
     - 363,972
   * - first pass to GDS
     - slice
     - GDS, ECO rerouted
     - +0.310 (-0.024 at global route)
     - 0
     - +0.036
     - 0
     - 0 router violations, 3 antenna nets; sign-off DRC 8,207+ minimum-area markers
     - 365,217
   * - ECO with patches kept, ports buffered
     - slice
     - GDS, ECO rerouted
     - +0.310
     - 0
     - +0.035
     - 0
     - 0 router violations, 0 antenna nets
     - see sign-off record
   * - stock tree, slices balanced as sinks
     - top
     - clock tree
     - registers at 4.1 ns mean, 356 delay buffers
     -
     -
     - not routed
     - not routed
     - not recorded
   * - own trunk rules, 60 um bank channels
     - top
     - global route
     - -2.18 before repair
     -
     - -1.44
     - 453
     - legalization failed (DPL-0036)
     - not recorded
   * - 150 um bank channels
     - top
     - global route
     - -0.117
     - -0.287
     - -0.434 (two endpoints)
     - 0
     - not routed yet
     - not recorded
   * - first pass to GDS
     - top
     - GDS, ECO rerouted
     - -0.675 (-0.830 before the ECO)
     - -6.16
     - -0.158
     - 0
     - 0 router violations, 0 antenna nets
     - 402,358
   * - first full sign-off
     - slice
     - sign-off
     - +0.399
     - 0
     - +0.044
     - 0
     - DRC and LVS clean
     - 365,743
   * - first full sign-off
     - top
     - sign-off
     - -0.441
     - see the record
     - -0.116
     - 0
     - DRC and LVS clean
     - 402,358
   * - planned clock trunk
     - top
     - global route
     - +0.384
     - 0
     - +0.062
     - 0
     - not routed
     - see the record
   * - second full sign-off
     - slice
     - sign-off
     - +0.328
     - 0
     - +0.028
     - 0
     - DRC and LVS clean
     - 368,022
   * - second full sign-off
     - top
     - sign-off, ECO stopped
     - +0.186
     - 0
     - -0.036
     - 0
     - DRC and LVS clean
     - 376,005
   * - first release candidate
     - slice
     - sign-off
     - +0.463
     - 0
     - +0.035
     - 0
     - DRC and LVS clean
     - 366,830
   * - first release candidate
     - top
     - sign-off
     - +0.497
     - 0
     - +0.062
     - 0
     - DRC and LVS clean; clock slew 324.92 ps on 2 pins
     - 378,239
   * - release, sinks grouped by bank row
     - top
     - sign-off
     - +0.371
     - 0
     - +0.072
     - 0
     - DRC and LVS clean
     - 373,186
   * - release 1.0, SRAM branches aimed again, port cap
     - top
     - sign-off
     - +0.474
     - 0
     - +0.072
     - 0
     - DRC and LVS clean
     - 373,676
   * - release 1.0
     - slice
     - sign-off
     - +0.463
     - 0
     - +0.035
     - 0
     - DRC and LVS clean
     - 366,830
   * - release 1.1 ECO, ``next_index[2]`` read as stored
     - top, ECO
     - ECO stage's extraction; sign-off failed ``equiv``, ``rtl``, ``gatesim``
     - +0.126
     - 0
     - +0.050
     - 0
     - 0 routing violations
     - not taken
   * - release 1.1
     - top, ECO
     - sign-off
     - +0.474
     - 0
     - +0.072
     - 0
     - DRC and LVS clean
     - 373,917
   * - release 1.2, working folder
     - top, metal ECO
     - sign-off
     - +0.474
     - 0
     - +0.072
     - 0
     - DRC and LVS clean
     - 373,917
   * - release 1.2, release run of ``c6ba34a``
     - top, metal ECO
     - sign-off, release bars
     - +0.474
     - 0
     - +0.072
     - 0
     - DRC and LVS clean
     - 373,917
   * - release 2.0, working folder, ``d99db97``
     - slice
     - global route
     - +0.063
     - 0
     - +0.080
     - 0
     - not routed
     - not measured
   * - release 2.0, working folder, ``d99db97``
     - slice
     - sign-off, not recorded (clock slew fails)
     - +0.466
     - 0
     - +0.071
     - 0
     - DRC and LVS clean
     - 379,602
   * - release 2.0, working folder, ``d99db97``
     - top
     - clock tree
     - -0.236
     - -0.449
     - +0.030
     - not routed
     - not routed
     - not measured
   * - release 2.0, first routed top, scratch copy (``d99db97`` flow, settings of ``8f322bb``)
     - top
     - sign-off, not recorded (routing, drc and capacitance fail)
     - +0.263
     - 0
     - +0.067
     - 0
     - three TM1.b
     - 392,921
   * - release 2.0, working folder, ``c368f1c``
     - slice
     - sign-off, recorded, SIGNOFF PASS
     - +0.481
     - 0
     - +0.068
     - 0
     - DRC and LVS clean
     - 379,836
   * - release 2.0, working folder, ``c368f1c``
     - top
     - global route (worst path ``scan_en``, held in sign-off)
     - -0.088
     - -0.162
     - +0.015
     - 0
     - not routed
     - not measured
   * - release 2.0, third top build, ECO stage of ``86cf6d7`` in a scratch folder
     - top
     - sign-off, not recorded (output hold in shift mode fails)
     - +0.231
     - 0
     - -0.005
     - 0
     - DRC and LVS clean
     - 393,373
   * - release 2.0, third top build, ECO stage of ``37ab62c`` in a scratch folder
     - top
     - ``signoff --only slack,routing``, both pass
     - +0.236
     - 0
     - +0.059
     - 0
     - routing clean
     - not measured
   * - release 2.0, release run of ``37ab62c`` (fresh clone, ``make release-2``)
     - slice
     - sign-off, recorded, SIGNOFF PASS; release bar PASS
     - +0.481
     - 0
     - +0.068
     - 0
     - DRC and LVS clean
     - 379,836
   * - release 2.0, release run of ``37ab62c`` (fresh clone, ``make release-2``)
     - top
     - sign-off, recorded, SIGNOFF PASS
     - +0.236
     - 0
     - +0.059
     - 0
     - DRC and LVS clean
     - 393,886
   * - release 2.1, slice ECO on release 2.0's release-run database, working folder (``f4d0475`` flow)
     - slice
     - metal-only ECO, sign-off (not recorded): every check but ``record``
     - +0.481
     - 0
     - +0.068
     - 0
     - router 0 violations; DRC and LVS clean; 15 nets rerouted
     - 379,836
   * - release 2.1, top ECO on release 2.0's release-run database, working folder (``f4d0475`` flow)
     - top
     - metal-only ECO, sign-off (not recorded): every check but ``record`` and ``levels``
     - +0.235
     - 0
     - +0.059
     - 0
     - router 0 violations; DRC and LVS clean; 18 nets rerouted
     - 393,886
   * - release 2.1, release run of ``0cd4865`` (fresh clone, ``make release-2``)
     - slice
     - recorded sign-off FAIL: release 2.1's sources and syntheses never made (every layout check passed)
     -
     -
     -
     -
     - ECO database equal to the working folder's
     - 379,836
   * - release 2.1, ``make release-2`` of ``ae5213b`` resumed in that clone, stages reused
     - slice
     - sign-off, recorded, SIGNOFF PASS (30 passed)
     - +0.481
     - 0
     - +0.068
     - 0
     - DRC and LVS clean; 15 nets rerouted, 0/0/0/0 cells
     - 379,836
   * - release 2.1, ``make release-2`` of ``ae5213b`` resumed in that clone, stages reused
     - top
     - sign-off, recorded, SIGNOFF PASS (31 passed); ``hemera_2`` run again by hand after the slice's run
     - +0.235
     - 0
     - +0.059
     - 0
     - DRC and LVS clean; 18 nets rerouted, 0/0/0/0 cells
     - 393,886
   * - release 2.1, release run of ``015fa74`` (fresh clone, ``make release-2``)
     - slice
     - sign-off, recorded, SIGNOFF PASS (30 passed); release bar PASS (31 passed)
     - +0.481
     - 0
     - +0.068
     - 0
     - DRC and LVS clean; 15 nets rerouted, 0/0/0/0 cells
     - 379,836
   * - release 2.1, release run of ``015fa74`` (fresh clone, ``make release-2``)
     - top
     - sign-off, recorded, SIGNOFF PASS (31 passed); release bar PASS (32 passed)
     - +0.235
     - 0
     - +0.059
     - 0
     - DRC and LVS clean; 18 nets rerouted, 0/0/0/0 cells
     - 393,886
   * - release 3.0, first build of the slice (``9841081``)
     - slice
     - global route; repair stopped (GRT-0229)
     - -0.994
     - -27.2
     - +0.032 (clock stage)
     - not read
     - not routed
     - not read
   * - release 3.0, lane totals clocked late
     - slice
     - clock stage
     - +0.037
     - 0
     - +0.032
     - not routed
     - not routed
     - 363,649
   * - release 3.0, every net routed again after repair (``be59c5a``)
     - slice
     - global route
     - -0.554
     - -7.01
     - +0.079
     - 0
     - not routed
     - 363,649
   * - release 3.0, setup margins of 0.8 ns at placement and clock stage
     - slice
     - global route, stopped before repair
     - -2.002
     - -31.7
     - not read
     - not read
     - not routed
     - 371,210
   * - release 3.0, ABC mapped for delay at 7 ns (trial, margins as above)
     - slice
     - placement, stopped
     - -1.831
     - -44.3
     - not read
     - not routed
     - not routed
     - not read

   * - release 2.2, first build of the slice, working folder (``7d6090f``)
     - slice
     - GDS; ECO moved a register onto a ring_clk leaf (sign-off ``equiv``, ``rtl``, ``crossings`` failed)
     - +0.376
     - 0
     - +0.050
     - 0
     - 0 violations
     - 381,430
   * - release 2.2, first release run (``ce1f021``)
     - slice
     - sign-off, recorded, SIGNOFF PASS (29 passed); release bar PASS (30 passed)
     - +0.582
     - 0
     - +0.066
     - 0
     - DRC and LVS clean
     - 381,410
   * - release 2.2, first release run (``ce1f021``)
     - top
     - sign-off, SIGNOFF FAIL on ``parasitics`` (spare_9_tie_low_0_net partly extracted)
     - +0.363
     - 0
     - +0.058
     - 0
     - DRC and LVS clean
     - 392,230

   * - release 2.2, release run (``2ed3b82`` moved to ``9f5e0bc`` before the ECO stages)
     - slice
     - sign-off, recorded, SIGNOFF PASS (29 passed); release bar PASS (30 passed)
     - +0.582
     - 0
     - +0.066
     - 0
     - DRC and LVS clean
     - 381,409
   * - release 2.2, release run
     - top
     - sign-off, recorded, SIGNOFF PASS (30 passed); release bar PASS (31 passed); flat clock missed (slice skew 0.896 ns)
     - +0.380
     - 0
     - +0.058
     - 0
     - DRC and LVS clean
     - 392,232
   * - release 2.2, release run on ``17f4b2d`` (SRAM skew limit)
     - top
     - route stage stopped: a diode on the core reset tree's marked net (ODB-0373)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
   * - release 2.2, release run on ``3d65b28``
     - slice
     - sign-off, recorded, SIGNOFF PASS (29 passed)
     - +0.530
     - 0
     - +0.060
     - 0
     - DRC and LVS clean
     - 381,516
   * - release 2.2, release run on ``3d65b28``
     - top
     - ECO stage at -1.620 ns (delay cells as fanout buffers); stopped
     - -1.620
     - -10.144
     - +0.050
     - 0
     - not read
     - not read
   * - release 2.2, release run (``cc0c1c0``, moved to ``920ace2`` before the top's ECO stage)
     - slice
     - sign-off, recorded, SIGNOFF PASS (29 passed); release bar PASS (30 passed); flat clock met (slice skew 0.691 ns)
     - +0.530
     - 0
     - +0.060
     - 0
     - DRC and LVS clean
     - 381,516
   * - release 2.2, release run
     - top
     - sign-off, recorded, SIGNOFF PASS (30 passed); release bar PASS (31 passed); flat clock met (top skew 0.675 ns)
     - +0.292
     - 0
     - +0.059
     - 0
     - DRC and LVS clean
     - 393,122

The area of the first two placements is the synthesis estimate of the cells
as the floorplan holds them. The records behind these rows are the pages on
the choice of taps per cycle, on placed timing, on the slice's first clock
tree and routing, on the read-add loop and the slice's first pass to GDS, and
on the top's tree and routing, on the first full sign-off, on the top's
clock tree as planned trunks, on the second full sign-off, on the release
run, on release 1.0, on release 1.1, on release 1.2, on release 1.0's power
by group and unit, on release 2.0's first build, on release 2.0's
closure in the working folder, on release 2.0's release run, on release
2.1, on release 2.1's first release run and on release 2.1's release run,
on release 3.0's area breakdown, candidates and first builds of the slice,
and on release 2.2, in this folder. The slice of the release is the slice of the first
release candidate: rebuilt after the clock stage's change, it gave the same
database byte for byte.

The bench runs of the same period:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
     - pulse_cycles
     - echo_latency_cycles
   * - ``signoff --only lock,design,bench``, both levels
     - ``fbe1d97``
     - 11 of 11 runs pass
     - 4,120
     - 4,221
   * - the same at P=2
     - ``fbe1d97`` with the default changed
     - 11 of 11 runs pass
     - 4,559
     - 4,658
   * - ``signoff --only mutants``, slice and top
     - ``e8fb0d0``
     - 27/30 and 18/20; 29/30 and 19/20
     -
     -
   * - ``signoff --only coverage``, slice and top
     - ``e8fb0d0``
     - lines 99.8% and 99.9%, branches 99.5% and 99.1%
     -
     -
   * - ``signoff --only design,bench``, release 1.1 (patched RTL and bench)
     - ``6d4d9e6``
     - 12 of 12 runs pass, 21 s together
     - 4,120
     - 4,220
   * - ``signoff --only mutants,coverage``, release 1.1
     - ``6d4d9e6``
     - 29/30 and 19/20; lines 99.9%, branches 99.1%
     -
     -
   * - ``signoff``, release 1.2 (patched RTL and bench, ECO netlist)
     - ``a368c8a``
     - 12 of 12 runs pass on the RTL and on both netlists; mutants 29/30 and
       19/20; lines 99.9%, branches 99.1%
     - 4,120
     - 4,220
   * - ``signoff --only lock,design,bench,coverage,mutants``, release 2.0 slice and top
     - ``d99db97``
     - 12 of 12 runs pass at each level; mutants 27/30 and 19/20, 29/30 and
       18/20; lines 99.8% and 99.9%, branches 99.5% and 99.2%
     - 4,120
     - 4,220
   * - ``make ci`` on a fresh clone, empty HOME
     - ``d99db97``
     - 10 passed, 0 failed in 16 min 37 s, beside the top's flow and the
       slice's sign-off
     -
     -
   * - release 1.1's bench (expects 0x11) on release 1.2's netlists,
       ``revision`` and ``ring``
     - ``a368c8a``
     - ``revision`` fails on both (REVISION reads 12, expected 11), ``ring``
       passes
     -
     -
   * - ``bash .ci/run`` on a fresh clone, empty HOME
     - ``37ab62c``
     - 10 passed, 0 failed in 16 min, under ``nice`` beside both release
       lines
     -
     -
   * - ``bash .ci/run`` on a fresh clone, empty HOME, machine otherwise idle
     - ``790f1ad``
     - 10 passed, 0 failed in 13 min 26 s
     -
     -
   * - ``signoff --only lock,design,bench,coverage,mutants``, release 2.1 slice and top
     - working tree before ``f4d0475``
     - 12 of 12 runs pass at each level; mutants 27/30 and 19/20, 30/30 and
       18/20; lines 99.8% and 99.9%, branches 99.5% and 99.2%
     - 4,120
     - 4,220
   * - release 2.0's bench on release 2.1's RTL and netlists, ``ring`` and ``revision``
     - ``f4d0475`` flow, working folder
     - both fail on the RTL, on the slice's two netlists (``ring``) and on the
       top's two netlists (REVISION reads 21, expected 20; node 0's unmapped
       frames marked)
     -
     -
   * - ``bash .ci/run`` on a fresh clone, empty HOME
     - ``5d2b022``
     - 11 passed, 0 failed in 16 min 17 s, beside the top's sign-off
     -
     -
   * - ``bash .ci/run`` on a fresh clone, empty HOME, machine otherwise idle
     - ``2a42e9a``
     - 11 passed, 0 failed in 15 min 4 s
     -
     -
   * - ``signoff --only lock,design,bench,coverage,mutants``, release 3.0 slice and top
     - ``9841081`` working folder
     - 12 of 12 runs pass at each level; mutants 28/30 and 19/20 (one
       equivalent), 30/30 and 18/20
     - 4,117
     - 4,213
   * - release 2.1's bench on release 3.0's RTL
     - ``9841081`` working folder
     - ``ring`` and ``revision`` fail (REVISION reads 30, expected 21)
     -
     -
   * - ``bash .ci/run`` on a fresh clone, empty HOME, machine otherwise idle
     - ``be59c5a``
     - 11 passed, 0 failed in 14 min 36 s (release 3.0's function checks,
       flow, early sign-off and convolver comparison)
     -
     -
   * - ``bash .ci/run`` on a fresh clone, empty HOME, machine otherwise idle
     - ``bfaa6af``
     - 11 passed, 0 failed in 13 min 0 s
     -
     -
   * - release 2.2's workload run (``sustained`` case appended) on release 2.1's RTL, ``make sustained-release-2-1``
     - ``2a1aa74``
     - BENCH FAIL, 43 limit misses
     - 7,331
     - 7,431
   * - ``signoff --only lock,design,bench,coverage,mutants``, release 2.2 slice and top
     - ``cdbe914`` working folder
     - 16 of 16 bench items, coverage 3 of 3 and mutants 2 of 2 at each level
     - 4,120
     - 4,220
   * - ``bash .ci/run`` on a fresh clone, empty HOME, under ``nice`` beside a release run
     - ``2a1aa74``
     - 12 passed, 0 failed in 15 min 12 s
     -
     -
   * - ``bash .ci/run`` on a fresh clone, empty HOME, machine otherwise idle
     - ``2acc9da``
     - 12 passed, 0 failed in 10 min 53 s
     -
     -
   * - ``bash .ci/run`` on a fresh clone, empty HOME, under ``nice`` beside a release run
     - ``cc0c1c0``
     - 12 passed, 0 failed in 15 min 49 s
     -
     -
   * - ``bash .ci/run`` on a fresh clone, empty HOME, machine otherwise idle
     - ``34e9c29``
     - 12 passed, 0 failed in 11 min 53 s
     -
     -
   * - ``bash .ci/run`` on a fresh clone, empty HOME, under ``nice`` beside two release runs
     - ``726926f``
     - 12 passed, 0 failed in 12 min 53 s
     -
     -
   * - ``signoff --only lock,design,bench,coverage,mutants``, release 2.2 slice with the slice testbench
     - ``08a3ede``
     - 16 of 16 bench items, coverage 3 of 3, mutants 2 of 2 (28/30 and
       20/20; 26/30 by the top's bench alone)
     - 4,120
     - 4,220
