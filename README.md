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

Routed base layout from `make signoff` in a clean clone of commit 31eab70
(north: filter banks C0, C1, C2, C3, the north pins, the table; south: the
history banks of the five channel tiles). The base layout is unchanged since
release 1.3, and the picture with it.

![Fill](doc/images/potteryl_vtd_fill.png)

Metal2 wires and fill (hatched) in a 60 x 36 um window of the same run's
filled base GDS (`make doc-picture-fill`).

![Filter band](doc/images/potteryl_vtd_band.png)

Placed filter band of release 1.2 (`make picture-band`): registers of FMA
lane 0 green, lane 1 yellow, covariance controller and register files cyan,
scalar unit red, sequencer and predict unit magenta.

## Release 1.4

**No revision is signed off.** The figures below come from `make signoff`
in a clean clone of commit 31eab70, whose Python held only the packages of
`requirements.txt` (and pytest), and from `signoff run --release` on each
configuration in the same clone (runs/2026-12-25-signoff-1-4.rst).

| Revision | make signoff | signoff run --release | Open items |
|---|---|---|---|
| base | SIGNOFF OPEN, 28 passed | SIGNOFF FAIL, 28 passed, drc (TM2.c) and goals failed | throughput goal; TopMetal2 density |
| ECO (covariance floor) | SIGNOFF FAIL on record alone (stale record); rerun after the record was renewed: SIGNOFF OPEN, 29 passed | SIGNOFF FAIL, 29 passed, drc (TM2.c) and goals failed | the base's items |
| eco2 (code step, S9) | SIGNOFF OPEN, 28 passed | SIGNOFF FAIL, 28 passed, frozen, drc (TM2.c) and goals failed | the base's items; made with 10 new cells, not in the metal layers alone (frozen `base_layers`) |

The ECO revision's record held release 1.3's setup figure (+0.099 ns, the
recovery item that this release fixes), so its first run failed the record
check alone; with its slack record renewed in the same clone it was run
again in whole. `runs/signoff.csv` holds the figures recorded in that clone.

Release 1.4 adds metal and active fill to every revision (specification
20), runs the kit's density rules in every sign-off, extracts each revision
again with its fill (`make fill-timing`) and checks current density
(`make check-em`, specification 16.9). Every density rule passes on the
layers the block owns; TopMetal2 (TM2.c) fails because that layer belongs to
the chip and carries no shape of the block. LVS and the main DRC rules are
clean with fill. The current density check passes on the grid and on every
average current; the RMS current of the clock nets exceeds the derated DC
limit, which stands in for an RMS limit that the PDK does not give, and is
listed open (`em_clock_rms`, `em_signal_rms`). The ECO revision's recovery
item of release 1.3 (+0.099 ns) came from lane 1's new register hanging on
lane 0's reset net; it is fixed in the ECO stage (+0.401 ns). The project's
own checks (routed stage, floorplan with lanes and spare cells,
utilization, clocks with the SRAM clock lead, scan shift through all 16
chains, four-state reset, timing with fill) pass on all three revisions.

RTL freeze was declared at commit f3fcd9a; each later RTL change names its
reason in its commit (throughput goal, power, ECO patch). Revision eco2's
RTL change is a patch in `eco2/` on top of the ECO's. The outline is frozen
at 2,472.48 x 1,557.36 um (3.851 mm2).

The table below gives the specification's targets against the measured
results of that run, with release 1.3 in brackets where it differs.

