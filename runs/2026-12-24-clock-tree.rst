==============================
Run Record: Clock Tree Skew
==============================

1. Purpose
==========

The routed layout of the first whole sign-off had a ``clk`` skew of 0.278 ns
over its 17,407 registers at the slow corner (0.285 ns in the sign-off),
against the 0.20 ns of the clocking plan (Potteryl-VTD Specification,
section 17.1). This run found the branches that set the spread and changed
the clock tree script until the routed tree met the target. The netlist, the
constraints and the placed database stayed as they were.

2. Method
=========

Each attempt was built from the same placed database with ``make
NUM_CORES=4 cts grt`` and judged first on its global routes, with the clock
report of ``make check-clocks`` read on the global-route database and its
estimated parasitics (``CLOCK_SPEF`` empty, ``CLOCK_PARASITICS=global_routing``).
It was then routed with ``make NUM_CORES=4 final`` and measured with ``make
check-clocks`` on the extracted parasitics at both corners. Arrivals are read
without OCV derates. The last attempt was also judged by ``signoff run
signoff/potteryl_vtd.toml`` with ``--only slack,clocks`` and ``--only
electrical``, and by ``make equiv-routed``.

3. Cause
========

The arrivals of the base layout at the slow corner are given below by kind
of branch.

.. table:: Base layout, slow corner

   ==================== ======== ========= ========= =========
   Branch               Sinks    Min (ns)  Max (ns)  Mean (ns)
   ==================== ======== ========= ========= =========
   free tree            11,510   1.595     1.774     1.701
   behind clock gates   5,795    1.643     1.809     1.688
   write-back leaves    102      1.531     1.714     1.672
   SRAM clock pins      10       1.430     1.572     1.515
   ==================== ======== ========= ========= =========

The spread was set by a few branches at either end, not by the body of the
tree.

* The earliest 11 registers sat on two write-back leaves of lane 1
  (``clknet_eco_leaf_12`` at 1.531 ns and ``clknet_eco_leaf_11`` at
  1.577 ns). The tree builder takes their buffers as plain sinks and hung
  them one level higher than the leaves around them. Leaf 12 spans 706 um,
  because one of its registers is placed some 580 um from the rest of the
  lane.
* The latest registers sat behind small clock gates that the tree builder
  had put at depth 7 or 8, below a leaf buffer, with two more levels behind
  them. The 41 registers behind the pin gate of channel 1's history bank
  port arrived at 1.804 to 1.809 ns, 0.11 ns after the mean.
* Within the body, leaves of ``sg13g2_buf_4`` with eight loads took 0.19 to
  0.20 ns and leaves of ``sg13g2_buf_8`` 0.12 to 0.13 ns, which spread the
  leaves by about 0.08 ns each side of the mean.
* The tree was built and checked on placement estimates, which price long
  clock wires higher than they route. After the tree the estimate read a
  skew of 0.167 ns, the global routes 0.310 ns and the routed database
  0.278 ns. The buffer of leaf 12 took 0.355 ns in the estimate and 0.274 ns
  routed. The offsets of the leaves on the global routes matched the routed
  ones better than those of the estimate (correlation 0.83 against 0.75),
  with a scatter of 0.017 ns per register against 0.019 ns.

4. Fix
======

The clock tree script now balances the built tree on a global route of the
whole design, before the SRAM clock pins, the port registers and the timing
repair are dealt with. Branches are found by query (clock gates, tree
buffers and the registers behind them), so new clock gates are covered.

* From the root down, a branch whose registers end more than half a stage
  (and at least 0.06 ns) late moves one level up the tree, and one as early
  gets a buffer ahead of it. Each edit is routed incrementally and timed at
  once, and taken back unless the branch ends 0.02 ns nearer the mean
  without widening the spread. An early branch keeps the best of four
  buffer sizes.
* Tree buffers whose registers end more than 0.02 ns off the mean are then
  sized, buffers above the leaves first. A size is kept only if the branch
  ends nearer the mean, no register clock pin gets a slew over 0.18 ns at
  the slow corner and, above the leaves, the spread does not widen. Leaves
  stop at ``sg13g2_buf_8``.
* The write-back leaves keep their buffer size and their six sinks. An early
  one can get a buffer ahead of it.

Both passes run twice. The script prints the spread on the global routes
after each round. The lines of the last attempt were::

   Clock clk as built: 1.703 to 2.029 ns, mean 1.900 ns, skew 0.326 ns
   Clock clk after round 1, 12 stages and 718 sizes: 1.805 to 2.004 ns, mean 1.900 ns, skew 0.199 ns
   Clock clk after round 2, 3 stages and 202 sizes: 1.836 to 1.972 ns, mean 1.901 ns, skew 0.136 ns

These figures carry the constraints' 5% derate. The finished tree has 10
buffers ahead of early branches and two buffers fewer where branches moved
up, so 8 buffers more than the base, and 914 of its buffers changed size.

5. Attempts
===========

The three attempts differed in how the branches were sized. All three
balanced whole stages as in section 4.

