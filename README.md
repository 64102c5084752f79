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

Routed base layout of release 1.6, from the working build's layout at
commit de3f017 (north: filter banks C0,
C1, C2, C3, the north pins, the table; south: the history banks of the five
channel tiles).

![Clock tree](doc/images/potteryl_vtd_clock.png)

Routed clock nets of the release 1.6 base under the clock rule, with the
SRAM outlines (`make doc-picture-clock`, from the same layout).

![Fill](doc/images/potteryl_vtd_fill.png)

Metal2 wires and fill (hatched) in a 60 x 36 um window of the release 1.4
filled base GDS (`make doc-picture-fill`).

![Filter band](doc/images/potteryl_vtd_band.png)

Placed filter band of release 1.2 (`make picture-band`): registers of FMA
lane 0 green, lane 1 yellow, covariance controller and register files cyan,
scalar unit red, sequencer and predict unit magenta.

## Release 1.6

**No revision is signed off, and `make signoff` does not pass.** Release
1.6 repairs the RTL where requests meet the epoch strobe and the resets
(Potteryl-VTD Design Review, section 7): the channels load every word of a
broadcast or loop closure together, at the first strobe after it has ended,
a broadcast request disarms the filter at once and is never lost, a run that
overruns its epoch keeps its own discriminator values and lock counts, the
turnaround word goes only with a loop closure's words, the ECO's floor select
no longer comes from a register with a reset, and the clock crossing keeps an
error response through a core reset and answers APB_STATUS only from settled
synchronizers. Each repair has a unit test that failed on the RTL of release
1.5. The structure check now runs on the netlist of every revision.

The three revisions were laid out anew by `make -k signoff` in the working
build at commit de3f017, which ended with exit code 2: the base and ECO
sign-offs failed only on the record, since power fell from 101.7 to 98.4 mW,
and revision eco2's stage found no cut with its 0.28 ns margin. The records
were renewed from that layout and the sign-offs of the base and the ECO
revision rerun in whole on the unchanged layouts. Revision eco2's margin was
set to 0.16 ns (commit 25bb6cc), the largest at which a cut exists, and the
revision built and signed off by its own targets (`eco2-checks`, `eco2-fill`,
`eco2-signoff-run`, `eco2-fill-timing`, `eco2-check-em`). Its sign-off
fails nothing outside the pending list, but its setup with fill misses by
0.042 ns through the new cells, so `make signoff` ends with a failed own
check. The figures below come from
those runs (runs/2026-12-26-rtl-repairs.rst). The floorplan check now lists
its misses by item, so that any other failure of it, or a crash, fails.

| Revision | `signoff run` | Own checks | Open items |
|---|---|---|---|
| base | SIGNOFF OPEN, 28 passed (drc TM2.c, goals open); record passed | every own check passes or is open in signoff/pending | throughput goal; TopMetal2 density; clock skew 0.251 ns; tile row 0 at 73.0 %; RMS current of 17 clock elements |
| ECO | SIGNOFF OPEN, 29 passed (drc TM2.c, goals open); record passed | as the base | the base's items (15 clock elements) |
| eco2 | SIGNOFF OPEN, 28 passed (frozen `base_layers`, drc TM2.c, goals open); record passed | timing with fill **failed**: setup -0.042 ns at the table bank enable through the new cells; the rest as the base | the base's items; eco2 `base_layers` |

RTL freeze was declared at commit f3fcd9a; each later RTL change names its
reason in its commit (throughput goal, power, ECO patch, the repairs of
release 1.6). Revision eco2's RTL change is a patch in `eco2/` on top of the
ECO's. The outline is frozen at 2,472.48 x 1,557.36 um (3.851 mm2).

The table below gives the specification's targets against the measured
results of those runs, with release 1.5 in brackets where it differs.

