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

   ========== ========== ========================== ========================== ============================
   Name       Kind       func mode                  shift mode                 Use
   ========== ========== ========================== ========================== ============================
   ``clk``    clock      6.45 ns (155 MHz)          40 ns (25 MHz)             core, every datapath and SRAM
   ``pclk``   clock      25 ns (40 MHz)             40 ns (25 MHz)             APB3 slave
   ``func``   mode       test_mode = 0, scan_en = 0                            functional operation
   ``shift``  mode                                  test_mode = 1, scan_en = 1 scan shift
   ========== ========== ========================== ========================== ============================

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
Its NCOs and code generator keep running, and its zero dumps are written to
the history bank. After reset every channel is disabled.

At the end of each epoch all accumulators dump together and restart from zero
with the first sample of the next epoch. The dump packer converts each
accumulator value v to 16 bits under the shift s of the DUMP_SHIFT register,
as sampled at the end of the epoch:

* for s = 0, r = v,
* for s > 0, r = (v + 2^(s-1)) >> s, with an arithmetic shift and without
  wrapping the sum at 24 bits,
* the packed value is r saturated to the range -32768 to 32767.

Each dump is ten 32-bit words. Word w = 5a + j holds tap j of antenna a, with
the packed I value in bits [31:16] and the packed Q value in bits [15:0].

4.5 History bank
----------------

Each channel owns one 256x32 history bank, used as a ring of 24 dumps. The
dump of epoch e is written to words 10 x (e mod 24) + w, w = 0 to 9. Words 240
to 255 are written only by software.

The bank port beside the bank holds the only registers that drive the bank.
It writes the ten dump words in ten consecutive cycles. With T the cycle in
which the timer's epoch strobe is high, channel c writes word w in cycle
T + 8 + c + w, so the writes reach every bank when a request issued at the
head of the chain in cycle T + 8 + w would. All other accesses come over the request chain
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

The oscillator offset is the frequency error of the local oscillator that
mixes the carrier down, common to every channel. The sample clock is taken as
exact, so o moves the received carrier but not the received code, and the
predict of r uses v and a alone (section 6.9).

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
   0x70 + c     SETUP[c]       uint32 bit 10 enable, bits [9:0] G2 start state, bit
                                      i - 1 holding G2 bit i (section 4.3)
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

The filter keeps an armed flag. A strobe that loads the words of a broadcast
sets it, whatever the filter enable bit. A strobe that loads no broadcast
words and finds the filter enable bit clear, or the filter busy, clears it. A
broadcast request and a core reset clear it at once, and a request wins over
a strobe in the same cycle. A filter run starts at strobe k when
the filter enable bit is set, the filter is idle and the flag was set before
the strobe, so that epoch k - 1 ran entirely under words from a broadcast or a
loop closure. Once armed, the filter therefore runs at every strobe until it
is disabled. A strobe that finds the filter enabled and busy sets the
overrun status bit and starts nothing. The run processes the dumps of
epoch k - 1 and has four steps, each using the results of the previous one.
The discriminator pass that a busy strobe starts does not replace the
values of epoch k - 1 that the run uses.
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
4. If S is not above +0, or the magnitude of S is the largest finite value,
   the update is skipped. The skip status bit is set and the status register
   records the channel and the kind of measurement. The state and the
   covariance are left as they are.
