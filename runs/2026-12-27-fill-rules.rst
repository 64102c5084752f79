==========================================
Run Record: Fill Width and Space Rules
==========================================

1. Miss
=======

The filled GDS of every revision of release 1.7 breaks the kit's fill width
rule on Metal1 to Metal5 (MFil.a1, 1.00 um) and its fill space rule on
Metal2 to Metal5 (MFil.b, 0.42 um). Both rules are in the kit's extra rule
deck. The sign-off configurations had ``extra_rules = false``, as at a
release of a block over 10,000 cells, so the sign-off's DRC ran the main
deck alone and passed.

2. Cause
========

The working build was rebuilt at commit 3b2149f. Its layouts are those of
release 1.7 (the ECO revision's sign-off setup and hold slack, +0.243 ns
and +0.051 ns, and revision eco2's, +0.236 ns and +0.050 ns, are unchanged).
The fill script of that commit was run on the base GDS, and the kit's extra
deck was run on a copy of the result that holds only the fill shapes of the
top cell, over the whole die (4 threads, 17 s). It found the markers below,
as many as KLayout's own width and space checks with the Euclidean metric
find on the same shapes.

.. table:: Markers of the extra deck on the release 1.7 base fill

   ========= ============ ============
   Layer     MFil.a1      MFil.b
   ========= ============ ============
   Metal1    8            0
   Metal2    2,752        2,233
   Metal3    1,567        1,077
   Metal4    424          261
   Metal5    121          78
   ========= ============ ============

The stage cuts each 5 um square of the fill pattern to the free area and
opens the result by half the minimum width. Opening keeps every straight
width, but a square that a wire end or a via pad cuts can keep a step or a
notch, or split into two pieces that meet at a corner. The deck measures
width and space corner to corner, so a step whose corners lie less than
1.0 um apart across the piece, or two corners less than 0.42 um apart, is a
marker.

3. Fix
======

A square that holds such a piece is now filled with rectangles alone. The
largest rectangle that fits in its free part is taken first, then the
largest that keeps the pattern's 0.6 um gap from it, and so on. The other
squares keep their pieces. Two ways that were tried first lost too much
fill on Metal2 and Metal3, whose density margin is small.

.. table:: Fill area of the base by way of building the cut squares

   ======================================= ============ ============ ============
   Way                                     Metal2       Metal3       Metal4
   ======================================= ============ ============ ============
   release 1.7 (opened pieces)             938,381 um2  754,671 um2  809,817 um2
   strips of every cut square              804,407 um2  679,700 um2  765,486 um2
   largest rectangles of every cut square  829,129 um2  (not run)    (not run)
   rectangles where a piece breaks a rule  930,217 um2  750,988 um2  808,725 um2
   ======================================= ============ ============ ============

The first way would have taken Metal2 about 3.5 points below its release
1.7 density of 37.4 %, under the kit's 35 %. The second was measured on the
Metal2 pieces alone by a scratch script. The chosen way rebuilds 3,589
squares on Metal2 (4.1 % of those that hold fill), 1,752 on Metal3, 505 on
Metal4, 143 on Metal5 and 4 on Metal1 of the base, and none on TopMetal1,
Activ or GatPoly. The same deck on the new fill shapes of each revision
found no marker.

The sign-off configurations of all three revisions now set
``extra_rules = true``, so the sign-off runs the extra rules, the fill rules
among them, on the whole filled GDS.

4. Result
=========

The working build was then run at commit 87a8e99. The base had a whole
sign-off run, which ended::

   OPEN  drc          3 of 4 items passed, 5186 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN potteryl_vtd (not signed off): 28 passed; open: drc, goals; not applicable: frozen, rebuilt, levels, faults

TM2.c is listed open (TopMetal2 belongs to the chip). The extra deck's run
that holds the metal and fill rules reported 0 errors for every one of them
(M1Fil.a1 to M5Fil.b, TM1Fil, TM2Fil). The ECO revisions had ``signoff run
--only drc,lvs``, each with its own ``--out`` folder. The first ECO run was
stopped when free memory fell under 2 GB with three runs overlapping, and
was run again. Their last lines were::

   OPEN  drc          3 of 4 items passed, 5770 s                        (ECO)
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
   PASS  lvs          10 of 10 items passed, 1036 s                      (ECO)
   OPEN  drc          3 of 4 items passed, 5440 s                        (eco2)
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
   PASS  lvs          10 of 10 items passed, 825 s                       (eco2)

In both, as in the base, the run of the metal and fill rules reported 0
errors for every rule.

Their other sign-off checks read only the routed database and netlists, and
were not run again except ``parasitics``, ``slack``, ``power`` and ``ir``,
which their timing with fill and current density read. Those gave the
record's figures of release 1.7 in every digit printed (ECO setup
+0.24334 ns, hold +0.050708 ns, 98.392 mW; eco2 +0.23638 ns,
+0.049924 ns, 98.395 mW), so the layouts are those of release 1.7.

.. table:: Before and after, by revision

   ============================= ============ ============ ============ ============ ============ ============
   Figure                        base 1.7     base 1.8     ECO 1.7      ECO 1.8      eco2 1.7     eco2 1.8
   ============================= ============ ============ ============ ============ ============ ============
   Metal2 density                37.41 %      37.20 %      37.37 %      37.15 %      37.36 %      37.15 %
   Metal3 density                36.99 %      36.90 %      36.97 %      36.87 %      36.97 %      36.87 %
   Metal4 density                36.10 %      36.07 %      35.91 %      35.89 %      35.84 %      35.81 %
   setup with fill               +0.220 ns    +0.220 ns    +0.111 ns    +0.112 ns    +0.109 ns    +0.109 ns
   hold with fill                +0.051 ns    +0.051 ns    +0.051 ns    +0.051 ns    +0.051 ns    +0.051 ns
   clock RMS items over limit    17           17           15           15           16           16
   ============================= ============ ============ ============ ============ ============ ============

The own checks (``check-structure`` to ``check-xprop``, ``eco-checks``,
``eco2-checks``), ``eco-equiv`` and ``eco2-equiv`` passed or ended open on
their listed items, as in release 1.7. CI (``.ci/run``) passed on a clean
clone of commit 87a8e99 with an empty HOME in 1,620 s.

5. Not Checked Here
===================

The ECO revisions' sign-off checks that read only the routed database and
netlists were not run again on this build. ``make signoff`` was not run as
one command: its steps ran as separate make calls and sign-off runs in the
same working build, and not in a clean clone. ``signoff run --release`` and
the hand-off views were not run. The fill shapes' diagnosis used the kit's
extra deck on a copy of the GDS that holds only the fill, which leaves out
the rules between fill and other layers; the sign-off's runs on the whole
GDS cover those.
