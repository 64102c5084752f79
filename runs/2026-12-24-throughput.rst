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

That case raised a covariance read 2,000 cycles after a strobe and asserted
``presetn`` 40 ``pclk`` cycles later, expecting the read still to wait behind
the run. With c3 the run and its beats end before that. The case rested on
the run's length, not on the specification, and c3 was held back until the
case was retimed (section 5).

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
All unit checks pass with b, and the bench's ``test=meeting`` failed as it
did with c3 until the case was retimed.

5. Results
==========

The figures per attempt are given below. The scaled figure is the workload
run's figure times 1728 / 125.

.. table:: Filter cycles per attempt

   ================ ========= ======= ===== ===== ====== ====== ======== ======
   Attempt          Workload  Unit 5  8     10    12     14     Scaled   In RTL
   ================ ========= ======= ===== ===== ====== ====== ======== ======
   before           2,357     2,357   4,535 7,522 11,815 17,522 32,583
   a                1,851     1,851   4,479 7,522 11,815 17,522 25,588
   a, c1, c2        1,739     1,739   4,367 7,410 11,703 17,410 24,040
   a, c1 to c3      1,677     1,699   4,211 7,169 11,359 16,945 23,183
   a, c1, c2, b     1,643     1,643   4,286 7,309 11,582 17,269 22,713
   a, c1 to c3, b   1,581     1,598   4,130 7,068 11,238 16,804 21,856   yes
   ================ ========= ======= ===== ===== ====== ====== ======== ======

The unit test at 5 channels sends its discriminator values about 400 cycles
after the strobe, later than the workload run, which is why its figure with
c3 lies above the workload run's. The breakdown with every attempt in the RTL
is given in the Potteryl-VTD Block Specification, section 14.2. Compared with
the table in section 3, the predict fell from 531 to 448 cycles, the wait for
S and the reciprocal from 726 to 27, the gain from 170 to 119 and the column
step from 90 to 76. The gain now waits 116 cycles in all for the state
update's last K read, where it waited 10 before b.

The meeting run was retimed from the Interface Specification, section 7,
instead of from the run's length. Each window access that must meet a run is
now raised inside it: the presetn case 300 cycles after the strobe, inside
the predict at any run length, and the table write of run 1 900 cycles after
the strobe, after the history burst. The bench reports a timed write raised
after the run's last write, and for the presetn case it checks that the
first access after the release completes after the run's last write and
within the stated longest wait of 2,400 cycles. With those checks the case
passes on the final RTL::

   bank 20 word 82 write raised at edge 71959, done at edge 73029; run from 71000 took 1581 cycles
   access pending from edge 91304 cut by presetn; next access done at edge 93079, 2079 cycles after the strobe at 91000; run's last write at 92581

The longest-wait check was seen to fail with the limit set to 1,500::

   MISMATCH meeting session 0 edge 93079 time 600516200: access after presetn done 2079 cycles after the strobe, beyond the longest wait of 1500

The read that follows run 3 in the same case is raised at edge 113,161,
after that run's last write at 112,581, because the read raised just before
strobe 5 holds the bus until the run ends. It checks only that the value
after the run is read, as it did before.

The final RTL was checked as given below.

.. table:: Checks of the final RTL

   ================================= ===============================================
   Check                             Result
   ================================= ===============================================
   filter unit tests                 13 of 13 pass, K ready-bit check included
   control unit tests                pass
   sign-off design, bench, coverage  pass, 14 of 14 bench items, FIGURE 1,581
   coverage                          99.24% of lines, 97.78% of branches
   four-state bench                  10 of 10 runs pass
   bench from random starts          16 of 16 runs pass
   mutants                           93.3% (28 of 30) and 90.0% (18 of 20)
   ``make prove-mutants``            3 proofs pass, 2 controls fail
   ================================= ===============================================

Coverage fell from 99.34% and 98.21%, mostly in the reciprocal, whose waits
for a busy FMA can no longer occur in the engine now that the reciprocal
takes precedence. The reciprocal's own unit test still takes the FMA away at
random and covers them.

The mutants were drawn anew for the changed RTL. Four survive::

   survivor 1 (all): rtl/vtd_filter_predict.sv:292: 'landing[1][w] | bus_targets[L][2]' inverted, in the logic of u_filter.u_predict.landing
   survivor 8 (all): rtl/vtd_filter_scalar.sv:681: u_filter.u_scalar.fma_valid stuck at 0 in 'fma_valid & fma_saturated', in the logic of u_filter.u_scalar.saturated
   survivor 96 (control): rtl/vtd_filter_predict.sv:317: 'index_a[L] == where.index' stuck at 1 in 'valid[L] & targets[L][1] & (index_a[L] == where.index)', in the logic of u_filter.u_predict.second_go
   survivor 103 (control): rtl/vtd_filter_sequencer.sv:521: u_filter.u_sequencer.last_measurement stuck at 0 as the condition of 'run_state <= 1'b1;', in the logic of u_filter.u_sequencer.prepare_measurement

Survivor 96 is proved equivalent by ``make prove-mutants``, and survivor 103
is the one described in section 4. Survivors 1 and 8 are new to this draw
and have no test yet. Survivor 8 shows that no bench run saturates an
operation of the scalar FMA. Survivor 1 clears the wait on register file 1
of the predict, which suggests that with the overlapped band loads its
operands always land before they are needed. Neither was analysed further.

``make prove-mutants`` refused before b and c3 were added, because its
marker for the band step of the sequencer (``band <= band + 4'd1;``) had
matched twice since c1. The marker is now the sequencer's band limit, and
the proof bounds the band at CHANNELS - 1, and below the last band where a
store carries the next band's load. With c3 the covariance controller's
proof failed in induction, because a store's walkers go on stepping while
the next band's load runs. It now also bounds the load walkers: they stay
inside the triangle, and a load ends at most one cycle after its store.
With that slack set to -1 the proof fails in the base case.

Synthesis of the final RTL gives 100,431 cells, of which 17,632 are
registers, against 99,503 and 17,557 for the RTL before b and c3 synthesized
the same way, 928 cells more. Synthesis estimates the clock as missed, by
0.94 ns in a lane's FMA (``partial_high``), which neither attempt changed.
The RTL before b and c3, synthesized in the same way, misses by 1.06 ns in
the discriminator's CORDIC, so the miss does not come from the new schedule.
Both differ from the 0.23 ns margin that synthesis gave for attempts a, c1
and c2 when they were first made, and the cause was not looked into.

6. Open
=======

The goal stays missed at 5 channels. The RTL gives 1,581 cycles, 21,856
scaled, against 1,157 and 16,000, and at 12 channels the unit test gives
11,238. The unit tests now meet the goal from 7 to 14 channels. What limits
the run at 5 channels is the chain from an update's S entries to its gain,
and the predict's bands, each bound by its dependence chain. The sweeps and
the predict alone take 1,164 cycles of the 1,581.

Mutant survivors 1 and 8 have no test yet. Not checked here: placement and
routing of the changed RTL (its timing rests on the synthesis estimate, which
misses the clock), the equivalence proof and the gate-level bench.
