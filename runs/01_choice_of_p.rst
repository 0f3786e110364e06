Choice of taps per cycle
========================

The convolver's ``TAPS_PER_CYCLE`` (P) sets most of the slice's area, so the
first synthesis counted the slice at P=2 and P=3 and the workload run of the
bench measured the period and latency at both. The plan asks for the value
whose count lies nearest the 15,000-cell estimate among those that meet the
bench's figures.

Runs
----

Both synthesis runs used the project's synthesis stage (``make synth
LEVEL=hemera_slice``, Kogge-Stone carry chains, ABC for delay at 10 ns, slow
corner) on commit ``ce43b0b``, once as committed (P=3) and once on a copy
with the parameter's default set to 2. The bench runs used ``signoff run
signoff/hemera.toml --only design,bench`` on commit ``fbe1d97`` in the same
two ways.

.. list-table::
   :header-rows: 1

   * - P
     - cells
     - without buffers
     - flops
     - pulse_cycles (largest)
     - echo_latency_cycles (largest)
     - verdict
   * - 2
     - 18,550
     - 17,354
     - 1,584
     - 4,559
     - 4,658
     - misses 4,400
   * - 3
     - 29,853
     - 23,860
     - 1,825
     - 4,120
     - 4,221
     - meets 4,400

The bench's acceptance times at P=2 show the alternation that the second
review predicted (its case S1)::

    [34960] workload: pulse 1 accepted (count 4096, K 0a3d71, SHIFT 15)
    [39080] workload: pulse 2 accepted (count 4096, K 0a3d71, SHIFT 15)
    [43639] workload: pulse 3 accepted (count 4096, K 0a3d71, SHIFT 15)
    [47800] workload: pulse 4 accepted (count 4096, K 0a3d71, SHIFT 15)
    [52318] workload: pulse 5 accepted (count 4096, K 0a3d71, SHIFT 15)
    FIGURE pulse_cycles 4559
    FIGURE echo_latency_cycles 4658

At P=3 every pulse was accepted 4,120 cycles after the previous one.

Decision
--------

P=2 is nearer the estimate but misses both limits, since the bank bound and
the convolver bound alternate and every second line waits for its
predecessor. P=3 meets both with 180 cycles of margin, so the default is 3.
The slice is then about 23,900 cells without buffers, well over the plan's
15,000-cell estimate, and the outline is sized from that count (see the
floorplan page).
