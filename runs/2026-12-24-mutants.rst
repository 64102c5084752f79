=====================================
Run Record: Surviving Mutants
=====================================

1. Purpose
==========

The sign-off's mutant draw on the frozen RTL caught 27 of 30 mutants over all
modules and 19 of 20 in control logic. Both bars were met, but four mutants
survived. This run gives each of them a bench run that catches it or an
unbounded proof that it changes no output, and records the one that neither
answers.

2. Survivors
============

The four survivors of the draw are listed below, with the number and text
that the sign-off's mutant list gives them.

.. table:: Survivors of the sign-off draw

   ====== ======== ===================================================================
   Mutant Draw     Change
   ====== ======== ===================================================================
   29     all      ``test_mode`` stuck at 0 in ``test_mode | scan_en``, the test
                   enable of every clock gate (top level, line 45)
   96     control  ``index_a[L] == where.index`` stuck at 1 in the issue decision
                   of the predict's second operation (``second_go``)
   5      all      bit 5 of ``walk_j`` stuck at 0 in the walkers' column compare
                   ``walk_j[L] == N - 2`` (covariance controller, line 208)
   2      all      ``landing[1][w] | bus_targets[L][2]`` inverted in the predict
                   scoreboard (line 283)
   ====== ======== ===================================================================

The sign-off draws each mutant at one bit of one unrolled expression. In
the flattened design that it simulates, mutant 2 sits on word 8 of the
next-A file for the second lane (read from the order of the landing chain),
and mutant 96 on the compare with the index of operand b.

3. Clock Gate Test Enable (Mutant 29)
=====================================

With ``test_mode`` high and ``scan_en`` low every clock gate is open (Block
Specification, section 18). A register behind a gate then takes its input at
every edge. The mutant keeps the gates closed under ``test_mode`` alone, so
the block behaves as in the functional mode. No bench run raised
``test_mode`` after start-up, and only the control unit test of the gates,
which the sign-off does not run, caught it.

The new bench run ``test_mode`` makes the difference visible at the APB
port. Five enabled channels track for one epoch of 4,096 cycles, and the
dump of that epoch is read back through the memory window and checked
against the model. No sample is valid from 32 cycles before the next dump
to 160 cycles after it, and ``test_mode`` is high from 24 cycles before that
dump to 96 cycles after it. The dump registers then follow the accumulators,
which restart at zero, so words 1 to 9 of every channel's dump read zero.
Word 0 may still hold the epoch's sums. The generator refuses the case if
the model gives a zero among words 1 to 9, so the mutant's dump can never
pass as the expected one.

.. table:: Run test_mode on the RTL and on mutant 29

   ============ ==================================================== ==========
   Design       Result                                               Verdict
   ============ ==================================================== ==========
   RTL          first dump equal to the model, second dump zero in    BENCH PASS
                words 1 to 9 (word 0 of channel 0 holds the sums)
   mutant 29    ``bank 0 word 21: expected 00000000, observed         BENCH FAIL
                ffc8fff5`` and 19 more mismatches
   ============ ==================================================== ==========

The run takes 0.25 s in Verilator and 2.2 s in the four-state simulator, and
passes in both. It adds one bench program operation, which sets
``test_mode`` at a falling ``clk`` edge.

4. Second Issue Compare (Mutant 96)
===================================

Operand b of a predict operation is either a register file word or the
constant 1.0 (``SOURCE_ONE``), and ``SOURCE_ONE`` shares its code (3) with
the K file. The issue decision only looks up operand b when it is not the
constant. The mutated compare sits in the K-file case of that lookup, so
its result is never used, whatever the state and the inputs.

The proof adds to a copy of the predict module a second issue decision in
which the K-file compare of operand b is stuck at 1 in both lanes, and
asserts that it equals ``second_go``. A compare stuck at 1 can only allow
an issue, so a decision with one lane stuck lies between the RTL's and the
one with both stuck, and the equality of those two covers the mutant on
either lane. k-induction on z3 proves the assertion for any
initial state and any inputs. The control task sticks the same compare for
operand c, which the K file does feed, and fails in the base case.

5. Walkers' Column Compare (Mutant 5)
=====================================

At 5 channels N is 16, and a walker's column never reaches 32, so bit 5 of
``walk_j`` is always 0 and the stuck bit changes nothing. A bounded check of
depth 100 had shown this before, and unbounded proofs on the whole module
had not finished. The proof now supplies the invariants that make the
property inductive:

* inside the triangle, lane L stands on entry 2p + L of the row-major upper
  triangle, with i <= j <= 15, or at (15, 16) in the oscillator band;
* past the triangle's end, which only a lane that has finished before the
  other reaches, j = i + 1 and the entry count grows by 2 per row;
