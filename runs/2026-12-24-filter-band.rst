=========================================
Run Record: Filter Band of Release 1.2
=========================================

1. Purpose
==========

Release 1.1 left the FMA lanes where the placer put them: lane 0's centroid
223 um and lane 1's 527 um from the pin edge of their banks (limit 180), and
write-back registers up to 418 and 1,550 um away (limit 110). The
specification places each lane at the pin edge of its two covariance banks
(Potteryl-VTD Block Specification, sections 6.8 and 16.4) and the covariance
floor ECO beside the banks (section 19). This record covers the diagnosis of
the filter band, five layouts of it, the rebuilt ECO and the checks that
chose release 1.2's floorplan. No RTL was changed.

Every layout ran from the synthesized netlist of release 1.1 with the flow of
release 1.1 (0.5 ns data slew target). Layouts 1 to 5 ran in work trees at 4
threads; layout 5 was then rebuilt at the flow's own 8 threads from commit
ea51336 and gave the same figures at every stage.

2. Diagnosis
============

``scripts/lane_nets.py`` reads a placed or routed DEF and lists what joins
each lane to the rest of the filter. A gate counts under the unit whose
registers it alone feeds. On the placed layout of release 1.1 it gave, for
each lane:

* into the lane, 88 register groups and 5,701 source bits: each of the four
  16-entry register files (512 bits) through a read multiplexer into the
  operand registers (``u_fma.operand_a``, ``operand_b``) and the addend
  delay line (``c_delay``), the scalar unit's model constants (320 bits) and
  W (32 bits), the covariance controller's store data (32 bits), and its
  four 6-bit indices and 4-bit constant select into the same registers;
* out of the lane, 57 groups and 449 source bits: the 32-bit write-back bus
  with its 6-bit indices and valid bits into every register file, the PH'
  columns, the memory-window read data and the predict unit's pending
  indices.

The read multiplexers of both lanes (3,329 cells, 32,055 um2) were placed
beside the register files at about (340, 700) um, the files themselves at
x = 212 to 624 um and y = 552 to 916 um, the covariance controller at
(308, 1,150) um. Lane 0's centroid lay at (706, 1,138) um and lane 1's at
(1,056, 1,156) um, both far from their banks, because lane 1's banks stood
east of the gap, about 1,000 um from the files. The scalar unit (16,485
cells, 269,193 um2) lay in the south tile row. The full tables are in the
specification, section 16.4.

The layout of release 1.0 with both lanes' banks side by side overflowed 2
gcell edges. It was rerun as layout 1 below on the flow of release 1.1: its
global route overflowed no edge, so no overflowing nets could be named. Its
congestion came from the 1.0 flow, not from the bank order.

3. Layouts
==========

.. table:: Filter band layouts

   ====== ============================= ======== ===========================================
   Layout North row, west to east       Lane     Further change
                                        density
   ====== ============================= ======== ===========================================
   1      C0 C1 C2, gap, C3 table       0.60     release 1.0's side-by-side order rerun
   2      C0 C1 C2 C3, gap, table       0.60     both pairs whole and side by side
   3      as layout 2                   0.60     region for the controller, the register
                                                 files and their read multiplexers, 700 um
                                                 wide under the lanes' meeting point, 0.62
   4      C0 C1, gap, C2 C3 table       0.68     clock pin nearer the middle
   5      as layout 2                   0.68     third clock balance round
   ====== ============================= ======== ===========================================

.. table:: Lane measures on the placed layout (lane 0 / lane 1)

   ====== ================ ================ ================ ================ ============
   Layout Centroid (um)    Box corner (um)  Write-back (um)  Loop net (um)    Reserve
                                                                              (um2)
   ====== ================ ================ ================ ================ ============
   1      152.4 / 110.2    274.2 / 198.5    85.0 / 58.6      696.9 / 705.6    3,439 / 3,600
   2      150.0 / 149.1    274.2 / 266.5    88.8 / 92.6      704.1 / 694.4    3,439 / 3,439
   3      146.0 / 148.5    274.1 / 266.5    88.8 / 85.0      819.2 / 741.4    3,439 / 3,439
   4      140.6 / 142.6    247.6 / 243.8    88.8 / 85.0      724.9 / 627.9    3,439 / 3,439
   5      139.2 / 138.9    247.8 / 240.1    96.4 / 88.8      660.2 / 674.9    3,439 / 3,439
   limit  180              310              110              1,180            1,500
   ====== ================ ================ ================ ================ ============