5. Otherwise, W = recip(S) (section 6.7), and K(j) = mul(PH'(j), W) for every j.
6. The innovation y is sub(z, x[3c]) for a code measurement, and
   sub(z, add(x[3c + 1], x[osc])) for a carrier measurement.
7. Every state entry becomes x[j] = fma(K(j), y, x[j]).
8. Every stored entry becomes P(i, j) = fma(neg(PH'(i)), K(j), P(i, j)), for
   i <= j.

The phase change qf of a carrier measurement runs from the middle of epoch
k - 2 to the middle of epoch k - 1, while z adds the replica frequency of
epoch k - 1 alone. When the replica frequency changes at strobe k - 1, z is
therefore off by half of the change (section 6.9).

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

In the base and ECO revisions the code step is formed from f, oscillator
offset included, so the replica code runs CODE_DOPPLER x o chips per epoch
ahead of the received code until CORR_GAIN takes it out (section 6.9).
Revision eco2 forms it from the frequency before o is added,
s = fma(rp, CORR_GAIN, mul(fma(F12, a, v), CODE_DOPPLER)), and every other
result of its loop closure is as above (section 19.4).

For the uplink channel u (UPLINK register), the turnaround word is
TURN_BASE + sign-extended cvt(mul(f_u, TURN_SCALE)), modulo 2^64. An UPLINK
value of CHANNELS or more selects no channel, and no turnaround word is
formed.

**Beats.** After the loop closure, one measurement beat per channel, in
channel order, is queued for the measurement stream. It carries r and v after
the last update, the channel's lock status from the discriminator pass whose
values the run used, even when the beat is queued after a later pass, and the
index k - 1 of the epoch whose dumps were used.

The rate words are broadcast to the channels and loaded at strobe k + 1. A
run whose loop closure ends after strobe k + 1, which is then an overrun, has
its words loaded at the first strobe after its loop closure ends. The channels
never load part of a loop closure's or broadcast's words (section 9). The
turnaround word is sent on the ``turn_rate`` port in the cycle in which the
channels load them (Potteryl-VTD Interface Specification, section on the
turnaround port). A run whose words a broadcast replaces before any strobe
loads them sends no turnaround word.

6.6 Broadcast
-------------

Writing 1 to the BROADCAST bit of the CTRL register while the filter is
disabled runs the loop closure alone in the current epoch k, from the state
and the replica words in the table, and sends each channel's SETUP word
before its rate words. No predict, update or beat takes place. The words load
at strobe k + 1, the first strobe after the broadcast has ended. A broadcast
takes about 440 core cycles at 5 channels and 1,100 at 14 from the CTRL
write, so one requested later in epoch k ends after strobe k + 1 and its
words load at strobe k + 2. The strobe that loads the words arms the filter,
and the first filter run starts at the strobe after it. A request in the
cycle of a strobe wins over it, so that strobe starts no run, and a request
made during a broadcast runs a second broadcast after the first. With the
words loaded at strobe k + 1 and the filter enabled before strobe k + 2, the
first run starts at strobe k + 2 and uses the dumps of epoch k + 1, which was
made entirely under the broadcast words. A setup word restarts the code
generator (section 4.3). A broadcast writes its CODE_STEP and CARR_FREQ values to
both parities, since the channels run under its words for epochs k + 1 and
k + 2. A BROADCAST write while the filter is enabled is ignored. A broadcast
requested while a run is still in progress starts when the run ends.

The first run after a broadcast sees a carrier phase change that spans the
rate change at strobe k + 1. Software should load a large R_CARR for that run
and the working value after it.

6.7 Reciprocal
--------------

For S > 0 with exponent e (S = m x 2^e, 1 <= m < 2) and fraction bits
f[22:0], the seed index is j = f[22:16]. The seed is
R0 = (1 + g / 256) x 2^(-e - 1), with g = floor(2^17 / (257 + 2j)) - 256.
Two Newton-Raphson steps follow, each as

* h = fma(neg(S), Ri, 1.0),
* Ri+1 = fma(Ri, h, Ri),

and recip(S) = R2. The rules of section 6.2 apply to every step. For
e >= 126 the seed lies below the normal range, and recip(S) = +0.

For every normal S below 2^126, R = recip(S) meets abs(R S - 1) < 1.5 x 2^-24.
R scales exactly with the exponent of S, and over all 2^23 fractions the
largest error is exactly 2^-24. A third step would change the last bit of R
for 0.08% of the fractions.

The error of a whole filter run is taken against the same run in float64
arithmetic, from the same table, covariance and measurements. Each state entry
must lie within 1e-6 + 2e-4 abs(x) of the reference value x, each covariance
entry within 1e-3 (abs(P(i, j)) + max abs(P)) of the reference, and each
carrier rate word within 2 of the reference word. The table below gives the
largest errors measured on the typical table of the model tests, one run at
each size.

.. table:: Whole-run error against float64

   ========== ======================= ============================ ===============
   Channels   State, relative error   Covariance, over max abs(P)  Carrier (LSB)
   ========== ======================= ============================ ===============
   5          3.5e-6                  2.0e-7                       0
   8          1.0e-5                  1.5e-7                       1
   10         2.7e-6                  1.5e-7                       0
   12         3.3e-6                  2.2e-7                       0
   14         5.1e-6                  2.2e-7                       0
   ========== ======================= ============================ ===============

The error comes from the rounding of the covariance sweep and the state
update, and three steps give the same runs bit for bit. With a single step
the state error grows to 4.9e-4 to 6.7e-4, which the bound rejects.

6.8 Implementation
------------------

Each FMA lane owns two covariance banks and sits at their pin edge. The
covariance read-modify-write takes exactly 6 cycles: the address is applied at
edge t, the read data is registered at edge t + 1, four lane stages follow,
and the write-back register at edge t + 5 writes the bank at edge t + 6. A
write falls in a cycle when its bank is not read, since each lane reads its
banks in pairs (A, A, B, B). The next update's sweep starts after the last
write of the previous one. As each lane writes back an entry of the next
measurement's column (both columns for a carrier measurement), it copies the
entry into the next PH' register file. The columns of a carrier measurement
are added on the lanes after the sweep.

Each FMA has seven pipeline stages. The addend enters three stages after the
multiplicands, so a lane starts the product PH'(i) x K(j) before the bank read
of P(i, j) returns, and the read-modify-write still closes in 6 cycles. The
sweep takes first the entries that the next update's S needs (one entry for a
code measurement, three for a carrier), and they land in the scalar unit's
column registers 16 or 20 cycles after the sweep starts.

The scalar unit has its own FMA, which the reciprocal, the measurement values,
S, the innovation, the state update and the loop closure share. Its work for
one update runs beside the sweep of the update before, as the table below
shows for update k + 1 during the sweep of update k. The state update issues
one FMA in every other cycle, because the table bank is read and written in
alternate cycles. The reciprocal takes precedence over it, and each
Newton-Raphson step issues in the cycle in which the previous result arrives.
The reciprocal's first step issues three cycles after it starts, one cycle
later than it could, so that with 8 cycles between steps every step falls in
a cycle in which the state update issues nothing. A state update issue that
meets a reciprocal step would wait for its next table slot.

.. table:: Scalar work beside the sweep of update k

   ============================ =========================================== ==================
   Step                         Starts                                      Unit
   ============================ =========================================== ==================
   z(k+1)                       with the sweep                              scalar FMA
   S(k+1) and the skip test     when the S entries of column k+1 have       scalar FMA
                                landed
   W(k+1) = recip(S(k+1))       after the skip test                         scalar FMA, shared
   state update of update k     after the skip test                         scalar FMA, shared
   y(k+1)                       after the state update                      scalar FMA
   column copy, or column add   when the sweep's last write has landed      lanes
   K(k+1)                       when W(k+1) is ready and the column step    lanes
                                has ended
   sweep of update k + 1        when the first K has landed                 lanes
   ============================ =========================================== ==================

The y of update k + 1 waits for the state update of update k, since it reads
the new state, and the gain of update k + 1 waits until the state update has
read its last K, since it overwrites the K that the state update reads. The
gain issues first K(3c) and K(osc) of the next column, which the next sweep's
S entries read, and then the pairs in the order of the walk. Each K therefore
lands 1 to 5 cycles before the sweep's first read of it, and the sweep starts
without waiting for the gain to drain. A skipped update
becomes known at its skip test. The state update of update k still runs, and
the sequencer then gathers the column of update k + 2 from the banks once the
sweep of update k has ended.

The predict runs band by band. It gathers the rows of a band of blocks into
the register files, forms F B F' + Q on the lanes from those copies, and
writes the results back in slots where their bank is not read. Each band's
store carries the next band's load. Each lane starts the load 1 to 4 cycles
after the store, so that its reads always fall on the other bank of the pair,
and because the next band's rows are three entries shorter, a load never
overtakes the store on a register file word. The last
channel band also takes P(osc, osc), which is placed in word 0 of the PH'
register file, below every word that band uses. Its noise term depends on
nothing else in the band, so it is issued between the band's first two
levels, where the second level waits for the first. Row 0 of the covariance
is final once the first band has been stored. The sequencer then reads P(0, 0)
back into the column register, and the first update's S and reciprocal run on
the scalar unit while the other bands are computed. The first update's gather
starts after the predict's last write.

The write-back register of each lane carries a diagonal flag for every entry.
In the base revision the flag sets the diagonal status bit when a diagonal
entry is written back as zero or negative. The covariance floor of the
functional ECO uses the same flag.

The table traffic of the state update runs beside the covariance sweep. While
the filter runs, memory-window accesses to the covariance banks and the table
wait until it is idle.

The saturation status bit counts every operation of section 6.5 as written.
That includes the lower-triangle terms of a diagonal block in the predict and
the measurement value, PH' column and S of a skipped update, whose results are
not stored.

6.9 Known limitations
---------------------

Two departures of the measurement model from the signal stay open in the
base and ECO revisions. Each could only be removed by an RTL change. Revision
eco2 removes the second (section 19.4), and the first stays open in every
revision. Their effect on tracking was measured with the reference
model at 5 channels on the model's test signal, whose five channels have
Doppler shifts within 40 kHz. Epochs are counted from reset, with the
broadcast in epoch 0. Model tests check every figure below with margin, and
their bounds on the block's own errors fail when the error is doubled. The one
figure that comes from a single longer run is marked as such.

**Carrier measurement across a replica step.** The phase change of a carrier
measurement sees the mean replica frequency of epochs k - 2 and k - 1, while
z adds the frequency of epoch k - 1 alone (section 6.5). A replica step
between the two epochs puts half of the step into one measurement. The case
that matters is the software start-up (Potteryl-VTD Integration Notes,
section 8) with a 500 Hz oscillator offset, an estimate of 0 and a starting
deviation of 500 Hz on the oscillator. The first update with the working R_CARR moves the oscillator
estimate to the offset, so every replica steps by 462 to 492 Hz at strobe 4.
The table below compares the block with a measurement that adds the mean of
the two epochs.

.. table:: Start-up with a 500 Hz oscillator offset

   ================================================= ================ ================
   Figure                                            Block            Mean of epochs
                                                                      k - 2 and k - 1
   ================================================= ================ ================
   carrier measurement error, run at strobe 5        +193 to +281 Hz  -52 to +50 Hz
   largest oscillator estimate error (epoch 5)       +76 Hz           6 Hz
   oscillator estimate within 25 Hz from epoch       12               3
   oscillator estimate error at epoch 30             9 Hz             1 Hz
   largest replica frequency error                   91 Hz            27 Hz
   replica frequency error within 30 Hz from epoch   14               4
   replica frequency error within 20 Hz from epoch   19               6
   every channel locked from epoch                   9                9
   ================================================= ================ ================

The error goes to the oscillator estimate, which every channel shares, so the
range-rate estimates keep within 24 Hz of the truth in both cases. The
replica frequencies carry it, and so does the turnaround word, scaled by
TURN_SCALE. No channel loses lock and no update is skipped. The first run
after a broadcast is the same case, which is why R_CARR is loaded large for
that run (section 6.6).

A step of one channel's own range-rate estimate matters less, because its
gain is small once tracking has settled. With channel 0's estimate moved by
480 Hz after the run at strobe 10, its replica steps by 443 Hz at strobe 12,
and the run at strobe 13 measures 270 Hz off (49 Hz with the mean of the two
epochs). The channel's range-rate error is then at most 15 Hz larger than
with the mean, and the difference falls below 5 Hz from epoch 22. The step
itself decays slowly in both cases, from 437 Hz to 179 Hz at epoch 30.

A fix adds the mean of the two replica frequencies to z. The frequency of epoch
k - 2 has the parity of epoch k and is overwritten by the loop closure at
strobe k - 1, so the fix needs one more stored word per channel in the table
and one more operation per carrier measurement.

**Oscillator offset in the code step.** The block takes o as an error of the
local oscillator alone (section 6.1). The predict of r and the carrier
measurement agree with that, but the code step s of the loop closure is formed
from f, which includes o. The replica code therefore runs CODE_DOPPLER x o
chips per epoch ahead of the received code, and CORR_GAIN leaves a steady
offset of about CODE_DOPPLER x o / CORR_GAIN, with the replica ahead. The
predict subtracts the step that the replica really took, so the filter's r
follows the replica and the beats keep the received code offset. The figures
for a 500 Hz offset are given below, from the start-up above run to epoch 40
and compared with a code step formed without o. Epoch 4 is the first that the
replica runs with the oscillator estimate.

.. table:: Oscillator offset of 500 Hz in the code step

   ================================================= ===============================
   Figure                                            Measured
   ================================================= ===============================
   replica code ahead at strobe 5                    1.37e-4 to 1.52e-4 chip
                                                     (CODE_DOPPLER x o = 1.46e-4)
   steady replica offset, epochs 20 to 40            2.4e-4 to 3.9e-4 chip ahead,
                                                     3.0e-4 on average
                                                     (CODE_DOPPLER x o / CORR_GAIN
                                                     = 2.9e-4), about 3 cm
   change of the beats' r, epochs 20 to 40           -6.2e-5 to +9.3e-5 chip
   largest replica offset from epoch 10              0.016 chip, cross-correlation
                                                     of the test signal included
   code discriminator within 10% of linear up to     0.167 chip
   ================================================= ===============================

The offset lies far inside the code discriminator's linear range, taken on
an ideal correlation triangle, and well below the error that the
cross-correlation of the other channels causes. A
fix forms the code step from fma(F12, a, v), the value to which the loop
closure adds o, and needs no new word and no new operation. Revision eco2
makes it.

If the sample clock shares the local oscillator's reference error, o moves the
received code as a range-rate of o would. The code step is then right, but the
predict of r misses F01 x o per epoch. With a test signal built that way, the
replica falls 2.6e-3 to 3.1e-3 chip behind by epoch 40, and the beats' r
misses 2.4e-3 to 2.9e-3 chip of it (0.23 to 0.28 m). In a single longer model
run the lag reached 7.0e-3 chip at epoch 150 and had not settled. The block is
therefore specified for a sample clock that does not share the local
oscillator's error. Support for a shared reference would need F01 x o in the
predict of r and F(r, osc) = F01 in the covariance predict.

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
registers and loads them at a strobe that the filter engine marks as loading
(``rate_load``). The engine marks every strobe from the first one after a
broadcast or loop closure has ended (its last word sent, and for a loop
closure its beats queued) until the next one starts, so every channel
changes rate on the same sample and takes every word of one broadcast or loop
closure together.
The mark travels to the channels beside the strobe through the sample tree.
The last word leaves the scalar unit at least a cycle before the sequence
ends, and crosses the tile rows (at most four) before the channels see the
marked strobe. The turnaround word waits in a pending register and is sent as
a one-cycle ``turn_valid`` strobe in the cycle in which the channels load
their rates.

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

CHANNELS is set to the value whose synthesized cell count lies nearest
100,000. The first synthesis of the complete RTL gave the counts below, which
include the SRAMs and clock gates but no scan flops.

.. table:: Cell count of the first synthesis

   ========= ======== ==========
   CHANNELS  Cells    Registers
   ========= ======== ==========
   5         98,072   17,307
   6         108,450  19,387
   8         128,879  23,548
   12        169,957  31,910
   14        190,704  36,109
   ========= ======== ==========

CHANNELS is therefore 5, with n = 16 state entries, 136 covariance entries
and 10 SRAMs. The plan's size of about 100,000 cells at 12 channels is
corrected to about 170,000 at 12 channels, because the filter engine's
register files and sequencing grow with n and came to about 72,000 cells at
12 channels against the planned 25,000. At 5 channels the cube-scaled
throughput goal of section 14 is missed (section 14 gives the figures), and
the miss is listed among the open items. Figures elsewhere in this document
that are given at 12 channels show the plan's reference size.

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

Inputs are the ports ``sample_data`` and ``sample_valid``, ``epoch_strobe``
and the engine's ``rate_load``. Outputs, per channel c, are
``channel_data[c][15:0]``, ``channel_valid[c]``, ``channel_strobe[c]`` and
``channel_load[c]``, three cycles after the root registers. The root valid
register is cleared by the core reset.

12.3 Channel (``vtd_channel``)
------------------------------

.. table:: vtd_channel

   =================== === ===== ====================================================
   Signal              Dir Width Meaning
   =================== === ===== ====================================================
   sample_data         in  16    from the tree
   sample_valid        in  1     from the tree
   sample_strobe       in  1     from the tree, with the first sample of an epoch
   rate_load           in  1     from the tree, with a strobe that loads the words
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

   =================== ====== ===== ====================================================
   Signal              Dir    Width Meaning
   =================== ====== ===== ====================================================
   epoch_strobe        in     1     starts a pass
   dump_slot           in     5     slot of the dumps to read
   lock_threshold      in     32    LOCK_THRESHOLD register
   disc_*              out/in       read requests and data, see 12.4
   meas_write          out    1     one discriminator value
   meas_index          out    5     2c code, 2c + 1 carrier
   meas_value          out    32    fp32 (qc or qf)
   meas_done           out    1     one cycle, all 2C values of this pass written
   lock_count          out    4C    lock counter per channel, [4c+3:4c]
   lock_flags          out    C     locked flag per channel
   =================== ====== ===== ====================================================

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
   rate_load           out 1     with a strobe that loads the pending words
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
``lock_flags``, and ``rate_load``. It drives the broadcast bus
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

13. Memories
============

13.1 Banks
----------

The block holds CHANNELS + 5 single-port SRAMs. At the set value of 5
channels these are 5 history banks, 4 covariance banks and the table bank, 10
in all. Every bank is the PDK's RM_IHPSG13_1P_256x32_c2_bm_bist, 256 words of
32 bits, with an outline of 416.64 x 118.78 um (0.0495 mm2). All of its signal
pins lie on one long edge on Metal2, which is the south edge in orientation
R0. The macro obstructs Metal1 to Metal4 over its whole area, and its supply
pins (VDD!, VDDARRAY! and VSS!) are vertical Metal4 stripes across it. The
banks at 5 channels are listed below.

.. table:: Banks at 5 channels

   ============ ========== ================= ==========================================
   Bank         Count      Words used        Contents
   ============ ========== ================= ==========================================
   history      5          240               24 dumps of 10 words (section 4.5), with
                                             words 240 to 255 left to software
   covariance   4          34 each,          upper triangle of P, 136 entries
                           addresses 0 to 33 (section 6.3)
   table        1          up to 0xB4        state, constants, noise, setup and
                                             replica words (section 6.4)
   ============ ========== ================= ==========================================

At 14 channels, the top of the range, a covariance bank holds at most 237
entries, so the same bank serves every value of CHANNELS.

13.2 Wrapper and port rules
---------------------------

Every bank is instantiated through ``vtd_sram`` and never directly. The
wrapper ties the BIST inputs inactive, the bit mask to all ones and A_DLY to 1.
It drives A_REN as the inverse of the write enable and forces the memory
enable off while ``scan_en`` is high, so scan shift never reads or writes an
array.

The logic around each bank follows the rules below.

* Only the bank's own port (a history bank port, a lane or the table
  controller) drives its pins, from registers beside the pin edge.
* Those registers have no asynchronous reset. The memory enable register is
  cleared by the synchronized core reset on a clock edge (section 2).
* Read data goes straight into a register beside the pin edge, with no logic
  before it.
* Every address and data pin gets a hold delay at the pin edge (section 15.3).

13.3 Accesses per epoch
-----------------------

The counts below are for one filter run at 5 channels (n = 16, T = 136
stored entries) with no skipped update. Software accesses through the memory
window come on top.

.. table:: Bank accesses per epoch at 5 channels

   ===================== =========== =========== ==========================================
   Bank                  Reads       Writes      Made up of
   ===================== =========== =========== ==========================================
   history, each         6           10          discriminator reads of one dump, dump
                                                 writes
   covariance, all four  1,512       1,496       predict T and T, first gather n reads,
                                                 10 sweeps of T reads and T writes
   covariance, each      378         374         one quarter of the above
   table                 about 260   about 180   state update 160 and 160, measurement
                                                 terms, predict and loop closure
   ===================== =========== =========== ==========================================

During a sweep each covariance bank is read or written in every cycle. The
table bank sees 2n state accesses per update, 32 at 5 channels, against a
sweep of 68 cycles. That ratio is highest at 5 channels (86 against 473 at
14), so the state traffic fits beside the sweep at every size.

13.4 Timing views
-----------------

The PDK gives the macro at three corners, slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m55C. The block's fast corner is fast_1p32V_m40C for the standard
cells, and the SRAMs are timed there with the m55C view because the PDK has no
view at -40 C. Every SRAM figure at the fast corner therefore rests on a view
at another temperature, and the documents and run records mark it as an
estimate. The main figures of the views, at the least input slew and output
load, are given below.

.. table:: SRAM timing figures

   ============================== =============== ============= ===============
   Figure                         slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
   ============================== =============== ============= ===============
   clock to read data             5.13 ns         3.05 ns       1.88 ns
   address hold                   0.85 ns         0.52 ns       0.34 ns
   data hold                      0.91 ns         0.55 ns       0.36 ns
   A_MEN and A_WEN setup          0.32 ns         0.20 ns       0.14 ns
   address and data setup         below 0         below 0       below 0
   minimum clock pulse            0.40 ns         0.21 ns       0.12 ns
   ============================== =============== ============= ===============

14. Epoch Schedule and Throughput
=================================

14.1 Epoch
----------

An epoch is EPOCH_LEN core cycles, 31,000 cycles (200 us) after reset. The
filter run of section 6.5 starts at the strobe, and its steps take the share
of the epoch given below at 5 channels. Cycles count from the edge at which
the root registers capture the first sample of the epoch. The figures marked
measured come from the bench's workload run at 5 channels, and the others are
counted.

.. table:: Epoch at 5 channels

   ============================= ================ ======================================
   Step                          Cycles           Notes
   ============================= ================ ======================================
   dump writes                   8 to 21          channel c writes word w in cycle
                                                  8 + c + w (section 4.5)
   discriminator                 22 to about 220  about 40 cycles a channel, beside the
                                                  predict
   predict                       1 to 448         filter engine's unit test (section
                                                  14.2)
   scalar updates                to 1,488         measured, last covariance write
   loop closure and beats        first beat 1,890 measured
   memory window served          to 31,000        covariance and table banks, once the
                                                  run has ended
   rate load, ``turn_valid``     next strobe + 4  Interface Specification, section 4
   ============================= ================ ======================================

The first update's S and reciprocal wait for the discriminator's last value.
In the workload run that value arrives during the predict, and the first
update's S and reciprocal are done before the predict ends. A discriminator
pass that ended after the predict would lengthen the measured figure by the
difference.

A memory-window access to the covariance or table banks that arrives during a
run waits, with the APB transfer held, until the loop closure and the beats
have ended. In the bench's meeting run such an access completes 1,982 cycles
after the strobe at 5 channels, and the run leaves about 29,000 cycles of
every epoch in which software reaches those banks without waiting.

14.2 Filter budget
------------------

The run is broken down below by the step that holds the sequencer in each
cycle, as counted by the filter engine's unit test, whose testbench follows
the sequencer's steps. The counts cover the run from its first to its last
step, 3 cycles fewer than the measured figure, which counts from the strobe
to the last covariance write. At 5 channels the unit test gives 1,490 cycles
against 1,488 in the bench's workload run, because it sends its discriminator
values about 400 cycles after the strobe, and its first update waits 21
cycles for S and the reciprocal after the predict.

.. table:: Filter run by step

   =========================================== ========== ===========
   Step                                        5 channels 12 channels
   =========================================== ========== ===========
   predict, band loads                         28         59
   predict, cycles with an operation issued    182        810
   predict, waits in the dependence chain      138        244
   predict, band stores and the read-back      100        420
   first gather                                21         42
   wait for S and the reciprocal               21         1
   gain                                        119        551
   wait for the state update                   10         0
   sweep                                       716        8,544
   drain of the last write                     70         168
   column copy or add                          76         348
   other waits                                 6          48
   total                                       1,487      11,235
   strobe to last write, unit test             1,490      11,238
   =========================================== ========== ===========