* during a walk the two lanes' pair counts differ by at most 1, an active
  lane stays at or below its last pair, and the last pair is at most 67;
* the pair count never exceeds 69.

These bound the column at 18. k-induction on z3 proves all of them at depth
4 from a reset in the first cycle, for any later inputs whose band number is
at most CHANNELS. A separate proof shows that the sequencer, which drives
the band of both the controller and the predict over one wire in the filter
engine, never gives a larger band after its reset. The control task drops
the band bound and fails. With the column bound tightened to 16 the proof
also fails, at step 1.

6. Predict Landing Bit (Mutant 2)
=================================

The mutant inverts the next-A landing bit of word 8 for a write on the
second lane. A write of word 8 to the next-B file on the second lane then
clears the pending bit of next-A word 8 early, and a next-A write of word 8
on the second lane would leave it pending for good. In the predict's
operation table only the first lane writes next-A words whose index is 2
modulo 3, as the workload run also shows, so the second case never arises.
The first arises once in every predict. In the workload run the pending bit
falls one cycle early, at clock cycles 82,319 and 113,319 of the run, and
the 364 issue cycles of the RTL and of the mutant are equal in cycle,
operation and target, so no issue decision changed.

The predict schedule depends on no data and no input timing, so no bench run
can make the early clear visible, and the module on its own is not
equivalent, since an arbitrary bus can clear that bit while an operation
waits for it. A proof needs the filter engine's path from the predict's
issue through the covariance controller and the lane pipeline back to the
bus. That proof was not made, and the mutant stays a survivor. It was not
set aside or excluded.

7. Results
==========

``make prove-mutants`` writes the checked copies, runs the three proofs and
their controls with SymbiYosys on z3 in about 8 s, and fails unless every
proof passes and every control fails. It stores the hashes of the RTL files
that were proved beside the logs. It was also seen to fail with a tightened
column bound and with the column compare changed in the RTL, where the copy
is refused. The proofs hold for the files below, and must be rerun when one
of them changes.

.. table:: RTL proved by make prove-mutants

   ========================== ================================================================
   File                       SHA-256
   ========================== ================================================================
   vtd_filter_predict.sv      5eccb7033ca2c0a5559b5eb341855509b439fb889589df818188f40a9284ccaa
   vtd_cov_controller.sv      bba6c873f295c6ed67b6de57847bb460d0e49248266b909aab202831f0992829
   vtd_filter_sequencer.sv    a43b2e900eb837f1b2b83923e7825e28ef0d33fb5886848993ecfd19000de56b
   vtd_filter_engine.sv       b90a8b42b07311a1f2b3c719ed5f427e11cff9c9c09678c8f7004ae241d82638
   ========================== ================================================================

The table below gives each survivor's answer.

.. table:: Answers to the survivors

   ====== =============================== ======================================
   Mutant Answer                          Result
   ====== =============================== ======================================
   29     bench run ``test_mode``         caught (BENCH FAIL, 20 mismatches)
   96     k-induction, predict module     proved equivalent, control fails
   5      k-induction, controller and     proved equivalent, control fails
          sequencer
   2      none                            open, survives
   ====== =============================== ======================================

The sign-off's checks were then run on the new bench, with the same draw
as before (``signoff run signoff/potteryl_vtd.toml -j 4 --only
bench,coverage`` and ``--only mutants``, each with its own output folder).
Its lines were::

   PASS  bench        14 of 14 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 97 s
   PASS  mutants      2 of 2 items passed, 684 s
         note: survivor 2 (all): rtl/vtd_filter_predict.sv:283: ...
         note: survivor 5 (all): rtl/vtd_cov_controller.sv:208: ...
         note: survivor 96 (control): rtl/vtd_filter_predict.sv:308: ...

The mutant list gives mutant 29 as ``caught`` by ``test=test_mode``. The
figures before and after are given below.

.. table:: Sign-off figures before and after the test_mode run

   ============================== ================= =================
   Figure                         Before            After
   ============================== ================= =================
   bench runs                     9                 10
   RTL simulation, all runs       6.4 s             8.7 s
   line coverage                  99.35%            99.35%
   branch coverage                98.19%            98.19%
   mutants caught, all            27 of 30          28 of 30
   mutants caught, control        19 of 20          19 of 20
   survivors                      2, 5, 29, 96      2, 5, 96
   ============================== ================= =================

8. Not Checked Here
===================

The proofs are made at CHANNELS = 5, on the RTL files above, and the target
refuses another channel count. The sign-off's draw decides mutants on the
whole design and does not read these proofs, so mutants 5 and 96 still
count as survivors in its figures. Mutant 2 has neither a catching run nor a
proof. The ``test_mode`` run checks one consequence of the open gates, the
dump registers, and not the broadcast words or the NCO rate registers that
the same gates feed.
