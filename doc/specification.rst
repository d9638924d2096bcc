=====================================
Fluting-INC impulse and RFI canceller
=====================================

Specification
=============

1 Design
--------

Fluting-INC removes narrowband RFI leakage from the upstream tones of a G.fast
distribution-point receiver and flags symbols hit by impulse noise. It sits
between the upstream FFT and the decoder. The FFT delivers two tones per cycle,
12-bit I and Q each, 2,048 tones per symbol, as a valid-only stream with no
back-pressure. Each symbol is held in a ping-pong buffer while a two-term
least-squares fit of every notch's leakage is accumulated over that notch's
monitor tones. The fits are solved when the symbol closes, the symbol is
judged for erasure, and it then streams to the decoder at two tones per cycle
with the fitted leakage subtracted, together with its erasure flag and DTU
index. A 32-bit AHB-Lite slave loads the tables and thresholds.

The block is one flat level, ``fluting``, on sky130hd. It runs from
``core_clk`` at 75 MHz and ``ahb_clk`` at 50 MHz, which are asynchronous.
The number of notch slots is the parameter ``NOTCHES`` (6 to 12). Its value
is set from the first synthesis, as derived in section 12.

1.1 Units
~~~~~~~~~

The design contains the units below, one module per file.

=================== ================== ==================================================
Module              Clock              Function
=================== ================== ==================================================
``ingress``         core, front gate   Input registers, symbol framing, tone coding,
                                       window lookup, buffer writes, descriptor
``tone_buffer``     core               Two banks of three 512x32 macros
``fit_engine``      front gate         Monitor products, per-notch accumulators, solve,
                                       residual, coefficient store
``impulse_detector`` front, stats gate Pilot error energy, 16-symbol statistics
``erasure_unit``    stats gate         Decision, warm-up, erasure log
``reconstruction``  recon gate         Descriptor queue, leakage subtraction, output
``reg_file``        core               Registers, counters, table port arbitration
``ahb_slave``       ahb                AHB-Lite protocol, wait states, responses
``bus_bridge``      core and ahb       Handshake carrying one access across clocks
=================== ================== ==================================================

The wrappers ``sram_512x32``, ``sram_1024x8``, ``clock_gate``, ``sync_2ff``
and ``reset_sync`` hold every macro, clock gate and synchronizer.

2 Data formats
--------------

All values are two's complement unless marked unsigned. A right shift of a
signed value is arithmetic (rounding toward minus infinity). ``sat(x, n)``
clamps x to the range of an n-bit signed value.

The formats below are used by the datapath.

=================== ========= ===============================================
Quantity            Width     Format
=================== ========= ===============================================
Tone Y (I, Q)       12 + 12   Signed integers
Stored tone         24        {Q[11:0], I[11:0]}
Basis b1, b2        8         Signed, value b/128
Accumulators S1, S2 27 + 27   Signed integers (I and Q parts), never overflow
Accumulator E       32        Unsigned integer, never overflows
Inverse Gram g      16        Signed; gsh is a 5-bit unsigned shift
Coefficients A, B   16 + 16   Signed (real and imaginary parts)
Residual R          32        Unsigned, clamped at 0 and 2^32-1
Pilot error PE      32        Unsigned, saturating at 2^32-1
=================== ========= ===============================================

2.1 Tone codes
~~~~~~~~~~~~~~

Each tone has a 4-bit code from the tone map. Bits [1:0] give the class:
0 data, 1 pilot, 2 monitor, 3 masked. Bits [3:2] give the pilot reference
point: bit 2 set means the I part is negative, bit 3 set means the Q part is
negative. Bits [3:2] are ignored for other classes. The class is used only by
the fit (monitor tones) and the pilot error (pilot tones). Every tone is
buffered and sent as received, except for the correction of section 5.

3 Symbol framing
----------------

A beat is a cycle with ``in_valid`` high. It carries tones 2p and 2p+1 of the
current symbol, where p is the beat index. ``in_sos`` marks the first beat of
a symbol and ``in_dtu`` is sampled with it. Cycles are counted at the rising
edges of ``core_clk`` at which the input ports are sampled.

The rules below decide which beats belong to a symbol.

