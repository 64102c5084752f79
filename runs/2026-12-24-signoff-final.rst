==============================================
Run Record: Sign-off of Release 1.0
==============================================

1. Run
======

``make signoff`` ran from a fresh clone of commit 54657e3 with an empty
``build/`` and an empty home folder, followed by ``make handoff handoff-eco``,
``make doc-picture-routed`` and ``signoff run --release`` on both
configurations in the same clone. The base flow, its own checks and its
sign-off, then the ECO stage, its own checks and its sign-off ran in that
order. The whole ``make signoff`` took 2,756 s.

2. Base Revision
================

The sign-off command gave::

   SIGNOFF OPEN potteryl_vtd (not signed off): 29 passed; open: goals;
   not applicable: frozen, rebuilt, levels, faults

The only open item is the throughput goal (21,856 cycles scaled against
16,000), listed in the pending list with its three attempts. The record
check passed against ``runs/signoff.csv``. The own checks gave: routed stage
pass, floorplan and utilization pass with the 9 lane items open
(``lane_placement``), clocks pass, scan chain trace and shift pass, and the
four-state reset check pass on the RTL and on the routed netlist.

.. table:: Base figures

   ================================== =====================================
   Figure                             Value
   ================================== =====================================
   synthesized cells, registers       100,421, 17,632
   placed cells                       115,550
   setup slack, func, slow / fast     +0.271 / +2.102 ns
   setup slack, shift, slow           +4.955 ns
   hold slack, fast / slow            +0.079 / +0.276 ns
   clk skew, sign-off                 0.163 ns (latency 1.717 ns)
   clk skew, own check, slow / fast   0.163 / 0.077 ns
   clock slew, port skew              133 ps, 0.043 ns
   IR drop                            0.08 %
   power on the workload              88.2 mW (clock tree 23.6 mW)
   DRC (main rules), router markers   0, 0
   coverage, lines / branches         99.28 % / 97.86 %
   mutants, all / control             96.7 % / 90.0 %
   bench filter cycles                1,581 at 5 channels
   ================================== =====================================

3. ECO Revision
===============

The ECO stage added 197 instances and moved 2 (limit 200), resized 15 and
removed 8. Its own checks gave: routed stage open on 2 global-route edges
over capacity (``eco_route_overflow``, detailed route with no violation),
clocks pass (skew 0.163 ns), scan shift through all 16 chains and 17,634
flops pass, and the four-state reset check pass on the patched RTL and the
ECO netlist.

The ECO sign-off inside ``make signoff`` was killed by the kernel for want
of memory after its mutants check, because the base configuration's release
run had been started beside it. Every check it had finished passed (lock,
design, size, bench, placement, structure, antenna, crossings, equiv,
coverage, grid, parasitics, electrical, corners, slack, macros, frozen,
gatesim, clocks, exceptions, constrained, sdc, mutants), so ``make signoff``
ended with an error. The release run of the ECO configuration in the same
clone (section 4) covers all of its checks at this commit. The ECO sign-off
with ``--record`` at commit 3242a54, on an ECO database with the same counts
from the same base, gave 29 passed and failed only on the throughput goal,
which was not yet listed for the ECO configuration.

4. Release Runs
===============

``signoff run signoff/potteryl_vtd.toml --release`` gave SIGNOFF FAIL:
29 passed, failed goals. Under the release bars an open item fails, so this
is the throughput goal again. ``signoff run signoff/potteryl_vtd_eco.toml
--release`` gave::

   SIGNOFF FAIL potteryl_vtd-eco (not signed off): 30 passed; failed: goals;
   not applicable: rebuilt, levels, faults

Every check of the ECO configuration passed at this commit (DRC, LVS, IR,
power, rtl, routing, frozen and the record among them) but the throughput
goal, the base revision's miss.

5. Hand-off Views
=================

``make handoff handoff-eco`` built, for each revision, the GDS, the LEF, the
netlist, the SPEF and Liberty view at each of the three corners and the SDC
of both modes, and read every view back.

6. Not Run
==========

DRC extra rules and density rules were not run. The ECO sign-off's last
checks inside ``make signoff`` did not complete, as given in section 3.
