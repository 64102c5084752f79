=====================================================
Run Record: Spare Cells and the Metal-Only Revision
=====================================================

1. Spare Cells in the Base
==========================

The base revision of release 1.2 had no spare cells, so a late fix could not
be made in the metal layers alone. The spare stage of the Block
Specification, section 19.3, was added after global placement and before the
scan chains are stitched. Three placements were judged with the floorplan
check before the clock tree was built.

.. table:: Spare placements judged at placement

   ========================= ======== ======= ======= ==================== ========
   Rule                      Clusters Cells   Share   Farthest register    Result
   ========================= ======== ======= ======= ==================== ========
   pitch 200 um, 20 cells,   104      2,080   1.72 %  202.4 um (nand2)     reach
   second cluster by area                                                  failed
   pitch 200 um, 20 cells,   131      2,620   2.1 %   not placed           share
   second by registers 1.2                                                 too high
   pitch 190 um, 18 cells,   128      2,304   1.90 %  188.7 um (a21oi)     first
   second by registers 1.3                                                 rule
   pitch 190 um, 17 cells,   141      2,325   1.92 %  197.5 um (flop)      kept
   correction cluster by
   cells 1.15
   ========================= ======== ======= ======= ==================== ========

The first attempt gave no second cluster at all. Global placement spreads
cell area evenly (0.676 of the free area in every tile), so the second
cluster followed the registers per free area, which do vary. The second row
was counted in a scratch session only. The third row was the first rule of
the release, and section 4 gives why it was corrected to the fourth. The kept
rule reaches every register within 200 um of every kind on the placed and on
the routed layout (198.0 um at most on the routed base, to a spare flop).

The first clock tree run on the spare-bearing placement stopped with
``FLW-0961 scan_en has no input buffer of its own``: the spare flops' SCE had
been joined to the port net, ahead of the port's input buffer. The stage now
takes the net behind that buffer, as every other scan flop does.

2. SRAM Clock Lead
==================

The clocks check now measures each bank's lead over the earliest register
that takes its read data. On the routed layouts of release 1.2 it failed at
the fast corner::

   g_channel[3].u_channel.u_port.u_bank.u_macro/A_CLK fast 32 ... lead 0.043 ... limit 0.050

The tree script had held the lead over the registers' mean on placement
estimates, where channel 3 passed (0.055 ns over the mean). It now holds it
over the earliest register and aims 0.03 ns above the limit. The check was
seen to fail once with its limit raised to 0.30 ns (all 20 bank and corner
rows fail).

.. table:: SRAM clock lead over the earliest read register, routed base

   ================ ================= =================
   Corner           Release 1.2       Release 1.3
   ================ ================= =================
   slow             0.100 to 0.296 ns 0.201 to 0.419 ns
   fast             0.043 to 0.120 ns 0.085 to 0.178 ns
   ================ ================= =================

3. Base and ECO Revision Rebuilt
================================

The base was rebuilt from placement with the spare cells and the new SRAM
lead, and the ECO revision on it. Figures from the flow's extraction and
from ``signoff run --only slack,electrical`` on each layout are given below.

.. table:: Base and ECO revision before the release run

   ================================== ================= =================
   Figure                             Release 1.2       Release 1.3
   ================================== ================= =================
   routed cells                       120,974           123,068
   spare cells                        none              2,304 (1.87 %)
   sign-off setup, base               +0.386 ns         +0.272 ns
   sign-off hold, base                +0.062 ns         +0.078 ns
   clk skew, own check, slow / fast   0.135 / 0.065 ns  0.175 / 0.073 ns
   ECO cells added and moved          186 and 2         166 and 1
   ================================== ================= =================

The first ECO on the new base failed the sign-off's electrical check::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer19900/X 9 (at most 8)

The ECO's fanout repair had copied a driver over the limit, and the copy
loaded the driver's own input net (``net19900``, already at 8 loads) once
more. A driver whose inputs are at the limit now gets buffers on its own net
for the extra loads. The rebuilt ECO passes electrical, frozen and slack.

4. Revision eco2 on the Spares
==============================