1. A beat with ``in_sos`` high starts a symbol (it is accepted) when
   ``CTRL.ENABLE`` is set and either no symbol has been accepted since reset
   or at least 1,562 cycles have passed since the last accepted ``in_sos``.
   Any other beat with ``in_sos`` high is dropped and counted in
   ``DROP_SOS``, and so is every later beat up to the next accepted
   ``in_sos``; those beats are counted in ``DROP_BEATS``.
2. The accepted beat has index 0. Each following beat without ``in_sos``
   takes the next index. A beat sampled 1,100 or more cycles after the first
   beat, or a beat after index 1,023, is dropped and counted in
   ``DROP_BEATS``.
3. A symbol closes at its 1,024th beat (index 1,023). A symbol that has fewer
   than 1,024 beats when 1,100 cycles have passed since its first beat closes
   then. It is incomplete: it is still fitted, judged and logged, it is sent
   with tones zero from the first missing beat on, ``out_erase`` is set for
   it, and it is counted in ``INCOMPLETE``.
4. Beats with no open symbol and no accepted ``in_sos`` are dropped and
   counted in ``DROP_BEATS``.
5. With ``CTRL.ENABLE`` clear, no symbol is accepted. A symbol that is open
   when ``ENABLE`` is cleared is finished normally.

Rule 1 keeps at least 462 idle input cycles after every symbol, so the fit
state and port 1 of the basis table are never shared by two symbols, and a
bank is written again only after its previous symbol has left.

Beats sampled before the third rising edge of ``core_clk`` at which
``core_rst_n`` is high are ignored. The beat sampled at that edge is the first
that can be accepted.

4 Fit and decision
------------------

4.1 Notch windows
~~~~~~~~~~~~~~~~~

Notch slot n (0 to ``NOTCHES``-1) has a register ``NOTCH_n`` with a start
beat s, a length l (in beats), a basis base address a and an enable bit. Beat
p is in the window of slot n when the slot is enabled and s <= p < s + l. When
windows overlap, the lowest slot number wins. The basis word of beat p in
window n is at address (a + p - s) modulo 512. Software keeps a + l <= 480.

The notch registers are sampled when a symbol is accepted. The fit,
reconstruction and the pilot error of that symbol use that sample only, so a
register write applies from the next symbol that is accepted.

4.2 Basis and inverse Gram tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Basis word w (0 to 479) holds, for a tone pair (2p, 2p+1): b1(2p) in bits
[7:0], b2(2p) in [15:8], b1(2p+1) in [23:16] and b2(2p+1) in [31:24]. Words
480 + 2n and 481 + 2n hold the inverse Gram matrix of slot n:
g11 in word 480 + 2n bits [15:0], g12 in bits [31:16], g22 in word 481 + 2n
bits [15:0] and the shift gsh in bits [20:16].

Software computes them from the Gram matrix of the basis over the slot's
monitor tones, G = [[sum b1 b1, sum b1 b2], [sum b1 b2, sum b2 b2]] in raw
integer units, as g = round(2^(gsh+7) G^-1), choosing gsh so that every g
fits 16 bits.

4.3 Accumulation
~~~~~~~~~~~~~~~~

For each notch slot n, over the monitor tones k (class 2) of the beats in its
window:

* S1 = sum b1(k) Y(k), complex (I and Q parts separately),
* S2 = sum b2(k) Y(k),
* E = sum (Y_I(k)^2 + Y_Q(k)^2).

All three are zero for a slot whose window holds no monitor tone, and are
cleared when a symbol is accepted.

4.4 Solve and residual
~~~~~~~~~~~~~~~~~~~~~~

When the symbol closes, each slot enabled in the symbol's sample is solved:

* A_I = sat((g11 S1_I + g12 S2_I) >> gsh, 16), A_Q likewise from the Q parts,
* B_I = sat((g12 S1_I + g22 S2_I) >> gsh, 16), B_Q likewise,
* R = E - ((A_I S1_I + A_Q S1_Q + B_I S2_I + B_Q S2_Q) >> 7), computed
  exactly and clamped to 0 ... 2^32-1.

A, B and R are zero for a slot that is not enabled. The residual sum is
RSUM = min(2^32-1, sum of R over all slots). The coefficient store is single
and holds the last solved symbol's A and B for every slot.

4.5 Pilot error
~~~~~~~~~~~~~~~

