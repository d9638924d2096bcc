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

==================== ================== ==================================================
Module               Clock              Function
==================== ================== ==================================================
``ingress``          core, front gate   Input registers, symbol framing, tone coding,
                                        window lookup, buffer writes, descriptor
``tone_buffer``      core               Two banks of three 512x32 macros
``fit_engine``       front gate         Monitor products, per-notch accumulators, solve,
                                        residual, coefficient store
``impulse_detector`` front, stats gate  Pilot error energy, 16-symbol statistics
``erasure_unit``     stats gate         Decision, warm-up, erasure log
``reconstruction``   recon gate         Descriptor queue, leakage subtraction, output
``reg_file``         core               Registers, counters, table port arbitration
``ahb_slave``        ahb                AHB-Lite protocol, wait states, responses
``bus_bridge``       core and ahb       Handshake carrying one access across clocks
==================== ================== ==================================================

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
   ``DROP_SOS`` only. Every later beat up to the next accepted ``in_sos`` is
   dropped too and counted in ``DROP_BEATS``.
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
windows overlap, the lowest slot number wins, and the beat belongs to that
slot alone, for the fit and the correction. The basis word of beat p in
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
* MAD = floor(sum abs(h(i) - MEAN) / 16).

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
accepted one. At an erased symbol that finds the run at ``RUN_LIMIT`` or more
(with the limit unchanged, the one that makes it ``RUN_LIMIT`` + 1),
``STATUS.RUN_LIMIT`` is set, the statistics are emptied (warm-up restarts)
and the counter clears. Writing 1 to ``COMMAND.STATS_RESTART`` empties the
statistics too. A restart leaves the erase run counter unchanged. ``ahb_irq``
is high while ``STATUS.RUN_LIMIT`` and ``CTRL.IRQ_EN`` are both set.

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

5.2 Descriptor queue
~~~~~~~~~~~~~~~~~~~~

Reconstruction keeps the descriptor of each closed symbol (bank, DTU index,
beat count, notch sample and decision) in a queue of two entries. The head
entry holds the symbol that is being sent or waits for its decision. The
second entry takes a descriptor that arrives while the head is in use, and a
descriptor that finds both entries full is dropped.

The framing rules of section 3 never fill the second entry. The bounds below
are counted in cycles from the first beat of a symbol k.

============================================================ ==============
Event                                                        Cycle
============================================================ ==============
Latest close of symbol k (incomplete)                        1,100
Latest first output beat, at the latency bound of 5.1        1,152
Head entry freed after 1,024 output beats                    2,176
Earliest close of symbol k + 1, at 1,562 + 1,023             2,585
============================================================ ==============

The head is therefore free at least 409 cycles before the next descriptor
arrives (423 at the 38-cycle latency of 6 slots). The length of the notch
windows does not enter, since every symbol leaves in 1,024 cycles. A core
reset empties the queue, and ``ahb_rst_n`` does not reach it. Ingress drops
every ``in_sos`` that comes sooner than rule 1 allows, so no input sequence
fills the second entry, and no bench run exercises it.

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
0x00C  PILOT_AMP        RW     0x00000200   [10:0] pilot amplitude P, unsigned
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

A LENGTH of 0 matches no beat, and a LENGTH above 64 is taken as 64 but
reads back as written. All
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
wait states. The first transfer after ``ahb_rst_n`` is released takes at most
24, because each half of the bridge arms only after the other's toggle is
seen at its reset value and the AHB half waits 8 cycles for the core half to
clear.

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

A write on port 0 is not issued in a cycle in which port 1 reads the same
address, because the macro gives no defined read value then. It waits while
the reader's pins hold that address or will hold it at the next edge, which
is one cycle in normal traffic.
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
* An access that has been sent to the core half when the AHB side sees the
  core reset ends with ERROR. An access that arrives while the core is in
  reset waits for it, and ends with ERROR if the AHB side does not see the
  core out of reset within 64 ``ahb_clk`` cycles of its address phase. The
  AHB side sees the core out of reset about 6 ``ahb_clk`` cycles after
  ``core_rst_n`` rises, so the access completes when ``core_rst_n`` rises up
  to 58 ``ahb_clk`` cycles after its address phase.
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
``coef_sel``, selected combinationally from the coefficient store, and is
sampled by reconstruction at the end of the cycle in which ``coef_sel`` is
presented. ``stats_push`` enters the
last ``pe`` into the statistics, and ``stats_restart`` empties them.
``stat_ready``, ``stat_mean`` and ``stat_mad`` are valid at least 20 cycles
after a push or restart.

