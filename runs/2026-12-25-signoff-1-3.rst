==============================================
Run Record: Sign-off of Release 1.3
==============================================

1. Run
======

``make -k signoff`` ran alone on the machine from a fresh clone of commit
20024bf with an empty ``build/`` and an empty home folder. It built the base
revision to GDS, ran its own checks and its sign-off, then the ECO stage and
revision eco2 with their own checks and sign-offs, and took 4,134 s with exit
status 0. ``signoff run --release`` then ran on the three configurations in
the same clone, one after the other, and the hand-off views of the three
revisions were built and checked beside them (section 5).

2. Verdicts
===========

.. table:: Verdicts of release 1.3

   ============ ============================================ =====================================
   Revision     make signoff                                 signoff run --release
   ============ ============================================ =====================================
   base         SIGNOFF OPEN, 29 passed, goals open          SIGNOFF FAIL, 29 passed, goals failed
   ECO          SIGNOFF OPEN, 30 passed, goals open          SIGNOFF FAIL, 30 passed, goals failed
   eco2         SIGNOFF OPEN, 29 passed, frozen and goals    SIGNOFF FAIL, 29 passed, frozen and
                open                                         goals failed
   ============ ============================================ =====================================

The lines of ``make signoff``::

   SIGNOFF OPEN potteryl_vtd (not signed off): 29 passed; open: goals;
   not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN potteryl_vtd-eco (not signed off): 30 passed; open: goals;
   not applicable: rebuilt, levels, faults
   SIGNOFF OPEN potteryl_vtd-eco2 (not signed off): 29 passed; open: frozen,
   goals; not applicable: rebuilt, levels, faults
   sign-off: the command and every own check passed, or their misses are
   listed in signoff/pending

The open goal of every revision is the throughput goal (20,570 against
16,000). Revision eco2's frozen check fails on ``base_layers`` alone, since
its 10 new cells took the place of 51 fill cells (``fail base_layers: 51
changes: FILLER_172_2496 (sg13g2_fill_2 gone from 1208.16 661.5 R0) ...``);
placement, clock tree, pins, pin order, ports and outline pass. The record
check passed against ``runs/signoff.csv``, recorded at commit 20024bf for
all three configurations. The own checks passed on every revision: routed
stage, floorplan and utilization with every lane and spare item, clocks
with the SRAM clock lead, scan chain trace and shift, and the four-state
reset check on the RTL and the routed netlist.

3. Figures
==========

.. table:: Figures of the three revisions against release 1.2

   ================================== ================ ================ ================ ================
   Figure                             Base 1.3         ECO 1.3          eco2 1.3         Base 1.2
   ================================== ================ ================ ================ ================
   synthesized cells                  99,774           100,080          100,180          99,774
   placed cells (spares)              124,486 (2,325)  124,652          124,662          120,974
   cells added, moved                 n/a              175, 0           10, 0            n/a
   utilization (cells and SRAMs)      70.0 %           70.0 %           70.0 %           69.2 %
   wire length                        6.19 m           6.21 m           6.21 m           6.14 m
   setup slack, func, slow / fast     +0.378 /         +0.099 /         +0.071 /         +0.386 /
                                      +2.079 ns        +2.079 ns        +2.079 ns        +2.173 ns
   setup slack, shift, slow           +5.186 ns        +5.186 ns        +5.186 ns        +5.108 ns
   hold slack, fast / slow            +0.039 /         +0.039 /         +0.039 /         +0.062 /
                                      +0.211 ns        +0.212 ns        +0.212 ns        +0.195 ns
   clk skew, own check, slow / fast   0.133 / 0.066 ns 0.133 / 0.067 ns 0.133 / 0.067 ns 0.135 / 0.065 ns
   SRAM clock lead, fast, least       0.062 ns         0.062 ns         0.062 ns         0.043 ns
   IR drop                            0.09 %           0.09 %           0.09 %           0.08 %
   power on the workload              89.3 mW          89.4 mW          89.4 mW          89.7 mW
   DRC (main rules), LVS              0, clean         0, clean         0, clean         0, clean
   coverage, lines / branches         99.28 / 97.86 %  99.17 / 97.63 %  99.17 / 97.63 %  99.28 / 97.86 %
   mutants, all / control             96.7 / 90.0 %    96.7 / 90.0 %    96.7 / 90.0 %    96.7 / 90.0 %
   rtl points on random cycles        370 of 54,644    368 of 54,650    369 of 54,650    368 of 54,650
   ================================== ================ ================ ================ ================

