HEMERA-RTS runs
===============

Each row is one run of the flow that decided something. Timing is at the slow
corner with placement parasitics and ideal clocks, since no clock tree is
built yet. Hold is the worst hold slack before any hold repair, and it only
shows how much the tree and the repair will have to do. Overflow and DRC
counts need a routed database and are not there yet. Area is the placed
standard-cell area without the SRAMs and the slices.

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

The area of the first two placements is the synthesis estimate of the cells
as the floorplan holds them; the last slice row is read from its placed
database. The records behind these rows are the pages on the choice of taps
per cycle, on placed timing and on the slice's clock tree and routing in this
folder.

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
