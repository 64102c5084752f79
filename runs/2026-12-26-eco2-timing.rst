==============================================
Run Record: Revision eco2 Timing With Fill
==============================================

1. Miss
=======

On the release 1.6 layout, revision eco2's timing with fill
(``make eco2-fill-timing``) missed setup at the table bank's enable
register::

   FAIL func slow_1p08V_125C setup: -0.042 ns with fill at u_filter.u_table.pin_enable$_DFF_P_/D

Its stage had kept 0.16 ns beyond the estimate of each correction, below
the 0.28 ns derived for new cells in ``eco2/eco2.mk``, because no cut kept
more.

2. Cause
========

The worst path was read with the sign-off parasitics of both revisions
through the corrected word net ``_051935_``. The edit cost that path
0.50 ns, against 0.549 ns of slack in the ECO revision. The correction
itself (a MUX2_2 whose select pin takes the late net, driving 7 loads)
cost 0.35 ns. The rest arose upstream of it, where the estimate counted
nothing: the three NOR2 term gates read ``net42380``, the output of an
inverter on the decode's critical path, from 80 to 110 um away.

.. table:: The corrected path to the table bank enable, sign-off parasitics

   ================================== ============ ============
   Point                              ECO          eco2, 1.6
   ================================== ============ ============
   ``rebuffer43653`` (inv_2), load    12 fF        52 fF
   ``rebuffer43653`` delay            0.061 ns     0.159 ns
   arrival at ``remap41983/Y``        5.268 ns     5.425 ns
   correction                         none         0.354 ns
   slack at the enable register       +0.549 ns    +0.045 ns
   same, with fill                    +0.271 ns    -0.042 ns
   ================================== ============ ============

The stage's own extraction also read the decode 0.11 ns better than the
sign-off, and fill took 0.09 ns, which the 0.2 ns part of the derived margin
is there to cover.

3. Attempts
===========

Each attempt was judged by the stage's cut script on the slack of the
routed ECO revision, at the derived 0.28 ns and below it.

**Term inputs isolated.** A new term gate reads each decode net through a
new ``sg13g2_buf_2`` placed beside the net's driver, and the branch that
buffer hangs on the net is charged to every net behind it. With the net cut
and the linear delay model of the earlier releases, no cut was found at
0.28, 0.20, 0.16 or 0.12 ns (12, 9, 6 and 6 of the 26 changed word nets
short). The edit of release 1.6 had existed only because the load on its
term inputs was not counted.

**Cut over pins.** The stage now times the worst path through every load
pin of the decode (``eco2/slack.tcl``), and a pin may be corrected where the
slack through that pin covers its correction. Most of the short word nets
are late on an input that does not change (``net24397``, ``net42606``,
+0.415 ns), while their change arrives on the other input, up to 0.45 ns
earlier. No cut was found at 0.28 or 0.20 ns (6 and 4 word nets short); one
was found at 0.16 ns.

**Delays from the tables.** The new cells and the branches on decode
nets take their delay from the slow corner's Liberty tables at an input
slew of 0.2 ns, in place of a line fitted to the weakest cells, which had
read a term gate at 0.39 ns. A term may be built from the pc bits where that
arrives first, and a term input whose own slack covers the largest
correction and the margin is not charged to the nets behind it. No cut was
found at 0.28 ns (5 word nets short), nor at any margin down to 0.20 ns;
the largest with a cut is 0.19 ns.

The changed word net ``_079167_`` bounds the margin on this layout. Each of
the four pins that carry its change, down its fan-in chain, has 0.509 to
0.546 ns of the stage's setup slack, and a correction there costs at least
0.29 ns by the tables, which leaves at most 0.26 ns. No cut can keep
0.28 ns there without more slack in the ECO revision's decode.

``eco2/eco2.mk`` keeps the derived 0.28 ns. Where no cut keeps it, the stage
takes the largest margin that one keeps, in steps of 0.01 ns down to the
0.10 ns that covers the estimate's own error, and ``eco2-checks`` fails on
the shortfall unless signoff/pending lists it (``eco2_cut_margin``).

4. Result
=========

