================================
Potteryl-VTD Integration Notes
================================

1. Design
=========

Potteryl-VTD is the vector-tracking despreader of the S-band transponder. It
is delivered as one hard block on IHP SG13G2 with 5 tracking channels
(CHANNELS = 5, which the ID register reads back in bits [7:0]). The block
measures 2,472.48 x 1,557.36 um (3.851 mm2, aspect ratio 1.588) and holds 10
SRAMs. The outline was fixed at RTL freeze and never grows (Potteryl-VTD Block
Specification, section 16.1).

The block sits with its south edge against the RF interface block. Along that
edge it takes the samples of both antenna paths and sends the turnaround rate
word to the downlink modulator and the measurement stream to the telemetry
framer. APB3, scan, clock and reset pins are on the north edge. The ports and
registers are specified in the Potteryl-VTD Interface Specification, and the
function behind them in the Block Specification.

2. RF Interface Block's Interface List
======================================

The RF interface block presents the signals below along its edge that faces
Potteryl-VTD, in this order from west to east. The list holds the RF block's
own sample outputs and, beside them, the signals of its neighbours that run
along the same edge: the turnaround word of the downlink modulator and the
measurement stream of the telemetry framer. Within a bus the bits run from
bit 0 in the west.

.. table:: RF interface block, signals facing Potteryl-VTD

   ===== ================== ===== ========================= =========================
   Order Signal             Width From                      To
   ===== ================== ===== ========================= =========================
   1     sample_data[15:0]  16    RF interface block        Potteryl-VTD
   2     sample_valid       1     RF interface block        Potteryl-VTD
   3     turn_rate[63:0]    64    Potteryl-VTD              downlink modulator
   4     turn_valid         1     Potteryl-VTD              downlink modulator
   5     meas_data[95:0]    96    Potteryl-VTD              telemetry framer
   6     meas_valid         1     Potteryl-VTD              telemetry framer
   7     meas_ready         1     telemetry framer          Potteryl-VTD
   ===== ================== ===== ========================= =========================

The sample word carries antenna 0 I in bits [3:0], antenna 0 Q in [7:4],
antenna 1 I in [11:8] and antenna 1 Q in [15:12], each a signed 4-bit value.

3. Pins
=======

3.1 South edge
--------------

The south pins follow the list of section 2 exactly, from west to east:
``sample_data[0]`` to ``sample_data[15]``, ``sample_valid``, ``turn_rate[0]``
to ``turn_rate[63]``, ``turn_valid``, ``meas_data[0]`` to ``meas_data[95]``,
``meas_valid`` and ``meas_ready``. The samples, the turnaround word and the
measurement stream form groups of 17, 65 and 98 pins on Metal4, in one row
centred on the edge at a pitch of 4.8 um, from 778.6 um to 1,685.3 um along
the edge. The group positions are given in the Block Specification, section
16.5, and the LEF view holds the final ones.

3.2 North edge
--------------

The north pins form one row on Metal4 over the gap between covariance bank
C3 and the table bank in the block's row of filter banks. The row starts with
``clk`` as near the middle of the north edge as that gap allows and runs east
in the order below. The middle of the edge (1,236.2 um from the west corner)
lies over bank C2, so ``clk`` sits at 1,816.3 um, 580 um east of the middle,
and the row ends with ``scan_out[15]`` at 1,986.2 um. The 119
pins stand at a pitch of 1.44 um.

.. table:: North pins

   ===== ============================================= ===== ===================
   Order Pins                                          Count Group
   ===== ============================================= ===== ===================
   1     ``clk``                                       1     core clock
   2     ``rst_n``                                     1     core reset
   3     ``pclk``, ``presetn``                         2     APB clock and reset
   4     ``apb_sel``, ``apb_enable``, ``apb_write``    3     APB
   5     ``apb_addr[0]`` to ``apb_addr[11]``           12    APB
   6     ``apb_wdata[0]`` to ``apb_wdata[31]``         32    APB
   7     ``apb_rdata[0]`` to ``apb_rdata[31]``         32    APB
   8     ``apb_ready``, ``apb_slverr``                 2     APB
   9     ``test_mode``, ``scan_en``                    2     test
   10    ``scan_in[0]`` to ``scan_in[15]``             16    test
   11    ``scan_out[0]`` to ``scan_out[15]``           16    test
   ===== ============================================= ===== ===================