For each received pilot tone (class 1) that is in no enabled window, with
amplitude ``PILOT_AMP`` = P and reference point (sI P, sQ P) from the code
bits, the error is e = Y - (sI P, sQ P) and PE = sum (e_I^2 + e_Q^2),
saturating at 2^32-1. Tones of missing beats take no part.

4.6 Statistics
~~~~~~~~~~~~~~

The statistics hold the PE of the last 16 accepted symbols since reset or
since the last warm-up restart, h(0) (newest) to h(15). When all 16 are
present:

* MEAN = floor(sum h(i) / 16),
* MAD = floor(sum |h(i) - MEAN| / 16).

``STATUS.WARMUP`` is set while fewer than 16 are present.

4.7 Erasure decision
~~~~~~~~~~~~~~~~~~~~

A symbol is erased (flag 1) when any of these holds:

* it is incomplete,
* during warm-up: PE > ``ABS_PILOT`` or RSUM > ``ABS_RESID``,
* after warm-up: PE > TP or RSUM > TR, with
  TP = min(2^32-1, MEAN + ((``K_PILOT`` x MAD) >> 3)) and
  TR = min(2^32-1, MEAN + ((``K_RESID`` x MAD) >> 3)).

A symbol that is not erased is accepted, and its PE enters the statistics as
h(0). An erased symbol never enters the statistics.

An erase run counter counts consecutive erased symbols and clears on an
accepted one. When it passes ``RUN_LIMIT`` (that is, at the erased symbol that
makes it ``RUN_LIMIT`` + 1), ``STATUS.RUN_LIMIT`` is set, the statistics are
emptied (warm-up restarts) and the counter clears. Writing 1 to
``COMMAND.STATS_RESTART`` empties the statistics too. ``ahb_irq`` is high
while ``STATUS.RUN_LIMIT`` and ``CTRL.IRQ_EN`` are both set.

4.8 Erasure log
~~~~~~~~~~~~~~~

Every closed symbol writes one erasure-map entry. Entry
(``SYMBOL_COUNT`` modulo 1,024) receives {flag, DTU index} in bits [7:0]
(flag in bit 7), and ``SYMBOL_COUNT`` then increments. ``ERASED_COUNT``
counts erased symbols. Both counters wrap at 2^16.

5 Reconstruction and output
---------------------------

Each closed symbol is sent as 1,024 output beats on 1,024 consecutive cycles,
beat p carrying tones 2p (``out_tone0``) and 2p+1 (``out_tone1``).
``out_sos`` is high on beat 0. ``out_erase`` and ``out_dtu`` are valid on
every beat of the symbol. Symbols leave in the order they closed. While
``out_valid`` is low, every other output is zero.

Tone k of beat p is sent as follows:

* zero if beat p is missing (incomplete symbol),
* sat(Y(k) - L(k), 12) if beat p is in the window of slot n, with
  L_I(k) = (A_I b1(k) + B_I b2(k)) >> 7 and L_Q(k) = (A_Q b1(k) + B_Q b2(k)) >> 7,
  using slot n's coefficients and the basis word of beat p,
* Y(k) otherwise.

Every tone in a window is corrected whatever its class. Software writes zero
basis values for a tone that must pass unchanged.

5.1 Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

Latency is counted from the rising edge that samples the last beat of a
symbol (or, for an incomplete symbol, the edge 1,100 cycles after its first
beat) to the rising edge after which its first output beat, with its flag, is
on the output ports. It is at most 52 cycles at any ``NOTCHES`` from 6 to 12.
The output carries two tones on every cycle of a symbol.

6 Registers and tables
----------------------

6.1 Address map
~~~~~~~~~~~~~~~

The AHB window is 16 KB, addressed by ``ahb_haddr[13:0]``. Only aligned
32-bit transfers (``ahb_hsize`` = 2) are accepted. Any other transfer, an
access to an unmapped address and a write to a read-only location end with an
ERROR response and change nothing.

The regions are these.

================= =============================== =====================
Address           Contents                        Access
================= =============================== =====================
0x0000 - 0x0FFF   Tone map, entry p at 4p, [7:0]  Read and write
0x1000 - 0x17FF   Basis table, word w at 4w       Read and write
0x1800 - 0x1FFF   Unmapped                        ERROR
0x2000 - 0x2FFF   Erasure map, entry s at 4s      Read only
0x3000 - 0x3FFF   Registers                       See 6.2
================= =============================== =====================

