==============================
Potteryl-VTD Release Notes
==============================

1. Release 1.8
==============

Release 1.8 mends the metal fill of every revision, whose cut pieces broke
the kit's fill width and fill space rules in release 1.7, and the sign-off
now runs the kit's extra DRC rules, which hold those rules. The RTL, the
layout flow and both ECO stages are unchanged. The layouts are those of
release 1.7, and only each revision's fill is drawn again. None of the
revisions is signed off.

2. Verdicts of Release 1.8
==========================

The working build was rebuilt from an empty build folder at commit 87a8e99.
The base had a whole sign-off run. The ECO revisions had the sign-off's
checks that read the filled GDS (``drc`` with the extra rules, ``lvs``) and
those that their timing with fill and current density read (``parasitics``,
``slack``, ``power``, ``ir``). Their other checks read the routed database
and netlists alone, which are those of release 1.7, and were not run again.

.. table:: Verdicts of release 1.8

   ========= ============================== =========================================
   Revision  ``signoff run``                Own checks
   ========= ============================== =========================================
   base      SIGNOFF OPEN, 28 passed        every own check passes or is open in
             (drc TM2.c, goals open),       signoff/pending (skew, tile row 0, clock
             record passed                  RMS current)
   ECO       ``drc`` open on TM2.c alone,   as the base; ``eco-equiv`` proved
             ``lvs`` passed
   eco2      ``drc`` open on TM2.c alone,   as the base; timing with fill passes;
             ``lvs`` passed                 the cut keeps 0.19 ns of the 0.28 ns
                                            derived (open); ``eco2-equiv`` proved
   ========= ============================== =========================================

``signoff run --release`` and the hand-off views were not run on this
release.

3. Changes of Release 1.8
=========================

* A fill square that a wire cuts can leave a piece with a step or a notch,
  or two pieces meeting at a corner, which the kit's fill rules measure
  corner to corner. Such a square is now filled with rectangles alone, the
  largest first, each a gap from the others (Block Specification, section
  20.1). On the base, 3,589 of the Metal2 squares and 1,752 of the Metal3
  squares are rebuilt, and the fill area drops by 0.9 % and 0.5 %.
* The sign-off configurations of all three revisions set ``extra_rules =
  true``. The extra rules took 5,186 s of the base's sign-off run.

4. Open Items of Release 1.8
============================

The open items of release 1.7 stand unchanged (section 8). Revision eco2's
worst setup with fill is +0.109 ns, +0.201 ns through the new cells.

5. Release 1.7
==============

Release 1.7 meets revision eco2's setup with fill, which release 1.6 missed,
and proves the routed netlists of both ECO revisions again. The RTL, the
base flow and the ECO revision's stage are unchanged, and the base and ECO
layouts are those of release 1.6. Only revision eco2's edit is new. All three
revisions are built by ``make -k signoff`` from commit 61e5c3f in a clean
clone. None is signed off.

6. Verdicts of Release 1.7
==========================

The sign-off runs of that make run, which ended with exit code 0, are given
below. Every record check passed.

.. table:: Verdicts of release 1.7

   ========= ============================== =========================================
   Revision  ``signoff run``                Own checks
   ========= ============================== =========================================
   base      SIGNOFF OPEN, 28 passed        every own check passes or is open in
                                            signoff/pending (skew, tile row 0, clock
                                            RMS current)
   ECO       SIGNOFF OPEN, 29 passed        as the base; ``eco-equiv`` proved
   eco2      SIGNOFF OPEN, 28 passed        as the base; timing with fill passes;
             (frozen ``base_layers`` open)  the cut keeps 0.19 ns of the 0.28 ns
                                            derived (open); ``eco2-equiv`` proved
   ========= ============================== =========================================

The open items of the sign-off are the throughput goal and TopMetal2's
density in every revision, and revision eco2's ``base_layers``.
``signoff run --release``, the hand-off views and the DRC extra rules on the
filled GDS were not run on this release.

7. Changes of Release 1.7
=========================

* Revision eco2's stage reads every decode net that a correction term needs
  through a new buffer beside the net's driver, and charges that branch to
  the nets behind it. The term gates of release 1.6 loaded an inverter on
  the decode's critical path, which cost the corrected path 0.16 ns that the
  estimate did not count.
