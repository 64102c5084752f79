==========================================
Run Record: Trial Synthesis and CHANNELS
==========================================

1. Purpose
==========

The size rule sets CHANNELS, within 5 to 14, to the value whose cell count
lies nearest 100,000. This run synthesized the complete RTL at seven values
of CHANNELS to find it.

2. Method
=========

Each count comes from the project's synthesis script (see tools/) at
commit 7137eb1, run once per value with the parameter CHANNELS overridden
on the synthesis command line, against the slow corner (slow_1p08V_125C)
with the technology LEF, registers kept and clock gates instantiated. The
counts include the SRAM macros, clock gates and tie cells, and no scan
flops. Slack is the synthesis tool's own figure with ideal clocks and
fan-out wires, before any repair.

3. Results
==========

The counts per value tried are given below.

.. table:: Cell count per CHANNELS

   ========= ======== ========== ============ ==============
   CHANNELS  Cells    Registers  Area (mm2)   Worst slack
   ========= ======== ========== ============ ==============
   5         98,072   17,307     2.107        -1.08 ns
   6         108,450  19,387     2.341        -1.14 ns
   7         118,473  21,467     2.572        -1.20 ns
   8         128,879  23,548     2.802        -1.21 ns
   10        149,448  27,750     3.267        -1.29 ns
   12        169,957  31,910     3.727        -1.27 ns
   14        190,704  36,109     4.196        -1.46 ns
   ========= ======== ========== ============ ==============

The count grows by about 10,300 cells per channel from a base of about
46,500. One channel alone is about 6,300 cells; the rest of the step is
the filter engine's register files and sequencing, which grow with
n = 3 x CHANNELS + 1. At 12 channels the filter engine is about 72,000
cells against the plan's 25,000, and its register files (PH', gain and the
two next-column files) alone about 35,000.

4. Decision
===========

CHANNELS is set to 5, whose count (98,072) lies 1,928 cells from 100,000.
The next value, 6, lies 8,450 above it. The range ends at 5, so no smaller
value was tried.

The planned size of about 100,000 cells at 12 channels is corrected in the
specification: at 12 channels the block would be about 170,000 cells.

5. Consequences
===============

* The throughput goal scales the filter figure by (12 / CHANNELS)^3. At 5
  channels the filter's fixed cost per update no longer shrinks with the
  cube, and the scaled figure is about 32,300 against 16,000 (unit test
  of the filter engine, 2,338 cycles at 5 channels). The goal is a listed
  miss, as the plan's review foresaw for 5 channels (R8).
* The block holds 10 SRAMs (5 history, 4 covariance, 1 table).
* The worst slack paths before repair are the carrier wipe-off in each
  channel (phase to wipe-off register) and the scalar FMA's partial
  product; the placed timing decides whether they are cut in the RTL.