Tone map entry p holds the code of tone 2p in bits [3:0] and of tone 2p+1 in
bits [7:4]. Bits [31:8] read as zero and are ignored on writes.

6.2 Registers
~~~~~~~~~~~~~

Register offsets are from 0x3000. Offsets not listed give ERROR. Unused bits
read as zero.

====== ================ ====== ============ ========================================
Offset Name             Access Reset        Fields
====== ================ ====== ============ ========================================
0x000  CTRL             RW     0x00000000   [0] ENABLE, [1] IRQ_EN
0x004  COMMAND          W      0            [0] STATS_RESTART (write 1), reads 0
0x008  STATUS           R/W1C  0x00000001   [0] WARMUP (read only), [1] RUN_LIMIT
0x00C  PILOT_AMP        RW     0x00000200   [10:0] pilot amplitude P
0x010  K_PILOT          RW     0x00000030   [7:0] multiple, 5.3 unsigned
0x014  K_RESID          RW     0x00000030   [7:0] multiple, 5.3 unsigned
0x018  ABS_PILOT        RW     0xFFFFFFFF   [31:0] warm-up pilot threshold
0x01C  ABS_RESID        RW     0xFFFFFFFF   [31:0] warm-up residual threshold
0x020  RUN_LIMIT        RW     0x00000008   [7:0] erase run limit
0x024  SYMBOL_COUNT     R      0            [15:0] symbols logged
0x028  ERASED_COUNT     R      0            [15:0] symbols erased
0x02C  DROP_BEATS       R      0            [15:0] dropped beats
0x030  DROP_SOS         R      0            [15:0] dropped in_sos beats
0x034  INCOMPLETE       R      0            [15:0] incomplete symbols
0x038  LAST_PILOT       R      0            [31:0] PE of the last judged symbol
0x03C  LAST_RESID       R      0            [31:0] RSUM of the last judged symbol
0x040  PILOT_MEAN       R      0            [31:0] MEAN (0 during warm-up)
0x044  PILOT_MAD        R      0            [31:0] MAD (0 during warm-up)
0x048  NOTCH_BUSY       R      0            [NOTCHES-1:0] slot in use
0x04C  INFO             R      0x000001NN   [7:0] NOTCHES, [15:8] version 1
0x100  NOTCH_0          RW     0            [9:0] START, [16:10] LENGTH,
                                            [25:17] BASE, [31] ENABLE
0x104  NOTCH_1 ...      RW     0            as NOTCH_0, at 0x100 + 4n
====== ================ ====== ============ ========================================

A LENGTH of 0 matches no beat, and a LENGTH above 64 is taken as 64. All
counters wrap at 2^16. ``NOTCH_BUSY`` bit n is set while slot n is enabled in
``NOTCH_n``, or enabled in the sample of a symbol that is open, being solved,
waiting or being sent.

6.3 Changing a notch slot
~~~~~~~~~~~~~~~~~~~~~~~~~

A slot's window, basis words and inverse Gram words must change together.
Software clears the slot's ENABLE, waits until its ``NOTCH_BUSY`` bit reads
zero, writes the tables and the window, and sets ENABLE again. Windows and
enables alone can be written at any time, and apply from the next accepted
symbol.

7 Bus access and resets
-----------------------

7.1 AHB transfers
~~~~~~~~~~~~~~~~~

The slave takes an address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. Every accepted transfer is carried to the core
through the bridge, one at a time, and the slave holds ``ahb_hreadyout`` low
until the core answers. Read data is on ``ahb_hrdata`` in the cycle in which
``ahb_hreadyout`` returns high. An ERROR response takes two cycles with
``ahb_hresp`` high, the first with ``ahb_hreadyout`` low. A transfer that is
rejected for its size or alignment ends with ERROR without crossing.

With no stream use of the port it needs, a transfer completes with at most 12
wait states.

7.2 Table port sharing
~~~~~~~~~~~~~~~~~~~~~~

Where a stream user and an AHB access share a port, the stream user wins and
the access waits. The outcomes are these.

=================== ======================== ==================================
Port                Stream user              Longest wait of an AHB access
=================== ======================== ==================================
Tone map port 0     none                     none
Basis port 0        reconstruction reads     64 x NOTCHES core cycles
Erasure map port 0  erasure log writes       1 core cycle
=================== ======================== ==================================

