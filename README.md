# Potteryl-VTD

Potteryl-VTD is the vector-tracking despreader of an S-band transponder. It
correlates two antenna paths against CHANNELS tracking channels, keeps every
channel's correlator dumps in a history SRAM, forms code and carrier
discriminators, and runs one Kalman filter (two FP32 FMA lanes) over all
channels. The filter closes the loop through the channels' NCO rate words and
sends a coherent turnaround rate word and one measurement beat per channel and
epoch. The block is one flat level, `potteryl_vtd`, on IHP SG13G2 at 155 MHz,
with CHANNELS = 5 set by the size rule (10 SRAMs). It is delivered in three
revisions: the base, the ECO revision with the covariance floor, and
revision eco2, the ECO revision with the code step formed without the
oscillator offset (review item S9).

![Routed layout](doc/images/potteryl_vtd_routed.png)

Routed base layout of releases 1.6 to 1.8, from the working build's layout at
commit de3f017 (north: filter banks C0,
C1, C2, C3, the north pins, the table; south: the history banks of the five
channel tiles).

![Clock tree](doc/images/potteryl_vtd_clock.png)

Routed clock nets of the base of releases 1.6 to 1.8 under the clock rule, with the
SRAM outlines (`make doc-picture-clock`, from the same layout).

![Fill](doc/images/potteryl_vtd_fill.png)

Metal2 wires and fill (hatched) in a 60 x 36 um window of the release 1.8
filled base GDS (`make doc-picture-fill`).

![Filter band](doc/images/potteryl_vtd_band.png)

Placed filter band of release 1.2 (`make picture-band`): registers of FMA
lane 0 green, lane 1 yellow, covariance controller and register files cyan,
scalar unit red, sequencer and predict unit magenta.

## Release 1.8

**No revision is signed off.** Release 1.8 mends the metal fill, whose cut
pieces broke the kit's fill width and fill space rules (MFil.a1, MFil.b) on
every revision of release 1.7. A fill square that a wire cuts into a piece
with a step, a notch or a corner too close to another is now filled with
rectangles alone. The sign-off configurations now run the kit's extra DRC
rules, which hold the fill rules and which the main rules leave out. The
RTL, the layout flow and both ECO stages are unchanged, and only each
revision's fill is drawn again (runs/2026-12-27-fill-rules.rst).

The figures below come from the working build, rebuilt from an empty build
folder with the inputs of commit 87a8e99: the layouts, the fill, the own
checks of `make signoff` and the ECO revisions' equivalence proofs. The
base's own equivalence proofs are those of CI on the same commit. The base
had a whole `signoff run`. The ECO revisions had `signoff run --only
drc,lvs`, which reads the filled GDS, and `--only parasitics,slack,power,ir`
for their timing with fill and current density. Their other sign-off checks
read only the routed database and netlists, which are those of release 1.7
(same flow and stages; setup and hold slack and power equal the record of
release 1.7, runs/signoff.csv, in every digit printed), and were not run
again. The metal-only edit on spare cells (`make eco2 ECO2_CELLS=spares`)
stays in the tree outside the build and CI; it last built a layout at commit
61c7257, and finds no cut on this layout.

| Revision | `signoff run` | Own checks | Open items |
|---|---|---|---|
| base | SIGNOFF OPEN, 28 passed (drc TM2.c, goals open), extra DRC rules included; record passed | every own check passes or is open in signoff/pending | throughput goal; TopMetal2 density; clock skew 0.251 ns; tile row 0 at 73.0 %; RMS current of 17 clock elements |
| ECO | `--only drc,lvs`: drc open on TM2.c alone, extra rules included; lvs passed (other checks as release 1.7: goals open) | as the base; `eco-equiv` proved | the base's items (15 clock elements) |
| eco2 | `--only drc,lvs`: drc open on TM2.c alone, extra rules included; lvs passed (other checks as release 1.7: frozen `base_layers` and goals open) | as the base; the cut keeps 0.19 ns of the 0.28 ns derived (`eco2_cut_margin`, open) | the base's items; eco2 `base_layers`; cut margin |

RTL freeze was declared at commit f3fcd9a; each later RTL change names its
reason in its commit (throughput goal, power, ECO patch, the repairs of
release 1.6). Revision eco2's RTL change is a patch in `eco2/` on top of the
ECO's. The outline is frozen at 2,472.48 x 1,557.36 um (3.851 mm2).