| Target | Specification | Base | ECO revision | Revision eco2 |
|---|---|---|---|---|
| Cells | about 100,000 (ceiling 200,000) | 100,553 synthesized (99,774), 126,756 placed (127,503), 2,339 of them spares | 183 added, 10 removed, 4 moved (limit 200 added and moved; 171 and 0) | 10 added to the ECO revision, 0 moved (metal-only intended: open) |
| Setup, clk 6.45 ns | no negative slack at any corner | +0.275 ns slow (+0.404), +2.051 ns fast | +0.243 ns slow, +2.052 ns fast | +0.045 ns slow (through the new cells; +0.176), +2.052 ns fast |
| Hold | no negative slack at any corner | +0.050 ns fast (+0.041), +0.214 ns slow | +0.051 ns fast, +0.213 ns slow | +0.050 ns fast, +0.212 ns slow |
| Setup and hold with fill (`make fill-timing`) | no negative slack | setup +0.220 ns (+0.309), hold +0.051 ns | setup +0.111 ns (lane 1 write-back bus), hold +0.051 ns | setup **-0.042 ns** (the table bank enable, through the new cells; +0.140): **failed**, hold +0.051 ns |
| Die area, aspect ratio | under 7 mm2, 1.55 to 1.65 | 3.851 mm2, 1.588 | unchanged (frozen) | unchanged (frozen) |
| Utilization | 62% at the start; 72 % a band | 71.1% of the core with SRAMs (71.4%); tile row 0 73.0 % (74.3): **missed** | 71.2%; tile row 0 73.0 %: **missed** | 71.2%; tile row 0 73.0 %: **missed** |
| Global route overflow | none | 0 edges | 0 edges (2) | 0 edges |
| Static IR drop | within 3% per rail | 0.11% | 0.11% | 0.11% |
| DRC (main rules), LVS, with fill | clean | 0, clean | 0, clean | 0, clean |
| Density, kit's rules on the filled GDS | pass | all pass but TopMetal2 (TM2.c, the chip's layer); Metal2 37.4%, Metal3 37.0%, Metal4 36.1% | the same; Metal2 37.4%, Metal3 37.0%, Metal4 35.9% | the same; Metal2 37.4%, Metal3 37.0%, Metal4 35.7% |
| Current density (`make check-em`), against the DC limit derated to 125 C | no item over its limit | grid 0.39, average 0.14 (clock) and 0.07 (signal), RMS signal 0.96; RMS clock 1.42 at 17 items: **open** (1.56 at 30) | RMS clock 1.42 at 15 items: **open**; the rest pass | RMS clock 1.42 at 16 items: **open**; the rest pass |
| Equivalence, sign-off `equiv` and `rtl` | final netlist equal to the synthesized one and to the RTL | every point of `equiv`; `rtl` 17,294 of 17,674 register next states proved, the rest on 64 random runs of 20,000 cycles | every point; 17,296 of 17,676 | every point; 17,296 of 17,676 |
| Equivalence, own proof | routed netlist equal to the RTL | `make equiv` (placed netlist against the RTL) and `make equiv-routed` (routed against placed, register by register): both proved | not run on this release (`make eco-equiv`) | not run on this release (`make eco2-equiv`) |
| Clock skew (plan) | 0.20 ns | 0.251 ns slow (0.343): **missed**, 0.101 ns fast | same tree (frozen) | same tree (frozen) |
| Clock insertion delay | (reported) | 2.597 to 2.848 ns slow, 1.102 to 1.203 ns fast | same tree | same tree |
| SRAM clock lead | 0.05 ns over the earliest read register | at least 0.171 ns slow, 0.073 ns fast | same | same |
| Filter throughput at 12 channels | 16,000 cycles scaled by (12/C)^3 | longest run 1,712 cycles at 5 channels (every code update skipped), 23,667 scaled: **open**; 1,488 (20,570 scaled) without skips; 11,238 cycles measured at 12 channels in the unit test | same | same |
| Testbench | BENCH PASS in every run | 15 of 15 items (11 runs) | 16 of 16 items (12 runs) | 16 of 16 items (12 runs) |
| Coverage | 90% of lines and branches | 99.29%, 97.87% | 99.18%, 97.64% | 99.18%, 97.64% |
| Mutants | 26 of 30 and 14 of 20 | 93.3% and 90.0% | 93.3% and 90.0% | 93.3% and 90.0% |
| Power on the workload | (reported) | 98.4 mW (101.7), of which the clock tree 32.0 mW (35.4) | 98.4 mW, clock tree 32.0 mW | 98.4 mW, clock tree 32.0 mW |
| Spare cells | 1 to 2% of the placed cells, each kind within 200 um of every register | 2,339 (1.85%), farthest register 195.9 um from its nearest spare flop (201.0) | unchanged | unchanged |

Mutant survivors of the draw are answered by unbounded proofs (`make
prove-mutants`), except the predict scoreboard's landing bit and channel
0's broadcast hit with its valid bit inverted, which have neither a catching
run nor a proof (runs/2026-12-24-mutants.rst, runs/2026-12-26-mutants.rst).
Review item S9 is fixed in revision eco2 only; S7 and S8 are open in every
revision with their effect measured in the model (specification 6.9).
`signoff run --release`, the hand-off views and the DRC extra rules on the
filled GDS were not run on this release. Earlier releases' figures and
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
`signoff/potteryl_vtd_eco2.toml`), and after each sign-off run the timing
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
