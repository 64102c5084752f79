============================
Potteryl-VTD Design Review
============================

1. Plan Review
==============

The architecture plan was reviewed before any design work, from the
requirements and the plan alone. Concrete cases were worked through it step
by step, its budgets were recomputed, and only faults shown by a failing case
were kept. Every finding is fixed in the Potteryl-VTD Block Specification or
the Interface Specification, and no requirement was eased. Section numbers
below refer to the Block Specification unless the Interface Specification is
named.

A finding is high when the block would give wrong results or miss a
requirement at the planned size, and medium when it fails in a narrower case
or takes margin that the plan relies on. The cover is the test or run that
must show the fix. The status gives, at the set value of CHANNELS = 5, the
run that covers the row and its result, or open with the reason. Bench runs
are named as the testbench names them, and each result holds in Verilator
and in the four-state simulator alike. The filter engine's unit tests compare
the engine with the model at 5, 8, 12 and 14 channels.

The findings of the plan review are given below.

.. list-table:: Plan review
   :header-rows: 1
   :widths: 4 28 7 23 18 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
     - Status
   * - R1
     - The history read chain carried 32 untagged bits. An APB read of bank 5
       in cycle 101, while the discriminator reads bank 5 in cycles 100 to
       105, either takes the prompt word's slot or is pushed into the next
       bank's slot, where two words are ORed. An APB read during the ten
       dump writes is pushed back by up to 10 cycles with the same result.
     - high
     - One read slot scheduler at the head of the chain issues every access
       outside the dump window, one bank per slot, and the chain carries a
       valid bit, the bank number and a source tag (section 7).
     - Bench run with APB history reads during the dump writes and during
       discriminator reads, with the APB data and the measurements checked
       against the model.
     - The meeting run passes.
   * - R2
     - A new off-diagonal entry of the predict needs all nine entries of its
       block through four dependent FMAs, so its earliest write comes about
       26 cycles after the first read. The plain four-stage lane cannot form
       it, a write at 24 cycles lands on a bank that is being read, and the
       first gather can read entries that the predict has not written.
     - medium
     - A predict mode with a block buffer and result feedback in each lane,
       predict writes only in slots where the bank is not read, and the first
       gather waits for the predict's last write (sections 6.5 and 6.8).
     - Bench assertion that no bank is read and written in one cycle, and
       the covariance after the predict compared with the model.
     - The workload, fp_edges and reset_memory runs pass, and the lanes'
       assertion held in each. fp_edges compares the covariance after a run
       whose updates are all skipped, which is the predict's result.
   * - R3
     - The loop closure ended about 11,400 cycles after strobe k and sent the
       turnaround word at once, while the uplink channel's replica took its
       new rate only at strobe k + 1. For 63% of every epoch the downlink ran
       on a newer estimate than the replica, about 0.037 Hz apart at 40 m/s2.
     - medium
     - The turnaround word waits in a pending register, and ``turn_valid``
       falls in the cycle in which the channels load their rate words
       (section 9, and the Interface Specification, section 4).
     - Bench check that ``turn_valid`` and the channels' rate load fall in
       the same cycle, allowing for the sample tree's latency.
     - The workload run passes. It checks the edge of every ``turn_valid``.
   * - R4
     - The state update x = x + K y reads and writes all n state words of the
       single-port table bank, 74 accesses per update at 12 channels, and the
       budget left it out. The run grew to about 12,970 cycles, and the table
       saw about 2,000 accesses per epoch instead of a few hundred.
     - medium
     - The table traffic runs beside the covariance sweep, the lanes spend
       ceil(n/2) cycles on the state, and the budget counts both (sections 6.8,
       13.3 and 14.2).
     - ``FIGURE filter_cycles`` of the workload run.
     - The workload run measures 2,338 cycles at 5 channels, against 1,544 by
       the count of section 14.2. The goal is taken up under R8.
   * - R5
     - At 12 channels the 17 banks hold 4,352 words (17,408 bytes), which a
       12-bit APB byte address cannot reach, and no indirect access was
       planned.
     - medium
     - A 4 KB register map with a memory window of bank select, word address
       with auto-increment and data register (Interface Specification,
       section 6.3).
     - Bench run that writes and reads back words of every bank through the
       window.
     - The memory_map run passes.
   * - R6
     - A covariance read waits about 300 cycles behind the lanes. ``presetn``
       pulses, the APB side sees the acknowledge low and raises the request of
       the next access, a table write. The old read then acknowledges, and
       the table write ends with OKAY without being done.
     - high
     - Each request carries an alternating tag that the acknowledge returns,
       the core copies address, data and tag when the request rises, and
       after ``presetn`` the APB side waits for a synchronized core-idle flag
       (section 10).
     - Reset run that asserts ``presetn`` in each phase of a pending core
       access and makes an access in the first cycle after release.
     - The reset_min run, which starts each reset in every cycle of a pending
       access, and the meeting and reset_alone runs pass. reset_min and
       reset_alone also pass from random register values (three seeds) and
       from all ones.
   * - R7
     - From reset the filter ran on random covariance words, and with 703 of
       them there is a 93.6% chance that one is a NaN or infinity pattern.
       Loading them over APB takes longer than the first epoch. A zero R with
       a zero diagonal gives S = 0, which saturates the gain and then every
       entry.
     - high
     - A filter enable bit that resets to off, NaN and infinite operands
       taken as the largest finite value with the saturation bit set, and an
       update whose S is not finite and positive skipped and recorded with its
       channel (sections 2, 6.2 and 6.5).
     - Bench runs with R = 0 and a zero diagonal and with NaN patterns in the
       covariance, and the gate-level runs from random start states.
     - The fp_edges run passes. In the whole sign-off every bench run
       passes on the synthesized and the routed netlist from three random
       starts and from all ones.
   * - R8
     - About 68 cycles of every update were fixed. With the state update
       added, the cube-scaled figure was 16,941 cycles at 8 channels and
       21,950 at 5, and the size rule could set CHANNELS to 8 if the first
       synthesis came in about 21% over the estimate.
     - high if CHANNELS is set to 6 or fewer
     - Every update after the first takes its PH' column from the previous
       update's write-back, and the reciprocal has a unit of its own. By the
       measurements of section 14.3 the goal holds from 7 to 14 channels. No
       fix is made below 7, where the per-update terms no longer shrink with
       the cube, and a setting of 6 or fewer is a listed miss.
     - Workload run at the CHANNELS that is set.
     - Listed miss. The workload run measures 1,488 cycles at 5 channels,
       20,570 scaled against 16,000, and the longest run, with every code
       update skipped, 1,712 cycles, 23,667 scaled. The filter engine's unit
       tests meet the goal from 7 to 14 channels (section 14.3), and the cycle
       model of section 14.4 finds no schedule that meets it at 5.
   * - R9
     - Bank-port registers reset by ``rst_n`` change 0.38 to 0.6 ns after
       the reset, inside the SRAM's 0.85 ns address and data hold. A core
       reset just after a write edge could write an undefined word of the
       table, which the reset does not restore.
     - medium
     - Registers that drive SRAM pins have no asynchronous reset, and the
       memory enable comes from a register that the synchronized reset clears
       on a clock edge (sections 2 and 13.2).
     - Reset run in the middle of the dump writes and of the state update
       that checks the table and history contents afterwards, and the
       structure of the bank ports in the synthesized netlist.
     - The reset_memory run passes, and the structure check of the
       synthesized netlists of the base, the ECO revision and revision eco2
       finds no register with an active reset behind any SRAM input pin. In
       both later revisions the lane bench of core resets around floored
       write-backs finds every bank word old or floored.
   * - R10
     - Four 700 um tiles make 2,800 um against about 2,735 um of core width.
       With the measurement FIFO, the output registers and the sample root,
       the south tile row ran at 76% utilization against 62%.
     - medium
     - Tile width is a quarter of the core width, the FIFO sits in the filter
       band with only the skid buffer and output registers at the pins, and
       the strips beside the banks hold no macro but hold cells (sections
       16.2 and 16.3).
     - Placement run, and the utilization per tile row in the project's
       floorplan check.
     - The floorplan check of the placement at 5 channels passes: 63.7% and
       63.5% in the two tile rows and 63.1% in the filter band, 63.3% over
       all rows left by SRAMs and halos.
   * - R11
     - With scan flops (0.39 to 0.46 ns clock to output, 0.32 to 0.39 ns
       setup) and the 5% derate on data and clock, a local stage has 5.15 ns
       and a hop across the die 5.0 ns. The plan had assumed 5.5 ns.
     - medium
     - The timing plan states both figures, and the FMA stages and the
       cross-die hops are cut to them (section 15.2).
     - Placed timing at the slow corner of the trial netlist run.
     - Met at placement. The first placement at 5 channels had a WNS of
       -1.03 ns at the slow corner; after the long paths were cut in the RTL
       it is +0.35 ns with no negative slack. Routed timing is judged in the
       first full pass.
   * - R12
     - The ECO adds flops to the clock leaves at the lanes' write-back
       registers. A leaf built to the fanout limit of 8 would reach 9, which
       sign-off fails and a frozen tree cannot mend.
     - medium
     - The clock tree script caps those leaves at 6 sinks (sections 17.1 and
       19).
     - The project's clock tree check counting the sinks of those leaves,
       and the ECO run.
     - The clock check of the first full pass finds each lane's 51
       write-back registers on 9 leaves of at most 6 sinks. The ECO run,
       which adds the flops, has not been made.
   * - R13
     - The PDK's SRAM views are slow, typical and fast_1p32V_m55C, with none
       at the -40 C fast corner. Hold at the SRAM address and data pins is
       about 0.85 ns at the slow corner against a scan flop's 0.4 ns clock to
       output, on some 40 pins of each of 17 banks.
     - medium
     - The fast corner uses the m55C view and marks its SRAM figures as
       estimates, and a delay cell is budgeted at each address and data pin
       (sections 13.4 and 15.3).
     - Hold at both corners in the first full sign-off run.
     - The first whole sign-off passes hold at every corner (0.191 ns slow,
       0.048 ns fast). The SRAM figures at the fast corner rest on the
       m55C view, as the run record says.

