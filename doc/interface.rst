========================================
Potteryl-VTD Interface Specification
========================================

1. Overview
===========

Potteryl-VTD has three wide interfaces on its south edge (samples in,
turnaround word out, measurement stream out) and an APB3 slave, scan, clock
and reset pins on its north edge. This document gives what is seen at every
port and register. Edge numbering (edge 0 is the third rising ``clk`` edge
after ``rst_n`` rises) and the function behind the ports follow the
Potteryl-VTD Block Specification.

2. Ports
========

The ports are listed below by interface. Budgets count from the mean clock
arrival at the block's registers.

.. table:: Ports

   ================= ======= ===== ========= ==========================================
   Port              Dir     Width Clock     Description
   ================= ======= ===== ========= ==========================================
   clk               in      1               core clock, 155 MHz
   rst_n             in      1               core reset, active low
   pclk              in      1               APB clock, 40 MHz
   presetn           in      1               APB reset, active low
   sample_data       in      16    clk       two antennas, 4-bit I and Q each
   sample_valid      in      1     clk       sample_data holds a sample
   turn_rate         out     64    clk       turnaround rate word
   turn_valid        out     1     clk       turn_rate is new, one cycle
   meas_data         out     96    clk       measurement beat
   meas_valid        out     1     clk       meas_data holds a beat
   meas_ready        in      1     clk       the framer takes the beat
   apb_sel           in      1     pclk      APB3 PSEL
   apb_enable        in      1     pclk      APB3 PENABLE
   apb_write         in      1     pclk      APB3 PWRITE
   apb_addr          in      12    pclk      APB3 PADDR, bytes; bits [1:0] ignored
   apb_wdata         in      32    pclk      APB3 PWDATA
   apb_rdata         out     32    pclk      APB3 PRDATA
   apb_ready         out     1     pclk      APB3 PREADY
   apb_slverr        out     1     pclk      APB3 PSLVERR
   scan_en           in      1               scan shift enable
   test_mode         in      1               test mode, holds resets inactive
   scan_in           in      16    clk/pclk  scan chain inputs
   scan_out          out     16    clk/pclk  scan chain outputs
   ================= ======= ===== ========= ==========================================

The port budgets in the functional mode are given below. In the shift mode
the scan ports have 10 ns in and 10 ns out against the 40 ns shift clock, and
every other input and output gets 10 ns.

.. table:: Port budgets, functional mode

   =================== ============== ===============
   Interface           Input delay    Output delay
   =================== ============== ===============
   sample_*            2.6 ns
   turn_*                             2.9 ns
   meas_*              3.2 ns         3.2 ns, 20 fF
   apb_*               11 ns          11 ns
   =================== ============== ===============

Every input is driven by ``sg13g2_buf_4``, and every output carries 10 fF
unless the table says otherwise.

3. Samples
==========

The block captures ``sample_data`` and ``sample_valid`` at every rising edge
of ``clk``. The sample captured at edge t is sample t (Potteryl-VTD Block
Specification, section 4.1). Samples captured while the core is in reset, and
samples with ``sample_valid`` low, are not accumulated.

4. Turnaround Word
==================

After every filter run in epoch k, the turnaround word is held pending and
sent at the start of epoch k + 1. ``turn_valid`` is high for exactly one
cycle, and ``turn_rate`` holds the new word from that cycle on. Both change
right after edge S + 3, where S is the edge that captures the first sample of
epoch k + 1. A receiver therefore samples ``turn_valid`` high at edge S + 4,
which is the cycle in which the channels load the rate words of the same loop
closure. A run whose loop closure ends after the start of epoch k + 1 (an
overrun) sends its word with its rate words, at the first strobe after its
loop closure ends. ``turn_rate`` keeps its value until the next word. After
reset it is 0 and ``turn_valid`` is low. A strobe that loads a broadcast's
words sends no turnaround word. A broadcast that starts before a run's rate
words have loaded replaces them and cancels that run's pending word, which is
then never sent.