* The stage times the worst path through every load pin of the decode and
  takes its cut over pins, so a change that arrives on an early input of a
  late gate is corrected on that input alone. New cells and branches take
  their delay from the slow corner's Liberty tables, and a term may be built
  from the pc bits.
* The stage keeps the derived 0.28 ns margin where a cut does, and
  otherwise the largest margin that a cut keeps, down to 0.10 ns.
  ``eco2-checks`` reports the shortfall, which signoff/pending lists.
* ``make eco-equiv`` and ``make eco2-equiv`` prove each ECO revision's
  synthesized netlist against its RTL, then its routed netlist against the
  synthesized one register by register, with the spare cells left out. The
  direct proof against the RTL ended without an answer on the release 1.6
  layout. ``make signoff`` runs both.

8. Open Items of Release 1.7
============================

* Throughput goal: the longest run at 5 channels skips every code update
  and takes 1,712 filter cycles, 23,667 when scaled to 12 channels, against
  16,000 (1,488 and 20,570 without skips).
* TopMetal2 density (TM2.c) fails on the block, which leaves that layer to
  the chip.
* Clock skew 0.251 ns at the slow corner against the plan's 0.20 ns, tile
  row 0 at 73.0 % against 72 %, and the RMS current of 17 clock elements in
  the base (15 in the ECO revision, 16 in revision eco2) over the
  derated DC limit, worst 1.42 times.
* Revision eco2 is not a metal-only change, and its cut keeps 0.19 ns beyond
  its estimates against the 0.28 ns derived. Its setup with fill is
  +0.109 ns, +0.200 ns through the new cells.