2. Second Review
================

A second review of the plan, held to the same rules, found the six cases
below. All of them hold, and each is fixed in the Block Specification.

.. list-table:: Second review
   :header-rows: 1
   :widths: 4 28 7 23 18 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
     - Status
   * - S1
     - The loop closure steered only the NCO rates, so a code or carrier
       phase error was never corrected stably. The loop's characteristic
       equation s^3 + k2 s + k3 has no s^2 term, so its roots cannot all lie
       in the left half-plane.
     - high
     - The state holds the code offset r relative to the replica. The
       predict moves it by the replica's code step CODE_STEP, and the loop
       closure adds CORR_GAIN times the expected offset to the next code step
       (section 6.5).
     - The model's tracking test from a replica 0.2 chip late, and the
       workload run.
     - The model test passes at 5 channels: the offset falls below 0.03 chip
       by epoch 13 and stays there, while with CORR_GAIN = 0 the replica
       stays 0.2 chip late. The workload run passes.
   * - S2
     - A carrier measurement with a single PH' column could not observe the
       oscillator offset that all channels share.
     - high
     - PH' and S of a carrier measurement are formed from the range-rate
       and oscillator columns together (section 6.5).
     - The model's oscillator-offset estimation test, and the workload run
       compared with the model.
     - The model test passes: a 500 Hz offset is estimated within 25 Hz from
       epoch 12, while with the oscillator column removed the estimate stays
       at 0 and each channel absorbs the offset. The estimate needs a wide
       starting uncertainty on the oscillator (see S7).
   * - S3
     - After a skipped update, the next update took a PH' column forwarded
       from a write-back that did not happen, so it worked on stale values.
     - medium
     - An update after a skipped one gathers its column from the banks
       (section 6.5).
     - Floating-point edge run with a skip in the middle of a run, compared
       with the model.
     - The fp_edges run passes. The filter engine's unit test edge case, with
       consecutive skips that include the first and the last update, matches
       the model bit for bit.
   * - S4
     - The channels received no setup or rate words until a loop closure, by
       which time the filter had already used their dumps.
     - medium
     - A broadcast command, taken only while the filter is off, sends every
       channel's setup and rate words, and a run starts only after an epoch
       made wholly under words from a broadcast or a loop closure (sections
       6.5 and 6.6).
     - The start-up sequence of the workload run.
     - The workload run passes.
   * - S5
     - An APB reset could corrupt a write before the core copied it, because
       the address and the write flag can cross up to one core period apart.
     - high
     - The APB-side address, data, write-flag and tag registers are left out
       of ``presetn`` and load only when a request is issued (section 10).
     - Reset runs with ``presetn`` in each phase of a pending access, and the
       structure of those registers in the synthesized netlist.
     - The reset_min, meeting and reset_alone runs pass. The beats now leave
       only after the loop closure's table writes, so the core reset of
       reset_alone no longer cuts them off. The reset runs also pass from
       random register values (three seeds) and from all ones. The structure
       check of the synthesized netlist finds no active reset on the payload
       registers.
   * - S6
     - The diagonal flag kept for the ECO had no load in the base revision,
       so synthesis would remove it and the ECO would outgrow its 200
       instances.
     - medium
     - The flag sets the sticky STATUS.DIAGONAL bit when a diagonal entry is
       written back as zero or negative (sections 6.8 and 19).
     - Floating-point edge run with a zero diagonal.
     - The fp_edges run passes.