8.4 Clock gates
~~~~~~~~~~~~~~~

Each gated unit raises its enable output or busy flag whenever any of its
flip-flops must change or capture, including the cycle in which an ungated
input first needs it. The gate enable is combinational from ungated registers
and the unit's own busy registers.

9 Latency budget
----------------

The latency of section 5.1 is built up step by step below, counted from the
edge that samples the last beat of a symbol. Each row gives the cycle at which
the step's result is registered.

====================================================== ==================== ==================
Step                                                   Unit                 Cycle
====================================================== ==================== ==================
Input register, tone map read, beat on the beat stream ``ingress``          3
Symbol close                                           ``ingress``          4
Basis word, monitor products and accumulation          ``fit_engine``       about 8
Solve and residual of slot n, two cycles a slot        ``fit_engine``       15 + 2n
Residual sum and fit done                              ``fit_engine``       2 ``NOTCHES`` + 17
Thresholds compared, decision                          ``erasure_unit``     2 ``NOTCHES`` + 18
Buffer and basis reads, leakage, first output beat     ``reconstruction``   2 ``NOTCHES`` + 26
====================================================== ==================== ==================

A slot takes two cycles because its two inverse Gram words come through port 1
of ``u_basis`` one word a cycle, so the solve uses four 16 x 27 multipliers and
the residual two. The multiplier factors are registered once more after the
table word arrives, which costs one cycle and keeps the phase select and the
wire from ``u_basis`` out of the multiplier stage. Slots are solved in slot order. A symbol's
thresholds are formed from ``K_PILOT``, ``K_RESID``, the ``ABS_*`` registers and
the statistics in the ten cycles after its close, while the fit is solved, and
reconstruction starts its reads in the cycle after the decision.

The totals over the accepted range of ``NOTCHES`` and the cycles left under the
52-cycle bound are these.

=========== ====== ====== ====== ====== ====== ====== ======
``NOTCHES`` 6      7      8      9      10     11     12
=========== ====== ====== ====== ====== ====== ====== ======
Total       38     40     42     44     46     48     50
Spare       14     12     10     8      6      4      2
=========== ====== ====== ====== ====== ====== ====== ======

The workload run measured 38 cycles at 6 slots and 50 at 12 (runs bench-n6
and bench-n12 in the run table). The solve, residual and
decision all lie inside the bound and cannot be pipelined across symbols.

10 Floorplan
------------

10.1 Outline
~~~~~~~~~~~~

Utilization is the synthesized standard-cell area over the core area outside
the macros. The requirements say that the macros take most of the die, which
holds only if they are not counted inside the 44%. A project script measures
it, because the sign-off utilization figure includes the macros.

The outline below was fixed at the RTL freeze, with the freeze netlist at
44.0%, and the flow settings give it as it is. The Booth synthesis of the
same RTL (section 12.2) fills the same outline to 39.8% (58,639 cells and
530,245 um2, run place-p4). The floorplan check holds the die to the frozen
outline and the netlist in use to at most 45%.

The macro area follows from the macro sizes below.

======================================= ===== ================== ==============
Macro                                   Count Size (um)          Area (um2)
======================================= ===== ================== ==============
``sky130_sram_2kbyte_1rw1r_32x512_8``   7     683.1 x 416.54     1,991,769
``sky130_sram_1kbyte_1rw1r_8x1024_8``   2     455.3 x 446.46     406,546
Total                                   9                        2,398,316
======================================= ===== ================== ==============

