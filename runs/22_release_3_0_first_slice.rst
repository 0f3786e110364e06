Release 3.0, first builds of the slice
======================================

Release 3.0's slice (``hemera_slice_3``) was built three times up to global
routing in the working folder, on its final sources and its 2,017.92 ×
525.42 um outline, with release 2.0's flow and settings (``make
build/hemera_slice_3/route/route.odb THREADS=8``). None reached detailed
routing. The die goals do not depend on these runs: they come from the
syntheses and the outline rule (run record Release 3.0, candidates and
goals).

The path that decides
---------------------

Release 3.0 puts each MAC lane's product trees, the combination of the three
products and the 39-bit accumulate in one cycle from the digit and sample
registers. The synthesis maps that cycle to about 50 gates, most of them
two- and three-input NANDs: the three Booth trees, three rows of 3:2
compressors and the accumulate's carry chain, which ABC's area mapping makes
into a long NAND chain whatever prefix tree the map gives it. Before
placement the path had 2.15 ns to spare. With global routes it has none:

.. list-table::
   :header-rows: 1

   * - build
     - placement
     - clock stage
     - global route, before repair
     - global route, after repair
   * - first, ``9841081``
     - −0.066 ns
     - −0.088 ns
     - −0.994 ns
     - stopped at −0.653 ns (GRT-0229)
   * - second, lane totals clocked late
     - −0.066 ns
     - +0.037 ns
     - −0.925 ns
     - stopped (GRT-0229)
   * - third, every net routed again after repair, ``be59c5a``
     - (second's)
     - (second's)
     - −0.925 ns
     - −0.554 ns, TNS −7.0 ns, no overflow

Every path under −0.1 ns ends at a lane total (``u_convolver.g_lane[*].
u_lane.total_*``) and starts at a digit, sample or sample-sum register. The
global routes read about 0.9 ns more on that path than placement's
estimate, spread over its 50 nets. Hold is met at both corners after the
route stage (+0.170 and +0.079 ns).

Fixes tried
-----------

**Lane totals clocked late.** The first clock tree clocked the lane totals
0.18 ns before the digit registers that launch into them. The totals' own
loop (base, three compressor rows, carry chain) has several ns to spare, so
``flow/clock_late.tcl`` pads every leaf of the totals until their mean meets
the latest of the other registers, after moving the 13 totals that shared a
leaf with other registers to the nearest leaf of their own kind behind the
same gate. The totals then stand at 2.310 ns against 1.817 to 2.312 ns for
the rest, so the slice's skew stays 0.547 ns at the clock stage, within the
specification's 0.8 ns, and the clock stage ends at +0.037 ns with 320 hold
buffers (1.44% of the cell area). The gain with global routes was 0.07 ns.

**Repair without incremental routing.** Both first builds stopped in the
route stage's second setup repair, in the incremental global router, on an
edge usage that had wrapped past zero (``[ERROR GRT-0229] Vertical edge
usage exceeds the maximum allowed ... usage=65535``). With
``route_full_reroute`` the level repairs on the first global routes and
routes every net again afterwards. That repair reached −0.328 ns on the old
routes and −0.554 ns on the new ones.

**Setup margins for the global routes.** With a setup margin of 0.8 ns at
placement and at the clock stage (in place of 0.1 and 0.05 ns), placement
ended at −0.053 ns and the clock stage's repair reached +0.079 ns before its
last setup repair with every move and legalization left −1.125 ns. Global
route read −2.002 ns before repair, so the build was stopped and the
margins dropped.

**Mapping for delay.** ABC was run with a delay target (``map -D 7000``,
``upsize`` and ``dnsize`` against 7 ns) in place of the flow's area script,
on a trial. The slice came out 8,928 um² smaller (288,817 um²), with the
lane path 49 gates deep and +1.71 ns before placement, but its placement,
with the 0.8 ns margin above, ended at −1.831 ns on the same path, so it was
dropped.

What remains
------------

The slice misses setup by 0.554 ns at global route (third build, the best),
on the lanes alone, and was not taken to detailed routing. The die goals leave no room for a larger
synthesis, so the next attempts are physical first, since a larger synthesis would grow
the outline past the die goals: placement that keeps each lane's trees
together and nearer its digit and sample registers, wire estimates at
placement that match the global routes, and a repair after the clock stage
that does not undo itself in legalization. The
top has not been built yet.

The placed slice of the second build (``runs/hemera_slice_3_placed.png``)
holds its cells east of the two banks, with the three lanes in the middle
of the core.
