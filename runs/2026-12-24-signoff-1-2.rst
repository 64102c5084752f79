==============================================
Run Record: Sign-off of Release 1.2
==============================================

1. Run
======

``make -k signoff`` ran alone on the machine from a fresh clone of commit
ddd12fa with an empty ``build/`` and an empty home folder. It built the base
revision to GDS, ran its own checks and its sign-off, then the ECO stage, its
own checks and its sign-off, and took 3,325 s. ``signoff run --release`` then
ran on both configurations in the same clone, one after the other, and the
hand-off views of both revisions were built beside them (section 5).

2. Base Revision
================

The sign-off command gave::

   SIGNOFF OPEN potteryl_vtd (not signed off): 29 passed; open: goals;
   not applicable: frozen, rebuilt, levels, faults
   fail filter_cycles_at_12_channels: 20570 (at most 16000)

The record check passed against ``runs/signoff.csv``, into which the release
1.2 figures had been recorded before the run. The own checks gave: routed
stage pass, floorplan and utilization pass with every lane item passing (no
item open), clocks pass, scan chain trace and shift pass (17,631 flops on 16
chains), and the four-state reset check pass on the RTL and on the routed
netlist.

.. table:: Base figures against release 1.1

   ================================== ===================== =====================
   Figure                             Release 1.2           Release 1.1
   ================================== ===================== =====================
   synthesized cells, registers       99,774, 17,631        99,774, 17,631
   placed cells                       120,974               120,023
   utilization (cells and SRAMs)      69.2 %                69.0 %
   wire length                        6.14 m                5.92 m
   setup slack, func, slow / fast     +0.386 / +2.173 ns    +0.452 / +2.080 ns
   setup slack, shift, slow           +5.108 ns             +5.228 ns
   hold slack, fast / slow            +0.062 / +0.195 ns    +0.074 / +0.273 ns
   clk skew, sign-off                 0.150 ns (latency     0.154 ns (latency
                                      1.930 ns)             1.840 ns)
   clk skew, own check, slow / fast   0.135 / 0.065 ns      0.186 / 0.074 ns
   clock slew, port skew              99 ps, 0.054 ns       144 ps, 0.053 ns
   IR drop                            0.08 %                0.12 %
   power on the workload              89.7 mW (clock tree   88.1 mW (clock tree
                                      24.4 mW)              23.5 mW)
   DRC (main rules), router markers   0, 0                  0, 0
   coverage, lines / branches         99.28 % / 97.86 %     99.28 % / 97.86 %
   mutants, all / control             96.7 % / 90.0 %       96.7 % / 90.0 %
   bench filter cycles                1,488 at 5 channels   1,488
   lane centroids from the pin edge   139.1 / 139.0 um      223 / 527 um
   farthest write-back registers      96.4 / 88.8 um        418 / 1,550 um
   ================================== ===================== =====================

The worst setup path lies inside the scalar unit (+0.386 ns); the worst path
from a shared register into a lane is ``u_filter.u_cov.index_p[10]`` to lane
1's ``operand_b[20]`` (+0.409 ns). Power rose 1.8 %, within the 5 % that
this release allows, with the longer wiring of the band.

3. ECO Revision
===============

The ECO stage added 186 instances and moved 2 (limit 200), resized none,
removed 9 and rerouted 307 nets, with no edge over capacity. The sign-off
command gave::

   SIGNOFF OPEN potteryl_vtd-eco (not signed off): 30 passed; open: goals;
   not applicable: rebuilt, levels, faults

Its figures are setup +0.386 ns at the slow corner and +2.173 ns at the fast
corner, hold +0.062 ns, 121,151 placed cells, 89.7 mW, coverage 99.17 % and
97.63 %, mutants 96.7 % and 90.0 %, and ``eco_cells_added_and_moved`` 188.
Its own checks gave: routed stage pass, floorplan with every lane item
passing (reserves 3,169 and 3,307 um2 still free), clocks pass (0.137 ns),
scan shift through all 16 chains and 17,633 flops pass, and the four-state
reset check pass on the patched RTL and the ECO netlist.

4. Release Runs
===============

``signoff run --release`` ran on each configuration in the same clone, one
after the other (1,372 s and 1,275 s). It gave::

   SIGNOFF FAIL potteryl_vtd (not signed off): 29 passed; failed: goals;
   not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL potteryl_vtd-eco (not signed off): 30 passed; failed: goals;
   not applicable: rebuilt, levels, faults

In both revisions the release run fails on the throughput goal alone
(``filter_cycles_at_12_channels``: 20,570 against 16,000), which ``make
signoff`` reports as open from the pending list. CI (``.ci/run``) passed at
the same commit in a clean clone with an empty home folder, run beside the
release runs, in 1,308 s.

5. Hand-off Views
=================

``make handoff handoff-eco check-views`` built the views of both revisions
in the same clone at commit ddd12fa, each corner's SPEF and Liberty view in
a layout session of its own, and read them back in 100 s. Both revisions
gave ``views checked: 3 corners, 299 pins, 5 arcs``; one clock-to-output arc
of each interface grows from the fast corner to the slow one, for example
(base, ns)::

   clock  output           fast     typ      slow
   clk    turn_rate[0]     0.9773   1.4496   2.2814
   clk    meas_valid       1.0869   1.6231   2.5697
   clk    scan_out[0]      1.2758   1.9285   3.0808
   pclk   apb_ready        0.3723   0.5566   0.8882
   pclk   apb_rdata[0]     0.3712   0.5514   0.8733

The ECO revision's arcs agree within 0.02 ns. The views are build results and
are not committed; ``make handoff handoff-eco`` rebuilds them.

6. Not Run
==========

The DRC extra rules and density rules were not run on the release 1.2
layouts. On release 1.1's base layout the extra rules found no marker and
the density rules failed for want of fill (Run Record: Sign-off of Release
1.1, section 5). The SRAM clock lead over each bank's own read registers has
no script of its own.
