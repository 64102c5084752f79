=============================================
Run Record: Filter Throughput at 5 Channels
=============================================

1. Purpose
==========

The locked goal filter_cycles_at_12_channels scales the workload run's
``FIGURE filter_cycles`` by 1728 / CHANNELS^3 and asks for at most 16,000.
At the built value of 5 channels that is at most 1,157 cycles. At commit
91d15b4 the workload run printed 2,357, and the count in section 14.2 of the
Potteryl-VTD Block Specification gave 1,544. The RTL changes recorded here were
made after the RTL freeze (f3fcd9a) for that sign-off goal, and each keeps
every entry's arithmetic, so the reference model stays bit-exact without
change.

2. Method
=========

The filter engine's testbench (tests/unit/filter) was given counters that
charge every cycle of a run to the step that holds the sequencer: the
predict's band loads, issue cycles, waits and band stores, the first gather,
the wait for S and the reciprocal, the gain, the wait for the state update,
the sweep, its drain, the column step and other waits. Each attempt was
measured with

* ``signoff run signoff/potteryl_vtd.toml --only bench --out build/signoff/bench_<x>``
  for the workload run's figure and the eight other bench runs,
* ``python3 tests/unit/filter/run_tests.py``, which now also runs 10 channels,
* ``engine_check.py --runs 1`` at 5, 8, 10, 12 and 14 channels for the cycle
  counts and the step breakdown.

3. Diagnosis
============

The breakdown at commit 91d15b4 is given below against the old count.

.. table:: Run at 5 channels by step, before the changes

   ============================= ======== =======
   Step                          Measured Counted
   ============================= ======== =======
   predict                       531      290
   first gather                  21       14
   S and reciprocal              726      300
   gain                          170      80
   state update                  0        80
   sweep                         716      680
   drain                         70       60
   column copy and add           90       40
   other waits                   30       0
   total                         2,354    1,544
   ============================= ======== =======

Two causes account for the 810 cycles. The count took S and the reciprocal as
30 cycles, but the reciprocal alone is six dependent FMAs of 9 cycles, and a
prepare program took 91 cycles. Worse, the sequencer ran the state update
stream (about 40 cycles) first and the next measurement's prepare only after
it, and the next update waited for both, so about 72 cycles of every update
were spent after its sweep had ended. The state update itself was hidden,
which the count had not assumed. The second cause is the predict, which the
count scaled from 1,500 cycles at 12 channels by T. Every band after the
first is bound by its four-deep dependence chain, so the last channel band,
with 4 columns, takes 62 cycles, as long as the second band with 13.

4. Attempts
===========

Attempt a moves the next measurement's z, S, skip test and reciprocal in
front of the state update in one program that starts with the sweep, lets
the reciprocal issue in the scalar FMA cycles that the stream leaves free,
and forms y after the stream. The sequencer starts the column step as soon as
the sweep has drained and the gain as soon as W is ready. The reciprocal's
addend is loaded one cycle before the FMA takes it, in cycles in which the
stream never loads its own. Files: ``vtd_filter_scalar.sv``,
``vtd_filter_sequencer.sv``, ``vtd_reciprocal.sv`` (issue waits for a free
FMA cycle), wiring in ``vtd_filter_engine.sv`` (``run_next``,
``column_landed``, ``weight_ready``). The reciprocal's unit test now takes the
FMA away in a random third of the cycles.

Attempt c shortens the predict in three parts. In c1 the sequencer reads
P(0, 0) back once the first band is stored, and the first update's S and
reciprocal run while the other bands are computed. In c2 the last channel
band also takes P(osc, osc), in word 0 of the PH' file, and its noise term
fills a wait between the band's first two levels, which removes the
oscillator band. In c3 each band's store carries the next band's load: each
lane starts its load 1 to 4 cycles after the store, so that its reads always
fall on the other bank, and a load never overtakes the store on a register
file word, which a script checked for every band at 5 to 14 channels before
the RTL was written. c1 and c2 are in the RTL (``vtd_filter_sequencer.sv``,
``vtd_cov_controller.sv``, ``vtd_filter_predict.sv``, and the ``peek`` wire
in ``vtd_filter_engine.sv``). c3 passed every unit test, but the bench's
``test=meeting`` run then failed::

   MISMATCH meeting session 0 edge 93154 time 600995300: bench timing: the pending access completed before presetn
   filter run from edge 71000: FILTER_CYCLES 1677, first beat 2079 cycles after the strobe

That case raises a covariance read 2,000 cycles after a strobe and asserts
``presetn`` 40 ``pclk`` cycles later, expecting the read still to wait behind
the run. With c3 the run and its beats end before that. The case rests on the
run's length, not on the specification, and it is the bench's to change, so
c3 is not in the RTL. With c1 and c2 the case still passes.

