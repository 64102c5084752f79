=====================================
Potteryl-VTD Block Specification
=====================================

1. Design
=========

Potteryl-VTD is the vector-tracking despreader of an S-band transponder.
It correlates two antenna paths against ``CHANNELS`` tracking channels,
stores every channel's correlator dumps in a history bank, forms code and
carrier discriminators, and runs one Kalman filter over all channels. The
filter closes the loop by sending new NCO rate words to every channel. It
also sends a coherent turnaround rate word to the downlink modulator and one
measurement beat per channel and epoch to the telemetry framer.

The block is implemented flat as one level, ``potteryl_vtd``, on IHP SG13G2
at 155 MHz. ``CHANNELS`` is a parameter of the top level with a range of 5
to 14. Its value is set from the cell count of the first synthesis (see
section 11). The filter state has n = 3 x CHANNELS + 1 entries: range offset,
range-rate and acceleration for every channel, and the shared oscillator
offset.

The ports, registers and memory window are specified in the Potteryl-VTD
Interface Specification. This document gives the function behind them, the
arithmetic, the memories, the schedule and the implementation plan.

2. Clocks, Resets and Modes
===========================

The block has two asynchronous clocks and two modes. The table below gives
them.

.. table:: Clocks and modes

   ========== ========== ================= ============== ============================
   Name       Kind       func mode         shift mode     Use
   ========== ========== ================= ============== ============================
   ``clk``    clock      6.45 ns (155 MHz) 40 ns (25 MHz) core, every datapath and SRAM
   ``pclk``   clock      25 ns (40 MHz)    40 ns (25 MHz) APB3 slave
   ``func``   mode       test_mode = 0, scan_en = 0       functional operation
   ``shift``  mode       test_mode = 1, scan_en = 1       scan shift
   ========== ========== ================= ============== ============================

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a two-stage synchronizer in its
own clock domain. ``test_mode`` holds both resets inactive.

Core edge numbering is used throughout this document. Edge 0 is the third
rising edge of ``clk`` after ``rst_n`` rises, which is the first edge at which
the core's registers leave reset. Edge t is the t-th rising edge after edge 0.

The filter enable bit resets to off. With the filter off, the epoch timer, the
channels and the discriminator run, but the predict, the updates and the
regular loop closure do not. Software loads the table and the initial
covariance through the memory window, requests a broadcast of setup and rate
words (section 6.6), and then enables the filter.

Registers that drive SRAM pins have no asynchronous reset. Each bank's memory
enable comes from a register that the synchronized reset clears on a clock
edge, so the pins of a bank never change between clock edges.

3. Units
========

The block consists of the units below. Each unit is one or more modules, one
module per file. SRAMs (``vtd_sram``), clock gates (``vtd_clock_gate``) and
synchronizers (``vtd_sync``, ``vtd_reset_sync``) sit behind wrappers.

.. table:: Units

   ======================= ======== ===================================================
   Unit                    Count    Contents
   ======================= ======== ===================================================
   sample distribution     1        input registers at the south pins, 3-stage
                                    register tree to every channel, epoch strobe
                                    carried alongside the samples
   epoch timer             1        programmable epoch length, epoch strobe and count
   channel                 CHANNELS carrier NCO, code NCO, Gold-code generator,
                                    5-tap code delay line, carrier wipe-off per
                                    antenna, 10 complex accumulators, dump packer,
                                    history bank port
   history read chain      1        read slot scheduler, tagged request and return
                                    chain through every bank port
   discriminator           1        code discriminator, carrier discriminator, lock
                                    detector, shared across channels
   filter engine           1        sequencer, two FP32 FMA lanes with predict block
                                    buffer, reciprocal unit, PH' and gain register
                                    files, covariance and table controllers
   loop closure, outputs   1        rate word broadcast, pending turnaround word,
                                    measurement FIFO, skid buffer, output registers
   control                 1        APB3 slave, register file, clock-crossing
                                    handshake, reset synchronizers
   ======================= ======== ===================================================

4. Channel
==========

4.1 Sample path
---------------

The sample root registers capture ``sample_data`` and ``sample_valid`` at
every core edge. The sample captured at edge t is sample t. It belongs to
epoch floor(t / L), where L is the epoch length in cycles (section 5). The
three stages of the distribution tree add a fixed latency. Every channel
therefore sees the same sample in the same cycle, with the epoch strobe
beside the first sample of each epoch.

