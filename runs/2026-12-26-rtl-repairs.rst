==================================================
Run Record: RTL Repairs and Release 1.6 Layout
==================================================

1. Faults and Repairs
=====================

Six faults were found at the ports of revision eco2 after release 1.5
(Potteryl-VTD Design Review, section 7, P1 to P6). Three share one cause in
the strobe logic: the channels took their pending words at every strobe,
whatever part of a broadcast or loop closure had arrived (P1), a broadcast
request left the filter armed (P2), and the discriminator pass that a busy
strobe started wrote over the values of the run in progress (P3). The other
three are a floor select fed from a reset register in the ECO patch (P4),
and two reset races of the clock crossing (P5, P6).

The sequencer now marks a strobe as loading (``rate_load``) only when the
last broadcast or loop closure has ended, and the mark travels to the
channels beside the strobe through the sample tree. A separate simulation of
the repair, which worked every request position around a strobe at 5 and 14
channels, found four more faults that share the causes (P7 to P10, one of
them made by the repair), and they were mended before layout. The tests of
each fault are new scenarios of the control unit tests (``strobe``, the APB
cases of ``control``), the lane bench of core resets in the ECO sources, and
the structure check of every revision's netlist. Each failed on the RTL of
release 1.5 or, for P7 to P10, on the repair before the review, and passes
now.

.. table:: Tests of the repairs, before and after

   ======== ======================================= ================================ ==============
   Fault    Test                                    Before                           After
   ======== ======================================= ================================ ==============
   P1       ``strobe`` broadcast, closure (5, 14)   1 to 14 of 15 words at a strobe  whole loads
   P2       ``strobe`` rearm                        STATUS 0x21 after the request    0x01
   P3       ``strobe`` overrun                      beats and table differ           equal
   P4       ``eco-floor-reset``, structure check    18 of 198 unfloored; wb_write    0 of 198; 0
   P5       ``control`` reset sweep (5, 12, 14)     94 to 98 of 320 without SLVERR   0
   P6       ``control`` APB resets                  24 of 24 read 0x00000001         0
   ======== ======================================= ================================ ==============

2. Skipped Updates
==================

A run with skipped updates was thought to be shorter than one without.
``skip_cycles.py`` in the filter unit test's folder measures the run of
every pattern of skips at 5 and 6 channels and a sample from 7 to 14, with
the discriminator values sent as early as in the workload run. At 5 channels
the longest run skips all five code updates: 1,712 cycles against 1,488,
because the update after a skip gathers its column and runs its scalar steps
in series. At 6 channels the longest is 2,299 against 2,168. From 7 channels
on no measured pattern is longer than the run without skips. The throughput
miss is now listed at 23,667 scaled cycles (Block Specification, sections
14.2 and 14.3). FILTER_CYCLES reads 450 for a run with every update skipped,
which keeps the filter busy for 1,571 cycles, since it stops at the last
covariance write.

3. Floorplan Check Keys
=======================

The routed floorplan check was listed as a whole under one key, so that any
failing item, and a crash, ended as open. The script now names every item
with a key (``final_floorplan.utilization_per_band``, with ``_eco`` and
``_eco2`` for the later revisions), and signoff/pending lists the one item
that misses. The sign-off refuses pending keys with colons, which it reads as
its own checks, so the keys use a dot. The check ends with exit code 1 on a
missing DEF and on a DEF cut off at 30 MB (both tried), and with 0 and one
open item on the release layout.

4. Layout Runs
==============

The first layout of the repaired RTL (commit 9f6e407), before the review's
repairs, ended global routing with 3 gcell edges one track over their
adjusted capacity at the north-east corner of channel 1's history bank,
where clock nets under the clock rule pass the bank's halo, all with free
tracks. Trial global routes from its clock tree stage, keeping 38 % of
Metal2 and Metal3, and 35 % of Metal3 alone, left the same 3 edges. Its base
sign-off ended SIGNOFF OPEN with 28 passed, setup +0.390 ns and hold +0.061
ns in the route stage. The layout of the review-repaired RTL routes without
overflow, so no row is listed for it.

