Release 2.1, the first release run
==================================

This record covers the first release run of release 2.1 (fresh clones of
``0cd4865``), the two faults of ``make release-2`` that it found, their
fixes (``ae5213b`` and ``a161633``), and ``make release-2`` of ``ae5213b``
resumed in the same clone with every build stage reused. Release 2.1 is not
signed off by it: the done-when of the release, one ``make release-2`` and
one ``make release-1`` from fresh clones of one commit, is still to be made,
on a commit with both fixes. Every build was made at 8 threads.

The release run of ``0cd4865``
------------------------------

Two fresh clones of ``0cd4865``, each with the locked files beside it and
``build/`` an empty folder of the clone: ``make release-2 THREADS=8`` from
12:34, and ``make release-1 THREADS=8`` under ``nice -n 10`` from 12:35, as
for release 2.0 (run record Release 2.0, the release run).

Release 2.0's line rebuilt both 2.0 levels and ran both ECOs:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - ``hemera_slice_2``: place 172 s, clock stage 780 s, global route
       77 s, detailed route 1,126 s, ECO 899 s
     - 56 minutes with the syntheses
   * - release 2.0's slice fingerprint
     - ``849a408f7f244597543c5060b7191ecb``, equal to
       ``eco/release_2_1/release_2_0_slice.md5``
   * - release 2.1's slice mapping and ECO
     - 4 s and 353 s; 0 routing and 0 antenna violations after round 1
   * - ``hemera_2``: place 310 s, clock stage 979 s, global route 532 s,
       detailed route 1,616 s, ECO 933 s
     - 83 minutes with the abstracts
   * - release 2.0's top fingerprint
     - ``9ec8701fb29e288aacc7e2c803dca105``, equal to
       ``eco/release_2_1/release_2_0_top.md5``
   * - release 2.1's top mapping and ECO
     - 7 s and 529 s; one net named in detailed routing's violations
       (``_06807_``) routed again, 0 routing violations after round 2, 0
       antenna violations

Both ECO databases equal those of the working folder's runs (run record
Release 2.1) byte for byte: ``eco.def`` and ``eco.v`` of the slice give
``dbd836ef9d512134a8862e2b03b3d0b8`` and ``4aad199829dba087553bfbfb7eedaf56``,
those of the top ``cd6fd4d408e004632b43210eef1cfadd`` and
``06bb10fe5f1181d0d39f94cc23beb670``, in both folders.

``hemera_slice_2``'s recorded sign-off passed (``SIGNOFF PASS
hemera_slice_2: 29 passed``). ``hemera_slice_2_1``'s failed::

    SIGNOFF FAIL hemera_slice_2_1 (not signed off): 18 passed; failed: design, bench,
    coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, goals
            error run: the design's bench: there is no file build/release_2_1/src/rtl/sram/hemera_sram_1p_1024x64.sv
            error run: files.synth: there is no file build/hemera_slice_2_1/synth/netlist.v

``make release-2`` never made release 2.1's patched sources nor their
syntheses, the references of the ``rtl`` and ``equiv`` checks: the mapping
and the ECO read release 2.0's databases only, and the working folder held
both from earlier targets. Every check that reads the layout alone passed
(``drc``, ``lvs``, ``frozen``, ``routing``, ``slack``, ``clocks`` and the
rest). The line was stopped at 15:02, after the top's ECO, since the top's
2.1 sign-off would have failed in the same way.

``ae5213b`` makes the sources and both syntheses at the start of ``make
signoff-2``, in makes of their own (the syntheses' file lists are read from
the patched folder), and adds ``make release-2-1-masks`` to the line. On a
fresh clone of ``ae5213b``, the two targets alone took 44 s and gave
syntheses equal byte for byte to the working folder's
(``ed42dbbd5fe0091149c5c6a01579bf1c`` for the slice,
``9ffc96a0b07c8a1b20632bda2118369f`` for the top).

``make release-2`` of ``ae5213b``, resumed
------------------------------------------

The clone of ``0cd4865`` was moved to ``ae5213b`` (its only change from
``0cd4865``: ``Makefile`` and ``README.md``), and ``make release-2
THREADS=8`` was started again at 15:02 in it. Every build stage was reused
by the content of its inputs; the run made the sources and syntheses and
then the sign-off runs. It found the second fault: ``hemera_2``'s recorded
run started at once, beside ``hemera_slice_2``'s, which empties its folder
while it runs, and failed::

    SIGNOFF FAIL hemera_2 (not signed off): 24 passed; failed: power, ir, drc, lvs, levels, goals
            error run: macro.report: there is no file build/signoff/hemera_slice_2/report.json