Attempt b was first written up as a schedule in which each sweep writes the
whole next column first, the column add and gain run in a pause of the walk,
and paired PH' and K files let the next sweep start at once. A review of that
schedule, made before any RTL was written, found that it costs more lane
cycles than it saves at 12 and 14 channels (the column entries are issued
twice and the pause adds slots), that a sweep started on the first landed K
would read K words of the previous update at 5 channels, and that its saving
at 5 channels was 26 to 42 cycles. The column-first phase, the pause and the
paired files were therefore dropped. What was built is the part that costs no
lane slot: the gain issues first the two K words that the next sweep's S
entries read and then the pairs in the walk's order, and the next sweep
starts when the first K has landed instead of after the gain's full drain.
A check added to the filter engine's testbench keeps a ready bit for every K
word and fails when a sweep reads one that the current gain has not written.
It was seen to fail with the lead cycle removed::

   %Error: engine_tb.sv:312: Assertion failed in engine_tb.unnamedblk6: sweep on lane 0 read K word 15 before the gain wrote it

In the scalar unit the reciprocal takes precedence over the state update,
each Newton-Raphson step issues in the cycle in which the previous result
arrives, and W is released as soon as the state update has read its last K.
All unit checks pass with b, but the bench's ``test=meeting`` fails as it did
with c3, so b is not in the RTL either.

5. Results
==========

The figures per attempt are given below. The scaled figure is the workload
run's figure times 1728 / 125.

.. table:: Filter cycles per attempt

   ================ ========= ======= ===== ===== ====== ====== ======== ======
   Attempt          Workload  Unit 5  8     10    12     14     Scaled   In RTL
   ================ ========= ======= ===== ===== ====== ====== ======== ======
   before           2,357     2,357   4,535 7,522 11,815 17,522 32,583
   a                1,851     1,851   4,479 7,522 11,815 17,522 25,588   yes
   a, c1, c2        1,739     1,739   4,367 7,410 11,703 17,410 24,040   yes
   a, c1 to c3      1,677     1,699   4,211 7,169 11,359 16,945 23,183   no
   a, c1, c2, b     1,643     1,643   4,286 7,309 11,582 17,269 22,713   no
   a, c1 to c3, b   1,581     1,598   4,130 7,068 11,238 16,804 21,856   no
   ================ ========= ======= ===== ===== ====== ====== ======== ======

The unit test at 5 channels sends its discriminator values about 400 cycles
after the strobe, later than the workload run, which is why its figure with
c3 lies above the workload run's. The breakdown after a, c1 and c2 is given
in the Potteryl-VTD Block Specification, section 14.2. Compared with the table in
section 3, the predict fell from 531 to 510 cycles, the wait for S and the
reciprocal from 726 to 157, and the column step from 90 to 76.

The unit tests (13 checks, among them 5, 8, 10, 12 and 14 channels, edge
cases and the four window and strobe scenarios) passed after every attempt,
and with the K check on the final RTL. The bench passed all 13 items after a
and after c1 and c2, and failed only ``test=meeting`` with c3 or b. On the
final RTL the four-state bench (``make bench-four-state``) passed 9 of 9
runs, coverage is 99.34% of lines and 98.21% of branches, and the mutants
give 86.7% (26 of 30) and 90.0% (18 of 20). The one new survivor holds
``last_measurement`` at 0 in the choice of ``prepare_measurement`` before the
last update's state update, a value that no program reads, so no test can
catch it.

Synthesis of the final RTL gives 99,426 cells, of which 17,547 are registers,
against 98,773 and 17,528 for commit 91d15b4 synthesized the same way, 653
cells more. The filter engine holds 7,712 of the registers (7,693 before).
Synthesis estimates the clock as met with 0.23 ns to spare (0.17 ns before),
with the worst path inside a lane's FMA, which was not changed.

6. Open
=======

The goal stays missed at 5 channels. The RTL gives 1,739 cycles, 24,040
scaled, against 1,157 and 16,000, and at 12 channels the unit test gives
11,703. The best figure of the three attempts together is 1,581 (21,856
scaled), with c3 and b, which are not in the RTL because the bench's
``test=meeting`` case assumes a run and loop closure that last more than
about 2,150 cycles after the strobe. That case needs new timing before any
shorter run can go in. What limits the run at 5 channels is the chain from an
update's S entries to its gain, about 100 to 130 cycles per update against a
68-cycle sweep, and the predict's bands, each bound by its dependence chain.
The sweeps and the predict alone take 1,226 cycles of the 1,739.

Not checked here: placement and routing of the changed RTL (its timing rests
on the synthesis estimate), the equivalence proof and the gate-level bench.
