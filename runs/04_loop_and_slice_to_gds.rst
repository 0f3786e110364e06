Read-add loop, clock gates and the slice to GDS
===============================================

The first routed slice met its read-add-write loop only with a 1.0 ns SRAM
clock lead. That breaks the 0.8 ns skew limit, which counts the SRAM clock
pins: the slice's flops were clocked 2.27 to 2.57 ns after its pin and the
SRAMs at 1.29 to 1.37 ns, 1.28 ns apart. This record covers the fix and the
slice's first pass to GDS.

Read-add loop
-------------

The worst path after global routing ran from the bank's read data through the
old-value select, the 16-bit add, the saturation and the bank's write-data
select into the data register of the bank wrapper::

    u_bank_a.u_macro/A_DOUT[1]           5.48   6.52 v   (SRAM clock to output)
    ... 21 gates of select and carry chain ...           10.37 ^
    place6336/X (sg13g2_buf_2)           0.21  10.58 ^
    _37611_/Y (sg13g2_nand2_2)           0.21  10.78 v   (overflow)
    place6331/X (sg13g2_buf_8)           0.21  10.99 v
    _37919_/X (sg13g2_a21o_1)            0.25  11.24 v   (saturation)
    _40948_/Y, _40949_/Y                 0.21  11.45 v   (write-data select)
    u_bank_a.b_wdata_q[11]/D             slack -0.10 with the 1.0 ns lead

ABC's delay target made no difference to the add alone (2.86 ns with the
flow's script against 3.04 to 3.58 ns with four delay-oriented scripts), so
the fix went into the RTL (commit ``9f93aff``). The sum register now takes
the raw 17-bit sums of I and Q. Port B of each bank takes its write data
unregistered, saturated from the sum register and selected by registered
requests, so the saturation and the write-data select leave the loop. The
bench figures and the mutant results did not change.

Clock gates and the slice's tree
--------------------------------

With the loop shortened, the lead went back to the plan's 0.5 ns. The tree
builder left the 768 registers behind the MAC lanes' clock gate 0.20 ns later
than the rest, and the obsolete ``-balance_levels`` option changed nothing.
The clock stage now lifts each clock gate to an earlier tap on its own path
from the root, and moves each root buffer beside its clock pin, which the
pin had reached over 0.23 pF of wire.

.. list-table::
   :header-rows: 1

   * - slice, slow corner, after the tree
     - first routing (``c7f2c11``)
     - this pass
   * - SRAM lead setting
     - 1.0 ns
     - 0.5 ns
   * - ``clk`` flops from the slice pin
     - 2.273 to 2.571 ns
     - 1.924 to 2.294 ns
   * - SRAM clock pins
     - 1.294 to 1.373 ns
     - 1.564 to 1.567 ns
   * - spread, SRAM pins included
     - 1.277 ns
     - 0.730 ns
   * - hold buffers after the tree
     - 229, 1.03% of cell area
     - 298, 1.34%
   * - setup after the tree
     - +0.05 ns (1.0 ns lead)
     - +0.062 ns

Routing, ECO and GDS
--------------------

The slice went through scan, the tree, global routing with antenna repair
(31 diodes), detailed routing, the ECO stage, fill and GDS on commit
``89b579f`` with the ECO stage of ``093ec89``, at 8 threads.

.. list-table::
   :header-rows: 1

   * - point
     - slow setup WNS (ns)
     - worst hold (ns)
     - overflow or violations
     - antenna nets
   * - after the tree (estimate)
     - +0.062
     - +0.028
     -
     -
   * - global route, after repair
     - -0.024
     - +0.031
     - 0 overflow
     - 0 on the global routes
   * - detailed route, extracted
     - +0.305
     - +0.018
     - 0 violations
     - 3
   * - after the ECO, extracted
     - +0.310
     - +0.036
     - 0 violations
     - 3

The ECO stage first tried a partial route of the repaired nets. The
detailed router read the old wires into macro pins and ports as diagonal
(``DRT-1010 Unsupported non-orthogonal wire``), and with every such net
cleared as well it left 161,096 violations. The stage now routes the repaired
netlist afresh, which took about 15 minutes on the slice. Its reroute left
three nets over the antenna ratio. Detailed routing now repairs antennas and
routes again in the same session, which the top's run uses. The slice has not
been routed again with it.

Not done here: the top's tree is covered in the top's record, and sign-off's
figures for the slice are in the sign-off record.
