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
reports, and the plan has not been reviewed again with them.