At 5 channels (n = 16, T = 136) the sweep takes 4 or 8 cycles for the next
column's S entries, 68 for the rest and 7 for its last write. The drain, the
column add when the next measurement is a carrier (16 cycles), and the gain
(9 issues, the two leading K words and then 8 pairs, and 4 cycles until the
next sweep reads) follow on the lanes. An update therefore holds the lanes for
94 cycles when the next measurement is a code measurement and 110 when it is
a carrier measurement, and the updates are bound by the lanes. The scalar
chain from one W to the next is about as long. The next measurement's program
starts once y of the current one is formed (21 or 32 cycles after W), forms z
and S and makes the skip test (21 cycles for a code measurement, 38 cycles
after the column has landed for a carrier), and runs the reciprocal (the seed and four dependent FMAs, 35
cycles) beside the state update stream (16 issues, one every other cycle).
The gain also waits for the stream's last K read. At 12 channels the sweep
(352 cycles) is much longer than that chain, and an update costs its sweep
and then the drain (7 cycles), the column add when the next measurement is a
carrier (29) and the gain (about 23).

The predict takes 448 cycles at 5 channels and 1,533 at 12. Every band but
the first is bound by the latency of its four-deep dependence chain (A1, A2,
C1, C2, about 10 cycles each), not by its operations. The last channel band,
with 4 columns, computes for 62 cycles, against 70 for the first band with
16. The band loads after the first take almost no cycles of their own,
because each runs beside the store of the band before.

A skipped update saves its gain, state update and sweep, but the update after
it then runs its preparation in series. It gathers its column from the banks
(ceil(n/2) to n cycles), forms z and S, makes the skip test and runs the
reciprocal on the scalar unit, and only then takes its column step and gain.
After an update that is not skipped, the same work runs beside the sweep. At
5 and 6 channels this chain is longer than the sweep that the skip saves, so a
run with skips is longer than the budget. At 5 channels a skipped code update
adds 44 or 45 cycles and a skipped carrier update at most 4, and the longest
run skips all five code updates, 1,712 cycles against 1,488 without skips
(23,667 when scaled to 12 channels). At 6 channels the longest run also skips
every code update, 2,299 cycles against 2,168. From 7 channels on the sweep
is the longer, and no skip pattern measured gave a run longer than the run
without skips. These counts come from the filter engine's unit test with the
discriminator values sent as early as in the workload run (``skip_cycles.py``
in the unit test's folder), which checks every pattern of skips at 5 and 6
channels and a sample at 7 to 14. The loop closure follows the last write,
and at 5 channels the first beat leaves 1,890 cycles after the strobe
(workload run).

FILTER_CYCLES stops at the last covariance write, so a run whose last updates
are skipped lasts longer than it reads. With every update skipped at 5
channels it reads 450 cycles, the predict's last write, while the run keeps
the filter busy for 1,571 cycles.

The bench prints ``FIGURE filter_cycles N``, counted from the strobe to the
last covariance write of the last update and the largest over the epochs
run, and ``FIGURE channels N``. FILTER_CYCLES holds the same count for the
last run. The goal is met when the figure scaled by (12 / CHANNELS)^3 is at
most 16,000.

14.3 Scaling with CHANNELS
--------------------------

The run length at every value of CHANNELS is given below. The figure at 5
channels comes from the bench's workload run, and the others from the filter
engine's unit test, built at each size, whose results match the model bit for
bit. At 5 channels the unit test gives 1,490 (section 14.2). The longest run
with skipped updates (section 14.2) is given beside the run without skips,
and sets the scaled figure at 5 and 6 channels. From 7 channels on, every
pattern measured was shorter than the run without skips.

.. table:: Filter cycles by CHANNELS

   ======== ==== ===== ============ ============ =============== ============ ========
   CHANNELS n    T     Run (cycles) With skips   Scaled (cycles) Source       Goal
   ======== ==== ===== ============ ============ =============== ============ ========
   5        16   136   1,488        1,712        23,667          workload run missed
   6        19   190   2,168        2,299        18,392          unit test    missed
   7        22   253   3,032        shorter      15,275          unit test    met
   8        25   325   4,130        shorter      13,939          unit test    met
   9        28   406   5,445        shorter      12,907          unit test    met
   10       31   496   7,068        shorter      12,214          unit test    met
   11       34   595   8,980        shorter      11,658          unit test    met
   12       37   703   11,238       shorter      11,238          unit test    met
   13       40   820   13,805       shorter      10,858          unit test    met
   14       43   946   16,804       shorter      10,582          unit test    met
   ======== ==== ===== ============ ============ =============== ============ ========

The scaled figure meets 16,000 from 7 to 14 channels and misses it at 6 and
5. The sweep grows with n^2, but each update's chain from its S entries to
its gain and each predict band's dependence chain (about 60 cycles) do not
shrink with n, and there are 2C updates and C bands. At 5 channels the 10
sweeps and the predict alone take 716 and 448 cycles, together more than the
1,157 cycles that the goal allows there.

The size rule of section 11 sets CHANNELS to 5. The goal is therefore a
listed miss, at 23,667 scaled cycles for the longest run (20,570 for a run
without skips) against 16,000, as the plan review foresaw for 5 channels
(Potteryl-VTD Design Review, R8).

14.4 Cycle model
----------------

A cycle model of the run, built from the rules of section 6.8 and of this
section (``tests/schedule/cycle_model.py``), gives the run length of a
schedule at every value of CHANNELS. It reproduces the unit test's counts at
5 to 14 channels within 0.2%, for the schedule of release 1.0 and for the
schedule built now, and it disagrees at 5 channels when the reciprocal's step
count is changed in its rules. The table below gives its figures for the
candidate schedules, with the discriminator values ready before the predict
ends, as in the workload run.

.. table:: Cycle model, run length by schedule

   ==================================================== ===== ===== ===== ====== ======
   Schedule                                             5     8     10    12     14
   ==================================================== ===== ===== ===== ====== ======
   release 1.0                                          1,575 4,129 7,068 11,237 16,800
   two reciprocal steps                                 1,529 4,129 7,068 11,237 16,800
   two steps in the stream's free cycles (built)        1,481 4,129 7,068 11,237 16,800
   S from the previous W (look-ahead)                   1,481 4,129 7,068 11,237 16,800
   gain at the sweep's last issue                       1,575 4,017 6,926 11,065 16,598
   paired K register files                              1,571 3,949 6,840 10,961 16,476
   predict bands interleaved                            1,485 3,979 6,878 11,007 16,530
   predict band stores hidden                           1,493 3,938 6,782 10,838 16,270
   next column formed from K                            1,473 4,156 7,132 11,350 16,974
   built, with interleaved bands and hidden stores      1,309 3,788 6,592 10,608 16,000
   every candidate but the column from K                1,206 3,616 6,374 10,344 15,690
   every candidate                                      1,193 3,635 6,428 10,445 15,850
   lane issue cycles alone                              993   3,331 6,041 9,959  15,257
   ==================================================== ===== ===== ===== ====== ======

No candidate reaches the 1,157 cycles that the goal allows at 5 channels,
and the schedule with every candidate stops 36 cycles above it. With the
reciprocal shortened the updates are bound by the lanes, so what remains is
each update's drain, column add and gain (22 to 38 cycles beside a 72-cycle
sweep) and the predict, whose bands are bound by their dependence chains.
The lanes' own issue cycles (993) lie below the goal, so only a schedule that
also overlaps the predict with the first updates' sweeps and hides every
remaining latency could meet it with two lanes.

15. Timing Plan
===============

15.1 Corners and modes
----------------------

Timing is signed off in the func and shift modes at slow_1p08V_125C with
maximum RC and at fast_1p32V_m40C with minimum RC, with a 5% derate, early and
late, on cells and nets. The SRAMs use the views of section 13.4. Setup
uncertainty is 0.2 ns and hold uncertainty 50 ps on both clocks in both modes.

15.2 Stage budget
-----------------

A register-to-register stage at the slow corner has the logic and wire time
derived below. The scan flop figures are 0.43 ns clock to output and 0.36 ns
setup. The clock derate is 5% of the clock path that the launching and the
capturing register do not share, applied late to one and early to the other.
That part is about 0.5 ns of tree for neighbouring registers and about 2 ns
for a hop across the die.

.. table:: Stage budget at the slow corner

   ================================ ============ ==============
   Term                             Local        Across the die
   ================================ ============ ==============
   clock period                     6.45 ns      6.45 ns
   setup uncertainty                -0.20 ns     -0.20 ns
   clock derate, separate branches  -0.05 ns     -0.20 ns
   clock to output                  -0.43 ns     -0.43 ns
   setup                            -0.36 ns     -0.36 ns
   left for logic and wire          5.41 ns      5.26 ns
   after the 5% data derate (/1.05) 5.15 ns      5.00 ns
   ================================ ============ ==============

Every stage is cut to 5.15 ns of logic, and every hop that crosses the die to
5.0 ns. The four FMA stages of a lane have about 20.6 ns together. The last of
them, into the write-back register, keeps 1.5 ns for the ECO of section 19, so
its own logic is cut to 3.65 ns.

The budget is not met yet. The placement run at 5 channels has a worst
negative slack of -1.03 ns at the slow corner before the repair that follows
placement. The longest stages are being cut in the RTL to bring that figure
to -0.32 ns or better.

15.3 Paths that set the architecture
------------------------------------

The paths below decide the structure of the block. Each is met by the plan
given beside it.

.. table:: Architecture paths

   =============================== ============================= ====================================
   Path                            Figure                        Plan
   =============================== ============================= ====================================
   SRAM read data                  5.13 ns clock to data, about  register beside the pin edge, no
                                   0.45 ns left for the wire     logic before it
   SRAM address and data hold      up to 0.91 ns at slow, 0.36   about one sg13g2_dlygate4sd3_1 per
                                   ns at fast                    pin (0.66 ns slow, 0.29 ns fast),
                                                                 some 400 cells for the 10 banks
   covariance read-modify-write    6 cycles, 4 FMA stages        lane at its banks' pin edge
                                                                 (section 6.8)
   NCO phase accumulators          32-bit add in one cycle       prefix adder, rate register in the
                                                                 channel
   sample bus to 50 correlators    up to about 2 mm              root registers at the pins, three
                                                                 register stages
   rate word broadcast             crosses the die               register stage in each tile row,
                                                                 loaded at the strobe
   turnaround and measurement      2.5 to 2.8 ns inside          output registers and skid buffer
   outputs                                                       beside the pins, registered link
                                                                 from the FIFO
   APB to core                     asynchronous                  handshake of section 10, crossings
                                                                 bounded at 6.45 ns
   synchronized reset release      every core register           buffer tree from the synchronizer,
                                                                 recovery timed in one cycle
   =============================== ============================= ====================================

The delay cells are added by the hold repair after the clock tree, so they
are not part of the synthesized cell area of section 16.1. The 400 cells take
about 0.007 mm2. The address and data pins have negative setup, so the delay
costs no setup time.

15.4 Ports
----------

Port budgets count from the mean clock arrival at the block's registers. In
the functional mode the scan ports also carry budgets, which the project
chooses. The ports of the ``clk`` chains take the 3.2 ns of the measurement
stream, and those of chain 15, the ``pclk`` chain, take the 11 ns of the APB.
The time left inside the block, after the budget, the uncertainty, the
register figures and the data derate, is given below for the functional mode.

.. table:: Time inside the block at the ports

   ============================== ========== ============= ===============================
   Port                           Budget     Inside        Register
   ============================== ========== ============= ===============================
   ``sample_*`` in                2.6 ns     3.13 ns       sample root, beside the pins
   ``turn_*`` out                 2.9 ns     2.78 ns       output register, beside the
                                                           pins
   ``meas_*`` out, 20 fF          3.2 ns     2.50 ns       output register, beside the
                                                           pins
   ``meas_ready`` in              3.2 ns     2.56 ns       pin register of the skid
                                                           buffer
   ``apb_*`` in                   11 ns      12.8 ns       APB slave
   ``apb_*`` out                  11 ns      12.7 ns       APB slave
   ``scan_in[14:0]`` in           3.2 ns     2.56 ns       first flop of a ``clk`` chain
   ``scan_out[14:0]`` out         3.2 ns     2.50 ns       last flop of a ``clk`` chain
   ``scan_in[15]`` in             11 ns      12.8 ns       first flop of the ``pclk`` chain
   ``scan_out[15]`` out           11 ns      12.7 ns       last flop of the ``pclk`` chain
   ============================== ========== ============= ===============================

In the shift mode, ``scan_in`` and ``scan_out`` have 10 ns against the 40 ns
clock, and every other input and output also has 10 ns. In both modes the
APB ports and chain 15 are timed on ``pclk``, and the other ports with a
budget on ``clk``.

15.5 Crossings and exceptions
-----------------------------

The two clocks are asynchronous. Every path between them, and every path
from the ``rst_n`` and ``presetn`` ports, is bounded by
``set_max_delay -ignore_clock_latency`` of 6.45 ns with
``set_false_path -hold``. No clock group and no full false path is used, so
every crossing keeps a bound. The payload of an APB access changes only when
a request is issued and then holds until the next one (section 10). The
request reaches the core through two synchronizer stages, so the 6.45 ns
bound keeps the payload settled before the core copies it.

No multicycle path is planned. One added later inside a clock needs a proof
or a bench assertion that covers it. The modes are set by case analysis on
``test_mode`` and ``scan_en``. Every exception in the constraints carries its
reason beside it.

15.6 Fill capacitance
---------------------

Fill is drawn in the GDS alone, on the fill datatype of Metal1 to Metal5,
TopMetal1, Activ and GatPoly. On Metal1 to Metal5 it keeps at least 0.42 um
from other metal (MFil.c), and on TopMetal1 3.0 um (TM1Fil.c). The pieces are
1.0 to 5.0 um wide with 0.42 um between them. The sign-off extraction reads
the routed database, which holds no fill, so the sign-off slack leaves the
fill's capacitance out. Timing with fill is judged in two ways: by an upper
bound on the capacitance that fill can add, and by a second extraction of the
block with its fill.