4. Clocks and Resets
====================

The block has two clocks, asynchronous to each other, and a reset for each.
The table below gives what the chip must supply.

.. table:: Clocks and resets

   =========== ========================= ================== ======================================
   Pin         Functional mode           Shift mode         Requirement
   =========== ========================= ================== ======================================
   ``clk``     6.45 ns (155 MHz)         40 ns (25 MHz)     jitter and skew to the block's pin
                                                            within 0.2 ns setup and 50 ps hold
                                                            uncertainty
   ``pclk``    25 ns (40 MHz)            40 ns (25 MHz)     the same, asynchronous to ``clk``
   ``rst_n``   low for 16 ``clk``        held inactive by   asynchronous assert, any time
               cycles at least (103 ns)  ``test_mode``
   ``presetn`` low for 4 ``pclk``        held inactive by   asynchronous assert, any time
               cycles at least (100 ns)  ``test_mode``
   =========== ========================= ================== ======================================

Both clocks must run while either reset is low, because each minimum length
counts cycles of a running clock and covers the synchronizers and the
handshake between the domains. The resets may be asserted and released in any
order (Interface Specification, section 8).

The filter takes ``clk`` and the sample clock as exact, and the oscillator
offset it estimates as an error of the local oscillator alone. If the chip
derives the sample clock from the same reference as the local oscillator, the
code replica drifts by up to about 3e-3 chip at a 500 Hz offset (Block
Specification, section 6.9).

The block's clock tree is routed under the non-default rule ``CLOCK_EM``:
0.40 um wide with 0.42 um to its neighbours on Metal2 to Metal5, and two-cut
vias wherever the rules left room (Block Specification, section 17.5). The
rule reaches the hand-off GDS and DEF as routed wires alone, so the chip
needs no rule of its own for the block's nets.

5. Scan
=======

Sixteen scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Each chain
stays in one clock domain, and chain 15 is the ``pclk`` chain. The chains are
given below.

.. table:: Scan chains

   ======== ========== ================
   Chains   Clock      Flops per chain
   ======== ========== ================
   0 to 14  ``clk``    1,145 or 1,146
   15       ``pclk``   121
   ======== ========== ================

The shift mode has ``test_mode`` and ``scan_en`` high and both clocks at
40 ns (25 MHz). A load takes 1,146 shift cycles (45.8 us). ``test_mode``
holds both resets inactive, and no SRAM is read or written while ``scan_en``
is high. The scan ports also carry budgets in the functional mode, those of
the measurement stream for the ``clk`` chains and those of the APB for chain
15 (section 9).

6. Power
========

The block has one supply, VDD, and one ground, VSS, at 1.20 V nominal (1.08 V
at the slow corner). The SRAM array supply is joined to VDD inside the block.
The supply pins are vertical TopMetal1 straps in VDD and VSS pairs, 2.2 um
wide at a pitch of 75.6 um, across the whole block. TopMetal2 over the block is
left to the chip, which joins the straps from its own TopMetal2 grid at every
crossing.

The block holds its own static IR drop within 3% of the supply per rail,
measured from its TopMetal1 straps. The drop of the chip's grid down to those
straps adds to it, so the chip must budget its own share on top.

7. Hand-off Views
=================