* Review items S7 and S8, the mutant survivors without a proof (the landing
  bit, channel 0's broadcast hit), and the SV-276 warning of synthesis.

9. Release 1.6
==============

Release 1.6 repairs the RTL where requests meet the epoch strobe and the
resets, and lays the three revisions out anew. Ten faults are mended: six
found at the ports of release 1.5 and four found by the review of their
repair (Potteryl-VTD Design Review, section 7). Each has a unit test that
fails on the RTL before its repair. The layout flow is unchanged but for the
clock via script's handling of a marker that no new cut touches and
revision eco2's cut margin. None of the revisions is signed off.

10. Verdicts of Release 1.6
===========================

The sign-off runs on the layout that ``make -k signoff`` built in the working
build at commit de3f017 are given below. The base and ECO sign-offs in that
make run failed only on the record, whose power and slack figures were
renewed from the same layout; the sign-offs given here are the whole reruns
after that. Revision eco2 was built and signed off by its own targets after
its margin changed (commit 25bb6cc).

.. table:: Verdicts of release 1.6

   ========= ============================== =========================================
   Revision  ``signoff run``                Own checks
   ========= ============================== =========================================
   base      SIGNOFF OPEN, 28 passed        every own check passes or is open in
                                            signoff/pending (skew, tile row 0, clock
                                            RMS current)
   ECO       SIGNOFF OPEN, 29 passed        as the base
   eco2      SIGNOFF OPEN, 28 passed        timing with fill failed: setup
             (frozen ``base_layers`` open)  -0.042 ns at the table bank enable,
                                            through the new cells; the rest as
                                            the base
   ========= ============================== =========================================

The open items of the sign-off are the throughput goal and TopMetal2's
density in every revision, and revision eco2's ``base_layers``.
``signoff run --release``, the hand-off views and the DRC extra rules on the
filled GDS were not run on this release.

11. Changes of Release 1.6
==========================

* The channels load their setup and rate words only at a strobe that the
  sequencer marks once the last broadcast or loop closure has ended
  (``rate_load``), carried to them beside the strobe. The filter arms at the
  strobe that loads a broadcast's words.
* A broadcast request clears ARMED at once and wins over a strobe in its
  cycle. A request made during a broadcast runs a second broadcast.
* A run that overruns its epoch keeps the discriminator values and lock
  counts of its own pass, and its words and turnaround word load at the
  first strobe after its loop closure. The turnaround word goes only with a
  loop closure's words.
* ECO revisions: the floor select takes the bank write-enable pin registers,
  which have no reset.
* The clock crossing keeps the error flag of a response through a core
  reset, and an APB_STATUS read waits for the synchronizers after
  ``presetn``.
* The structure check runs on the netlist of every revision, the floorplan
  check lists its misses by item, and ``make equiv-routed`` proves the
  routed netlist against the placed one.
* The clock via script takes back the cuts near a rule marker that no new
  cut touches, where it stopped before. Revision eco2's new-cell cut keeps
  0.16 ns beyond its estimate (0.28 ns before).

12. Open Items of Release 1.6
=============================

* Throughput goal: the longest run at 5 channels skips every code update
  and takes 1,712 filter cycles, 23,667 when scaled to 12 channels, against
  16,000 (1,488 and 20,570 without skips).
* TopMetal2 density (TM2.c) fails on the block, which leaves that layer to
  the chip.
* Clock skew 0.251 ns at the slow corner against the plan's 0.20 ns, tile
  row 0 at 73.0 % against 72 %, and the RMS current of 17 clock elements in
  the base (15 in the ECO revision, 16 in revision eco2) over the
  derated DC limit, worst 1.42 times.
* Revision eco2 is not a metal-only change. Its setup slack through the new
  cells is +0.045 ns at sign-off and -0.042 ns with fill, so ``make
  signoff`` fails on its timing with fill.
* Review items S7 and S8, the mutant survivors without a proof (the landing
  bit, channel 0's broadcast hit), and the SV-276 warning of synthesis.

13. Release 1.5
===============

Release 1.5 rebuilds the clock tree of the base revision for current
density and takes the ECO revision and revision eco2 onto it by their own
stages. The RTL does not change. The tree is built from ``sg13g2_buf_8`` and
smaller cells at 3 % of their load limit, every clock net carries a
non-default rule (0.40 um wide, 0.42 um spacing, two-cut vias), and the
route stage adds the second cuts that the router does not place (Block
Specification, section 17.5). All three revisions are built by ``make
signoff`` from commit 60bfb98 in a clean clone. None is signed off.

14. Verdicts of Release 1.5
===========================

The sign-off runs of ``make -k signoff`` in a clean clone of commit 60bfb98,
run alone, are given below. The project's own checks that failed are listed
with them; they are in signoff/pending since the commit after that run.

.. table:: Verdicts of release 1.5

   ========= ============================== =========================================
   Revision  ``signoff run``                Own checks that failed
   ========= ============================== =========================================
   base      SIGNOFF OPEN, 28 passed        clock skew 0.343 ns (slow corner);
                                            floorplan: tile row 0 at 74.3 %, one
                                            register 201.0 um from a spare flop
   ECO       SIGNOFF OPEN, 29 passed        the base's three; global route
                                            overflow on 2 gcell edges
   eco2      SIGNOFF OPEN, 28 passed        the base's three
             (frozen ``base_layers`` open)
   ========= ============================== =========================================

The open items of the sign-off are the throughput goal and TopMetal2's
density in every revision, and revision eco2's ``base_layers``. The record
check passed in every revision against the figures recorded before the
release commit. ``signoff run --release`` was not run on this release.

15. Changes of Release 1.5
==========================

* The tree buffers stop at ``sg13g2_buf_8`` and drive at most 3 % of their
  Liberty load limit. A tree buffer whose net still exceeds 0.25 mA RMS on
  placement estimates gets a second driver beside it, before and after the
  balance of the tree.
* Every clock net, and every signal net that could carry more than 0.30 mA
  at a toggle in every cycle, takes the rule ``CLOCK_EM`` before global
  routing. Global routing keeps 40 % of Metal2 and Metal3 in hand (45 % and
  50 % before) and ends without overflow.
* After detailed routing, single-cut vias of the clock nets and of the
  signal nets that could pass 0.18 mA take a second cut where the router's
  rule check allows, a driver's pin entry without room for one moves to a
  longer finger of the pin, and driver wires written at the layer's own
  width take the rule's width again. Clock nets that keep a weak element
  near its limit get a second driver and are routed again, in two rounds,
  with the other clock nets held.
* Wires are written from the point at which they meet their net, because
  the sign-off's reader had left one tie net open in extraction.
* ``make check-em`` judges every element of a net over the whole-net rule
  at its own share of the net's charge, with loads from the extraction with
  fill, and so runs after ``make fill-timing`` (Block Specification,
  section 16.9).
* Fill keeps 0.6 um from the listed nets' wires on Metal2 and the kit's
  0.42 um on Metal3 (0.8 um before).
* Revision eco2's new-cell cut keeps 0.28 ns beyond its estimate (0.30 ns
  before) and takes a new cell's branch at 50 um.
* The clock tree stage's stamp now includes the global route settings that
  its balance reads.

16. Open Items of Release 1.5
=============================

* Throughput goal: 1,488 filter cycles at 5 channels, 20,570 when scaled to
  12 channels, against 16,000 (unchanged from release 1.1).
* TopMetal2 density (TM2.c) fails on the block, which leaves that layer to
  the chip.
* The RMS current of 30 elements of clock nets exceeds the derated DC limit
  in the base (worst 1.56 times at a driver's single-cut Via1; release 1.4:
  729 items, 4.40). They are drivers whose output via kept one cut, or whose
  first wire kept the layer's width, after two rounds of splits.
* Clock skew 0.343 ns at the slow corner against the plan's 0.20 ns: the
  drivers split after the balance are not balanced again. A split into two
  copies of half the strength, which keeps each stage's delay and lowers
  the current further, is the fix proposed and not made.
* Tile row 0 at 74.3 % utilization against 72 %, and one register 201.0 um
  from its nearest spare flop against 200 um, from the larger tree.
* The ECO revision's incremental global route leaves 2 gcell edges over
  capacity.
* ``signoff run --release``, the hand-off views and the DRC extra rules on
  the filled GDS were not run on this release, for want of time after the
  release run, which must run alone.
* Revision eco2 is not a metal-only change.
* Review items S7, S8 and S9 (S9 fixed in revision eco2 only), the predict
  scoreboard's landing-bit mutant and the ``rtl`` item's random compare
  points stay as in release 1.3 (section 24).

17. Release 1.4
===============

Release 1.4 adds metal and active fill, the kit's density rules and a
current density check to all three revisions of release 1.3: the base, the
ECO revision with the covariance floor, and revision eco2. The RTL does not
change. All three are built by ``make signoff`` from commit 31eab70, and
their hand-off views, with the filled GDS, by ``make handoff handoff-eco
handoff-eco2``. None is signed off.

18. Verdicts of Release 1.4
===========================

The verdicts below come from a clean clone of commit 31eab70.

.. table:: Verdicts of release 1.4

   ============ ================================ =================================
   Revision     make signoff                     signoff run --release
   ============ ================================ =================================
   base         SIGNOFF OPEN, 28 passed          SIGNOFF FAIL, 28 passed, drc
                                                 and goals
   ECO          SIGNOFF FAIL, record alone;      SIGNOFF FAIL, 29 passed, drc
                run again after the record's     and goals
                renewal: SIGNOFF OPEN, 29
                passed
   eco2         SIGNOFF OPEN, 28 passed          SIGNOFF FAIL, 28 passed, frozen,
                                                 drc and goals
   ============ ================================ =================================

The ECO revision's record held release 1.3's setup figure, which the ECO
reset fix of this release raised from +0.099 ns to +0.378 ns. Its slack
figures were recorded again in the same clone and the configuration was run
again there in whole.

The density rules now run in every sign-off, on the filled GDS, and fail on
TopMetal2 alone, the chip's layer (TM2.c). The throughput goal fails in
every revision, and revision eco2's frozen ``base_layers`` item stays open,
as in release 1.3. Every own check of the project passes on every revision,
except the RMS current groups of the current density check, which are
listed open.

19. Changes of Release 1.4
==========================

* Each revision ends with a fill stage (Block Specification, section 20).
  It draws metal fill on Metal1 to Metal5 and TopMetal1 and active fill on
  Activ and GatPoly into a copy of the routed GDS, from the kit's rule
  values, and never into the database. TopMetal2 carries none. Fill keeps
  out of the SRAMs and their halos, 5 um round the edge pins, and further
  from the wires of the clock nets and of the nets under 0.6 ns of setup
  slack. Every density rule of the kit passes on Metal1 to Metal5,
  TopMetal1, Activ and GatPoly in every revision.
* ``make fill-timing`` extracts each revision again with its fill as
  grounded wires, under the sign-off's rules, and times both modes at both
  corners. The hand-off parasitics and Liberty views count the fill the
  same way. The worst setup with fill is +0.014 ns (revision eco2; +0.309 ns in the base and ECO revisions), and the worst hold
  +0.031 ns (base).
* ``make check-em`` holds every grid segment and via and every routed net
  to the kit's DC current limits, derated to 125 C (Block Specification,
  section 16.9).