With A the cell area of the first synthesis, the core area is
2,398,316 + A / 0.44 um2. The aspect ratio W:H stays within 1.30 to 1.40 and
is bounded by two needs. A row of three banks must keep two gaps of at least
50 um, so W >= 3 x 683.1 + 2 x 50 = 2,149.3 um. The central band must hold the
tallest island with a sub-band of about 150 um above and below it, so
H >= 2 x 416.54 + 446.46 + 2 x 150 = 1,579.5 um. At the planned cell area the
first bound gives W:H >= 1.351 and the second W:H <= 1.371, and 1.37 is
planned.

The outline is fixed at RTL freeze from the measured A. The planned figures
below are estimates from the plan's cell area, not from a run. The frozen
column is the floorplan script's outline on the freeze synthesis (the RTL of
commit d7085c6, 6 slots, run fp-ends-n), whose core the script rounds up to
the placement grid.

======================== =============================== ================== ==================
Quantity                 Formula                         Planned (estimate) Frozen (d7085c6)
======================== =============================== ================== ==================
Cell area A              freeze synthesis                450,000 um2        585,823 um2
Core area                2,398,316 + A / 0.44            3,421,043 um2      3,730,478 um2
Aspect ratio W:H         within the bounds above         1.37               1.333
Core width W             sqrt(core area x W:H)           2,164.9 um         2,230.08 um
Core height H            core area / W                   1,580.2 um         1,672.80 um
Gap between banks        (W - 3 x 683.1) / 2             57.8 um            90.4 um
Central band             H - 2 x 416.54                  747.1 um           839.7 um
Sub-band                 (central band - 446.46) / 2     150.3 um           196.6 um
Macro share of core      2,398,316 / core area           70.1%              64.3%
======================== =============================== ================== ==================

The frozen outline is a core of 2,230.08 x 1,672.80 um with its lower left
corner at (10.12, 19.04) um, in a die of 2,250.32 x 1,701.96 um.

Note that an outline of exactly 4:3 would leave gaps of 43.2 um at the planned
area. The gap bound rises as A falls. Below A = 438,500 um2 the sub-bands
become narrower than 150 um, and below A = 396,600 um2 no ratio up to 1.40
keeps both gaps at 50 um at 44% utilization.

10.2 Macros
~~~~~~~~~~~

Each macro has port 0 on its bottom edge and the lower part of its left edge,
and port 1 on its top and right edges. The banks lie in two rows along the long
edges, flush with the core edge, with port 0 facing the central band. The tone
map and the erasure map stand at the west and east ends of the band, each 40 um
from the core edge, and the basis is the only island in its middle. The
placement is listed below.

=================== ================================= ===================== ===================================
Instance            Place                             Orientation           Port facing
=================== ================================= ===================== ===================================
``u_bank_b0`` to    North row, west to east           MY, R0, R0            Port 0 down, to the central band
``u_bank_b2``
``u_bank_a0`` to    South row, west to east           R180, MX, MX          Port 0 up, to the central band
``u_bank_a2``
``u_tone_map``      Band, west end                    MX                    Port 1 east to ingress, port 0
                                                                            controls west to the edge channel
``u_basis``         Band, middle island               MX                    Port 1 to the lower sub-band (fit
                                                                            engine), port 0 to the upper
``u_erasure_map``   Band, east end                    MX                    Port 0 west and up, to the band
=================== ================================= ===================== ===================================

The floorplan script finds the macros by name, gives each the orientation in
the table, and places them on the manufacturing grid. The floorplan check
reads the placed pin positions and confirms that every bank's port 0 side faces
the band. It adds a halo around each macro and soft placement blockages in
the two edge channels, which carry only wires. The unused port 1 pins of the
banks and of ``u_erasure_map`` are tied off through the gaps and the
channels.

The gaps between the banks also have soft blockages, as too narrow for
logic. The first full sign-off pass opened them to cells, with the basis in
R0 (record signoff-pass1): the cells spread over about 150,000 um2 more, but
their wires grew, global routing overflowed by 45,296 over the basis and the
upper sub-band, and detailed routing did not converge. A trial with the
blockages back and the basis turned to MX, so that its port 1 faces the
fit engine in the lower sub-band, overflowed by 15,326 against 37,508 on
the same global route (runs grt-mx and grt-ch5), and this floorplan took
both.

