HEMERA-RTS floorplan
====================

The die holds the four range slices as hard blocks stacked on its east side
and the top's memories and pipeline on its west side. Data flows from the
load and motion pins on the west edge through the scatterer banks and the
spine into the slices' west edges, and leaves through the echo strip on the
east edge. The outline is computed by ``flow/outline.tcl`` from the
synthesized netlists of both levels, so it follows the design whenever the
RTL changes. The outline figures come from each release's outline stage, and
the other figures from the runs that the run records name.

Outline
-------

Utilization is a flat figure: every standard cell and SRAM of all five
instances over the top's core area. Cell areas are taken as the floorplan
holds them, with scan flops, one tie cell per tied pin and no buffers.
Release 1.0's syntheses gave the outline that releases 1.x and 2.x keep, and
release 3.0's syntheses give its own by the same rule
(``build/outline/outline.rpt`` and ``build/outline_3/outline.rpt``):

.. list-table::
   :header-rows: 1

   * - quantity
     - releases 1.x and 2.x
     - release 3.0
   * - slice cells and SRAMs
     - 576,756 um²
     - 540,768 um²
   * - top cells and SRAMs
     - 1,420,266 um²
     - 1,349,473 um²
   * - flat area
     - 3,727,290 um²
     - 3,512,543 um²
   * - top core at 52%
     - 3,181.44 × 2,252.88 um
     - 3,080.64 × 2,192.40 um
   * - top die
     - 3,258.24 × 2,328.48 um (1.399:1), 7,586,750 um²
     - 3,157.44 × 2,268.00 um (1.392:1), 7,161,074 um²
   * - slice die
     - 2,090.88 × 540.54 um
     - 2,017.92 × 525.42 um
   * - slice core
     - 2,081.28 × 532.98 um, 52.0% on its own
     - 2,008.32 × 517.86 um, 52.0% on its own
   * - channels between slices
     - 30.24 um (eight rows)
     - 30.24 um (eight rows)
   * - width west of the slices
     - 1,010.40 um
     - 982.56 um

The derivation runs in this order. The flat area over 0.52 gives the core
area, and a 1.4:1 outline gives its height. The slice height is that height
less three channels, divided by four and rounded down to whole rows. The core
height then follows from the stack and the width from the area. The slice is
widened until it holds 52% of its own core, which the plan asks for in place
of a taller slice.