5. Measurement Stream
=====================

A beat is transferred at every rising edge of ``clk`` at which ``meas_valid``
and ``meas_ready`` are both high. While ``meas_valid`` is high and
``meas_ready`` low, ``meas_data`` and ``meas_valid`` hold. Each filter run
gives one beat per channel in channel order. The table below gives the beat
layout.

.. table:: Measurement beat

   ========== ================================================================
   Bits       Field
   ========== ================================================================
   [95:64]    code offset r of the channel after the run, binary32
   [63:32]    range-rate v of the channel after the run, binary32
   [31:16]    epoch index k - 1 of the dumps used, bits [15:0]
   [15:12]    channel number
   [11:8]     lock counter
   [7]        locked (lock counter of 8 or more)
   [6]        the channel's code update was skipped in this run
   [5]        the channel's carrier update was skipped in this run
   [4:0]      zero
   ========== ================================================================

The block holds one epoch's beats (CHANNELS beats) in its FIFO. When a run's
first beat finds fewer than CHANNELS free entries, all the beats of that run
are dropped and the OVERFLOW register counts one. Beats already in the FIFO
are sent in order. ``meas_ready`` may be held low for any time.

6. APB3 Slave
=============

6.1 Transfers
-------------

The slave follows APB3. A transfer has a setup cycle (``apb_sel`` high,
``apb_enable`` low) and one or more access cycles (``apb_enable`` high). It
ends in the access cycle in which ``apb_ready`` is high. ``apb_rdata`` and
``apb_slverr`` are valid only in that cycle. Registers in the APB domain
complete in the first access cycle. Core registers and memories complete
after the clock crossing, which takes at least 4 ``pclk`` cycles. A core
access is answered at once with ``apb_slverr`` = 1 and no effect while the
core is in reset, as seen through its synchronizer. An address outside the
map is answered with ``apb_slverr`` = 1 and no effect.

6.2 Register map
----------------

The table below gives the registers. Addresses are byte offsets. Fields not
listed read 0 and ignore writes. A write to a read-only register completes
with no effect, and STATUS_CLEAR reads 0. Offsets 0x00C and 0x048 upward are
outside the map.

.. table:: Registers

   ======= ============== ===== ======= ============================================
   Offset  Name           Clock Access  Fields
   ======= ============== ===== ======= ============================================
   0x000   ID             pclk  RO      [31:8] 0x565444, [7:0] CHANNELS
   0x004   SCRATCH        pclk  RW      [31:0], reset 0
   0x008   APB_STATUS     pclk  RO      [0] core in reset, [1] core idle (the core
                                        side of the clock crossing holds no access)
   0x010   CTRL           clk   RW      [0] FILTER_ENABLE (reset 0), [1] BROADCAST
   0x014   STATUS         clk   RO      see below
   0x018   STATUS_CLEAR   clk   WO      write 1 to clear STATUS [4:1], [4] also
                                        clears STATUS [6], [5] clears OVERFLOW
   0x01C   EPOCH_LEN      clk   RW      [19:0] epoch length in cycles, reset 31,000
   0x020   EPOCH_COUNT    clk   RO      [31:0] strobes since reset
   0x024   DUMP_SHIFT     clk   RW      [3:0] dump packer shift, reset 6
   0x028   LOCK_THRESHOLD clk   RW      [31:0], reset 0x00010000
   0x02C   UPLINK         clk   RW      [3:0] uplink channel, reset 0
   0x030   MEM_BANK       clk   RW      [4:0] memory window bank, reset 0
   0x034   MEM_ADDR       clk   RW      [7:0] memory window word address, reset 0
   0x038   MEM_DATA       clk   RW      [31:0] memory window data
   0x03C   OVERFLOW       clk   RO      [15:0] dropped epochs, saturating
   0x040   FILTER_CYCLES  clk   RO      [15:0] length of the last filter run
   0x044   LOCK           clk   RO      [CHANNELS-1:0] locked flag per channel
   ======= ============== ===== ======= ============================================