3. Weaknesses Found Since
=========================

The model tests of S1 and S2 showed three weaknesses of the filter's
measurement model. They are listed below. S7 and S8 stay open in every
revision, and S9 is fixed in revision eco2.

.. list-table:: Weaknesses of the measurement model
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - ID
     - Case
     - Severity
     - Fix, or reason for none
     - Status
   * - S7
     - The oscillator offset is observable only through the part that all
       carrier measurements share. With CHANNELS carrier equations for
       CHANNELS + 1 unknowns, the split between the oscillator and the
       range-rates is set by the starting covariance. With a starting
       uncertainty of 10 Hz on the oscillator and 30 Hz on the range-rates,
       the estimate reached 170 Hz of a 500 Hz offset after 30 epochs.
     - medium
     - None in the block. The start-up sequence must give the oscillator a
       starting uncertainty much wider than the range-rates'. The
       integration notes say so.
     - open
   * - S8
     - The carrier measurement adds only the replica frequency of epoch
       k - 1, while the phase change spans half of epoch k - 2 and half of
       epoch k - 1. After the replica step of 462 to 492 Hz at start-up with a
       500 Hz oscillator offset, the measurement was 193 to 281 Hz off,
       against -52 to +50 Hz with the mean of the two epochs.
     - medium
     - Not made in this revision, because the RTL is frozen and the effect is
       bounded (section 6.9). A fix needs the replica frequency of epoch
       k - 2, which is one more stored word per channel and one more operation
       per carrier measurement.
     - Open, effect measured (model test test_replica_step_at_start_up). The
       oscillator estimate overshoots by 76 Hz and is within 25 Hz from epoch
       12, against 6 Hz at most with the mean. The replica frequency error
       peaks at 91 Hz, against 27 Hz. No channel loses lock. A 480 Hz step of
       one channel's estimate adds at most 15 Hz of range-rate error
       (test_replica_step_of_one_channel).
   * - S9
     - The code step includes the oscillator term, but a local-oscillator
       offset does not move the received code. At 500 Hz the replica code
       runs about 1.5e-4 chip per epoch fast, a steady offset of about
       3e-4 chip.
     - low
     - The offset is specified as an error of the local oscillator alone,
       with an exact sample clock (section 6.1). A fix forms the code step
       from fma(F12, a, v) without o and needs no new word or operation. The
       base and ECO revisions keep their frozen RTL (section 6.9). Revision
       eco2 exchanges two words of the loop closure program to make the fix
       (section 19.4).
     - Base and ECO revisions: open, effect measured (model test
       test_oscillator_in_code_step). At 500 Hz the steady replica offset is
       2.3e-4 to 4.0e-4 chip ahead (about 3 cm), far inside the code
       discriminator's linear range of 0.167 chip, and the beats' r changes
       by 1.0e-4 chip or less on average. A reference error shared with the
       sample clock is outside the specification
       (test_oscillator_as_shared_reference).

       Revision eco2: fixed. In the model test its replica offsets and beats
       equal those of a code step without o to the bit, so the steady offset
       is 0, while the earlier rule, run as a variant, is still 1.37e-4 to
       1.52e-4 chip ahead at strobe 5 and 3.0e-4 chip on average in epochs
       20 to 40. The bench cases of revision eco2 pass on its RTL (1,488
       filter cycles) and fail 7 of 12 runs on the ECO revision's RTL. The
       workload run fails at the code offset r of its first beat, on that
       RTL and on the ECO revision's routed netlist alike. The filter engine's
       unit tests with the eco2 model fail 13 of 15 checks on the ECO
       revision's scalar unit and pass on revision eco2's. The layout
       change was meant for the metal layers alone but missed setup on the
       spare cells, so it adds 16 cells beside the scalar unit's program
       decode (section 19.4), and the metal-only item stays open.