Sample t carries four signed 4-bit values. The table below gives the fields.

.. table:: Sample word

   ============ ==================
   Bits         Field
   ============ ==================
   [3:0]        antenna 0, I
   [7:4]        antenna 0, Q
   [11:8]       antenna 1, I
   [15:12]      antenna 1, Q
   ============ ==================

4.2 Carrier NCO and wipe-off
----------------------------

The carrier NCO is a 32-bit phase accumulator. With carrier phase
``ph(t)`` for sample t and carrier rate word ``rc(e)`` for epoch e,

* ph(0) = 0,
* ph(t + 1) = ph(t) + rc(floor(t / L)) modulo 2^32.

A rate word loaded at the start of epoch e therefore first moves the phase
between samples eL and eL + 1. The reset rate word is 0.

The phase index k is ph(t)[31:28]. The wipe-off table gives
COS(k) = round(7 cos(2 pi k / 16)) and SIN(k) = round(7 sin(2 pi k / 16)),
which are the integer pairs below, listed for k = 0 to 15.

(7, 0), (6, 3), (5, 5), (3, 6), (0, 7), (-3, 6), (-5, 5), (-6, 3),
(-7, 0), (-6, -3), (-5, -5), (-3, -6), (0, -7), (3, -6), (5, -5), (6, -3)

For each antenna, with sample values I and Q, the wiped-off values are

* WI = I x COS(k) + Q x SIN(k),
* WQ = Q x COS(k) - I x SIN(k).

4.3 Code NCO, Gold-code generator and delay line
------------------------------------------------

The code NCO is a 32-bit phase accumulator ``cp(t)`` with code rate word
``rk(e)``, updated like the carrier NCO. For each step from sample t to sample
t + 1, let old = cp(t) and new = cp(t + 1).

* A chip step occurs when new < old (unsigned), which is a carry out of the
  accumulator.
* A half-chip tick occurs when old[31] differs from new[31].

The Gold-code generator holds two 10-bit Fibonacci shift registers G1 and G2,
with bits numbered 1 to 10. The current chip is G1[10] xor G2[10]. At a chip
step, G1 shifts with feedback G1[3] xor G1[10] into bit 1, and G2 shifts with
feedback G2[2] xor G2[3] xor G2[6] xor G2[8] xor G2[9] xor G2[10] into bit 1.

The delay line is a 5-bit shift register D[0..4]. At a half-chip tick it
shifts D[4] <= D[3], ..., D[1] <= D[0], and D[0] <= the current chip after the
chip step of the same transition. The taps are very early D[0], early D[1],
prompt D[2], late D[3] and very late D[4], half a chip apart. A chip bit of 0
counts as +1 and a bit of 1 as -1.

After reset, cp = 0, D = 0, G1 = all ones and G2 = all ones. When a setup
word is loaded at the start of epoch e (section 6.6), the state for sample eL
is cp = 0, D = 0, G1 = all ones and G2 = the setup word's G2 start state. The
carrier phase is not changed by a setup load.

4.4 Correlators and dump packer
-------------------------------

Each channel has five taps on each antenna, and each tap has an I and a Q
accumulator of 24 bits. For every sample t with its valid bit set, and for
every antenna a and tap j,

* ACC_I(a, j) += WI(a) x chip(j),
* ACC_Q(a, j) += WQ(a) x chip(j),

with the chips taken from D as it stands for sample t. The sums wrap modulo
2^24. A sample with its valid bit clear is not accumulated, but the NCOs and
the code generator still advance. A channel whose setup enable bit is clear
holds its accumulators at zero, and its correlator registers are clock gated.

At the end of each epoch all accumulators dump together and restart from zero
with the first sample of the next epoch. The dump packer converts each
accumulator value v to 16 bits under the shift s of the DUMP_SHIFT register,
as sampled at the end of the epoch:

* for s = 0, r = v,
* for s > 0, r = (v + 2^(s-1)) >> s, with an arithmetic shift,
* the packed value is r saturated to the range -32768 to 32767.

Each dump is ten 32-bit words. Word w = 5a + j holds tap j of antenna a, with
the packed I value in bits [31:16] and the packed Q value in bits [15:0].

