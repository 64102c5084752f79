# Potteryl-VTD

Potteryl-VTD is the vector-tracking despreader of an S-band transponder. It
correlates two antenna paths against CHANNELS tracking channels, keeps every
channel's correlator dumps in a history SRAM, forms code and carrier
discriminators, and runs one Kalman filter (two FP32 FMA lanes) over all
channels. The filter closes the loop through the channels' NCO rate words and
sends a coherent turnaround rate word and one measurement beat per channel and
epoch. The block is one flat level, `potteryl_vtd`, on IHP SG13G2 at 155 MHz,
with CHANNELS = 5 set by the size rule (10 SRAMs).

![Routed layout](doc/images/potteryl_vtd_routed.png)

Routed layout of the frozen RTL (layout of commit 8776c52; north: filter
banks C0, C1, table, C2, C3; south: the history banks of the five channel
tiles).

## Status

**Not signed off.** The whole sign-off at commit b79b3b3 gives SIGNOFF
OPEN: 28 checks pass, among them slack in both modes at every corner, DRC,
LVS, IR drop, power, equivalence, gate-level simulation, coverage and
mutants, and the throughput goal is open (listed in `signoff/pending`). The
run record is `runs/2026-12-24-signoff.rst`, and the recorded figures are in
`runs/signoff.csv`.

**RTL freeze** is declared at commit f3fcd9a. Later RTL changes need a
reason from a report, a review or a failing test. The outline is frozen at
2,472.48 x 1,557.36 um (3.851 mm2).

The table below gives the specification's targets against the measured
results, with the run and commit behind each figure.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cell count | about 100,000 (ceiling 200,000) | 98,763 synthesized, 112,859 placed | sign-off, 0c8b1eb |
| CHANNELS | 5 to 14, nearest 100,000 cells | 5 (98,072 cells; 6 gives 108,450) | runs/2026-12-23-size.rst, 7137eb1 |
| Setup, clk 6.45 ns, pclk 25 ns | no negative slack at any corner | +0.330 ns slow, +2.039 ns fast | sign-off, 0c8b1eb |
| Hold | no negative slack at any corner | +0.191 ns slow, +0.048 ns fast | sign-off, 0c8b1eb |
| Placed setup before repair | WNS no worse than -0.32 ns | +0.348 ns | placement, f3fcd9a |
| Die area | under 7 mm2 | 3.851 mm2 | sign-off, 0c8b1eb |
| Aspect ratio | 1.55 to 1.65 | 1.588 | sign-off, 0c8b1eb |
| Utilization | start at 62% of the area left after SRAMs and halos | 63.3% placed, 65.9% final | floorplan check, f3fcd9a and 21bc49d |
| Static IR drop | within 3% per rail | 0.13% | sign-off, 0c8b1eb |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | sign-off, 0c8b1eb |
| DRC, LVS | clean | 0 markers (main rules), LVS clean | sign-off, 0c8b1eb |
| Clock skew (plan) | 0.20 ns | 0.285 ns: **open** | sign-off, 0c8b1eb |
| Filter throughput at 12 channels | 16,000 cycles, scaled by (12/C)^3 | 2,357 cycles at 5 channels, 32,583 scaled: **open** | bench workload, 0c8b1eb |
| Testbench | BENCH PASS in every run | 8 of 8 runs | sign-off, 0c8b1eb |
| Coverage | 90% of lines and branches | 99.4% lines, 98.2% branches | sign-off, 0c8b1eb |
| Mutants | 26 of 30 and 14 of 20 | 86.7% and 95.0% | sign-off, 0c8b1eb |
| Power on the workload | (reported) | 129.2 mW | sign-off, 0c8b1eb |

Open items stand in `signoff/pending` with their figures and reasons. The
throughput goal is missed because the size rule sets CHANNELS to 5, where
each scalar update's fixed cost no longer shrinks with the cube of the
channel count (design review R8). The clock skew misses the plan's own
target, not a locked limit. Open cases of the design review, and weaknesses
found since, are listed in `doc/design_review.rst`. Four mutants survive
the sign-off's draw (27 of 30 and 19 of 20 caught): one (a clock gate's test
enable under test_mode alone) is caught only by the control unit test, one
is proved equivalent by a formal check, one by a bounded check of depth 100
with an argument, and one (a predict scoreboard bit) rests on simulation
and an argument only. The reset runs pass on the RTL from random register
values and from all ones with assertions compiled in, as they do on the
netlists in the sign-off. Not yet made: the covariance-floor ECO and its
sign-off, and the hand-off release.

## Documents

- `doc/specification.rst`: the block specification (function, arithmetic,
  memories, schedule, timing plan, floorplan, clocking, test, ECO provision).
- `doc/interface.rst`: ports, registers, memory window, resets and the
  outcome wherever requests meet.
- `doc/integration.rst`: integration notes, the RF interface block's
  interface list and pin order, hand-off views, software start-up.
- `doc/design_review.rst`: the review table with each case's cover and status.
- `runs/`: the run table and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and which one runs each step.

## Build and test

The tools needed are the sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts with the
IHP SG13G2 platform, Verilator, KLayout and Python 3 with NumPy and pytest.

The test command, which CI runs on every landing:

    bash .ci/run

It runs the model tests, the unit tests, every bench run in the four-state
simulator, the reset runs from random register values
(`make bench-random-start`), `signoff run signoff/potteryl_vtd.toml --only
lock,design,bench,mutants,coverage`, synthesis with the structure check, the flow
through placement with the early sign-off, the floorplan and scan check and
the equivalence proof, then the clock tree and routing with the routed-stage
check and the equivalence proof of the routed netlist.

`make signoff` builds everything to GDS, runs the project's own checks
(`check-route`, `check-utilization`, `check-clocks`, `check-scan`,
`check-xprop`) and the whole sign-off. Further targets by stage: `synth`,
`check-structure`, `floorplan`, `place`, `def`, `early`, `check-floorplan`,
`equiv`, `cts`, `grt`, `route`, `final`, `gds`, `equiv-routed`, and the
hand-off views `handoff` (`lef`, `lib` per corner, `netlist`, `spef`, `sdc`).
The build area `build/` is a scratch folder; a stage reruns when the content
of its inputs changes.

Expected data of the testbench comes from the reference model (`model/`)
through `tests/gen_cases.py` into `tests/cases/`:

    python3 tests/gen_cases.py
