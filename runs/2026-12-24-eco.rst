========================================
Run Record: Covariance Floor ECO
========================================

1. Purpose
==========

The covariance floor is taken as a functional ECO on the routed base
database, as the specification's ECO provision requires. The run shows
whether the change fits the limit of 200 added or moved instances, routes
without DRC, keeps non-negative slack and is proved equal to the changed
RTL.

2. Method
=========

The base revision of commit faf4661 was built with ``make NUM_CORES=4 gds``
(4 min 18 s) and the ECO with ``make NUM_CORES=4 eco``. That target copies
the RTL, model, tests and bench into ``build/eco/src``, applies
``eco/model.patch``, ``eco/rtl.patch`` and ``eco/bench.patch`` there, writes
the bench cases again from the patched model and synthesizes the patched RTL
with the base revision's script and constraints.

The cone comparison (``eco/cones.py``) gives every net of the routed base
netlist and of the patched netlist a 1,024-bit signature from random words
on each register output, macro output and input port, which carry the same
names in both. A register or macro input whose signature differs is
changed, and so is one that a new register reaches, since a register read
through a rare address decode changes no bit of the random words. A changed
input whose new function is the old one forced to a constant under a select
gets one gate. Where several inputs take one base net through buffers, delay
cells or a mux, that net is forced once and those paths move onto the forced
copy, after a simulation of the whole base netlist with the moved pins shows
that every input then has its new function. Other logic is copied from the
patched netlist down to base nets of the same signature.

The ECO stage (``eco/eco.tcl``, run by the layout tool on a copy of
``6_final.odb``) makes the cells, nets and connections of that edit list,
hangs the new registers on the write-back clock leaves and in the nearest
scan chain, legalizes the new cells with every base cell locked, and routes
the touched nets incrementally. It then sizes the new cells and the base
cells up to four levels ahead of them on extracted parasitics, with no new
buffer, routes again, fills the gaps, and hands the database to the flow's
own final report and GDS merge as the flow variant ``eco``.

3. Results
==========

The cone comparison found 193 changed inputs and two new registers, the
lanes' floor flags (``wb_floor_applied``). The table below gives them.

.. table:: Changed inputs

   ===================================== ======= ==================================
   Input                                 Count   Made by
   ===================================== ======= ==================================
   ``bus_data`` D, both lanes            64      forced source or own gate
   ``u_bank_a``, ``u_bank_b`` ``A_DIN``  128     forced source or own gate
   ``u_core.response_data[6]`` D         1       copied read path (STATUS.FLOOR)
   ===================================== ======= ==================================

Of the 192 inputs of the lanes, 163 are served by forcing a shared source and
29 by a gate of their own. The ECO stage reported the counts below.

.. table:: ECO stage counts

   ============================== =========
   Figure                         Value
   ============================== =========
   cells added                    191
   cells moved                    2
   cells resized                  18
   cells removed                  8
   fill cells removed             3,627
   fill cells added               5,194
   nets rerouted                  334
   router violations              0
   antenna violations             0
   ============================== =========

The two moved cells are base cells that the sizing widened, and the eight
removed cells are the old tail of the STATUS bit 6 read path. Each flag takes
a write-back leaf that held 6 sinks (``clknet_eco_leaf_3`` and
``clknet_eco_leaf_12``) and follows ``wb_diagonal`` in its scan chain. The
fill counts include the two ECO reserves, which the stage releases and
fills. The sign-off lines on this database were::

   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  frozen       6 of 6 items passed, 299 s
   FAIL  equiv        5 of 6 items passed, 368 s
         fail registers: 1 of 17634 registers' next states differ from the
         synthesised netlist: u_control.u_core.response_data[6]
   PASS  slack        36 of 36 items passed, 376 s
   figures: setup_slack_ns=0.19867 hold_slack_ns=0.076502
            eco_cells_added_and_moved=193

The timing figures of the ECO database are given below (sign-off
extraction, worst over both modes).

.. table:: Slack of the ECO database

   ============================== ========= ========= =========
   Figure                         slow      typical   fast
   ============================== ========= ========= =========
   setup slack, func (ns)         +0.199    +1.590    +2.102
   hold slack (ns)                +0.276    +0.154    +0.077
   setup slack, shift (ns)        +4.949    +5.560    +5.890
   ============================== ========= ========= =========

The lanes' inputs are proved, and the exit criteria are missed only on
``response_data[6]``, the STATUS read of the new flags. The lock check has
no shared lock in the working copy and passed on a copy beside one.

4. Diagnosis
============

The first trials started the new cells at the centre of each lane's ECO
reserve, and the legalizer failed on all of them (DPL-0036), because the
reserve's partial blockage also holds off the legalizer. The reserves are
also in the wrong place for lane 1, whose write-back registers lie at x 871
to 1,068 um, under the table bank, about 1,000 um from its reserve at x
1,995.6 to 2,055.6 um. The stage now starts each new cell on the base cell
that it serves and releases the reserves.

An early edit list simulated tie-high cells as the number 1 instead of a
word of ones. The equivalence check failed on it with ``62 of 17530
registers' next states differ`` and passed once that was fixed. A form of the
patch that floored the word ahead of the write-back register missed setup by
0.183 ns at the slow corner, because its compare follows the rounding. The
final patch floors the word behind the register.

With the final patch, a gate for each changed input took 277 cells. Forcing
the shared source of each written bit cut that to 166. A first version of
the shared forcing read the select from a base net behind a moved pin, and
``eqcheck`` rejected the loop (``combinational-loop ... through
eco_net_35``). Base nets whose function the moved pins change are now barred
from the copied logic. The random signatures then missed the STATUS read of
the flags, which only a rare address decode exposes, and ``eqcheck`` gave no
proof for that database (``INCONCLUSIVE (exit 2)``). Inputs that a new
register reaches are now changed whatever their signatures. The copied read
path then failed the sign-off's equivalence check (``1 of 17634 registers'
next states differ ... u_control.u_core.response_data[6]``). The cause
taken was a decode net with almost no ones in its word, matched to a base
net of another function, so nets whose words hold fewer than 32 ones or
zeros are now copied, not matched.

The copied read path missed setup on ``response_data[6]`` by 0.146 ns in the
flow's own timing, behind a base decode net with a 1.17 ns slew. A repair
that could buffer the base nets ahead of the new cells closed it, but with
20 buffers, which took the count to 208. Sizing alone, of the new cells and
the base cells four levels ahead of them, closed it with 2 base cells
moved. Restoring the removed fill cells under their own names
left two pairs of fill cells overlapping, so the stage now places new fill
cells in the gaps instead.

5. Open and Not Checked
=======================

The equivalence of ``response_data[6]`` stays open: the copied read path
for STATUS.FLOOR does not match the patched netlist, and a check with more
biased random words (five slices at 1/2, 1/8, 7/8, 1/32 and 31/32 ones)
gave 202 cells before repair, over the limit, so it was not taken.
``make eco-equiv`` on the same database ended with ``Verdict: INCONCLUSIVE
(exit 2)``, which is no proof. The kit's
DRC decks ran on the database before the last change of the read path (186
added cells, not 191) and found no marker in any of their three reports,
but that sign-off run was killed before it printed the drc line, so the DRC
of the final database stands unchecked by the command.

The whole ECO sign-off (LVS, IR drop, power, gate-level simulation, coverage
and mutants on the patched RTL) was not run, nor were the project's own
checks (``check-route``, ``check-clocks``, ``check-scan``) on the ECO
database, and the hand-off views of the ECO revision were not built.
