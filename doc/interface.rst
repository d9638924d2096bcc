=====================================
Fluting-INC impulse and RFI canceller
=====================================

Interface datasheet
===================

1 Block
-------

Fluting-INC takes upstream tones from the FFT on its west edge, two tones a
cycle, and sends them corrected to the decoder on its east edge, each symbol
with its erasure flag and DTU index. A 32-bit AHB-Lite slave on the north edge
loads the tables and thresholds and gives access to the erasure log. The block runs from
``core_clk`` (75 MHz) and ``ahb_clk`` (50 MHz), which are asynchronous, and
has one reset for each clock. Eight scan chains run from the west edge to the
east edge.

This datasheet gives what is seen at the ports and registers. The function
behind them (fit, decision and correction) is given in the specification,
sections 2 to 5. Cycles are ``core_clk`` cycles unless ``ahb_clk`` is named.
``NOTCHES`` is the number of notch slots, read from ``INFO``.

2 Ports
-------

2.1 Clocks and resets
~~~~~~~~~~~~~~~~~~~~~

The clock and reset ports are listed below.

============== === ===== ============ ============= ==== ===== ============================================
Port           Dir Width Clock        Budget        Edge Reset Meaning
============== === ===== ============ ============= ==== ===== ============================================
``core_clk``   in  1     n/a          period 13.333 W    n/a   Core clock, 40 ns in shift mode
``core_rst_n`` in  1     asynchronous none          W    n/a   Core reset, active low, asserted
                                                                asynchronously, released through a
                                                                ``reset_sync`` on ``core_clk``
``ahb_clk``    in  1     n/a          period 20.0   N    n/a   AHB clock, 40 ns in shift mode
``ahb_rst_n``  in  1     ``ahb_clk``  11 ns in      N    n/a   AHB reset, active low, asserted
                                                                asynchronously, released
                                                                synchronously by the fabric
============== === ===== ============ ============= ==== ===== ============================================

2.2 Tone input
~~~~~~~~~~~~~~

The tone input ports are sampled at the rising edge of ``core_clk``. They are
ignored while the core is in reset.

================== === ===== ============ ============= ==== ======= ========================================
Port               Dir Width Clock        Budget        Edge Reset   Meaning
================== === ===== ============ ============= ==== ======= ========================================
``in_valid``       in  1     ``core_clk`` 5.3 ns in     W    ignored A beat is on the other inputs
``in_sos``         in  1     ``core_clk`` 5.3 ns in     W    ignored First beat of a symbol
``in_dtu``         in  7     ``core_clk`` 5.3 ns in     W    ignored DTU index, sampled with ``in_sos``
``in_tone0_i``     in  12    ``core_clk`` 5.3 ns in     W    ignored Tone 2p, I part, signed
``in_tone0_q``     in  12    ``core_clk`` 5.3 ns in     W    ignored Tone 2p, Q part, signed
``in_tone1_i``     in  12    ``core_clk`` 5.3 ns in     W    ignored Tone 2p+1, I part, signed
``in_tone1_q``     in  12    ``core_clk`` 5.3 ns in     W    ignored Tone 2p+1, Q part, signed
================== === ===== ============ ============= ==== ======= ========================================

2.3 Tone output
~~~~~~~~~~~~~~~

The tone output ports change after the rising edge of ``core_clk``. Every one
of them is zero while the core is in reset and while ``out_valid`` is low.

================== === ===== ============ ============= ==== ===== ==========================================
Port               Dir Width Clock        Budget        Edge Reset Meaning
================== === ===== ============ ============= ==== ===== ==========================================
``out_valid``      out 1     ``core_clk`` 6.0 ns out    E    0     An output beat is on the other outputs
``out_sos``        out 1     ``core_clk`` 6.0 ns out    E    0     First beat of a symbol
``out_erase``      out 1     ``core_clk`` 6.0 ns out    E    0     Erasure flag, on every beat of the symbol
``out_dtu``        out 7     ``core_clk`` 6.0 ns out    E    0     DTU index, on every beat of the symbol
``out_tone0_i``    out 12    ``core_clk`` 6.0 ns out    E    0     Tone 2p, I part, signed
``out_tone0_q``    out 12    ``core_clk`` 6.0 ns out    E    0     Tone 2p, Q part, signed
``out_tone1_i``    out 12    ``core_clk`` 6.0 ns out    E    0     Tone 2p+1, I part, signed
``out_tone1_q``    out 12    ``core_clk`` 6.0 ns out    E    0     Tone 2p+1, Q part, signed
================== === ===== ============ ============= ==== ===== ==========================================

2.4 AHB-Lite slave
~~~~~~~~~~~~~~~~~~

