# HEMERA-RTS

HEMERA-RTS is the ISAR rotating-target echo synthesizer of a radar imaging test
set. For each pulse it rotates up to 4,096 point scatterers by the pulse's
aspect angle, turns each into a range bin and a carrier phase, accumulates the
contributions into a 512-bin range line, convolves the line with a 64-tap
chirp and streams it to the playback DAC. It is built in IHP SG13G2 at
100 MHz as a top level with five SRAMs and four copies of a hardened
range-slice partition with three SRAMs each.

<img src="runs/hemera_routed.png" width="480" alt="Routed top, release 1.0">

## Release 1.0

Release 1.0 is commit `d84b719`. One `make release THREADS=8` on a fresh
clone of it built both levels to GDS, signed them off, ran every check of
the project's own, wrote the hand-off views and ran sign-off with its release
bars. The run record Release 1.0 gives the commands, the verdict lines and
the run times.

**The design is signed off.** `signoff run` gives SIGNOFF PASS at
`hemera_slice` and at `hemera` in the recorded runs and again with the
release bars (`--release`), and every own check passes: flat timing, flat
clock, hold buffers, flat utilization, TopMetal2 spacing, scan shift and
four-state.

## Targets and results

Every figure below comes from that run of `d84b719`: sign-off's recorded
runs of both levels (figures in `runs/signoff.csv`) and the own checks on
the same databases and on sign-off's extraction of them.