The table below gives the specification's targets against the measured
results of those runs, with release 1.7 in brackets where it differs. For
the ECO revisions, the rows of checks that were not run again (cells,
equivalence by the sign-off, testbench, coverage, mutants) give release
1.7's figures on the same layouts.

| Target | Specification | Base | ECO revision | Revision eco2 |
|---|---|---|---|---|
| Cells | about 100,000 (ceiling 200,000) | 100,553 synthesized, 126,756 placed, 2,339 of them spares | 183 added, 10 removed, 4 moved (limit 200 added and moved) | 16 added to the ECO revision, 0 moved (metal-only intended: open) |
| Setup, clk 6.45 ns | no negative slack at any corner | +0.275 ns slow, +2.051 ns fast | +0.243 ns slow, +2.052 ns fast | +0.236 ns slow (through the new cells), +2.052 ns fast |
| Hold | no negative slack at any corner | +0.050 ns fast, +0.214 ns slow | +0.051 ns fast, +0.213 ns slow | +0.050 ns fast, +0.212 ns slow |
| Setup and hold with fill (`make fill-timing`) | no negative slack | setup +0.220 ns, hold +0.051 ns | setup +0.112 ns (lane 1 write-back bus; +0.111), hold +0.051 ns | setup +0.109 ns (lane 1 write-back bus), +0.201 ns through the new cells (+0.200), hold +0.051 ns |
| Die area, aspect ratio | under 7 mm2, 1.55 to 1.65 | 3.851 mm2, 1.588 | unchanged (frozen) | unchanged (frozen) |
| Utilization | 62% at the start; 72 % a band | 71.1% of the core with SRAMs; tile row 0 73.0 %: **missed** | 71.2%; tile row 0 73.0 %: **missed** | 71.2%; tile row 0 73.0 %: **missed** |
| Global route overflow | none | 0 edges | 0 edges | 0 edges |
| Static IR drop | within 3% per rail | 0.11% | 0.11% | 0.11% |
| DRC, the kit's main and extra rules, and LVS, on the filled GDS | clean | no marker, clean (fill width and space broken in release 1.7, whose sign-off ran the main rules alone) | no marker, clean | no marker, clean |
| Density, kit's rules on the filled GDS | pass | all pass but TopMetal2 (TM2.c, the chip's layer); Metal2 37.2% (37.4%), Metal3 36.9% (37.0%), Metal4 36.1% | the same; Metal2 37.2% (37.4%), Metal3 36.9% (37.0%), Metal4 35.9% | the same; Metal2 37.2% (37.4%), Metal3 36.9% (37.0%), Metal4 35.8% |
| Current density (`make check-em`), against the DC limit derated to 125 C | no item over its limit | grid 0.39, average 0.14 (clock) and 0.07 (signal), RMS signal 0.96; RMS clock 1.42 at 17 items: **open** | RMS clock 1.42 at 15 items: **open**; the rest pass | RMS clock 1.42 at 16 items: **open**; the rest pass |
| Equivalence, sign-off `equiv` and `rtl` | final netlist equal to the synthesized one and to the RTL | every point of `equiv`; `rtl` 17,294 of 17,674 register next states proved, the rest on 64 random runs of 20,000 cycles | every point; 17,296 of 17,676 | every point; 17,296 of 17,676 |
| Equivalence, own proof | routed netlist equal to the RTL | `make equiv` (placed netlist against the RTL) and `make equiv-routed` (routed against placed, register by register): both proved | `make eco-equiv`: synthesized netlist against the RTL, routed against synthesized netlist register by register: both proved | `make eco2-equiv`: as the ECO revision, both proved |
| Clock skew (plan) | 0.20 ns | 0.251 ns slow: **missed**, 0.101 ns fast | same tree (frozen) | same tree (frozen) |
| Clock insertion delay | (reported) | 2.597 to 2.848 ns slow, 1.102 to 1.203 ns fast | same tree | same tree |
| SRAM clock lead | 0.05 ns over the earliest read register | at least 0.171 ns slow, 0.073 ns fast | same | same |
| Filter throughput at 12 channels | 16,000 cycles scaled by (12/C)^3 | longest run 1,712 cycles at 5 channels (every code update skipped), 23,667 scaled: **open**; 1,488 (20,570 scaled) without skips; 11,238 cycles measured at 12 channels in the unit test | same | same |
| Testbench | BENCH PASS in every run | 15 of 15 items (11 runs) | 16 of 16 items (12 runs) | 16 of 16 items (12 runs) |
| Coverage | 90% of lines and branches | 99.29%, 97.87% | 99.18%, 97.64% | 99.18%, 97.64% |
| Mutants | 26 of 30 and 14 of 20 | 93.3% and 90.0% | 93.3% and 90.0% | 93.3% and 90.0% |
| Power on the workload | (reported) | 98.4 mW, of which the clock tree 32.0 mW | 98.4 mW, clock tree 32.0 mW | 98.4 mW, clock tree 32.0 mW |
| Spare cells | 1 to 2% of the placed cells, each kind within 200 um of every register | 2,339 (1.85%), farthest register 195.9 um from its nearest spare flop | unchanged | unchanged |