The AHB ports are timed on ``ahb_clk``. ``HBURST``, ``HPROT`` and
``HMASTLOCK`` are not ports, and bursts are served as single transfers.

=================== === ===== =========== ========= ==== ======= =========================================
Port                Dir Width Clock       Budget    Edge Reset   Meaning
=================== === ===== =========== ========= ==== ======= =========================================
``ahb_hsel``        in  1     ``ahb_clk`` 11 ns in  N    ignored Slave select from the fabric decoder
``ahb_haddr``       in  14    ``ahb_clk`` 11 ns in  N    ignored Byte address in the 16 KB window
``ahb_htrans``      in  2     ``ahb_clk`` 11 ns in  N    ignored Transfer type, bit 1 marks a transfer
``ahb_hwrite``      in  1     ``ahb_clk`` 11 ns in  N    ignored Write when high
``ahb_hsize``       in  3     ``ahb_clk`` 11 ns in  N    ignored Transfer size, only 2 (32 bits) served
``ahb_hwdata``      in  32    ``ahb_clk`` 11 ns in  N    ignored Write data, in the data phase
``ahb_hready``      in  1     ``ahb_clk`` 11 ns in  N    ignored Previous transfer on the bus has ended
``ahb_hreadyout``   out 1     ``ahb_clk`` 11 ns out N    1       Low while this slave inserts wait states
``ahb_hrdata``      out 32    ``ahb_clk`` 11 ns out N    none    Read data, see 5.3
``ahb_hresp``       out 1     ``ahb_clk`` 11 ns out N    0       High for an ERROR response
``ahb_irq``         out 1     ``ahb_clk`` 11 ns out N    0       Run-limit interrupt, level, active high
=================== === ===== =========== ========= ==== ======= =========================================

2.5 Scan and test
~~~~~~~~~~~~~~~~~

The scan ports are used only in shift mode (section 8). In functional mode
``scan_en`` and ``test_mode`` must be held low.

=============== === ===== ============== ========== ==== ===== ============================================
Port            Dir Width Clock          Budget     Edge Reset Meaning
=============== === ===== ============== ========== ==== ===== ============================================
``scan_en``     in  1     shift clocks   16 ns in   W    n/a   Shift enable of every scan flip-flop
``test_mode``   in  1     static         none       W    n/a   Opens every clock gate and bypasses the
                                                                reset synchronizers
``scan_in``     in  8     shift clocks   16 ns in   W    n/a   Chain inputs, bit i feeds chain i
``scan_out``    out 8     shift clocks   16 ns out  E    none  Chain outputs, bit i ends chain i
=============== === ===== ============== ========== ==== ===== ============================================

Before the chains are stitched, ``scan_out`` is tied to zero. In the stitched
netlist each bit is the output of the last flip-flop of its chain and toggles
with the function in functional mode.

2.6 Timing environment
~~~~~~~~~~~~~~~~~~~~~~

The port budgets are the specification's. The table below gives the external
delays and the time left inside the block before the 0.4 ns setup
uncertainty. Minimum external delays are 0 ns for the hold checks.

=================================== ====== ============ ========= =========== ========= =====
Ports                               Mode   Clock        Period ns External ns Inside ns Load
=================================== ====== ============ ========= =========== ========= =====
``in_*``                            func   ``core_clk`` 13.333    5.3         8.03      n/a
``out_*``                           func   ``core_clk`` 13.333    6.0         7.33      10 fF
``ahb_h*`` inputs, ``ahb_rst_n``    func   ``ahb_clk``  20.0      11.0        9.0       n/a
``ahb_h*`` outputs, ``ahb_irq``     func   ``ahb_clk``  20.0      11.0        9.0       20 fF
``scan_*``                          shift  both         40.0      16.0        24.0      10 fF
=================================== ====== ============ ========= =========== ========= =====

Data inputs are driven by a ``sky130_fd_sc_hd__buf_2`` and clock inputs by a
``sky130_fd_sc_hd__clkbuf_8``. Timing is signed off at ss, 1.60 V, 100 C for
setup and at ss and ff for hold, with 5% on-chip variation and a hold
uncertainty of 50 ps. ``core_rst_n`` has no budget, because in functional mode
it reaches flip-flops only through reset synchronizers. ``test_mode`` is a
constant in each mode.

3 Tone input protocol
---------------------

A beat is a cycle with ``in_valid`` high. Beat p of a symbol carries tones 2p
and 2p+1, and a symbol has 1,024 beats. ``in_sos`` marks beat 0, and
``in_dtu`` is sampled with it. ``in_sos`` and ``in_dtu`` are ignored while
``in_valid`` is low. There is no back-pressure, so every beat is taken in the
cycle it is presented.

