=========================================
Run Record: Reset From a Random Start
=========================================

1. Purpose
==========

The bench with assertions compiled in failed when the RTL started from all
ones or from random register values, while the sign-off's gate-level runs
from the same kinds of start passed. This run found the cause, fixed it and
made the reset runs from random starts part of CI.

2. Method
=========

The bench runs that reset the block (reset_alone, reset_min, reset_memory
and workload) were run on the RTL at commit 91d15b4 in two simulators:

* the project's simulator (``tools/README.rst``), with the design in two
  states from seeds 1 to 5 and from all ones, SRAM contents included, and
  the bench in four states;
* Verilator 5.046 with ``--assert``, started with ``+verilator+rand+reset+1``
  (all ones) and with ``+verilator+rand+reset+2`` from seeds 1 to 3.

The failing unit was found by starting one module's instances at a time
from random values and the rest from the usual four-state start. Probe
modules bound into the reset synchronizer, the FMA lane and the carrier NCO
printed their registers at time zero, at each clock edge in the first
20 ns and after reset. The probes were used for this run only and are not
kept.

3. Failures
===========

From all ones, Verilator stopped every run at the first ``clk`` edge
(3.2 ns)::

   [3000] %Error: vtd_fma_lane.sv:314: Assertion failed in
   potteryl_vtd_tb.dut.u_filter.g_lane[0].u_lane: lane result and captured
   read meet on the bus

From random values, both simulators ran to the end with wrong results from
the first filter run on. Seed 1 in the project's simulator gave::

   MISMATCH workload session 0 edge 84758 time 546847125: beat 0: expected
   r=3c6cbb54 v=470c91ed epoch=2 channel=0 ..., observed r=3c6b7b43 v=470c91ee
   MISMATCH reset_memory session 1 edge 552 time 332891200: bank 1 word 10
   holds 00450048, neither old a501000a nor new ffe70065

4. Diagnosis
============

The bench held ``rst_n`` and ``presetn`` low from time zero, so neither
pin had a falling edge at power-on. An RTL register with an asynchronous
clear reacts only to an edge of its clock or of its clear. In a four-state
start the synchronized resets begin unknown and fall from X to 0 at the
first clear, which is an edge at every such register. A two-state start
gives no such edge, and two failures follow.

From all ones, the core reset synchronizer starts with ``stage2`` = 1, so
the synchronized core reset stays high until the first ``clk`` edge. The
probe showed ``wb_result`` = 1 and ``capture_valid`` = 111 in lane 0 at
that moment, and the lane check at line 314, which only the synchronized
reset disables, saw both flags set. Verilator samples the disable condition
ahead of that edge's updates. The project's simulator evaluates it after
them, when the synchronizer has already cleared, and so stayed quiet.

From random values with ``stage2`` = 0 (seeds 1 and 2), the synchronized
core reset is low from time zero and never falls. Registers on the free
``clk`` clear at the first edge. A register on a gated clock whose enable
stays low through reset keeps its start value. The channels' broadcast
words (``carrier_pending``, ``code_pending``, ``setup_pending``) are such
registers, and so is the carrier NCO's ``rate`` wherever no epoch strobe
opened its gate during reset. Seed 1 showed channels 1 and 2 with
``rate`` = 26cecf52 and fc4ed417 after reset and their phases running, and
every channel's ``carrier_pending`` still random at the first strobe, which
loads it into ``rate``. The carrier phase is never restarted, so each
channel keeps a phase offset from then on, which changes its correlator
dumps, its history words and the filter's measurements. Starting only the
channel instances from random values reproduced the failure. Every other
unit (filter engine, FMA lanes, control, SRAMs) passed on its own.

Silicon has neither hazard. The clear pin of a flip-flop acts on its level,
so ``rst_n`` low clears both synchronizers and then every core register at
power-on, whatever its clock does. No register lacks a reset, and the lane
check is correct once the reset has acted. The fault lay in the bench's
power-on.

The gate-level runs pass because the sign-off's cell models add a power-on
event to the sensitivity of every flip-flop with an asynchronous clear (for
example the model of ``g_channel[0].u_channel.u_carrier.rate[0]`` in the
flattened netlist), so the clear takes effect at time zero as its level
would. The other suspects were ruled out as follows:

* synthesis keeps every register under its RTL name, so the gated
  registers exist in the netlist exactly as in the RTL;
* the reset-less payload registers of the clock crossing load before every
  use, and the control unit alone from random values passes;
* the SRAMs start with random contents in both the RTL and the gate-level
  runs, software loads every word that the filter reads, and the SRAM
  models alone from random values pass.

5. Fix
======

The bench now holds ``test_mode`` high for the first nanosecond and lowers
it before the first ``clk`` edge. ``test_mode`` forces both synchronized
resets high, so lowering it while ``rst_n`` and ``presetn`` are low makes
both fall, which gives every asynchronous clear in both domains an edge.
The change is two lines of the bench's start-up, and its checking logic is
unchanged. No RTL was changed.

``make bench-random-start`` runs reset_alone, reset_min, reset_memory and
workload from seeds 1, 2 and 3 and from all ones, 16 runs in about
11 seconds, and CI runs it after the four-state bench. reset_min applies
each reset at its minimum length (16 ``clk`` and 4 ``pclk`` cycles) alone
and together, and in each ``clk`` cycle of a pending access across the
clock crossing. reset_memory applies the core reset at its minimum length
during memory writes, and reset_alone for 64 cycles in mid-traffic.

6. Results
==========

The table below gives the runs that failed before the fix, by simulator and
start. Every run in the table passes after it.

.. table:: Failing runs before and after the fix

   ================== ============ ============================= =========
   Simulator          Start        Failing before                After
   ================== ============ ============================= =========
   project's          seeds 1, 2   workload, reset_alone,        none
                                   reset_memory
   project's          seed 3, ones none                          none
   project's          seeds 4, 5   not run                       none
   Verilator          ones         all four (lane check, 3.2 ns) none
   Verilator          seeds 1 to 3 workload, reset_alone,        none
                                   reset_memory
   ================== ============ ============================= =========

reset_min passed from every start before the fix, because it checks
registers and memory words, not the channels' results. The four-state bench
(``make bench-four-state``, all nine runs) passes with the new start-up.
So do the sign-off's design, bench, coverage and mutants checks
(``signoff run signoff/potteryl_vtd.toml --only
lock,design,bench,coverage,mutants``), with coverage at 99.35% of lines and
98.19% of branches and mutants at 27 of 30 and 19 of 20, the same four
survivors as before.

The CI target was checked against bad input twice. With the bench's fix
reverted it failed 6 of its 16 runs (workload, reset_alone and
reset_memory from seeds 1 and 2). With the fix in place and the reset
removed from the carrier NCO's ``rate`` register, it failed 12 of 16 runs,
every start of workload, reset_alone and reset_memory. An assertion added
to the lane for the purpose also failed its run.

7. Not Checked Here
===================

CI runs the random starts in one simulator only. The Verilator runs with
assertions were made by hand and are not repeated in CI. The other bench
runs (overflow, meeting, memory_map, fp_edges, reciprocal) were not run from
random starts, and the gate-level runs were not repeated.
