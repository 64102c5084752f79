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
(4 min 18 s), and main at f4033cd changes no input of it. The ECO was built
with ``make NUM_CORES=4 eco`` (2 min 1 s). That target copies
the RTL, model, tests and bench into ``build/eco/src``, applies
``eco/model.patch``, ``eco/rtl.patch`` and ``eco/bench.patch`` there, writes
the bench cases again from the patched model and synthesizes the patched RTL
with the base revision's script and constraints.

The cone comparison (``eco/cones.py``) gives every net of the routed base
netlist and of the patched netlist a 1,024-bit signature, computed from words
on each register output, macro output and input port, which carry the same
names in both. Half of each word is random. In a quarter, the core's access
address sweeps all 32 values with the state at EXECUTE and a read access
(``ECO_PATTERNS`` in ``eco/eco.mk``), so that every register-map decode
fires. In another quarter, every bit of a field (a counter, a port bus)
takes one value, so that wide zero decodes and long carries fire too. A
register or macro input whose signature differs is changed, and so is one
that a new register reaches. A changed input whose new function is the old
one forced to a constant under a select gets one gate. Where several inputs
take one base net through buffers, delay cells or a mux, that net is forced
once and those paths move onto the forced copy, after a simulation of the
whole base netlist with the moved pins shows that every input then has its
new function. Other logic is copied from the patched netlist down to base
nets of the same signature, and nets whose words hold fewer than 16 ones or
zeros are copied, not matched. Every tie cell that the RTL instantiates is
copied under its own name, also where the copied logic reads another net of
the same value.

Signatures only make a match likely, so ``eco/prove_cones.py`` then proves
each changed input of the edit list equal to its input in the patched
netlist. It builds the cone of both down to register, macro and port
outputs and runs a SAT miter in Yosys. A cone that differs or cannot be
proved stops ``make eco`` before the layout is touched.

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
29 by a gate of their own. The edit list holds 188 new cells, among them all
16 tie cells of the two lanes' floor words (10 tie-high, 6 tie-low), and the
cone proof gave ``edit cones proved 197 of 197`` (193 changed inputs, and the
data and reset inputs of the two flags). The ECO stage reported the counts
below.

.. table:: ECO stage counts

   ============================== =========
   Figure                         Value
   ============================== =========
   cells added                    188
   cells moved                    2
   cells resized                  15
   cells removed                  8
   fill cells removed             3,627
   fill cells added               5,204
   nets rerouted                  327
   router violations              0
   antenna violations             0
   global route overflow          5 gcell edges, 6 tracks
   ============================== =========

Added and moved instances come to 190 of the 200 allowed. The two moved cells
are base cells that the sizing widened, and the eight removed cells are the
old tail of the STATUS bit 6 read path. Each flag takes a write-back leaf
that held 6 sinks (``clknet_eco_leaf_3`` and ``clknet_eco_leaf_12``, now 7)
and follows ``wb_diagonal`` in scan chains 2 and 4, which grow from 1,168 to
1,169 flops. The fill counts include the two ECO reserves, which the stage
releases and fills. The sign-off run on this database
(``signoff run signoff/potteryl_vtd_eco.toml --only
equiv,frozen,slack,goals,drc,lvs``) printed::

   PASS  equiv        6 of 6 items passed, 189 s
   PASS  slack        36 of 36 items passed, 272 s
   PASS  frozen       6 of 6 items passed, 334 s
   PASS  lvs          10 of 10 items passed, 1240 s
   PASS  drc          3 of 3 items passed, 1284 s
         note: the kit's extra rules were not run: decks.extra_rules is
         false in a design of over 10,000 cells
         note: density was not checked
   ERROR goals        1 of 4 items passed, 0 s
   figures: period_ns=6.45 setup_slack_ns=0.055318 hold_slack_ns=0.075957
            eco_cells_added_and_moved=190

The timing figures of the ECO database are given below (sign-off
extraction, worst over both modes).

.. table:: Slack of the ECO database

   ============================== ========= ========= =========
   Figure                         slow      typical   fast
   ============================== ========= ========= =========
   setup slack, func (ns)         +0.055    +1.590    +2.102
   hold slack (ns)                +0.276    +0.154    +0.076
   setup slack, shift (ns)        +4.951    +5.561    +5.890
   ============================== ========= ========= =========

The worst setup path is the copied STATUS read, from
``u_control.u_core.access_address[2]`` through base decode nets with slews of
0.67 to 0.74 ns into ``response_data[6]``. The flow's own extraction gave a
worst setup slack of +0.377 ns in that mode and corner, so the sign-off reads
the design at least 0.32 ns worse there, more than the stage's 0.2 ns margin
(``ECO_SETUP_MARGIN``).