In normal traffic the FFT sends 1,024 beats with gaps anywhere, all within
1,100 cycles of beat 0, and starts the next symbol 1,562 or 1,563 cycles after
the previous ``in_sos`` (a symbol period of 1,562.5 cycles). The cycle rules
below are those of the specification, section 3, and give the outcome of
every other case. An accepted ``in_sos`` is one that starts a symbol.

========================================================== =============================================== ================
Case                                                       Outcome                                         Counted in
========================================================== =============================================== ================
``in_sos`` with ``CTRL.ENABLE`` set, first since reset or  Symbol starts, the beat has index 0             n/a
1,562 or more cycles after the last accepted ``in_sos``
Beat without ``in_sos`` in an open symbol with fewer than  Takes the next index                            n/a
1,024 beats, less than 1,100 cycles after beat 0
Beat with index 1,023                                      Symbol closes                                   n/a
Open symbol with fewer than 1,024 beats at cycle 1,100     Symbol closes incomplete, sent with tones zero  ``INCOMPLETE``
after beat 0                                               from the first missing beat, ``out_erase`` set
Beat 1,100 or more cycles after beat 0, or after index     Dropped                                         ``DROP_BEATS``
1,023
``in_sos`` less than 1,562 cycles after the last accepted  Dropped                                         ``DROP_SOS``
``in_sos``, or with ``CTRL.ENABLE`` clear
Beats after a dropped ``in_sos``, up to the next accepted  Dropped, and an open symbol gets no more beats  ``DROP_BEATS``
``in_sos``
Beat with no open symbol and no accepted ``in_sos``        Dropped                                         ``DROP_BEATS``
``CTRL.ENABLE`` cleared while a symbol is open             The symbol is finished normally                 n/a
Beat before the third rising edge of ``core_clk`` with     Ignored                                         none
``core_rst_n`` high
========================================================== =============================================== ================

An incomplete symbol is fitted, judged and logged like any other. A dropped
``in_sos`` is counted once in ``DROP_SOS``, and the beats that follow it are
counted in ``DROP_BEATS``.

4 Tone output protocol
----------------------

Every closed symbol leaves as 1,024 beats on 1,024 consecutive cycles, in the
order the symbols closed. Beat p carries tones 2p (``out_tone0``) and 2p+1
(``out_tone1``), ``out_sos`` is high on beat 0 only, and ``out_erase`` and
``out_dtu`` hold the same value on every beat of the symbol. The decoder
cannot stall the output. Tone values follow the specification, section 5.

The first beat of a symbol, with its flag, is on the ports at most 52 cycles
after the edge that samples its last input beat, or for an incomplete symbol
the edge 1,100 cycles after its first beat (the specification, section 5.1).
Because two accepted ``in_sos`` are at least 1,562 cycles apart, two output
symbols are separated by at least 409 cycles with ``out_valid`` low (1,485
cycles between the two closes, less 52 cycles of latency and 1,024 beats).

5 AHB-Lite slave
----------------

5.1 Transfers
~~~~~~~~~~~~~

An address phase is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high, so NONSEQ and SEQ are served alike and IDLE and BUSY
get a zero-wait OKAY. Every taken transfer that passes the checks of 5.2 is
carried to the core through the bus bridge, one at a time. The slave holds
``ahb_hreadyout`` low until the core answers, so transfers complete in the
order they were issued, and a read after a write to the same location returns
the written value. Reads have no side effects.

The wait states of a transfer are its data-phase cycles with
``ahb_hreadyout`` low. Their bounds are listed below.

============================================ ===================================================
Transfer                                     Wait states
============================================ ===================================================
Register, or table port with no stream use   At most 12
Basis table while reconstruction reads it    At most 12, plus up to 64 x ``NOTCHES`` core
                                             cycles (42.7 x ``NOTCHES`` ``ahb_clk`` cycles)
Erasure map in the cycle of a log write      At most 12, plus 1 core cycle
First transfer after ``ahb_rst_n`` is        At most 24, because the bridge arms 8 ``ahb_clk``
released                                     cycles after the reset ends
While the core is in reset                   See 7.5
============================================ ===================================================

5.2 ERROR responses
~~~~~~~~~~~~~~~~~~~

An ERROR response takes two cycles with ``ahb_hresp`` high, the first with
``ahb_hreadyout`` low. A transfer that ends with ERROR changes nothing, except
in the core reset case of 7.5. The cases are these.