**Bound.** The extraction rules give, for a wire of minimum width and per
side, a coupling capacitance c(d) and a fringe capacitance f(d) per unit
length at an edge spacing d, in one table for each set of plates below and
above the wire. Fill is taken as grounded, which bounds a floating piece from
above. A wire with fill at the spacing s on both sides and fill plates
directly below and above it has at most 2 (c(s) + f(s)), the largest value of
any table of its layer. Without fill the same wire has at least 2 f(d), the
smallest value of any table at any d of s or more. The difference is the
bound for every micrometre of routed wire. On Metal1 the tables have no entry
at 0.42 um, so the entry at 0.36 um is used.

Density gives no smaller plate for one net. A piece of up to 5.0 um covers a
0.2 um wire whole, so the layers above and below are taken at full cover. The
kit's density limits of 25% to 75% in any 800 um window (MFil.h, MFil.k) hold
only for the average over many nets. Clock wires of the non-default rule have
minimum width and double spacing, so the same bound serves them.

The bound for each routed layer at s = 0.42 um is given below, from the
sign-off's extraction rules at nominal RC. The slow corner scales it by 1.12
and the fast corner by 0.88, as it does every capacitance of the rules.

.. table:: Fill capacitance bound per routed layer

   ======== ============= ============== ============= =========================
   Layer    Without fill  With fill      Bound         Tables
            (fF/um)       (fF/um)        (fF/um)       (with / without)
   ======== ============= ============== ============= =========================
   Metal1   0.0857        0.1734         0.0877        under Metal2 /
                                                       over substrate at 1.8 um
   Metal2   0.0815        0.1904         0.1089        Metal1 to Metal3 /
                                                       over substrate at 2.52 um
   Metal3   0.0777        0.1893         0.1116        Metal2 to Metal4 /
                                                       under TopMetal2 at 2.52 um
   Metal4   0.0755        0.1918         0.1164        Metal3 to Metal5 /
                                                       over substrate at 2.52 um
   Metal5   0.0744        0.1775         0.1032        Metal4 to TopMetal1 /
                                                       over substrate at 2.52 um
   ======== ============= ============== ============= =========================

Each net takes the sum over its layers of its routed length times the bound.
The amount is added to the net's ground capacitances in the sign-off
parasitics in proportion to each node's share, so that the wire's resistance
sees it as it sees the extracted capacitance. Both modes are then timed at
both corners with the sign-off's derates. Setup is timed with the fill
capacitance on every net. Hold is timed with it on every net and with it on
the clock nets alone, since capacitance on the capture clock alone reduces
hold slack, and the worse of the two counts. The same session with the
unchanged parasitics must give the sign-off slack.

**Extraction with fill.** The bound assumes fill beside and over every
micrometre of every wire. Where it leaves a slack below zero, the filled GDS
decides. Its metal fill is added to the routed database as the wires of one
grounded net, and the block is extracted again with the sign-off's rules,
which count that fill as a grounded neighbour. Without the fill the same
extraction gives the sign-off parasitics unchanged. GatPoly and Activ fill
have no layer in the rules and are left out. Hold with fill on the clock nets
alone takes the clock nets from this extraction and every other net from the
sign-off parasitics.

16. Floorplan
=============

16.1 Outline
------------

The outline follows from the utilization rule. Standard cells take 62% of the
core area left after the SRAMs and their halos, and the core is a rectangle of
1.6:1. The cell area is that of the synthesized netlist with every flop
counted at the size of the scan flop that replaces it. The layout flow derives
the outline from the netlist in each run, and the outline is frozen at RTL
freeze. The derivation for the netlist at 5 channels, as the placement run
computed it, is given below.

.. table:: Outline at 5 channels

   ================================================ ==========================
   Item                                             Figure
   ================================================ ==========================
   standard cells, flops at scan size               1.864 mm2
   SRAM with a 20 um halo, 456.64 x 158.78 um       0.0725 mm2
   10 SRAMs with halos                              0.725 mm2
   area for the cells at 62%                        3.006 mm2
   core area                                        3.732 mm2
   core at 1.6:1, on the site and row grid          2,443.68 x 1,527.12 um
   utilization of the area left by the SRAMs        62.0%
   core margin, on the site and row grid            10.08 um and 11.34 um
   die                                              2,463.84 x 1,549.80 um,
                                                    3.818 mm2
   die aspect ratio                                 1.590
   ================================================ ==========================

That derivation is the one of an earlier netlist. The outline frozen at RTL
freeze (commit f3fcd9a), which the layout scripts set and the locked limits
hold as a goal, is a die of 2,472.48 x 1,557.36 um (3.851 mm2, aspect ratio
1.588) with a core of 2,452.32 x 1,534.68 um.

The die stays under the 7 mm2 ceiling, SRAMs included, with its aspect ratio
between 1.55 and 1.65. At 7 mm2 the same rules hold 3.82 mm2 of cells, so the
cell area could double before the ceiling binds. The outline never grows
after RTL freeze.

Placed, the core is at 65.1% utilization, which is 63.4% of the rows left by
the SRAMs and their halos. After placement the design holds 109,122
instances.

16.2 Regions
------------

The layout follows the data flow from the south pins north. The channels fill
a grid of four columns of tiles with ceil(CHANNELS/4) rows, two at 5
channels, and the filter band fills the north part of the core. The regions at
5 channels are given below.

.. table:: Regions at 5 channels

   ================ ====================== =============================================
   Region           Size                   Contents
   ================ ====================== =============================================
   channel tile (5) 610.9 x 374.2 um       one channel, its history bank and port, its
                                           share of the sample tree and read chain
   open tile (3)    610.9 x 374.2 um       no bank, filter logic placed down from the
                                           band, broadcast and read chain wiring
   filter band      2,443.7 x 778.7 um     four covariance banks, table bank, filter
                                           engine, discriminator, loop closure, control
   ================ ====================== =============================================

Tile width is a quarter of the core width. Tile height holds the largest
channel (0.096 mm2 of cells) at 62% beside its bank and halo, rounded up to 99
rows, and the filter band takes the rest of the core. Tile row 0 lies on the
south edge. Channel c sits in row floor(c/4), and its column counts from the
west in even rows and from the east in odd rows, so that the read chain passes
the banks in channel order.

At 5 channels, channels 0 to 3 fill row 0 from the west, and channel 4 takes
the north-east tile, the east end of row 1. The other three tiles of row 1
are open. Apart from the FMA lanes (section 16.4), placement is not held to
regions, and the placer spreads the filter band's logic down into the open
tiles.

16.3 Channel tiles
------------------

Each tile's history bank stands at the top of the tile, at its west side, in
R0, so that its pins face south into its own correlators. The strip of about
154 um beside each bank holds no macro but holds standard cells like the rest
of the tile. The strips of one column line up, so vertical wiring on Metal2 to
Metal4 passes every tile row there, while Metal5 alone crosses the banks.

The south tile row carries the sample root registers, the turnaround output
registers, the measurement skid buffer and the measurement output registers
along the south pins. These are a few hundred cells, so that row stays at the
others' utilization.

16.4 Filter band
----------------

The four covariance banks and the table bank stand in one row along the north
edge of the core, in R0 with their pins facing south, in the order C0, C1,
C2, C3, table from the west. The four covariance banks are packed from the
west edge of the core and the table from the east edge, with the halos of
neighbouring banks touching. That leaves one gap in the row, between C3 and
the table and under the north pins, which holds the root of the core clock
tree and the APB slave. The band is 778.7 um deep. The positions at 5
channels, measured from the west edge of the die, are given below.

.. table:: Filter row at 5 channels

   ========== ====================== =========================================
   Bank       x (um)                 Beside its pin edge
   ========== ====================== =========================================
   C0         10.08 to 426.72        FMA lane 0
   C1         466.56 to 883.20       FMA lane 0
   C2         923.04 to 1,339.68     FMA lane 1
   C3         1,379.52 to 1,796.16   FMA lane 1
   gap        1,796.16 to 2,045.76   APB slave, clock root, reset
                                     synchronizers
   table      2,045.76 to 2,462.40   table controller
   ========== ====================== =========================================

Both lanes' bank pairs stand side by side, because most of the lanes' wiring
runs to logic that both lanes share. Each lane takes 5,701 source bits from
outside itself into its operand registers: the four 16-entry register files
(512 bits each) through their read multiplexers, the scalar unit's model
constants (320 bits), and the covariance controller's indices and store data.
It returns 449 bits: the 32-bit write-back bus and its index and valid bits
into every register file, the PH' columns and the memory-window read data.
The shared logic is large. The figures below were read from the placed
layout of release 1.1 and of this revision with ``scripts/lane_nets.py``,
which counts a gate under the unit whose registers it alone feeds.

.. table:: Shared logic of the filter band at 5 channels

   ================================ ======= ========== ================ ================
   Unit                             Cells   Area (um2) Centroid, 1.1    Centroid, 1.2
                                                       (x, y um)        (x, y um)
   ================================ ======= ========== ================ ================
   FMA lane 0 with its feeding      9,401   250,483    706, 1,138       423, 1,218
   gates
   FMA lane 1 with its feeding      9,550   251,261    1,056, 1,156     1,349, 1,220
   gates
   register files P, NA, NB, K      10,910  207,093    212 to 624,      105 to 671,
                                                       552 to 916       766 to 929
   read multiplexers of both lanes  3,414   32,329     337 to 351,      337 to 356,
                                                       700 to 703       917 to 924
   covariance controller            4,549   71,832     308, 1,150       1,180, 1,039
   predict unit                     3,391   41,428     166, 891         1,040, 974
   sequencer                        707     14,341     1,162, 941       1,420, 932
   scalar unit                      16,248  267,198    728, 358         697, 534
   ================================ ======= ========== ================ ================

Cells and areas are those of this revision. In release 1.1 lane 1's banks
stood east of the gap, about 1,000 um east of the register files, and the
placer spread that lane over the band (centroid 527 um from its edge). With both pairs side by side the register files
and both lanes' read multiplexers lie under lane 0, and the covariance
controller, the predict unit and the sequencer under lane 1. The scalar unit
stays in the open tiles of row 1.

**Lane placement.** The covariance read-modify-write closes in 6 cycles
(section 6.8), so each lane belongs under the pin edge of its two banks. The
pin edge of a lane is the lower edge of its banks (y = 1,425.06 um), from the
west edge of its first bank to the east edge of its second, 873.12 um. The
first row below the halos tops out 22.68 um under it.

Global placement holds each lane in four regions: one of 180.0 x 60.5 um for
the 51 write-back registers around the ECO reserve, one of 30.2 um depth
under each bank for the 43 cells on its pins, and one for the rest of the
lane, 873.1 um wide and deep enough for the lane's cells at a density of
0.68 (219.3 um). The regions are lifted before repair, because the placer
keeps every other cell out of them. At a density of 0.60 the lanes took so
much of the band that the south tile row reached 72.5% after the clock tree,
over the 72% limit of section 16.2. The shared logic is placed freely: a
region of its own, 700 um wide under the lanes' meeting point at 0.62,
overflowed 3,031 gcell edges in global routing because the read
multiplexers then sat in one dense block.

**Channels at the pin edges.** Each bank has 186 signal pins on Metal2 along
its south edge, of which 76 carry nets (44 inputs and 32 read data outputs);
the BIST and bit-mask pins are tied. The 416.64 um edge crosses 868 Metal2
tracks, so every pin leaves downward on its own track. The halo and the
pin-edge strip below it are 50 um deep, which gives 167 horizontal tracks on
Metal3 and Metal5 at the global router's capacity, about two for each net of
the bank.

**Crossings.** Every register group that crosses into or out of a lane was
timed on the routed layout at the slow corner (``make crossings``). The
worst of each kind is given below. Distance is between the two groups'
centroids, and time is the logic and wire time from the launching register's
output to the capturing register's data pin, against the stage budget of
section 15.2 (5.15 ns, or 5.0 ns across the die).

.. table:: Crossings of the lanes at the slow corner

   ======================================= ========= ============ ===========
   Crossing                                Distance  Logic and    Slack, flow
                                           (um)      wire (ns)    (ns)
   ======================================= ========= ============ ===========
   controller indices to lane 1 operands   221       4.708        +0.688
   controller indices to lane 0 operands   492       4.622        +0.760
   lane 0 write index to register files    716       4.581        +0.830
   lane 1 write index to register files    906       4.266        +1.125
   lane 0 write-back bus to register files 1,003     4.192        +1.128
   lane 1 write-back bus to register files 1,274     4.125        +1.267
   register files to lane 1 operands       1,189     2.656        +2.601
   register files to lane 0 operands       628       2.361        +2.903
   scalar model constants to lane 0        978       2.014        +3.217
   ======================================= ========= ============ ===========

The index registers of the covariance controller select a word out of 512
bits in each register file, so their paths carry the read multiplexer's
depth and bind, while the data from the files is short in logic. The paths
from one controller register into both lanes (``u_cov.index_k``,
``index_p``) missed setup by up to 0.128 ns in the layouts of release 1.0
with lane regions and now pass with at least 0.409 ns in sign-off, so no
register is duplicated per lane.

The floorplan check measures every lane on the placed and on the final
layout against the limits below. Distances are taken from the pin edge, and a
point beside the edge's ends counts its distance to the nearer end. The
check counts a lane's cells as above, without repeaters and without gates
that lead nowhere back into the lane. The read-modify-write loop is every net
on a signal pin of the lane's banks, every net that the read data registers
and the write-back registers drive, and the nets behind them through
repeaters. Each is measured over its driver and the pins that lead only into
the lane or its banks.

.. table:: Lane limits at 5 channels

   ============================ ========== ================================================
   Measure                      Limit      Derivation
   ============================ ========== ================================================
   centroid of the lane's cells 180 um     cells spread evenly over a region at 0.60
                                           lie on average 22.7 + 249.5 / 2 = 147 um from
                                           the edge, and an eighth of the region's depth
                                           is left for legalization
   farthest corner of the       310 um     that region's floor, 22.7 + 249.5 = 272.2 um,
   lane's bounding box                     and 10 rows for legalization
   farthest write-back          110 um     the write-back region's floor,
   register                                22.7 + 60.5 = 83.2 um, and 7 rows
   longest read-modify-write    1,180 um   half the perimeter of the lane's footprint,
   net (half-perimeter)                    873.1 + 310 um, so that no loop net leaves it
   free area of the ECO         1,500 um2  section 19, in a partial blockage within 50 um
   reserve                                 of the write-back registers' centroid
   ============================ ========== ================================================

