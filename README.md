# Potteryl-VTD

Potteryl-VTD is the vector-tracking despreader of an S-band transponder. It
correlates two antenna paths against CHANNELS tracking channels, keeps every
channel's correlator dumps in a history SRAM, forms code and carrier
discriminators, and runs one Kalman filter (two FP32 FMA lanes) over all
channels. The filter closes the loop through the channels' NCO rate words and
sends a coherent turnaround rate word and one measurement beat per channel and
epoch. The block is one flat level, `potteryl_vtd`, on IHP SG13G2 at 155 MHz,
with CHANNELS = 5 set by the size rule (10 SRAMs). It is delivered in two
revisions: the base, and the ECO revision with the covariance floor.

![Routed layout](doc/images/potteryl_vtd_routed.png)

Routed base layout from `make signoff` in a clean clone of commit ddd12fa
(north: filter banks C0, C1, C2, C3, the north pins, the table; south: the
history banks of the five channel tiles).

![Filter band](doc/images/potteryl_vtd_band.png)

Placed filter band (`make picture-band`): registers of FMA lane 0 green,
lane 1 yellow, covariance controller and register files cyan, scalar unit
red, sequencer and predict unit magenta.

## Release 1.2

**Neither revision is signed off.** The figures below come from `make
signoff` in a clean clone of commit ddd12fa and from `signoff run --release`
on both configurations in the same clone (runs/2026-12-24-signoff-1-2.rst).

| Revision | make signoff | signoff run --release | Open items |
|---|---|---|---|
| base | SIGNOFF OPEN, 29 passed | SIGNOFF FAIL, 29 passed, goals failed | throughput goal |
| ECO (covariance floor) | SIGNOFF OPEN, 30 passed | SIGNOFF FAIL, 30 passed, goals failed | the base's throughput goal |

The throughput goal is the only failing check of the sign-off command in
either revision, and the project's own checks (routed stage, floorplan and
lane placement, utilization, clocks, scan shift through all 16 chains,
four-state reset) pass on both. Release 1.2 changes the floorplan of the
filter band, not the RTL: the four covariance banks stand side by side and
each FMA lane is held under its two banks, so every lane limit passes
(specification 16.4, runs/2026-12-24-filter-band.rst). The ECO was rebuilt on
that base and adds 186 instances and moves 2; 104 of the added cells lie
in a reserve beside the write-back registers or within 50 um of one. The
hand-off views of both revisions were rebuilt at that commit. The throughput goal
stays open: the cycle model of specification 14.4 finds no schedule with two
FMA lanes and sequential updates that reaches it at 5 channels. Not run in
`make signoff`: the DRC extra rules and the density rules; on release 1.1's
layout the extra rules found no marker and the density rules failed, since
the block carries no metal or active fill (runs/2026-12-24-signoff-1-1.rst).

RTL freeze was declared at commit f3fcd9a; each later RTL change names its
reason in its commit (throughput goal, power, ECO patch). The outline is
frozen at 2,472.48 x 1,557.36 um (3.851 mm2).

The table below gives the specification's targets against the measured
results of that run, with release 1.1 in brackets where it differs.

| Target | Specification | Base | ECO revision |
|---|---|---|---|
| Cells | about 100,000 (ceiling 200,000) | 99,774 synthesized, 120,974 placed (120,023) | 186 added, 2 moved (limit 200; 185 and 4) |
| Setup, clk 6.45 ns | no negative slack at any corner | +0.386 ns slow, +2.173 ns fast (+0.452, +2.080) | +0.386 ns slow, +2.173 ns fast (+0.451, +2.079) |
| Hold | no negative slack at any corner | +0.062 ns fast, +0.195 ns slow (+0.074, +0.273) | +0.062 ns fast, +0.195 ns slow |
| Die area, aspect ratio | under 7 mm2, 1.55 to 1.65 | 3.851 mm2, 1.588 | unchanged (frozen) |
| Utilization | 62% at the start | 69.2% of the core with SRAMs (69.0%) | 69.3% |
| Static IR drop | within 3% per rail | 0.08% (0.12%) | 0.08% |
| DRC (main rules), LVS | clean | 0, clean | 0, clean |
| Equivalence | netlist equal to the RTL | pass | pass (patched RTL) |
| Clock skew (plan) | 0.20 ns | 0.135 ns slow, 0.065 ns fast (0.186, 0.074) | 0.137 ns slow, 0.065 ns fast |
| Filter throughput at 12 channels | 16,000 cycles scaled by (12/C)^3 | 1,488 cycles at 5 channels, 20,570 scaled: **open**; 11,238 cycles measured at 12 channels in the unit test | same |
| Testbench | BENCH PASS in every run | 15 of 15 items (11 runs) | 16 of 16 items (12 runs) |
| Coverage | 90% of lines and branches | 99.28%, 97.86% | 99.17%, 97.63% |
| Mutants | 26 of 30 and 14 of 20 | 96.7% and 90.0% | 96.7% and 90.0% |
| Power on the workload | (reported) | 89.7 mW (88.1 mW) | 89.7 mW |
| Lanes at the banks' pin edges | centroid 180 um, write-back 110 um, reserve 1,500 um2 | centroids 139 and 139 um, write-back registers at most 96 and 89 um, reserves 3,439 um2 free (223, 527, 418 and 1,550 um) | reserves 3,169 and 3,307 um2 free after the ECO |

Mutant survivors of the draw are answered by unbounded proofs (`make
prove-mutants`), except the predict scoreboard's landing bit, which has
neither a catching run nor a proof (runs/2026-12-24-mutants.rst). The review
items S7 to S9 are open with their effect measured in the model
(specification 6.9). Earlier releases' figures and verdicts are in
doc/release_notes.rst.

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
lock,design,bench,mutants,coverage`, the mutant proofs, the ECO patches with
the ECO configuration's lock, design and bench checks, synthesis with the structure check, the flow
through placement with the early sign-off, the floorplan and scan check and
the equivalence proof, then the clock tree and routing with the routed-stage
check and the equivalence proof of the routed netlist.

`make signoff` builds both revisions to GDS, runs the project's own checks
(`check-route`, `check-utilization`, `check-clocks`, `check-scan`,
`check-xprop`) on each (`eco-checks` for the ECO revision) and the whole
sign-off of each configuration (`signoff/potteryl_vtd.toml`,
`signoff/potteryl_vtd_eco.toml`). Further targets by stage: `synth`,
`check-structure`, `floorplan`, `place`, `def`, `early`, `check-floorplan`,
`equiv`, `cts`, `grt`, `route`, `final`, `gds`, `equiv-routed`, the ECO
stages `eco-rtl`, `eco-synth`, `eco`, `eco-equiv`, the mutant proofs
`prove-mutants`, the random-start runs `bench-random-start`, and the hand-off
views `handoff` and `handoff-eco` (GDS, LEF, netlist, SPEF and Liberty at
each corner, SDC of both modes; `check-views` reads them back). The ECO's
RTL, model and bench changes are the patches in `eco/`, which make applies
to a copy in `build/eco/src`.
The build area `build/` is a scratch folder; a stage reruns when the content
of its inputs changes.

Expected data of the testbench comes from the reference model (`model/`)
through `tests/gen_cases.py` into `tests/cases/`:

    python3 tests/gen_cases.py