============================================================ ==========================
Case                                                         Crosses to the core
============================================================ ==========================
``ahb_hsize`` other than 2                                   no
``ahb_haddr[1:0]`` other than 0                              no
Address in 0x1800 to 0x1FFF                                  yes
Register offset not listed in 6.3, including ``NOTCH_n``     yes
with n of ``NOTCHES`` or more
Write to the erasure map                                     yes
Write to a register of access R                              yes
Access in flight when the AHB side sees the core in reset    yes
Access that waited 64 ``ahb_clk`` cycles from its address    no
phase for a core reset (7.5)
============================================================ ==========================

5.3 Read data
~~~~~~~~~~~~~

``ahb_hrdata`` is valid only in the cycle in which ``ahb_hreadyout`` returns
high at the end of a read with an OKAY response. At every other time,
including reset and the cycles of an ERROR response, its value is not defined
and must be ignored.

5.4 Interrupt
~~~~~~~~~~~~~

``ahb_irq`` is high while ``STATUS.RUN_LIMIT`` and ``CTRL.IRQ_EN`` are both
set. It is a level that crosses from a core register through a two-stage
synchronizer and the output register, so it follows a change of either bit
within 5 ``ahb_clk`` cycles, also after ``ahb_rst_n`` is released, and it can
still be high for those cycles after the write that clears
``STATUS.RUN_LIMIT`` has completed.

6 Register and table map
------------------------

6.1 Address map
~~~~~~~~~~~~~~~

The 16 KB window is addressed by ``ahb_haddr[13:0]`` and divided as below.
Only aligned 32-bit transfers are served.

================= ================================ ============== =====================================
Address           Contents                         Access         Entry
================= ================================ ============== =====================================
0x0000 to 0x0FFF  Tone map, 1,024 entries          Read and write Entry p at 0x0000 + 4p
0x1000 to 0x17FF  Basis table, 512 words           Read and write Word w at 0x1000 + 4w
0x1800 to 0x1FFF  Unmapped                         ERROR          n/a
0x2000 to 0x2FFF  Erasure map, 1,024 entries       Read only      Entry s at 0x2000 + 4s
0x3000 to 0x3FFF  Registers                        See 6.3        Offset from 0x3000
================= ================================ ============== =====================================

6.2 Tables
~~~~~~~~~~

The tables are SRAM. Their contents are not defined after power-up and are
kept through both resets. Table contents are not defined after shift mode.
Their word formats are these.

==================== ========== ======================================================================
Word                 Bits       Contents
==================== ========== ======================================================================
Tone map entry p     [3:0]      Code of tone 2p
                     [7:4]      Code of tone 2p+1
                     [31:8]     Read as zero, ignored on writes
Basis word w < 480   [7:0]      b1 of tone 2p, signed, value b/128
                     [15:8]     b2 of tone 2p
                     [23:16]    b1 of tone 2p+1
                     [31:24]    b2 of tone 2p+1
Basis word 480 + 2n  [15:0]     g11 of slot n, signed
                     [31:16]    g12 of slot n, signed
Basis word 481 + 2n  [15:0]     g22 of slot n, signed
                     [20:16]    gsh of slot n, unsigned
                     [31:21]    Stored and read back, not used
Erasure map entry s  [6:0]      DTU index of the symbol logged as s
                     [7]        Erasure flag of that symbol
                     [31:8]     Read as zero
==================== ========== ======================================================================

A tone code has the class in bits [1:0] (0 data, 1 pilot, 2 monitor, 3
masked) and the pilot reference signs in bits [3:2] (bit 2 for I, bit 3 for
Q, set for negative). Each basis word below 480 holds one tone pair of a notch
window, where tone 2p is the first tone of the beat that uses the word. The
words from 480 + 2 ``NOTCHES`` to 511 are plain storage, and every basis word
reads back as written. The erasure map entry of a symbol is entry
(``SYMBOL_COUNT`` modulo 1,024), taken before ``SYMBOL_COUNT`` increments.

6.3 Registers
~~~~~~~~~~~~~

The registers are listed below. Offsets not listed give ERROR.

====== ================ ====== ============
Offset Name             Access Reset
====== ================ ====== ============
0x000  CTRL             RW     0x00000000
0x004  COMMAND          W      0x00000000
0x008  STATUS           R/W1C  0x00000001
0x00C  PILOT_AMP        RW     0x00000200
0x010  K_PILOT          RW     0x00000030
0x014  K_RESID          RW     0x00000030
0x018  ABS_PILOT        RW     0xFFFFFFFF
0x01C  ABS_RESID        RW     0xFFFFFFFF
0x020  RUN_LIMIT        RW     0x00000008
0x024  SYMBOL_COUNT     R      0x00000000
0x028  ERASED_COUNT     R      0x00000000
0x02C  DROP_BEATS       R      0x00000000
0x030  DROP_SOS         R      0x00000000
0x034  INCOMPLETE       R      0x00000000
0x038  LAST_PILOT       R      0x00000000
0x03C  LAST_RESID       R      0x00000000
0x040  PILOT_MEAN       R      0x00000000
0x044  PILOT_MAD        R      0x00000000
0x048  NOTCH_BUSY       R      0x00000000
0x04C  INFO             R      0x000001NN
0x100  NOTCH_0          RW     0x00000000
0x104  NOTCH_1 ...      RW     0x00000000
====== ================ ====== ============