Release 1.0's slice synthesized to 23,694 cells without buffers at three taps
a cycle (``build/hemera_slice/synth``, the outline's input), against the
plan's estimate of 15,000, so the die of releases 1.x and 2.x is 12.0% larger
than the plan's 3,080 × 2,200 um. Release 3.0 takes 13.2% of the flat cell
area back (run record Release 3.0, candidates and goals): its slice has
21,903 cells without buffers, and its die is 94.4% of release 2.x's, under
the specification's 95%. Since four slices share one macro, each um² taken
from the slice counts four times in the flat area. Its rows and channels are
as before, and its slices are 15.12 um (four rows) lower and 72.96 um
narrower.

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

The ``clk`` tree of the top is laid by the clock stage as a planned
structure, and the tree builder only grows the trees below its roots. A root
buffer (``sg13g2_buf_16``) stands at the ``clk`` pin at the foot of the spine
and drives three kinds of trunk, each a chain of ``sg13g2_buf_16`` about
1,000 um apart. Every clock net above the leaves is routed on Metal5 across
and TopMetal1 upright, and the clock stage estimates them so:

.. list-table::
   :header-rows: 1

   * - trunk
     - route
     - sinks
   * - south and north
     - up the spine, then west to a root on the register nearest the middle
       of its sinks
     - every flop and clock gate west of the slices (bank column, table,
       spine, load and motion port registers): in the bank column, one
       group for each row between two of its macros (rows 1 to 4); east of
       the column, split at the middle row of the die (south and north)
   * - east
     - up the spine to the channel between the two slices nearest the echo
       strip's middle, east along that channel, then to a root in the strip
     - the echo collection and echo port registers
   * - block
     - up the spine, with a ``sg13g2_buf_8`` beside each slice's ``clk`` pin
       taken off the chain as it passes
     - the four slice clock pins

A group that spanned two rows of the bank column was joined by a net that
the router took 1,400 um round a bank, with 325 ps of clock slew at the
typical corner; a group for each row keeps every leaf net within one row.
Behind the clock gate, a buffer at the gate splits its registers the same way
into groups, each with its own trunk and root. The five SRAMs hang on
branches of their own that lead the registers around them by 0.5 ns, which
the accumulator's one-cycle loop in the slice and the SRAM inputs' 1.0 ns of
hold at the slow corner need. The gate is lifted up its own path to the tap
that brings its registers closest to the ungated ones. Every group is then
padded with ``sg13g2_buf_8`` stages ahead of its root until its registers'
mean arrival is within 0.05 ns of the latest group's, and each slice pin is
padded to the top's mean less 1.0 ns, or to the latest slice pin where that
is later. An SRAM hangs on a tap above its group's root, so these pads move
its registers and not the SRAM: each SRAM branch is then padded back towards
its registers' mean less 0.5 ns. Global routing pads the groups, the slice
pins and the SRAM branches once more on the routed wires, whose delays are
close to the extracted ones, and routes every net again. There a group that
holds load, motion or echo port registers gives back its last pad if that
pad takes one of them past 1.95 ns, which keeps 0.05 ns of the port
registers' 2.0 ns target for extraction.

The ``ring_clk`` tree is the tree builder's own from the ``ring_clk`` pin.
Each slice's ``ring_clk`` pin hangs on the earliest tap within 400 um of it,
and any tree buffer left with more than eight loads gets a level of buffers
below it.

The targets at the slow corner are at most 2.0 ns to the top's port
registers, the slice pins 1.0 ns ahead of the top's registers, at most 5.1 ns
to any flop or SRAM clock pin, and at most 0.8 ns of skew within the top and
within each slice, SRAM pins included. The clock stage reports each group's
mean, each SRAM's lead and each slice pin's arrival. The flat clock report
measures the targets on the extracted databases.

Port budgets of the slice
-------------------------

The slice's budgets count from the edge at its own ``clk`` pin. The top's
broadcast and echo registers are clocked 1.0 ns after the slice pins (clock
plan above), so a broadcast contribution leaves a top register 1.0 ns after
the slice pin's edge and reaches the slice pin about 0.7 ns later at the slow
corner (about 0.45 ns clock to output and 0.25 ns of wire). The slice
therefore takes its inputs with 2.5 ns (max) and 0.3 ns (min) of outside
delay, the minimum being the fast corner's launch. The top captures the echo
stream 1.0 ns after the slice pin, so the slice's outputs get 1.5 ns (max) and
-1.0 ns (min), which asks the slice to hold its outputs 1.0 ns past its pin
edge. The ring between nodes runs at 40 ns, and each ring port gets 10 ns
(max) and 0.3 ns or -1.0 ns (min). Each hop leaves a ring node's output
register and enters a small compare and forward cone of the next node, so
the flat timing, not the two budgets, bounds the hop.

The minimums hold at both corners, although the fast corner halves the clock
offsets, because both are harder than the flat case there. The top's scan
and test ports take their budgets from the mean arrival of the top's
registers in both modes, so a chain that enters a slice gets its hold
repaired in shift mode against the slice's later clock.

Measured arrivals and the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets above rest on the top's registers being clocked about 1.0 ns
after each slice pin. The flat clock report of release 1.0 (run record
Release 1.0) measured, in functional mode:

.. list-table::
   :header-rows: 1

   * - corner
     - slice ``clk`` pins (ns)
     - top registers, mean (ns)
     - echo port registers (ns)
     - top registers after the slice pins (ns)
   * - slow
     - 0.858 to 0.926
     - 1.895
     - 1.768 to 1.782
     - 0.969 to 1.037
   * - fast
     - 0.377 to 0.393
     - 0.827
     - 0.816 to 0.823
     - 0.434 to 0.450

At the slow corner the offset is the 1.0 ns that the budgets assume, within
0.04 ns, so the maximum budgets stand as derived. At the fast corner it is
0.43 to 0.45 ns. The input minimum of 0.3 ns then asks for less than the
broadcast gives (a top register launching 0.43 ns after the pin, plus its
clock to output), and the output minimum of -1.0 ns asks the slice to hold
its outputs 1.0 ns past its pin, more than the 0.45 ns that the top's
capture needs. The budgets were therefore kept. The flat timing of the same
run agrees with them: the broadcast paths have +6.093 ns setup and
+0.568 ns hold, the echo stream +1.035 ns setup and +0.844 ns hold, at
their worst corners, and the slice's own sign-off passes.

Release 2.0
-----------

Release 2.0 keeps the outline, pin places, macro places, channels and port
budgets above. Its netlists fill the same outline to 52.05% flat (52.06% in
the slice). It adds four things to each level's layout.

**Spare cells.** After global placement, one group of spare cells is placed
in each tile of the core that holds cells, and every standard cell must be
within 250 um of a group, measured along x plus along y. The tiles are cut
for 230 um, leaving 20 um for legalization, so a tile's half width and half
height add up to at most 230 um. The slice takes 10 × 3 tiles of 208 ×
178 um and groups of ten cells (two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``,
two ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``,
``sg13g2_mux2_1`` and one ``sg13g2_sdfrbpq_1``), 300 cells or 1.08% of its
cells. The top's cells are spread thinly over the bank column, the spine and
the echo strip, so it takes 14 × 10 tiles of 227 × 225 um and 45 groups of
six cells (one of each gate and the flop), 270 cells or 1.27% of its
cells, the farthest cell 214 um from a group (release 2.0's release run; the
first build had 44 groups). Gate inputs and the flop's data and reset sit on
tie cells of their own (at most eight loads each). The gates and ties are
dont_touch. The flops are not, since the tree builder stops at a dont_touch
flop; they hang on ``clk`` and are stitched into the scan chain of ``clk``,
which the scan shift check counts with the other flops. Once the tree is
built, each spare flop moves to the nearest leaf buffer of the ungated tree
that has room under the fanout limit of 8 (``flow/spare_clock.tcl``): the
tree builder had given one spare flop far from other flops a leaf of its
own, whose wire reached 161 ps of clock slew at the typical corner against
sign-off's 150 ps. Cells are named ``spare_<group>_<index>``.

**Reset trees.** Each domain's reset leaves its synchronizer as a planned
tree, not as repair's buffering. A buffer of the first level drives at
most eight sinks, and each level above eight times as many, so the tree has
as many levels as the base-8 logarithm of the sink count, rounded up (core:
213 sinks in the slice and 438 at the top; ring: 66 and 114; three levels
each). The sinks are split into regions by cuts across x or y where the two
sides' spreads add up least, and each buffer stands at the centroid of its
region's sinks, or at the nearest sink where that falls in a macro. Each
level is sized for its worst load at 0.25 ns of output slew at the slow
corner: ``sg13g2_buf_2`` to 0.075 pF, ``buf_4`` to 0.15 pF, ``buf_8`` to
0.30 pF and ``buf_16`` to 0.60 pF, with wires at 0.173 fF/um. A wire over
700 um gets a repeater, since its own RC would add about 0.2 ns of slew.

**Port registers' clock.** At the top, the registers on the load, motion
and echo ports form clock groups of their own, and these are padded to a
target of their own, 1.6 ns as a group mean at the clock stage, where the
other groups are balanced among themselves. Release 1.0's extraction read
the top's registers about 0.1 ns later than the clock stage's estimate; on
release 2.0's first routed top, with a target of 1.75 ns, extraction read
the port groups 0.2 to 0.25 ns later (load port registers at up to 2.013 ns
from 1.795 ns), and a group's latest register stands about 0.05 ns after its
mean. 1.6 ns leaves 0.4 ns for both, so that every port register stays
within the plan's 2.0 ns extracted, whether or not its group is the latest
(design review C8).

That target costs output hold in shift mode. Sign-off counts shift mode's
output budgets from the registers' mean clock arrival, and a port register
clocked ahead of that mean reaches its pin as much earlier; the third
routed top of release 2.0 missed output hold there by 5 ps at the fast
corner (``echo_data[4]``, clocked 0.16 ns ahead of the mean). The flow
times func mode, whose output budgets count from the clock pin, and saw
nothing. The top's ECO stage therefore adds shift mode's minimum output
budget, counted from the register nearest the mean arrival, to its view
after the first extraction (``eco_mean_output_hold`` in the level's ECO
settings), and gives each listed output port under the hold margin one
``sg13g2_dlygate4sd1_1`` ahead of its output buffer: about 0.08 ns at the
fast corner and 0.2 ns at the slow one at that load (the kit's tables),
where those ports have about 0.45 ns of output setup. The general hold
repair takes one cell for the whole design, the kit's largest delay cell
(about 0.5 ns at the slow corner), and on these ports it traded the hold
miss for an output setup miss of 22 ps.

**Clock gates.** Each new gate is moved up its path from the root to the
tap that brings its registers nearest the mean of the ungated registers
without passing it, so that the buffers below it stop with it. In the slice
the gate then stands beside that tap and drives its branch through one
``sg13g2_buf_16``, and the root's branches are padded to the latest of them.
The slice's ECO stage moves any register that the tree builder left on an
inner net of a tree (a net that also drives clock buffers) to the nearest
leaf of the same root with room under the fanout limit
(``flow/clock_leaves.tcl``): one such register saw 151 ps of clock slew at
the typical corner against sign-off's 150 ps.

**SRAM lead within the skew limit.** Release 2.2's slice keeps every SRAM
clock pin within 0.70 ns of its latest register once the tree is balanced
(``cts_sram_skew_limit``): the tap SRAM, aimed 0.5 ns ahead of its 73
registers, stood 0.913 ns ahead of the latest accumulator register after the
clock stage, and 0.896 ns in the flat report against 0.8 ns. Its read paths
had over 3.3 ns of setup slack at the slow corner, so its lead is cut to
0.271 ns by two pads on its branch, and its input hold is left to hold
repair. The clock stage reports the ``clk`` skew with the SRAM pins: 0.717 ns
(run record Release 2.2).

**Antenna diodes.** Before global routing, an ``sg13g2_antennanp`` is placed
at every driven SRAM input pin, and beside each input port of the slice and
each input pin of every slice at the top. After detailed routing and in
the ECO stage, antennas are checked and repaired against the kit's
cumulative ratio less 10% (``flow/antenna_margin.tcl``): the stricter deck
read a hold delay cell's gate at 200.15 where the router's checker read
196.29, and the checker's finding is what starts a repair. The reset trees'
nets are marked so that repair leaves their buffers; antenna repair lifts the
marks for its own step, since a marked net takes no diode, and the reset
report counts a tree's diodes apart from its fanout. The stricter
antenna deck then runs on each level's merged GDS (``make
strict-antenna-release-2``).

Checks
------

``make check-floorplan LEVEL=...`` holds the placed database to these
targets: flat utilization within one point of 52%, macro halos, pin sides
by interface, macro orientations with pins facing the logic, the slice stack
and its channels, scan flops everywhere, routing layers, the TopMetal2
spacing, and no SRAM input register behind an asynchronous reset.
``make check-floorplan-fails`` plants one fault for each of these and
requires each check to fail.