In a fresh run the slices' two runs end well before the top's build (at
0cd4865's run, 14:37 against 15:02), which hid the race. ``a161633`` starts
the tops' recorded runs only once both slices' runs have ended. In the
resumed clone, ``signoff run signoff/hemera_2.toml -j 8 --record`` was run
again by hand after ``hemera_slice_2``'s run had ended (15:33), beside the
rest of the line.

Results of the resumed line (``ae5213b``, with ``hemera_2`` run again by
hand):

- ``hemera_slice_2``: ``SIGNOFF PASS hemera_slice_2: 29 passed`` (recorded).
- ``hemera_slice_2_1``: ``SIGNOFF PASS hemera_slice_2_1: 30 passed``
  (recorded, 15:33 to 15:59): cells added, removed, resized and moved 0,
  ``nets_rerouted`` 15 (goal 15), ``frozen`` 13 of 13, power 12.392 mW,
  setup +0.481 ns, hold +0.068 ns, clock slew 85.46 ps.
- ``hemera_2``: the run of the line failed as above; run again by hand
  (15:33 to 16:23): ``SIGNOFF PASS hemera_2: 30 passed`` (recorded), its
  rows in ``runs/signoff.csv`` equal to those of release 2.0's release run.
- ``hemera_2_1``: ``SIGNOFF PASS hemera_2_1: 31 passed`` (recorded, 16:00
  to 16:51, ``levels`` reading ``hemera_slice_2_1``'s passed report): cells
  added, removed, resized and moved 0, ``nets_rerouted`` 18 (goal 18),
  ``frozen`` 13 of 13, power 72.014 mW, setup +0.235 ns, hold +0.059 ns,
  clock slew 77.3 ps, drc in 3,106 s.
- Strict antenna deck on the four merged GDS files (4 threads): ``0
  markers on 0 shapes: PASS`` on ``hemera_slice_2`` (10 min),
  ``hemera_2`` (25 min), ``hemera_slice_2_1`` (9 min) and ``hemera_2_1`` (24 min).
- Own checks on release 2.0's top (``make own-checks-release-2``) and on
  release 2.1's (``make own-checks-release-2-1``): scan shift 2 of 2 chains
  at the slice and 10 of 10 on the flat top at each; flat timing PASS in
  both modes at both corners (2.1: setup +0.157 ns, hold +0.126 ns slow and
  +0.050 ns fast in func mode); flat clock PASS; hold buffers PASS; flat
  utilization 55.68%; TopMetal2 spacing PASS (47 pairs at 5.000 um);
  four-state PASS on the patched RTL of both levels.
- Hand-offs: release 2.1's in ``build/handoff`` (85 files, its manifest
  naming ``ae5213b``) and release 2.0's in ``build/handoff_2_0``.
- Masks (``make release-2-1-masks``, now part of the line): at the slice
  Metal1 to Metal4 and Via1 to Via3 differ (Metal3 +185 and -64 shapes,
  Metal4 +38 and -2), at the top the same layers (Metal4 +57 and -17), and
  the slice block inside the top is compared on its own; every base layer
  and Via4 to TopMetal2 are unchanged at both levels: ``mask_diff: PASS``.
- Release bars, side by side from 16:51: ``SIGNOFF PASS hemera_slice_2_1:
  31 passed`` and ``SIGNOFF PASS hemera_2_1: 32 passed``, each with
  ``record`` 17 of 17 against the rows that the recorded runs above wrote.

The resumed ``make release-2`` ended at 17:24 with status 2 after 2 h 21 min
52 s (largest process 8.4 GB): its own ``hemera_2`` run had failed as above,
and every other step passed. Release 2.0's release bars were not run
(``RELEASE_2_0_BARS`` unset), as in the line's default.

The release 1.x line of ``0cd4865``
------------------------------------

``make release-1 THREADS=8`` on the second fresh clone of ``0cd4865``, under
``nice -n 10``, ended with status 0 at 17:10, 4 h 34 min 12 s after it
started (largest process 8.6 GB): ``SIGNOFF PASS`` at ``hemera_slice``
(29), ``hemera`` (30), ``hemera_revision`` (31) and ``hemera_metal`` (31),
each recorded, with rows equal to the committed ones; release bars
``SIGNOFF PASS hemera_slice: 30 passed`` and ``SIGNOFF PASS hemera_metal:
32 passed``; release 1.0's top database at
``d050de6cffa0d31ddb7889ae291fe459`` and release 1.1's ECO database at
``033218880f08ef9b86c05fffff93b972``, equal to their records under
``eco/``; every own check on the three 1.x tops passed and release 1.2's
hand-off was written. ``ae5213b`` and ``a161633`` change only ``make
signoff-2``'s recipe and documents, which ``make release-1`` does not run,
but this run is of ``0cd4865``, not of the commit of a release run to come.

CI
--

``bash .ci/run`` with an empty HOME on a fresh clone of ``8d508e5`` (this
record's commit, whose flow is ``a161633``'s), alone on the machine: ``11
passed, 0 failed`` from 17:25:54 to 17:37:52, 11 min 58 s.

Open
----

- The release run of release 2.1 on a commit with both fixes: one ``make
  release-2`` and one ``make release-1`` from fresh clones of one commit.
  Until then release 2.0 is the signed-off release.
- The figures of ``hemera_slice_2_1`` and ``hemera_2_1`` in
  ``runs/signoff.csv`` come from the resumed line above, not from a release
  run; the release run's recorded runs compare with them.

The release run of ``015fa74``, which has both fixes, was made next and
signed release 2.1 off (run record Release 2.1, the release run).
