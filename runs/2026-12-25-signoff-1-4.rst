======================================
Run Record: Sign-off of Release 1.4
======================================

1. The Run
==========

``make -k signoff`` ran in a clean clone of commit 31eab70, with an empty
home folder, the system's standard PATH and a virtual environment of the
system's Python 3.13 that held only what ``python3 -m pip install -r
requirements.txt pytest`` installs (NumPy, networkx, KLayout's module and
pytest). It built all three revisions from the RTL to the filled GDS, ran
the own checks, the sign-off command, the current density check and the
timing with fill of each revision, and took 6,981 s. CI (``.ci/run``, in a
clone of its own) ran beside its 7th to 29th minutes and passed in 1,289 s; the
layout stages are repeatable at their fixed thread counts, so the overlap
changes no figure, but the run was not alone for those minutes.

The lines of ``make signoff``::

   SIGNOFF OPEN potteryl_vtd (not signed off): 28 passed; open: drc, goals;
   not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL potteryl_vtd-eco (not signed off): 28 passed; failed: record;
   open: drc, goals; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN potteryl_vtd-eco2 (not signed off): 28 passed; open: frozen,
   drc, goals; not applicable: rebuilt, levels, faults

The ECO revision failed its record check alone::

   fail setup_slack_ns: 0.37813, recorded as 0.098821 (within 0.129)

The recorded figure was release 1.3's recovery item, which the ECO reset fix
of this release raised (run record of the fill and current density, section
1). Its slack figures were recorded again in the same clone (``--only slack
--record``) and the ECO configuration was run again there in whole:
``SIGNOFF OPEN potteryl_vtd-eco (not signed off): 29 passed; open: drc,
goals; not applicable: rebuilt, levels, faults``. Make stopped on nothing else: every own check, every current
density and fill timing step ran, with ``make -k`` carrying on past the ECO
step.

In every revision ``drc`` is open on TM2.c alone, the TopMetal2 density
that belongs to the chip, and ``goals`` on the throughput goal. Revision
eco2's ``frozen`` check is open on ``base_layers`` (55 changes: its 10 new
cells took the place of fill cells; 51 in release 1.3, since two term gates
now take the _2 drive).

2. Release Runs
===============

``signoff run --release --record`` on each configuration in the same clone,
one after the other, after the ECO rerun:

.. table:: Release runs

   ============ ======== ====================================================
   Revision     Seconds  Verdict
   ============ ======== ====================================================
   base         1,563    SIGNOFF FAIL, 28 passed; failed: drc, goals
   ECO          1,496    SIGNOFF FAIL, 29 passed; failed: drc, goals
   eco2         1,373    SIGNOFF FAIL, 28 passed; failed: frozen, drc, goals
   ============ ======== ====================================================

A release run fails on every open item, and these are the listed ones: TM2.c,
the throughput goal and revision eco2's ``base_layers``. The record check
passed in all three. The kit's extra rules were left out, as at a release of
over 10,000 cells. A first attempt to record in the release runs themselves
was refused by the command (``CI and releases compare figures with the
record; write it in a run of your own``), so each configuration's figures
were recorded by a run of its own (``--only bench,size,placement,routing,
power,slack,constrained,exceptions,goals``, with ``frozen`` for the ECO
revisions, ``--record``), 672 to 727 s each, beside the release runs.

The record of each configuration, written by these runs, is
``runs/signoff.csv`` at this release.

3. Figures
==========

The sign-off's figures are those of release 1.3 in the base, since its
layout is unchanged; the ECO revision's worst check is now the base's setup
path.

