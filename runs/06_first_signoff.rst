First full sign-off of both levels
==================================

Each level was signed off with ``signoff run signoff/LEVEL.toml --record``
(``-j 4`` for the top, ``-j 3`` for the slice), in both modes and at the slow,
typical and fast corners. The own scripts then ran on the final databases and
on the extraction of these runs. Every miss has a row in ``signoff/pending``.

Slice
-----

The first run, on the slice of the run record on its first pass to GDS,
failed ``routing`` and ``drc`` on minimum-area markers::

    fail rules/Min_Area/Metal2: 8207 in .../routing/violations.txt
    fail rule/M2.d: 22991 of 'Min. Metal2 area (µm²) = 0.144'
    note: no wire has a patch: extract_parasitics drops them, so write the
          database and the DEF before it

The ECO stage had written its database after extraction. It now writes before
it. The same run also failed ``antenna`` on three nets (ratios 211 to 219
against 200) and ``electrical`` on 13 unbuffered ports and on the tap SRAM's
outputs. The ECO stage now buffers the ports and repairs the antennas and
routes again in one session. The second run, on that database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, placement, grid, equiv, crossings
     - pass
   * - antenna, routing, drc, lvs
     - pass
   * - slack, corners, clocks, constrained, sdc, exceptions, parasitics
     - pass: setup +0.399 ns, hold +0.044 ns; clock latency 1.80 ns, skew
       0.311 ns, port skew 0.126 ns, clock slew 115 ps
   * - power, ir
     - pass: 13.9 mW, static drop 0.045%
   * - bench, rtl, gatesim, coverage, mutants
     - pass: lines 99.8%, branches 99.5%, mutants 90% and 90% in control
   * - electrical
     - **fail**: ``u_taps.u_macro/A_DOUT[11]`` 76.87 fF against 64 fF, six pins
       at the slow corner

The ECO stage now puts a buffer at each tap SRAM output. Its first run stopped
on a net name with escaped brackets in the parasitics file, and the rerun was
not finished in time, so the signed-off slice is the one without those
buffers.

Top
---

The top ran on the final slice views of the second slice run. It passed
lock, design, size, placement, structure, equiv, antenna, grid, parasitics,
corners, constrained, exceptions, sdc, bench, coverage, macros, routing,
power, gatesim, ir (0.10% worst drop), rtl, lvs and drc (main and extra
rules), and mutants (96.7%, 95.0% in control), and failed these::

    fail setup/func/slow_1p08V_125C: -0.44091 ns, u_pulse.k[3] to u_pipeline.k_part0_7[28]; 12 of 5546 endpoints
    fail output_setup/func/slow_1p08V_125C: -0.30326 ns, u_echo.echo_data[23] to echo_data[23]; 4 of 54
    fail hold/func/fast_1p32V_m40C: -0.11643 ns, u_echo.echo_data[31] to u_echo.echo_data[23]/SCD; 9 of 5521
    fail port_skew/func/slow_1p08V_125C/clk: 0.88684 ns (at most 0.5), 165 of 168 port registers over
    fail capacitance/func/slow_1p08V_125C: 19 pins over; worst u_pipeline.bank_word_3[19] 433.5 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: clkbuf_0_ring_clk/X 32 (at most 8)
    fail other/u_slice*.scan_out: matches no crossing that an earlier entry has not taken

It also failed ``levels``, because the slice's own run failed
``electrical``. The verdict was ``SIGNOFF FAIL``: 25 checks passed, and
crossings, slack, clocks, electrical and levels failed. Sign-off's own clock
figures for the top were latency 2.68 ns, skew 2.07 ns and clock slew 375 ps.
Both runs list surviving mutants (three in the slice, one in the top among
those named in the report); they were not followed up with better tests in
this pass.

The clock stage estimated the top's registers at a mean of 1.79 ns, but the
extracted tree reaches them at 1.43 to 3.70 ns. Its estimate takes Metal5's
resistance for every clock wire. Which layers the routed clock wires took, and
what the ECO's reroute did to them, has not been read yet. The gap between
estimate and extraction is behind the top's skew, port-register and
port-timing misses, and the next fix starts there. The
ring tree's root was left with 32 loads because the slices' ring pins were
hung on it after the tree's own fanout repair. The broadcast copies were
sized at placement and not repaired again after routing, which the
capacitance misses show.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan-shift``
     - slice 2 of 2 chains, flat top 10 of 10 chains (219 s)
   * - ``make flat-timing``
     - **missed**: func setup -0.732 ns, hold -0.249 ns (slow) and -0.177 ns
       (fast); broadcast setup +6.555 ns and hold +0.176 ns (fast); echo
       stream setup -0.488 ns; shift hold -0.414 ns
   * - ``make flat-clock``
     - slices met (insertion 2.10 to 3.79 ns, skew 0.648 ns slow);
       **top missed** (skew 2.268 ns slow, port registers up to 2.55 ns)
   * - ``make hold-buffers``
     - slice 1.62%, flat 3.54%, **top 10.53%**
   * - ``make flat-utilization``
     - 55.01% of the top's core, every cell of the final databases
   * - ``make tm2-spacing``
     - 0 violations, 47 pairs at exactly 5.000 um
   * - ``make four-state``
     - pass at both levels (in CI)

The clock-path slew script is not run, because neither level's SDC sets
``set_max_transition -clock_path``. The IR drop per level is sign-off's
figure.