The code step fix exchanges two words of the scalar unit's program, which is
decoded combinationally from the 7-bit register ``u_filter.u_scalar.pc``.
The metal-only stage (``eco2/spares.py``) takes the decode cone of the routed
ECO revision (954 cells on the first base, 1,006 nets on the second),
corrects a minimum cut of its nets as x XOR d with d = [pc in {61, 63}], and
proves the edit over all 128 pc values and, by signatures, on all 35,409
register and macro inputs against the new RTL's netlist before the layout is
touched. Moving the readers of pc[1] alone, the first plan, does not serve:
all four of them feed both the program decode and the next-pc logic.

The first layout stopped in the edit with ``ODB-0370 Attempt to disconnect
term A of dont_touch instance spare_64_nand3_0``, since the base marks its
spares do-not-touch. The stage now clears the mark on the spares it edits and
sets it again afterwards. The cut then took its four XOR2 cells from four
clusters, one 313 um from the pc flops, since each cluster held one. With
XNOR2 and MUX2 taken as corrections too and the routed slack of every decode
net read first, no cut had the slack for a correction with a 0.10 ns margin.
Runs with the margin lowered, as measurements, gave the figures below.

.. table:: Metal-only attempts of revision eco2

   ============================ ========================= =========================
   Figure                       First spare rule          Corrected spare rule
   ============================ ========================= =========================
   corrected nets, pins moved   6, 12                     6, 12
   spares used                  10, clusters 49 and 64    9, correction cluster 52
                                                          and one XOR2 of cluster 67
   distance to their logic      117 to 181 um             62 to 148 um
   nets rerouted                28                        not counted
   worst setup, flow, slow      -0.189 ns                 -0.057 ns
   worst setup, sign-off, slow  not run                   -0.211 ns (15 endpoints)
   frozen, sign-off             7 of 7 passed             7 of 7 passed
   ============================ ========================= =========================

The sign-off line of the second attempt::

   FAIL  slack  35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.21143 ns (at least 0),
         u_filter.u_scalar.pc[4]$_DFFE_PP0P_/Q to u_filter.u_scalar.addend_q[10]$_DFFE_PP_/D;
         15 of 35843 endpoints miss, by 1.19 ns in all

The decode nets that change have +0.6 to +0.9 ns of setup slack at the slow
corner in the flow's extraction, and sign-off reads these paths about 0.2 ns
worse. A correction from a spare 60 to 150 um away costs 0.5 to 0.9 ns. The
missing quantity is distance: a correction would have to sit within about 30
to 40 um of its driver and loads, which no spare rule within 2% of the cells
provides over the whole core.

5. Revision eco2 with New Cells
===============================

Since the corrected spare rule did not carry the fix, revision eco2 is made
as the requirements allow for that case: the same proved correction, built
from new cells placed at the median of their pins, legalized with every cell
of the ECO revision locked, in room taken from fill within 15 um. The cut
then admits only nets whose routed slack covers the estimated correction and
0.30 ns, the 0.10 ns margin of the spare edit and the 0.2 ns by which the
sign-off reads ECO paths below the flow. The figures below are from the
layout that the release builds.

.. table:: Revision eco2 with new cells

   ================================== =====================================
   Figure                             Value
   ================================== =====================================
   corrected nets, pins moved         6, 8
   cells added                        10 (XOR2, XNOR2, MUX2, NAND2, NOR2)
   cells moved, resized, removed      0, 0, 0
   fill cells added in the gaps       416
   nets rerouted (sign-off figure)    26
   spare cells used                   none
   sign-off setup, slow               +0.071 ns
   sign-off hold                      +0.039 ns (not an edited path)
   electrical                         19 of 19 passed
   frozen                             base_layers open (fill changed),
                                      every other item passed
   equivalence with the eco2 RTL      proved (exit 0)
   own checks                         route, floorplan, clocks, scan
                                      trace and shift, four-state reset
                                      all pass
   ================================== =====================================

The metal-only item stays open in the pending list under the frozen check's
``base_layers``. The fallback was seen to fail as it should on a correction
of the wrong polarity (``edit fails its proof``) and on a cell limit below
what the edit needs (``the edit needs 8 new cells, more than 5``).
