=====================================================
Run Record: Surviving Mutants after the Strobe Repair
=====================================================

1. Draw
=======

Pending rate and setup words now load only at a strobe marked as loading
(``rate_load``), and the filter arms at the strobe that loads a broadcast's
words. The sign-off drew its mutants anew on this RTL. It caught 27 of 30
mutants over all modules, with one more proved equivalent, and 18 of 20 in
control logic, with two more proved equivalent. Both bars were met, and five
mutants survived.

The survivors are listed below with their numbers in the sign-off's mutant
list.

.. table:: Survivors of the draw after the strobe repair

   ====== ======= =============================== ============================================
   Mutant Draw    Place                           Change
   ====== ======= =============================== ============================================
   1      all     vtd_filter_predict.sv:292       next-A landing bit inverted (known)
   15     all     vtd_filter_sequencer.sv:191     ``broadcast_words`` stuck at 1 in
                                                  ``words_complete && broadcast_words``, in
                                                  the logic of ``armed``
   22     all     vtd_channel.sv:66               ``bc_valid`` inverted in ``bc_valid &&
                                                  (bc_channel == 4'(INDEX))`` of channel 0
   96     control vtd_filter_predict.sv:317       second issue compare stuck at 1 (known)
   102    control vtd_filter_sequencer.sv:546     ``last_measurement`` stuck at 0 as the
                                                  condition of ``run_state <= 1'b1``
   ====== ======= =============================== ============================================

Mutants 1 and 96 are the ones of the earlier record (Run Record: Surviving
Mutants). Mutant 102 is the change that record numbered 103, now on line
546. ``make prove-mutants`` was run on this RTL, and its five proofs passed
and its four controls failed as before, so mutants 96 and 102 stay answered
by proof.

2. Armed Flag (Mutant 15)
=========================

A strobe that finds the filter enable bit clear clears the armed flag, and
only a strobe that loads a broadcast's words sets it (Block Specification
6.5). The mutant sets the flag at every strobe that finds the last broadcast
or loop closure complete. After a run's loop closure a disabled filter
therefore stays armed, and an enable without a broadcast starts a run at
the next strobe. No bench run read STATUS after a strobe with the filter
disabled, and none enabled it again without a broadcast.

Bench run ``reciprocal`` now goes on after its run at strobe 2 instead of
ending at strobe 3. It clears the enable bit, and reads STATUS after
strobe 3. It then writes CTRL = 1 and reads STATUS 300 cycles after
strobes 4 and 5, when a run would still be busy. It writes CTRL = 0 and
CTRL = 3, reads STATUS after strobe 6 (ARMED set, BUSY clear), and checks
the run that starts at strobe 7 with its beats, state, replica words and
turnaround word. The generator refuses the case if the model runs or arms
at strobe 4 or 5, runs at strobe 6 or leaves it unarmed, or does not run at
strobe 7.

The sequence went into an existing run because the bench allows twelve
runs. The base bench has eleven, and the ECO revision adds its floor run
as the twelfth. The patches of both later revisions still apply, and their
design and bench checks pass with the longer run (16 of 16 bench items in
each).

The run's results on the RTL and on the mutant are given below.

.. table:: Run reciprocal on the RTL and on mutant 15

   ============ ========================================================== ==========
   Design       Result                                                     Verdict
   ============ ========================================================== ==========
   RTL          STATUS 0x00 after strobes 3 to 5 and 0x20 after strobe 6,  BENCH PASS
                runs from edges 51000 and 151000
   mutant 15    ``register read at program word 536 (014): expected         BENCH FAIL
                00000000, observed 00000020``, then STATUS 0x21 after
                strobe 4 and the beats of a run at strobe 4
   mutant 15,   the run as it was before                                   BENCH PASS
   old case
   ============ ========================================================== ==========

The run takes 1.5 s of processor time in Verilator instead of 0.6 s, and it
passes in the four-state simulator.

3. Broadcast Hit of Channel 0 (Mutant 22)
=========================================

The broadcast bus reaches each channel through one register stage per tile
row. The row registers copy ``lc_valid``, ``lc_channel``, ``lc_select`` and
``lc_data`` from the scalar unit in every cycle. The scalar unit writes the
last three only together with ``lc_valid``, at OP_RATE and OP_SETUP, and
does not reset them. The row registers reset to zero. An idle bus therefore
shows the last word sent, even one sent before a core reset, after one
cycle of channel 0, select 0 and data 0.

With the mutant, channel 0 writes a pending register in every idle cycle in
which the bus shows channel 0, and ignores its valid words. Every OP_RATE or
OP_SETUP is followed by another instruction, and each takes at least one
cycle, so ``lc_valid`` is never high in two cycles in a row. Channel 0
therefore takes each of its words one cycle late, with the same data, and
writes the same word again until the next word arrives.

In the functional mode (``test_mode`` and ``scan_en`` low) the pending
registers reach the rest of the channel only at a loading strobe. Channel 0's
words come first in every broadcast and loop closure, and a loading strobe
reaches the channels only after the scalar unit has finished, so channel 0
never sees one in the cycle after its own word. After a core reset the idle
bus can show a channel-0 word from before the reset, which the mutant
writes. No loading strobe follows until a broadcast has finished, and the
broadcast writes all three of channel 0's words first. By this argument the
mutant changes no output in the functional mode. It was not proved, since a
proof would need the sequencer, the scalar unit, the bus, the sample tree
and the channel together.