``NOTCH_n`` is at 0x100 + 4n for n below ``NOTCHES``, and NN is ``NOTCHES`` in
hexadecimal. Bits not listed in the field table read as zero and are ignored
on writes. A write to a register of access R ends with ERROR. Every register
is set to its reset value by ``core_rst_n`` and is not changed by
``ahb_rst_n``.

The fields and the outcome of each access are listed below, with N standing
for ``NOTCHES``.

================ ======= ============== ====== ===== ================================================
Register         Bits    Field          Access Reset Outcome
================ ======= ============== ====== ===== ================================================
CTRL             [0]     ENABLE         RW     0     Set, an ``in_sos`` can start a symbol. Cleared,
                                                     no symbol starts and an open one is finished
CTRL             [1]     IRQ_EN         RW     0     Enables ``ahb_irq``
COMMAND          [0]     STATS_RESTART  W      0     Writing 1 empties the statistics and sets
                                                     ``STATUS.WARMUP``. A restart leaves the erase
                                                     run counter unchanged. Writing 0 does nothing.
                                                     Reads 0
STATUS           [0]     WARMUP         R      1     Set while fewer than 16 symbols are held in the
                                                     statistics. Writes are ignored
STATUS           [1]     RUN_LIMIT      W1C    0     Set at an erased symbol that finds the erase
                                                     run at ``RUN_LIMIT`` or more, which also
                                                     restarts the warm-up. Writing 1 clears it
PILOT_AMP        [10:0]  P              RW     0x200 Pilot amplitude, unsigned
K_PILOT          [7:0]   K              RW     0x30  Pilot multiple, unsigned, value K/8
K_RESID          [7:0]   K              RW     0x30  Residual multiple, unsigned, value K/8
ABS_PILOT        [31:0]  THRESHOLD      RW     all 1 Pilot error threshold during warm-up
ABS_RESID        [31:0]  THRESHOLD      RW     all 1 Residual threshold during warm-up
RUN_LIMIT        [7:0]   LIMIT          RW     8     Longest erase run without ``RUN_LIMIT`` status
SYMBOL_COUNT     [15:0]  COUNT          R      0     Symbols logged, wraps at 2^16
ERASED_COUNT     [15:0]  COUNT          R      0     Symbols erased, wraps at 2^16
DROP_BEATS       [15:0]  COUNT          R      0     Dropped beats, wraps at 2^16
DROP_SOS         [15:0]  COUNT          R      0     Dropped ``in_sos`` beats, wraps at 2^16
INCOMPLETE       [15:0]  COUNT          R      0     Incomplete symbols, wraps at 2^16
LAST_PILOT       [31:0]  PE             R      0     Pilot error of the last judged symbol
LAST_RESID       [31:0]  RSUM           R      0     Residual sum of the last judged symbol
PILOT_MEAN       [31:0]  MEAN           R      0     Mean of the statistics, 0 during warm-up
PILOT_MAD        [31:0]  MAD            R      0     Mean absolute deviation, 0 during warm-up
NOTCH_BUSY       [N-1:0] BUSY           R      0     Bit n set while slot n is in use (6.4)
INFO             [7:0]   NOTCHES        R      NN    Number of notch slots
INFO             [15:8]  VERSION        R      1     Register map version
NOTCH_n          [9:0]   START          RW     0     First beat s of the window
NOTCH_n          [16:10] LENGTH         RW     0     Window length l in beats. 0 matches no beat,
                                                     and a value above 64 is used as 64
NOTCH_n          [25:17] BASE           RW     0     Basis word a of beat s
NOTCH_n          [31]    ENABLE         RW     0     Slot enabled
================ ======= ============== ====== ===== ================================================

Beat p is in the window of slot n when the slot is enabled and s <= p < s + l.
Where windows overlap, the lowest slot wins, and the beat belongs to that slot
alone, for the fit and the correction. The basis word of beat p is
(a + p - s) modulo 512, and software keeps a + l at 480 or less.

6.4 Notch slot use
~~~~~~~~~~~~~~~~~~