The first trial put all three tables as islands across the band. That split
the band into two sub-bands joined only by the channels between the islands,
and global routing overflowed by 11,207 there (record backend-trial). With
the tables at the band's ends the overflow fell to 3,085 on the same
synthesis, and tables in a second row above the south banks made it 24,725,
because the channel between the rows took the read path of every table
(record floorplan-routability).

The row of tables sits 55 um below the band's middle, so that the upper
sub-band is 253 um high and the lower one 140 um. With the row centred, the
upper sub-band overflowed its horizontal tracks in global routing, because
it carries the bank B port registers, the basis port 0 path and most of the
east-west buses (runs grt-p2 and grt-c50 on a trial outline 2.5% smaller,
8,204 against 4,976; 3,821 on the frozen outline, run grt-p4).

Ingress and the detector sit at the west end of the upper sub-band, the
erasure unit and the registers in its middle, the AHB slave and the bridge
below the north pin gap, and reconstruction at its east end beside the basis
port 0 path and the erasure map. The fit engine fills the lower sub-band and
the two gaps beside the basis, at the basis's port 1. The bank A port
registers sit along the lower sub-band and the bank B ones along the upper.
Signals route on met1 to met4, and met5 carries only the power grid.

10.3 Pins
~~~~~~~~~

Pins are grouped by interface on the edges below. The order along each edge is
the hand-off pin order given in the interface datasheet, section 9.

================================ ===== ============ ==============================================
Interface                        Edge  Layer        Place
================================ ===== ============ ==============================================
Tone input, ``scan_in``,         West  met3         Over the central band, above and below
``scan_en``, ``test_mode``                          the tone map
``core_clk``, ``core_rst_n``     West  met3         Above the tone map, level with the root row
Tone output, ``scan_out``        East  met3         Over the central band, above and below
                                                    the erasure map
AHB-Lite slave with ``ahb_clk``  North met2, met4   Gap between ``u_bank_b1`` and ``u_bank_b2``,
and ``ahb_rst_n``                                   nearest the AHB logic
Supply                           none  met5         Power grid straps over the core
================================ ===== ============ ==============================================

The project's floorplan check in CI tests the placed design against this
section: utilization, keep-outs, pin sides, macro orientation, gaps, scan
chains and routing layers.

11 Clocks, power and test
-------------------------

11.1 Clock tree
~~~~~~~~~~~~~~~

``core_clk`` enters at the west edge above the tone map. A clkbuf_16 beside the pin
drives a trunk of about 1.1 mm to five clock gates, which stand side by side in
the free row nearest the core center. Every register and SRAM of the core
domain is behind one of them, so that all branches start at the same point
with the same cell. ``u_gate_free`` is always open and carries the registers
that must see every edge, so that a first beat is never lost while a gate
opens. The branches are these.

==================== ==============================================================================
Branch               Sinks
==================== ==============================================================================
``u_gate_front``     ``ingress`` past its input registers and framing, ``fit_engine``, the front
                     part of ``impulse_detector``
``u_gate_recon``     ``reconstruction``
``u_gate_stats``     Statistics of ``impulse_detector``, ``erasure_unit``
``u_gate_regs``      Configuration and notch registers of ``reg_file``, open on a register write
``u_gate_free``      Registers that see every edge (below) and the lower gates of the next table
==================== ==============================================================================

The registers left on the ungated branch are the reset synchronizer of the
core, the input valid and start flags and the framing state of ``ingress``
(age, open, halted, used, descriptor and framing events), the chip selects,
write enables, wait and answer state, status and interrupt of ``reg_file``,
the core half of ``bus_bridge`` with its synchronizers and its request capture
(the receiving end of the qualified crossing from the AHB half), the bank
chip selects and read bank of ``tone_buffer``, and the read-pending flags of
the SRAM wrappers. These are 144 flip-flops in the elaborated RTL. Everything
else on the ungated branch sits behind one of the lower gates in the table
below.

====================================== ===========================================================
Lower gates on ``u_gate_free``         Sinks, and when the gate opens
====================================== ===========================================================
``u_read_gate`` of each SRAM wrapper   Read data registers, in the cycle after a read
``u_clk0_gate``, ``u_clk1_gate`` of    The macro's port clock pin and a flag of the last chip
each SRAM wrapper                      select, in each cycle whose chip select (a register loaded
                                       the cycle before) is active and in the cycle after, so that
                                       the macro latches its deselect as on a free clock
