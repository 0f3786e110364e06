# HEMERA-RTS

HEMERA-RTS is the ISAR rotating-target echo synthesizer of a radar imaging test
set. For each pulse it rotates up to 4,096 point scatterers by the pulse's
aspect angle, turns each into a range bin and a carrier phase, accumulates the
contributions into a 512-bin range line, convolves the line with a 64-tap
chirp and streams it to the playback DAC. It is built in IHP SG13G2 at
100 MHz as a top level with five SRAMs and four copies of a hardened
range-slice partition with three SRAMs each.

<img src="runs/hemera_routed.png" width="480" alt="Routed top, release 1.0, which release 1.1 keeps but for its ECO cells">

## Release 1.1

Release 1.1 is commit `903a4d8`. It adds one read-only register to the
top's node, REVISION at 0x0D, which reads 0x11 (major 1, minor 1), and
changes nothing else. It was made as a functional ECO on the routed top
database of release 1.0: the released RTL and testbench stay as they are,
the change and its bench checks are patches in `eco/revision/` that the
build applies to a copy of them, and `flow/revision_eco.tcl` adds 19 cells
to the released database without moving any of its cells. The slices are
release 1.0's. The run record Release 1.1 gives the patch, the ECO's cells
and nets, and the release run.

**Release 1.1 is signed off.** One `make signoff`, run as part of `make
release THREADS=8` on a fresh clone of `903a4d8` with an empty `build/`,
gave SIGNOFF PASS at `hemera_slice`, at `hemera` (release 1.0) and at
`hemera_revision` (release 1.1, with the limits of release 1.0 and the ECO's
own goals), passed every own check on both releases and wrote the 1.1
hand-off views, in 3 hours. The release bars of `hemera_revision`
(`--release`) passed on the same ECO database built in a working folder,
whose DEF is equal to the release run's byte for byte; the release run's own
release bars had not ended when this was written. Every figure below comes
from that `make signoff`, and equals the working folder's.

<img src="runs/hemera_revision_eco.png" width="160" alt="ECO cells and nets of release 1.1, highlighted over the placed cells">

