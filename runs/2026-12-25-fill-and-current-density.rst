==========================================================
Run Record: Fill, Timing With Fill and Current Density
==========================================================

1. ECO Recovery Item and Revision eco2's Drive
==============================================

The worst check of the ECO revision in release 1.3 was a recovery check,
+0.099 ns against +0.438 ns in the base, from the core reset synchronizer
to lane 0's ``meta_valid[3]``. The sign-off's report of the ECO revision,
rebuilt at the release 1.3 code, ends the reset path on one buffer::

     5  154.0627    0.4932    0.5020    7.7490 ^ rebuffer36468/X (sg13g2_buf_2)
                    0.4932    0.0036    7.7526 ^ u_filter.g_lane[0].u_lane.meta_valid[3]$_DFF_PP0_/RESET_B

The net of ``rebuffer36468`` has three loads in the base, all in lane 0. In
the ECO revision it also drives both new ``wb_floor_applied`` registers, the
one of lane 1 about 450 um away. The cone copier resolves each net of the
patched netlist once and keeps that choice, so the second new register took
the copy of the reset tree that the first had chosen near lane 0. Each new
register now takes the matched net nearest to it (``eco/cones.py``).

With that change the ECO stage added 177 cells (175 before) and moved none.
The sign-off's slack check of the rebuilt ECO revision gave recovery
+0.401 ns on the same endpoint, 4 loads and 66 fF on the buffer, and the ECO
revision's worst setup became the base's +0.378 ns.

Revision eco2 is made on the ECO revision, so its cells were placed again.
Its decode path then missed setup by 0.029 ns: a new NOR2_1 term gate drove
43 fF over 98 um with a 0.59 ns slew. The term gates (NAND2 and NOR2) of a
new-cell edit now take the _2 drive (``eco2/spares.py``), and revision eco2
reads +0.085 ns (+0.071 ns in release 1.3). Its equivalence proof, the ECO
proof and the own checks of both revisions passed on the rebuilt layouts.

.. table:: Sign-off slack check of the rebuilt revisions (slow corner, func)

   ================ ============== ============== ============== ==============
   Revision         Setup 1.3      Recovery 1.3   Setup now      Recovery now
   ================ ============== ============== ============== ==============
   ECO              +0.378 ns      +0.099 ns      +0.378 ns      +0.401 ns
   eco2             +0.071 ns      +0.099 ns      +0.085 ns      +0.401 ns
   ================ ============== ============== ============== ==============

2. Fill and Density
===================

The fill stage (Block Specification, section 20) was first run with fill
0.42 um from every shape of the layer. The kit's density deck, run on its
own, gave the figures below for the base revision. Only TM2.c failed after
fill, on the layer that belongs to the chip. The ECO and eco2 revisions gave
the same figures within 0.1 %.

.. table:: Base densities before and after fill at 0.42 um

   ============ ========== ========== ===============
   Layer        Before     After      Kit's range
   ============ ========== ========== ===============
   Activ        33.82 %    38.12 %    35 to 55 %
   GatPoly      16.84 %    16.88 %    at least 15 %
   Metal1       30.98 %    44.79 %    35 to 60 %
   Metal2       12.47 %    38.70 %    35 to 60 %
   Metal3       16.15 %    38.15 %    35 to 60 %
   Metal4       13.70 %    45.96 %    35 to 60 %
   Metal5       12.35 %    47.31 %    35 to 60 %
   TopMetal1    5.70 %     39.93 %    25 to 70 %
   TopMetal2    0.00 %     0.00 %     25 to 70 %
   ============ ========== ========== ===============

The sign-off's DRC and LVS ran on that filled base GDS from a copy of the
base configuration with the filled GDS and ``density = true``
(``--only drc,lvs``). LVS passed (opens, shorts, ports and devices 0, in
1,014 s), and DRC failed on TM2.c alone (1,324 s); the main rules found no
marker. A fill 1.0 um from the wires was estimated from the stage's own
areas at 24.6 % on Metal2 and 26.0 % on Metal3, under the kit's 35 %, so
wider spacing everywhere was not an option.

3. Timing With Fill
===================

