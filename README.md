# HEMERA-RTS

HEMERA-RTS is the ISAR rotating-target echo synthesizer of a radar imaging test
set. For each pulse it rotates up to 4,096 point scatterers by the pulse's
aspect angle, turns each into a range bin and a carrier phase, accumulates the
contributions into a 512-bin range line, convolves the line with a 64-tap
chirp and streams it to the playback DAC. It is built in IHP SG13G2 at
100 MHz as a top level with five SRAMs and four copies of a hardened
range-slice partition with three SRAMs each.

![Routed slice](runs/hemera_slice_routed.png)

The design is **not signed off**. Both levels are taken through scan
stitching, clock trees, routing, an ECO stage, fill and GDS by the project's
own flow, and both have had a full `signoff run`. The figures below and the
open items at the end of this page say what passed and what did not. The RTL
is frozen at commit `9f93aff` (see RTL freeze).

## Targets and results

Slice figures come from the slice's full sign-off run (`signoff run
signoff/hemera_slice.toml --record`) on the databases described in the run
record on the slice's first pass to GDS, and top figures from the top's full
run on its first pass (run record on the top's tree and routing). The flat
figures come from the own scripts on the extracted views of those two runs.
Commit `66dbc4a` holds the flow of both runs, except as those records say.

| target (the specification's) | limit | measured | source |
|---|---|---|---|
| core clock, slow corner, slice | 10 ns | setup +0.399 ns, hold +0.044 ns, all corners and modes | slice sign-off |
| core clock, top | 10 ns | setup -0.441 ns (12 endpoints), output -0.303 ns (4), hold -0.116 ns (9) | top sign-off |
| core clock, flat | 10 ns | func setup -0.732 ns slow, hold -0.249 ns slow and -0.177 ns fast; broadcast met (+0.176 ns hold at fast); echo stream setup -0.488 ns | flat timing |
| pulse period, 4,096 scatterers | 4,400 cycles | 4,120 cycles | bench `workload`, both levels |
| first echo after its motion word | 4,400 cycles | 4,220 cycles | bench `workload`, both levels |
| clock insertion, any flop or SRAM | 5.1 ns | 3.79 ns at the latest (slice 3's flops), slow corner | flat clock report |
| skew inside each slice, SRAM pins included | 0.8 ns | 0.648 ns slow, 0.273 ns fast | flat clock report |
| skew inside the top, SRAM pins included | 0.8 ns | **2.268 ns slow, 0.931 ns fast (missed)** | flat clock report |
| top port registers | 2.0 ns (plan) | **load 2.08, motion 2.15, echo 2.55 ns at slow (missed)** | flat clock report |
| hold buffers | under 10% of cell area | slice 1.62%, flat 3.54%, **top alone 10.53% (missed)** | `make hold-buffers` |
| flat utilization | 52% at the start | 52.0% sized, 55.0% routed (every cell of the final databases) | floorplan check, `make flat-utilization` |
| outline | near 1.4:1, channels at most 40 um | 3,270.72 x 2,328.48 um (1.405:1), 30.24 um channels | floorplan check |
| layers | slice to Metal5 with its grid on TopMetal1, top to TopMetal1 with TopMetal2 power | as built; sign-off `routing` passes at both levels | sign-off |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 0 violations, 47 pairs at exactly 5.000 um | `make tm2-spacing` |
| static IR drop | 3% a rail, 1.5% a level | slice 0.045%, top 0.10% (VDD worst) | sign-off `ir` |
| DRC and LVS | clean | clean at both levels (main and extra rules at the top) | sign-off `drc`, `lvs` |
| antennas | kit rule | slice and top pass | sign-off `antenna` |
| scan chains | every chain shifts | 10 of 10 chains of the flat top, 2 of 2 of the slice | `make scan-shift` |
| no unknown control output after reset | four-state | met at both levels (RTL) | `make four-state` |
| mutants caught | 26 of 30, 14 of 20 in control | slice 90% and 90%, top 96.7% and 95.0% | sign-off `mutants` |
| line and branch coverage | 90% | slice 99.8% and 99.5%, top 99.9% and 99.1% | sign-off `coverage` |

The slice's full run failed only `electrical`: six outputs of the tap SRAM
drive up to 77 fF against its 64 fF limit. The top's run failed the items in
the list of open items below. Every miss has a row in `signoff/pending`.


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
databases. It ends with a line `N passed, N failed`, and took 15 minutes
on a fresh clone of commit `2d78911`.

The full build and sign-off, hours long and outside CI:

    make signoff

It builds the slice to GDS and signs it off, builds its views, builds the top
to GDS and signs it off, and runs the own checks (`make own-checks`). The
stages of one level can be run one at a time:

    make synth floorplan pdn place scan cts groute droute eco final gds LEVEL=hemera_slice
    make abstract
    make gds LEVEL=hemera

`THREADS` sets the thread count (default 8), and the run records were made at
8. Each stage writes its database under `build/LEVEL/STAGE/` and runs again
only when the content of its inputs or its command changes, the thread count
included. `python3 model/gen_cases.py` writes the test cases again. The
scan chains and the own checks are described in the page on scan and own
checks under `doc/`.

## Open

- The top misses its timing on the first pass: setup -0.441 ns at 12
  endpoints, echo outputs -0.303 ns, and hold up to -0.116 ns at 9 endpoints
  in sign-off; flat, func setup -0.732 ns and hold -0.249 ns. Its clock
  tree reached the registers at 1.43 to 3.70 ns after extraction against
  1.8 ns mean in the clock stage's estimate, so the top's skew with the SRAM
  pins is 2.27 ns, its port registers are over the plan's 2.0 ns, and its
  hold cells are 10.5% of its own cell area. The tree's estimate on Metal5
  and its routing do not agree yet, and that is the next work.
- The top also misses capacitance on the broadcast copies into the slices
  (433 fF against 300 fF), slew on the core reset into the echo strip, the
  fanout of its `ring_clk` root (32), and the clock slew of two pins at the
  typical corner. One crossing entry matches nothing since the ECO buffered
  the scan outputs.
- The slice misses only `electrical`: six tap SRAM outputs drive up to 77 fF
  against 64 fF. The ECO stage now buffers every tap output, but that was
  not run through sign-off in time.
- The slice's final database was routed by the routing stages before global
  routing repaired slew and capacitance and detailed routing repaired
  antennas in its own session (commit `89b579f`), and repaired by the ECO
  stage of `66dbc4a` without the tap output buffers. `make signoff` on the
  current commit rebuilds it with the later stages, which has not been run.
- Every miss above has a row in `signoff/pending`.
- The slice is 23,700 cells without buffers at three taps a cycle, against the
  plan's estimate of 15,000, so the die is about 8% larger than planned.
- The aspect refinement is within 1.5 LSB of exact trigonometry, not the 1 LSB
  that the plan's review expected.