``tone_buffer`` ``g_din[k].u_gate_a``, Write data of bank A or B, one gate for each 32-bit slice,
``g_din[k].u_gate_b``                  on a write to that bank
``tone_buffer`` ``u_port_gate_a``,     Address and write enable of bank A or B, on an access to
``u_port_gate_b``                      that bank
``ingress`` ``u_in_data_gate``         Input tones and DTU, with ``in_valid``
``reg_file`` ``u_counter_gate``        Event counters, on an event and while the core is in reset
``reg_file`` ``u_tone_map_port_gate``, Table port address and data, with a bus request or a
``u_basis_port_gate``,                 waiting access, and for the basis and the erasure map also
``u_erasure_port_gate``                with a reconstruction read or a log write
``reg_file`` ``u_answer_gate``         Register answer, with a bus request or a table write
``bus_bridge`` ``u_answer_gate``       Held answer to the AHB half, when a live request is answered
====================================== ===========================================================

Every enable of a lower gate is a register output, an OR or AND of a few
register outputs, or ``in_valid``, which arrives at its 5.3 ns input delay,
so it settles well before the edge that the gate passes. Where a gate's
enable is wider than its registers' load enable, the registers keep their own
load enable as well. Each lower gate is a ``clock_gate`` with ``test_mode``,
so scan shift opens it. A lower gate stands in the place of a middle buffer:
it moves to the centroid of its leaves and drives them itself, or, where it
has more than three leaves or its registers span more than 400 um, drives
one clkbuf_16 beside it that drives them. The lower gates are grouped by
place, at most four to a group, and a clkbuf_16 repeater at each group's
centroid drives the group's clock pins. The heads of the ungated branch are
then built again over all their loads (middle buffers and repeaters), at most
four to a head. In the second full pass every lower gate hung on one of two
heads beside the root, each head drove about 20 gates across the die on
1.07 pF of routed wire at slews up to 3.3 ns, and that one stage set the
insertion delay, the skew and the hold misses (record signoff-pass2).

The project's tree script builds every branch with the same three buffer
stages behind its gate: head buffers a tenth of the way from the gate to
their middle buffers, middle buffers, and leaves of about 28 sinks (16 on the
ungated branch). The sinks are split into groups of equal count by recursive
bisection across the longer side of each group, and a leaf whose sinks span
more than 200 um (half perimeter) is split into leaves on the same parent. A
branch wider than 1.5 mm gets four heads, one wider than 0.75 mm two, and any
other one. All buffers
are clkbuf_16. Every SRAM clock pin has a leaf of its own. A balance script
then puts clkbuf_16 cells behind a gate whose whole branch is early, clkbuf_2
cells in front of middle buffers whose leaves are all early, and clkbuf_2
cells (0.21 to 0.26 ns each at the slow corner) in front of every leaf whose
latest sink is still early against the latest sink of the tree. Eight heads
for wide branches and leaves of 20 overflowed global routing around the root
by about 1,400 more than four heads and leaves of 28 (record
tree-band-97ca208).

The tree must stay within 0.6 ns of skew and 3.5 ns of insertion delay at the
slow corner with 5% derates. The balance brings every branch to the slowest
one, so the insertion delay is that of the slowest path. The table below
gives that path in the tree of run cts-p5 (placement parasitics), stage by
stage, as late arrivals at each cell's output.

====================== ========================================================= ==============
Stage                  Cell and load                                             Late arrival
====================== ========================================================= ==============
Trunk                  clkbuf_16 beside the pin, 1.1 mm to five gates            0.45 ns
Root gate              ``u_gate_free``, four heads                               1.16 ns
Head                   clkbuf_16, four repeaters and middles, 0.32 pF            1.75 ns
Repeater               clkbuf_16, four lower gates, 0.24 pF                      2.38 ns
Lower gate             ``u_ingress.u_in_data_gate``, one buffer                  2.79 ns
Gate buffer            clkbuf_16, six leaves, 0.20 pF                            3.20 ns
Leaf                   clkbuf_16, nine input registers of ``ingress``            3.61 ns
Register clock pin     ``u_ingress.in_tones_reg[34]``                            3.62 ns
Limit                                                                            3.50 ns
====================== ========================================================= ==============

