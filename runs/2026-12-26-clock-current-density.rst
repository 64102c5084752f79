==================================================
Run Record: Clock Tree for Current Density
==================================================

1. Starting Point
=================

Release 1.4 ended its current density check open on the RMS current of the
clock nets, 729 items over the derated DC limit in each revision, the worst
4.40 times at the single-cut Via1 of an ``sg13g2_buf_16`` that drove 231 fF
(``clknet_2_0_0__000486_``, 0.880 mA against 0.200 mA). The tree used
``sg13g2_buf_16`` on 195 nets, the clock nets had no rule beyond the tree
builder's doubled spacing on 33 root nets, and every clock via had one cut.
The plan of the new tree is section 17.5 of the block specification.

2. The Router and the Rule
==========================

Three trial routes of the release 1.4 base, from its clock tree stage, gave
every clock net a rule that lists the technology's two-cut vias (``Via1_DC1B``
to ``Via4_DC2R``): at 0.40 um and 0.42 um spacing, at the layer's own width,
and at 0.40 um with the rule's minimum cut count set to two on Via1 to Via4.
Global routing had no overflow and detailed routing no marker in all three,
but none of the 78,295 clock vias of any of them had two cuts::

   clock nets 2891 nets with any single cut via 2891
   [('Via2_YX', 31641), ('Via1_XY', 21391), ('Via3_XY', 13648), ('Via4_YX', 9474), ('Via1_YY', 2135), ...]

The router places single-cut vias alone, so the second cuts are added after
detailed routing by ``flow/clock_vias.tcl``, which rewrites a net's wire
with each single-cut via replaced by a two-cut via of the same layers, and
keeps a replacement where the router's rule check finds nothing new near it.
The check was seen to fail on a bad input: with the Via1 of 50 clock nets
forced to ``Via1_DC1B`` it reported 57 markers (metal spacing at the pins).
Replacing every via at once and taking back those near a marker doubled
39,602 of 78,295 vias in 789 s; one cut layer at a time, with the markers in
5 um buckets, doubled 58,996 in 56 s. Almost every Via2 to Via4 took a second
cut. Most Via1 did not, because a register's clock pin has no room for it,
and of the 2,891 driver vias 744 kept one cut: the router had entered those
pins on a finger too short for two cuts. Moving such an entry onto a longer
finger of the same pin, joined by a Metal2 wire of the rule's width or,
failing that, of the layer's own width, gave 574 of them two cuts.

3. Tree and Current Bound
=========================

With ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` alone, the tree
builder loaded 179 ``sg13g2_buf_8`` nets past 0.3 mA on placement estimates
(up to 0.77 mA). A load share of 3 % of the Liberty limit took the worst to
0.34 mA with 28 nets past 0.3 mA, for 5,001 tree buffers against 2,796. The
clock script then splits the drivers of the nets that remain over the bound.
A first split placed the copy at the far half of the loads and took the skew
of the built tree from 0.21 ns to 0.86 ns, since the net above grew long; a
copy beside the driver left it at 0.27 ns before the balance.

4. Trial Layouts
================

Each trial was taken through ``signoff run`` of the base configuration in the
working build, its timing with fill and ``make check-em`` with the check of
section 16.9 of the block specification (per element, loads with fill). The
table below gives the figures, with those of the release 1.5 run (``make -k
signoff`` in a clean clone of commit 60bfb98), whose base is trial 3 with
the clock nets' second cuts taken again after the antenna repair; its
``6_final.def`` is identical to the working build's.

.. table:: Trial layouts of the base revision

   ======================== ============ ========== ========== ========== ============
   Figure                   Release 1.4  Trial 1    Trial 2    Trial 3    Release 1.5
   ======================== ============ ========== ========== ========== ============
   clock RMS items over     729          99         41         217        30
   worst clock RMS ratio    4.402        1.467      1.564      1.977      1.556
   signal RMS items over    2            23         0          0          0
   setup, sign-off (ns)     +0.378       +0.367     +0.400     +0.404     +0.404
   hold, sign-off (ns)      +0.039       +0.037     +0.022     +0.041     +0.041
   power (mW)               89.34        100.32     101.18     101.69     101.69
   global route overflow    0            not read   34 edges   0          0
   ======================== ============ ========== ========== ========== ============

Trial 1 bounded the tree at 0.28 mA, gave the rule to the clock nets alone
and moved driver entries with a wire of the layer's own width. Its signal
items came from five repair buffers with high workload activity. Its
sign-off failed the parasitics check on one tie net
(``spare_34_tielo_0_net``), whose extracted network left the driver apart
from the loads although the layout joins them and the router's own
extraction of it is whole. The sign-off's reader joins a new wire to a net
at its first point alone, and the router had written one wire whose last
point alone met the net; such wires are now written the other way round
(239,576 wires of 81,149 nets), after which the check passed.

Trial 2 bounded the tree at 0.25 mA, since the routed load with fill had
read up to 1.4 times the placement estimate. It widened the wires that the
router wrote at the layer's own width within a micron of a driver (13,966
of 17,133), gave the rule to the 971 signal nets that could carry more than
0.23 mA at a toggle in every cycle and second cuts to those that could carry
more than 0.16 mA, and split the drivers of the clock nets that kept a weak
element near its limit after routing, in two rounds (105 and 25 splits),
with every other clock net held. Without the hold, the next route took
thousands of second cuts back for breaches of the rule's doubled spacing
and wrote 36 mm of wire at the layer's own width. The signal group passed
(worst 0.97). The sign-off's density check then found Metal3 at 34.55 %
against 35 %, and global routing left 34 gcell edges over capacity, 24 of
them on Metal3.

Trial 3 kept 40 % of Metal2 and Metal3 in hand at global routing (45 %
and 50 % before) and 5 % of Metal5, and gave the rule to the 242 signal nets
above 0.30 mA at full rate; global routing then left no edge over capacity
(five global route trials of the same tree: 45/50 % with 971 signal nets,
34 edges; 40/40 %, 12; 40/35 %, 3; 35/30 %, 2; 45/50 % with 242 nets, 1;
40/40 % with 242 nets, none). The ECO revision's second cuts had taken one
signal wire to an antenna ratio of 200.25, so the route stage now ends
with an antenna repair, which found one violation on the base. Its route
took the second cuts of the clock nets back despite the hold (5,965 clock
vias with one cut on Via2 to Via4, against 95 before), and the check read
217 items. The clock nets now take their second cuts again after that
repair, which is the chosen flow.

5. Fill Keep-out
================

The keep-out of the clock and setup-critical nets' wires took 0.8 um on
Metal2 and Metal3 in release 1.4. With the rule's wide wires it left Metal3
at 34.55 %; 0.6 um left 35.02 %, and the kit's 0.42 um 35.47 %, which is
kept, with 0.6 um on Metal2 (36.61 %). The margin on Metal3 is 0.47 points.

6. Revision eco2
================

On the ECO revision of the new tree, the new-cell cut of revision eco2 found
no set of corrected nets that kept 0.30 ns of slack beyond its estimate (8 of
23 changed word nets lacked it, their slack 0.48 to 0.77 ns). With the
branch of a new cell taken at 50 um, which the fill window of 15 um bounds,
and the margin's rounding dropped (0.28 ns), the cut of release 1.4 (6
corrected nets, 10 new cells) is found again.

7. Open
=======

The release 1.5 run (``make -k signoff``, 6,949 s, exit code 2) gave SIGNOFF
OPEN in all three revisions (28, 29 and 28 items passed, record checks
included) and failed three of the project's own checks on the new tree,
which are now listed in signoff/pending:

* Clock skew 0.343 ns at the slow corner against the plan's 0.20 ns (0.155
  ns fast): the balance ended at 0.170 ns on its own estimates, and the 82
  splits after the moves and 162 after routing were not balanced again.
  Splitting into two copies of half the strength would keep each stage's
  delay and lower the current further; it was not tried.
* The routed floorplan check: tile row 0 at 74.3 % utilization against 72 %,
  and one register 201.0 um from its nearest spare flop against 200 um.
* The ECO revision's incremental global route leaves 2 gcell edges over
  capacity.

The clock RMS group stays open with 30 items in the base. The DRC extra
rules on the filled GDS, ``signoff run --release`` and the hand-off views
were not run on this release: the release run must run alone, and no time
was left after it. The current density check's model spreads the wire
capacitance by the layers' LEF values rather than by the SPEF's nodes, and
judges a wire at its upstream end.