A write on port 0 while port 1 reads the same address in the same cycle is
held off by one cycle, because the macro gives no defined read value then.
Port 1 of the tone map is read by ingress and port 1 of the basis table by the
fit engine. An AHB read of the erasure map in the cycle of a log write to the
same entry returns the new entry.

7.3 Resets
~~~~~~~~~~

``core_rst_n`` is asserted asynchronously and released through a
``reset_sync`` on ``core_clk``. It clears all core state: framing, statistics,
counters, registers and the queues. Tables keep their contents.
``ahb_rst_n`` is released synchronously to ``ahb_clk`` by the fabric and is
timed as a synchronous input, so a transfer in the first cycle after its
release is accepted.

The bridge is reset as follows.

* Each half clears its toggle state on its own reset, and on the other
  domain's reset, seen through a ``reset_sync`` and a ``sync_2ff`` in its own
  clock as a synchronous clear. The data registers of the AHB half have no
  reset.
* After a reset, each half accepts a new toggle from the other only after it
  has seen the other half's toggle at its reset value. A request or an answer
  that was in flight is never repeated.
* An access that is in flight, or arrives, while the AHB side sees the core in
  reset ends with ERROR. An access that arrives while the core is in reset
  waits for it, and ends with ERROR if the core is still in reset after 64
  ``ahb_clk`` cycles.
* While ``ahb_rst_n`` is asserted the core keeps processing with its current
  registers. A core access that was pending when the AHB reset arrived is
  either completed whole or dropped whole.

An access in the first cycle after ``ahb_rst_n`` is released completes
normally. An access in the first cycle after ``core_rst_n`` is released waits
until the core side is out of reset and then completes normally.

8 Unit interfaces
-----------------

This section fixes the signals between units. A signal marked registered
comes straight from a flip-flop. Pulses are one ``core_clk`` cycle wide.

8.1 Tables and buffer
~~~~~~~~~~~~~~~~~~~~~

The SRAM wrappers sample their port inputs at a rising edge and present the
read data from a register one edge later. A read requested by a unit register
in cycle t (port inputs high during t) is available to the unit from cycle
t + 2. The tone buffer adds a register stage for its bank multiplexer, so a
read issued on ``buf_rd_*`` in cycle t gives ``buf_rd_data`` from cycle t + 3,
and a write issued in cycle t reaches the macro at the edge ending cycle t + 1.
A read of the basis table by reconstruction through ``reg_file`` also gives
its data from cycle t + 3.

8.2 Beat stream
~~~~~~~~~~~~~~~

``ingress`` presents each accepted beat for one cycle, registered, on
``beat_valid`` with ``beat_first`` (index 0), ``beat_index``, ``beat_tones``
({tone1 Q, tone1 I, tone0 Q, tone0 I}), ``beat_codes`` ({code 1, code 0}),
``beat_hit``, ``beat_notch`` (lowest hit slot) and ``beat_basis_addr``. The
fit engine reads the basis word for a hit beat itself, on port 1.
``sym_close`` pulses at least one cycle after the symbol's last beat on the
stream. ``desc_bank``, ``desc_dtu``, ``desc_count`` (beats received, 0 to
1,024), ``desc_incomplete`` and ``snap_notch`` are valid from that pulse until
the next accepted symbol.

8.3 Results
~~~~~~~~~~~

``fit_done`` pulses once per closed symbol, when ``resid_sum`` and the
coefficient store are valid. ``pe_valid`` pulses once per closed symbol with
``pe``. The erasure unit pulses ``decision_valid`` with ``decision_erase``
once both have arrived. ``coef_data`` is {B_Q, B_I, A_Q, A_I} of slot
``coef_sel``, one cycle after ``coef_sel`` changes. ``stats_push`` enters the
last ``pe`` into the statistics, and ``stats_restart`` empties them.
``stat_ready``, ``stat_mean`` and ``stat_mad`` are valid at least 20 cycles
after a push or restart.

8.4 Clock gates
~~~~~~~~~~~~~~~

Each gated unit raises its enable output or busy flag whenever any of its
flip-flops must change or capture, including the cycle in which an ungated
input first needs it. The gate enable is combinational from ungated registers
and the unit's own busy registers.