That layout's route stage first stopped in the clock via script: after a
round of 73 second cuts the router's rule check found one marker that no new
cut touched. The script now takes back the round's cuts within 1 um of such
a marker, or else all of them. In the release run it took back 1 cut on
Via3, and the final check found no marker.

The release layout was built by ``make -k signoff`` in the working build at
commit de3f017. It ended with exit code 2. The base and ECO sign-offs failed
only on the record (power 98.4 mW against 101.7 mW recorded, 2 % allowed,
and the ECO's cells added and moved, 187 against 170), and revision eco2's
stage found no cut: with 0.28 ns kept beyond the estimate of a correction,
10 of its 26 changed word nets lacked the slack, whose decode nets now have
+0.52 to +0.66 ns. Cut searches on the same slack file found none at 0.17 to
0.28 ns and a cut of 6 corrected nets and 10 new cells at 0.16 ns, which
``eco2/eco2.mk`` now keeps. The records were renewed from this layout
before the sign-offs were rerun in whole, one at a time, on the unchanged
layouts::

   SIGNOFF OPEN potteryl_vtd (not signed off): 28 passed; open: drc, goals
   SIGNOFF OPEN potteryl_vtd-eco (not signed off): 29 passed; open: drc, goals
   SIGNOFF OPEN potteryl_vtd-eco2 (not signed off): 28 passed; open: frozen, drc, goals

The figures of the three revisions against release 1.5 are given below.

.. table:: Release 1.6 against release 1.5, slow corner unless named

   ================================ ============== ============== ============== ==============
   Figure                           base 1.5       base 1.6       ECO 1.6        eco2 1.6
   ================================ ============== ============== ============== ==============
   synthesized cells                99,774         100,553        100,512        100,682
   setup, sign-off (ns)             +0.404         +0.275         +0.243         +0.045
   setup with fill (ns)             +0.309         +0.220         +0.111         -0.042
   hold, fast corner (ns)           +0.041         +0.050         +0.051         +0.050
   power (mW)                       101.7          98.4           98.4           98.4
   clock skew (ns)                  0.343          0.251          0.251          0.251
   tile row 0 (%)                   74.3           73.0           73.0           73.0
   global route overflow (edges)    0              0              0              0
   clock RMS items over the limit   30             17             15             16
   ================================ ============== ============== ============== ==============

Revision eco2's sign-off passed with +0.045 ns of setup slack through its
new cells, at the table bank's enable register, but its timing with fill
(``make eco2-fill-timing``) found -0.042 ns there::

   FAIL func slow_1p08V_125C setup: -0.042 ns with fill at u_filter.u_table.pin_enable$_DFF_P_/D

The 0.16 ns margin is below the 0.28 ns that the estimate's error and the
fill were meant to take, and no cut keeps more on this layout. The miss is
not repaired in this release, and ``make signoff`` fails on it.

The routed netlist's own proof against the RTL (``make equiv-routed``)
ended undecided on this layout: the clock tree stage's repair rebuilt 1,273
cones of logic after a setup miss of 0.006 ns, and the proof found no
relation between the registers in 327 s, and none in 1,604 s with the resets
named. The routed netlist is now proved equal to the placed one register by
register, in under a minute, and the placed one equal to the RTL as before.
The sign-off's own ``equiv`` and ``rtl`` items passed on the routed netlists.

5. Not Checked Here
===================

The ECO and eco2 revisions' own proofs (``make eco-equiv``,
``make eco2-equiv``), ``signoff run --release``, the hand-off views and the
DRC extra rules on the filled GDS were not run. Revision eco2's new cells
keep 0.16 ns beyond their estimate, below the 0.28 ns that the estimate's
error was derived to need, so its setup slack through them (+0.045 ns) is
thin. The skip measurement checks every pattern at 5 and 6 channels but only
a sample from 7 to 14. The strobe tests read some signals inside the design,
and the lock count check compares the design against its own counters.
