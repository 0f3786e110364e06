Placed timing of both levels
============================

The first placed databases of both levels missed the period at the slow
corner. Three changes followed, each from the paths that the reports named.
All runs used 8 threads, the slow and fast corners, placement parasitics and
ideal clocks, with scan flops in place, the SDC's 0.3 ns setup uncertainty and
5% derates.

First placement
---------------

The slice's worst path ran from bank A's read data through the accumulator's
read-add-write loop into the write-data register, and the top's from the K
register through the K·r multiply into its partial-product register::

    5.44    5.44 v u_bank_a.u_macro/A_DOUT[1] (RM_IHPSG13_2P_256x32_c2_bm_bist)
    ...
   10.08 v u_bank_a.b_wdata_q[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                 -0.76   slack (VIOLATED)

Both paths were long chains of two-input NAND gates: ABC kept the ripple
carries that the default adder map gives. The synthesis script now maps every
carry chain to a Kogge-Stone prefix tree before ABC.

Second placement
----------------

With prefix adders the top's internal paths met, and its worst path became
``test_mode`` into the slices, whose timing views carry the reset bypass and
its fanout tree. ``test_mode`` is held by case analysis in both sign-off modes
and only bypasses reset synchronizers and opens clock gates, so the flow now
holds it too and leaves only ``scan_en`` free.

A setup repair after placement was tried next. It strung 30 buffers along the
slice's loop and made it worse (-0.996 ns)::

     2    0.01    0.22    0.26    6.15 ^ _37485_/Y (sg13g2_xnor2_1)
     1    0.01    0.06    0.19    6.34 ^ rebuffer8302/X (sg13g2_buf_1)
     ...
     1    0.00    0.04    0.10    9.51 ^ rebuffer8273/X (sg13g2_buf_1)

The repair now sizes and swaps pins only.

Third placement
---------------

The loop is the specification's one-cycle read-add-write, and the plan gives
its read path the time of a 0.5 ns SRAM clock lead. The placement stage now
carries that lead as ideal latency on the SRAM clock pins, so that repair and
report judge the floorplan as the tree is to clock it. The clock tree stage
must build the lead, and it is not yet built.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - slow setup WNS
     - slow setup TNS
   * - slice
     - first placement
     - -0.758 ns
     - -58.5 ns
   * - slice
     - prefix adders
     - -0.568 ns
     - -26.4 ns
   * - slice
     - with buffering repair
     - -0.996 ns
     - -24.8 ns
   * - slice
     - sizing repair and SRAM lead
     - -0.006 ns
     - -0.006 ns
   * - top
     - first placement
     - -1.860 ns
     - -14.1 ns
   * - top
     - prefix adders
     - -0.874 ns
     - -1.54 ns

   * - top
     - sizing repair and SRAM lead
     - +1.332 ns
     - 0 ns

A fresh clone of commit ``02afeda``, run by ``make ci`` at 8 threads, gave the
same slack at both levels to the picosecond. What was not checked: hold,
which waits for the clock tree, and timing after routing.