4. Review of the Changed Filter Schedule
========================================

The changed filter schedule (Potteryl-VTD Block Specification, sections 6.8
and 14.2) was reviewed before its RTL was written, from the schedule and the
RTL it started from, under the rules of section 1. The schedule as first
written had every sweep write the next measurement's whole column first, ran
the column add and the gain in a pause of the walk, and used paired PH' and
K register files. The findings below changed it to what is built: the gain
issues K(3c) and K(osc) of the next column first and the next sweep starts
when the first K has landed. The run lengths are those of the Run Record:
Filter Throughput at 5 Channels, section 5.

The findings of that review are given below.

.. list-table:: Review of the changed filter schedule
   :header-rows: 1
   :widths: 4 28 7 23 18 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
     - Status
   * - T1
     - At 12 and 14 channels the lanes set the pace. The column-first phase
       issued the next column's entries a second time and the pause took
       further lane cycles. Counted by the schedule's own rules, the run grew
       by about 250 cycles at 12 channels and about 550 at 14.
     - high
     - The column-first phase, the pause and the paired register files are
       dropped. Only the part that takes no lane slot is built.
     - Filter engine unit tests at 12 and 14 channels with the step
       counters.
     - Closed. The gain lead alone shortens the run from 11,703 to 11,582
       cycles at 12 channels and from 17,410 to 17,269 at 14.
   * - T2
     - A sweep started on the first landed K read K words that the gain had
       not yet written, because the gain issued in index pairs. At 5
       channels, sweep 8 reads K(13) and K(15) at its first cycle, and they
       landed 6 and 7 cycles later.
     - high
     - The gain issues K(3c) and K(osc) first, then the pairs in the order
       in which the walk first reads them. Each K lands 1 to 5 cycles before
       its first read.
     - A ready bit for each K word in the filter engine's testbench, which
       fails a sweep that reads a word the current gain has not written, and
       the 5-channel unit test compared with the model.
     - Closed. All 13 unit checks pass. The ready-bit check fails when the
       lead cycle is removed.
   * - T3
     - The column-first phase ordered its entries by index, so a carrier's
       S entries were issued up to 16 cycles late, about 70 cycles per run
       at 5 channels.
     - medium
     - No longer applies, since there is no column-first phase. The S
       entries stay at the head of the sweep.
     - Workload run at 5 channels.
     - Closed. The workload run passes at 1,581 cycles.
   * - T4
     - The saving stated at 5 channels (50 to 100 cycles) did not follow
       from the schedule's own cycle table, which gave 26 to 42.
     - low
     - The saving is measured instead. The gain lead saves 96 cycles at 5
       channels (1,739 to 1,643), and with the overlapped band loads of the
       predict the run takes 1,581.
     - Workload run at 5 channels.
     - Closed. The goal stays a listed miss (R8).
   * - T5
     - A pause of 6 cycles or more is free of bank conflicts, so rounding it
       to a multiple of 4 cost 1 or 2 cycles per update.
     - low
     - No pause is built.
     - The lane assertion that no bank is read and written in one cycle,
       in every unit test.
     - Closed. The assertion holds at 5 to 14 channels.
   * - T6
     - The schedule gave two rules for the start of the next sweep. The
       finer one, which waited only until none of the first six reads was
       still being written, ignored the single port. A sweep started in
       cycle 87 of the listed sweep read C0 in the cycle in which the
       previous sweep wrote it.
     - low
     - Only the rule of the last issue + 7 is kept. The next sweep follows
       the gain, which follows the column step, which follows the drain of
       the previous sweep.
     - The lane assertion in every unit test.
     - Closed. The assertion holds at 5 to 14 channels.
   * - T7
     - The memory-window wait was bounded by the run length, but a window
       access is served only in idle, after the loop closure and the beats,
       so it can wait longer.
     - low
     - The Interface Specification gives the longest wait from the strobe to
       the end of the loop closure and beats, and states that the APB
       transfer is held meanwhile.
     - The meeting run. A covariance read is raised 300 cycles after a
       strobe and cut by ``presetn``. The first access after the release
       must complete after the run's last write and within the stated
       longest wait.
     - Closed. The access completes 2,079 cycles after the strobe, against
       2,400. The check fails when the stated wait is set to 1,500.
   * - T8
     - A skipped carrier update's column add, which counts for the
       saturation bit, had no slot in the pause, since the pause waited for a
       W that a skipped update never produces.
     - low
     - The column step runs the add after the sweep has drained and before
       the gather of the next update, as before the change.
     - Filter engine unit test edge cases with skipped updates, which
       compare the saturation bit with the model.
     - The edge cases pass at 5 and 12 channels. No case was built with a
       saturation that only the skipped carrier's add sets.

