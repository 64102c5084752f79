==============================
Potteryl-VTD Release Notes
==============================

1. Release 1.0
==============

Release 1.0 delivers Potteryl-VTD on IHP SG13G2 at 155 MHz with CHANNELS = 5,
in two revisions: the base revision and the ECO revision with the covariance
floor (Block Specification, section 19.2). Both are built by ``make signoff``
from commit 54657e3, and their hand-off views by ``make handoff`` and ``make
handoff-eco`` (Integration Notes, section 7). Neither revision is signed off.

2. Verdicts
===========

The verdicts below come from a clean clone of commit 54657e3.

.. table:: Verdicts of release 1.0

   ============ ================================ =================================
   Revision     make signoff                     signoff run --release
   ============ ================================ =================================
   base         SIGNOFF OPEN, 29 passed          SIGNOFF FAIL, 29 passed, goals
   ECO          23 checks passed, then killed    SIGNOFF FAIL, 30 passed, goals
                for memory
   ============ ================================ =================================

The one failing check of the sign-off command in both revisions is the
throughput goal: 1,581 filter cycles at 5 channels, 21,856 when scaled to 12
channels, against 16,000. The goal is met at 7 to 14 channels. The ECO
sign-off inside ``make signoff`` was stopped by the kernel for want of
memory, because a release run had been started beside it, and the ECO
release run at the same commit passed every other check.

3. Open Items
=============

The items below are open in this release, each with its figures and
attempts in the pending list of the sign-off configuration.

* Throughput goal, as above.
* The FMA lanes are not placed at their banks' pin edges. Every layout with
  lane regions missed setup or overflowed in global routing.
* The ECO's incremental global route leaves 2 edges over capacity. Its
  detailed route has no violation.
* One mutant (the predict scoreboard's landing bit) has neither a catching
  test nor a proof.
* Review items S7 to S9 are open, with their effect on tracking measured in
  the model (Block Specification, section 6.9).
* DRC extra rules and density rules were not run.

4. Changes Since the First Full Pass
====================================

* The filter run takes 1,581 cycles at 5 channels, down from 2,357.
* The filter engine's register files, datapath and scalar unit sit behind
  clock gates, and the workload's power is 88.2 mW, down from 129.2 mW.
* The clock tree is balanced on global routes, and its skew is 0.163 ns at
  the slow corner, down from 0.278 ns.
* The bench runs from random register values and all ones as part of CI.
* The covariance-floor ECO revision, its own sign-off configuration and its
  hand-off views.