The STATUS fields are given below. Sticky bits are set by hardware and
cleared only by STATUS_CLEAR or a core reset. When a set and a clear meet in
one cycle, the set wins.

.. table:: STATUS fields

   ======= ============= ===============================================================
   Bits    Name          Meaning
   ======= ============= ===============================================================
   [0]     BUSY          a filter run or a broadcast is in progress
   [1]     SATURATED     sticky: an FMA saw an infinite or NaN operand, or overflowed
   [2]     SKIPPED       sticky: a scalar update was skipped
   [3]     OVERRUN       sticky: a strobe found the filter enabled and busy
   [4]     DIAGONAL      sticky: a diagonal covariance entry was written back as zero
                         or negative
   [5]     ARMED         the armed flag of the filter (Block Specification,
                         section 6.5)
   [6]     FLOOR         sticky, ECO revision: a lane wrote the covariance floor in
                         place of a diagonal entry below it (reads 0 in the base
                         revision)
   [11:8]  SKIP_CHANNEL  channel of the last skipped update
   [12]    SKIP_KIND     kind of the last skipped update (0 code, 1 carrier)
   ======= ============= ===============================================================

DIAGONAL is judged on the word before the floor in both revisions. In the ECO
revision a zero or negative diagonal entry therefore sets DIAGONAL and FLOOR,
and a positive entry below the floor sets FLOOR alone (Block Specification,
section 19.2). FLOOR has no clear bit of its own and is cleared by
STATUS_CLEAR bit 4 together with DIAGONAL. FLOOR is set one cycle after the
floored write-back and DIAGONAL three cycles after it, so a clear that takes
effect in the two cycles between can leave DIAGONAL set and FLOOR clear. This
can happen only while a filter run is in progress.

CTRL.BROADCAST reads 1 from the write that requests a broadcast until the
broadcast ends. A CTRL write with BROADCAST set requests a broadcast when
FILTER_ENABLE was clear before the write, and is otherwise ignored for that
bit. FILTER_ENABLE takes bit 0 of every CTRL write, so a write of 3 from the
disabled state requests a broadcast and enables the filter. While
CTRL.BROADCAST reads 1, a BROADCAST write requests nothing more if the
broadcast has not started (it waits for a run or a memory window access to
end), and requests a second broadcast if it has (section 7). EPOCH_LEN
applies from the next epoch on, and a value below 1,024 is stored as 1,024.
DUMP_SHIFT is sampled at every dump, LOCK_THRESHOLD at every discriminator
pass and UPLINK at every loop closure. FILTER_CYCLES counts the cycles from
the strobe that started the last filter run to its last covariance write. It
changes when a run's last update ends and holds the previous run's count
until then.

6.3 Memory window
-----------------

Every SRAM word is reached through MEM_BANK, MEM_ADDR and MEM_DATA. A read or
write of MEM_DATA accesses word MEM_ADDR of bank MEM_BANK and then increments
MEM_ADDR modulo 256. A word written to a covariance bank is stored as given,
also in the ECO revision, so a diagonal entry written below the covariance
floor reads back as written until the filter next writes it back. The bank
numbers are given below.

.. table:: Memory window banks

   ================= =====================================================
   MEM_BANK          Bank
   ================= =====================================================
   0 to CHANNELS - 1 history bank of that channel
   16 to 19          covariance banks C0 to C3
   20                table bank
   other             none: a MEM_DATA access ends with apb_slverr = 1 and
                     no effect, and MEM_ADDR is not incremented
   ================= =====================================================

7. Requests That Meet
=====================

The outcome is fixed wherever two requests meet on one address or resource,
as given below.