.. table:: Figures of release 1.4

   ================================== ================ ================ ================
   Figure                             Base             ECO              eco2
   ================================== ================ ================ ================
   placed cells                       124,486          124,654          124,664
   cells added, moved                 n/a              177, 0           10, 0
   setup, slow corner                 +0.378 ns        +0.378 ns        +0.085 ns
   hold, fast corner                  +0.039 ns        +0.039 ns        +0.039 ns
   setup with fill, slow corner       +0.309 ns        +0.309 ns        +0.014 ns
   hold with fill, fast corner        +0.031 ns        +0.036 ns        +0.036 ns
   clock skew (sign-off)              0.134 ns         0.136 ns         0.136 ns
   power on the workload              89.34 mW         89.37 mW         89.38 mW
   static IR drop                     0.089 %          0.089 %          0.089 %
   utilization                        70.01 %          70.06 %          70.06 %
   ================================== ================ ================ ================

Shift mode keeps over 5.1 ns of setup with fill in every revision, and its
hold equals the functional mode's.

4. Density
==========

The sign-off's density deck, on the filled GDS of each revision, gave the
densities below. Every rule passes on Metal1 to Metal5, TopMetal1, Activ and
GatPoly; TM2.c fails.

.. table:: Layer densities of release 1.4, before fill as in release 1.3

   ============ ========== ========== ========== ========== ===============
   Layer        Base,      Base       ECO        eco2       Kit's range
                no fill
   ============ ========== ========== ========== ========== ===============
   Activ        33.82 %    38.12 %    38.05 %    38.05 %    35 to 55 %
   GatPoly      16.84 %    16.88 %    16.92 %    16.92 %    at least 15 %
   Metal1       30.98 %    43.38 %    43.37 %    43.34 %    35 to 60 %
   Metal2       12.47 %    36.76 %    36.72 %    36.70 %    35 to 60 %
   Metal3       16.15 %    37.09 %    37.05 %    37.03 %    35 to 60 %
   Metal4       13.70 %    37.41 %    37.34 %    37.09 %    35 to 60 %
   Metal5       12.35 %    38.99 %    38.91 %    38.67 %    35 to 60 %
   TopMetal1    5.70 %     39.93 %    39.93 %    39.93 %    25 to 70 %
   TopMetal2    0.00 %     0.00 %     0.00 %     0.00 %     25 to 70 %
   ============ ========== ========== ========== ========== ===============

LVS passed on each filled GDS (opens, shorts, ports and devices), and the
main DRC rules found no marker. The extra rules were not run on the filled
GDS.

5. Current Density
==================

``make check-em`` gave the same worst ratios in all three revisions::

   grid    dc       Metal1 pin     0.07499    0.1799   0.417  VSS cell pin (1228.81, 1228.5) to (1228.98, 1228.99), taken as 0.16 um
   clock   avg      Via1            0.1103    0.1999   0.552  clknet_0__000487_ (driver clkbuf_0__000487_/X, Via1_XY (1 cut))
   clock   rms      Via1              0.88    0.1999   4.402  clknet_2_0_0__000486_ (driver clkbuf_2_0_0__000486_/X, Via1_XY (1 cut))
   signal  avg      Via1           0.01552    0.1999   0.078  net16120 (driver rebuffer16120/Y, Via1_XY (1 cut))
   signal  rms      Via1            0.2245    0.1999   1.123  net16193 (driver rebuffer16193/Y, Via1_XY (1 cut))
   EM OPEN potteryl_vtd: 731 items over their limit

The 731 items are 729 of clock nets and 2 of one signal net, all RMS
against the DC stand-in, and stay listed open (``em_clock_rms``,
``em_signal_rms``). The net loads of the check are the sign-off's, without
fill. Fill adds about 15 % to the wire capacitance on average, which the
average ratios (at most 0.55) absorb.

6. Hand-off Views
=================

``make handoff handoff-eco handoff-eco2`` rebuilt the views of the three
revisions in the clone after ``make signoff`` (277 s), with the filled GDS
and parasitics that count the metal fill (732,310 fill pieces as grounded
wires in the base). Each view read back, and every one of the 3,450 arcs of
each revision lay within its tolerance of the routed block's own timing with
the same parasitics, the worst 8.5 ps.

7. Open After the Run
=====================

The throughput goal, TopMetal2 density, the RMS current groups and revision
eco2's ``base_layers`` stay open as listed in the pending list. The DRC
extra rules were not run on the filled GDS.