The sign-off extracts the routed database, which holds no fill. The block
was therefore extracted again with its metal fill as the wires of one
grounded net, with the sign-off's own extraction rules (``make
fill-timing``). Without the fill that extraction reproduced the sign-off's
parasitics, and its timing session reproduced the sign-off's slack in every
mode and corner to the picosecond. The bound of the specification (fill on
both sides of every wire, plates above and below) added 74 % to the wire
capacitance against the 15 % that the extraction measured, and took every
revision to about -1.05 ns, so the extraction decides.

With fill 0.42 um from every wire, the base lost 0.33 ns of setup and
revision eco2 went below zero::

   func   slow_1p08V_125C  setup      0.085     0.085    -1.221     0.062    -0.182     0.083    -0.182  u_filter.u_table.pin_write$_DFF_P_/D

The paths that lost most run long wires on Metal2 to Metal5. Fill now keeps
further from the wires of every clock net and of every net whose setup slack
at the slow corner is under 0.6 ns (about 11,000 of 123,500 nets, listed by
``flow/fill_nets.tcl`` from the routed database before fill). The space and
the distance on the adjacent layers are set by layer in ``flow/fill.mk`` so
that Metal2 and Metal3 keep 36.5 % global density. The table below gives the
slack with that keep-out beside the sign-off's. The extraction gives hold
twice, with fill on every net and with it on the clock nets alone, and the
worse is given.

.. table:: Slack with fill, keep-out at 0.6 ns (extraction with fill)

   ========== ======================== ========== ============ ===========
   Revision   Check                    Sign-off   Fill 0.42    Keep-out
   ========== ======================== ========== ============ ===========
   base       setup, func, slow        +0.378     +0.049       +0.309
   base       hold, func, fast         +0.039     +0.010       +0.031
   ECO        setup, func, slow        +0.378     not run      +0.309
   ECO        hold, func, fast         +0.039     not run      +0.036
   eco2       setup, func, slow        +0.085     -0.182       +0.014
   eco2       hold, func, fast         +0.039     +0.031       +0.036
   ========== ======================== ========== ============ ===========

Shift mode keeps over 5.1 ns of setup and the same hold as the functional
mode in every case. Revision eco2 keeps the least setup with fill, 14 ps on
its corrected decode path, which stays the revision's worst path.

4. Current Density
==================

``make check-em`` holds every grid segment and via, from the current files
of the sign-off's IR check, and every routed net, from its load, edge and
activity, to the kit's DC limits derated to 125 C (Block Specification,
section 16.9). Its first runs on the three revisions, from sign-off folders
of the IR check alone, gave the worst ratios below for the base; the ECO
and eco2 revisions agreed to the third digit.

.. table:: Worst current ratios of the base

   ======== ========== ============ ===============================================
   Class    Quantity   Worst ratio  Where
   ======== ========== ============ ===============================================
   grid     DC         0.417        Metal1 cell pin taken at 0.16 um (rails 0.409)
   clock    average    0.550        Via1
   clock    RMS        4.169        ``clknet_0__000487_``, driver's single-cut Via1
   signal   average    0.072        Via1
   signal   RMS        1.026        ``net16193``, Via1
   ======== ========== ============ ===============================================

The grid and every average current pass. The RMS current of 545 clock nets
and one signal net exceeds the derated DC limit, which stands in for the
self-heating limit that the PDK does not give. Every item over its limit is
a single-cut via or a narrow wire of a net over about 65 fF with fast
edges. A second cut does not fit the small output pins, so the fix is a
clock tree with the heavier nets split and a wider rule with double cuts on
the clock nets. That means a new clock tree in the base revision under the
frozen ECO revisions, which was not made in this release; both groups are
listed open (``em_clock_rms``, ``em_signal_rms``). The peak current has no
limit in the PDK and is printed only: 2,496 clock drivers and 3,085 signal
drivers exceed ten times the DC limit at peak.

The check was seen to fail on a lowered limit (``--scale-limit 0.01`` on the
base inputs)::

   FAIL  em_grid_dc: 216773 items over their limit, worst 41.682 at VSS cell pin (1228.98, 1228.99) to (1229.07, 1228.06), taken as 0.16 um

and on a missing current file (``EM FAIL potteryl_vtd: the current file of
VSS is missing``).