``NOTCH_BUSY`` bit n is set while slot n is enabled in ``NOTCH_n``, or enabled
in the sample of a symbol that is open, being solved, waiting or being sent.
After ENABLE of a slot is cleared, its bit clears at most 2,176 cycles
(29.0 us) after the write reaches the register. The last symbol that can hold
the slot was accepted before the write, closes within 1,100 cycles of its
first beat and has left 52 + 1,024 cycles later.

7 Concurrent requests
---------------------

This section gives the outcome wherever two requests meet on one address or
resource. Where it says the order is free, either outcome is correct and a
testbench must accept both.

7.1 Table ports
~~~~~~~~~~~~~~~

Each table macro has a read-write port 0 and a read port 1. Where a stream
user and an AHB access share a port, the stream user wins and the access
waits. The users and the longest wait are these.

=================== ========================== ======================== ================================
Port                Stream user                AHB use                  Longest wait of an AHB access
=================== ========================== ======================== ================================
Tone map port 0     none                       read and write           none
Tone map port 1     ingress reads              none                     n/a
Basis port 0        reconstruction reads       read and write           64 x ``NOTCHES`` core cycles
Basis port 1        fit engine reads           none                     n/a
Erasure map port 0  erasure log writes         read                     1 core cycle
Bank macros port 0  ingress writes,            none                     n/a
                    reconstruction reads
=================== ========================== ======================== ================================

The fit engine uses basis port 1 for the beats of a symbol and then for its
solve. The two never overlap, and a symbol never shares the port with the
next one, because at least 462 idle input cycles follow every symbol. Ingress
and reconstruction never use the same bank at once. A bank is written again
at least 3,124 cycles after its previous symbol started, and that symbol has
left by cycle 2,176.

7.2 One address on the two ports of a macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An AHB write on port 0 is not issued in a cycle in which port 1 reads the
same address, because the macro gives no defined read value then. It waits
while the reader's port pins hold that address or will hold it at the next
edge, which is one cycle in normal traffic. The port 1 read returns the
contents before the write, and the AHB transfer ends with OKAY that much
later. This applies to the tone map (against ingress) and to the basis
table (against the fit engine).

The tables are not sampled per symbol. A tone map write applies from the first
read of that entry after the write lands, and a basis write from the first
read of that word, so a write during traffic can apply to part of a symbol.
Ingress reads no tone map entry from 1,100 cycles after the write that clears
``CTRL.ENABLE`` has landed until ENABLE is set again. Basis and inverse Gram
words of an enabled slot are changed only by the procedure of 10.3.

7.3 Erasure map against the log
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An AHB read of the erasure map in the cycle of a log write waits one core
cycle. If it reads the entry being written, it returns the new entry. An entry
is overwritten 1,024 logged symbols later (about 21.3 ms at one symbol every
1,562.5 cycles). Reads of ``SYMBOL_COUNT`` and of an entry are separate
transfers, so a symbol can be logged between them.

7.4 Registers against the stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes where a register access meets the stream are listed below.

==================================================== =========================================================
Requests                                             Outcome
==================================================== =========================================================
``NOTCH_n`` write while a symbol is open, being      Applies from the next accepted symbol. The open and
solved or sent                                       queued symbols keep the sample taken at their
                                                     ``in_sos`` for fit, pilot error and reconstruction
``NOTCH_n`` write landing in the cycle of an         Order free: the write is in that symbol's sample, or
accepted ``in_sos``                                  applies from the next one
``CTRL.ENABLE`` write landing in the cycle of an     Order free: the ``in_sos`` is accepted, or dropped and
``in_sos``                                           counted in ``DROP_SOS``
``PILOT_AMP``, ``K_PILOT``, ``K_RESID``, ``ABS_*``   Not sampled per symbol. A change applies from the next
or ``RUN_LIMIT`` write during traffic                beat or decision that uses it, so a ``PILOT_AMP`` write
                                                     can apply to part of a symbol's pilots
``COMMAND.STATS_RESTART`` in the cycle of a          Order free: the statistics are left empty, or hold only
statistics push                                      that symbol
``COMMAND.STATS_RESTART`` landing between a          Order free for that decision, whose thresholds were
symbol's close and its decision                      formed in the ten cycles after the close (specification,
                                                     section 9). The statistics are then left empty, or hold
                                                     only that symbol
