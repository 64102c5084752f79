# Potteryl-VTD

Potteryl-VTD is the vector-tracking despreader of an S-band transponder. It
correlates two antenna paths against CHANNELS tracking channels, keeps every
channel's correlator dumps in a history SRAM, forms code and carrier
discriminators, and runs one Kalman filter (two FP32 FMA lanes) over all
channels. The filter closes the loop through the channels' NCO rate words and
sends a coherent turnaround rate word and one measurement beat per channel and
epoch. The block is one flat level, `potteryl_vtd`, on IHP SG13G2 at 155 MHz,
with CHANNELS = 5 set by the size rule (10 SRAMs).

![Placed layout](doc/images/potteryl_vtd_placed.png)

Placed layout at commit f3fcd9a (north: filter banks C0, C1, table, C2, C3;
south: history banks of the five channel tiles).

## Status

The RTL, the reference model, the testbench and the flow through placement
are complete at full size. The design is **not signed off**: it has not been
routed in CI, and no whole sign-off run has been made. The table below gives
the specification's targets against what has been measured, with the run and
commit behind each figure.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cell count | about 100,000 (ceiling 200,000) | 98,773 cells, 17,528 registers | synthesis, f3fcd9a |
| CHANNELS | 5 to 14, nearest 100,000 cells | 5 (98,072 cells; 6 gives 108,450) | runs/2026-12-23-size.rst, 7137eb1 |
| Setup at slow corner, after placement | WNS no worse than -0.32 ns | +0.348 ns, TNS 0 | placement, f3fcd9a |
| Hold after placement, before the tree | met after repair | -0.508 ns at SRAM data pins (repair after the tree) | placement, f3fcd9a |
| Die area | under 7 mm2 | 3.851 mm2 (2,472.5 x 1,557.4 um) | floorplan, f3fcd9a |
| Aspect ratio | 1.55 to 1.65 | 1.588 | floorplan, f3fcd9a |
| Utilization | 62% of the area left after SRAMs and halos | 63.3% placed (tile rows 63.7% and 63.5%, filter band 63.1%) | floorplan check, f3fcd9a |
| Filter throughput at 12 channels | 16,000 cycles, scaled by (12/C)^3 | 2,357 cycles at 5 channels, 32,583 scaled: **missed** | bench workload, f3fcd9a |
| Testbench | BENCH PASS in every run | 8 of 8 runs pass | signoff --only lock,design,bench, f3fcd9a |
| Coverage | 90% of lines and branches | passes | signoff --only coverage, f3fcd9a |
| Routing, DRC, LVS, IR drop, power | limits file | not run | |

Open items, with their reasons, stand in `signoff/pending`. The throughput
goal is missed because the size rule sets CHANNELS to 5, where each scalar
update's fixed cost no longer shrinks with the cube of the channel count
(design review R8). The open cases of the design review are listed in
`doc/design_review.rst`.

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

It runs the model tests, the unit tests, `signoff run signoff/potteryl_vtd.toml
--only lock,design,bench,mutants`, synthesis with the structure check, the
flow through placement, the early sign-off on the placed DEF, the floorplan
and scan check, and the equivalence proof of the placed netlist against the
RTL.

Make targets by stage: `synth`, `check-structure`, `floorplan`, `place`,
`def`, `early`, `check-floorplan`, `equiv`, `picture`, `doc-picture`. The
build area `build/` is a scratch folder; a stage reruns when the content of
its inputs changes.

Expected data of the testbench comes from the reference model (`model/`)
through `tests/gen_cases.py` into `tests/cases/`:

    python3 tests/gen_cases.py