On the working build's ECO layout (release 1.6), the stage found no cut from
0.28 to 0.20 ns and took the cut at 0.19 ns: 16 new cells (2 isolating
buffers, 5 NOR2 term gates, 9 XOR2 corrections), 9 pins moved, 505 fill
cells removed and 448 placed back, no router violation.

.. table:: Revision eco2 before and after, slow corner

   ============================================= ============== ==============
   Figure                                        release 1.6    this run
   ============================================= ============== ==============
   cut margin kept (ns)                          0.16           0.19
   new cells, pins moved                         10, 14         16, 9
   stage slack through the new cells (ns)        +0.155         +0.333
   sign-off setup (ns)                           +0.045         +0.236
   setup with fill, worst (ns)                   -0.042         +0.109
   setup with fill, through the new cells (ns)   -0.042         +0.200
   hold, fast corner (ns)                        +0.050         +0.050
   ============================================= ============== ==============

The worst setup with fill is now the ECO revision's own lane 1 write-back
bus, as in that revision (+0.111 ns). The record's setup slack was renewed
(``signoff run --only slack --record``).

5. Equivalence
==============

``make eco-equiv`` proved the ECO's routed netlist against its RTL on the
release 1.3 layout, but ended INCONCLUSIVE on the release 1.6 layout after
228 s (no relation between the registers), as the base's direct proof did
once the clock tree stage had rebuilt 1,273 cones. Each ECO revision is now
proved in two steps: its synthesized netlist against its patched RTL, then
its routed netlist against the synthesized one, register by register
(``tools/equiv_layout.sh``). The routed netlist's 2,339 spare cells have no
partner in synthesis, so the copy leaves them out and ties their 117 used
outputs low, once each is seen to reach only scan data inputs. Both steps
passed on the ECO revision and on revision eco2 of the working build, each
in under two minutes.

6. Release Run
==============

``make -k signoff`` ran in a clean clone of commit 61e5c3f with an empty
HOME and ended with exit code 0 after 10,558 s. CI (``.ci/run``, 2,712 s,
passed) ran in another clone beside its first 45 minutes. The run rebuilt
the base and ECO layouts of release 1.6, and revision eco2's stage wrote the
same edit and the same routed DEF as the working build. The last lines of
each revision's steps were::

   SIGNOFF OPEN potteryl_vtd (not signed off): 28 passed; open: drc, goals; not applicable: frozen, rebuilt, levels, faults
   fill timing: PASS
   EM OPEN potteryl_vtd: 17 items over their limit
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...      (eco-equiv, synthesized against RTL)
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...      (eco-equiv, routed against synthesized)
   SIGNOFF OPEN potteryl_vtd-eco (not signed off): 29 passed; open: drc, goals; not applicable: rebuilt, levels, faults
   fill timing: PASS
   EM OPEN potteryl_vtd-eco: 15 items over their limit
   every moved pin keeps 0.19 ns of setup slack beyond the estimate of its correction
   eco2 cut margin: OPEN (0 failed, 1 open)
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...      (eco2-equiv)
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...      (eco2-equiv)
   SIGNOFF OPEN potteryl_vtd-eco2 (not signed off): 28 passed; open: frozen, drc, goals; not applicable: rebuilt, levels, faults
   fill timing: PASS
   EM OPEN potteryl_vtd-eco2: 16 items over their limit
   sign-off: the command and every own check passed, or their misses are listed in signoff/pending

Revision eco2's figures equal those of section 4: sign-off setup
+0.236 ns and hold +0.050 ns, setup with fill +0.109 ns (+0.200 ns through
the new cells), power 98.39 mW. Its frozen base layers show 99 changes
(fill cells taken out and put back beside the new cells, which the pending
list holds open). Every record check passed.

7. Not Checked Here
===================

``signoff run --release``, the hand-off views and the DRC extra rules on the
filled GDS were not run. The bound on the margin (section 3) was read from
the first four pins of ``_079167_``'s fan-in chain, not from a search of all
its paths. The estimate of a pin's correction assumes that the pin's own
wire leaves the net, and does not time the net's other readers again; the
stage's timing after the edit and the sign-off cover them on this layout.