Outside the functional mode the mutant is visible. ``test_mode`` opens every
clock gate, so the NCO rate registers take their pending words at every
edge. If the gates open in the cycle after a channel-0 word, the RTL's rate
register takes the new word and the mutant's the old one, and the phase
accumulators then differ for good. A probe of the RTL in the workload run
gave channel 0's words of the first loop closure at edges 83556 (carrier)
and 83563 (code). A copy of the workload program with ``test_mode`` high for
one cycle from edge E was run on the RTL and on the mutant, for E from 83552
to 83570.

.. table:: Workload with one test_mode cycle, RTL against mutant 22

   =============== ===================================== =========================
   test_mode from  RTL                                   Mutant 22
   =============== ===================================== =========================
   83552 to 83564  BENCH PASS                            BENCH PASS
   83565           20 mismatches (beats of run 2,        BENCH PASS
                   history bank 0 word 30: expected
                   ffa3007b, observed ffa20073)
   83566 to 83570  20 mismatches                         the same 20 mismatches
   =============== ===================================== =========================

The workload's expectations come from the model, which takes ``test_mode``
as low. At edge 83565 the RTL loads channel 0's new code rate in the middle
of the epoch. The mutant has not yet written that word, so it keeps the old
rate until the loading strobe, as the model does. The same pulse after the
carrier word (from edge 83558) changed no checked value on either design.

A bench run cannot catch the mutant this way. It would have to place a
single ``test_mode`` cycle on an edge that no document states (1,563 cycles
after the strobe here, which moves with the run's length), and its expected
values would be those of the RTL in test mode, which the model does not
give. No proof can show that the mutant changes no output, because the
sign-off treats ``test_mode`` as a free input and the table above shows an
input that changes the outputs. Mutant 22 therefore stays a survivor with
this analysis. The scratch copies, the probe and the pulsed programs were
not committed.

4. Results
==========

The mutant check was run before and after the new sequence, each time with
the whole draw and in an output folder of its own (``signoff run
signoff/potteryl_vtd.toml -j 4 --only mutants``). The lines after were::

   PASS  mutants      2 of 2 items passed, 469 s
         note: survivor 1 (all): rtl/vtd_filter_predict.sv:292: ...
         note: survivor 22 (all): rtl/vtd_channel.sv:66: ...
         note: survivor 96 (control): rtl/vtd_filter_predict.sv:317: ...
         note: survivor 102 (control): rtl/vtd_filter_sequencer.sv:546: ...

The draw was the same, mutant for mutant, and the mutant list gives mutant
15 as ``caught`` by ``test=reciprocal``. The bench and coverage checks
(``--only bench,coverage``) gave the lines below::

   PASS  bench        15 of 15 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 62 s

The sign-off figures before and after the new sequence are given below.

.. table:: Sign-off figures before and after the armed-flag sequence

   ============================== ================= =================
   Figure                         Before            After
   ============================== ================= =================
   bench runs                     11                11
   line coverage                  99.286%           99.286%
   branch coverage                97.872%           97.872%
   mutants caught, all            27 of 30          28 of 30
   mutants caught, control        18 of 20          18 of 20
   survivors                      1, 15, 22, 96,    1, 22, 96, 102
                                  102
   ============================== ================= =================

The answers to the survivors are summarized below.

.. table:: Answers to the survivors

   ====== =============================== ======================================
   Mutant Answer                          Result
   ====== =============================== ======================================
   15     sequence in bench run           caught (BENCH FAIL, STATUS read)
          ``reciprocal``
   96     k-induction, predict module     proved equivalent, control fails
   102    k-induction, sequencer and      proved equivalent, both controls fail
          scalar unit
   1      none                            open, survives
   22     none (functional mode argued,   open, survives
          test mode shown to differ)
   ====== =============================== ======================================

5. Draw on the Repaired RTL
===========================

The review of the strobe repair changed the sequencer, the engine, the
output unit and the top level once more, and the sign-off drew anew on that
RTL (commit de3f017) in the release make run. It caught 28 of 30 mutants
over all modules and 18 of 20 in control logic (93.3 % and 90.0 %), and the
survivors were::

   note: survivor 1 (all): rtl/vtd_filter_predict.sv:292: ... landing ...
   note: survivor 22 (all): rtl/vtd_channel.sv:66: ... bc_valid inverted ...
   note: survivor 96 (control): rtl/vtd_filter_predict.sv:317: ...
   note: survivor 101 (control): rtl/vtd_filter_sequencer.sv:555: ...

Mutant 101 is the change numbered 102 above, on line 555. Mutant 22 is the
same change as above, and the draw held no survivor in the arming logic.
``make prove-mutants`` passed on that RTL in the working build, with its
five proofs and four failing controls.

6. Not Checked Here
===================

The argument for mutant 22 in the functional mode is not a proof, and no
check holds the order of the broadcast words or the distance from channel
0's last word to the loading strobe. The one-cycle ``test_mode`` pulses
were tried at one loop closure of one run, and not during a broadcast or
around a core reset. The new sequence reads STATUS after one disabled
strobe and two enabled ones, at 5 channels only. The sign-off counts
mutants 96 and 102 as survivors, since it does not read the proofs.
