===========================================
Run Record: Placed Timing at the Slow Corner
===========================================

1. Purpose
==========

The trial netlist must be placed on the designed floorplan with slow-corner
WNS no worse than -0.32 ns (5% of the 6.45 ns period), with scan flops,
clock gates, 5% OCV and 0.2 ns setup uncertainty, before any repair after
placement. The first placement missed that by 0.71 ns. Long paths were cut
in the RTL while it is cheap.

2. Method
=========

Each step ran ``make synth place`` from the content stamps, at 5 channels,
and read the slow-corner paths after detailed placement with ideal clocks
and placement parasitics. After every RTL change the filter, channel and
control unit tests and the sign-off bench (lock, design, bench) were rerun
and passed.

3. Results
==========

The steps are given below. Cell and wire shares are approximate.

.. table:: Placed slow-corner timing per step

   ===== =============================================== ======== ========= ===================================================
   Step  RTL change                                      WNS (ns) TNS (ns)  Worst path
   ===== =============================================== ======== ========= ===================================================
   0     none (commit 3a828a4)                           -1.03    -57.08    table read register to scalar FMA addend
                                                                            alignment: about 4.6 ns of cells and 2.4 ns of
                                                                            wire over about 2.2 mm
   1     table word registered before the scalar FMA,   -0.41    -9.54     lane 1 bank B read register to addend alignment
         FMA stage A split, predict issue check and
         reciprocal seed pipelined
   2     packer rounding half and rate sums registered   -0.57    -27.65    the same lane path; the placer moved the lane's
                                                                            FMA about 1.26 mm from its bank pins
   3     FMA addend choice moved to the head of stage B  +0.26    0         predict pair cursor, 5.6 ns of cells, local
   4     predict cursor one pair ahead (commit f3fcd9a)  +0.35    0         SRAM read data to its pin-edge register, set by
                                                                            the macro's clock-to-output
   ===== =============================================== ======== ========= ===================================================

The placed report of step 4 reads::

   worst slack max 0.35
   clk period_min = 6.10 fmax = 163.88
   pclk period_min = 15.19 fmax = 65.85

The first logic path after the SRAM read registers is lane 1's bank read
register to the FMA's aligned addend at +0.46 ns, with 3.7 ns of cells and
1.8 ns of wire over 1.2 mm. The lanes' write-back registers keep +2.33 ns,
above the 1.5 ns that the covariance-floor ECO needs.

4. Diagnosis and Open Points
============================

* The placer does not keep the FMA lanes at their banks' pin edges, nor the
  register files between the lanes, as the floorplan plans. The lane's
  addend path is therefore the most placement-sensitive one: it moved by
  0.16 ns between steps 1 and 2 with no change to the lane. Region guides
  for the lanes and the register files are the floorplan's fix and are not
  made yet.
* Hold before the tree reads -0.51 ns at the SRAM data inputs (kit hold
  time 0.77 ns against a 0.31 ns clock-to-output). The delay cells at each
  bank's pin edge are placed by the repair after the clock tree.
* The workload's filter figure rose from 2,338 to 2,357 cycles at 5
  channels, from the reciprocal's seed cycle and the state update's later
  last write.