With 5% derates the tree step reports an insertion delay of 4.003 ns and a
skew of 0.575 ns for this tree (cts-p5). A register behind a lower gate with
a buffer passes seven cells, against five on a gated branch, and the balance
delays the gated branches by 0.7 to 1.6 ns to match it, so the path misses
the limit by about 0.5 ns. Skew is the late arrival at the latest sink
against the early arrival at the earliest, less the derate on the trunk that
both share. Its budget is below.

================================================================ =========
Share                                                            Skew (ns)
================================================================ =========
Derates on about 3.5 ns of unshared path, 5% early and 5% late   0.35
Leaf spread after balancing (one delay step)                     0.26
Total                                                            0.61
================================================================ =========

The sum lies 0.01 ns over the limit, so the budget holds only because the
balanced leaves spread by less than a full step. The tree step measures
0.575 ns (cts-p5).

The balance buffers add no insertion delay, because they delay only leaves
that are early. The figures rest on placement parasitics and on the
typical-only SRAM views, so they are estimates until the routed run measures
them.

``ahb_clk`` enters through the north gap and drives only the AHB slave and the
AHB half of the bridge, so its tree is small. Its insertion delay counts
against the 9 ns left inside for the AHB outputs and is kept short for that
reason.

With a minimum input delay of 0 ns, data at a west input reaches its input
register before the clock does, which has passed the trunk, a gate and three
buffer stages. The tone and AHB inputs will therefore take hold
buffers at the fast corner. These count in the hold share of section 12.3.

11.2 Power
~~~~~~~~~~

Standard-cell power with no upstream symbols must be within 15% of full load,
measured on the testbench's TDD frame. Full load P_full is the standard-cell
power over the upstream slot of the frame, with symbols back to back, and idle
power P_idle is that over the rest of the frame. The figure is
P_idle / P_full <= 0.15, from the activity of the workload run. Run
power-fb measured 0.209 on the database after the clock tree of run route-fb
(record tree-band-97ca208), and the final database of run signoff-pass1
0.223 (7.306 mW idle against 32.797 mW, 4.867 mW of it in the clock group,
record signoff-pass1), so the limit is not met yet. About 600 flip-flops and
the clock pins of all nine SRAM macros then ran on the ungated branch.

The ungated branch now keeps 144 flip-flops and no SRAM clock pin, against 601
flip-flops and eleven SRAM clock pins before (counts by clock net of the RTL
elaborated by yosys without mapping). The tone buffer's write data registers
are gated by bank and slice again (they brought a trial tree to 0.168 before,
in a netlist that did not route on the frozen outline for floorplan reasons),
its address registers by bank, and the table port, answer and counter
registers of ``reg_file``, the input data registers of ``ingress`` and the
held answer of ``bus_bridge`` by their load events. The macros' clock pins
take an edge only in a cycle with an access and in the cycle after the last
one. On a tree trial of this RTL with placement parasitics the ratio was
0.098 (2.664 against 27.255 mW, run power-t1). It is measured again on the
routed database.

The gates at the root stop the front, reconstruction, statistics and register
groups at idle, except for the few cycles of a table access. At idle only the
trunk, the gates' clock pins, the ungated branch with its flip-flops and the
lower gates' clock pins keep switching, so the ungated group is kept to the
sinks listed in 11.1. The SRAM macros' clock pins stop at idle too. The
register gate and the SRAM read-capture gates took about 570 registers off the
ungated branch, after the first measurement on the placed design gave P_idle /
P_full = 0.242 with about 1,140 ungated registers (run power-place, ideal
clocks).