.. table:: Attempts

   ======= ===================================================================
   Attempt Change
   ======= ===================================================================
   1       leaves sized one step at a time, at 0.03 ns or more off the mean
   2       every size of a buffer tried and the best kept, buffers above the
           leaves sized too, at 0.02 ns off the mean
   3       as attempt 2, with leaves held to ``sg13g2_buf_2`` to
           ``sg13g2_buf_8``
   ======= ===================================================================

The clock figures of each attempt are given below, on the global routes of
the global routing stage and on the routed database.

.. table:: Clock figures

   ======= ================= ================= ================ ================
   Attempt Skew, global      Skew, routed      Latency, routed  Latency, routed
           route (ns)        (ns)              slow (ns)        fast (ns)
           slow / fast       slow / fast
   ======= ================= ================= ================ ================
   base    0.310 / 0.142     0.278 / 0.112     1.531 to 1.809   0.671 to 0.783
   1       0.186 / 0.108     0.202 / 0.088     1.582 to 1.784   0.683 to 0.770
   2       0.146 / 0.112     0.150 / 0.069     1.618 to 1.767   0.698 to 0.767
   3       0.181 / 0.136     0.155 / 0.072     1.610 to 1.765   0.695 to 0.766
   ======= ================= ================= ================ ================

The flow's own figures (functional mode, its extraction) and the run times
are given below. The base ran on 8 threads, the attempts on 4.

.. table:: Flow figures

   ======= =========== =========== ========== ========= ============ ============
   Attempt Setup WNS   Hold WNS    Global     Router    Clock tree   Route and
           routed,     routed,     route      DRC       stage        finish
           slow (ns)   fast (ns)   overflow
   ======= =========== =========== ========== ========= ============ ============
   base    +0.439      +0.072      0          0         0:43         n/a
   1       +0.428      +0.085      1 edge     0         1:45         1:03
   2       +0.453      +0.057      1 edge     0         2:26         0:52
   3       +0.458      +0.088      0          0         2:47         1:20
   ======= =========== =========== ========== ========= ============ ============

Attempts 1 and 2 left one gcell edge one track over its adjusted capacity
after the timing repair of the global routing stage, at (1,073, 331) um
beside the tightest area of the base (112%), which ``make check-route``
counts as a miss. Attempt 3, whose leaves stop at ``sg13g2_buf_8``, routed
with no overflow and passed ``make check-route``. It is the result kept.

The sign-off figures are given below for the base, attempt 2 and attempt 3.
Slack and clocks passed in each run, and electrical in the base and in
attempt 3.

.. table:: Sign-off figures

   ======= ========= ========= ========= ========= =========== =========
   Attempt Setup     Hold      Clock     Clock     Clock-pin   Port
           (ns)      (ns)      skew (ns) latency   slew (ps)   skew (ns)
                                         (ns)
   ======= ========= ========= ========= ========= =========== =========
   base    +0.330    +0.048    0.285     1.813     110         0.074
   2       +0.417    +0.054    0.151     1.811     114         0.059
   3       +0.439    +0.079    0.159     1.806     109         0.063
   ======= ========= ========= ========= ========= =========== =========

The routed clock check of attempt 3 gave::

   corner clock    sinks      min      max     mean     skew   target  SRAM clock pins
   slow   clk      17407    1.610    1.765    1.693    0.155    0.200  10, 1.443 to 1.597
   fast   clk      17407    0.695    0.766    0.735    0.072        -  10, 0.631 to 0.693
   clock checks: pass (0 failed, 0 open)

and the sign-off::

   PASS  slack        36 of 36 items passed, 433 s
   PASS  clocks       16 of 16 items passed, 615 s
   figures: period_ns=6.45 setup_slack_ns=0.43942 hold_slack_ns=0.078933
   PASS  electrical   19 of 19 items passed, 291 s

The routed netlist of attempt 3 was proved equivalent to the RTL. The
write-back leaves still hold at most 6 sinks, and the stage into the
write-back registers keeps 2.24 ns of setup slack at the slow corner
(flow extraction) against the 1.5 ns that the ECO needs.

6. Open and Not Checked
=======================

* The SRAM of channel 0 is clocked 0.043 ns ahead of the registers that
  take its read data at the fast corner (0.085 ns at the slow corner),
  under the 0.05 ns that the clocking plan asks. The script checks the lead
  on placement estimates, which read 0.053 ns there. The other banks lead by
  0.059 ns or more at the fast corner and 0.133 ns or more at the slow one.
  Setup slack is not at risk at the fast corner.
* One register on a port path (``u_filter.g_lane[0].u_lane.read_b[9]``) lies
  0.101 ns from the mean on placement estimates, just over the script's own
  0.10 ns. The sign-off reads the largest port skew as 0.063 ns.
* Only slack, clocks and electrical of the sign-off were run, with the
  routed equivalence proof. DRC, LVS, IR drop, the scan check and the
  simulations were not run on these layouts.
* The scatter between global routes and routing (about 0.016 ns per leaf)
  stays in the routed result, so the margin to 0.20 ns (0.045 ns at the slow
  corner) can move by a few hundredths with any change upstream.
