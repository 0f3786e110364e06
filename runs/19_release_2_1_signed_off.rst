Release 2.1, the release run
============================

Release 2.1 is commit ``015fa74``: the flow of ``a161633`` (both faults of
the first release run fixed, run record Release 2.1, the first release run)
and the records of that run. This record covers the release run of both
lines from fresh clones of ``015fa74``, which signs release 2.1 off. Every
build was made at 8 threads.

The release run
---------------

Two fresh clones of ``015fa74``, each with the locked files beside it and
``build/`` an empty folder of the clone: ``make release-2 THREADS=8`` from
17:51:26, and ``make release-1 THREADS=8`` under ``nice -n 10`` from
17:52, as for release 2.0 (run record Release 2.0, the release run).

Release 2.x line (``make release-2``):

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - time
   * - release 1.0's syntheses and outline, release 2.1's patched sources
       and both 2.1 syntheses, release 2.0's sources and slice synthesis
     - 17:54
     - 3 minutes
   * - ``hemera_slice_2`` to GDS: place 147 s, scan 42 s, clock stage
       665 s, global route 74 s, detailed route 1,098 s, ECO 940 s, final
       39 s
     - 18:44
     - 50 minutes
   * - release 2.0's slice fingerprint
     - 18:44
     - ``849a408f7f244597543c5060b7191ecb``, equal to
       ``eco/release_2_1/release_2_0_slice.md5``
   * - release 2.1's slice mapping and ECO (5 s and 341 s; 0 antenna
       violations)
     - 18:49
     - 6 minutes
   * - both slices' abstracts and views (73 s and 85 s), top synthesis
     - 18:53
     - 4 minutes
   * - ``hemera_2`` to GDS: place 236 s, scan 45 s, clock stage 825 s,
       global route 524 s, detailed route 1,543 s, ECO 1,148 s, final 46 s
     - 20:06
     - 73 minutes
   * - release 2.0's top fingerprint
     - 20:06
     - ``9ec8701fb29e288aacc7e2c803dca105``, equal to
       ``eco/release_2_1/release_2_0_top.md5``
   * - release 2.1's top mapping and ECO (5 s and 544 s; 0 antenna
       violations), layout pictures
     - 20:16
     - 10 minutes
   * - slices' recorded sign-off runs, ``-j 6``, side by side, beside the
       top's flow
     - 19:24 and 19:53
     - ``hemera_slice_2`` and ``hemera_slice_2_1``
   * - strict antenna deck on the four merged GDS files, 4 threads, one
       after another
     - 21:23
     - 11, 23, 10 and 25 minutes
   * - tops' recorded sign-off runs, ``-j 6``, side by side, after both
       slices' runs
     - 21:05 and 21:06
     - ``hemera_2`` and ``hemera_2_1``
   * - own checks of release 2.0's and release 2.1's tops, hand-offs of 2.1
       and 2.0, masks
     - 21:25
     - 
   * - release bars of ``hemera_slice_2_1`` and ``hemera_2_1``
     - 21:25 and 21:50
     - 
   * - ``make release-2`` ended, status 0
     - 21:50:48
     - 3 h 59 min 21 s (largest process 7.7 GB)

Both ECO databases and both 2.1 syntheses equal those of the working
folder's runs and of the first release run byte for byte: ``eco.def`` and
``eco.v`` give ``dbd836ef9d512134a8862e2b03b3d0b8`` and
``4aad199829dba087553bfbfb7eedaf56`` at the slice,
``cd6fd4d408e004632b43210eef1cfadd`` and
``06bb10fe5f1181d0d39f94cc23beb670`` at the top; the syntheses
``ed42dbbd5fe0091149c5c6a01579bf1c`` and
``9ffc96a0b07c8a1b20632bda2118369f``. The ECO stages' own timing, on the
flow's extraction, read as at the working folder's runs (run record Release
2.1): slice slow setup +0.304 ns and fast hold +0.050 ns before and after;
top slow setup -0.145 ns before and -0.140 ns after on that extraction,
+0.235 ns in sign-off.

Results of the 2.x line:

- ``SIGNOFF PASS hemera_slice_2: 29 passed`` (recorded).
- ``SIGNOFF PASS hemera_slice_2_1: 30 passed`` (recorded): cells added,
  removed, resized and moved 0, ``nets_rerouted`` 15 (at most 15),
  ``frozen`` 13 of 13, power 12.392 mW (at most 13.01), setup +0.481 ns,
  hold +0.068 ns, clock slew 85.46 ps, ``drc`` in 1,740 s.
- ``SIGNOFF PASS hemera_2: 30 passed`` (recorded): power 72.007 mW, setup
  +0.236 ns, hold +0.059 ns.