DRC and LVS passed with the SRAMs as black boxes, without the kit's extra
rules and without density. The goals check passed the instance count and
stopped with an error on die area, aspect ratio and filter cycles, whose
figures come from checks that this run left out. The table below compares
the final database with the one that failed equivalence.

.. table:: ECO database before and after the fix

   ================================== ================= =================
   Figure                             before            after
   ================================== ================= =================
   cells added                        191               188
   cells added and moved              193               190
   cells resized                      18                15
   floor tie cells placed             14 of 16          16 of 16
   sign-off equiv                     fail (1 register) pass
   equivalence check, ECO vs RTL      no verdict        equivalent
   setup slack, func slow (ns)        +0.199            +0.055
   hold slack, fast (ns)              +0.077            +0.076
   sign-off DRC, LVS                  not finished      pass
   ================================== ================= =================

The project's own checks ran on the ECO database with ``make NUM_CORES=4
eco-checks``. Their results are given below.

.. table:: Own checks of the ECO database

   ========================== ======== ===================================================
   Check                      Result   Figures
   ========================== ======== ===================================================
   ``check-route``            fail     0 router DRC markers, 0 unrouted of 116,124 nets,
                                       0 unconstrained endpoints, overflow on 5 gcell edges
   ``check-clocks``           pass     clk skew 0.163 ns slow, 0.077 ns fast, write-back
                                       leaves at most 7 sinks (limit 8)
   ``check-scan``             pass     17,634 flops on 16 chains, 0 mismatches in shift
   ``check-xprop``, RTL       pass     patched RTL, 0 unknown outputs after both resets
   ``check-xprop``, netlist   pass     ECO netlist, 0 unknown outputs after both resets
   ========================== ======== ===================================================

``make eco-equiv`` proved the routed ECO netlist equal to the patched RTL
(exit 0, 2 min 17 s), with ``scan_en`` held at 0 and the ten SRAMs compared
at their pins. ``make NUM_CORES=4 handoff-eco`` built the ECO revision's
views (GDS, LEF, netlist, SPEF and Liberty at three corners, constraints) in
``build/handoff/eco`` and read them back with ``views checked: 3 corners,
299 pins, 5 arcs``.

4. Diagnosis
============

The first trials started the new cells at the centre of each lane's ECO
reserve, and the legalizer failed on all of them, because the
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
the equivalence checker rejected the combinational loop that this made
through ``eco_net_35``. Base nets whose function the moved pins change are
now barred from the copied logic. The random signatures then missed the STATUS read of
the flags, which only a rare address decode exposes. Inputs that a new
register reaches are now changed whatever their signatures.

The copied read path then failed the sign-off's equivalence check::

   fail registers: 1 of 17634 registers' next states differ from the
   synthesised netlist: u_control.u_core.response_data[6]

A SAT miter of that input's cone, in the routed ECO netlist and in the
patched netlist, found the case: a read of EPOCH_COUNT (address 8) with
``u_timer.remaining`` at zero, ``running`` set and ``epoch_count[6:0]`` all
ones, where the patched netlist gives 1 and the ECO gave 0. With
``running`` or ``remaining[0]`` held, the miter proves. The copy had read
the next value of ``u_timer.epoch_count[6]`` in place of its output. The two
differ only at an epoch end that carries into bit 6, which random words
reach about once in 2^27. Sweeping the access address alone did not change
the match, because the fault was in the counter and not in the decode. In
the share of equal field bits that carry fires in about one bit of eight,
and the match is gone. The same share gives rarely-firing decode nets words
of their own, so the threshold below which a net is copied, not matched,
was lowered. With it at 32 ones the edit came to 203 cells, and at 16 to
188, the two tie cells that no logic reads included. The cone proof fails the edit list of the earlier method
(``u_control.u_core.response_data[6]$_DFFE_PP_/D: differs``, 196 of 197
proved) and passes the new one.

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

The project's route check fails on the ECO database because its incremental
global route left overflow on 5 gcell edges (6 tracks), all beside lane 1's
new logic at x 1,065 to 1,087 um and y 1,087 to 1,109 um. The detailed route
finished there with no violation, and the miss is not listed in
``signoff/pending``. It stays open, and ``make signoff`` stops on it unless it
runs with ``-k``.

The kit's extra DRC rules and the density check were not run, and the SRAMs
were checked at their boundaries only.

Of the ECO sign-off, only equiv, frozen, slack, goals, drc and lvs were run.
IR drop, power, electrical checks, gate-level simulation, coverage and
mutants on the patched RTL were not run on this database, and the goals
other than the instance count need figures of those checks.