5. ECO Revision Review
======================

The covariance floor of the ECO revision was reviewed by the same rules before
its RTL patch was written, from the requirements, the plan, the Block
Specification and the frozen RTL and routed layout. Section numbers refer to
the Block Specification. The findings are given below. The covers that need
the ECO database are made by the ECO run and its sign-off.

.. list-table:: ECO revision review
   :header-rows: 1
   :widths: 4 28 7 23 18 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
     - Status
   * - E1
     - A floor wired from tie cells cannot be folded into the logic, so a
       full 31-bit compare and a 32-bit select take about 153 cells in each
       lane, some 310 to 380 instances in all against the limit of 200.
     - high
     - The floor is a power of two. Only its exponent is wired, the compare
       takes the sign and the exponent, and the select clears the fraction
       (section 19.2).
     - Synthesis of the patched RTL, and the instances added and moved in
       the ECO run.
     - The compare and select of one lane synthesize to 65 cells, so the
       change adds about 155 cells with the floor flags' gates and the 16
       tie cells, and 2 flops. Synthesis of the whole patched design grows
       from 99,503 to 99,805 cells and from 17,557 to 17,559 flops, because
       the timing-driven synthesis also rebuilds unchanged logic. The ECO
       run's count is open.
   * - E2
     - Synthesis folds a floor constant given as a parameter into the gates,
       and bits that share a tie cell are merged into one signal. A new value
       then needs new gates.
     - high
     - Each exponent bit has a tie cell of its own (section 19.2). A new
       value moves a bit's wire to a tie cell of the other kind in the same
       lane, which every normal exponent has (Integration Notes, section 10).
     - Netlist check that every exponent bit drives the compare and select
       from its own tie cell, and an edit of the wiring alone to another value
       proved equal to the RTL with that value.
     - In the synthesized netlist each of the 16 tie cells drives 2 or 3
       pins of its lane's compare and select. The netlist with two wires
       swapped in each lane (2^-24) is proved equal to the RTL with 2^-24,
       and is not proved equal to the RTL with 2^-20.
   * - E3
     - An unsigned compare of the bit patterns passes every negative word,
       such as -1.0 from fma(-2.0, 1.0, 1.0) in a code update, -0 from a
       flushed result, and 0xFF7FFFFF.
     - high
     - A word is below the floor when its sign bit is set, or when its
       exponent is below the floor's (section 19.2).
     - The model's floor tests, and the floor bench run with negative words,
       -0 and a negative NaN pattern in the predict and a negative variance
       in a sweep.
     - The model tests and the floor run pass.
   * - E4
     - A subnormal floor is read as zero at the next update, and a floor with
       its sign bit set breaks the compare.
     - low
     - The floor is a positive normal power of two, from 2^-126 to 2^127
       (section 19.2), and the model refuses any other word.
     - The model test of refused floor words. No bench run is made at other
       floors, because the floor is a constant of the revision.
     - The model test passes.
   * - E5
     - The predict's diagonal entries reach the banks as stores, past the
       FMA's rounded result. A floor on that result misses them, so a zero
       diagonal with zero Q and R stays zero and its update is skipped in
       every epoch.
     - medium
     - The compare and select act on the word in the write-back register,
       which holds both the FMA's result and the predict's stores, with the
       registered diagonal flag of either path. Memory-window writes carry no
       flag and are stored as given (section 19.2, and the Interface
       Specification, section 6.3).
     - Floor bench run with predict cases in both lanes, and the
       floating-point edge run's zero block with zero Q and R.
     - The floor and fp_edges runs pass. In fp_edges the zero channel's code
       update now runs with S at the floor.
   * - E6
     - A floor after the write-back register floors only the bank's copy.
       The next PH' register file and S take the unfloored word, so a
       diagonal of -1.0 makes the next update skip where the model runs it.
     - medium
     - The floored word feeds both the banks' write data and the copy into
       the next PH' register file (section 19.2).
     - Floating-point edge run and the filter engine's unit edge cases, in
       which a floored diagonal feeds the next update, compared with the
       model.
     - The fp_edges run and all 13 unit checks pass bit for bit.
   * - E7
     - The routed base revision put lane 1's write-back registers under the
       table bank, about 1,000 um from its ECO blockage, and lane 0's 100 to
       250 um from its own. Logic in the blockages would add wire that the
       reserve cannot carry.
     - medium
     - The ECO's cells replace fill and decap cells within 50 um of the
       write-back registers, 16,850 um2 at lane 0 and 44,000 um2 at lane 1.
       Sections 16.6 and 19.1 state the routed positions.
     - Distance of each new cell from its lane's write-back registers in the
       ECO run, and routed setup slack of the write-back stage at the slow
       corner.
     - The ECO places its cells beside the registers they serve, and its
       sign-off passes slack in both modes at every corner. Since release
       1.2 the lanes and their write-back registers stand at their banks'
       pin edges, and 104 of the ECO's 186 cells lie in or within 50 um of
       the reserves (filter band run record).
   * - E8
     - A new sticky STATUS bit and its clear would add flops in the core
       register file, whose clock leaves are full, besides one flop in each
       lane.
     - medium
     - Each lane holds a sticky floor flag (``wb_floor_applied``) beside its
       write-back registers, on their clock leaves. The existing STATUS_CLEAR
       bit 4 register clears it together with DIAGONAL, and the STATUS read
       mux reads the two flags as STATUS.FLOOR (section 19.2). The two flags
       are the only flops that the ECO adds.
     - Floor bench run reading STATUS after a run that floors positive
       entries only, after a clear and after a run with zero and negative
       entries. The filter engine's unit runs, which clear the flags in every
       cycle that floors, so that each set meets a clear. The clock tree
       check of the ECO database.
     - The floor run and the 13 unit checks pass. A flag whose clear wins
       fails the unit edge run, and a flag that is never cleared fails the
       floor run. The leaf count of the ECO database is open until the ECO
       run.
   * - E9
     - The scan enable nets at both lanes' write-back registers already
       drive 8 loads, and chain 2 holds 1,161 flops.
     - low
     - The ECO stitches lane 0's flag into chain 3 and lane 1's into chain 5,
       which hold 1,160 flops each, and budgets one scan enable buffer for
       each lane within the 200 instances.
     - Electrical sign-off and the scan shift simulation of the ECO
       database.
     - The ECO stitches each flag after the nearest write-back register, in
       chains 2 and 4. Its electrical check passes, and the scan shift of
       the ECO database moves data through all 16 chains and 17,634 flops.
   * - E10
     - With the floor in front of the write-back register, a diagonal entry
       is never written back as zero or negative, so STATUS.DIAGONAL could
       never be set, and its branch and mutants would go uncovered.
     - medium
     - DIAGONAL keeps its base cone. The lane's pulse register tests the
       unfloored word in the write-back register, so a zero or negative
       diagonal entry still sets it, and the new FLOOR bit records the floor
       (section 19.2).
     - Floor and fp_edges bench runs, which read both bits, the model's
       STATUS tests, and the coverage and mutants of the ECO sign-off.
     - Both runs pass. A lane that sets DIAGONAL from the floor select fails
       the floor run at its STATUS reads. The ECO sign-off's coverage and
       mutants checks pass.