The limits were set for lane regions at a density of 0.60. The regions at
0.68 are 219.3 um deep, so the lanes lie inside them with room.

A loop net that joins one bit of both banks spans at least the bank pitch of
456.48 um. The read data registers sit at their pins along the whole edge,
while the addend select lies at the FMA core, so the longest loop nets run
from a bank's outer end to the core. The reserve under each lane covers
3,439 um2 of rows and is left empty by placement, repair and routing, twice
the 1,500 um2 of section 19 and four times the 850 um2 that the change needs.

16.5 Pins
---------

The three wide interfaces sit on the south edge in the order of the RF
interface block's interface list (Potteryl-VTD Integration Notes). They form
one row centred on the edge, at a pitch of 4.8 um with 24 um between
interfaces. APB, scan, clock and reset pins sit on the north edge in one row
over the gap in the filter row, in the order of the Integration Notes with
``clk`` first, and the row runs east from ``clk``. The ``clk`` pin sits as
near the middle of the north edge as the gap in the filter row allows, with
the row kept clear of the halos on both sides. The north pitch is 1.92 um,
cut to whole 0.48 um tracks where the row would not fit in the gap. Pins are
on Metal4.

At 5 channels the gap leaves 209.6 um between the halos for 119 pins, so the
north pitch is cut to 1.44 um. The middle of the edge lies over C2, so
``clk`` stands first in the row at the west end of the gap, 580 um east of
the middle. The groups are given below, with positions
measured along the die from its west edge.

.. table:: Pin groups at 5 channels

   ====== =========================== ===== ======= =====================
   Edge   Group                       Pins  Pitch   Position
   ====== =========================== ===== ======= =====================
   south  samples                     17    4.8 um  778.6 to 855.4 um
   south  turnaround                  65    4.8 um  884.2 to 1,191.4 um
   south  measurement stream          98    4.8 um  1,220.2 to 1,685.3 um
   north  ``clk`` and the rest        119   1.44 um 1,816.3 to 1,986.2 um
   ====== =========================== ===== ======= =====================

If the outline changes, the south row stays centred and ``clk`` keeps to the
rule above. The pin script places every group by query.

16.6 Halos and blockages
------------------------

Every SRAM keeps a placement halo of 20 um on each side. A gap of less than
30 um between two halos, or between a halo and the core edge, gets a hard
placement blockage, and rows shorter than 30 um beside a macro are cut,
because cells there would crowd the pin edges. No bank is rotated, so its
Metal2 pins are reached in their preferred direction. The ECO area of section
19 is kept by a partial blockage of 60 x 60 um at 50% density under the point
where the pin edges of each lane's two banks meet, at 446.6 um and 1,359.6 um
from the west edge of the die at 5 channels. The write-back registers of each
lane stand around its reserve (section 16.4).

16.7 Wiring
-----------

The read chain leaves the scheduler in the filter band and runs down the
strips of column 0 to the south row. It runs along each tile row just under
the bank pin edges and climbs from row to row through the strips at the row
ends, so it visits the ports in channel order. Its tail returns to the filter
band from the north row. At 5 channels it passes channels 0 to 3 along row 0,
climbs at the east end to channel 4 and returns north from there. The request
chain and the return chain run side by side, about 85 wires, with a register
stage in every bank port.

The sample tree rises from the root registers at the south pins. Its first
stage sits at the foot of each tile column, its second in each tile row of
that column and its third in each channel. The broadcast bus runs down the
strips with a register stage in each tile row. The turnaround word and the
measurement link come down the strips of columns 1 and 2 to the south pins.

16.8 Power grid
---------------

The grid uses Metal1 rails along every row, Metal5 straps and TopMetal1
straps. The TopMetal1 straps are vertical, 2.2 um wide at a pitch of 75.6 um
(20 rows), across the whole core and over the SRAMs, and they are the block's
supply pins. Each rail joins every TopMetal1 strap it crosses through a via
stack. Over every SRAM, horizontal Metal5 straps 1.8 um wide at a pitch of
10 um cross the macro's Metal4 supply stripes and join the TopMetal1 straps
above them. They reach VDD! in the lower 38 um of the macro and VDDARRAY! in
the part above 45.5 um, and VSS! over its whole height. VDD! and VDDARRAY!
both join VDD. TopMetal2 stays empty, and signals use Metal1 to Metal5.

Static IR drop is held within 3% of the supply on each rail (36 mV at
1.20 V), at the workload's power and measured from the TopMetal1 straps. The
drop of the chip's own grid down to those straps comes on top and belongs to
the chip. The sign-off's IR check reads 0.09% (1.06 mV) on the block.

16.9 Current density
--------------------

Every segment and via of the supply grid and every routed net is held to the
DC current limits of the PDK, derated to the slow corner's 125 C. The check
is ``make check-em`` for the base revision (``eco-check-em`` and
``eco2-check-em`` for the others). It reads one revision's sign-off folder
after the sign-off run and fails on any item over its limit, and on any
missing or unreadable input.

The limits are the DCCURRENTDENSITY values of the technology LEF, read at
run time. A narrow wire may carry a fixed current instead, as the SG13G2
Process Specification, section 2.15, allows. Both hold for 0.01% failures in
11 years at 105 C (note A.v of the same document). The table below gives the
limits as read and after derating.

.. table:: Current limits

   ============== ================ ============================ ===========================
   Layer          PDK limit        Narrow wire (section 2.15)   Derated to 125 C
   ============== ================ ============================ ===========================
   Metal1         1 mA/um          0.36 mA up to 0.36 um        0.5 mA/um, 0.18 mA narrow
   Metal2 to 5    2 mA/um          0.6 mA up to 0.30 um         1.0 mA/um, 0.30 mA narrow
   TopMetal1      15 mA/um                                      7.5 mA/um
   Via1 to Via4   0.4 mA a cut                                  0.2 mA a cut
   TopVia1        1.4 mA a cut                                  0.7 mA a cut
   ============== ================ ============================ ===========================

The PDK gives no derating with temperature. The limits are scaled by Black's
equation at equal lifetime, J2 / J1 = exp(Ea / (n k) x (1 / T2 - 1 / T1)),
with the values below. The activation energy is the upper end of the range
reported for aluminium lines, which gives the larger derating.

.. table:: Derating settings

   ============================= ==========
   Setting                       Value
   ============================= ==========
   qualification temperature T1  105 C
   junction temperature T2       125 C
   activation energy Ea          0.9 eV
   current exponent n            2
   derating factor               0.500
   ============================= ==========

The grid's currents are the sign-off's own, from the current files of its
IR check. That check runs the workload's power at the typical corner
(1.20 V) and feeds each supply net at its TopMetal1 pins, so the straps
themselves carry almost no current in it. Its currents are scaled by 1.32 /
1.20 to the fast corner's supply. A segment takes the width of the narrowest
grid shape that holds it, and a via the cut count of the smallest via of its
layer within 3 um of either node. The solver also models each cell's own
supply pin, which the DEF does not hold. Those segments are held to a wire of
minimum width, which is the lowest limit that any shape of the layer can
have.

A routed net's current is derived from its load, its edge and its activity.
Each transition moves the charge Q = C x V through the driver's wire, where
C is the larger of the net's loads at the slow and fast corner (wire and
pins, from the extraction of the filled layout with the fill as one grounded
net, as for the timing with fill of section 20.4) and V is 1.32 V. The check
therefore runs after the revision's timing with fill and fails when those
parasitics are missing. The transition rate f is two per cycle of
the fastest clock on a clock net, gated or not, and the workload's activity
on every other net. Each transition is taken as a triangular pulse of width
T = slew / 0.6 (the library measures slew from 20% to 80%), with the fastest
edge of the fast corner at the driver. The currents then follow from the
formulas below.

.. table:: Net currents

   ========= ==============================
   Quantity  Formula
   ========= ==============================
   average   I = Q x f
   RMS       I = (2 Q / T) x sqrt(f T / 3)
   peak      I = 2 Q / T
   ========= ==============================

A net whose whole current passes the limit of its narrowest wire and of its
smallest via, wherever they lie, is not judged further. Every other net is
judged element by element on its routed tree. The tree is built from the
layout's wire pieces, split at each junction, via and crossing, with the pin
shapes of the placed cells and the block's ports as terminals, and rooted at
the driver pin. Each wire segment and via carries the share of the net's
capacitance that lies beyond its upstream end. A load pin takes its library
capacitance at the corner of the larger net load, an output port its
external load, and the rest of the extracted capacitance is spread over the
wires in proportion to their length times the area and edge capacitance of
their layer in the technology LEF. Every element is taken to see the
driver's pulse scaled by its share, so its currents are the net's currents
times that share, and it is held to the limit of its own width or cut
count. An element inside a routing loop takes all the capacitance below the
loop's top node, and a net whose tree cannot be built is judged at its whole
current; the check counts both. An item is the worst element of one layer
of one net. The average and the RMS current are judged against
the derated DC limit, the RMS current as a stand-in for a self-heating limit
that the PDK does not give. The peak current is printed with its ratio to the
same limit and not judged, since the PDK gives no peak limit. The check
prints the worst item of each layer, net class and quantity with its ratio
to the limit. A group of misses is open while signoff/pending lists its key
(em_grid_dc, em_clock_avg, em_clock_rms, em_signal_avg or em_signal_rms).

17. Clocking
============

17.1 Core clock
---------------

The ``clk`` pin sits as near the middle of the north edge as the gap in the
filter row allows (1,816.3 um from the west edge at 5 channels, section
16.5), and the root of the tree stands in the gap below it. The project's
clock script builds the tree from there, and its trunks into the tile rows
pass through the strips. Every stage of the tree, clock gates included,
drives at most 8 loads, which is the PDK's fanout limit on clock nets too. The
tree is built with a skew bound of 0.2 ns at the slow corner, then balanced on
global routes, because the tree builder's placement estimates read 0.17 ns
where the routed tree had 0.28 ns. From the root down, a branch that ends
more than half a stage late moves up a level, one that ends as early gets a
buffer ahead of it, and tree buffers are then sized, each change kept only if
its branch ends nearer the mean, in three rounds. The routed base layout of
release 1.6 (``make -k signoff`` in the working build at commit de3f017)
measures an insertion delay of 2.597 to 2.848 ns and a skew of 0.251 ns over
the 17,670 ``clk`` registers at the slow corner, the 117 spare flops of
section 19.3 among them, and 1.102 to 1.203 ns (0.101 ns) at the fast corner
(flow extraction, no derates), so the 0.2 ns target is missed at the slow
corner. The drivers split for current density after the balance (section
17.5) halve their loads without a matching change of delay, and the balance
does not run again after them. Registers behind the clock gates end from
2.597 to 2.848 ns, those on the free tree from 2.633 to 2.799 ns. The
sign-off's setup and hold pass with it.

The tree follows the rules below.

* A leaf drives at most 8 sinks. The leaves that serve the write-back
  registers of both lanes drive at most 6, so the ECO's flops can join them
  without a new buffer in the frozen tree (section 19).
* The SRAM clock pins (10 at 5 channels) are on the register tree, not on a
  tree of their own. Each bank's clock pin has a leaf of its own and must be
  clocked at least 0.05 ns ahead of every register that takes its read data,
  so that the 5.1 ns read path keeps its margin. Those registers are the ones
  whose data pin the bank's read data reaches through buffers alone, 32 for
  each bank. The tree script holds the lead over the earliest of them on
  placement estimates, aiming 0.03 ns above the limit. ``make check-clocks``
  measures it on the routed layout at both corners, without derates, as the
  earliest of those registers' clock arrivals less the bank's clock pin
  arrival, and fails below 0.05 ns. On the routed base layout of release
  1.5 the leads are 0.224 to 0.381 ns at the slow corner and 0.089 to 0.163
  ns at the fast corner (release 1.4: 0.128 to 0.433 ns and 0.062 to 0.186
  ns), where the SRAMs are timed with their -55 C view. Release 1.2, whose
  tree held the lead over the registers' mean, measured 0.043 ns for
  channel 3's bank at the fast corner.
* The port registers of section 15.4 sit on leaves whose latency lies within
  0.1 ns of the mean arrival at all registers, at both corners, because the
  port budgets count from that mean.
* Each clock gate (``vtd_clock_gate``) sits at the root of the registers it
  gates, such as a channel's correlators.

17.2 Filter engine clock gates
------------------------------

The filter engine works for under a tenth of an epoch, so most of its
registers sit behind the three gates given below, each instantiated in
``vtd_filter_engine``. Register counts are those of the synthesized netlist
at 5 channels.

.. table:: Clock gates of the filter engine

   ===================== ========================================= ========= ==============
   Gate                  Registers                                 Count     Enable
   ===================== ========================================= ========= ==============
   ``u_file_gate``       PH', K and next-column register files,    2,144     file enable
                         the three column words for S
   ``u_datapath_gate``   covariance controller and predict         708       run enable
   ``u_scalar_gate``     scalar unit, its FMA and the reciprocal   2,229     scalar enable
   ===================== ========================================= ========= ==============

The file enable is high in exactly the cycles in which a register file or a
column word loads, that is when either lane puts a word on its bus or the
sequencer copies the next column. The run enable is high while the core
reset is asserted, while STATUS.BUSY or CTRL.BROADCAST reads 1 or a memory
window request is pending, and for 16 cycles after the last of these. The
scalar enable also counts a discriminator value written to the engine as a
request. The 16 cycles are more than the longest pipeline behind a gate, so
every pipeline has emptied when the clock stops. The gated registers
therefore hold the values that a free clock would give them, and the
engine's ports behave cycle for cycle as on a free clock. The one exception
is the scalar unit's copy of the UPLINK register, which can lag a software
write while the gate is closed. It is taken again on the edge at which the
scalar unit starts a program, and only a program reads it.

The two FMA lanes (1,181 registers each) stay on the free clock. Behind a
gate of their own they lost up to 0.64 ns of routed setup slack at the slow
corner, on the paths from the bank read registers through the addend to the
alignment stage, which the placed design already holds with little margin.
The SRAMs, the sequencer (whose run-length counter counts every cycle), the
table controller and the engine's status and window registers also stay on
the free clock.

17.3 APB clock
--------------