Every layout met every lane limit at placement, and layouts 2, 4 and 5 also
on the final layout (layout 5: 139.1 / 139.0, 247.8 / 240.1, 96.4 / 88.8,
608.4 / 596.9 um and 3,439 / 3,439 um2).

.. table:: Timing, routing and own checks (flow's figures; setup at the slow corner, hold at the fast)

   ====== ========= ========= ========= ========= ========== ============ ============== ==========
   Layout Placed    Tree      Global    Routed    Overflow   Sign-off     Tile row 0     Skew, slow
          setup     setup     route     setup /              setup /      utilization    (ns)
          (ns)      (ns)      setup /   hold (ns)            hold (ns)
                              hold (ns)
   ====== ========= ========= ========= ========= ========== ============ ============== ==========
   1      +0.085    +0.455    +0.487 /  not run   0          not run      68.5% placed   not run
                              +0.069
   2      -0.302    +0.268    +0.467 /  +0.411 /  0          +0.378 /     72.5% (FAIL)   0.236
                              +0.084    +0.063               +0.052                      (FAIL)
   3      -0.058    +0.119    -0.558 /  not run   3,031      not run      72.5% placed   not run
                              -0.130                                      (FAIL)
   4      +0.121    +0.327    +0.428 /  +0.388 /  1 edge     not run      71.6%          0.240
                              +0.073    +0.084                                           (FAIL)
   5      +0.235    +0.435    +0.536 /  +0.509 /  0          +0.386 /     70.7%          0.135
                              +0.077    +0.051               +0.062
   ====== ========= ========= ========= ========= ========== ============ ============== ==========

Placed setup is before repair. Sign-off setup and hold are ``signoff run
--only slack,electrical`` (both passed where run). The pictures below show the
placed filter band of each layout, drawn by ``flow/band_picture.tcl`` (``make
picture-band``) at 1,600 pixels and scaled to 800, with the registers of lane 0 in green,
lane 1 in yellow, the covariance controller and the register files in cyan,
the scalar unit in red and the sequencer and predict unit in magenta.

.. image:: images/filter_band_plan0.png
   :width: 800
   :alt: Layout 1, placed filter band

.. image:: images/filter_band_planA.png
   :width: 800
   :alt: Layout 2, placed filter band

.. image:: images/filter_band_planB.png
   :width: 800
   :alt: Layout 3, placed filter band

.. image:: images/filter_band_planA2.png
   :width: 800
   :alt: Layout 4, placed filter band

.. image:: images/filter_band_planA3.png
   :width: 800
   :alt: Layout 5, placed filter band

Findings:

* Layout 1 kept lane 1's banks on both sides of the gap, so its region was
  1,082 um wide, and the pin edge of its write-back reserve lay in the gap.
  It was not routed.
* Layout 2 met every lane limit and sign-off's slack, but the lanes at 0.60
  filled so much of the band that the filter's spill reached the south tile
  row (72.5% after the tree, limit 72%), and the clock skew read 0.236 ns
  against the plan's 0.20 ns. The latest registers were the scalar unit's
  model registers (1.790 ns) and the earliest the core register file's
  (1.553 ns).
* Layout 3 packed the register files and their read multiplexers into one
  region: global routing overflowed 3,031 gcell edges by 6,870 tracks, the
  clock tree stage took 11.6 minutes against 1.6, and setup fell to
  -0.558 ns. A region for the shared logic was dropped.
* Layout 4 moved the gap between the pairs, bringing the clock pin to 294 um
  from the middle: the skew stayed at 0.240 ns, so the pin's place was not
  its cause, and one edge overflowed.
* Layout 5 packed the lanes at 0.68 (219.3 um deep) and ran a third clock
  balance round. The third round resized 36 tree buffers and left the spread
  at 0.132 ns on global routes, as after the second, so the lower skew comes
  from the placement. Every own check and sign-off slack passed. This is the
  release 1.2 floorplan.

4. Crossings
============

``make crossings`` times every register group that crosses into or out of a
lane on the routed layout at the slow corner (flow extraction). It fails
where a group of the list matches no register or no timed path, as it did on
a list naming a register that does not exist. On layout 5
the worst was the covariance controller's ``index_p`` into lane 1's
``operand_b``: 4.708 ns of logic and wire against the 5.15 ns stage budget
(slack +0.688 ns). The specification, section 16.4, gives the worst crossing
of each kind. In sign-off the worst path from one shared register into a
lane is ``u_cov.index_p[10]`` to ``g_lane[1].u_lane.u_fma.operand_b[20]``
with +0.409 ns, second to a path inside the scalar unit (+0.386 ns). Release
1.0's layouts with lane regions missed on such paths by up to 0.128 ns, so
this revision needs no per-lane copy of a shared register and no RTL change.

5. ECO on the New Base
======================

The ECO of release 1.1 rebuilt on layout 5 added 226 cells and moved 3,
over the limit of 200. The cone matcher found fewer shared sources: a bit of
the write-back word reaches both banks and the write-back bus through a hold
delay cell and repair buffers, and one of those buffers also feeds the
status flag ``diagonal_low``, which must keep the unfloored value. Each such
source was given up and its pins forced one by one. The changes below were
made in turn, each judged by the ECO's counts and sign-off's slack check.

.. table:: ECO on the release 1.2 base

   ========================================= ======= ===== ======= ========== =========
   Change                                    Edit    Added Moved   Slew       Sign-off
                                             cells                 buffers    setup (ns)
   ========================================= ======= ===== ======= ========== =========
   matcher of release 1.1                    212     226   3       3          not run
   a pin's own net forced once for every     184     216   12      23         not run
   changed input on it
   gates on macro pins start midway          184     213   1       20         not run
   between their pins
   status taps behind repeaters moved back   158     197   14      32         -1.054
   onto the unforced source
   no match behind a hold delay cell         158     196   14      31         -0.658
   new logic pulled to the cells on its      158     186   2       21         +0.386
   nets (5 rounds, nets of up to 8 pins)
   ========================================= ======= ===== ======= ========== =========

With the status taps moved back, every changed pin is forced at a shared
source (192 of 193). The miss of -1.054 ns ran from ``result[23]`` through
two hold delay cells (0.91 ns) and the floor compare into ``bus_data``; with
the compare taken from the register itself it was -0.658 ns, spent in seven
repair buffers between compare gates placed beside the registers they were
copied next to. Pulling the new logic together removed them. The cone proof
passed on every step (197 of 197 cones).

The reserves were first written back into the ECO database after
legalization, so that the floorplan check could measure them there. The
sign-off's placement check then failed on 1,952 ECO and fill cells inside
them, since it counts every placement blockage as hard. The ECO now leaves
them released, and its floorplan check reads the reserve boxes from the base
layout (``--reserves-def``). Without that option, and without the allowance
for the two new flops in the chain balance (``--added-flops``), the check
fails on the ECO layout, as it should.

The final ECO adds 186 cells and moves 2 (188 against 200; sign-off's own
count ``eco_cells_added_and_moved`` is also 188). 44 of its cells
lie in a reserve and 60 more within 50 um of one; the rest drive bank pins
along the edges or sit at the register file. The ECO's own checks all pass:
route (setup and hold at both corners, no DRC marker, no overflow),
floorplan with every lane limit (reserves 3,169 and 3,307 um2 still free),
clocks (skew 0.137 ns), scan shift through the 16 chains with the two new
flops, and the four-state reset check of the patched RTL and netlist.
Sign-off's slack check passed at +0.386 ns setup and +0.062 ns hold.

6. Power
========

Sign-off's power and IR checks on layout 5 (4 threads, identical layout)
passed: 89.66 mW on the workload, 1.8% over release 1.1's 88.1 mW, within
the 5% allowed.

7. Open
=======

* The release sign-off figures of this floorplan are in the sign-off record
  of release 1.2.
* The ECO's slew repair still adds 21 buffers, most on lane 0's bank write
  data, which one net carries to both banks 456 um apart.