6. Review of the Release 1.1 Schedule
=====================================

The schedule of release 1.1 was reviewed before its RTL was written, from the
requirements, the plan, the Block Specification, the release 1.0 RTL and the
cycle model of section 14.4 of the Block Specification. The schedule keeps
release 1.0's order of operations and takes two Newton-Raphson steps instead
of three. The review built that change in a copy of the RTL to test it. Its
findings added the alignment of the reciprocal with the state update stream
(S11.3), which is built, and corrected the cycle model. The review found no
fault in the bank pattern, the read-modify-write order between sweeps, the K
words read by a sweep, skipped updates, carrier column adds, window accesses
during a run or the run at 14 channels, since the sequencer orders every
update as before and only W arrives earlier.

The findings are given below.

.. list-table:: Review of the release 1.1 schedule
   :header-rows: 1
   :widths: 4 28 7 23 18 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
     - Status
   * - S11.1
     - The cycle model had no state update stream. W waits for the stream's
       last K read as well as for the reciprocal, and each reciprocal step
       took a stream slot, so with two steps the stream set W. The model
       predicted 1,503 cycles at 5 channels and the RTL gave 1,540.
     - high
     - The model takes the stream, its lost slots and the next program's
       start after y. It now predicts 1,535 for two steps.
     - Cycle model check against the unit test's counts of both built
       attempts.
     - Closed. The model is within 0.32% of every count (section 14.4).
   * - S11.2
     - The model's check compared 5, 8, 10, 12 and 14 channels only, and
       from 8 channels the sweep sets the pace, so one point tested the
       chain rules.
     - medium
     - The check compares every size from 5 to 14 for release 1.0 and the
       built schedule, and the two-step attempt at 5 channels.
     - Cycle model check.
     - Closed. 21 points pass within 3%, and the check fails with the
       reciprocal's step count changed in its rules.
   * - S11.3
     - The stream issues in every other cycle, and the reciprocal's steps,
       8 cycles apart, all fell in the stream's cycles. Started one cycle
       later, every step falls in a free cycle.
     - medium (a saving)
     - Built: the reciprocal waits one cycle before its first step (section
       6.8).
     - Filter unit tests at 5 to 14 channels and the bench's workload run.
     - Closed. 1,540 to 1,490 cycles at 5 channels in the unit test, 1,488
       in the workload run. 6 to 14 channels unchanged.
   * - S11.4
     - The step count was written twice in the reciprocal. Changing only
       the end test left a bypass issue after the last step, which took an
       FMA slot for nothing and no test noticed.
     - low
     - One step count in the reciprocal, and the reciprocal's unit test
       counts the FMA issues of every reciprocal.
     - Reciprocal unit test (20,000 values).
     - Closed. It fails with the bypass left on after the last step (5
       issues, expected 4).
   * - S11.5
     - No engine case had a finite S with an exponent of 126 or more, where
       W is +0 at once, or a tiny normal S, where K can saturate.
     - low
     - A filter unit case with R_CODE of 2^127 on one channel and a range
       block and Q00 of zero with R_CODE of 2^-125 on another.
     - Filter unit tests at 5 and 12 channels.
     - Closed. Both cases reach the reciprocal (S of 0x7F000000 gives W =
       +0, S of 0x01000000 gives W of 0x7E000000) and match the model.
   * - S11.6
     - No model test fixed the step count: every value in the reciprocal's
       tests was the same with two and three steps.
     - low
     - Two vectors whose results differ by one unit in the last place
       between two and three steps.
     - Model tests.
     - Closed.