The ``pclk`` pin sits two places east of ``clk`` in the north row, above the
APB slave. Its tree serves the APB domain alone, 121 registers at 5 channels,
under the same fanout rule.

17.4 Shift mode
---------------

In the shift mode both clocks run at 40 ns from their own pins over the same
trees. Every clock gate is open, because its test enable is ``test_mode`` or
``scan_en``.

17.5 Clock rule and current density
-----------------------------------

The tree is built and routed for the current density of section 16.9. The
RMS current through a clock driver's output grows with the square root of
its load times its strength, so the tree is built from ``sg13g2_buf_2``,
``sg13g2_buf_4`` and ``sg13g2_buf_8``, and a driver drives at most 3% of its
Liberty load limit (18, 36 and 72 fF). The table below gives the RMS current
of the three cells at those loads, from the fast corner's Liberty edge with
an input edge of 0.03 ns, as section 16.9 takes it.

.. table:: RMS current of the tree buffers at the fast corner

   ================= ======== ======== ======== ========
   Cell              18 fF    36 fF    72 fF    231 fF
   ================= ======== ======== ======== ========
   ``sg13g2_buf_2``  0.071 mA 0.111 mA 0.166 mA 0.306 mA
   ``sg13g2_buf_4``  0.084 mA 0.139 mA 0.219 mA 0.424 mA
   ``sg13g2_buf_8``  0.095 mA 0.167 mA 0.277 mA 0.577 mA
   ``sg13g2_buf_16`` 0.101 mA 0.187 mA 0.330 mA 0.754 mA
   ================= ======== ======== ======== ========

The worst net of release 1.4, ``clknet_2_0_0__000486_``, carried 0.880 mA
through the single-cut Via1 of its ``sg13g2_buf_16`` at 231 fF, against the
0.20 mA that one cut carries at the derated limit. Two cuts and a 0.40 um
wire carry 0.40 mA, which the same net would still pass 2.2 times. An
``sg13g2_buf_8`` at 72 fF carries 0.28 mA, within two cuts at a ratio of
0.69, but 1.39 times the limit of one cut, which only a load of about 48 fF
meets (0.21 mA). So every clock via takes two cuts where the rules allow,
and the load stays small enough that the routed current with fill keeps
below 0.40 mA.

The output pins of the three cells take two cuts in a line: each has a
Metal1 finger 0.26 um wide and at least 1.1 um long, against the 0.70 um
that two cuts with their end enclosures need (SG13G2 Layout Rules, section
5.19). A register's clock pin (0.625 x 0.60 um on ``sg13g2_sdfrbp_1``, 0.54
x 0.32 um on ``sg13g2_dfrbp_1``) has no room for a second cut beside its
neighbours' wires, and its via carries only that pin's charge.

Every clock net, from the root to the register leaves, takes the rule below,
and so does every signal net that could carry more than 0.30 mA at a toggle
in every cycle (section 16.9). A net routed 0.40 um wide has a spacing of
0.24 um to its neighbours by rule Mn.e and takes three tracks.

.. table:: Clock rule ``CLOCK_EM``

   ============== ========= =========== ====== =================
   Layer          Width     Spacing     Cuts   Carries (125 C)
   ============== ========= =========== ====== =================
   Metal2 to 5    0.40 um   0.42 um     --     0.40 mA
   Via1 to Via4   0.19 um   0.22 um     2      0.40 mA
   ============== ========= =========== ====== =================

The flow holds these in five steps.

1. The tree builder takes the three cells and the 3% load share, and the
   clock script gives a second driver to every tree buffer whose net still
   exceeds 0.25 mA on placement estimates: a copy of the buffer beside it,
   on the same input, takes half of the loads, split across the wider side
   of their spread. The branch keeps its depth, and the balance of section
   17.1 follows. A size or a move of the balance that would take a net past
   the bound is not kept. The routed load with fill came out up to 1.4
   times the placement estimate, so the bound leaves 10% under 0.40 mA.
2. Every clock net takes ``CLOCK_EM`` before global routing, and the router
   honours its width and spacing.
3. After detailed routing, each single-cut via of a clock net, and of a
   signal net that could carry more than 0.18 mA at a toggle in every
   cycle, takes the technology's two-cut via of the same layers, with the
   second cut on one of four sides and either enclosure style, where the
   router's rule check finds nothing new around it. A driver's pin entry
   with no room for a second cut moves to a part of the same pin that holds
   two cuts, joined to the old spot by a short Metal2 wire, and a wire
   within a micron of a driver that the router wrote at the layer's own
   width takes the rule's width again, both where the rule check allows.
4. A clock net that keeps a single cut at its driver, or a wire of the
   layer's own width there, is held to that element's limit (0.20 and 0.30
   mA) less a tenth, with its extracted current raised by a tenth for fill.
   A net over it gets a second driver as in step 1, and the two nets are
   routed again with every other clock net held, in up to two rounds.
5. Later routing, in this stage and in the ECO revisions, holds every clock
   net whose wires it does not need, because the router would otherwise
   take the second cuts for breaches of the rule's doubled spacing.

The cost was estimated on trial trees before the layout was routed with the
rule: about 1.8 times the tree buffers of release 1.4 (5,001 against
2,796 on the tree builder's count), 0.3 ns more insertion delay (2.24 to
2.44 ns against 1.96 to 2.16 ns on its estimates), the same skew bound, and
three tracks for every length of clock wire. The routed base of release 1.6
(``make -k signoff`` in the working build at commit de3f017) measured the
figures below; ``scripts/clock_wiring.py`` counts the wire and cuts from the
routed DEF, and ``scripts/clock_power.py`` the tree's power from the
sign-off's cell powers.

.. table:: Clock tree of the release 1.6 base

   ================================ ==============================================
   Figure                           Release 1.6
   ================================ ==============================================
   tree buffers (``clkbuf``)        4,090 (2,297 buf_8, 1,497 buf_4, 296 buf_2)
   drivers split for current        171 as the tree is built, 87 after its balance
                                    moves, 122 and 74 in two rounds after routing
   clock wire at the rule's width   408 mm
   clock wire at the layer's width  20 mm
   tracks taken, Metal2 to Metal5   2.2, 3.2, 5.2, 4.0 %
   clock vias with two cuts         71,826 of 91,520
   tree power on the workload       32.0 mW of 98.4 mW
   ================================ ==============================================

The vias that keep one cut are almost all Via1 (19,583), most of them at
register clock pins, where only the pin's own charge flows, with 92 Via2 and
19 Via3 at drivers whose pins or neighbours left no room. Their nets are held
to the single-cut limit by step 4, in two rounds. The current density check
of the same layout finds 17 items of clock nets over their limit, the worst
1.42 times at a driver's single-cut Via1 (``clknet_split_170``, 0.283 mA);
they stay open (section 16.9). The splits after the balance cost the tree its
skew target at the slow corner (section 17.1), and the larger tree took tile
row 0 to 73.0 % utilization against 72 % (section 16.2).

18. Test
========

Every flip-flop is a scan flop. Sixteen chains connect ``scan_in[15:0]`` to
``scan_out[15:0]``, and each chain stays within one clock domain. Chain 15 is
the ``pclk`` chain and holds every ``pclk`` register. Chains 0 to 14 share the
``clk`` registers evenly. Flops are swapped for scan flops after the floorplan
and stitched by location after the first global placement. Each chain takes a
vertical slab of its domain's flops, runs down the west half of the slab and
back up the east half, so that both of its ends lie to the north, towards its
pins. The chains of the routed layout at 5 channels are given below.

.. table:: Scan chains at 5 channels

   ============ ========== ==================== ==========
   Chains       Clock      Flops per chain      Flops
   ============ ========== ==================== ==========
   0 to 14      ``clk``    1,161 or 1,162       17,417
   15           ``pclk``   121                  121
   ============ ========== ==================== ==========

A load takes 1,162 shift cycles, 46.5 us at 25 MHz.

The test logic follows the rules below.

* Clock gates are open while ``test_mode`` or ``scan_en`` is high.
* ``test_mode`` holds both resets inactive, the raw and the synchronized one,
  so that shifting is never disturbed.
* The SRAM wrapper holds every memory enable off while ``scan_en`` is high.
* No chain ends on the first stage of a synchronizer.
* ``scan_en`` reaches every scan flop through a buffer tree.

19. ECO Provision
=================

19.1 Base revision
------------------

The covariance floor is taken as a functional ECO after netlist freeze. When a
lane writes back a diagonal entry below a fixed floor constant, it writes the
floor instead. The change is about 60 gates and two flops in the two lanes'
write-back stages. The ECO may add or move at most 200 instances, and the
macros and the clock tree stay frozen. The base revision makes room for it as
follows.

* The diagonal flag of every entry travels down the lane pipeline to the
  write-back register (section 6.8). In the base revision it sets the sticky
  STATUS.DIAGONAL bit when a diagonal entry is written back as zero or
  negative. That load keeps the flag and its pipeline registers through
  synthesis, and the ECO's compare uses the same flag.
* Each lane keeps at least 1,500 um2 of free standard-cell area within 50 um
  of its write-back registers' centroid, held by the partial placement
  blockage of section 16.6 (3,439 um2 of rows in each). The lane regions of
  section 16.4 place the write-back registers around the blockage, at most
  96.4 um from the pin edge. The ECO releases the blockages for its own
  legalization, and the floorplan check of the ECO revision measures what is
  left free in the base revision's reserve boxes for a later change. The
  change needs about 650 um2 in each lane.
* The stage into the write-back register keeps at least 1.5 ns of routed setup
  slack at the slow corner for the compare and the select (section 15.2).
* The clock leaves of the write-back registers drive at most 6 sinks
  (section 17.1). The new flops join those leaves and are stitched into the
  existing chains.

The ECO database is accepted when it routes with no DRC violation and
non-negative slack, is proved equivalent to the changed RTL and passes
sign-off at the same limits as the base revision.

19.2 Covariance floor (ECO revision)
------------------------------------

This section applies to the ECO revision only. The base revision has no
floor.

**Function.** Let F be the floor word. Whenever a lane writes back a diagonal
entry P(i, i) whose word w is below F, it writes F in its place. This holds
for every diagonal entry that the predict stores, P(osc, osc) included, and
for every diagonal entry that the sweep of an update writes. The entry is
written to its bank and copied to the next PH' register file as F, so the
next update and its S use F. Off-diagonal entries are written unchanged, and
so are words that software writes through the memory window. A skipped update
writes nothing and floors nothing.

A word w is below F when its sign bit is set, or when its sign bit is clear
and w[30:0] is less than F[30:0] as an unsigned integer. For words with the
sign bit clear the integer order is the numeric order of binary32 values. F
is a power of two, so its sign and fraction bits are zero, and the lanes
compare the exponent field w[30:23] with that of F, which gives the same
result. The outcome for each kind of word is given below.

.. table:: Diagonal words written back in the ECO revision

   ==================================== ============== ===================
   Word that the lane writes back       Example        Written
   ==================================== ============== ===================
   negative, also 0xFF7FFFFF            -1.0           F
   -0                                   0x80000000     F
   +0                                   0x00000000     F
   positive, below F                    0x357FFFFF     F
   F                                    0x35800000     0x35800000
   positive, above F                    0x35800001     unchanged
   largest finite value                 0x7F7FFFFF     unchanged
   ==================================== ============== ===================

The arithmetic of section 6.2 saturates every result and flushes every
subnormal one, so a diagonal write-back never carries an infinity, a NaN or a
subnormal pattern. A NaN or infinite operand, such as a NaN pattern loaded
into the covariance, becomes the largest finite value of its sign before it
reaches a result. A negative one is therefore floored and a positive one is
written as 0x7F7FFFFF. By the rule above, a NaN or infinity pattern would
follow its sign bit and a subnormal pattern would be floored.

The floor changes one case of section 6.5. A zero diagonal entry with a zero
R no longer gives S = 0, because the entry is raised to F before the update
reads it, so the update runs with S = F. An update is still skipped when S is
not above +0, for example with R at or below -F.

**Status.** STATUS.DIAGONAL keeps its base meaning. It is set when a
diagonal entry is written back as zero or negative, judged on the word before
the floor. STATUS.FLOOR (bit 6) is set when a lane floors a diagonal entry. A
zero or negative entry therefore sets both bits, a positive entry below F sets
FLOOR alone, and an entry at or above F sets neither. FLOOR is cleared with
DIAGONAL by STATUS_CLEAR bit 4, and a floored write-back in the cycle in which
that clear reaches the lanes leaves FLOOR set (Potteryl-VTD Interface
Specification, section 6.2).

**Value.** The launch customer's floor is not yet known. The ECO revision
uses F = 2^-20 (0x35800000, about 9.54e-7), derived from the workload of the
testbench. The model's engine was run for 300 filter runs with the workload's
table and starting covariance, its large first R_CARR and then the working
one, and zero discriminator values, since the covariance does not depend on
the measured values. The smallest diagonal entry written back in the last
run is the code offset variance, 4.95e-5 chip^2, at 5, 12 and 14 channels
alike. The floor is the largest power of two at most 1/32 of it (1.55e-6),
which leaves a factor of 52 between the floor and normal tracking.

F must be a power of two from 2^-126 to 2^127, because only its exponent is
wired. A requested value between two powers of two is rounded to one of them.
Wiring the fraction as well would have added a compare and a select of up to
23 more bits in each lane, beyond the ECO's limit of 200 instances. A new
value is a change of wiring alone (Potteryl-VTD Integration Notes, covariance
floor).

**Implementation.** The floor acts on the word in each lane's write-back
register, which holds the FMA's rounded result or the data of a predict store.
The compare and select (``vtd_cov_floor``) take the register's output, the
registered diagonal flag and a write flag, and the floored word goes to the
write data of both banks and to the copy into the next PH' register file. The
write flag is the OR of the two banks' write enable registers (``pin_write_a``,
``pin_write_b``), not the write-back stage's ``wb_write``, because that
register is cleared by the asynchronous core reset. Every input of the select
then has no reset, so the write data of a bank never changes between clock
edges (section 13.2). The write-back register keeps the unfloored word, which
nothing else reads. The exponent of F comes from eight tie cells beside the
lane, one for each bit, an sg13g2_tiehi for a one and an sg13g2_tielo for a
zero (``vtd_tie_word``). The sign and fraction of F are zero in the select
logic. Because no two bits share a cell, synthesis keeps the bits apart and
builds the compare and the select for any exponent.

