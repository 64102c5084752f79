==============================================
Run Record: FMA Lanes at Their Banks' Pin Edge
==============================================

1. Purpose
==========

The specification places each FMA lane at the pin edge of its two covariance
banks, because the read-modify-write closes in 6 cycles (Potteryl-VTD Block
Specification, section 6.8). The base placement did not keep the lanes
there. This run added the lane measures to the floorplan check, held the
lanes under their banks with placement regions, and took the result through
routing and the sign-off's slack check.

2. Method
=========

The check was first run on the base placed layout. The regions were then
added and the layout rebuilt with 4 threads::

   make NUM_CORES=4 place def check-floorplan
   make NUM_CORES=4 place-summary
   make NUM_CORES=4 cts grt
   make NUM_CORES=4 final
   signoff run signoff/potteryl_vtd.toml --only slack --out build/signoff/slack

The same slack check was run on the base routed layout before the change.
The slack of the lanes was read from the sign-off's endpoint list in the
functional mode, with scan data pins left out. The loop covers every lane
endpoint and the banks' pins. The lane's input registers (operands, addend,
operation tags, and the bank address and enable registers), whose data come
from the sequencer and the register files, are listed apart.

3. Results
==========

On the base placement the check failed 9 of its 10 lane items::

   FAIL  lane centroid          g_lane[1]: 6307 cells, centroid 560.0 um from the pin edge of u_bank_a and u_bank_b, at most 180
   FAIL  lane bounding box      g_lane[1]: 2421.1 x 627.5 um, farthest corner 1690.3 um from the pin edge, at most 310
   FAIL  write-back registers   g_lane[1]: 51 registers, farthest 1527.3 um from the pin edge (u_filter.g_lane[1].u_lane.wb_index_b[4]$_DFF_P_), at most 110
   FAIL  read-modify-write net  g_lane[1]: longest of 455 nets 1592.6 um HPWL (net25915), at most 1180
   FAIL  ECO reserve            g_lane[1]: 0 um2 free in 0 partial blockage within 50 um of the write-back registers' centroid, at least 1500
   9 of the floorplan and scan checks failed

With the regions every item passed, on the placed and on the final layout
alike. The lane figures are given below (lane 0 / lane 1).

.. table:: Lane measures

   ================================== =================== ===================== =========
   Measure                            Base placement      Regions               Limit
   ================================== =================== ===================== =========
   centroid from the pin edge (um)    205.3 / 560.0       157.7 / 156.2         180
   farthest bounding-box corner (um)  591.6 / 1,690.3     277.8 / 266.7         310
   farthest write-back register (um)  353.4 / 1,527.3     85.0 / 92.6           110
   longest loop net, HPWL (um)        782.3 / 1,592.6     671.5 / 726.1         1,180
   free ECO reserve (um2)             none within reach   3,439 / 3,439         1,500
   ================================== =================== ===================== =========

The timing and routing figures are given below. The base stage figures come
from the first routed run (Run Record: First Layout Through Routing) and were
not rerun here. Both sign-off columns were run here.

.. table:: Timing and routing

   ============================================== =================== ===================
   Figure                                         Base                Regions
   ============================================== =================== ===================
   placed setup WNS, slow / fast (ns)             +0.348 / +2.131     -0.056 / +2.035
   clock tree setup WNS, slow / fast (ns)         +0.360 / +2.166     +0.110 / +2.133
   global route setup WNS, slow (ns)              +0.475              +0.507
   routed setup WNS, slow, flow estimate (ns)     +0.439              +0.308
   global route overflow (gcell edges)            0                   1
   router DRC markers                             0                   0
   sign-off setup WNS, slow (ns)                  +0.330              -0.128
   sign-off hold WNS (ns)                         +0.048              +0.072
   loop setup, slow (ns)                          0.514 / 0.500       0.524 / 0.431
   loop setup, fast (ns)                          3.932 / 3.944       3.915 / 3.900
   loop hold, fast (ns)                           0.133 / 0.126       0.134 / 0.130
   SRAM read into the read registers, slow (ns)   0.535 / 0.500       0.538 / 0.515
   write-back stage setup, slow (ns)              2.250 / 2.174       1.694 / 1.983
   write-back stage setup, fast (ns)              4.651 / 4.650       4.510 / 4.581
   input registers setup, slow (ns)               0.777 / 0.752       -0.004 / -0.128
   ============================================== =================== ===================

The fast-corner SRAM figures rest on the -55 C view of the SRAM and are
estimates.

4. Diagnosis
============

In the base placement the placer spread lane 1 from the west edge of the die
to the east, with its registers' centroid at x = 891 um, 700 um west of its
banks. The write-back registers of both lanes lay far from the ECO reserve.