Write 1 to ``STATUS.RUN_LIMIT`` in the cycle of a    The new event wins and the bit stays set
run-limit event
Counter read in the cycle of its increment           Order free: the value before or after the increment
``PILOT_MEAN`` or ``PILOT_MAD`` read within 20       Not defined. Outside those cycles the value belongs to
cycles of a statistics push or restart               the statistics after the last push or restart
``LAST_PILOT``, ``LAST_RESID``, ``PILOT_MEAN`` or    Each read is separate, so two reads can belong to
``PILOT_MAD`` read one after another                 different symbols
``NOTCH_BUSY`` read                                  The slot use in the core cycle of the read
Registers that a symbol's decision changes           Its erasure-map entry, ``SYMBOL_COUNT``,
                                                     ``ERASED_COUNT``, ``LAST_PILOT``, ``LAST_RESID`` and
                                                     ``STATUS.RUN_LIMIT`` change by its first output beat,
                                                     ``INCOMPLETE`` 2 cycles after its close, and
                                                     ``DROP_BEATS`` and ``DROP_SOS`` 2 cycles after the edge
                                                     that samples the dropped beat
==================================================== =========================================================

7.5 Resets
~~~~~~~~~~

Each reset can be asserted alone, at any time, and in mid-traffic. The
outcomes are these (the specification, section 7.3).

==================================================== =========================================================
Event                                                Outcome
==================================================== =========================================================
``core_rst_n`` asserted                              Tone outputs go to zero. Framing, statistics, counters,
                                                     registers and queues are cleared, and symbols in the
                                                     block are lost. Tables keep their contents
Access in flight when the AHB side sees the core in  Ends with ERROR. A table write may or may not have
reset                                                landed, and it is never repeated
Access arriving while the AHB side sees the core in  Waits. Completes normally if the AHB side sees the
reset                                                core out of reset within 64 ``ahb_clk`` cycles of the
                                                     address phase, else ends with ERROR. The AHB side sees
                                                     it about 6 ``ahb_clk`` cycles after ``core_rst_n``
                                                     rises, so the access completes when ``core_rst_n``
                                                     rises up to 58 cycles after its address phase
Access in the first ``ahb_clk`` cycle after          Waits until the core side is out of reset, then
``core_rst_n`` is released                           completes normally
Beat before the third rising edge of ``core_clk``    Ignored. The beat sampled at that edge is the first that
with ``core_rst_n`` high                             can be accepted
``ahb_rst_n`` asserted                               Asserted asynchronously: ``ahb_hreadyout`` goes high,
                                                     ``ahb_hresp`` and ``ahb_irq`` low at once. The core
                                                     keeps processing with its registers
Core access pending when ``ahb_rst_n`` is asserted   Order free: completed whole or dropped whole, never in
                                                     part and never repeated
Access in the first ``ahb_clk`` cycle after          Taken and completed normally
``ahb_rst_n`` is released
==================================================== =========================================================

The AHB half of the bridge sees the core reset through a ``reset_sync`` and a
``sync_2ff`` on ``ahb_clk``, and the core half sees the AHB reset the same way
on ``core_clk``. After a reset, each half takes a new request or answer from
the other only after it has seen the other's toggle at its reset value.

8 Scan and test
---------------

The block has two modes, set by static pins. In shift mode the tester drives
both clocks at 40 ns (25 MHz) and holds both resets high.

=========== =========== ============= =============================================
Mode        ``scan_en`` ``test_mode`` Use
=========== =========== ============= =============================================
func        0           0             Normal operation
shift       1           1             Load and unload of the scan chains
=========== =========== ============= =============================================

``test_mode`` opens the three clock gates (``u_gate_front``, ``u_gate_recon``
and ``u_gate_stats``) and bypasses the reset synchronizers, so every
flip-flop shifts and the reset pins reach the flip-flops directly. Eight
chains run from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the
east edge. They are stitched by location after placement. No chain mixes the
two clock domains, and no chain ends on the first stage of a synchronizer.
Chain 7 holds the ``ahb_clk`` flip-flops and chains 0 to 6 share the
``core_clk`` flip-flops. The SRAM macros and the latches inside the clock
gates are not in the chains. The chain lengths are given by the scan report
of the stitched netlist.

9 Pin order
-----------

9.1 Order per edge
~~~~~~~~~~~~~~~~~~

The flow places the pins in the order below, which is the hand-off pin order.
Each bus is placed from its highest bit in the direction given. West and east
pins are on met3, and north pins on met2 and met4. On the west and east edges
the pins are spread over the span of the central band, and on the north edge
over the gap between ``u_bank_b1`` and ``u_bank_b2`` (the specification,
section 10).

===== ============== =============================================================================
Edge  Direction      Pins in order
===== ============== =============================================================================
West  north to south ``core_clk``, ``core_rst_n``, ``in_valid``, ``in_sos``, ``in_dtu[6]`` to
                     ``in_dtu[0]``, ``in_tone0_i``, ``in_tone0_q``, ``in_tone1_i``,
                     ``in_tone1_q`` (each ``[11]`` to ``[0]``), ``scan_en``, ``test_mode``,
                     ``scan_in[7]`` to ``scan_in[0]``
