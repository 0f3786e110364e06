# HEMERA-RTS

HEMERA-RTS is the ISAR rotating-target echo synthesizer of a radar imaging test
set. For each pulse it rotates up to 4,096 point scatterers by the pulse's
aspect angle, turns each into a range bin and a carrier phase, accumulates the
contributions into a 512-bin range line, convolves the line with a 64-tap
chirp and streams it to the playback DAC. It is built in IHP SG13G2 at
100 MHz as a top level with five SRAMs and four copies of a hardened
range-slice partition with three SRAMs each.

![Placed top level](runs/hemera_placed.png)

The design is **not signed off**. Both levels are synthesized and placed on
their designed floorplans, and the slice's clock tree is built and it is
routed with no router violation. The top's tree and routing, fill, GDS, the hand-off
views and the full sign-off run are the next work.

## Targets and results

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| core clock, slow corner | 10 ns | slice WNS -0.006 ns, top WNS +1.332 ns after placement, ideal clocks with the planned SRAM lead | placed timing record, `ce43b0b` |
| pulse period, 4,096 scatterers | 4,400 cycles | 4,120 cycles | bench `workload`, `e8fb0d0` |
| first echo after its motion word | 4,400 cycles | 4,220 cycles | bench `workload`, `e8fb0d0` |
| flat utilization | 52% | 52.0% as sized, 53.0% as placed | floorplan check, `ce43b0b` |
| outline | near 1.4:1 | 3,270.72 × 2,328.48 um, 1.405:1 | outline stage, `ce43b0b` |
| channels between partitions | 40 um | 30.24 um | floorplan check, `ce43b0b` |
| layers | slice Metal5 and TopMetal1 grid, top TopMetal1 and TopMetal2 | as set, checked on the placed databases | floorplan check, `ce43b0b` |
| TopMetal2 spacing | 5 um beside wide lines | met on the placed top | floorplan check, `ce43b0b` |
| clock insertion and skew | 5.1 ns, 0.8 ns | slice alone: 2.27 to 2.57 ns from its pin, 0.30 ns skew on `clk`; top and flat not measured | slice clock tree record |
| hold buffers | under 10% of cell area | slice: 1.03% after its tree; top not built | slice clock tree record |
| static IR drop | 3% (1.5% a level) | not measured | |
| setup and hold at both corners, both modes | no negative slack | not run (needs the routed layout) | |
| mutants caught | 26 of 30, 14 of 20 in control | slice 27/30 and 18/20, top 29/30 and 19/20 | sign-off mutants, `e8fb0d0` |
| line and branch coverage | 90% | slice 99.8% and 99.5%, top 99.9% and 99.1% | sign-off coverage, `e8fb0d0` |

The placed timing counts a 0.5 ns lead of the SRAM clock pins that the plan
asks the clock tree to build. Without it the slice's read-add-write loop is
about 0.5 ns short, so the lead must be built for the slice to close.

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
OpenROAD, Verilator 5, Python 3, GNU make, the IHP SG13G2 kit in `$PDK_ROOT`
and the IHP platform files of OpenROAD-flow-scripts in `$FLOW_HOME`, read in
place.

## Use

The test command, which CI runs:

    make ci

It runs the lock, design, bench and mutant checks of both levels, the slice's
flow through placement with its floorplan check, the top's placement and
floorplan check, and `signoff run --early` on both placed databases. It ends
with a line `N passed, N failed`, and took 12 minutes on a fresh clone of
commit `02afeda`.

The stages of one level:

    make synth LEVEL=hemera_slice
    make place LEVEL=hemera_slice
    make abstract
    make place LEVEL=hemera
    make check-floorplan LEVEL=hemera
    make cts groute droute LEVEL=hemera_slice

`THREADS` sets the thread count (default 8). Each stage writes its database
under `build/LEVEL/STAGE/` and runs again only when the content of its inputs
or its command changes. `python3 model/gen_cases.py` writes the test cases
again.

## Open

- The slice's tree needs a 1.0 ns SRAM clock lead, not the planned 0.5 ns,
  and clocks its flops 2.4 ns after its pin, not the planned 1.5 ns. Both
  depart from the plan and are open. After detailed routing, extracted in a
  scratch session, fast-corner hold misses by 0.074 ns on `echo_data` and 15
  nets break antenna rules.
- The top's tree and routing, GDS, the hand-off views, flat timing and the
  full `signoff run` at both levels are not built or run yet.
- Scan chains are not stitched. Every flop is a scan flop, and the scan ports
  are declared at both levels.
- The slice is 23,900 cells without buffers at three taps a cycle, against the
  plan's estimate of 15,000, so the die is about 8% larger than planned.
- The aspect refinement is within 1.5 LSB of exact trigonometry, not the 1 LSB
  that the plan's review expected.
