Release 2.1
===========

Release 2.1 adds the unmapped-address status bit at every ring node and
makes REVISION read 0x21, by a metal-only ECO at both levels on release 2.0's
final databases, from the spare cells that release 2.0 placed for it. No cell
is added, removed, resized or moved, and every mask from Via4 up stays at both
levels. This record covers the start, the patches, the mapping, the ECOs, the
masks that changed, the sign-off and own checks of both levels, and what is
still open. Every build was made at 8 threads in the working folder, whose
release 2.0 databases came from release 2.0's release run (a fresh clone of
``37ab62c``); the release run of release 2.1 from a fresh clone has not been
made yet.

The start
---------

``eco/release_2_1/release_2_0_slice.md5`` and ``release_2_0_top.md5`` record
the MD5 of each level's ``final.def`` followed by its ``final.v`` from release
2.0's release run. The mapping stage compares them first and stops on a
difference::

    fingerprint: build/hemera_slice_2/final/final.def and build/hemera_slice_2/final/final.v give 849a408f7f244597543c5060b7191ecb
    fingerprint: equal to eco/release_2_1/release_2_0_slice.md5

and ``9ec8701fb29e288aacc7e2c803dca105`` for the top. The net and cell names
of the mapping are those of these databases, so a rebuild that gave other
fingerprints would stop before any net is touched.

The patches
-----------

``eco/release_2_1/01_register.patch`` gives each register block's node a
``reg_mapped`` input: the slice's block clears it in the default branch of
its address decode, and the top's passes its ``mapped``. The node ORs
``(byte_index == 3) & frame_match & ~reg_mapped`` into bit [1] of the data on
its way to the output register; no register is added. REVISION becomes 0x21.
Synthesis of the patched sources, the equivalence reference, gives 29,785
cells at the slice (release 2.0: 29,857) and 18,011 at the top (17,999).

``eco/release_2_1/02_bench.patch`` changes the ring engine's check of every
returned frame (bit [1] as sent, or set where the node is 0 to 4 and the
address is unmapped there, from ``address_mapped``, which the sweep also
uses; bits [7:2] as sent), expects REVISION 0x21 and the slices' 0x0D marked,
and adds the unmapped-frame checks to the ``ring`` run (the page on tests
gives them). Both levels keep twelve runs, the most that sign-off takes.

Function checks of the patched sources (``signoff run
signoff/<level>.toml --only lock,design,bench,coverage,mutants -j 6``,
working folder, before the ECOs):

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - lines, branches
     - mutants, all and control
   * - ``hemera_slice_2_1``
     - 12 of 12 pass
     - 99.80%, 99.47%
     - 27 of 30, 19 of 20 (survivors 1, 4, 12, 92 as at release 2.0)
   * - ``hemera_2_1``
     - 12 of 12 pass
     - 99.89%, 99.17%
     - 30 of 30, 18 of 20 (survivors 98, 107 as at release 2.0)

Release 2.0's bench fails on release 2.1. On the RTL (``--only design,bench``
on a scratch design with the 2.1 RTL and the 2.0 bench): ``ring`` stops on
``ring frame 00 0e came back as 00 0e, status 10 to 12``, and ``revision`` on
``REVISION reads 21, expected 20``. On the slice's netlists, with release
2.0's bench and top RTL around them (``--only gatesim`` on a scratch
configuration under ``/var/cache``)::

    FAIL  gatesim      0 of 2 items passed, 161 s
            fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [13039] ERROR ring frame 01 08 came back as 01 08, status 70 to 72
            fail final/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [13039] ERROR ring frame 01 08 came back as 01 08, status 70 to 72

The mapping
-----------