| Target | Specification | Base | ECO revision | Revision eco2 |
|---|---|---|---|---|
| Cells | about 100,000 (ceiling 200,000) | 99,774 synthesized, 124,486 placed, 2,325 of them spares | 177 added, 0 moved (limit 200; 175 and 0) | 10 added to the ECO revision, 0 moved (metal-only intended: open) |
| Setup and recovery, clk 6.45 ns | no negative slack at any corner | +0.378 ns slow, +2.079 ns fast | +0.378 ns slow, recovery +0.401 ns (+0.099), +2.079 ns fast | +0.085 ns slow (through the new cells; +0.071), +2.079 ns fast |
| Hold | no negative slack at any corner | +0.039 ns fast, +0.211 ns slow | +0.039 ns fast, +0.212 ns slow | +0.039 ns fast, +0.212 ns slow |
| Setup and hold with fill (`make fill-timing`) | no negative slack | setup +0.309 ns slow, hold +0.031 ns fast | setup +0.309 ns, hold +0.036 ns | setup +0.014 ns (decode path), hold +0.036 ns |
| Die area, aspect ratio | under 7 mm2, 1.55 to 1.65 | 3.851 mm2, 1.588 | unchanged (frozen) | unchanged (frozen) |
| Utilization | 62% at the start | 70.0% of the core with SRAMs | 70.0% | 70.0% |
| Static IR drop | within 3% per rail | 0.09% | 0.09% | 0.09% |
| DRC (main rules), LVS, with fill | clean | 0, clean | 0, clean | 0, clean |
| Density, kit's rules on the filled GDS | pass | all pass but TopMetal2 (TM2.c, the chip's layer); Metal2 36.8%, Metal3 37.1%, Activ 38.1% (12 rules failed without fill) | the same | the same |
| Current density (`make check-em`), against the DC limit derated to 125 C | no item over its limit | grid 0.42, average 0.55 (clock) and 0.08 (signal); RMS 4.40 (clock) and 1.12 (signal): **open** | the same | the same |
| Equivalence, sign-off `equiv` | final netlist equal to the synthesized one | proved, every point | proved, every point (patched RTL) | proved, every point (eco2 RTL) |
| Equivalence, sign-off `rtl` | final netlist equal to the RTL | 54,274 of 54,644 points proved, 370 on 64 random runs of 20,000 cycles | 54,282 of 54,650 proved, 368 on random runs | 54,281 of 54,650 proved, 369 on random runs |
| Equivalence, own proof of the routed netlist | routed netlist equal to the RTL | proved (`make equiv-routed`) | proved (`make eco-equiv`) | proved (`make eco2-equiv`) |
| Clock skew (plan) | 0.20 ns | 0.133 ns slow, 0.066 ns fast | same tree (frozen) | same tree (frozen) |
| SRAM clock lead | 0.05 ns over the earliest read register | at least 0.128 ns slow, 0.062 ns fast | same | same |
| Filter throughput at 12 channels | 16,000 cycles scaled by (12/C)^3 | 1,488 cycles at 5 channels, 20,570 scaled: **open**; 11,238 cycles measured at 12 channels in the unit test | same | same |
| Testbench | BENCH PASS in every run | 15 of 15 items (11 runs) | 16 of 16 items (12 runs) | 16 of 16 items (12 runs) |
| Coverage | 90% of lines and branches | 99.28%, 97.86% | 99.17%, 97.63% | 99.17%, 97.63% |
| Mutants | 26 of 30 and 14 of 20 | 96.7% and 90.0% | 96.7% and 90.0% | 96.7% and 90.0% |
| Power on the workload | (reported) | 89.3 mW | 89.4 mW | 89.4 mW |
| Lanes at the banks' pin edges | centroid 180 um, write-back 110 um, reserve 1,500 um2 | centroids 139 and 139 um, write-back registers at most 89 and 85 um, reserves 3,439 um2 free | reserves 3,145 and 3,137 um2 free after the ECO | same as the ECO revision |
| Spare cells | 1 to 2% of the placed cells, each kind within 200 um of every register | 2,325 (1.87%), farthest register 198 um from its nearest spare flop | unchanged | unchanged |
| Hand-off views against the routed block, parasitics with fill | every arc within 20 ps or 3% (integration notes 7.4) | 3,450 arcs, worst 8.5 ps | 3,450 arcs, worst 8.5 ps | 3,450 arcs, worst 8.5 ps |

The sign-off's `rtl` item compares the final netlist with the RTL register
by register. In each revision it leaves undecided the registers behind
multipliers, which rest on its 64 random runs of 20,000 cycles: the
correlators' wipe-off products (`wipe_i`, `wipe_q`, 120 bits), the
discriminator's squares and powers (53 to 54 bits) and one CORDIC bit, and
the partial products and sticky bits of the three FMAs (195 bits), with one
table pin register in the base. The `equiv` item proves every point of the
final netlist against the synthesized netlist, and the project's own proof
(`make equiv-routed`, `eco-equiv`, `eco2-equiv`) proves each routed netlist
equal to its RTL, these registers included.

Mutant survivors of the draw are answered by unbounded proofs (`make
prove-mutants`), except the predict scoreboard's landing bit, which has
neither a catching run nor a proof (runs/2026-12-24-mutants.rst). Review item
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
patches with their configurations' lock, design and bench checks, synthesis
with the structure check, the flow through placement with the early
sign-off, the floorplan and scan check and the equivalence proof, then the
clock tree and routing with the routed-stage check and the equivalence proof
of the routed netlist.

`make signoff` builds all three revisions to the filled GDS, runs the
project's own checks (`check-route`, `check-utilization`, `check-clocks`,
`check-scan`, `check-xprop`) on each (`eco-checks` and `eco2-checks` for the
later revisions), the whole sign-off of each configuration
(`signoff/potteryl_vtd.toml`, `signoff/potteryl_vtd_eco.toml`,
`signoff/potteryl_vtd_eco2.toml`), and after each sign-off run the current
density check (`check-em`, `eco-check-em`, `eco2-check-em`) and the timing
with fill (`fill-timing`, `eco-fill-timing`, `eco2-fill-timing`). Further targets by stage: `synth`,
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