Each revision, the base, the ECO revision and revision eco2, is handed off as
one folder of views that the project's build writes from a clean checkout.
``make handoff`` writes the base revision's views to ``build/handoff/base``
from the routed layout of the base flow. ``make handoff-eco`` writes the ECO
revision's to ``build/handoff/eco`` from the final database of the
covariance-floor ECO, in the folder that the make variable ``ECO_RESULTS``
names (``build/flow/results/ihp-sg13g2/potteryl_vtd/eco`` unless set), and
``make handoff-eco2`` writes revision eco2's to ``build/handoff/eco2`` from
the metal-only change on it (``ECO2_RESULTS``). Every revision is made by the
same rules from files of the same names, and the flow's own SPEF of the final
stage is not handed off.

7.1 Views
---------

The views of each revision are listed below with the file of the final stage
that each is made from.

.. table:: Hand-off views of each revision

   ========= ============================ ===================== =============================================
   View      Files                        Made from             Contents
   ========= ============================ ===================== =============================================
   GDS       ``potteryl_vtd.gds``         ``6_final_fill.gds``  the routed block, with the standard cells
                                                                and SRAMs merged in, and its fill
                                                                (section 13)
   LEF       ``potteryl_vtd.lef``         ``6_final.odb``       outline, pins, supply straps on TopMetal1,
                                                                obstructions on Metal1 to TopMetal1, with
                                                                TopMetal2 free
   Liberty   ``potteryl_vtd_slow.lib``    ``6_final.odb`` and   interface timing of the functional mode at
             ``potteryl_vtd_typ.lib``     the corner's SPEF     each corner of section 7.2
             ``potteryl_vtd_fast.lib``
   netlist   ``potteryl_vtd.v``           ``6_final.v``         routed Verilog netlist with the scan chains
                                                                stitched, without physical-only cells
   SPEF      ``potteryl_vtd_slow.spef``   ``6_final.odb`` and   parasitics of every routed net at each
             ``potteryl_vtd_typ.spef``    the fill of the GDS   corner of section 7.2, with the metal
                                                                fill as grounded wires
             ``potteryl_vtd_fast.spef``
   SDC       ``potteryl_vtd_func.sdc``    constraints           the block's constraints of the func and
             ``potteryl_vtd_shift.sdc``                         shift modes, as signed off
   ========= ============================ ===================== =============================================

The SDC files place the port budgets at the mean clock arrival with the
``at_mean_arrival`` procedure of the sign-off command's SDC helper. A chip
flow without that helper must give each port budget a reference pin of its
own.

7.2 Corners
-----------

Each SPEF and Liberty view belongs to one of the corners below. Every view is
written in a layout session of its own that loads only its corner's libraries
and SPEF, because with several corners loaded every timing view takes the
slow corner's clock-to-output delay and hides hold misses at the chip.

.. table:: Corners of the views

   ====== ====================== ================================ ======= ===================
   Corner Standard cells         SRAMs                            RC      Capacitance scale
   ====== ====================== ================================ ======= ===================
   slow   slow_1p08V_125C        slow_1p08V_125C                  maximum 1.12
   typ    typ_1p20V_25C          typ_1p20V_25C                    nominal 1.00
   fast   fast_1p32V_m40C        fast_1p32V_m55C                  minimum 0.88
   ====== ====================== ================================ ======= ===================

The parasitics are extracted from the final database with the platform's
extraction rules, which are nominal only. The maximum and minimum RC corners
scale every capacitance of the rules by the factor in the table, which is the
spread of the PDK's maximum and minimum rule sets about its nominal set, and
keep the nominal wire resistance. Via resistance is that of the technology
LEF (20 ohms a cut on Via1 to Via4), because the platform's RC script sets a
tenth of it. These are the corners with which the block is signed off
(Potteryl-VTD Block Specification, section 15.1).

The extraction of the layout tool and that of the sign-off differ in their
engines. On the base revision, the views' SPEF holds 2.7% more capacitance
than the sign-off's at every corner (7.7% more on the median net), and the
same resistance within 0.5%. The views' delays therefore run a little longer
than those the sign-off times, which is pessimistic for setup and can be
optimistic for hold at the chip.

