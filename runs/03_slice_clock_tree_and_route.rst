Slice clock tree and routing
============================

The slice was taken from its placed database through three new stages: the
clock tree with timing repair (``make cts``), global routing (``make
groute``) and detailed routing (``make droute``), at 8 threads. The runs are
on the committed placement stage of ``02afeda`` with the new stage scripts of
the commit that adds this record. A complete rerun of the three stages gave the
same figures.

Clock tree
----------

The SRAM clock pins are taken off ``clk`` before the tree is built. Each
SRAM then gets its own buffer at its clock pins, fed from a tree buffer that
its own registers share, and the stage measures the lead of each SRAM over
the registers found by tracing logic into and out of it.

With the planned 0.5 ns lead the slice's read-add-write loop missed setup
after the tree::

    after CTS, 0.5 ns lead    slow setup WNS -0.279 ns, TNS -9.75 ns

The SRAM clocks to output take 5.48 ns, and the derates on the two separate
branches of the tree take about 0.1 ns of the lead. The stage's setting was
raised to 1.0 ns, at which the SRAMs' input paths keep at least 7.6 ns of
setup slack and their output paths at least 1.3 ns of hold slack::

    clock: clk      1719 registers, latency 2.273 to 2.571 ns, mean 2.436 ns, skew 0.298 ns
    clock: ring_clk  106 registers, latency 0.895 to 1.009 ns, mean 0.913 ns, skew 0.115 ns
    clock: u_bank_a.u_macro/A_CLK     latency 1.373 ns, slew 0.083 ns, lead 1.021 ns over its registers (2.394 ns)
    clock: u_taps.u_macro/A_CLK       latency 1.294 ns, slew 0.056 ns, lead 1.086 ns over its registers (2.380 ns)
    cts: 28629 cells, 229 hold buffers of 3739 um2, 1.03% of 364346 um2 of cells

This departs from the plan's 0.5 ns lead and is open until the plan is
reviewed again with it. The clock also reaches the slice's flops 2.4 ns
after its pin against the plan's 1.5 ns, partly because the ``clk`` pin
drives 0.23 pF of wire to the first tree buffer (0.52 ns). The top's budgets
assume 1.5 ns, so either the slice tree or the budgets must move.

Routing
-------

Global routing on Metal2 to Metal5 (adjustments 0.65, 0.5, 0.15, 0.15) had
no overflow. Repair on the global-route parasitics brought setup to
-0.097 ns, within the -0.1 ns that the detailed-routing stage requires before
it starts. Detailed routing ended with no violation after four iterations.

.. list-table::
   :header-rows: 1

   * - point
     - slow setup WNS / TNS (ns)
     - slow hold WNS (ns)
     - fast hold WNS (ns)
   * - after CTS, 0.5 ns lead
     - -0.279 / -9.75
     - +0.009
     - +0.022
   * - after CTS, 1.0 ns lead
     - +0.093 / 0
     - +0.042
     - +0.032
   * - global route, before repair
     - -0.262 / -6.56
     - -0.070
     - -0.013
   * - global route, after repair
     - -0.097 / -1.88
     - +0.035
     - +0.031
   * - detailed route, extracted in a scratch session
     - +0.330 / 0
     - +0.070
     - -0.074

Not done or still failing: the extracted figures come from a scratch session
with the platform's RC rules, not from a stage or from sign-off. Fast-corner
hold misses by 0.074 ns on ``echo_data``, which must hold 1.0 ns past the
slice's clock pin. ``check_antennas`` finds 15 nets in violation and nothing
repairs them yet. Fill, the antenna cells beside the block's pins, the GDS and
the top's tree and routing are not run. The hold buffers that global-route
repair added (16) were not counted in the share above.