7. Faults at the Ports in Release 1.5
=====================================

Six faults were found at the ports of revision eco2 at 5 and 14 channels,
after release 1.5. Each is mended in the revision that carries its cause, and
each has a test in the unit benches that fails on the release 1.5 RTL and
passes on the mended RTL. Items P1, P2, P3, P5 and P6 are mended in the base
RTL, and P4 in the ECO patch, which revision eco2 carries.

.. list-table:: Faults at the ports in release 1.5
   :header-rows: 1
   :widths: 4 30 7 25 16 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - P1
     - A broadcast requested 40 to 400 cycles before a strobe, and a loop
       closure that meets a strobe, loaded the words sent before the strobe
       at it and the rest at the next strobe. A channel that took its setup
       without its rate words ran an epoch at its old code rate.
     - high
     - The channels load pending words only at a strobe that the sequencer
       marks once the whole broadcast or loop closure has ended
       (``rate_load``, Block Specification, section 9). The filter arms at
       that strobe.
     - Control unit test ``strobe``, broadcast and closure scenarios, at 5
       and 14 channels.
     - Closed. Partial loads of 1 to 14 words out of 15 fail the release 1.5
       RTL, and every load is whole after the fix.
   * - P2
     - A broadcast request left ARMED set, so the strobe that loaded its
       words started a run on dumps made under the old words.
     - high
     - The request clears ARMED at once, ahead of a strobe in the same
       cycle.
     - ``strobe`` rearm scenario.
     - Closed. STATUS read 0x21 after the request on the release 1.5 RTL,
       0x01 after the fix.
   * - P3
     - A run still in progress at the next strobe took that strobe's
       discriminator values for its later updates.
     - medium
     - Once a run has its measurements, the values of a later pass are not
       written, and the beats keep the lock counts of the run's own pass.
     - ``strobe`` overrun scenario, the same run with and without the
       overrunning strobe.
     - Closed. Beats, rate words and table differed on the release 1.5 RTL
       and are equal after the fix.
   * - P4
     - ECO revisions: a core reset between the write-back register's edge
       and the bank's write edge put the unfloored word on the data pins,
       because the floor select came from a register with an asynchronous
       reset.
     - high
     - The select is taken from the bank write-enable pin registers, which
       have no reset. The structure check runs on the ECO and eco2
       netlists.
     - Lane bench of core resets around floored write-backs, on the ECO
       and eco2 sources, and the structure check in ``eco-checks`` and
       ``eco2-checks``.
     - Closed. 18 of 198 trials wrote the unfloored word and the structure
       check named ``wb_write`` of both lanes before the fix.
   * - P5
     - A MEM_DATA access to a missing bank whose acknowledge was crossing to
       ``pclk`` when ``rst_n`` fell ended with ``apb_slverr`` = 0.
     - medium
     - The error flag of the crossing is loaded with the acknowledge and
       kept out of the core reset, as the read data is.
     - Control unit test, 320 resets swept over the crossing at 5, 12 and
       14 channels.
     - Closed. Every reset that met the crossing failed before the fix.
   * - P6
     - The first APB_STATUS read after an APB reset alone read "core in
       reset" with the core running.
     - low
     - An APB_STATUS read waits until the synchronizers have settled.
     - Control unit test, 24 APB resets of 4 to 7 cycles.
     - Closed. Every read returned 0x00000001 before the fix.