The PDK has no SRAM view at -40 C, so the SRAMs are timed at the fast corner
with their -55 C view. Every SRAM figure in the fast Liberty view is therefore
an estimate.

7.3 Timing Views
----------------

The Liberty views model the functional mode. They are written from the
functional constraints without the port driver, which would otherwise be
counted into every arc, with the clocks propagated through the block's tree
and a source latency of zero. Each arc therefore contains the block's own
clock insertion delay, and the chip adds the latency up to the clock pins.
The block's 5% OCV derates are taken off, so that the chip's own derates are
not applied twice. The clock-crossing bounds of the constraints do not
appear in the views, since they lie inside the block.

A few pins have no arc in any view. ``scan_en`` and ``test_mode`` are held at
0 by the functional mode, ``meas_data[4:0]`` are always zero (Potteryl-VTD
Interface Specification, section 5), and ``apb_addr[1:0]`` are not read
(section 2 of the same).

7.4 Checks on the Views
-----------------------

``make check-views``, which ``make handoff`` runs, reads the LEF view and the
three Liberty views of a revision into one timing session of the layout tool
and places the block alone in a wrapper. It fails when a view is missing or
empty, when a Liberty view's pins differ from the LEF view's signal pins, or
when one of the clock-to-output arcs below is missing at some corner or does
not grow from the fast corner to the slow one. The figures are the latest
delays over both output edges, at no load and the fastest input slew, from
the base revision's views of release 1.3.

.. table:: Clock-to-output arcs of the base revision (ns)

   ====== ================ ======= ======= =======
   Clock  Output           fast    typ     slow
   ====== ================ ======= ======= =======
   clk    turn_rate[0]     1.039   1.527   2.379
   clk    meas_valid       1.150   1.715   2.696
   clk    scan_out[0]      1.429   2.189   3.508
   pclk   apb_ready        0.377   0.557   0.884
   pclk   apb_rdata[0]     0.378   0.558   0.879
   ====== ================ ======= ======= =======

``make check-views`` then holds every arc of each Liberty view to the routed
block's own timing at the same corner. A layout session of its own for each
corner reads the final database, that corner's SPEF view and the constraints
that the views were made from, with the same clocks, derates and source
latency. Each port is timed against an ideal clock edge at its clock pin with
no clock uncertainty. Clock to output is the latest and earliest arrival at
the output under the constraints' load. Setup and hold are the period less
the worst setup slack, and the negated worst hold slack, of the paths from
the input at a zero input delay. The clock tree arcs are the earliest and
latest arrivals at the clocked pins, and the reset inputs are timed as
recovery checks against the clock edge, as the views give them. Each table
is read at zero slew at the clock and data pins, since the views'
constraints name no driver, and an output table at the pin's own capacitance
plus the constraints' load, because its load axis counts the block's
internal net from the pin's capacitance up.

An arc fails when it differs from the routed value by more than 20 ps or 3%
of that value, whichever is larger. The check also fails when the routed
block times a pin for which a view gives no arc, or a view gives an arc with
no routed path. Linear interpolation of the tables errs by at most 2 ps for
slews up to 0.33 ns and loads up to 0.18 pF, estimated from their curvature,
so the tolerance leaves room for the timer's choice of paths, while a view of
another corner moves every arc by a third or more. The slow view compared
with the fast corner's timing failed 1,149 of its 1,150 arcs. In release 1.4,
with the parasitics counting the fill, every revision's 3,450 arcs agree
within 8.5 ps (setup of an APB input at the slow corner), and clock to
output within 3.8 ps. Minimum pulse
width, minimum period and the falling edge of the clock tree arcs are not
compared. No other check is run on the views. In particular the LEF view is
not compared with the GDS, and the views are not timed against a chip.

8. Software Start-up
====================

The banks come up with random contents and the filter enable bit resets to
off. After both resets are released, software brings the block up in the
steps below, using the registers and memory window of the Interface
Specification.