- ``SIGNOFF PASS hemera_2_1: 31 passed`` (recorded, ``levels`` reading
  ``hemera_slice_2_1``'s passed report): cells added, removed, resized and
  moved 0, ``nets_rerouted`` 18 (at most 18), ``frozen`` 13 of 13, power
  72.014 mW (at most 73.94), setup +0.235 ns, hold +0.059 ns, clock slew
  77.32 ps, ``drc`` in 3,020 s.
- Release bars: ``SIGNOFF PASS hemera_slice_2_1: 31 passed`` and
  ``SIGNOFF PASS hemera_2_1: 32 passed``, each with ``record`` 17 of 17.
- The clone's ``runs/signoff.csv`` and layout pictures after the run equal
  the commit's (``git status`` clean): the recorded rows of all four levels
  are those already committed, so the rows of ``hemera_slice_2_1`` and
  ``hemera_2_1`` that the first release run's resumed line wrote are now
  also the release run's.
- Strict antenna deck: ``0 markers on 0 shapes: PASS`` on the merged GDS of
  ``hemera_slice_2``, ``hemera_2``, ``hemera_slice_2_1`` and ``hemera_2_1``.
- Own checks on release 2.1's top (``make own-checks-release-2-1``, in the
  line), and the same on release 2.0's:

  - scan shift: 2 of 2 chains at the slice, 10 of 10 on the flat top
    (chain 0 of the top 2,366 flops, each slice's 1,723 and 106);
  - flat timing across both 2.1 levels, both modes, both corners: PASS,
    func setup +0.157 ns at the slow corner, hold +0.126 ns slow and
    +0.050 ns fast, echo stream setup +0.926 ns;
  - flat clock: PASS (top skew 0.720 ns, slice 0 skew 0.740 ns, slow);
  - hold buffers: PASS, every figure under 10% of the cell area;
  - flat utilization 55.68% (slice on its own core 56.15%);
  - TopMetal2 spacing: PASS;
  - four-state: PASS on the patched RTL of ``hemera_slice`` and ``hemera``.
- Masks (``make release-2-1-masks``): Metal1 to Metal4 and Via1 to Via3
  differ at both levels; at the top Metal4 has 57 shapes added and 17
  removed; the slice block inside the top is compared on its own, and the
  other 464 cells below the top are equal; every base layer and Via4 to
  TopMetal2 are unchanged: ``mask_diff: PASS`` at both levels.
- Hand-offs: release 2.1's in ``build/handoff``, its manifest naming
  release 2.1 and commit ``015fa74``, and release 2.0's in
  ``build/handoff_2_0``.

Release 2.0's own release bars were not run (``RELEASE_2_0_BARS`` unset,
the line's default, README): they passed at release 2.0's release run on
databases whose fingerprints this run met again.

The release 1.x line
--------------------

``make release-1 THREADS=8`` on the second fresh clone of ``015fa74``,
under ``nice -n 10``, ended with status 0 at 22:23:51, 4 h 31 min 25 s after
it started (largest process 8.5 GB):

- ``SIGNOFF PASS`` at ``hemera_slice`` (29), ``hemera`` (30),
  ``hemera_revision`` (31) and ``hemera_metal`` (31), each recorded, with
  rows equal to the committed ones (the clone's ``git status`` clean after
  the run);
- release bars ``SIGNOFF PASS hemera_slice: 30 passed`` and ``SIGNOFF PASS
  hemera_metal: 32 passed``, each with ``record`` 17 of 17;
- release 1.0's top database at ``d050de6cffa0d31ddb7889ae291fe459`` and
  release 1.1's ECO database at ``033218880f08ef9b86c05fffff93b972``, equal
  to their records under ``eco/``;
- own checks on the three 1.x tops: scan shift 10 of 10 chains each (2 of 2
  at the slice), flat timing, flat clock, hold buffers, TopMetal2 spacing
  and four-state PASS, flat utilization 54.67%;
- release 1.2's hand-off written in ``build/handoff_1_2``.

Side by side, the two lines took 4 h 32 min 25 s from the first start to
the last end.

CI
--

``bash .ci/run`` with an empty HOME on a fresh clone of ``2a42e9a`` (the
commit of this record's first version, records only after ``015fa74``),
alone on the machine: ``11 passed, 0 failed`` from 22:26:00 to 22:41:04,
15 min 4 s.

Open
----

- REVISION is an OR of the 0x0D decode through three spare cells, not a pin
  moved between tie nets as the plan describes (run record Release 2.1).
- ``frame_match`` at the slice keeps its old Metal4 and Metal5 shapes
  without a pin (integration notes, Release 2.1).
- The ECO scripts of release 2.1 repeat parts of release 1.2's.
- The bench sends no frame start in byte 3's place, so the ``byte_index ==
  3`` term of the new logic is not shown to ignore such a frame.