Each lane holds its part of STATUS.FLOOR in one new flop,
``wb_floor_applied``, with the asynchronous core reset of its neighbours. It
takes the floor select, or its own value while the clear is low. The clear is
the core register file's existing STATUS_CLEAR bit 4 register
(``u_control.u_core.status_clear[4]``), which is high for one cycle after a
STATUS_CLEAR write with bit 4 set and also clears DIAGONAL, so the control
path gains no flop. STATUS bit 6 reads the OR of the two lanes' flags through
the existing STATUS read mux. STATUS is read in the core clock into the
response register of the APB crossing (section 10), which carries every core
register, so no crossing is added. The flags lie about 1,370 um (lane 0) and
580 um (lane 1) from the register file. The clear and the read path each have
a whole core cycle with no logic but the OR and the read mux.

The new nets ``floor_clear`` (from the register file to both lanes) and
``floor_applied`` (from each lane, joined by the OR in the filter engine, to
the register file) pass as ports of ``vtd_control``, ``vtd_core_regs``,
``vtd_filter_engine`` and ``vtd_fma_lane``. The module tables of section 12
describe the base revision.

The ``wb_`` prefix puts the flag among the write-back registers that the
clock tree's leaf script matches, so the ECO hangs it on one of its lane's
write-back clock leaves (at most 6 sinks in the base) and stitches it into the
scan chain nearest to it. The two flags are the only flops that the ECO adds.

Synthesized alone, the compare and select of one lane take 65 cells. With
the flag's own gates, bit 6 of the read mux and the 16 tie cells, the change
adds about 155 cells and the 2 flops. The registers and pins whose inputs
change are given below, with L the lane (``u_filter.g_lane[L].u_lane``).

.. table:: Inputs changed by the ECO revision

   ==================================== ================================================
   Register or pin                      New input
   ==================================== ================================================
   lane L ``bus_data``                  the floored word in place of the write-back
                                        register's
   lane L write data of both banks      the floored word in place of the write-back
                                        register's
   lane L ``wb_floor_applied`` (new)    the floor select, or its own value while
                                        ``u_control.u_core.status_clear[4]`` is low
   ``u_control.u_core`` STATUS read     the OR of both lanes' ``wb_floor_applied``
   mux, bit 6
   ==================================== ================================================

The compare and select lie in the stage from the write-back register to the
banks and to ``bus_data``, which has a whole cycle for them. Timed on the
synthesized netlist at the slow corner, with ideal clocks, no wires and
0.2 ns of uncertainty, these paths keep 3.7 ns (``bus_data``) and 4.7 ns
(bank write data) of setup slack, the flags' inputs 4.2 ns and the path from
the flags to the APB response register 5.1 ns. The routed figures come from
the ECO run. The stage into the write-back register, with its 1.5 ns reserve
of section 15.2, is not changed.

19.3 Spare cells
----------------

The base revision carries spare cells, so that a late functional change can
be made in the metal layers alone once the base layers are frozen. They are
placed in clusters over the whole core by a stage of the flow after global
placement, before the scan chains are stitched and before the clock tree and
routing (``flow/spares.tcl``). Every spare instance has a name that starts
with ``spare_``, followed by its cluster number, its kind and an index.

Each tile of the core gets a general cluster, and each tile that is dense in
logic also gets a correction cluster. Their cells are given below. The
general mix covers the usual repair of a decode or a data path: inversion,
two- and three-input gates of both polarities, one AND-OR and one OR-AND
stage, parity, a select, a buffer and a register of the kind the design
uses. The correction mix holds the cells that change a decoded value, a gate
whose output is inverted under a condition, and the two-input gates that form
the condition.

.. table:: Cells of the spare clusters

   ======== =================== ======= ========== ===============================
   Kind     Cell                General Correction Connection
   ======== =================== ======= ========== ===============================
   inv      sg13g2_inv_1        1       1          inputs tied low, output open
   nand2    sg13g2_nand2_1      1       2          inputs tied low, output open
   nand3    sg13g2_nand3_1      1       0          inputs tied low, output open
   nor2     sg13g2_nor2_1       1       2          inputs tied low, output open
   nor3     sg13g2_nor3_1       1       0          inputs tied low, output open
   a21oi    sg13g2_a21oi_1      1       0          inputs tied low, output open
   o21ai    sg13g2_o21ai_1      1       0          inputs tied low, output open
   xor2     sg13g2_xor2_1       1       2          inputs tied low, output open
   xnor2    sg13g2_xnor2_1      1       2          inputs tied low, output open
   mux2     sg13g2_mux2_1       1       2          inputs tied low, output open
   buf      sg13g2_buf_2        1       0          input tied low, output open
   flop     sg13g2_sdfrbpq_1    1       0          see below
   tielo    sg13g2_tielo        4       3          at most 8 inputs each
   tiehi    sg13g2_tiehi        1       0          the flop's reset
   ======== =================== ======= ========== ===============================

The spare flop is clocked from ``clk`` without a clock gate and is a sink of
the core clock tree like every register, because a later change cannot add a
clock branch to a frozen tree. Its data input is tied low and its reset input
high, so a change that needs the core reset moves RESET_B to the reset net of
its neighbours. SCE is on the scan enable net behind the port's input buffer,
and the flop is stitched into the scan chain nearest to it, so that a flop
taken into use is scanned without new scan wiring. Its data input is tied, so
no chain ends on it (section 18). The gates and tie cells are marked
do-not-touch, so that repair neither removes nor resizes them, and the tie
nets carry no more than the library's fanout limit of 8. The flops are left
free for the clock tree builder.

**Reach.** A spare _1 gate drives 0.5 ns of slew at the slow corner into
about 38 fF (sg13g2_xor2_1, the weakest driver of the mix). One input pin of
3 to 5 fF leaves about 34 fF of wire, 190 to 200 um of Metal2 and Metal3 at
0.17 to 0.18 fF/um. Every register of the core must therefore lie within
200 um (Manhattan) of a spare of each kind of the general mix, so that a
connection from a register's logic to a spare and on to its loads needs no
buffer.

**Pitch.** The core is cut into 13 x 9 tiles of 188.6 x 170.5 um, for a
pitch of 190 um. Each tile gets a general cluster at the free point nearest
to its middle whose 24 um cluster box stays clear of every SRAM halo and
placement blockage, the ECO reserves of section 19.1 among them. The middle
of a tile lies within 180 um of every point in it, which leaves 20 um for a
site moved off the middle by a halo or a blockage. Global placement spreads
cell area evenly, so the density of the logic shows in its cell count. A tile
whose cells per free area exceed the core's mean (40,139 per mm2 at global
placement) by 15% gets a correction cluster a quarter tile above its middle.

**Count.** The routed base has 141 clusters, 117 general and 24 correction
clusters, with 2,325 cells, 1.87% of its 124,486 placed cells. The project's
floorplan check holds the share within 1 to 2%, every kind present, no spare
in an SRAM halo or a blockage, and every register within 200 um of each kind.
On the placed layout the farthest register lies 197.5 um from its nearest
spare flop and at most 187 um from its nearest spare of every other kind.

The first rule of this revision had one general cluster of 18 cells in each
tile (two inverters), and a second general cluster in tiles dense in
registers, 128 clusters in all. It could not carry the code step fix of
section 19.4 with positive slack, because the program decode of the scalar
unit lay 60 to 110 um from the nearest clusters and each correction cost 0.55
to 0.97 ns against +0.6 to +0.9 ns of slack. The rule was corrected once to
the correction clusters above (run record of the spare cells and the
metal-only revision).

**Counting in the checks.** The clocks check counts the spare flops as sinks
of ``clk`` with the other registers. The scan check traces them in the chains
and shifts through them with the rest. A spare in use has its inputs on
design nets and its output loaded, and the floorplan check fails on a spare
whose inputs were moved but whose output drives nothing.

19.4 Code step fix (revision eco2)
----------------------------------

This section applies to revision eco2 only. Revision eco2 is the ECO revision
with the code step of the loop closure formed without the oscillator offset,
which removes the weakness S9 of the Potteryl-VTD Design Review, section 3.
The base and ECO revisions keep the rule of section 6.5 with f.

**Function.** The code step of channel c is
s = fma(rp, CORR_GAIN, mul(fma(F12, a, v), CODE_DOPPLER)). The replica carrier
frequency f, the CARR_FREQ words, the carrier rate words and the turnaround
word are those of the ECO revision to the bit. The code step loses the term
CODE_DOPPLER x o, and the CODE_STEP words, the code rate words and, through
the predict of r, the state and the beats of every later run follow from it.
A broadcast forms its code step by the same rule.

**Implementation.** The loop closure program of the scalar unit
(``vtd_filter_scalar``) forms fma(F12, a, v) in word 59 and both f and the
product for the code step from it. Revision eco2 exchanges words 61 and 63, so
that the product is taken before o is added. G1 to G7 are the scalar unit's
general registers, and at word 59 G1 holds v, G2 a, G6 CODE_DOPPLER and G7 o.
The words around the change are given below.

.. table:: Loop closure words of the ECO revision and revision eco2

   ====== =============================== =============================== ===================
   Word   ECO revision                    Revision eco2                   Result
   ====== =============================== =============================== ===================
   59     G3 = fma(F12, G2, G1)           unchanged                       F12 a + v
   61     G3 = fma(G3, 1.0, G7)           G1 = fma(G3, G6, +0)            f, in eco2 the
                                                                          product
   63     G1 = fma(G3, G6, +0)            G3 = fma(G3, 1.0, G7)           the product, in
                                                                          eco2 f
   65     write G3 to CARR_FREQb          unchanged                       f
   71     G4 = fma(G4, G6, G1)            unchanged                       s, with G4 = rp
                                                                          and G6 = CORR_GAIN
   ====== =============================== =============================== ===================

The program keeps its 124 words, and every other word is unchanged. Both new
words are words of the ECO revision at other addresses, so the change adds no
word, no operation and no register.

**Layout.** The program word is decoded combinationally from the 7-bit
register ``u_filter.u_scalar.pc``. The decode cone of the routed ECO revision
(the cells fed by pc and tie cells alone, 1,120 nets) is therefore corrected
in place: a net x whose table must follow the exchanged program is replaced,
at the loads that need it, by x XOR d, with d = [pc in {61, 63}]. The
corrected pins are a minimum cut between the decode nets that must change
and the next-pc nets that must not, among the load pins whose routed setup
slack covers a correction. The stage times the worst path through every load
pin of the cone, so a change that arrives on an early input of a late gate
is corrected on that input alone. The delay of a correction, and the delay
that its branch adds to the net's driver, are read from the slow corner's
Liberty tables at an input slew of 0.2 ns.

Each corrected pin keeps a margin beyond that estimate: 0.08 ns for a
correction whose input slew grows to 0.5 ns, rounded up, and 0.2 ns for the
stage's extraction against the sign-off's and for fill, 0.28 ns together.
Where no cut keeps 0.28 ns, the stage takes the largest margin that a cut
keeps, down to 0.10 ns, and the shortfall stands open in the project's
pending list. The term d is formed by NAND and NOR gates from decode nets, or
from the pc bits where that arrives first. Each decode net that a term reads
passes through a buffer beside its driver, so that the term's wires load no
net of the corrected paths. Before the layout is touched, the edit is proved
over all 128 values of pc and, by signatures, on every register and macro
input against the netlist of the patched RTL. The routed netlist is then
proved equal to the netlist that synthesis makes of the patched RTL,
register by register, and that netlist equal to the patched RTL.

The change was meant for the metal layers alone, on the spare cells of
section 19.3. With the nearest spares 60 to 150 um from the decode, whose
changing nets have +0.6 to +0.9 ns of setup slack at the slow corner, the
best edit missed sign-off setup by 0.211 ns, with the spare rule corrected
once. Revision eco2 is therefore made with the same correction built from
new cells beside the decode: 16 cells (9 XOR2 corrections, 5 NOR2 term gates
and 2 buffers), placed in room taken from fill, with every cell of the ECO
revision in its place. It corrects 7 nets at 9 pins. No cut on this layout
keeps more than 0.19 ns beyond its estimates, because each of the four pins
down the fan-in chain of the word net ``_079167_`` that carry its change has
at most 0.546 ns of setup slack.
The revision keeps +0.236 ns of sign-off setup slack, and +0.201 ns with
the fill of release 1.8 through the new cells. Its sign-off configuration freezes the ECO revision's
placement, clock tree, pins and outline, allows 200 added cells, and holds
the base layers, whose change stands open in the project's pending list.

The pending bits of the scalar unit keep the order of the reads. Word 61
waits for G3 from word 59 and for G6, and word 63 waits for G3 from word 59.
Words issue in program order and take their operands at issue, while a
result lands eight cycles after its own issue, so word 63 overwrites G3 only
after word 61 has read it. The write of f to CARR_FREQ (word 65) and the
carrier rate product (word 72) wait for G3 from word 63, and word 71 waits
for G1 from word 61. The wait of word 65 adds one cycle per channel to the
loop closure. The run length is unchanged,
since the loop closure follows the last covariance write. The bench figures
at 5 channels are given below.

.. table:: Bench figures of the ECO revision and revision eco2

   ============================================= ============== ==============
   Figure                                        ECO revision   Revision eco2
   ============================================= ============== ==============
   ``FIGURE filter_cycles``, workload run        1,488          1,488
   first beat after the strobe, workload run     1,890          1,895
   held window access done after the strobe,     1,982          1,998
   meeting run
   ============================================= ============== ==============

The held access stays within the Interface Specification's bound of 2,400
cycles at 5 channels.

**Effect.** The reference model's test of the oscillator offset in the code
step (section 6.9) was run on both revisions, from the start-up with a 500 Hz
offset to epoch 40. Revision eco2 gives the same replica offsets and beats as
a code step formed without o, to the bit. The rule of the earlier revisions,
run as a variant of the eco2 model, still runs the replica ahead by the
figures of section 6.9. The figures are given below.