1. Wait until APB_STATUS reads the core out of reset (bit 0 clear) and idle
   (bit 1 set).
2. Write EPOCH_LEN, DUMP_SHIFT, LOCK_THRESHOLD and UPLINK where their reset
   values do not suit.
3. Load the table bank. Write 20 to MEM_BANK, and for each range of the
   table map (Block Specification, section 6.4) write its first address to
   MEM_ADDR and its words to MEM_DATA, which steps MEM_ADDR after every
   access. The state, the constants, the noise terms, every channel's SETUP
   word and both parities of its CODE_STEP and CARR_FREQ words must be
   written. With 5 channels these are 72 words, the state at 0x00 to 0x0F,
   the constants and noise terms at 0x30 to 0x44, and the per-channel words
   at 0x50 to 0x54, 0x60 to 0x64 and so on up to 0xB0 to 0xB4. R_CARR holds a
   large value for the first run (Block Specification, section 6.6).
4. Load the initial covariance into banks 16 to 19 in the same way, with every
   stored entry at the bank and address given in the Block Specification,
   section 6.3. With 5 channels the 136 entries fill addresses 0 to 33 of
   each bank. The oscillator offset is observable only through the part
   that every carrier measurement shares, so its starting variance must be
   much wider than the range-rates' (for example 500 Hz against 30 Hz of
   standard deviation).
5. Write 3 to CTRL, which requests a broadcast and sets FILTER_ENABLE in one
   write. The setup and rate words load into the channels together at the
   first epoch strobe after the broadcast ends, and the first filter run
   starts at the strobe after that. The write may fall anywhere in an epoch.
   A strobe that meets the broadcast sets STATUS.OVERRUN, because the filter
   is already enabled and busy, so software clears it (STATUS_CLEAR bit 3)
   once the first run has started.
6. Read CTRL until BROADCAST reads 0, and then STATUS until BUSY reads 1,
   which marks the first run. Then write the working R_CARR values. The
   writes wait with ``apb_ready`` low until that run ends and land before the
   next strobe. With 5 channels BUSY reads 1 for about 1,900 core cycles
   (12.3 us) from the strobe, many times the length of one STATUS read.

The first run's beats follow on the measurement stream. The first turnaround
word follows at the strobe after that run, since a broadcast sends none.
While the filter is enabled, every access to the covariance or table banks
waits in the same way until the run in progress ends.

To load new values later, software clears FILTER_ENABLE, waits until
STATUS.BUSY reads 0, and repeats steps 3 to 6.

9. What the Chip Provides
=========================

The block's constraints assume the conditions below at its pins, and the
chip must meet them. Budgets count from the mean clock arrival at the block's
registers, which the Liberty view gives.

.. table:: Conditions at the block's pins

   =================================== ==================================================
   Pins                                Condition
   =================================== ==================================================
   ``sample_*``                        stable from 2.6 ns after a ``clk`` edge until
                                       the next edge
   ``meas_ready``                      stable from 3.2 ns after a ``clk`` edge until
                                       the next edge
   ``turn_*``                          the chip's path from the pin to its register
                                       takes at most 2.9 ns, setup included, and needs
                                       no hold after the edge
   ``meas_data``, ``meas_valid``       the same with 3.2 ns, and at most 20 fF of load
   ``apb_*``                           inputs stable from 11 ns after a ``pclk`` edge
                                       until the next edge, and the chip's path from
                                       each output at most 11 ns
   ``scan_in[14:0]``                   in the functional mode, stable from 3.2 ns
                                       after a ``clk`` edge until the next edge
   ``scan_out[14:0]``                  in the functional mode, the chip's path from
                                       each output at most 3.2 ns
   ``scan_in[15]``, ``scan_out[15]``   the same with 11 ns on ``pclk``
   every port in the shift mode        inputs stable from 10 ns after an edge of
                                       their 40 ns clock, and the chip's path from
                                       each output at most 10 ns
   every input                         driven as by an sg13g2_buf_4
   every other output                  at most 10 fF of load
   supply                              TopMetal2 joined to every TopMetal1 strap
   =================================== ==================================================