Each level's mapping (``eco/release_2_1/hemera_slice_2_1.map`` and
``hemera_2_1.map``) names every connection as INSTANCE PIN NET. The existing
nets were found by query in release 2.0's databases: a script evaluated every
net whose support is the node's address register, or its byte position
(``in_start`` and ``next_index``) and ``frame_match``, over all their values,
and listed those equal to or complementing a wanted term. At the slice,
``_05747_`` is high at 0x00, 0x05 and 0x0C and ``_05751_`` low at 0x01 to
0x04, so an address is unmapped where ``_05747_`` is low and ``_05751_`` high.
At the top, ``_09460_`` is the complement of ``mapped`` itself. ``_05755_``
(slice) and ``_09453_`` (top) are low where ``next_index[2:1]`` is 01, and
``_14370_`` and ``_07056_`` high where ``in_start`` is low and
``next_index[0]`` high; ``_09450_`` is the top's ``frame_match`` inverted.

``make release-2-1-mapping`` checks each line on the start database, fails
where a spare input is not on its group's tie net or a spare output already
drives a net, fails where another net's Metal2 lies over a used spare output
(the 2.0 routes never had to reach those pins), and writes the tables of
``runs/hemera_slice_2_1_mapping.md`` and ``runs/hemera_2_1_mapping.md``
before any wire is routed: each spare cell with its group, place, pins, nets
and the distance to the nearest other pin of each existing net it joins, the
pins that move, the nets whose pin list changes, and the spare cells left in
every group. It also fails unless the level's ``nets_rerouted`` goal equals
the count of that list. The check of covered outputs was seen to fail once,
on an earlier mapping that used ``spare_22_4``, ``spare_22_5`` and
``spare_11_0``::

    spare_map: spare_11_0/Y lies under Metal2 of _05674_
    spare_map: spare_22_4/Y lies under Metal2 of net321
    spare_map: spare_22_5/Y lies under Metal2 of net210
    ERROR: 3 spare outputs lie under held Metal2, which the router cannot reach past