.. table:: Oscillator offset of 500 Hz in the code step, by revision

   ================================================= =================== ==============
   Figure                                            ECO revision        Revision eco2
   ================================================= =================== ==============
   replica code ahead at strobe 5                    1.37e-4 to          0
                                                     1.52e-4 chip
   steady replica offset, epochs 20 to 40            2.4e-4 to 3.9e-4    0
                                                     chip ahead, 3.0e-4
                                                     on average
   change of the beats' r, epochs 20 to 40           -6.2e-5 to          0
                                                     +9.3e-5 chip
   ================================================= =================== ==============

With a sample clock that shares the local oscillator's reference error, which
section 6.9 places outside the specification, the code step of revision eco2
also misses F01 x o per epoch. The replica then falls 2.7e-3 to 3.1e-3 chip
behind by epoch 40, against 2.6e-3 to 3.1e-3 in the ECO revision.

20. Fill
========

20.1 Layers and shapes
----------------------

Fill is the last stage of each revision (base, ECO and eco2). It reads the
revision's routed GDS and writes a copy of it, ``6_final_fill.gds``, with
fill added on Activ and GatPoly and on Metal1 to Metal5 and TopMetal1.
TopMetal2 belongs to the chip and gets no fill, so the kit's TopMetal2
density rule (TM2.c, at least 25 %) fails on the block alone and is left to
the chip. Every fill shape is drawn
flat in the top cell ``potteryl_vtd`` on datatype 22 of its layer, and
nothing else in the GDS changes.

Each layer is filled with a grid of squares of the largest width that the
kit's fill rules allow, with the smallest gap that they allow. The squares
are cut to the area that is free on the layer, and a piece narrower than
the minimum fill width is dropped, so every piece is a rectilinear shape
within one square. On Metal1 the grid follows the rows, one piece a row
between the supply rails, since the free Metal1 lies over the filler cells.
The stage reads the rule values from the kit's DRC rule deck when it runs.
The values of the current kit are given below.

A cut square can leave a piece with a step or a notch, or two pieces that
meet at a corner. The kit's fill rules measure width and space in every
direction, corner to corner included, so such a piece can break the fill
width or fill space rule although each of its straight widths is kept. A
square that holds a piece narrower than the minimum width across, or two
pieces closer than the gap, is therefore filled with rectangles alone. The
largest rectangle that fits in its free part is taken first, then the
largest that keeps the gap from it, and so on. On the release 1.8 base,
4.1 % of the Metal2 squares that hold fill and 2.4 % of the Metal3 squares
are filled this way, which costs 0.9 % and 0.5 % of their fill area.

.. table:: Fill pattern by layer

   ================== ============= ====== ========= =================================
   Layer              Tile          Gap    Min width Space to the block's own shapes
   ================== ============= ====== ========= =================================
   Activ              5.0 um        1.0 um 1.0 um    0.42 um to Activ, 1.1 um to Cont
                                                     and GatPoly, 1.0 um to NWell
   GatPoly            5.0 um        0.8 um 0.7 um    1.1 um to Activ (fill too),
                                                     GatPoly, Cont and pSD, 1.1 um
                                                     to NWell
   Metal1             5.0 x 3.18 um 0.6 um 1.0 um    0.42 um
   Metal2 to Metal5   5.0 um        0.6 um 1.0 um    ``FILL_SPACE`` (sections 20.2
                                                     and 20.4)
   TopMetal1          10.0 um       3.0 um 5.0 um    3.0 um
   ================== ============= ====== ========= =================================

The minimum metal fill width is taken from the SG13G2 Layout Rules (section
5.18, MFil.a1, 1.0 um). The kit's rule values carry 2.0 um for it, and with
2.0 um Metal2 and Metal3 stay under their minimum density. The kit's extra
rule deck checks 1.0 um, and 0.42 um of space between fill shapes (MFil.b),
which the gap of 0.6 um keeps. The sign-off runs the extra rules on every
revision.

20.2 Space to signal wires
--------------------------

Fill next to a signal wire adds capacitance to it, and less the further away
the fill is. On Metal2 to Metal5 the space from fill to the block's own
shapes is therefore a setting of its own for each layer (``FILL_SPACE_Metal2``
and so on), at least the kit's 0.42 um (MFil.c). It is 0.42 um on every
layer, because with 1.0 um too little free area is left on Metal2 and Metal3
for their minimum density of 35 % (24.6 % and 26.0 % on the base revision).
Metal1 keeps 0.42 um, since its fill lies between the rails, where no routed
wire runs, and TopMetal1 keeps the kit's 3.0 um (TM1Fil.c).

The sign-off extracts parasitics from the database, which holds no fill, so
its timing figures do not include the fill's capacitance.

20.3 Keep-outs
--------------

Fill keeps out of the areas in the table below.

.. table:: Fill keep-outs

   ======================= ============== =============================================
   Keep-out                Layers         Reason
   ======================= ============== =============================================
   SRAM and 20 um halo     metal          The SRAMs are the kit's black boxes, and the
                                          halo holds the wires to their pin edges,
                                          where the read data path sets the stage
                                          budget (section 15.3).
   SRAM and 2.0 um margin  Activ and      The SRAMs' own front-end shapes are not
                           GatPoly        read, and 2.0 um covers the largest
                                          front-end fill rule (1.5 um).
   standard cells          Activ and      Device layers may not be drawn over a cell,
                           GatPoly        so cells take no front-end fill.
   5.0 um round edge pins  metal          The chip's router must reach every pin on
                                          the north and south edges, on its own layer
                                          or through a via from the layer above or
                                          below it.
   1.5 um inside die edge  all            Half the largest fill gap (3.0 um on
                                          TopMetal1), so that chip fill kept back the
                                          same way stays a full gap from block fill.
   ======================= ============== =============================================

Because cells take no front-end fill, Activ fill lies only where no cell is
placed: in the SRAM halos, between the core and the die edge, and in the
few parts of the rows that hold no cell, such as the ECO reserves of the
base revision (section 16.6). The wires of clock nets and setup-critical
nets keep a wider space to fill, given in section 20.4.

20.4 Clock and setup-critical nets
----------------------------------

Fill adds capacitance to the wires beside, above and below it. The block was
extracted with its fill at 0.42 um as a grounded net, under the sign-off's
extraction rules. The wire capacitance then rose by about 15 % on average,
and the setup slack at the slow corner fell as the table below gives. Hold
slack at the fast corner fell from +0.039 ns to +0.010 ns with fill beside
the clock nets.

.. table:: Setup slack with fill at 0.42 um from every wire

   ============ ================ ============== ================================
   Revision     Without fill     With fill      Endpoint with fill
   ============ ================ ============== ================================
   base         +0.378 ns        +0.049 ns
   eco2         +0.085 ns        -0.182 ns      ``u_filter.u_table.pin_write/D``
   \                             -0.066 ns      ``u_scalar.addend_q[10]``
   ============ ================ ============== ================================

Fill therefore keeps further from the wires of two kinds of net. These are
every clock net, and every net whose setup slack at the slow corner is under
``FILL_CRITICAL_SLACK`` (0.6 ns). The list of these nets is made for each
revision from its own routed database and parasitics, and the fill stage
reads their wires from the revision's routed DEF: segments at the width of
the layer or of the net's non-default rule, patches, and the metal of every
via. Before any fill is drawn, every one of these shapes must lie on the
metal of the routed GDS, or the stage stops. The table below gives the
listed nets of each revision.

.. table:: Nets with a fill keep-out

   ============ ============ ======================= ===========================
   Revision     Clock nets   Setup slack under 0.6   Listed wire off GDS metal
   ============ ============ ======================= ===========================
   base         2,891        8,204                   0 um2
   ECO          2,891        8,232                   0 um2
   eco2         2,891        8,780                   0 um2
   ============ ============ ======================= ===========================

Two distances are set for each layer that takes the fill. The space is kept
from the listed wires on the same layer. The adjacent distance is kept from
the outline of the listed wires on the layers just above and below, and 0
turns it off. TopMetal1, Activ and GatPoly keep their own spaces alone. The
values are given in the table below.

.. table:: Keep-out from the listed nets' wires

   ========= ================================ ======================================
   Layer     Space (``FILL_KEEPOUT_SPACE``)   Adjacent (``FILL_KEEPOUT_ADJACENT``)
   ========= ================================ ======================================
   Metal1    2.0 um                           1.0 um
   Metal2    0.6 um                           0
   Metal3    0.42 um                          0
   Metal4    2.0 um                           0.5 um
   Metal5    2.0 um                           1.0 um
   ========= ================================ ======================================

The values are the largest found that keep a margin over the kit's density
rules. Every metal layer from Metal1 to Metal5 must stay at 36.5 % global
density or more (1.5 % over the 35 % minimum), and every 800 um window at
27 % or more (2 % over 25 %). Metal2 and Metal3 carry most of the listed
wiring and have the least free area, so they set the values. Three settings
were drawn on the base revision. The first kept 2.0 um space and 1.0 um
adjacent on every layer. The second kept 1.0 um space on Metal2 and Metal3
with no adjacent keep-out there, and 0.6 um adjacent on Metal4. The third
is the one chosen. The table below gives the global densities that they
left.

.. table:: Global density of the settings drawn on the base revision

   ====================== ======== ======== ======== ======== ========
   Setting                Metal1   Metal2   Metal3   Metal4   Metal5
   ====================== ======== ======== ======== ======== ========
   no keep-out            44.79 %  38.70 %  38.15 %  45.96 %  47.31 %
   first                  43.38 %  29.81 %  30.55 %  35.40 %  38.99 %
   second                 43.38 %  35.83 %  36.41 %  37.05 %  38.99 %
   third, chosen          43.38 %  36.76 %  37.09 %  37.41 %  38.99 %
   ====================== ======== ======== ======== ======== ========

In release 1.5 the clock rule's wide wires (section 17.5) cover more of
Metal2 to Metal5 and keep their neighbours further off. With the keep-out
of release 1.4, a trial of the base left Metal3 at 34.55 % global density
against the kit's 35 %, and 0.6 um left 35.02 %. The keep-out table above
gives the values since release 1.5: 0.6 um on Metal2 and the kit's own
0.42 um on Metal3. The text and tables that follow, down to the slack table,
give release 1.4's drawing, and the last two tables of this section those of
release 1.8.

The 0.8 um space takes up the density margin of Metal2 and Metal3, so they
have no adjacent keep-out and fill can still lie above or below a listed
wire there. On the base revision 5,222 um2 of Metal2 fill lies under
listed Metal3 wires, and 5,701 um2 and 6,826 um2 of Metal3 fill lie over
listed Metal2 and under listed Metal4 wires.

The table below gives the densities of every revision with the chosen
values. The global densities are those of the kit's density rule deck,
which marks no window on Metal1 to Metal5. The worst window was measured
over the deck's windows (800 um at a 400 um step) by a script outside the
flow, and the densities of the first two settings above were taken the same
way, from the stage's fill area and the deck's density before fill.

.. table:: Density with the chosen keep-out

   ========= ======== ======== ======== ======== ======== ========
   Layer     Global                     Worst window
   --------- -------------------------- --------------------------
   \         base     ECO      eco2     base     ECO      eco2
   ========= ======== ======== ======== ======== ======== ========
   Metal1    43.38 %  43.37 %  43.34 %  41.49 %  41.49 %  41.49 %
   Metal2    36.76 %  36.72 %  36.70 %  34.74 %  34.63 %  34.63 %
   Metal3    37.09 %  37.05 %  37.03 %  33.54 %  33.34 %  33.34 %
   Metal4    37.41 %  37.34 %  37.09 %  31.63 %  31.63 %  31.03 %
   Metal5    38.99 %  38.91 %  38.67 %  33.47 %  33.18 %  33.13 %
   ========= ======== ======== ======== ======== ======== ========

With this fill the block was extracted again as in section 15.6 (``make
fill-timing`` in the release 1.4 run of ``make signoff``, a clean clone of
commit 31eab70). The table below gives the worst slack with fill. Hold is the
worse of fill on every net and fill beside the clock nets alone.

.. table:: Slack with the chosen keep-out

   ============ ================ ================ ================ ================
   Revision     Setup, sign-off  Setup with fill  Hold, sign-off   Hold with fill
   ============ ================ ================ ================ ================
   base         +0.378 ns        +0.309 ns        +0.039 ns        +0.031 ns
   ECO          +0.378 ns        +0.309 ns        +0.039 ns        +0.036 ns
   eco2         +0.085 ns        +0.014 ns        +0.039 ns        +0.036 ns
   ============ ================ ================ ================ ================

The tables below give the global densities of the kit's deck and the slack
with fill of release 1.8 (sign-off runs and ``make fill-timing`` in the
working build at commit 87a8e99). The layouts are those of release 1.7, and
the fill is drawn as in section 20.1. The worst windows were not measured
again.

.. table:: Global density of release 1.8

   ========= ======== ======== ========
   Layer     base     ECO      eco2
   ========= ======== ======== ========
   Activ     38.45 %  38.38 %  38.38 %
   Metal1    43.38 %  43.36 %  43.35 %
   Metal2    37.20 %  37.15 %  37.15 %
   Metal3    36.90 %  36.87 %  36.87 %
   Metal4    36.07 %  35.89 %  35.81 %
   Metal5    37.82 %  37.72 %  37.65 %
   TopMetal1 39.93 %  39.93 %  39.93 %
   ========= ======== ======== ========

.. table:: Slack with fill of release 1.8

   ============ ================ ================ ================ ================
   Revision     Setup, sign-off  Setup with fill  Hold, sign-off   Hold with fill
   ============ ================ ================ ================ ================
   base         +0.275 ns        +0.220 ns        +0.050 ns        +0.051 ns
   ECO          +0.243 ns        +0.112 ns        +0.051 ns        +0.051 ns
   eco2         +0.236 ns        +0.109 ns        +0.050 ns        +0.051 ns
   ============ ================ ================ ================ ================

20.5 Fill in the GDS only
-------------------------

The database of every revision holds no fill. The ECO revisions freeze the
base revision's layers and placement, which the sign-off compares with the
base revision's DEF. Fill in the database would have to move wherever an ECO
adds a wire, and would then count as a change of the frozen layout. Each
revision's fill is therefore drawn again from its own routed GDS, around its
own wires, and no fill is carried from one revision to the next.

A later metal-only change is made in the database and streamed to a new
routed GDS, which has no fill. The fill stage then runs again on that GDS,
so fill is drawn around the new wires and no old fill stands near them.