Each lane now has four regions under its banks for global placement: a
write-back region around the reserve, a pin-edge strip under each bank for
the cells on that bank's pins, and the lane region below them. The placer
kept every cell that is not a member out of a region, also the buffers of
repair (one ``load_slew`` buffer on a write-back net was legalized just under
the lane region, 260 um from its loads). The regions are therefore removed at
the start of repair. A single strip for both banks let a bank's address
register sit under the other bank (``pin_address_a[3]`` at x = 850 um), so
each bank got its own strip. Letting placement spread once more after the
regions were lifted moved lane 1's write-back registers 187 um from the edge,
so that step was not kept.

The loop itself kept its slack. The sign-off miss of -0.128 ns lies on three
paths from the covariance controller's index registers through the register
file's read select into the lanes' operand registers::

   fail setup/func/slow_1p08V_125C: -0.12793 ns (at least 0), u_filter.u_cov.index_k[10]$_DFFE_PP_/Q to u_filter.g_lane[1].u_lane.u_fma.operand_b[8]$_DFF_P_/D; 3 of 35515 endpoints miss, by 0.1334 ns in all

The flow's estimate read +0.308 ns after routing, so repair did not see these
paths. Three variants were tried and dropped:

* The operand registers left out of the regions, at a density of 0.62, moved
  the miss to -0.062 ns on one endpoint, but took lane 0's write-back stage
  to 1.475 ns, under the 1.5 ns that the ECO keeps.
* The registers that start the write-back stage placed in its region took
  the stage to 1.130 ns and 1.578 ns, because its rounding gates stayed in
  the lane region.
* The rounding gates added to that region pushed the lane's bus into the
  register files to -0.880 ns and global routing to 17 overflowing edges.

The regions kept here hold both write-back stages above 1.5 ns. Global
routing overflows by one track on one gcell edge, under the table bank
between the lanes, where the register files' wires meet them. The variants
left 1 to 17 such edges. The router finished with no DRC marker and no
antenna violation.

5. Further Layouts
==================

Three more layouts were made on the RTL with the filter run at 1,581 cycles,
the engine's clock gates and the balanced clock tree, each judged by the
routed-stage check and the sign-off's slack check.

* Regions with a repair margin of 0.10 ns after the clock tree and Metal3 at
  0.45: the sign-off read -0.097 ns on ``u_filter.u_cov.index_k[6]`` into
  lane 1's addend delay line, and global routing left 7 edges over.
* Regions with the north row reordered so that both lanes' banks lie side by
  side (C0, C1, C2, C3, then the table), which halves the distance from the
  shared logic to the far lane: setup +0.128 ns and hold +0.026 ns in the
  sign-off, every lane limit met, but 2 horizontal edges over capacity by one
  track each at y of about 1,000 um in the filter band. The ECO reserves
  follow the lanes' bank pairs by name, so that the reorder keeps them.
* The same with Metal3 at 0.45 to clear those edges: 1 edge over, and setup
  fell to -0.379 ns.

.. table:: Layouts on the final RTL

   ================================== ========== =========== =========== ========
   Layout                             Flow setup Sign-off    Sign-off    Overflow
                                      (ns)       setup (ns)  hold (ns)   (edges)
   ================================== ========== =========== =========== ========
   free placement                     +0.377     +0.271      +0.079      0
   regions, margin 0.10, Metal3 0.45  +0.288     -0.097      +0.074      7
   regions, banks side by side        +0.276     +0.128      +0.026      2
   as above, Metal3 0.45              +0.087     -0.379      +0.036      1
   ================================== ========== =========== =========== ========

No layout with regions passed both the slack check and the routed-stage
check, so this revision places the lanes freely (``LANE_REGIONS = 0``), and
the floorplan check reports the lanes' distances as open under the
``lane_placement`` row of the pending list. On the free placement lane 0's
centroid lies 217 um and lane 1's 553 um from their pin edges, and the
farthest write-back registers 380 um and 1,560 um. The covariance floor ECO
therefore places its cells beside the write-back registers, not in the
reserves.

6. Open and Not Checked
=======================

* Sign-off setup is negative (-0.128 ns on 3 endpoints), so this layout
  fails the slack check that passed before. Repair with a setup margin at the
  clock tree stage, or a place for the register files between the lanes,
  has not been tried.
* Global route overflow is 1 edge against 0 before, and the routed-stage
  check fails on it until the layer adjustments or the placement remove it.
* Only the slack check of the sign-off was run. Clocks, electrical, DRC and
  LVS of the new layout were not run, and the clock leaves of the write-back
  registers were not counted again.
