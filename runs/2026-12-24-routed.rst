==========================================
Run Record: First Layout Through Routing
==========================================

1. Purpose
==========

The placed design (commit f3fcd9a) was taken through the clock tree, timing
repair at both corners, global and detailed routing, fill and the GDS merge
with the project's own scripts (commit 8776c52), to see whether the
floorplan routes and the timing holds with a real tree and parasitics.

2. Method
=========

``make cts grt route final gds`` from the placed database, 8 threads. The
stage summaries time both modes with the project's constraints and the
flow's nominal RC. The routed result was then judged by
``signoff run signoff/potteryl_vtd.toml --only slack,electrical,clocks``,
which extracts its own parasitics at every corner.

3. Results
==========

The figures per stage are given below (functional mode).

.. table:: Stage figures

   ======== ================= =========== ================= ========= =========== =========
   Stage    Setup WNS (ns)    Setup TNS   Hold WNS (ns)     Cells     Utilization Run time
            slow / fast                   slow / fast
   ======== ================= =========== ================= ========= =========== =========
   place    +0.348 / +2.131   0           -0.508 / -0.218   109,566   64.8%       20 s
   cts      +0.360 / +2.166   0           +0.238 / +0.091   110,991   66.6%       38 s
   grt      +0.475 / +1.993   0           +0.237 / +0.076   112,845   66.9%       12 s
   route    +0.439 / +2.000   0           +0.251 / +0.072   112,859   66.9%       9 s
   ======== ================= =========== ================= ========= =========== =========

Global routing ended with no edge over its adjusted capacity, and detailed
routing with no DRC marker. The router found 168 antenna violations at the
end of routing and cured them with 170 jumpers and 14 diodes, leaving none.
The shift mode's worst hold is +0.051 ns at the fast corner.

The sign-off lines on the routed result were::

   PASS  electrical   19 of 19 items passed, 188 s
   PASS  slack        36 of 36 items passed, 188 s
   PASS  clocks       16 of 16 items passed, 365 s
   figures: period_ns=6.45 setup_slack_ns=0.33041 hold_slack_ns=0.048125

Clock skew is 0.285 ns, insertion delay 1.81 ns, clock-pin slew 110 ps
(limit 150 ps) and port skew 0.074 ns (limit 0.5 ns). The lanes' write-back
leaves hold at most 6 sinks, and the write-back stage keeps 2.24 ns of setup
slack against the 1.5 ns that the ECO needs.

4. Diagnosis
============

* All global-route overflow of the first trials was vertical, in the
  channels between history banks, where the SRAMs block Metal1 to Metal4.
  The stock adjustments (0.65, 0.5, 0.15, 0.15 on Metal2 to Metal5) left 20
  overflowing edges on Metal2 and 4 on Metal4. Metal4 at 0.05 (it carries no
  grid in the core) removed its overflow, and Metal2 was lowered in steps
  (0.60: 5 edges, 0.50: 2, 0.45: none).
* The first sign-off attempt failed port_buffers: nine scan_in ports went
  straight into their first flops after stitching, with 0.003 ns of hold.
  The clock-tree stage now buffers every input port, and the hold margin
  was raised from 0.02 to 0.05 ns.
* Setup repair downsized the rebuilt scan_en tree to 27 levels of small
  buffers and inverter pairs. The tree is now marked fixed after it is
  built (11 levels, fanout 8).
* Setup slack at sign-off moved between 0.12 and 0.36 ns over five attempts
  with small flow changes; the 0.12 ns case was a buf_1 driving 185 fF,
  which the slow corner with maximum RC reads about 0.3 ns worse than the
  flow's nominal estimate.

5. Not Checked Here
===================

DRC and LVS with the kit's decks, IR drop, power, equivalence of the routed
netlist and the bench on the netlist were not part of this run; the first
whole sign-off run covers them.