The setup row gives the worst of the setup and recovery checks. Power stays
within 0.5 % of release 1.2's 89.7 mW. The worst check of the ECO revision is
the recovery of ``u_filter.g_lane[0].u_lane.meta_valid[3]`` from the core
reset synchronizer, +0.099 ns against +0.438 ns in the base; the ECO's two
new flops take their reset from the same tree, which was not analysed
further. Revision eco2's worst setup path runs from ``u_filter.u_scalar.pc``
through its new cells to ``addend_q[10]`` (+0.071 ns, +0.378 ns in the base
and ECO revision). Hold is set by the same input path (``sample_data[2]``) in
every revision.

4. Release Runs
===============

``signoff run --release`` ran on each configuration in the same clone, one
after the other, and took 1,150 s (base), 1,168 s (ECO) and 1,197 s (eco2)::

   SIGNOFF FAIL potteryl_vtd (not signed off): 29 passed; failed: goals
   SIGNOFF FAIL potteryl_vtd-eco (not signed off): 30 passed; failed: goals
   SIGNOFF FAIL potteryl_vtd-eco2 (not signed off): 29 passed; failed: frozen, goals

A release run allows nothing open, so the listed misses fail there: the
throughput goal in every revision and revision eco2's ``base_layers``.

5. Hand-off Views and Equivalence
=================================

``make handoff handoff-eco handoff-eco2`` built the views of the three
revisions in the clone, one corner a session, and read them back::

   views checked: 3 corners, 299 pins, 5 arcs
   views against routed timing: pass (3450 arcs compared, 0 failed)

Each revision gave these two lines. The largest difference between a view
and the routed block's own timing is 9.1 ps (setup of ``apb_addr[8]`` at the
slow corner), and clock to output agrees within 3.5 ps at every corner.
``make eco-equiv`` and ``make eco2-equiv`` in the clone proved the routed
ECO and eco2 netlists equal to their patched RTL (``Verdict: EQUIVALENT
(exit 0)``). The base's routed netlist was proved by CI's ``make
equiv-routed`` at the same commit.

6. Continuous Integration
=========================

``bash .ci/run`` passed in a fresh clone of commit 20024bf with an empty home
folder in 1,146 s, run beside the first release run. It now also applies the
eco2 patches and runs the eco2 configuration's lock, design and bench checks.

7. DRC With Extra and Density Rules
===================================

The sign-off's DRC ran on each revision's final GDS in the clone, from
copies of the configurations that differ in ``extra_rules = true`` and
``density = true`` alone (``--only drc``), after the release runs. The base
took 5,162 s and the ECO revision 5,330 s, side by side, and revision eco2
5,427 s, started during them. In all three, the main
rules (front end, back end, wells) and all six extra-rule decks ended with no
marker, and the check failed on the 12 density rules alone::

   FAIL  drc          3 of 15 items passed, 5162 s
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
         fail rule/M2Fil.h: 18 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...

The block carries filler cells but no metal or active fill, so every layer
lies below the kit's minimum density, as in release 1.1. The densities of
the three layouts are given below.

.. table:: Layer densities of release 1.3

   ============ ========== ========== ========== ===============
   Layer        Base       ECO        eco2       Kit's range
   ============ ========== ========== ========== ===============
   Activ        33.82 %    33.87 %    33.87 %    35 to 55 %
   GatPoly      16.84 %    16.88 %    16.88 %    at least 15 %
   Metal1       30.98 %    30.99 %    30.99 %    35 to 60 %
   Metal2       12.47 %    12.48 %    12.48 %    35 to 60 %
   Metal3       16.15 %    16.17 %    16.17 %    35 to 60 %
   Metal4       13.70 %    13.72 %    13.72 %    35 to 60 %
   Metal5       12.35 %    12.42 %    12.42 %    35 to 60 %
   TopMetal1    5.70 %     5.70 %     5.70 %     25 to 70 %
   TopMetal2    0.00 %     0.00 %     0.00 %     25 to 70 %
   ============ ========== ========== ========== ===============

Two earlier attempts ran out of memory and were abandoned: the base run
beside the ECO release run, whose decks the kernel stopped, and a run of the
three revisions together, in which revision eco2's decks were stopped.
Revision eco2's run was started again once the base and ECO runs had
finished their main rules.

8. Open After the Run
=====================

The density rules fail on every revision, since the block carries no fill,
and fill is not part of this release. The throughput goal and revision
eco2's ``base_layers`` item stay open as listed in the pending list.