The slice (groups 21 and 11, near ``frame_match``'s register):

.. list-table::
   :header-rows: 1

   * - cell
     - function
     - inputs
     - output
   * - ``spare_21_2`` (nand2)
     - not (byte position low and address outside 0x01 to 0x04)
     - ``_14370_``, ``_05751_``
     - ``eco_low_mapped_n``
   * - ``spare_21_4`` (nor2)
     - byte position low and address unmapped
     - ``eco_low_mapped_n``, ``_05747_``
     - ``eco_low_unmapped``
   * - ``spare_21_1`` (inv)
     -
     - ``eco_low_unmapped``
     - ``eco_low_unmapped_n``
   * - ``spare_21_5`` (nor2)
     - byte 3 and address unmapped
     - ``eco_low_unmapped_n``, ``_05755_``
     - ``eco_unmapped_byte_3``
   * - ``spare_21_0`` (inv)
     - ``in_data[1]`` where it passes
     - ``_05862_``
     - ``eco_pass_1``
   * - ``spare_11_6`` (a21oi)
     - not (passed bit or mark)
     - ``frame_match``, ``eco_unmapped_byte_3``, ``eco_pass_1``
     - ``eco_pass_1_n``, to ``_41424_/B1`` in place of ``_05862_``

The mark enters at the driver of ``forward_data[1]`` rather than at the
output register's D pin, because ``forward_data[1]`` reaches that register,
at the slice's west edge, on Metal5: moving the D pin would have removed that
wire and changed Via4 and Metal5. ``frame_match`` also reaches its loads on
Metal5 and gains a pin. Its new route runs on Metal2 to Metal4, and its old
shapes from Metal4 up (two Via4, three Metal5 runs and two Metal4 patches)
stay in place on the net without a pin, so the Via4 and Metal5 masks do not
change.

The top (groups 9, 6 and 15):

.. list-table::
   :header-rows: 1

   * - cell
     - function
     - inputs
     - output
   * - ``spare_9_2`` (nor2)
     - ``frame_match`` and ``next_index[2:1]`` 01
     - ``_09450_``, ``_09453_``
     - ``eco_match_byte_high``
   * - ``spare_9_4`` (mux2)
     - AND of ``_07056_`` and ``_09460_`` (select and input 0 both ``_07056_``)
     - ``_07056_``, ``_07056_``, ``_09460_``
     - ``eco_unmapped_low``
   * - ``spare_6_3`` (a21oi)
     - not (``forward_data[1]`` or mark)
     - ``eco_match_byte_high``, ``eco_unmapped_low``, ``forward_data[1]``
     - ``eco_status_1_n``
   * - ``spare_6_0`` (inv)
     -
     - ``eco_status_1_n``
     - ``eco_status_1``, to the D pin of ``out_data[1]``
   * - ``spare_15_0`` (inv)
     - address 0x0D
     - ``_06642_``
     - ``eco_revision_select``
   * - ``spare_15_2`` (nor2)
     - not (bit 0's read term or 0x0D)
     - ``_07053_``, ``eco_revision_select``
     - ``eco_revision_0_n``
   * - ``spare_9_0`` (inv)
     -
     - ``eco_revision_0_n``
     - ``eco_revision_0``, to ``_27265_/D`` in place of ``_07053_``

The top's ``forward_data[1]`` stays below Via4 (Metal1 to Metal4), so its D
pin moves and the net is routed again. REVISION is not a pin moved between
its two tie nets, as the plan assumed from release 1.x: synthesis of release
2.0 shares one product of the low tie and the 0x0D decode (``_06650_``, low
at every address) among the seven low bits, so moving a tie pin would set all
seven. Bit 0 instead ORs the 0x0D decode into its own read term. A first
mapping moved ``_27262_/B1`` off ``_06650_``; the router could not reach that
pin again among its neighbours' held wires (below), so the NOR input that
takes bit 0's term was used instead. REVISION's two tie nets do not change.

Nets whose pin list changes, which the ECO routes again, and each level's
``nets_rerouted`` goal, written into ``signoff/hemera_slice_2_1.toml`` and
``signoff/hemera_2_1.toml`` before the ECO was routed (design review E1):

.. list-table::
   :header-rows: 1

   * - level
     - new nets
     - existing nets that gain a pin
     - nets that lose a pin
     - tie nets
     - goal
   * - slice
     - 6
     - ``_05747_``, ``_05751_``, ``_05755_``, ``_14370_``, ``frame_match``
     - ``_05862_`` (loses ``_41424_/B1``, gains ``spare_21_0/A``)
     - 3
     - 15
   * - top
     - 7
     - ``_06642_``, ``_07056_``, ``_09450_``, ``_09453_``, ``_09460_``
     - ``forward_data[1]`` (loses the D pin, gains ``spare_6_3/B1``),
       ``_07053_`` (loses ``_27265_/D``, gains ``spare_15_2/A``)
     - 4
     - 18

The ECOs
--------

``flow/spare_eco.tcl`` (``make release-2-1-eco``) times the start on its own
extraction, runs the scratch routing session, splices the start DEF, reads the
result into a database of its own, checks antennas, writes the database, the
netlist and the DEF, compares them with the start and times the result.

The scratch session (``flow/spare_route.py``) reads the start DEF, makes the
mapping's connections, turns every other routed net into special wiring with
the same shapes, which the router only avoids, unroutes the changed nets
(the old wire to a pin that left goes with them) and routes them with the
routing layers set to Metal2 to Metal4, for at most 16 iterations. A violation
that remains is accepted only if it is Metal Spacing against a held net where
the changed net's shapes are the start's own, because the router judges held
special wiring by other rules: with ``_07056_``'s old wire left in place, it
reported Metal Spacing against the held ``_09407_`` between two wires that
release 2.0's router had put there. Neither level needed it in the end::

    slice: spare_route: 29654 nets held as special wiring, 400756 shapes
           global route 2,066 um, violations 33, 15, 16, 0
    top:   spare_route: 24399 nets held as special wiring, 341380 shapes
           global route 2,599 um, violations 43, 19, 15, 3, 3, 1, 1, 1, 1, 0

The rule was seen to fail on the first top mapping, where ``_06650_`` had
been routed again::

    ERROR: Metal Spacing between _06650_, u_registers.address_stage\[4\] at 977.4800, 746.8250 on Metal2, where _06650_ has 2 shapes that the start did not have

``flow/spare_splice.py`` copies the start DEF line for line except the changed
nets' entries, taken from the scratch DEF (a new net where the DEF writer puts
it, by name), and ``frame_match``'s shapes from Metal4 up. After the database
is written, the stage compares its DEF with the start outside the changed
nets, and its netlist pin by pin::

    spare_splice: build/hemera_2_1/eco/eco.def equals build/hemera_2/final/final.def outside the 18 changed nets, 522789 lines compared
    spare_pins: the 22 pins of the mapping changed, and nothing else

and ``the 18 pins`` at the slice. ``check_antennas`` found 0 net and 0 pin
violations at both levels, so no jumper was needed. The slice's stage took
316 s and the top's 700 s. Timing on the stages' own extraction did not move
where it is critical: the slice's slow setup stayed +0.304 ns and hold
+0.050 ns, and the top's slow setup went from -0.145 to -0.140 ns on the
flow's own extraction (sign-off below). The new gates sit on ring-clock paths
(40 ns).

The slice's abstract and timing views are written from its ECO database
(``flow/abstract.tcl`` now extracts and propagates the clock for an ECO
database as for a final one; before that change the first views of the ECO
had ideal clocks and placement parasitics and were thrown away). The top
reads them and merges the slice's ECO GDS.

Masks
-----

``make release-2-1-masks`` compares each level's ECO GDS with release 2.0's
(``scripts/mask_diff.py``, the slice cell inside the top compared on its
own):

.. list-table::
   :header-rows: 1

   * - layer
     - slice, added / removed shapes
     - top, added / removed shapes
   * - Activ, GatPoly, Cont
     - same
     - same
   * - Metal1
     - 12 / 6
     - 22 / 8
   * - Via1
     - 12 / 6
     - 22 / 8
   * - Metal2
     - 158 / 93
     - 243 / 91
   * - Via2
     - 64 / 32
     - 112 / 44
   * - Metal3
     - 185 / 64
     - 203 / 72
   * - Via3
     - 24 / 2
     - 40 / 10
   * - Metal4
     - 38 / 2
     - 57 / 17
   * - Via4 to TopMetal2
     - same
     - same

Every cell below each top cell, the standard cells and SRAMs, is unchanged.

Sign-off
--------

Both levels were signed off in the working folder without ``--record``
(``signoff run signoff/<level>.toml -j 6`` for the slice, ``-j 8`` for the
top, the top after the slice so that it reads the slice's verdict). Every
check passed at both levels except ``record``, which fails on a run that is
not recorded (``runs/signoff.csv has no row for hemera_slice_2_1``), and the
top's ``levels``, which reads the slice's verdict and so failed with it; the
release run records both levels, the slice first.

.. list-table::
   :header-rows: 1

   * - figure
     - ``hemera_slice_2_1``
     - ``hemera_2_1``
     - release 2.0 (release run)
   * - checks
     - 30 passed, ``record`` failed (not recorded)
     - 30 passed; ``levels`` failed, since the slice's report says FAIL for its own missing record, and ``record`` failed (not recorded)
     - 29 and 30 passed, recorded
   * - ``frozen``
     - 13 of 13
     - 13 of 13
     - not applicable
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     -
   * - ``nets_rerouted`` (goal)
     - 15 (15)
     - 18 (18)
     -
   * - power (goal 13.01 and 73.94 mW)
     - 12.392 mW
     - 72.014 mW
     - 12.390 and 72.007 mW
   * - setup, slow
     - +0.481 ns
     - +0.235 ns
     - +0.481 and +0.236 ns
   * - hold, fast
     - +0.068 ns
     - +0.059 ns
     - +0.068 and +0.059 ns
   * - port skew, clock slew
     - 0.305 ns, 85.5 ps
     - 0.459 ns, 77.3 ps
     - 0.306 and 0.459 ns; 85.4 and 77.3 ps
   * - IR drop
     - 0.034%
     - 0.070%
     - 0.034% and 0.070%
   * - DRC, LVS, antenna
     - clean
     - clean (DRC 0, LVS 12 of 12, antenna)
     - clean
   * - bench and gate-level runs
     - 12 runs on the RTL, 24 gate-level items pass
     - 12 runs on the RTL, 24 gate-level items pass
     - as 2.1
   * - ``equiv`` (resynthesized patched RTL), ``rtl``
     - pass
     - pass
     - pass

``equiv`` compares each ECO netlist with the synthesis of the patched RTL,
and ``rtl`` with the patched RTL itself, so the spare gates, the REVISION
change and the moved pins are proved against the RTL patch at both
levels.

Own checks
----------

On the ECO databases, sign-off's extraction of them and the patched RTL
(``make own-checks-release-2-1``'s steps, run one by one in the working
folder):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, every chain
     - 2 of 2 chains of the slice (1,723 and 106 flops) and 10 of 10 of the
       flat top shift correctly, so no chain changed
   * - flat timing, both modes, slow and fast
     - PASS: setup +0.157 ns (echo stream +0.926 ns), hold +0.126 ns slow and
       +0.050 ns fast, as in release 2.0
   * - flat clock, both modes, slow and fast
     - PASS: skew 0.720 ns in the top and 0.740 ns in each slice at the slow
       corner, as in release 2.0
   * - hold buffers
     - PASS, every figure under 10% of the cell area (flat 2.54%)
   * - flat utilization
     - 55.68%, as in release 2.0
   * - TopMetal2 spacing
     - PASS
   * - four-state reset simulation, patched RTL of both levels
     - PASS
   * - strict antenna deck on each merged GDS, run to its end
     - 0 markers on the slice (11 min) and on the top (25 min)
   * - hand-off (``make handoff``, release 2.1 by default)
     - written from both ECO databases, sign-off's parasitics and the flat
       reports; every input and report section checked

Release 2.0's bench on the top's netlists (``--only gatesim`` on a scratch
configuration pairing it with ``hemera_2_1``'s synthesis and ECO netlists)::

    FAIL  gatesim      0 of 4 items passed, 114 s
            fail synth/test=ring: ... ERROR ring frame 00 0e came back as 00 0e, status 10 to 12
            fail synth/test=revision: ... ERROR after power-up: REVISION reads 21, expected 20
            fail final/test=ring: ... ERROR ring frame 00 0e came back as 00 0e, status 10 to 12
            fail final/test=revision: ... ERROR after power-up: REVISION reads 21, expected 20

so the ECO netlist marks node 0's unmapped frames and reads 0x21 at gate
level, as the 2.1 bench expects of it.

CI (``bash .ci/run``, empty HOME) on a fresh clone of ``5d2b022``: 11
passed, 0 failed in 977 s (16 min 17 s), beside the top's sign-off and the
strict antenna deck. Release 2.1's function checks of both levels replace
release 2.0's; release 2.0's flow through placement, its early checks and the
four-state runs stay, and a four-state run of release 2.1's RTL is added.
Release 2.0's function checks left CI; its sign-off in ``make release-2``
holds them.

Pictures
--------

``runs/hemera_slice_2_1_eco.png`` and ``runs/hemera_2_1_eco.png`` show each
level's changed nets (new nets in one colour, existing ones in another) over
the layout with Metal5 and above hidden, framed with the spare cells and the
moved pins (``make routed-image-release-2-1``).

What is open
------------

- The release run: one ``make release-2`` and one ``make release-1`` from
  fresh clones of one commit have not been made for release 2.1, so it is
  not signed off.
- The ECO scripts repeat parts of release 1.2's (the held-net conversion,
  the DEF entry reader, the picture framing); release 1.2's scripts were left
  as released so that its stage stays as it was.
- ``frame_match``'s old Metal4, Via4 and Metal5 shapes at the slice are left on
  the net without a pin, about 142 um of Metal5.
- The bench sends whole frames only, so a frame start in byte 3's place, which
  the RTL never marks, is not tested.