East  north to south ``out_valid``, ``out_sos``, ``out_erase``, ``out_dtu[6]`` to ``out_dtu[0]``,
                     ``out_tone0_i``, ``out_tone0_q``, ``out_tone1_i``, ``out_tone1_q`` (each
                     ``[11]`` to ``[0]``), ``scan_out[7]`` to ``scan_out[0]``
North west to east   ``ahb_hrdata[31]`` to ``ahb_hrdata[0]``, ``ahb_hresp``, ``ahb_hreadyout``,
                     ``ahb_irq``, ``ahb_clk``, ``ahb_rst_n``, ``ahb_hsel``, ``ahb_hready``,
                     ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
                     ``ahb_haddr[13]`` to ``ahb_haddr[0]``, ``ahb_hwdata[31]`` to
                     ``ahb_hwdata[0]``
South n/a            No signal pins
===== ============== =============================================================================

``core_clk`` and ``core_rst_n`` are placed at the top of the west pins, above
the tone map and level with the row where the root clock gates stand. The
west edge has 69 pins, the east edge 66 and the north edge 91.

9.2 Supply
~~~~~~~~~~

The supply nets ``vccd1`` and ``vssd1`` are block pins on the met5 straps of the
power grid, which run over the whole block. Static IR drop is signed off
within 3% of the supply on each net from these pins inward, so the drop of the
grid above the block adds to it.

10 Integration notes
--------------------

10.1 Clocks and resets
~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` and ``ahb_clk`` have no phase or frequency relation, and the only
crossings are inside the bus bridge. The wait states and the 64-cycle timeout
are stated for 75 MHz and 50 MHz.

Both resets are asserted at power-up and can be released in either order.
Either can later be asserted alone. A core reset clears the registers, so
software must program them again after it, but the tables keep their
contents. An AHB reset leaves the core running.

After ``core_rst_n`` is released, the beat sampled at the third rising edge of
``core_clk`` with ``core_rst_n`` high is the first that can be accepted (the
specification, section 3). Because ``CTRL.ENABLE`` resets to 0, the first
symbol accepted in practice is the first ``in_sos`` that meets the spacing
rule after the write that sets ENABLE has landed. The statistics start in
warm-up, with ``STATUS.WARMUP`` set.

10.2 Bring-up
~~~~~~~~~~~~~

The table contents are not defined after power-up. Software programs the
block in this order:

1. Write the tone map (1,024 entries).
2. Write the basis words of every window and the inverse Gram words of every
   slot that will be enabled.
3. Write ``PILOT_AMP``, the multiples, the warm-up thresholds and
   ``RUN_LIMIT``.
4. Write ``NOTCH_n`` for each slot, with ENABLE set where the slot is used.
5. Write ``CTRL`` with ENABLE set, and IRQ_EN if the interrupt is used.

The erasure map holds defined entries only for the symbols logged since the
last core reset, that is entries 0 to ``SYMBOL_COUNT`` - 1 until the count
passes 1,024.

10.3 Changing a notch slot
~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot's window, basis words and inverse Gram words must change together
(the specification, section 6.3). Software changes a slot during traffic as
follows:

1. Write ``NOTCH_n`` with ENABLE clear.
2. Read ``NOTCH_BUSY`` until bit n is zero (at most 2,176 cycles, 6.4).
3. Write the slot's basis words and its two inverse Gram words.
4. Write ``NOTCH_n`` with the new window and ENABLE set.

The slot then applies from the next accepted symbol. The other slots keep
running throughout. A window or enable change alone needs no procedure and
also applies from the next accepted symbol.

10.4 Other table changes
~~~~~~~~~~~~~~~~~~~~~~~~

The tone map and ``PILOT_AMP`` are used as they stand, beat by beat. To change
them without mixing old and new values in one symbol, software writes them
between upstream slots, or clears ``CTRL.ENABLE`` and waits 1,100 cycles
(14.7 us) before writing.

10.5 Interrupt and erasure log
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ahb_irq`` is a level in the ``ahb_clk`` domain. A handler reads ``STATUS``,
writes 1 to ``STATUS.RUN_LIMIT`` and must tolerate ``ahb_irq`` staying high
for up to 5 ``ahb_clk`` cycles after that write completes (5.4). To read the
erasure log, software reads ``SYMBOL_COUNT`` and then the entries below it,
and must read each entry within 1,024 symbols of its logging.