A longer wire on the chip needs a buffer of the chip's own near the pin, so
that the load and the drive stay as listed. The telemetry framer is across
the die, so the measurement stream's 20 fF and 3.2 ns budgets already allow
for that distance.

10. Covariance Floor (ECO Revision)
===================================

The ECO revision writes a floor F in place of every diagonal covariance entry
that a lane writes back below it (Block Specification, section 19.2). F is
0x35800000 (2^-20) in this revision and is expected to change once the launch
customer's value is known. F is a power of two, and a new one needs new
wiring and no new cells.

Software sees the floor through STATUS.FLOOR (bit 6), which is set when a lane
floors a diagonal entry and is cleared with STATUS.DIAGONAL by STATUS_CLEAR
bit 4. STATUS.DIAGONAL keeps its base meaning, so software written for the
base revision runs unchanged (Interface Specification, section 6.2).

The exponent field of F, bits [30:23], is wired in each lane from eight tie
cells beside the write-back logic, one for each bit
(``u_filter.g_lane[L].u_lane.u_floor_ties.g_bit[k]``, with bit 23 + k). The
sign and fraction of F are zero inside the logic and cannot change. The wiring
of F = 0x35800000 is given below, and is the same in both lanes.

.. table:: Floor exponent bits and their tie cells

   ======= ===== ============================ ============
   Bit     Value Cell                         Kind
   ======= ===== ============================ ============
   30      0     ``g_bit[7].g_low.u_cell``    sg13g2_tielo
   29      1     ``g_bit[6].g_high.u_cell``   sg13g2_tiehi
   28      1     ``g_bit[5].g_high.u_cell``   sg13g2_tiehi
   27      0     ``g_bit[4].g_low.u_cell``    sg13g2_tielo
   26      1     ``g_bit[3].g_high.u_cell``   sg13g2_tiehi
   25      0     ``g_bit[2].g_low.u_cell``    sg13g2_tielo
   24      1     ``g_bit[1].g_high.u_cell``   sg13g2_tiehi
   23      1     ``g_bit[0].g_high.u_cell``   sg13g2_tiehi
   ======= ===== ============================ ============

A new value is made in the steps below.

1. Round the requested value to a power of two from 2^-126 to 2^127.
2. In both lanes, move the wire of every exponent bit that changes from its
   own tie cell to a cell of the other kind among the eight. Every exponent
   from 1 to 254 has a one and a zero, so such a cell is always there, and a
   cell left without a load stays in place. Only wires and vias change.
3. Set the same value as the floor constant of the lane's RTL
   (``vtd_fma_lane``), of the reference model and of the testbench's cases,
   then run the testbench and prove the edited layout equal to the changed
   RTL.

For example, 2^-24 (0x33800000, exponent 0x67) changes bits 26 and 25. The
pins of bit 26 move to the tie-low cell of bit 25 and those of bit 25 to the
tie-high cell of bit 26, which is a swap of two wires in each lane.

11. Spare Cells
===============

The base revision and every revision built on it carry 2,325 spare cells in
141 clusters over the core, for changes of the metal layers alone (Block
Specification, section 19.3). Their instance names start with ``spare_``.
The gates have their inputs tied low through the cluster's tie cells and
their outputs open, and are marked do-not-touch. The spare flops are sinks
of the ``clk`` tree and lie on the scan chains, with the data input tied low
and the reset tied inactive. A chip flow must keep them, and must not remove
the tie cells or their nets as unused logic.

12. Code Step Fix (Revision eco2)
=================================

