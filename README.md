# HEMERA-RTS

HEMERA-RTS is the ISAR rotating-target echo synthesizer of a radar imaging test
set. For each pulse it rotates up to 4,096 point scatterers by the pulse's
aspect angle, turns each into a range bin and a carrier phase, accumulates the
contributions into a 512-bin range line, convolves the line with a 64-tap
chirp and streams it to the playback DAC. It is built in IHP SG13G2 at
100 MHz as a top level with five SRAMs and four copies of a hardened
range-slice partition with three SRAMs each.

<img src="runs/hemera_routed.png" width="480" alt="Routed top, release 1.0, which releases 1.1 and 1.2 keep but for their ECO cells and wires">

## Release 2.2

Release 2.2 mends two defects of release 2.1 (design review, Defects in
release 2.1). A motion word is now accepted only once at most one earlier line
is still to leave the slices, so that with `echo_ready` high every first echo
leaves within 4,400 cycles of its motion word and accepted words are at most
4,400 cycles apart at every scatterer count; release 2.1 gave up to 7,431
cycles when short pulses queued. The settings transfers' core side and the
slice's bank states reset from the sampled reset, so a core reset can no
longer write a torn tap into the tap SRAM. REVISION reads 0x22. Both levels
are laid out anew with release 2.0's flow on release 1.0's outline, pin places
and macro places, so release 2.2 drops into release 2.x's place in a chip. Its
patches are in `eco/release_2_2/` and its levels are `hemera_slice_2_2` and
`hemera_2_2`; `make release-2-2` builds and signs off both. Release 2.1's ECO
scripts stay in use for `make release-2`.

Release 2.2 is commit `920ace2`.

**Release 2.2 is signed off.** `make release-2-2 THREADS=8` on a fresh clone
of `cc0c1c0`, with the locked files beside it and an empty `build/`, built
both levels; the clone was then moved to `920ace2`, which adds only a third
ECO round in the top's settings, and `make release-2-2 THREADS=8` again ran
the top's ECO stage and everything after it, each earlier stage skipped
because its inputs' content was unchanged (run record Release 2.2, the
slice's skew and the release run of one commit). It gave SIGNOFF PASS at
`hemera_slice_2_2` and `hemera_2_2`, recorded, with both release bars, no
strict antenna marker on either merged GDS file, and every own check passed,
the flat clock among them. A make from a fresh clone of `920ace2` itself was
not run. Every figure below is from that run.

| target | limit | measured, release 2.2 | source |
|---|---|---|---|
| pulse period and first echo, every count from 0 to 4,096, `echo_ready` high | 4,400 cycles | 4,120 and 4,220 cycles (worst, at 4,096 back to back); short pulses accepted at most 3,256 cycles apart, first echo at most 3,257 | bench `workload` with the `sustained` case, sign-off `bench` and `gatesim` |
| release 2.2's workload run on release 2.1 | fails | 43 misses, up to 7,331 and 7,431 cycles | `make sustained-release-2-1` |
| registers up to four stages ahead of a retained SRAM | no asynchronous reset | met at both levels, the two port ready flops exempt; each slice's `slice_ready` flop, also exempt in the specification, lies across the slice boundary, out of the check's reach; release 2.1's slice fails with 51 | floorplan check `sram-inputs`, `make sram-inputs-release-2-1` |
| REVISION at node 0 | reads 0x22 | as specified | bench `revision` |
| power, slice, sustained workload | at most 13.01 mW | 12.168 mW | slice sign-off `power` |
| power, top with four slices | at most 73.94 mW | 71.129 mW | top sign-off `power` |
| core clock, slice, every mode and corner | 10 ns | setup +0.530 ns, hold +0.060 ns | slice sign-off |
| core clock, top, every mode and corner | 10 ns | setup +0.292 ns, hold +0.059 ns | top sign-off |
| core clock, flat, both modes, slow and fast | 10 ns | setup +0.271 ns; hold +0.131 ns slow, +0.038 ns fast | `make own-checks-release-2-2` (flat timing) |
| skew inside the top and inside each slice, SRAM pins included | 0.8 ns | top 0.675 ns, slice 0.691 ns (slow) | flat clock |
| clock slew | 150 ps (sign-off, typical) | slice 58.1 ps, top 75.9 ps | sign-off `clocks` |
| hold buffers | under 10% of cell area | slice 2.09%, top 3.15%, flat 2.31% | hold buffers check |
| DRC, LVS, antennas, parasitics | clean, kit rule | clean at both levels | sign-off |
| strict antenna deck, merged GDS | no gate over 200 | no marker at either level | `make strict-antenna-release-2-2` |
| scan chains | every chain shifts | 10 of 10 at the flat top, 2 of 2 at the slice | scan shift check |
| no unknown control output after reset | four-state | met on the patched RTL of both levels | four-state check |