Mutant survivors of the draw are answered by unbounded proofs (`make
prove-mutants`), except the predict scoreboard's landing bit and channel
0's broadcast hit with its valid bit inverted, which have neither a catching
run nor a proof (runs/2026-12-24-mutants.rst, runs/2026-12-26-mutants.rst).
Review item S9 is fixed in revision eco2 only; S7 and S8 are open in every
revision with their effect measured in the model (specification 6.9).
`signoff run --release` and the hand-off views were not run on this
release. Earlier releases' figures and
verdicts are in doc/release_notes.rst.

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
IHP SG13G2 platform, Verilator, KLayout and Python 3. The Python packages
that make imports are listed in `requirements.txt` (NumPy, networkx and
KLayout's Python module);
make checks them before any stage and stops with the missing names. The
model's tests also need pytest. Install them with

    python3 -m pip install -r requirements.txt pytest

or, for a Python that must stay untouched, into a virtual environment
(`python3 -m venv VENV`, then `VENV/bin/pip install -r requirements.txt
pytest`, with `VENV/bin` first on PATH).

The test command, which CI runs on every landing:

    bash .ci/run

It runs the model tests, the unit tests, every bench run in the four-state
simulator, the reset runs from random register values
(`make bench-random-start`), `signoff run signoff/potteryl_vtd.toml --only
lock,design,bench,mutants,coverage`, the mutant proofs, the ECO and eco2
patches with the lane bench of core resets around floored write-backs
(`eco-floor-reset`, `eco2-floor-reset`) and their configurations' lock,
design and bench checks, synthesis with the structure check, the flow
through placement with the early
sign-off, the floorplan and scan check and the equivalence proof, then the
clock tree and routing with the routed-stage check and the proof of the
routed netlist against the placed one, which with the proof of the placed
netlist against the RTL covers the routed netlist.

`make signoff` builds all three revisions to the filled GDS, runs the
project's own checks (`check-structure`, `check-route`, `check-utilization`,
`check-clocks`, `check-scan`, `check-xprop`) on each (`eco-checks` and `eco2-checks` for the
later revisions, which begin with the structure check of their synthesized
netlists), the whole sign-off of each configuration
(`signoff/potteryl_vtd.toml`, `signoff/potteryl_vtd_eco.toml`,
`signoff/potteryl_vtd_eco2.toml`), the later revisions' own equivalence
proofs (`eco-equiv`, `eco2-equiv`), and after each sign-off run the timing
with fill (`fill-timing`, `eco-fill-timing`, `eco2-fill-timing`) and then the
current density check (`check-em`, `eco-check-em`, `eco2-check-em`), which
reads the extraction with fill. Further targets by stage: `synth`,
`check-structure`, `floorplan`, `place`, `def`, `early`, `check-floorplan`,
`equiv`, `cts`, `grt`, `route`, `final`, `gds`, `fill`, `equiv-routed`, the ECO
stages `eco-rtl`, `eco-synth`, `eco`, `eco-fill`, `eco-equiv`, the eco2 stages
`eco2-rtl`, `eco2-synth`, `eco2`, `eco2-fill`, `eco2-equiv`, the mutant proofs
`prove-mutants`, the random-start runs `bench-random-start`, and the hand-off
views `handoff`, `handoff-eco` and `handoff-eco2` (GDS, LEF, netlist, SPEF
and Liberty at each corner, SDC of both modes; `check-views` reads them back
and compares every arc with the routed block's own timing). The RTL, model
and bench changes of the later revisions are the patches in `eco/` and
`eco2/`, which make applies to copies in `build/eco/src` and
`build/eco2/src`.
The build area `build/` is a scratch folder; a stage reruns when the content
of its inputs changes.

Expected data of the testbench comes from the reference model (`model/`)
through `tests/gen_cases.py` into `tests/cases/`:

    python3 tests/gen_cases.py