Revision eco2 is the ECO revision with the code step of the loop closure
formed without the oscillator offset (Block Specification, section 19.4).
Its ports, registers, memory map and software start-up are those of the ECO
revision. Only the CODE_STEP words, the code rate words and what follows
from them change, and by at most the oscillator term. Its layout adds 10
cells beside the scalar unit to the ECO revision and moves none, so its views
are made by ``make handoff-eco2``.

13. Fill
========

Every revision is delivered with its own metal and active fill in the GDS
(Block Specification, section 20). The database, the DEF and the LEF view
hold no fill. The fill lies flat in the top cell ``potteryl_vtd`` on
datatype 22 of its layer. The block carries fill on the layers below.
Every fill shape keeps the kit's fill width and fill space rules (MFil.a1
and MFil.b on the metal layers), measured corner to corner, which the
sign-off checks with the kit's extra rule deck.

.. table:: Fill carried by the block

   ============== ================================================== ==================
   Layer          Where                                              Global density
   ============== ================================================== ==================
   Activ,         SRAM halos, between core and die edge, and row     at least 35 %
   GatPoly        gaps without a cell; never over a cell
   Metal1         between the rails over filler cells, and free      35 to 60 %
                  area outside the SRAMs
   Metal2 to      free area outside the SRAMs and their 20 um        35 to 60 %
   Metal5         halos
   TopMetal1      free area between the grid's straps                25 to 70 %
   ============== ================================================== ==================

The chip must fill TopMetal2 over the block, which carries no shape of the
block on that layer. The kit's TopMetal2 density rule therefore fails on the
block alone and is listed open there. The chip's fill must keep out of the
block outline on every other layer, since the block's fill already meets the
kit's density rules in every 800 um window.

Fill keeps 5.0 um from every pin on the north and south edges, on every
metal layer, so that the chip's router reaches each pin on its own layer or
through a via from the layer above or below. Fill also keeps 1.5 um inside
the die edge. Fill keeps further from the wires of the clock nets and of
the setup-critical nets (section 20.4 of the specification), and its
capacitance is counted in the hand-off parasitics and Liberty views: each
view's extraction adds the GDS's metal fill as grounded wires.

A later metal-only change is made in the database, and the fill stage then
draws the fill again around the new wires. A change made in the GDS alone
must clear the fill within the kit's 0.42 um (MFil.c) of every new wire, or
the keep-out of section 20.4 where the wire carries a clock or a critical
net.

14. Current Density
===================

The block's own check (``make check-em``, ``eco-check-em``,
``eco2-check-em``) holds every segment and via of the supply grid and every
routed net to the kit's DC current limits, derated from 105 C to 125 C by a
factor of 0.50 (Block Specification, section 16.9). The grid's currents are
the sign-off's own, from the current files of its IR check, at the
workload's power. A net's load includes its metal fill, and a net over the
whole-net rule is judged element by element at each element's share of the
net's charge. The worst ratios of release 1.6 (the working build at commit
de3f017, revision eco2 from commit 25bb6cc) are given below, with release 1.5
for comparison.

.. table:: Worst current ratios of release 1.6

   ======== ========== ========== ========== ========== ============
   Class    Quantity   Base       ECO        eco2       Release 1.5
   ======== ========== ========== ========== ========== ============
   grid     DC         0.387      0.387      0.387      0.444
   clock    average    0.138      0.139      0.139      0.146
   clock    RMS        1.418      1.422      1.422      1.556
   signal   average    0.065      0.065      0.065      0.075
   signal   RMS        0.955      0.955      0.955      0.963
   ======== ========== ========== ========== ========== ============

The clock tree is built and routed for current density (Block
Specification, section 17.5). The RMS current of 17 elements of clock nets
in the base still exceeds the derated DC limit, which stands in for the
self-heating limit that the PDK does not give, mostly at a driver's via
that kept one cut (pending item ``em_clock_rms``). The chip's grid feeds the
block's TopMetal1 straps. The IR check feeds every TopMetal1 pin, so the
straps themselves carry almost no current in it, and their current depends
on how the chip connects them.