Static IR drop must be within 3% of the supply on each rail, taking 5 mW for
each 512x32 macro and 3 mW for each 1024x8 macro. The seven 512x32 macros draw
35 mW and the two 1024x8 macros 6 mW, 41 mW in all (25.6 mA at 1.60 V), on top
of the standard cells at the workload's activity. The grid has met1 rails in
the rows, met4 straps over the logic and met5 straps over the whole core. The
met5 straps are joined to every macro's met4 supply ring, and the supply enters
over the met5 straps as block pins. Strap width and pitch are set in the power
grid script and are checked by the static IR analysis of the sign-off.

11.3 Scan
~~~~~~~~~

Eight scan chains are stitched by location after placement, from
``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge. A chain
never mixes the two clock domains. Chain 7 holds the ``ahb_clk`` flip-flops,
and chains 0 to 6 share the ``core_clk`` flip-flops with lengths equal to
within one. No chain ends on the first stage of a synchronizer, so that no
output port carries a signal that can be metastable in functional mode.

In shift mode (``scan_en`` and ``test_mode`` high) both clocks run at 40 ns
(25 MHz), ``test_mode`` opens every clock gate and bypasses the reset
synchronizers, and both resets are held high. The scan ports have 16 ns of
input and output delay in that mode. The project's scan shift simulation
passes a pattern through every chain.

12 Size
-------

12.1 Derivation
~~~~~~~~~~~~~~~

The cell count is derived unit by unit from the datapath widths of section 2
and the units of section 1.1. The rates below are used. The multiplier rate
comes from review finding R3, where twelve 16 x 27 solve multipliers were
about 13,000 cells.

======================================================= ================
Item                                                    Cells
======================================================= ================
Two-stage multiplier, per partial-product bit           2.5
Squarer, per partial-product bit after folding          2.5
Adder, subtractor or comparator, per bit                3
Register bit with its load enable                       2
Register bit with load enable and read multiplexer      3
======================================================= ================

The fixed part, which does not depend on ``NOTCHES``, is estimated below.

========================== ============================================================ ========
Unit                       Main datapath                                                Cells
========================== ============================================================ ========
``ingress``                57-bit input register, 82-bit beat register, 154-bit buffer  1,190
                           write packing, 65 bits of framing and descriptor, window
                           priority and 9-bit basis address
``tone_buffer``            Port registers (43 bits) and read capture (32 bits) at six   1,580
                           macros, 96-bit bank multiplexer register, 96-bit transport
                           registers on the write and read buses
Table ports                Port and capture registers of the three tables (192 bits),   530
                           arbitration
``fit_engine``             Eight 8 x 12 monitor products (1,920), four 12-bit energy    11,810
                           squarers (780), accumulation adders (900), four 16 x 27
                           solve multipliers with shift and saturation (5,020), two
                           16 x 27 residual multipliers with sum and clamp (2,580),
                           basis and Gram pipeline (610)
``impulse_detector``       Four 13-bit reference subtractors and squarers with a        3,270
                           saturating sum (1,400), 16 x 32-bit history (1,020), 36-bit
                           running sum (290), sequential MAD (560)
``erasure_unit``           One 8 x 32 threshold multiplier used for both thresholds in  1,780
                           turn, four 32-bit comparisons, counters and last values
``reconstruction``         Eight 16 x 8 leakage multipliers, four 24-bit sums, four     4,140
                           13-bit subtract-and-saturate stages, 470 bits of pipeline
                           and output registers
``reg_file``               102 bits of fixed registers, three 16-bit counters, read     1,110
                           multiplexer, bus interface
``ahb_slave``,             185 bits in the two halves, handshake and timeout            570
``bus_bridge``
Wrappers                   Clock gates and synchronizers                                40
Fixed part                                                                              26,020
========================== ============================================================ ========

Each notch slot adds the cells below. A slot holds 312 register bits.

=========================================================== ======== ========
Item                                                        Bits     Cells
=========================================================== ======== ========
``NOTCH_n`` register                                        27       80
Sample in ``ingress``                                       27       50
Two-entry descriptor queue in ``reconstruction``            54       140
Window match in ``ingress``                                 n/a      110
Window match in ``reconstruction``                          n/a      110
Accumulators S1, S2 (27 + 27 bits each) and E (32 bits)     140      420
Coefficients A and B (16 + 16 bits each)                    64       190
Slot use and ``NOTCH_BUSY``                                 n/a      10
Per slot                                                    312      1,110
=========================================================== ======== ========