4.5 History bank
----------------

Each channel owns one 256x32 history bank, used as a ring of 24 dumps. The
dump of epoch e is written to words 10 x (e mod 24) + w, w = 0 to 9. Words 240
to 255 are written only by software.

The bank port beside the bank holds the only registers that drive the bank.
It writes the ten dump words in the ten cycles that follow the epoch strobe's
arrival at the channel. All other accesses come over the request chain
(section 7).

5. Epoch Timer
==============

The epoch timer counts core cycles. The epoch length L is taken from the
EPOCH_LEN register (reset value 31,000) at the start of every epoch, so that a
new length applies from the next epoch on. Epoch e is samples eL to
(e + 1)L - 1 when the length has not changed. In general each epoch starts one
cycle after the last sample of the previous one, and the first epoch starts
with sample 0.

The epoch strobe marks the first sample of every epoch from epoch 1 on.
Strobe k ends epoch k - 1 and starts epoch k. The EPOCH_COUNT register holds
the number of strobes since reset.

6. Filter Engine
================

6.1 State and measurements
--------------------------

For channel c (0 to CHANNELS - 1) the filter state holds

* x[3c], the code offset r (chips): the code phase of the received signal
  minus the code phase of the channel's replica at the epoch boundary,
* x[3c + 1], the range-rate v (carrier Hz),
* x[3c + 2], the acceleration a (carrier Hz per epoch),

and x[3 CHANNELS] holds the oscillator offset o (carrier Hz). The state is
expressed relative to the replica, so that every phase error that the
discriminators see is corrected through the code rate word (section 6.5) and
the replica never drifts away from the estimate.

Each filter run processes 2 x CHANNELS scalar measurements in the order
code 0, carrier 0, code 1, carrier 1 and so on. Measurement 2c is the code
measurement of channel c, with H = 1 at x[3c]. Measurement 2c + 1 is the
carrier frequency measurement of channel c, with H = 1 at x[3c + 1] and
H = 1 at x[3 CHANNELS], since the carrier sees range-rate plus oscillator
offset.

6.2 Arithmetic
--------------

Every filter operation is a fused multiply-add on IEEE 754 binary32 values,
fma(a, b, c) = a x b + c with one rounding. The rules below make every result
exact to the bit.

1. A subnormal operand is taken as zero of its sign.
2. An infinite or NaN operand is taken as the largest finite value of its sign
   (0x7F7FFFFF or 0xFF7FFFFF), and the saturation status bit is set.
3. The exact value a x b + c is rounded to the nearest binary32 value, ties to
   even, with an unbounded exponent.
4. A rounded result whose magnitude is below 2^-126 becomes zero of the sign
   of the exact result.
5. A rounded result whose magnitude is 2^128 or more becomes the largest
   finite value of its sign, and the saturation status bit is set.
6. An exact zero result is +0, unless a x b and c are both -0.

The derived operations are add(a, b) = fma(a, 1.0, b), sub(a, b) =
fma(b, -1.0, a) and mul(a, b) = fma(a, b, +0). A negation neg(a) flips the
sign bit only.

The conversion cvt(a) to a 32-bit integer rounds to the nearest integer, ties
to even, and saturates to -2^31 and 2^31 - 1. The conversion of a 16-bit
integer q to binary32 is exact.

6.3 Covariance storage
----------------------

The upper triangle of the symmetric covariance P, entries (i, j) with i <= j,
is stored in the four covariance banks C0 to C3. The linear index of an entry
is e(i, j) = i x n - i x (i - 1) / 2 + (j - i). From e,

* lane = e mod 2,
* p = floor(e / 2),
* bank = 2 x lane + (floor(p / 2) mod 2),
* address = 2 x floor(p / 4) + (p mod 2).

Lane 0 owns C0 and C1, and lane 1 owns C2 and C3. Each lane sweeps its
entries in order of p, so its bank reads follow the pattern A, A, B, B. At
14 channels (n = 43, 946 entries) no bank holds more than 237 entries.

6.4 Table bank
--------------

The table bank holds the state, the model constants, the noise parameters,
the per-channel setup and the replica bookkeeping. The table below gives its
map. Every word is binary32 unless the type column says otherwise.

