HEMERA-RTS floorplan
====================

The die holds the four range slices as hard blocks stacked on its east side
and the top's memories and pipeline on its west side. Data flows from the
load and motion pins on the west edge through the scatterer banks and the
spine into the slices' west edges, and leaves through the echo strip on the
east edge. The outline is computed by ``flow/outline.tcl`` from the
synthesized netlists of both levels, so it follows the design whenever the
RTL changes. The figures on this page come from the placement runs of commit
``ce43b0b`` (see the run records).

Outline
-------

Utilization is a flat figure: every standard cell and SRAM of all five
instances over the top's core area. Cell areas are taken as the floorplan
holds them, with scan flops, one tie cell per tied pin and no buffers.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - slice cells and SRAMs
     - 580,361 um²
   * - top cells and SRAMs
     - 1,420,266 um²
   * - flat area
     - 3,741,709 um²
   * - top core at 52%
     - 3,193.92 × 2,252.88 um
   * - top die
     - 3,270.72 × 2,328.48 um (1.405:1)
   * - slice die
     - 2,103.84 × 540.54 um
   * - slice core
     - 2,094.24 × 532.98 um, 52.0% on its own
   * - channels between slices
     - 30.24 um (eight rows)
   * - width west of the slices
     - 1,009.92 um

The derivation runs in this order. The flat area over 0.52 gives the core
area, and a 1.4:1 outline gives its height. The slice height is that height
less three channels, divided by four and rounded down to whole rows. The core
height then follows from the stack and the width from the area. The slice is
widened until it holds 52% of its own core, which the plan asks for in place
of a taller slice.

The slice came out at about 23,900 cells without buffers at three taps a
cycle, against the plan's estimate of 15,000, so the die is about 8% larger
than the plan's 3,080 × 2,200 um.

Slice
-----

Bank A lies along the south edge (MX, pins up) and bank B along the north
edge (R0, pins down), with the tap SRAM along the north edge east of bank B.
The accumulator sits between the banks and the MAC lanes east of them. The
broadcast, ring, clock, reset and test pins are on the west edge and the echo
pins on the east edge. Every SRAM has a 20 um halo, and the slice routes
signals on Metal2 to Metal5.

Top
---

The scatterer banks form a column at the west edge, as two pairs whose pin
edges face a shared channel, with the table at the south end of the column,
since it is wider than the spine in every orientation. The spine between the
bank column and the slices holds the pipeline. The four broadcast copies are
not fenced, so the placer puts each by its connections to its slice's pins. An 80 um strip along
the east edge holds the echo collection and port registers, with the echo
pins in the southern part of the edge. Clock, ring, reset and test pins are on
the south edge where the spine meets slice 0.

Power grid
----------

The slice straps Metal5 across its SRAMs' Metal4 supply pins and puts its
supply pins on vertical TopMetal1 straps. The top runs horizontal TopMetal2
straps over the whole die, joined to the slices' TopMetal1 straps, and keeps
wide TopMetal2 lines at least 5 um apart where they run side by side. The
floorplan check measures that spacing on every placed top database.

Clock plan
----------

The ``clk`` tree is a trunk from the south pin with taps for the bank
column, the spine, the echo strip and each slice's clock pin. The targets at
the slow corner are at most 2.0 ns to the top's port registers, about 1.0 ns
to each slice pin and about 1.5 ns more inside the slice, and at most 5.1 ns
to any flop or SRAM clock pin. SRAM clock pins lead the registers around
them by 0.5 ns, which the accumulator's one-cycle loop needs. Placement
carries that lead as an ideal latency on the SRAM clock pins.

The clock stage builds these targets from the stock tree in four steps. Each
root buffer is moved beside its clock pin. Each clock gate is lifted to the
tap on its own path from the root that brings its registers closest to the
ungated ones. Each SRAM is hung on a buffer of its own, fed from a tap that
its registers share, at the lead. At the top, each slice's clock pin is left
out of the tree and hung on the earliest tap within 400 um of it, because the
tree builder otherwise balanced the slice pins with the top's registers and
delayed those by a chain of 356 delay buffers to match the slice's inner
latency. The top's clock wires are estimated and routed on Metal4 and above
with buffers 250 um apart. The figures that these steps reached are in the run
records and the flat clock report.

Port budgets of the slice
-------------------------

The top launches the broadcast from registers clocked about 1.0 ns after the
slice pin, so a contribution reaches the slice pin about 1.7 ns after the
pin's edge at the slow corner (about 0.45 ns clock to output and 0.25 ns of
wire), and
no earlier than 0.3 ns at the fast one. The slice therefore takes its inputs
with 2.5 ns (max) and 0.3 ns (min) of outside delay. The top captures the
echo stream about 1.0 ns after the slice pin, so the slice's outputs get
1.5 ns (max) and -1.0 ns (min), which asks the slice to hold its outputs 1.0 ns
past its pin edge. The ring between nodes runs at 40 ns and gets 10 ns.

Checks
------

``make check-floorplan LEVEL=...`` holds the placed database to these
targets: flat utilization within one point of 52%, macro halos, pin sides
by interface, macro orientations with pins facing the logic, the slice stack
and its channels, scan flops everywhere, routing layers, the TopMetal2
spacing, and no SRAM input register behind an asynchronous reset.
``make check-floorplan-fails`` plants one fault for each of these and
requires each check to fail.
