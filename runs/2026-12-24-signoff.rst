=====================================
Run Record: First Whole Sign-off
=====================================

1. Purpose
==========

The first full pass takes the frozen RTL (commit f3fcd9a) through every
stage to GDS and runs the whole sign-off in both modes at the slow, typical
and fast corners, with power on the workload, static IR drop, DRC and LVS.

2. Method
=========

The layout of commit 8776c52 (clock tree, repair at both corners, routing,
fill and GDS) was judged by ``signoff run signoff/potteryl_vtd.toml`` at
commit 0c8b1eb, 8 threads, in 25 minutes. The kit's extra DRC rules were
left out, as at a release of a block over 10,000 cells.

3. Results
==========

The command's lines were::

   PASS  lock, design, size, bench, placement, antenna, grid, crossings,
         equiv, coverage, macros, parasitics, electrical, corners, slack,
         constrained, clocks, exceptions, sdc, gatesim, power, ir,
         routing, drc, mutants, lvs, rtl
   FAIL  structure    4 of 6 items passed
         fail constant_output: meas_data[0] to meas_data[4]
         fail unread_input: apb_addr[0], apb_addr[1]
   OPEN  goals        3 of 4 items passed
         fail filter_cycles_at_12_channels: 32583 (at most 16000) [open]
   ERROR record       runs/signoff.csv has no row for potteryl_vtd
   SIGNOFF FAIL potteryl_vtd (not signed off): 27 passed

The main figures of the run are given below.

.. table:: Figures of the first whole sign-off

   =============================== ====================================
   Figure                          Value
   =============================== ====================================
   setup slack, slow / typ / fast  0.330 / 1.500 / 2.039 ns (func)
   hold slack, slow / typ / fast   0.191 / 0.108 / 0.048 ns
   clock latency, skew, slew       1.813 ns, 0.285 ns, 110 ps
   port skew                       0.074 ns
   die                             2,472.48 x 1,557.36 um, 3.851 mm2,
                                   aspect 1.588
   utilization                     66.9%
   placed cells, registers         112,859, 17,528
   power on the workload           129.2 mW (clock 36.1, sequential
                                   85.3, combinational 7.0)
   static IR drop                  1.52 mV, 0.13% (limit 3%)
   DRC, router violations          0, 0
   line and branch coverage        99.4%, 98.2%
   mutants caught                  86.7% of all, 95.0% of control
   =============================== ====================================

Every SRAM figure at the fast corner rests on the kit's fast_1p32V_m55C view,
since the kit has no SRAM view at -40 C.

4. Diagnosis and Fixes
======================

* structure: bits [4:0] of the measurement beat are zero, and APB address
  bits [1:0] are ignored, both by the Interface Specification. They are now
  allowed in the configuration with those reasons (commit 6f1a8c4).
* record: no figures had been recorded. The next whole run records them.
* goals: the throughput goal is missed at the 5 channels that the size rule
  sets, and stays listed (design review R8).
* The rtl check rests 377 of its 54,335 compare points (the channels'
  wipe-off registers) on random simulation, as its note says.
* IR drop is computed with ideal supplies at the block's 32 VDD and 33 VSS
  pin shapes on TopMetal1; the drop of the chip's own grid adds to it.
* The project's own checks on the same layout (commit 21bc49d) pass but
  for the clk skew of 0.278 ns against the plan's 0.20 ns, which is listed
  open.