| target (the specification's) | limit | measured | source |
|---|---|---|---|
| core clock, slice, every mode and corner | 10 ns | setup +0.463 ns (slow), hold +0.035 ns (fast) | slice sign-off |
| core clock, top, every mode and corner | 10 ns | setup +0.474 ns (slow), hold +0.072 ns (fast) | top sign-off |
| core clock, flat, both modes, slow and fast | 10 ns | setup +0.323 ns, echo stream +1.035 ns, broadcast +6.093 ns; hold +0.097 ns slow, +0.026 ns fast | `make flat-timing` |
| pulse period, 4,096 scatterers | 4,400 cycles | 4,120 cycles | bench `workload`, both levels |
| first echo after its motion word | 4,400 cycles | 4,220 cycles | bench `workload`, both levels |
| clock insertion, any flop or SRAM | 5.1 ns | 2.789 ns at the latest (slices' flops), slow corner | `make flat-clock` |
| skew inside each slice, SRAM pins included | 0.8 ns | 0.685 ns slow, 0.289 ns fast | `make flat-clock` |
| skew inside the top, SRAM pins included | 0.8 ns | 0.639 ns slow, 0.269 ns fast | `make flat-clock` |
| top port registers | 2.0 ns (plan) | load 1.860 ns, motion 1.890 ns, echo 1.782 ns, slow | `make flat-clock` |
| port skew at port registers | 0.5 ns (sign-off) | top 0.128 ns, slice 0.135 ns | sign-off `clocks` |
| clock slew | 150 ps (sign-off, typical) | top 56.2 ps, slice 83.8 ps | sign-off `clocks` |
| hold buffers | under 10% of cell area | slice 1.64%, top 3.19%, flat 1.95% | `make hold-buffers` |
| flat utilization | 52% at the start | 52.0% sized; 54.67% routed, every cell of the final databases | floorplan check, `make flat-utilization` |
| outline | 52% starting utilization within 1% | top 3,258.24 x 2,328.48 um (7,586,747 um²), slice 2,090.88 x 540.54 um (1,130,204 um²), 30.24 um channels | sign-off `goals` and `size` |
| layers | slice to Metal5 with its grid on TopMetal1, top to TopMetal1 with TopMetal2 power | as built; sign-off `routing` passes at both levels | sign-off |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 0 violations, 47 pairs at exactly 5.000 um | `make tm2-spacing` |
| static IR drop | 3% a rail, 1.5% a level | slice 0.046%, top 0.110% | sign-off `ir` |
| power, sustained workload | none given | slice 13.94 mW; top 78.54 mW with its four slices at their own runs' figure, of which 22.79 mW in the top's own cells and SRAMs; flat 78.54 mW | sign-off `power` |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| antennas | kit rule | slice and top pass; the stricter deck of the sign-off guide, run once by hand on the top's checked GDS, finds one gate at a ratio of 200.5 against 200, within the 220 that the guide lets stand | sign-off `antenna` |
| scan chains | every chain shifts | 10 of 10 chains of the flat top, 2 of 2 of the slice | `make scan-shift` |
| no unknown control output after reset | four-state | met at both levels (RTL) | `make four-state` |
| mutants caught | 26 of 30, 14 of 20 in control | slice 90% and 95%, top 96.7% and 95% | sign-off `mutants` |
| line and branch coverage | 90% | slice 99.8% and 99.5%, top 99.9% and 99.1% | sign-off `coverage` |

## Closed and open

Closed in this release, each with its run record: the top's hold, slew and
capacitance misses of the second full sign-off (routed ECO in rounds, run
record Release run); `test_mode`'s slew; the scan outputs' port buffers; the
top's clock slew (sinks grouped by the rows of the bank column); the slice's
tap SRAM outputs; the port budgets of the slice, derived again from measured
arrivals (HEMERA-RTS floorplan, Measured arrivals and the budgets); the top's
skew with SRAM pins and the motion port registers' insertion (SRAM branches
aimed again after each balance, and the route-stage balance capped at the
port registers); and flat hold at the ports whose budgets count from the
mean clock arrival, which flat timing now counts from the register that the
top's sign-off and the hand-off SDC count from (run record Release 1.0).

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

## RTL freeze

The RTL is frozen at commit `9f93aff`. The last change before it registered
the accumulator's raw sums (commit `9f93aff`), for the reason given in the run
record on the read-add loop. From the freeze on, a change to `rtl/` needs a
reason from a report, a review finding or a failing test, and CI runs the
coverage check with the function checks of both levels.

## What is here

| folder | content |
|---|---|
| `doc/` | the specification, the interface description, the floorplan and the design review |
| `rtl/` | SystemVerilog RTL, one module per file: `common/`, `sram/` (SRAM wrappers), `slice/`, `top/` |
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
`$FLOW_HOME`, read in place. CI installs make, Python 3, git and Icarus when
they are missing.

## Use

The test command, which CI runs:

    make ci

It runs the lock, design, bench, coverage and mutant checks of both levels,
the slice's flow through placement and scan with its floorplan and chain
check and their planted faults, the top's placement, scan and check, the
four-state reset simulation, and `signoff run --early` on both stitched
databases. It ends with a line `N passed, N failed`, and gave 7 passed,
0 failed in 8 minutes on a fresh clone of commit `7b2581f` with an empty
HOME.

The full build and sign-off, outside CI (`make release` took 83 minutes at 8 threads in the run record Release 1.0):

    make signoff
    make release

`make signoff` builds the slice to GDS and signs it off, builds its views,
builds the top to GDS and signs it off, both runs writing their figures to
`runs/signoff.csv`, runs the own checks (`make own-checks`) and writes the
hand-off views (`make handoff`, described in the integration notes).
`make release` does all that and then runs sign-off with its release bars at
both levels, which compare their figures with that record. The stages of one
level can be run one at a time:

    make synth floorplan pdn place scan cts groute droute eco final gds LEVEL=hemera_slice
    make abstract
    make gds LEVEL=hemera

`THREADS` sets the thread count (default 8), and the run records were made at
8. Each stage writes its database under `build/LEVEL/STAGE/` and runs again
only when the content of its inputs or its command changes, the thread count
included. `python3 model/gen_cases.py` writes the test cases again. The
scan chains and the own checks are described in the page on scan and own
checks under `doc/`.

