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

Routed base layout of release 1.5, from the layout of the clean clone of
commit 60bfb98, identical to the working build's (north: filter banks C0,
C1, C2, C3, the north pins, the table; south: the history banks of the five
channel tiles).

![Clock tree](doc/images/potteryl_vtd_clock.png)

Routed clock nets of the release 1.5 base under the clock rule, with the
SRAM outlines (`make doc-picture-clock`, from the layout of the clean clone
of commit 60bfb98, identical to the working build's).

![Fill](doc/images/potteryl_vtd_fill.png)

Metal2 wires and fill (hatched) in a 60 x 36 um window of the release 1.4
filled base GDS (`make doc-picture-fill`).

![Filter band](doc/images/potteryl_vtd_band.png)

Placed filter band of release 1.2 (`make picture-band`): registers of FMA
lane 0 green, lane 1 yellow, covariance controller and register files cyan,
scalar unit red, sequencer and predict unit magenta.

## Release 1.5

**No revision is signed off, and `make signoff` does not pass.** Release
1.5 rebuilds the clock tree for current density (specification 17.5): tree
buffers up to `sg13g2_buf_8` at 3 % of their load limit, drivers split above
0.25 mA, a non-default rule `CLOCK_EM` (0.40 um wide, 0.42 um spacing,
two-cut vias) on every clock net and on 242 fast signal nets, second cuts
added after routing where the router's rule check allows, and weak nets
split again after routing. The current density check now judges each
element at its share of the net's charge, with loads that count the fill
(specification 16.9). The figures below come from `make -k signoff` in a
clean clone of commit 60bfb98, run alone with an empty home and a Python
holding only `requirements.txt` and pytest; it ended after 6,949 s with exit code 2 on the own checks named below (runs/2026-12-26-clock-current-density.rst).

| Revision | `signoff run` in make signoff | Own checks that failed | Open items |
|---|---|---|---|
| base | SIGNOFF OPEN, 28 passed (drc TM2.c, goals open) | clock skew 0.343 ns against 0.20 ns (slow corner); floorplan: tile row 0 at 74.3 % against 72 %, one register 201.0 um from a spare flop against 200 um | throughput goal; TopMetal2 density; RMS current of 30 clock elements |
| ECO | SIGNOFF OPEN, 29 passed (drc TM2.c, goals open) | the base's three; global route overflow on 2 gcell edges | the base's items |
| eco2 | SIGNOFF OPEN, 28 passed (frozen base_layers, drc TM2.c, goals open) | the base's three | the base's items; eco2 `base_layers` |

The clock rule, the second cuts and the splits took the worst clock RMS
ratio from 4.40 to 1.56 and its items from 729 to 30 in the base, and the
signal group passes (0.96). What is left are drivers whose output via kept
one cut, or whose first wire kept the layer's width, and whose current
stayed above that element's limit. The drivers split after the tree's
balance cost its skew target at the slow corner (0.343 ns, 0.155 ns fast);
the sign-off's setup and hold pass with it. The larger tree added 1.4
points of utilization (71.4 %), over the plan's 72 % in tile row 0, and one
register now lies 1 um beyond the spare cells' 200 um reach. Clock power rose
from 23.6 mW to 35.4 mW (101.7 mW in all, from 89.3 mW). The ECO revision's
incremental global route leaves 2 gcell edges over capacity. These misses
are now listed in signoff/pending, after the release run. `signoff run
--release` was not run on this release, nor the hand-off views, nor the
DRC extra rules on the filled GDS (see the release notes).

RTL freeze was declared at commit f3fcd9a; each later RTL change names its
reason in its commit (throughput goal, power, ECO patch). Revision eco2's
RTL change is a patch in `eco2/` on top of the ECO's. The outline is frozen
at 2,472.48 x 1,557.36 um (3.851 mm2).

The table below gives the specification's targets against the measured
results of that run, with release 1.4 in brackets where it differs.

| Target | Specification | Base | ECO revision | Revision eco2 |
|---|---|---|---|---|
| Cells | about 100,000 (ceiling 200,000) | 99,774 synthesized, 127,503 placed (124,486), 2,325 of them spares | 171 added, 0 moved (limit 200; 177 and 0) | 10 added to the ECO revision, 0 moved (metal-only intended: open) |
| Setup, clk 6.45 ns | no negative slack at any corner | +0.404 ns slow (+0.378), +2.058 ns fast | +0.404 ns slow, +2.058 ns fast | +0.176 ns slow (through the new cells; +0.085), +2.058 ns fast |
| Hold | no negative slack at any corner | +0.041 ns fast (+0.039), +0.219 ns slow | +0.041 ns fast, +0.219 ns slow | +0.041 ns fast, +0.219 ns slow |
| Setup and hold with fill (`make fill-timing`) | no negative slack | setup +0.309 ns, hold +0.034 ns | setup +0.309 ns, hold +0.034 ns | setup +0.140 ns (decode path; +0.014), hold +0.034 ns |
| Die area, aspect ratio | under 7 mm2, 1.55 to 1.65 | 3.851 mm2, 1.588 | unchanged (frozen) | unchanged (frozen) |
| Utilization | 62% at the start; 72 % a band | 71.4% of the core with SRAMs (70.0%); tile row 0 74.3 %: **missed** | 71.4%; tile row 0 74.3 %: **missed** | 71.4%; tile row 0 74.3 %: **missed** |
| Global route overflow | none | 0 edges | 2 edges: **missed** | 0 edges |
| Static IR drop | within 3% per rail | 0.11% | 0.11% | 0.11% |
| DRC (main rules), LVS, with fill | clean | 0, clean | 0, clean | 0, clean |
| Density, kit's rules on the filled GDS | pass | all pass but TopMetal2 (TM2.c, the chip's layer); Metal2 37.4%, Metal3 37.1%, Metal4 36.3% | the same; Metal2 37.3%, Metal3 37.1%, Metal4 36.3% | the same; Metal2 37.3%, Metal3 37.1%, Metal4 35.9% |
| Current density (`make check-em`), against the DC limit derated to 125 C | no item over its limit | grid 0.44, average 0.15 (clock) and 0.08 (signal), RMS signal 0.96; RMS clock 1.56 at 30 items: **open** (4.40 at 729) | RMS clock 1.56 at 29 items: **open**; the rest pass | RMS clock 1.56 at 28 items: **open**; the rest pass |
| Clock skew (plan) | 0.20 ns | 0.343 ns slow: **missed**, 0.155 ns fast (0.133, 0.066) | same tree (frozen) | same tree (frozen) |
| Clock insertion delay | (reported) | 2.273 to 2.615 ns slow, 0.954 to 1.109 ns fast (1.803 to 1.937, 0.784 to 0.850) | same tree | same tree |
| SRAM clock lead | 0.05 ns over the earliest read register | at least 0.224 ns slow, 0.089 ns fast | same | same |
| Filter throughput at 12 channels | 16,000 cycles scaled by (12/C)^3 | longest run 1,712 cycles at 5 channels (every code update skipped), 23,667 scaled: **open**; 1,488 (20,570 scaled) without skips; 11,238 cycles measured at 12 channels in the unit test | same | same |
| Testbench | BENCH PASS in every run | 15 of 15 items (11 runs) | 16 of 16 items (12 runs) | 16 of 16 items (12 runs) |
| Power on the workload | (reported) | 101.7 mW (89.3), of which the clock tree 35.4 mW (23.6) | 101.7 mW, clock tree 35.4 mW | 101.7 mW, clock tree 35.4 mW |
| Spare cells | 1 to 2% of the placed cells, each kind within 200 um of every register | 2,325 (1.82%), farthest register 201.0 um from its nearest spare flop: **missed** by 1 um | unchanged | unchanged |

The equivalence, coverage and mutant items of the sign-off passed as in
release 1.4 (`equiv`, `rtl`, `coverage`, `mutants`; their figures and the
`rtl` item's random compare points are given in the release notes).
Mutant survivors of the draw are answered by unbounded proofs (`make
prove-mutants`), except the predict scoreboard's landing bit and channel
0's broadcast hit, which have neither a catching run nor a proof
(runs/2026-12-24-mutants.rst, runs/2026-12-26-mutants.rst). Review item
S9 is fixed in revision eco2 only; S7 and S8 are open in every revision with
their effect measured in the model (specification 6.9). Earlier releases'
figures and verdicts are in doc/release_notes.rst.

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
clock tree and routing with the routed-stage check and the equivalence proof
of the routed netlist.

`make signoff` builds all three revisions to the filled GDS, runs the
project's own checks (`check-route`, `check-utilization`, `check-clocks`,
`check-scan`, `check-xprop`) on each (`eco-checks` and `eco2-checks` for the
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