<img src="runs/hemera_2_2_routed.png" width="240" alt="Routed top, release 2.2">

## Release 3.0, in progress

Release 3.0 is a derivative of release 2.1 that takes area back: the same
function, ports, register maps, clocks, modes, port budgets and limits on a
die of 3,157.44 × 2,268.00 um (7,161,074 um², 94.4% of release 2.x's) with
slices of 2,017.92 × 525.42 um, derived by the same outline rule from 13.2%
less cell area (specification, Releases). REVISION reads 0x30. Its patches
are in `eco/release_3/`, its levels `hemera_slice_3` and `hemera_3`, and each
level's `die_area_um2` goal was written from its synthesis before any layout
run (run records Release 3.0, area breakdown of release 2.1, and Release 3.0,
candidates and goals). Its layout is not yet built or signed off. Its
sources derive from release 2.1 and still carry both defects that release 2.2
mends, so its work waits on a rebase onto release 2.2.

## Release 2.1

Release 2.1 marks a frame addressed to node 0 to 4 whose address that node
does not implement: it comes back with status bit [1] set and bit [0] clear,
so that software can tell a wrong address from a busy node (interface
description, Status byte). REVISION reads 0x21. It is a metal-only ECO at
both levels on release 2.0's final databases, made from release 2.0's spare
cells: 6 spare cells at the slice and 7 at the top, no cell added, removed,
resized or moved, and every base layer and every mask from Via4 up as in
release 2.0 (specification, Releases; run record Release 2.1). Its patches,
mappings and start fingerprints are in `eco/release_2_1/`, its levels
`hemera_slice_2_1` and `hemera_2_1`, and its `nets_rerouted` goals, 15 and
18, the counts of the nets whose pin list each mapping changes, written
before the ECOs were routed. Release 2.0's power goals carry over.

Release 2.1 is commit `015fa74`.

**Release 2.1 is signed off.** `make release-2 THREADS=8` on a fresh clone
of `015fa74`, with the locked files beside it and an empty `build/`,
rebuilt release 2.0's slice and top to their recorded fingerprints, ran
both ECOs, gave SIGNOFF PASS at `hemera_slice_2`, `hemera_2`,
`hemera_slice_2_1` and `hemera_2_1` (all four recorded in
`runs/signoff.csv`, equal to the rows committed before the run), passed the
release bars of `hemera_slice_2_1` and `hemera_2_1`, found no marker with
the strict antenna deck on any of the four merged GDS files, passed every
own check on release 2.1's and release 2.0's tops, compared the masks and
wrote release 2.1's hand-off, in 3 hours 59 minutes. `make release-1
THREADS=8` on a second fresh clone of the same commit, at lower priority
beside it, gave SIGNOFF PASS at the four 1.x levels with their release bars
and release 1.0's and 1.1's fingerprints, in 4 hours 31 minutes (run record
Release 2.1, the release run). The first release run, of `0cd4865`, found
two faults in the line, fixed in `ae5213b` and `a161633` (run record
Release 2.1, the first release run). Release 2.0's own release bars are not
part of `make release-2` (set `RELEASE_2_0_BARS=1` to add them): they passed
at release 2.0's release run on databases of the same fingerprints. Every
figure below comes from the release run of `015fa74`.

| target | limit | measured, release 2.1 | source |
|---|---|---|---|
| unmapped address at node 0 to 4 | status bit [1] set, bit [0] clear; mapped and node 5 to 7 frames as before | as specified on the patched RTL and both netlists of each level | bench `ring` and `revision`, sign-off `bench` and `gatesim` |
| REVISION at node 0 | reads 0x21 | as specified on the patched RTL and both netlists of the top | bench `revision`, sign-off `bench` and `gatesim` |
| release 2.0's bench on release 2.1 | fails | fail on the patched RTL (`ring` and `revision`), on the slice's two netlists (`ring`) and on the top's two netlists (`ring` and `revision`; REVISION reads 21, expected 20), working folder | run record Release 2.1 |
| cells added, removed, resized, moved | 0 at both levels | 0, 0, 0, 0 at both levels | sign-off `goals` |
| nets rerouted | at most the mapping's count: 15 slice, 18 top | 15 and 18 | sign-off `goals` |
| frozen layers, placement, pins, clock tree | release 2.0's, every mask from Via4 up | 13 of 13 items at each level; Metal1 to Metal4 and Via1 to Via3 differ, every other layer unchanged | sign-off `frozen`, `make release-2-1-masks` |
| release 2.0's start | recorded fingerprints | slice `849a408f…`, top `9ec8701f…`, equal | ECO stage |
| power, slice, sustained workload | at most 13.01 mW (release 2.0's goal) | 12.392 mW | slice sign-off `power` |
| power, top with four slices | at most 73.94 mW (release 2.0's goal) | 72.014 mW | top sign-off `power` |
| core clock, slice, every mode and corner | 10 ns | setup +0.481 ns (slow), hold +0.068 ns (fast) | slice sign-off |
| core clock, top, every mode and corner | 10 ns | setup +0.235 ns (slow), hold +0.059 ns (fast) | top sign-off |
| core clock, flat, both modes, slow and fast | 10 ns | setup +0.157 ns, echo stream +0.926 ns; hold +0.126 ns slow, +0.050 ns fast | `make own-checks-release-2-1` (flat timing) |
| skew inside the top and inside slice 0 | 0.8 ns | 0.720 ns and 0.740 ns, slow | flat clock |
| clock slew | 150 ps (sign-off, typical) | top 77.3 ps, slice 85.5 ps | sign-off `clocks` |
| hold buffers | under 10% of cell area | slice 2.15%, top 4.04%, flat 2.54% | hold buffers check |
| flat utilization | 52% at the start | 55.68% routed | flat utilization check |
| TopMetal2 spacing | 5 um beside wide lines | pass | TopMetal2 spacing check |
| DRC, LVS, antennas | clean, kit rule | clean at both levels | sign-off `drc`, `lvs`, `antenna` |
| strict antenna deck, merged GDS | no gate over 200 | no marker on the 2.1 slice or top (nor on 2.0's) | `make strict-antenna-release-2-1` |
| scan chains | unchanged, every chain shifts | 10 of 10 chains of the flat 2.1 top, 2 of 2 at the slice | scan shift check |
| no unknown control output after reset | four-state | met on the patched RTL of both levels | four-state check |
| pulse period and first echo, 4,096 scatterers only | 4,400 cycles | 4,120 and 4,220 cycles; at other counts release 2.1 misses both, up to 7,331 and 7,431 cycles (run record Release 2.2) | bench `workload` |

<img src="runs/hemera_2_1_eco.png" width="240" alt="Nets that release 2.1's ECO changed at the top, new nets in one colour and existing ones in another">

## Release 2.0

Release 2.0 is commit `37ab62c`. It is a full-layer rebuild of both levels
for lower power, on release 1.0's outlines, pin places, macro places and
port budgets, so that it fits the same place in the chip. REVISION reads
0x20. Clock gates stop registers that held on the free-running clock: the
slice's accumulator stages, each enabled by the valid or token of the stage
before it, and its stream queue, and the top's echo collection and load
intake. As a new base it also carries spare cells, planned reset trees, a
clock target of its own for the top's port registers and antenna diodes at
every driven SRAM input and slice input (specification, Releases; floorplan
page, Release 2.0). Its patches are in `eco/release_2/`, its levels
`hemera_slice_2` and `hemera_2`, and its goals 13.01 mW a slice and
73.94 mW for the top, written before the gates were built from the breakdown
of release 1.0's power (run record Release 1.0's power, by group and unit).

**Release 2.0 is signed off.** `make release-2 THREADS=8` on a fresh clone
of `37ab62c`, with the locked files beside it and an empty `build/`, gave
SIGNOFF PASS at `hemera_slice_2` and `hemera_2` (both recorded in
`runs/signoff.csv`), passed the release bar of each, found no marker with
the strict antenna deck on either merged GDS, passed every own check on the
top, and wrote release 2.0's hand-off, in 3 hours 30 minutes. `make release-1
THREADS=8` ran beside it on a second fresh clone of the same commit, at lower
priority, and gave SIGNOFF PASS at `hemera_slice`, `hemera`,
`hemera_revision` and `hemera_metal`, the release bars of `hemera_slice` and
`hemera_metal`, every own check on the three 1.x tops, and release 1.0's and
1.1's databases at their recorded fingerprints, in 3 hours 59 minutes. The
two lines were run as two parts from two clones, not as one `make release`
in one folder; side by side they took 4 hours 0 minutes (run record Release
2.0, the release run). Every figure below comes
from the release run of release 2.0's line.

<img src="runs/hemera_2_routed.png" width="480" alt="Routed top of release 2.0, from its release run">

| target | limit | measured, release 2.0 | source |
|---|---|---|---|
| power, slice, sustained workload | at most 13.01 mW (release 2.0's goal) | 12.390 mW (release 1.0: 13.937 mW, -11.1%) | slice sign-off `power` |
| power, top with four slices | at most 73.94 mW (release 2.0's goal) | 72.007 mW (release 1.0: 78.539 mW, -8.3%) | top sign-off `power` |
| REVISION at node 0 | reads 0x20 | as specified on the patched RTL and both netlists of the top | bench `revision` and `ring`, sign-off `bench` and `gatesim` |
| design review P2 | every line against the model | `token` (slice) and `onebin` (top) runs pass on the patched RTL and on both netlists of each level | sign-off `bench`, `gatesim` |
| clock gates against the released modules | equal | five proofs pass by k-induction | `make formal` (CI) |
| core clock, slice, every mode and corner | 10 ns | setup +0.481 ns (slow), hold +0.068 ns (fast) | slice sign-off |
| core clock, top, every mode and corner | 10 ns | setup +0.236 ns (slow), hold +0.059 ns (fast; output hold in shift mode, `echo_data[31]`) | top sign-off |
| core clock, flat, both modes, slow and fast | 10 ns | setup +0.157 ns, echo stream +0.926 ns, broadcast +5.000 ns; hold +0.126 ns slow, +0.050 ns fast | `make flat-timing` |
| pulse period, 4,096 scatterers | 4,400 cycles | 4,120 cycles | bench `workload` |
| first echo after its motion word | 4,400 cycles | 4,220 cycles | bench `workload` |
| clock insertion, any flop or SRAM | 5.1 ns | 3.414 ns at the latest (slices' flops), slow corner | `make flat-clock` |
| skew inside each slice, SRAM pins included | 0.8 ns | 0.740 ns slow, 0.328 ns fast | `make flat-clock` |
| skew inside the top, SRAM pins included | 0.8 ns | 0.720 ns slow, 0.412 ns fast | `make flat-clock` |
| top port registers | 2.0 ns (plan) | load 1.681 ns, motion 1.854 ns, echo 1.606 ns at the latest, slow | `make flat-clock` |
| port skew at port registers | 0.5 ns (sign-off) | top 0.459 ns, slice 0.306 ns | sign-off `clocks` |
| clock slew | 150 ps (sign-off, typical) | top 77.3 ps, slice 85.4 ps | sign-off `clocks` |
| reset trees | recovery and removal in both modes at every corner | pass at both levels; top core: 438 sinks, latency 0.883 to 1.356 ns, 0.150 ns of slew at the sinks | sign-off `slack`, ECO stage's reset report |
| spare cells | about 1%, a group within 250 um of every cell | slice 30 groups, 1.08%, farthest cell 192 um; top 45 groups, 1.27%, 214 um | place stage |
| hold buffers | under 10% of cell area | slice 2.15%, top 4.04%, flat 2.54% | `make hold-buffers` |
| flat utilization | 52% at the start | 52.05% sized; 55.68% routed, every cell of the final databases | `make flat-utilization` |
| outline, pins, macros | release 1.0's | top 3,258.24 x 2,328.48 um, slice 2,090.88 x 540.54 um, as released | sign-off `goals` and `size` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 0 violations, 47 pairs at exactly 5.000 um | `make tm2-spacing` |
| static IR drop | 3% a rail, 1.5% a level | slice 0.034%, top 0.070% | sign-off `ir` |
| DRC, LVS, antennas | clean, kit rule | clean at both levels | sign-off `drc`, `lvs`, `antenna` |
| strict antenna deck, merged GDS | no gate over 200 | no marker on the slice or the top | `make strict-antenna-release-2` |
| scan chains | every chain shifts | 10 of 10 chains of the flat top, spare flops included | `make scan-shift` |
| no unknown control output after reset | four-state | met on the patched RTL of both levels | `make four-state-release-2` |
| release 1.2's bench on release 2.0's netlists | fails | `revision` and `ring` fail (REVISION reads 20, expected 12), working folder | scratch `--only gatesim` |

## Release 1.2

Release 1.2 is commit `c6ba34a`. It is a metal-only respin of release 1.1's
top: REVISION (0x0D at node 0) reads 0x12 (major 1, minor 2), and net
`net6382` in the bank column gains a Metal4 jumper, after which the stricter
antenna deck of the sign-off guide no longer lists its gate `_29752_/A1`
(200.5 in releases 1.0 and 1.1). Every cell, fill cell and placement of release
1.1 stays, and so do every base layer and every mask from Via4 up; Metal1 to
Metal4 and Via1 to Via3 differ. The change and its bench checks are patches
in `eco/metal/`, applied after release 1.1's; `flow/metal_eco.tcl` moves two
tie pins, routes the two tie nets with every other wire held, and patches
release 1.1's DEF with those nets and the jumper. The run record Release 1.2
gives the pins, nets, masks, antenna figures and runs.

**Release 1.2 is signed off.** One `make release THREADS=8` on a fresh
clone of `c6ba34a`, with the locked files beside it and an empty `build/`,
gave SIGNOFF PASS at `hemera_slice`, at `hemera` (release 1.0), at
`hemera_revision` (release 1.1) and at `hemera_metal` (release 1.2, with the
limits of release 1.0 and the respin's own goals), passed every own check on
each of the three tops, wrote release 1.2's hand-off views, and passed the
release bars at `hemera_slice` and `hemera_metal`, in 3 hours 39 minutes. Every
figure of its run record's targets table comes from that run, except two
made in the working folder on an ECO database with the same DEF.

<img src="runs/hemera_metal_ties.png" width="160" alt="The two rerouted tie nets of release 1.2, highlighted over the placed cells">

Its targets and results are in the run record Release 1.2.

## Release 1.1

Release 1.1 is commit `903a4d8`. It added one read-only register to the
top's node, REVISION at 0x0D, which read 0x11, by a functional ECO on the
routed top database of release 1.0 that added 19 cells (the `frozen` check
counts 18: it takes the one antenna diode as a physical cell, as it takes
fill) and moved none. One `make release THREADS=8` on a fresh clone of
`903a4d8` gave SIGNOFF PASS at `hemera_slice`, `hemera` and
`hemera_revision` with every own check passing; its release bars passed on
an ECO database with the same DEF, built in a working folder. `make` still
builds it, and release 1.2 starts from its database, whose fingerprint both
builds gave. Its targets and results are in the run record Release 1.1.

## Release 1.0

Release 1.0 is commit `d84b719`, signed off at both levels by one `make
release THREADS=8` on a fresh clone of it (run record Release 1.0). `make`
still builds its databases: the ECO of release 1.1 starts from them, and the
release runs of 1.1 and 1.2 rebuilt them with the same sign-off figures. Its
targets and results are in the run record Release 1.0.

## Closed and open

Release 1.0 closed the misses of its release candidate, each with its run
record (run records Release run and Release 1.0). Release 1.1 closed nothing
of release 1.0's. Release 1.2 closes the strict antenna deck's gate at 200.5
and the trace of release 1.1's cells_added (the diode, above), and leaves
the other open items as they were. Run on the GDS with the SRAMs' layouts
merged, the strict deck shows two gates inside SRAMs that release 1.0's run,
on sign-off's checked GDS, could not see; they are listed below.

Open, with no sign-off check failing on them:

- In releases 1.0 to 1.2, the core reset is distributed by the flow's repair
  with a 30% margin, not as a planned buffered net, and the route-stage cap
  on the port registers' clock cannot bound a group that is itself the
  latest (design review, C8). Release 2.0 plans both: its reset trees are
  built by region, and its port groups take a clock target of their own
  (1.6 ns), which leaves the top's port skew at 0.459 ns against
  sign-off's 0.5 ns and costs output hold in shift mode, which the top's
  ECO stage repairs (run record Release 2.0, the release run).
- Release 2.0's top saved 0.346 mW in its own cells and SRAMs where its two
  gates saved 1.734 mW: the clock branches to the slices' pins and the spare
  flops took most of it back. The top's core reset root, a wire across the
  slices with no repeater, has 0.587 ns of slew at its far buffers, against
  the 0.25 ns that the tree's levels are sized for; recovery and removal
  pass. Nothing in the flow prevents the incremental router's TopMetal1 jog
  seen once on a scratch top.
- The 0.1 ns by which extraction put release 1.0's port registers under the
  global routes' estimate, and the 0.38 ns by which the ECO stages' own
  setup reads under sign-off's, are traced in the run record Release 2.0,
  the first build. Neither is fixed in the 1.x flow.
- Six mutant survivors cannot be shown at any port; the tests page gives the
  reason for each.
- The slice is 23,700 cells without buffers at three taps a cycle, against the
  plan's estimate of 15,000, so the die is about 8% larger than planned.
- The aspect refinement is within 1.5 LSB of exact trigonometry, not the 1 LSB
  that the plan's review expected.
- The strict antenna deck of the sign-off guide, run to its end on release
  1.2's GDS (26 minutes), finds two gates over 200, both inside SRAM
  layouts: 215.17 in `u_bank0.u_macro` and 211.03 in
  `u_slice0.u_bank_b.u_macro`. They were in release 1.1's GDS as well, and
  are below the 220 that the guide lets stand; their nets were not traced.
  On sign-off's checked GDS, where the SRAMs are black boxes, the deck finds
  none. Release 1.0's gate at 200.5 is gone (run record Release 1.2). The
  deck is not a sign-off check; `make strict-antenna-metal` fails on these
  two gates.
- The ECO's start is compared by fingerprint with this project's rebuild of
  release 1.0, which gave release 1.0's recorded sign-off figures; the
  release run of `d84b719` recorded no fingerprint.
- The bench's `revision` run reads the pulses of the `ring_reset` case, since
  a patch to the bench cannot add a case folder.
- Release 2.1's unmapped-frame checks run inside the `ring` run, since each
  level already has the twelve runs that sign-off takes; `+test=unmapped`
  runs them alone outside sign-off. A frame start in byte 3's place, which
  the RTL never marks, is not sent by the bench.
- Release 2.1's REVISION is not a pin moved between its two tie nets, as the
  plan assumed: release 2.0's synthesis shares the low tie's product among
  seven bits, so bit 0 ORs the 0x0D decode into its read term through three
  spare cells (run record Release 2.1). At the slice, `frame_match` keeps its
  old Metal4 to Metal5 wires from release 2.0 without a pin, so that those
  masks do not change.
- Release 2.1's ECO scripts repeat parts of release 1.2's, which were left as
  released.
- Release 2.2's release run was a make of `cc0c1c0` moved to `920ace2`
  before the top's ECO stage; a make from a fresh clone of `920ace2` was not
  run. `make release-2` last ran on `17f4b2d` (release 2.0's fingerprints
  met, SIGNOFF PASS at both 2.1 levels with their release bars), and `make
  release-1` on `015fa74`. The later flow changes (antenna repair on the
  reset trees' marked nets, the reset report's diode count, and the settings
  `cts_sram_skew_limit` and `eco_design_dont_use` that only the 2.2 levels
  set) are argued, not shown, to leave those releases as they were.
- In every release's flow the ECO rounds' design repair buffers nets whose
  fanout the round before took over 8 with antenna diodes, and it took delay
  cells as fanout buffers in releases 2.0 and 2.1 (7 at release 2.0's top);
  only release 2.2 keeps the delay cells out. Release 2.2's top leaves one
  antenna net under the flow's 10% margin and three pins over a capacitance,
  slew or fanout limit to sign-off, which passed them.
- Release 2.2's slice keeps a mutant survivor of the top's bench that
  release 2.2's acceptance rule makes hard to reach from the top (bit 1 of the
  bank state in the `slice_ready` compare). The slice testbench catches it,
  but only the top's bench binds at a release. Release 2.2's `stall` run no
  longer checks `load_ready` during the hold (run record Release 2.2).
- `flow/release_2_2.mk` repeats the per-release blocks of the other release
  files (stage inputs, own checks, four-state, strict antenna).

## RTL freeze

The RTL is frozen at commit `9f93aff`. The last change before it registered
the accumulator's raw sums (commit `9f93aff`), for the reason given in the run
record on the read-add loop. From the freeze on, a change to `rtl/` needs a
reason from a report, a review finding or a failing test, and CI runs the
coverage check with the function checks of both levels. Since release 1.0,
`rtl/` and `tb/` stand in the locked limits as released, so a later change
is a patch under `eco/` that the build applies to a copy, built beside them.

## What is here

| folder | content |
|---|---|
| `doc/` | the specification, the interface description, the floorplan and the design review |
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file: `common/`, `sram/` (SRAM wrappers), `slice/`, `top/` |
| `eco/` | the patches of the RTL and the testbench of releases 1.1 (`eco/revision/`), 1.2 (`eco/metal/`) and 2.0 (`eco/release_2/`); those of 1.1 and 1.2 with the fingerprint of the database that their ECO starts from |
| `formal/` | the proofs that each clock gate of release 2.0 leaves its module equal to the released one |
| `model/` | the bit-exact reference model, the case generator and the aspect error check |
| `tb/`, `tests/` | the self-checking testbench and the cases that the model writes |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage, with the settings of each level |
| `scripts/` | the floorplan check, the own checks, the hand-off manifest, the mask comparison and the strict antenna run, and the CI driver |
| `signoff/` | sign-off configurations; the limits files are the specification's and are not edited here |
| `runs/` | the table of runs, a record of each run that decided something, and the pictures |

## Tools

The sign-off command `signoff` is required: it is the project's sign-off and
judges every check that it names. The flow also needs Yosys with `read_slang`,
OpenROAD with OpenSTA (`sta`), KLayout's Python module (`$PYTHON_EXE`),
Icarus Verilog, Verilator 5, Python 3, Tcl, GNU make, the IHP SG13G2 kit in
`$PDK_ROOT` and the IHP platform files of OpenROAD-flow-scripts in
`$FLOW_HOME`, read in place, GNU patch for the sources of releases 1.1 to 3.0,
and SymbiYosys (`sby`) with z3 for the clock gates' proofs. CI
installs make, Python 3, git, patch, Icarus and z3 when they are missing.

## Use

The test command, which CI runs:

    make ci

It patches the released sources for releases 2.0 to 3.0 and runs the lock,
design, bench, coverage and mutant checks of release 2.2's levels,
`hemera_slice_2_2` and `hemera_2_2`, release 2.2's two syntheses on release
1.0's outline and its slice through placement and scan with its floorplan and
chain check and their planted faults, the SRAM input rule failing on release
2.1's slice (`make sram-inputs-release-2-1`), release 2.2's workload run
failing on release 2.1's RTL (`make sustained-release-2-1`), the top's placement, scan and
check on the placed slice's views, the formal proofs of release 2.0's clock
gates, the four-state reset simulation of the released RTL and of release
2.2's patched RTL, the comparison of release 3.0's convolver with release
2.1's and its planted fault (`make convolver-compare-3
convolver-compare-3-fails`), and `signoff run --early` on both stitched
databases of release 2.2. It ends with a line `N passed, N failed`. Release
3.0's function checks, flow and early sign-off and the four-state simulation
of its patched RTL left CI with release 2.2: its sources still carry the
defects that release 2.2 mends, and its slice fails the floorplan check's
SRAM input rule. It gave 12 passed, 0 failed in 10 min 53 s on a fresh clone
of commit `2acc9da` with an empty HOME, the machine otherwise idle.

The full build and sign-off, outside CI (the run records Release 1.2 and Release 2.0, the release run, give the run times):

    make release-2-2
    make signoff
    make release

`make release-2-2` builds release 1.0's outline and both levels of release 2.2
to GDS, signs off `hemera_slice_2_2` beside the top's build and then
`hemera_2_2`, runs both release bars, the strict antenna deck on both merged
GDS files (`make strict-antenna-release-2-2`), the own checks on the 2.2 top
(`make own-checks-release-2-2`) and writes release 2.2's hand-off views into
`build/handoff` (`make handoff`).

`make signoff` builds release 1.0's outline and then runs the two release
lines side by side, each line's output marked `[1.x]` or `[2.0]`. The 1.x
line (`make signoff-1`) builds the slice to GDS and signs it off, builds its
views, builds the top of release 1.0 to GDS and signs it off, runs the ECO
of release 1.1 on that database (`signoff/hemera_revision.toml`) and the
metal ECO of release 1.2 on release 1.1's (`signoff/hemera_metal.toml`) and
signs both off, runs the own checks on the three tops (`make own-checks`,
`make own-checks-revision`, `make own-checks-metal`) and writes release
1.2's hand-off views into `build/handoff_1_2`. The 2.x line (`make
signoff-2`) patches release 2.1's sources and synthesizes them (the
references of its levels' `rtl` and `equiv` checks), builds `hemera_slice_2`
to GDS, runs release 2.1's slice ECO on
it (after comparing the database's fingerprint with release 2.0's), builds
`hemera_2` on release 2.0's slice views and runs release 2.1's top ECO on it,
signs off `hemera_slice_2` and `hemera_slice_2_1` one after the other beside
the top's build and `hemera_2` and `hemera_2_1` side by side, runs the
stricter antenna deck on all four merged GDS files (`make
strict-antenna-release-2 strict-antenna-release-2-1`, which fail on a gate
over 200), the own checks on both tops (`make own-checks-release-2`, `make
own-checks-release-2-1`) and writes the hand-off views of release 2.1 into
`build/handoff_2_1` and of release 2.0 into `build/handoff_2_0` (`make handoff`
with `HANDOFF_TOP=hemera_2_1`; `hemera_2`, `hemera_metal`, `hemera_revision`
and `hemera` give those of releases 2.0, 1.2, 1.1 and 1.0) and compares the masks of both 2.1
levels with release 2.0's (`make release-2-1-masks`). Each recorded run writes its
figures to `runs/signoff.csv`. `make release` does all that and runs sign-off
with its release bars on `hemera_slice` and `hemera_metal` and on
`hemera_slice_2_1` and `hemera_2_1`, each after its recorded run; release
2.0's release bars, which its release run passed on databases of the
fingerprints that the ECOs check, run too with `RELEASE_2_0_BARS=1`, and
release 1.0's and 1.1's release runs stand as their run records give them.
`make release-1` and `make release-2` run each line alone, with its release
bars, after release 1.0's outline. Release 2.0 was signed off with those two,
side by side on two fresh clones of one commit (the 1.x line under `nice`):
3 h 30 min for release 2.0's line, 3 h 59 min for the 1.x line, 4 h 0 min for
both. One `make release` of both lines in one folder was not timed. The
stages can be run one at a time:

    make synth floorplan pdn place scan cts groute droute eco final gds LEVEL=hemera_slice
    make abstract
    make gds LEVEL=hemera
    make revision-sources revision-synth revision-eco revision-gds
    make metal-sources metal-synth metal-eco metal-gds metal-masks metal-image
    make release-2-sources formal four-state-release-2
    make gds LEVEL=hemera_slice_2 && make abstract gds LEVEL=hemera_2
    make release-2-1-sources release-2-1-mapping release-2-1-eco release-2-1-gds release-2-1-masks

`make strict-antenna-metal` runs the stricter antenna deck of the sign-off
guide on release 1.2's GDS to its end, outside `make signoff`.

`THREADS` sets the thread count (default 8), and the run records were made at
8. Each stage writes its database under `build/LEVEL/STAGE/` (release 1.1
under `build/hemera_revision/`, release 1.2 under `build/hemera_metal/`) and runs again only when the content of its
inputs or its command changes, the thread count included. `python3 model/gen_cases.py` writes the test cases again. The
scan chains and the own checks are described in the page on scan and own
checks under `doc/`.