The repair of P1 to P3 was reviewed as the plan was, by working cases
through the RTL cycle by cycle in a separate simulation. The review found
the faults below, all mended before layout.

.. list-table:: Review of the repair of P1 to P3
   :header-rows: 1
   :widths: 4 30 7 25 16 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - P7
     - A reload whose broadcast request falls in the cycle of a strobe with
       ARMED still set started a run at that strobe.
     - high
     - A strobe starts no run in the cycle of a request.
     - ``strobe`` reload scenario, with the CTRL write landed in the
       strobe's cycle, at 5 and 14 channels.
     - Closed. The repair before the review started a run in the cycle of
       the request.
   * - P8
     - A second request landing in the cycle in which a broadcast ends was
       lost and cleared the arming that the broadcast had set, so no run
       followed.
     - medium (caused by the repair)
     - A request made during a broadcast queues a second broadcast.
     - ``strobe`` queue scenario, second request at, one cycle before and
       after, and halfway before the end of the first broadcast.
     - Closed. Before the review's repair one broadcast ran for two
       requests and no run followed; now both run and the filter arms.
   * - P9
     - A run's turnaround word was sent at the strobe that loaded a later
       broadcast's words.
     - medium
     - The turnaround word goes only with a loop closure's words, and a
       load of a broadcast's words drops it.
     - ``strobe`` rearm scenario, with the checker's rule that no word goes
       with a broadcast's load.
     - Closed. A stale word went out at the broadcast's load before the
       review's repair.
   * - P10
     - The beats of a run that overran carried lock counts of a later pass.
     - low
     - The lock counts are taken when the run's own pass ends.
     - ``strobe`` locks scenario (LOCK_THRESHOLD 0, 1,024-cycle epochs), and
       every scenario's beats against their own pass.
     - Closed. The overrun run's beats carried 8 (5 channels) and 15 (14
       channels) against 7 from their own pass before the review's repair.
   * - P11
     - The documents gave strobe k + 2 for an overrun run's words, the last
       word for the load rule, no OVERRUN for a start-up broadcast that
       meets a strobe, and nothing on what follows an overrun.
     - low
     - Block Specification 6.5, 6.6 and 9, Interface Specification 4 and 7
       and Integration Notes 8 state each case.
     - none
     - Closed.
