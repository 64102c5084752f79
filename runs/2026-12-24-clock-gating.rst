=============================================
Run Record: Clock Gating of the Filter Engine
=============================================

1. Cause
========

The whole sign-off put 129.2 mW on the bench workload, of which the
registers took 85.3 mW and the clock tree 36.1 mW. Only the channels'
registers sat behind clock gates (5,795 of 17,528 registers, 33.1%). The
filter engine, with about 7,700 registers, was clocked in every cycle,
although a filter run lasts under 3,000 of the 31,000 cycles of an epoch at
5 channels (2,357 cycles to its last covariance write). The RTL change below
is made for that power figure.

2. Fix
======

``vtd_filter_engine`` gates three groups of registers through
``vtd_clock_gate``, with ``test_enable`` (``test_mode`` or ``scan_en``)
forcing every gate open as in the channels. The specification (section
17.2, Filter engine clock gates) gives the groups and their enables:

* the four register files and the column words for S, enabled in exactly
  the cycles in which they load (a bus word from either lane or a column
  copy),
* the covariance controller and the predict, enabled during a core reset,
  while the filter is busy, a broadcast is pending or active, or a memory
  window request is pending, and for 16 cycles after,
* the scalar unit with its FMA and the reciprocal, enabled as above and
  also on every discriminator value written to the engine.

The sequencer, the table controller, both FMA lanes and the SRAMs stay on
the free clock. No other module changed. The filter unit test build now
compiles the clock gate wrapper and its cell model.

3. Method
=========

Every step ran on the RTL of commit 91d15b4 with the change above. The
checks and the commands were:

* the filter unit tests (``python3 tests/unit/filter/run_tests.py``), the
  control unit tests (``make -C tests/unit/control all``), the bench
  (``signoff run signoff/potteryl_vtd.toml --only bench``) and every bench
  run in the four-state simulator (``make bench-four-state``),
* every bench run compared with the same run on the ungated RTL, cycle by
  cycle, at the ports and at the outputs of the filter engine,
* ``make synth check-structure``, and the share of gated registers read from
  the netlist by ``scripts/gated_share.py``,
* ``make NUM_CORES=4 final``, then ``signoff run signoff/potteryl_vtd.toml
  --only slack,electrical,power``, ``make equiv``, ``make check-clocks``,
  ``make check-scan``, ``make check-xprop`` and ``make check-route``.

The base layout was rebuilt from commit 91d15b4 with the same flow and gave
the recorded sign-off slack of +0.330 ns again, so the figures below compare
like with like.

4. Results
==========

The figures before and after the change are given below. Power is the
sign-off's, on the workload run at the typical corner. Slack is the
sign-off's in the functional mode, skew that of ``make check-clocks`` on the
routed database.

.. table:: Before and after

   ================================= =================== ===================
   Figure                            Before (91d15b4)    After
   ================================= =================== ===================
   registers behind clock gates      5,795 of 17,528     10,876 of 17,538
                                     (33.1%), 40 gates   (62.0%), 43 gates
   synthesized cells                 98,773              98,922
   power on the workload             129.2 mW            91.4 mW
   clock tree                        36.1 mW             26.8 mW
   registers (sequential)            85.3 mW             57.1 mW
   combinational                     7.0 mW              6.9 mW
   setup slack, slow / fast          +0.330 / +2.039 ns  +0.298 / +2.150 ns
   hold slack, slow / fast           +0.191 / +0.048 ns  +0.282 / +0.080 ns
   clk skew, slow / fast             0.278 / 0.112 ns    0.184 / 0.067 ns
   write-back leaves per lane        9, at most 6 sinks  9, at most 6 sinks
   router DRC markers                0                   0
   global route overflow             0                   1 gcell edge
   ================================= =================== ===================

The gates are open for a small part of each run. On the workload run
(144,034 cycles, software set-up included) the register file gate was open
in 1,163 cycles, the covariance and predict gate in 13,855 and the scalar
gate in 13,945. All 12 filter unit checks and 13 control unit tests pass,
the bench passes in all 9 runs under Verilator and in the four-state
simulator, and the port and engine traces of every run equal the ungated
RTL's in every cycle. The comparison was seen to fail on an engine whose
file enable left out the column copy. The placed netlist is proved equal to
the RTL::

   equivalence proof of the placed netlist: equivalent (exit 0)

The four-state reset check of ``make check-xprop`` passes on the RTL and on
the routed netlist. The scan chains hold all 17,538 flops, and the shift
simulation of ``make check-scan`` passes on all 16 chains (1,161 or 1,162
flops on each ``clk`` chain). The clock script still finds the write-back
registers of both lanes and builds their leaves as before::

   Lane 0: 51 write-back registers on 9 leaves of at most 6 sinks
   Lane 1: 51 write-back registers on 9 leaves of at most 6 sinks

5. Gated Lanes
==============

The first two layouts also gated each FMA lane through a gate of its own,
with the run enable. The figures of those layouts are given below.

.. table:: Layouts with gated lanes

   ========================================= ========== =========== =================================
   Layout                                    Power (mW) Setup slow  Worst path
                                                        (ns)
   ========================================= ========== =========== =================================
   lanes gated (13,238 registers, 75.5%)     70.1       -0.644      lane 1 bank B read register to
                                                                    the FMA alignment, 61 endpoints
   lanes gated, bank read registers free     70.9       -0.004      scalar program counter to scalar
                                                                    state, 1 endpoint
   ========================================= ========== =========== =================================

In the first layout the read register drove 151 fF through a chain of
single-strength cells, and the lane's gated tree launched it 0.26 ns after
the alignment register's clock::

   0.9130    2.9846 v u_filter.g_lane[1].u_lane.read_b[9]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   1.2566    4.2411 ^ _083381_/Y (sg13g2_inv_1)
   -0.6443   slack (VIOLATED)

With the lanes gated, the clock-leaf script found the write-back
registers below the lane gates and built the same 9 leaves per lane, so it
needed no change. The lane's path from the bank through the read register
to the alignment stage already set the placed timing of the ungated design,
and the lanes therefore stay on the free clock. Gating them would save
another 20 mW once that path has margin.

6. Open and Unchecked
=====================

* Global routing leaves one Metal2 edge over its adjusted capacity by one
  track, at (1,094.4, 302.4) um in the south tile row, which
  ``make check-route`` reports as a miss. Detailed routing is clean, and a
  Metal2 adjustment of 0.43 instead of 0.45 left the same edge over.
* The mutants and coverage checks of the sign-off were not run. A zero
  drain changed no bench output, so a mutant of the drain count can only be
  set aside by the command's proof.
* DRC, LVS, IR drop and the gate-level simulations were not run on this
  layout, and the write-back stage's slack for the ECO was not read again.