.. table:: Table bank map

   ============ ============== ====== ===================================================
   Address      Name           Type   Meaning
   ============ ============== ====== ===================================================
   0x00 + i     X[i]           fp32   state x[i], i = 0 to n - 1
   0x30         F01            fp32   F(r, v): code chips per Hz of range-rate per epoch
   0x31         F02            fp32   F(r, a)
   0x32         F12            fp32   F(v, a)
   0x33         Q00            fp32   process noise of each channel block, (r, r)
   0x34         Q01            fp32   (r, v)
   0x35         Q02            fp32   (r, a)
   0x36         Q11            fp32   (v, v)
   0x37         Q12            fp32   (v, a)
   0x38         Q22            fp32   (a, a)
   0x39         QOSC           fp32   process noise of the oscillator offset
   0x3A         CODE_GAIN      fp32   chips per unit of code discriminator
   0x3B         CARR_GAIN      fp32   Hz per cycle of carrier phase change per epoch
   0x3C         CORR_GAIN      fp32   fraction of the code offset corrected per epoch
   0x3D         CODE_DOPPLER   fp32   code chips per epoch per Hz of carrier frequency
   0x3E         CARR_SCALE     fp32   carrier rate word per Hz
   0x3F         CODE_SCALE     fp32   code rate word per chip per epoch
   0x40         TURN_SCALE     fp32   turnaround word per Hz
   0x41         CARR_NOMINAL   int32  carrier rate word at zero frequency
   0x42         CODE_NOMINAL   int32  code rate word at the nominal chip rate
   0x43         TURN_BASE_LO   uint32 turnaround word at zero frequency, bits [31:0]
   0x44         TURN_BASE_HI   uint32 bits [63:32]
   0x50 + c     R_CODE[c]      fp32   code measurement noise of channel c
   0x60 + c     R_CARR[c]      fp32   carrier measurement noise of channel c
   0x70 + c     SETUP[c]       uint32 bit 10 enable, bits [9:0] G2 start state
   0x80 + c     CODE_STEP0[c]  fp32   replica code advance beyond nominal (chips per
                                      epoch), for even epochs
   0x90 + c     CODE_STEP1[c]  fp32   the same, for odd epochs
   0xA0 + c     CARR_FREQ0[c]  fp32   replica carrier frequency (Hz), for even epochs
   0xB0 + c     CARR_FREQ1[c]  fp32   the same, for odd epochs
   ============ ============== ====== ===================================================

The step and frequency words of parity b (0 even, 1 odd) are written as
CODE_STEPb and CARR_FREQb below, with the parity of the epoch in which the
replica runs with them.

6.5 Filter run
--------------

A filter run starts at strobe k when the filter enable bit is set, the filter
is idle, and rate words from a loop closure were loaded at strobe k - 1, so
that epoch k - 1 ran entirely under them. A strobe that finds the filter busy
sets the overrun status bit and starts nothing. The run processes the dumps of
epoch k - 1 and has four steps, each using the results of the previous one.
Let b = (k + 1) mod 2, which is also the parity of epoch k - 1.

**Predict.** For every pair of channels c <= d, the 3x3 block B = P(c, d) is
replaced by F B F' (plus Q when c = d), with
F = [[1, F01, F02], [0, 1, F12], [0, 0, 1]]. For c = d the lower part of B is
taken from the upper part. The operations are

* T(0, j) = fma(F02, B(2, j), fma(F01, B(1, j), B(0, j))),
* T(1, j) = fma(F12, B(2, j), B(1, j)),
* T(2, j) = B(2, j),
* U(i, 0) = fma(F02, T(i, 2), fma(F01, T(i, 1), T(i, 0))),
* U(i, 1) = fma(F12, T(i, 2), T(i, 1)),
* U(i, 2) = T(i, 2),
* for c = d, U(i, j) = add(U(i, j), Qij) for i <= j,

and the entries (i, j) of U with global row index not above the column index
are written back. The oscillator column of channel c, the 3-vector
V = P(c, osc), becomes F V by the T formulas with j standing for the
oscillator. P(osc, osc) becomes add(P(osc, osc), QOSC). The state becomes

* r = sub(fma(F02, a, fma(F01, v, r)), CODE_STEPb[c]),
* v = fma(F12, a, v),

with a and o unchanged. Every predict result uses only values from before the
predict.