.. table:: Requests that meet

   ==================================== ==================================================
   Case                                 Outcome
   ==================================== ==================================================
   history access during a bank's dump  The access is issued after the dump writes. A read
   writes                               returns the new dump word. A write lands after the
                                        dump write of the same word.
   history access during discriminator  The discriminator goes first. Both get their own
   reads                                data. The order between them is free.
   covariance or table access during a  The access waits, with apb_ready low, until the
   filter run or a broadcast            run or broadcast ends. It sees the memories wholly
                                        before or wholly after a run. The longest wait is
                                        one run with its loop closure and beats, counted
                                        from the strobe. It is at most 2,400 core cycles
                                        (15.5 us) at 5 channels, where 1,982 were
                                        measured, 12,700 (82 us) at 12 and 18,600
                                        (120 us) at 14.
   filter start meeting a covariance    The access that the core has started completes
   or table access                      first (at most 8 core cycles), then the run starts.
   STATUS set and STATUS_CLEAR          The set wins.
   FILTER_ENABLE cleared during a run   The run completes with its loop closure and beats.
                                        The next strobe starts no run.
   broadcast request in the cycle of a  The request wins. The strobe starts no run and
   strobe                               ARMED reads 0.
   broadcast request during a           A second broadcast runs after the first. The filter
   broadcast                            arms at the strobe that loads the second one's
                                        words.
   strobe during a filter run           OVERRUN is set if FILTER_ENABLE is set, ARMED is
                                        cleared, and the run completes with its loop
                                        closure and beats. No run starts until software
                                        requests a broadcast again.
   meas_ready low past an epoch         Beats wait in the FIFO. A run whose beats do not
                                        fit is dropped whole and counted in OVERFLOW.
   ==================================== ==================================================

8. Resets
=========

8.1 Core reset
--------------

``rst_n`` low clears every core register except those that drive SRAM pins,
and holds ``meas_valid`` and ``turn_valid`` low. The SRAM contents are kept. A
memory write in progress completes or not as a whole: every word holds its old
or its new value. While the core is in reset, samples are ignored and every
APB access to a core register or memory ends at once with ``apb_slverr`` = 1.
The APB-domain registers stay accessible, and APB_STATUS[0] reads 1. An access
that was waiting for the core when ``rst_n`` fell ends with ``apb_slverr`` = 1.
After ``rst_n`` rises, APB_STATUS[0] clears within 4 ``pclk`` cycles (two
``clk`` edges in the core's reset synchronizer, then the APB side's
synchronizer). An access to a core register or memory that starts before it
clears, such as one in the first cycle after ``rst_n`` rises, ends with
``apb_slverr`` = 1 and no effect. The response register of the clock
crossing (read data and error flag) is not reset either, so that a reset
racing an acknowledge cannot change a response that the APB side is sampling.
An access that the core had already answered when ``rst_n`` fell ends with
that answer or with ``apb_slverr`` = 1. The minimum length of ``rst_n`` low is
16 ``clk`` cycles.

8.2 APB reset
-------------

``presetn`` low clears the APB-domain registers and ends any transfer. The
APB-side address, data, write-flag and tag registers of the clock crossing
are not reset; they load only when a new request is issued. A core
access that the core had already copied is completed by the core, so a
memory-window write may land. Its result is not reported. After ``presetn``
rises, an access that starts while the APB side's reset synchronizer is
still releasing (2 ``pclk`` cycles) waits for it, and the first access to a
core register waits, with ``apb_ready`` low, until the core is idle. Both
then complete normally. An APB_STATUS read in those first cycles also waits,
until the core's flags have passed the APB side's synchronizers (2 more
``pclk`` cycles), so it reads the state of the core and never the
synchronizers' reset value. The core and the streams keep working throughout.
The minimum length of ``presetn`` low is 4 ``pclk`` cycles.

8.3 Both resets
---------------

The resets may be asserted and released in any order and at any time. Once
both are released and APB_STATUS[0] reads 0, every access completes normally.