| target | limit | measured, release 1.1 | source |
|---|---|---|---|
| REVISION at node 0 | reads 0x11, a write passes unserved | as specified on the patched RTL, the synthesized netlist and the ECO's netlist | bench `revision` and `ring`, sign-off `bench` and `gatesim` |
| ECO netlist against the patched RTL | equal | proved against the patched synthesis and the patched RTL | sign-off `equiv`, `rtl` |
| ECO cells added, cells moved | at most 60, none (the ECO's goals) | 18 added (19 in the database, with one diode), 0 moved, 0 removed | sign-off `frozen`, `goals` |
| ports, pins, pin order, outline, placement, clock tree | as released | unchanged | sign-off `frozen` |
| core clock, top, every mode and corner | 10 ns | setup +0.474 ns (slow), hold +0.072 ns (fast) | top sign-off (`hemera_revision`) |
| core clock, slice, every mode and corner | 10 ns | setup +0.463 ns (slow), hold +0.035 ns (fast) | slice sign-off |
| core clock, flat, both modes, slow and fast | 10 ns | setup +0.323 ns, echo stream +1.034 ns, broadcast +6.093 ns; hold +0.097 ns slow, +0.026 ns fast | `make flat-timing` |
| pulse period, 4,096 scatterers | 4,400 cycles | 4,120 cycles | bench `workload` |
| first echo after its motion word | 4,400 cycles | 4,220 cycles | bench `workload` |
| clock insertion, any flop or SRAM | 5.1 ns | 2.789 ns at the latest (slices' flops), slow corner | `make flat-clock` |
| skew inside each slice, SRAM pins included | 0.8 ns | 0.685 ns slow, 0.289 ns fast | `make flat-clock` |
| skew inside the top, SRAM pins included | 0.8 ns | 0.639 ns slow, 0.269 ns fast | `make flat-clock` |
| top port registers | 2.0 ns (plan) | load 1.860 ns, motion 1.890 ns, echo 1.782 ns, slow | `make flat-clock` |
| port skew at port registers | 0.5 ns (sign-off) | top 0.128 ns, slice 0.135 ns | sign-off `clocks` |
| clock slew | 150 ps (sign-off, typical) | top 56.5 ps, slice 83.8 ps | sign-off `clocks` |
| hold buffers | under 10% of cell area | slice 1.64%, top 3.19%, flat 1.95% | `make hold-buffers` |
| flat utilization | 52% at the start | 54.67% routed, every cell of the final databases | `make flat-utilization` |
| outline | 52% starting utilization within 1% | top 3,258.24 x 2,328.48 um (7,586,747 um²), as released | sign-off `goals` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 0 violations, 47 pairs at exactly 5.000 um | `make tm2-spacing` |
| static IR drop | 3% a rail, 1.5% a level | slice 0.046%, top 0.110% | sign-off `ir` |
| power, sustained workload | none given | top 78.54 mW with its four slices at their own run's 13.94 mW | sign-off `power` |
| DRC, LVS, antennas | clean, kit rule | clean at both levels | sign-off `drc`, `lvs`, `antenna` |
| scan chains | every chain shifts | 10 of 10 chains of the flat top | `make scan-shift` |
| no unknown control output after reset | four-state | met on the patched RTL | `make four-state-revision` |
| mutants caught, patched RTL | 26 of 30, 14 of 20 in control | 96.7% and 95% | sign-off `mutants` |
| line and branch coverage, patched RTL | 90% | 99.9% and 99.1% | sign-off `coverage` |

## Release 1.0

Release 1.0 is commit `d84b719`, signed off at both levels by one `make
release THREADS=8` on a fresh clone of it (run record Release 1.0). `make`
still builds its databases: the ECO of release 1.1 starts from them, and the
release run of 1.1 rebuilt them with the same sign-off figures. Its targets
and results are in the run record Release 1.0.

## Closed and open

Release 1.0 closed the misses of its release candidate, each with its run
record (run records Release run and Release 1.0). Release 1.1 closes nothing
of release 1.0's and leaves its open items as they were.

Open, with no check failing on them:

- The core reset is distributed by the flow's repair with a 30% margin, not
  as a planned buffered net; sign-off's slew check passes on it.
- The route-stage cap on the port registers' clock can give back only pads
  that the route stage added, so a group that is itself the latest is not
  bounded by it (design review, C8); the flat clock report measures it.
- Six mutant survivors cannot be shown at any port; the tests page gives the
  reason for each.
- The slice is 23,700 cells without buffers at three taps a cycle, against the
  plan's estimate of 15,000, so the die is about 8% larger than planned.
- The aspect refinement is within 1.5 LSB of exact trigonometry, not the 1 LSB
  that the plan's review expected.
- The strict antenna deck's one gate at 200.5 (release 1.0) stands. Run by
  hand on release 1.1's GDS, the deck was stopped by its 90-minute limit
  before its last rules, having found only that gate.
- The ECO's start is compared by fingerprint with this project's rebuild of
  release 1.0, which gave release 1.0's recorded sign-off figures; the
  release run of `d84b719` recorded no fingerprint.
- The bench's `revision` run reads the pulses of the `ring_reset` case, since
  a patch to the bench cannot add a case folder.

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
| `eco/` | release 1.1's patches of the RTL and the testbench, and the fingerprint of the database that its ECO starts from |
| `model/` | the bit-exact reference model, the case generator and the aspect error check |
| `tb/`, `tests/` | the self-checking testbench and the cases that the model writes |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage, with the settings of each level |
| `scripts/` | the floorplan check and the CI driver |
| `signoff/` | sign-off configurations; the limits files are the specification's and are not edited here |
| `runs/` | the table of runs, a record of each run that decided something, and the pictures |

## Tools

The sign-off command `signoff` is required: it is the project's sign-off and
judges every check that it names. The flow also needs Yosys with `read_slang`,
OpenROAD with OpenSTA (`sta`), KLayout's Python module (`$PYTHON_EXE`),
Icarus Verilog, Verilator 5, Python 3, Tcl, GNU make, the IHP SG13G2 kit in
`$PDK_ROOT` and the IHP platform files of OpenROAD-flow-scripts in
`$FLOW_HOME`, read in place, and GNU patch for release 1.1's sources. CI
installs make, Python 3, git, patch and Icarus when they are missing.

## Use

The test command, which CI runs:

    make ci

It runs the lock, design, bench, coverage and mutant checks of both levels
and of release 1.1 on its patched RTL and bench, the slice's flow through
placement and scan with its floorplan and chain check and their planted
faults, the top's placement, scan and check, the four-state reset simulation
of the released and the patched RTL, and `signoff run --early` on both
stitched databases. It ends with a line `N passed, N failed`, and gave
10 passed, 0 failed in 20 minutes on a fresh clone of commit `903a4d8`
with an empty HOME, while a full build ran beside it.

The full build and sign-off, outside CI (the run record Release 1.1 gives the run times):

    make signoff
    make release

`make signoff` builds the slice to GDS and signs it off, builds its views,
builds the top of release 1.0 to GDS and signs it off, runs the ECO of
release 1.1 on that database and signs it off (`signoff/hemera_revision.toml`),
each recorded run writing its figures to `runs/signoff.csv`, runs the own
checks on both releases (`make own-checks` and `make own-checks-revision`)
and writes release 1.1's hand-off views (`make handoff`, described in the
integration notes). `make release` does all that and then runs sign-off
with its release bars on all three, which compare their figures with that
record. The stages can be run one at a time:

    make synth floorplan pdn place scan cts groute droute eco final gds LEVEL=hemera_slice
    make abstract
    make gds LEVEL=hemera
    make revision-sources revision-synth revision-eco revision-gds

`THREADS` sets the thread count (default 8), and the run records were made at
8. Each stage writes its database under `build/LEVEL/STAGE/` (release 1.1
under `build/hemera_revision/`) and runs again only when the content of its
inputs or its command changes, the thread count included. `python3 model/gen_cases.py` writes the test cases again. The
scan chains and the own checks are described in the page on scan and own
checks under `doc/`.