**Scalar updates.** For measurement m of channel c, in the order of
section 6.1, with the state and covariance that the previous update left:

1. The measurement value z is mul(qc, CODE_GAIN) for a code measurement, with
   qc the code discriminator value, and fma(qf, CARR_GAIN, CARR_FREQb[c]) for a
   carrier measurement, with qf the carrier discriminator value (section 8).
2. The column PH'(i) is P(i, 3c) for a code measurement, and
   add(P(i, 3c + 1), P(i, osc)) for a carrier measurement, for every i, with P
   read from the upper triangle.
3. HPH' is PH'(3c) for a code measurement and add(PH'(3c + 1), PH'(osc)) for a
   carrier measurement. S = add(HPH', R), with R = R_CODE[c] or R_CARR[c].
4. If S is not above +0, or |S| is the largest finite value, the update is
   skipped. The skip status bit is set and the status register records the
   channel and the kind of measurement. The state and the covariance are left
   as they are.
5. Otherwise, W = recip(S) (section 6.7), and K(j) = mul(PH'(j), W) for every j.
6. The innovation y is sub(z, x[3c]) for a code measurement, and
   sub(z, add(x[3c + 1], x[osc])) for a carrier measurement.
7. Every state entry becomes x[j] = fma(K(j), y, x[j]).
8. Every stored entry becomes P(i, j) = fma(neg(PH'(i)), K(j), P(i, j)), for
   i <= j.

The order in which the entries of one update are computed does not change the
result. An update after a skipped update gathers its PH' column from the banks,
as the first update does. Every other update takes it from the previous
update's write-back.

**Loop closure.** For every channel c, with the state after the last update
and b' = k mod 2, the parity of epoch k:

* f = add(fma(F12, a, v), o), the replica carrier frequency for epoch k + 1,
* rp = sub(fma(F02, a, fma(F01, v, r)), CODE_STEPb'[c]), the code offset
  expected at strobe k + 1,
* s = fma(rp, CORR_GAIN, mul(f, CODE_DOPPLER)), the code step for epoch k + 1,
* carrier rate word = CARR_NOMINAL + cvt(mul(f, CARR_SCALE)), modulo 2^32,
* code rate word = CODE_NOMINAL + cvt(mul(s, CODE_SCALE)), modulo 2^32,
* CARR_FREQb[c] <= f and CODE_STEPb[c] <= s, with b = (k + 1) mod 2.

For the uplink channel u (UPLINK register), the turnaround word is
TURN_BASE + sign-extended cvt(mul(f_u, TURN_SCALE)), modulo 2^64.

**Beats.** After the loop closure, one measurement beat per channel, in
channel order, is queued for the measurement stream. It carries r and v after
the last update, the channel's lock status and the index k - 1 of the epoch
whose dumps were used.

The rate words are broadcast to the channels and loaded at strobe k + 1. The
turnaround word is sent on the ``turn_rate`` port in the cycle in which the
channels load them (Potteryl-VTD Interface Specification, section on the
turnaround port).

6.6 Broadcast
-------------

Writing 1 to the BROADCAST bit of the CTRL register while the filter is
disabled runs the loop closure alone in the current epoch k, from the state
and the replica words in the table, and sends each channel's SETUP word
before its rate words. No predict, update or beat takes place. The words load
at strobe k + 1. A setup word restarts the code generator (section 4.3). With
the filter enabled before strobe k + 2, the first filter run starts at strobe
k + 2 and uses the dumps of epoch k + 1, which was made entirely under the
broadcast words. A BROADCAST write while the filter is enabled is ignored.

6.7 Reciprocal
--------------

For S > 0 with exponent e (S = m x 2^e, 1 <= m < 2) and fraction bits
f[22:0], the seed index is j = f[22:16]. The seed is
R0 = (1 + g / 256) x 2^(-e - 1), with g = floor(2^17 / (257 + 2j)) - 256.
Three Newton-Raphson steps follow, each as

* h = fma(neg(S), Ri, 1.0),
* Ri+1 = fma(Ri, h, Ri),

and recip(S) = R3. The rules of section 6.2 apply to every step. For
e >= 126 the seed lies below the normal range, and recip(S) = +0.

6.8 Implementation
------------------

Each FMA lane owns two covariance banks and sits at their pin edge. The
covariance read-modify-write takes exactly 6 cycles: the address is applied at
edge 0, the read data is registered at edge 1, four lane stages follow, and
the write-back register at edge 5 writes the bank at edge 6. A write falls in
a cycle when its bank is not read, since each lane reads its banks in pairs
(A, A, B, B). The next update's sweep starts after the last write of the
previous one. As each lane writes back an entry of the next measurement's
column (both columns for a carrier measurement), it copies the entry into the
next PH' register file. The columns of a carrier measurement are added on the
lanes after the sweep.

The predict reads each 3x3 block and each block's oscillator column into a
block buffer in the lane, forms F B F' + Q from results fed back from the lane
itself, and writes the block back in slots where its bank is not read. The
first update's gather starts after the predict's last write.

The write-back register of each lane carries a diagonal flag for every entry.
In the base revision the flag sets the diagonal status bit when a diagonal
entry is written back as zero or negative. The covariance floor of the
functional ECO uses the same flag.

The table traffic of the state update runs beside the covariance sweep. While
the filter runs, memory-window accesses to the covariance banks and the table
wait until it is idle.

7. History Read Chain
=====================

Every read or software write of a history bank is issued by the read slot
scheduler at the head of the chain. The request chain visits the bank ports in
order and carries the request (bank number, address, write flag, write data,
source tag). The port whose bank number matches performs the access. The SRAM
read data goes straight into a register at the pin edge. The return chain
visits the ports in the same order, carrying 32 data bits, a valid bit, the
bank number and the source tag, and each port ORs its word into it. A read
issued at the head therefore returns at the tail after a fixed latency,
whatever its bank, and returns never collide.

The scheduler issues at most one access per cycle and none that would reach a
bank port during its dump writes. The discriminator has priority over software
accesses.

8. Discriminator
================

After every strobe k the discriminator reads words 1, 2, 3, 6, 7 and 8 (early,
prompt and late of both antennas) of every channel's dump of epoch k - 1 and
forms the values below. Products and sums are exact integers.

**Code.** With E2 = sum over antennas of (I_E^2 + Q_E^2), L2 likewise for the
late taps, num = E2 - L2 and den = E2 + L2, the quotient is
qi = trunc(num x 2^15 / den), rounded toward zero and limited to -32767 to
32767, or 0 when den = 0. The code discriminator value is
qc = qi x 2^-15.

**Carrier.** With I = I_P(0) + I_P(1) and Q = Q_P(0) + Q_P(1), the phase
phi (16 bits, units of 2^-16 cycle) comes from a CORDIC in vectoring mode.
Starting from x = I, y = Q, z = 0, if x < 0 then x = -I, y = -Q and
z = 0x8000. Then, for i = 0 to 13, with arithmetic shifts,

* if y >= 0: x, y, z = x + (y >> i), y - (x >> i), z + A(i),
* else: x, y, z = x - (y >> i), y + (x >> i), z - A(i),

with z modulo 2^16 and A(i) = round(atan(2^-i) x 2^16 / (2 pi)):
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. The
discriminator keeps each channel's phase of the previous epoch, phi_prev
(reset value 0), and forms the phase change dphi = phi - phi_prev as a
signed 16-bit value modulo 2^16. The carrier discriminator value is
qf = dphi x 2^-16 cycles.

**Lock detector.** With P2 = I^2 + Q^2 of the summed prompt above, a 4-bit
lock counter per channel (reset value 0) counts up, saturating at 15, when
floor(P2 / 8) >= LOCK_THRESHOLD, and down, saturating at 0, otherwise. The
channel is locked while the counter is 8 or more.

9. Loop Closure and Outputs
===========================

Rate words and setup words travel to the channels on one registered broadcast
bus of 39 bits (32 data bits, channel number, register select and valid), with
a register stage in each tile row. Each channel holds them in pending
registers and loads them at the next epoch strobe, so every channel changes
rate on the same sample. The turnaround word waits in a pending register and
is sent as a one-cycle ``turn_valid`` strobe in the cycle in which the
channels load their rates.

The measurement FIFO holds one epoch's beats (CHANNELS entries) and sits in
the filter band. It feeds a two-entry skid buffer and the output registers
beside the south pins over a registered link with credit return, so
``meas_ready`` is taken by a register at the pins. When the first beat of an
epoch finds fewer than CHANNELS free entries in the FIFO, the epoch's beats
are dropped whole and the overflow counter counts one.

10. Control and Clock Crossing
==============================

The APB slave runs on ``pclk``. Core registers and memories are reached
through a four-phase request and acknowledge handshake with two-stage
synchronizers. Each request carries a one-bit transaction tag that alternates
between accesses, and the acknowledge returns it. The core copies address,
data, write flag and tag into its own registers when it sees the request rise.
The APB-side address, data, write-flag and tag registers are not reset by
``presetn``: they load only when a new request is issued, so a reset between
the request and the core's copy cannot change the access. The APB side
completes an access only on an acknowledge with its own tag, and aborts a
pending access with ``apb_slverr`` when it sees the core in reset. The core
acts only on a rising request that follows a low request seen since its own
reset. After ``presetn``, the APB side waits until a synchronized core-idle
flag is high before it issues a new request.

11. Size
========

The cell counts of the first synthesis, per CHANNELS value tried, are kept in
the run record of the size decision. CHANNELS is set to the value whose count
lies nearest 100,000.

12. Module Interfaces
=====================

The top level ``potteryl_vtd`` connects the units below. Every core module
has ``clk`` and the synchronized core reset ``rst_n``, and every module that
holds a clock gate or an SRAM wrapper also takes ``test_enable`` (test_mode or
scan_en) and ``scan_en``. Widths use C = CHANNELS and N = 3C + 1. ``fp32``
means a binary32 word. The epoch strobe from the timer (``epoch_strobe``) is
high in the cycle in which the sample root registers hold the first sample of
a new epoch, and the tree latency from the root registers to the channels is
3 cycles.

12.1 Epoch timer (``vtd_epoch_timer``)
--------------------------------------

.. table:: vtd_epoch_timer

   =================== === ===== ====================================================
   Signal              Dir Width Meaning
   =================== === ===== ====================================================
   epoch_len           in  20    EPOCH_LEN register
   epoch_strobe        out 1     one cycle, aligned with the root sample register
   epoch_count         out 32    strobes since reset, changes with the strobe
   dump_slot           out 5     history slot of the epoch that the last strobe ended
   =================== === ===== ====================================================

12.2 Sample distribution (``vtd_sample_tree``)
----------------------------------------------

Inputs are the ports ``sample_data`` and ``sample_valid`` and
``epoch_strobe``. Outputs, per channel c, are ``channel_data[c][15:0]``,
``channel_valid[c]`` and ``channel_strobe[c]``, three cycles after the root
registers. The root valid register is cleared by the core reset.

12.3 Channel (``vtd_channel``)
------------------------------

.. table:: vtd_channel

   =================== === ===== ====================================================
   Signal              Dir Width Meaning
   =================== === ===== ====================================================
   sample_data         in  16    from the tree
   sample_valid        in  1     from the tree
   sample_strobe       in  1     from the tree, with the first sample of an epoch
   dump_shift          in  4     DUMP_SHIFT register
   bc_valid            in  1     broadcast bus word valid
   bc_channel          in  4     channel number
   bc_select           in  2     0 carrier rate, 1 code rate, 2 setup
   bc_data             in  32    word
   req_in_*            in        request chain from the previous port
   req_out_*           out       request chain to the next port
   ret_in_*            in        return chain from the previous port
   ret_out_*           out       return chain to the next port
   =================== === ===== ====================================================

The request chain signals are ``valid``, ``write``, ``bank[3:0]``,
``address[7:0]``, ``wdata[31:0]`` and ``tag`` (0 discriminator, 1 APB). The
return chain signals are ``valid``, ``bank[3:0]``, ``tag`` and
``data[31:0]``. A software write returns nothing. The channel's index is the
parameter ``INDEX``.

12.4 Read slot scheduler (``vtd_read_scheduler``)
-------------------------------------------------

.. table:: vtd_read_scheduler

   =================== === ===== ====================================================
   Signal              Dir Width Meaning
   =================== === ===== ====================================================
   epoch_strobe        in  1     from the timer
   disc_valid          in  1     discriminator read request
   disc_bank           in  4
   disc_address        in  8
   disc_ready          out 1     request taken this cycle
   sw_valid            in  1     software history access
   sw_write            in  1
   sw_bank             in  4
   sw_address          in  8
   sw_wdata            in  32
   sw_ready            out 1     request taken this cycle
   req_out_*           out       head of the request chain
   ret_in_*            in        tail of the return chain
   disc_rvalid         out 1     read data for the discriminator, in request order
   sw_rvalid           out 1     read data for software
   rdata               out 32
   =================== === ===== ====================================================

12.5 Discriminator (``vtd_discriminator``)
------------------------------------------

.. table:: vtd_discriminator

   =================== === ===== ====================================================
   Signal              Dir Width Meaning
   =================== === ===== ====================================================
   epoch_strobe        in  1     starts a pass
   dump_slot           in  5     slot of the dumps to read
   lock_threshold      in  32    LOCK_THRESHOLD register
   disc_*              out/in    read requests and data, see 12.4
   meas_write          out 1     one discriminator value
   meas_index          out 5     2c code, 2c + 1 carrier
   meas_value          out 32    fp32 (qc or qf)
   meas_done           out 1     one cycle, all 2C values of this pass written
   lock_count          out 4C    lock counter per channel, [4c+3:4c]
   lock_flags          out C     locked flag per channel
   =================== === ===== ====================================================

12.6 Filter engine (``vtd_filter_engine``)
------------------------------------------

.. table:: vtd_filter_engine

   =================== === ===== ====================================================
   Signal              Dir Width Meaning
   =================== === ===== ====================================================
   epoch_strobe        in  1     from the timer
   epoch_count         in  32    from the timer
   filter_enable       in  1     CTRL[0]
   broadcast_request   in  1     one cycle, a BROADCAST write while disabled
   uplink              in  4     UPLINK register
   meas_write          in  1     from the discriminator
   meas_index          in  5
   meas_value          in  32
   meas_done           in  1
   mw_valid            in  1     memory window request, held until mw_done
   mw_write            in  1
   mw_bank             in  3     0 to 3 covariance C0 to C3, 4 table
   mw_address          in  8
   mw_wdata            in  32
   mw_done             out 1     one cycle, request completed
   mw_rdata            out 32    valid with mw_done
   busy                out 1     STATUS.BUSY
   broadcast_active    out 1     CTRL.BROADCAST read value
   armed               out 1     STATUS.ARMED
   set_saturated       out 1     one cycle, sets STATUS.SATURATED
   set_skipped         out 1     one cycle, sets STATUS.SKIPPED
   skip_channel        out 4     valid with set_skipped
   skip_kind           out 1     valid with set_skipped
   set_overrun         out 1     one cycle
   set_diagonal        out 1     one cycle
   filter_cycles       out 16    FILTER_CYCLES register
   lc_valid            out 1     one broadcast word
   lc_channel          out 4
   lc_select           out 2     0 carrier rate, 1 code rate, 2 setup
   lc_data             out 32
   lc_turn_valid       out 1     one cycle, new pending turnaround word
   lc_turn_word        out 64
   beat_valid          out 1     one beat
   beat_first          out 1     first beat of a run
   beat_channel        out 4
   beat_range          out 32    fp32 r
   beat_rate           out 32    fp32 v
   beat_epoch          out 16    epoch index k - 1
   beat_skip_code      out 1
   beat_skip_carrier   out 1
   =================== === ===== ====================================================

The filter engine instantiates the four covariance banks and the table bank.
The loop-closure unit takes every ``lc_*`` word and every beat in the cycle
in which it is valid.

12.7 Loop closure and outputs (``vtd_loop_outputs``)
----------------------------------------------------

It takes the ``lc_*`` and ``beat_*`` signals, ``lock_count`` and
``lock_flags``, and ``epoch_strobe``. It drives the broadcast bus
(``bc_*``, one register stage per tile row), the ports ``turn_rate``,
``turn_valid``, ``meas_data`` and ``meas_valid``, takes ``meas_ready``, and
gives the OVERFLOW count (16 bits) to the register file.

12.8 Control (``vtd_control``)
------------------------------

It holds the APB3 slave and APB-domain registers on ``pclk``, the handshake,
and the core register file on ``clk``. It drives the register fields above,
the memory window (``sw_*`` to the scheduler for banks 0 to C - 1, ``mw_*`` to
the filter engine for banks 16 to 20) and takes the status signals. The reset
synchronizers sit at the top level.