12.2 Choice of NOTCHES
~~~~~~~~~~~~~~~~~~~~~~

The count is about 26,000 + 1,100 ``NOTCHES`` cells. ``NOTCHES`` is set within
6 to 12 to bring the first synthesis's count nearest 37,000, using its
measured fixed part and growth per slot. The estimated counts and the
measurement are these.

================================ ================================ ================================
Case                             ``NOTCHES``                      Cells
================================ ================================ ================================
Estimate                         6                                32,600
Estimate (planned)               8                                34,800
Estimate                         10                               37,000
Estimate                         12                               39,200
Measured at first synthesis      8                                96,918
Measured at first synthesis      6                                92,713
Measured after the timing fixes  6                                99,646
================================ ================================ ================================

The measured counts are 2.5 to 3 times the estimate. The synthesis that meets
timing at the slow corner maps adders and multipliers through and-inverter
graphs into many NAND2 and inverter cells (33,946 NAND2 and 13,341 inverters
at 8 slots), while a synthesis with the kit's adder map gave 45,714 cells but
missed setup by 11.7 ns at placement. Each slot adds about 2,100 cells, so no
value from 6 to 12 comes near 37,000, and ``NOTCHES`` is set to 6, the value
nearest it. The cell area at 6 slots is 595,532 um2, about 6.0 um2 a cell.

The table below compares each unit of the frozen RTL with its estimate. The
measured figures come from hierarchical syntheses that keep every module
(runs synth-hier and synth-hier-booth). Hierarchy stops optimization at
module edges, so the totals lie a few per cent above the flat netlists'
(109,805 against 97,096 cells, and 61,846 against 58,318). The estimates are
those of 12.1 at 6 slots, and the flip-flops exclude clock gates and the
SRAM macros.

====================== ========= ============= ============ ============= ============
Unit                   Estimate  Cells, freeze Area, freeze Cells, Booth  Flip-flops
                                               (um2)        and adders
====================== ========= ============= ============ ============= ============
``fit_engine``         15,530    68,609        364,387      35,329        3,257
``reconstruction``     5,640     18,689        103,289      9,901         1,052
``impulse_detector``   3,270     12,648        76,075       7,587         907
``erasure_unit``       1,780     3,435         20,561       2,704         276
``reg_file``           1,590     2,630         21,808       2,686         441
``ingress``            2,150     2,180         24,306       2,020         655
``tone_buffer``        1,580     604           8,232        604           219
``ahb_slave``,         570       405           6,845        410           194
``bus_bridge``
====================== ========= ============= ============ ============= ============

The units without arithmetic come near their estimates. The arithmetic units
are two to four times over, for three reasons found in the operator counts of
the elaborated RTL. First, the freeze netlist builds every full adder from
about ten NAND2 and inverter cells, where the rates of 12.1 assume the kit's
adder cells. The adder map and Booth encoding together halve ``fit_engine``
and ``reconstruction``. Second, the flow maps every adder and
accumulator (41 of them in ``fit_engine``, most 20 to 46 bits wide) to a
Kogge-Stone prefix tree of about n log n cells, against the 3 cells a bit of
12.1. Third, 12.1 counts 204 register bits a slot in ``fit_engine`` (1,224
at 6 slots) but not the pipeline registers of the split multipliers and of
the solve, and the unit has 3,257 flip-flops. The table port registers of 12.1 sit in ``reg_file``.

12.3 Hold buffers
~~~~~~~~~~~~~~~~~

Hold buffers must stay under 8% of cell area after the kit update, which bans
the ``dlygate4sd`` cells. A ``dlygate4sd3_1`` (1.09 ns, 10 um2) is replaced by
2.27 ``dlymetal6s6s_1`` cells (0.48 ns, 12.5 um2 each), 2.84 times the area. A
base share h becomes 2.84 h / (1 + 1.84 h) after the update, which reaches 8%
at h = 2.97%. The base design therefore aims at 2.5% (6.8% after the update).
The hold-buffer share report measures it on the base and on the ECO database.
