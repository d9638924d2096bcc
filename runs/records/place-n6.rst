=======================================================
First synthesis at 6 slots and trial placement
=======================================================

Run ``place-n6``: ``make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk
place`` at commit 342e810 (``NOTCHES`` = 6), 4 threads, in ``build/lead/n6``.
Slow corner ss 1.60 V 100 C, scan flip-flops in, clock gates in, 5% derates,
0.4 ns setup uncertainty, ideal clocks.

Size
----

The flow's synthesis gave 96,918 cells at 8 slots (run ``synth-v0``) and
92,713 cells at 6 slots, with 563,286 um2 of standard cells. About 2,100
cells go with each slot. No value from 6 to 12 comes near the 37,000-cell
estimate, because the delay-driven mapping that meets timing (record
synth-settings) builds adders and multipliers from many small NAND2 and
inverter cells. ``NOTCHES`` is set to 6, the value nearest the estimate.

Outline
-------

The floorplan script derived the core from the measured cell area::

    Floorplan: core 2214.90 x 1672.80 um (aspect 1.324), bank gaps 82.8 um
    [INFO IFP-0102] Core area:                      3705084.720 um^2

Timing
------

Placed worst setup slack was -0.96 ns with -7.34 ns total, against the aim of
-0.67 ns. All 30 failing endpoints were in ``fit_engine``, in the first stage
of the solve multipliers::

    Startpoint: u_fit_engine.op_flags[0]$_DFF_P_
    Endpoint: u_fit_engine.g_solve_multiplier[0].part_low[26]$_DFF_P_
      2.39 ^ place22059/X (sky130_fd_sc_hd__buf_12)     fanout 23
      4.74 ^ place20174/X (sky130_fd_sc_hd__buf_12)     after the factor select
                                 -0.96   slack (VIOLATED)

The phase flag fanned out through 2.4 ns of buffers to the select of the
inverse Gram factor, which then crossed 0.7 ns of wire from the ``u_basis``
read register before the 16 x 14 partial product. Commit 66fc2ce registers
the selected factors and the accumulator operands before the multipliers
(one more cycle of latency).

Second placement
----------------

Run ``place-n6b`` at commit 66fc2ce, 6 threads, missed by more::

    Startpoint: u_fit_engine.sel_slot[2]$_DFF_P_
    Endpoint: u_fit_engine.g_slot[0].sum_energy[20]$_SDFFE_PP0P_
      5.63 v place14599/X (sky130_fd_sc_hd__buf_12)     fanout 21, select tree
      7.54 v place13882/X (sky130_fd_sc_hd__buf_2)      after the six-way read
                                 -2.99   slack (VIOLATED)

Every slot's accumulators were read back through one six-way multiplexer,
shared with the solve, before their add, so the loop held the select tree,
the multiplexer and a 32-bit adder. The first placement had only been lucky
on it. The pilot-error sum also had its saturation inside its loop
(-1.01 ns on 31 endpoints). Commit 67ffcd3 gives each slot its own adders,
so the multiplexer serves only the solve, and sums the pilot error in 37 bits
with the saturation on the way out. Run ``place-n6c`` repeats the placement.

=================== ============ ============ ============
Figure              place-n6     place-n6b    place-n6c
=================== ============ ============ ============
Commit              342e810      66fc2ce      67ffcd3
Cells (synthesis)   92,713       92,713       99,646
WNS (ns)            -0.96        -2.99        +0.54
TNS (ns)            -7.34        -260.78      0.00
=================== ============ ============ ============

The per-slot adders cost about 6,900 cells. Placed timing of place-n6c meets
setup at the slow corner with +0.54 ns of worst slack. The floorplan check on
it met every target::

    core width                                          2236.98 um
    core height                                         1686.40 um
    utilization outside macros (42 to 45)                  43.3 %    ok
    core aspect W:H (1.30 to 1.40)                        1.326      ok
    gap u_bank_a0 to u_bank_a1 (at least 50)               93.8 um   ok
    Floorplan check: every target met

Hold, clock tree and routing were not run in these trials.