* The ECO's two new registers each take the copy of the core reset tree
  nearest to them. Lane 1's register had hung on lane 0's reset net, and
  the recovery check of lane 0's ``meta_valid[3]`` rises from +0.099 ns to
  +0.401 ns. The ECO adds 177 cells and moves none.
* Revision eco2's new term gates take the _2 drive, since the rebuilt ECO
  revision left its decode path 0.029 ns short with the _1 drive.
* The Python packages that make imports stand in ``requirements.txt``, and
  make checks them before any stage.
* ``make check-views`` names what its read-back line counts.

20. Open Items of Release 1.4
=============================

* Throughput goal: 1,488 filter cycles at 5 channels, 20,570 when scaled to
  12 channels, against 16,000 (unchanged from release 1.1).
* TopMetal2 density (TM2.c) fails on the block, which leaves that layer to
  the chip.
* The RMS current of 729 clock net items and 2
  signal net items exceeds the derated DC limit, which stands in for the
  self-heating limit that the PDK does not give (worst ratio 4.40 at a
  clock buffer's single-cut Via1). The fix needs a new clock tree in the
  base revision. The peak current has no limit in the PDK and is not
  judged.
* Revision eco2 is not a metal-only change, and keeps the least setup with
  fill (+0.014 ns).
* Review items S7, S8 and S9 (S9 fixed in revision eco2 only), the predict
  scoreboard's landing-bit mutant and the ``rtl`` item's random compare
  points stay as in release 1.3 (section 24).
* The DRC extra rules were not run on the filled GDS; they found no marker
  on the unfilled GDS of release 1.3.

21. Release 1.3
===============

Release 1.3 delivers Potteryl-VTD on IHP SG13G2 at 155 MHz with CHANNELS = 5
in three revisions: the base, the ECO revision with the covariance floor, and
revision eco2, the ECO revision with the code step of the loop closure formed
without the oscillator offset (Design Review, item S9). The base now carries
spare cells. The RTL of the base and the ECO revision is that of release 1.1.
All three are built by ``make signoff`` from commit 20024bf, and their
hand-off views by ``make handoff handoff-eco handoff-eco2``. None is signed
off.

22. Verdicts of Release 1.3
===========================

The verdicts below come from a clean clone of commit 20024bf.

.. table:: Verdicts of release 1.3

   ============ ================================ =================================
   Revision     make signoff                     signoff run --release
   ============ ================================ =================================
   base         SIGNOFF OPEN, 29 passed          SIGNOFF FAIL, 29 passed, goals
   ECO          SIGNOFF OPEN, 30 passed          SIGNOFF FAIL, 30 passed, goals
   eco2         SIGNOFF OPEN, 29 passed          SIGNOFF FAIL, 29 passed, frozen
                                                 and goals
   ============ ================================ =================================

The throughput goal fails in every revision. In revision eco2 the frozen
check's base_layers item is open too, since its layout change is not made
in the metal layers alone. Every own check of the project passes on every
revision.

23. Changes of Release 1.3
==========================

* The base carries 2,325 spare cells in 141 clusters, 1.87% of its placed
  cells: a general cluster of 17 cells in each of the 13 x 9 tiles of about
  190 um, and a correction cluster of 14 cells in the 24 tiles whose cells
  per free area exceed the mean by 15% (Block Specification, section 19.3).
  Every register lies within 198 um of a spare of each kind. The spare
  flops are on the clock tree and the scan chains.
* Each SRAM clock pin leads the earliest register that takes its read data
  by at least 0.062 ns at the fast corner (0.043 ns in release 1.2), and
  ``make check-clocks`` measures it on the routed layout.
* ``make check-views`` compares every arc of each Liberty view with the
  routed block's own timing at its corner, within 20 ps or 3%.
* Revision eco2 exchanges two words of the loop closure program, so that
  the code step no longer carries the oscillator term. At 500 Hz the steady
  replica offset falls from 3.0e-4 chip to 0. The filter run keeps its
  1,488 cycles, and the loop closure takes one cycle more per channel.
  Its layout corrects the program decode with 10 new cells, since the
  metal-only correction on the spares missed setup (section 24).
* The ECO's fanout repair no longer loads a driver's own input nets over
  the limit. The ECO adds 175 cells and moves none.

24. Open Items of Release 1.3
=============================

* Throughput goal: 1,488 filter cycles at 5 channels, 20,570 when scaled to
  12 channels, against 16,000 (unchanged from release 1.1).
* Revision eco2 is not a metal-only change. The spares nearest to the
  scalar unit's program decode lie 60 to 150 um away, and the best
  correction on them missed sign-off setup by 0.211 ns, with the spare rule
  corrected once.
* Review item S9 is fixed in revision eco2 and stays open in the base and
  ECO revisions, whose RTL is frozen. S8 stays open in every revision. Its
  fix needs one stored word per channel and one operation per carrier
  measurement, which is a change of the RTL and the table, not of the metal
  layers. S7 is open in every revision.
* One mutant (the predict scoreboard's landing bit) has neither a catching
  test nor a proof.
* The kit's density rules fail on the block, which carries no metal or
  active fill. The main and extra rules found no marker on the GDS of any
  of the three revisions.
* The sign-off's ``rtl`` item rests some compare points of each revision on
  random cycles (see the README); the project's own equivalence proof of
  the routed netlist against the RTL covers them.

25. Release 1.2
===============

Release 1.2 delivers the same block as release 1.1, Potteryl-VTD on IHP
SG13G2 at 155 MHz with CHANNELS = 5, in its base and ECO revisions, with a
new floorplan of the filter band that holds both FMA lanes at the pin edges
of their banks. The RTL is that of release 1.1. Both revisions are built by
``make signoff`` from commit ddd12fa, and their hand-off views by ``make
handoff handoff-eco``. Neither is signed off.

26. Verdicts of Release 1.2
===========================

The verdicts below come from a clean clone of commit ddd12fa.

.. table:: Verdicts of release 1.2

   ============ ================================ =================================
   Revision     make signoff                     signoff run --release
   ============ ================================ =================================
   base         SIGNOFF OPEN, 29 passed          SIGNOFF FAIL, 29 passed, goals
   ECO          SIGNOFF OPEN, 30 passed          SIGNOFF FAIL, 30 passed, goals
   ============ ================================ =================================

The one failing check of the sign-off command in both revisions is still the
throughput goal. Every own check of the project passes on both revisions,
the lanes' placement included.

27. Changes of Release 1.2
==========================

* The four covariance banks stand side by side from the west edge of the
  filter row, and the table bank at the east edge, with the north pins in
  the gap between them (Block Specification, section 16.4). Each lane is
  held under its two banks during global placement, at a density of 0.68.
  Every lane limit of the floorplan check passes on the base and the ECO
  layouts: centroids 139 um from the pin edge (limit 180), write-back
  registers at most 96 um (limit 110), and each ECO reserve keeps over
  3,100 um2 free (at least 1,500).
* The paths from one covariance controller register into both lanes, which
  missed setup in release 1.0's layouts with lane regions, pass with at
  least 0.409 ns. No register was duplicated and no stage added.
* A third clock balance round; the routed skew is 0.135 ns at the slow
  corner (0.186 ns in release 1.1).
* The ECO's cone matcher shares more forcing gates (192 of 193 changed
  pins), moves status taps behind repeaters back to the unforced source,
  avoids taps behind hold delay cells, and pulls its new logic together.
  The ECO adds 186 instances and moves 2 (limit 200); 104 of the added
  cells lie in a reserve or within 50 um of one.
* ``make crossings`` times every register group that crosses into or out
  of a lane, and ``make picture-band`` draws the filter band.

28. Open Items of Release 1.2
=============================

* Throughput goal: 1,488 filter cycles at 5 channels, 20,570 when scaled to
  12 channels, against 16,000 (unchanged from release 1.1).
* One mutant (the predict scoreboard's landing bit) has neither a catching
  test nor a proof.
* Review items S7 to S9 are open, with their effect on tracking measured in
  the model (Block Specification, section 6.9).
* The kit's density rules fail on the block, which carries no metal or
  active fill. The DRC extra rules were not rerun on the release 1.2 layout.
* The ECO's slew repair adds 21 buffers, most on lane 0's bank write data.

29. Release 1.1
===============

Release 1.1 delivers the same block as release 1.0, Potteryl-VTD on IHP
SG13G2 at 155 MHz with CHANNELS = 5, in its base and ECO revisions, with a
shorter filter run and a base layout that leaves the ECO more margin. Both
revisions are built by ``make signoff`` from commit 12c6a26. Neither is
signed off.

30. Verdicts of Release 1.1
===========================

The verdicts below come from a clean clone of commit 12c6a26.

.. table:: Verdicts of release 1.1

   ============ ================================ =================================
   Revision     make signoff                     signoff run --release
   ============ ================================ =================================
   base         SIGNOFF OPEN, 29 passed          SIGNOFF FAIL, 29 passed, goals
   ECO          SIGNOFF OPEN, 30 passed          SIGNOFF FAIL, 30 passed, goals
   ============ ================================ =================================

The one failing check of the sign-off command in both revisions is still the
throughput goal: 1,488 filter cycles at 5 channels, 20,570 when scaled to 12
channels, against 16,000.

31. Changes of Release 1.1
==========================

* The reciprocal takes two Newton-Raphson steps instead of three, and its
  steps fall in the cycles that the state update stream leaves free (Block
  Specification, sections 6.7 and 6.8). The filter run at 5 channels takes
  1,488 cycles in the workload run, down from 1,581, and the first beat
  leaves 1,890 cycles after the strobe, down from 1,983. The run is
  unchanged from 6 to 14 channels. Worst abs(R S - 1) is 2^-24 with either
  step count, and the model's whole-run error against float64 at 5 to 14
  channels is given in section 6.7.
* A cycle model of the run weighs the candidate schedules (Block
  Specification, section 14.4). None reaches the goal at 5 channels.
* Assertions state that no index of the discriminator values or skip flags
  passes the end of its array, which synthesis warned of.
* The base flow repairs every data net to a slew of 0.5 ns. The ECO
  revision's setup slack is +0.451 ns, up from +0.017 ns, and the base's
  +0.452 ns, up from +0.271 ns, for about 4,500 more placed cells.
* The ECO stage matches base nets only where they read no source that the
  patched net does not read, and adds 185 instances and moves 4. Its global
  route has no overflow, and the 2 edges reported in release 1.0 came from
  an earlier route's markers.

32. Open Items of Release 1.1
=============================

The items below are open in this release, each with its figures in the
pending list of the sign-off configuration.

* Throughput goal, as above.
* The FMA lanes are not placed at their banks' pin edges (centroids 223 and
  527 um from the edge against 180).
* One mutant (the predict scoreboard's landing bit) has neither a catching
  test nor a proof, and no bench run can be added while the testbench is
  locked.
* Review items S7 to S9 are open, with their effect on tracking measured in
  the model (Block Specification, section 6.9).
* The model's whole-run error bound holds for the model tests' typical table.
  Tables with entries near zero can exceed its relative part with two or
  three steps alike.
* The kit's density rules fail on the block, which carries no metal or
  active fill. The main DRC rules and the extra rules found no marker.

33. Release 1.0
===============

Release 1.0 delivers Potteryl-VTD on IHP SG13G2 at 155 MHz with CHANNELS = 5,
in two revisions: the base revision and the ECO revision with the covariance
floor (Block Specification, section 19.2). Both are built by ``make signoff``
from commit 54657e3, and their hand-off views by ``make handoff`` and ``make
handoff-eco`` (Integration Notes, section 7). Neither revision is signed off.

34. Verdicts of Release 1.0
===========================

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

35. Open Items of Release 1.0
=============================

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

36. Changes of Release 1.0 Since the First Full Pass
====================================================

* The filter run takes 1,581 cycles at 5 channels, down from 2,357.
* The filter engine's register files, datapath and scalar unit sit behind
  clock gates, and the workload's power is 88.2 mW, down from 129.2 mW.
* The clock tree is balanced on global routes, and its skew is 0.163 ns at
  the slow corner, down from 0.278 ns.
* The bench runs from random register values and all ones as part of CI.
* The covariance-floor ECO revision, its own sign-off configuration and its
  hand-off views.
