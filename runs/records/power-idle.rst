=====================================
Idle power against full load
=====================================

``scripts/power_idle.sh`` runs the workload test on the netlist written from a
database (Icarus, unit delays), dumps a VCD over the full-load window and one
over the idle window of the frame (the bench's ``load_from_ns`` to
``load_to_ns`` and ``idle_from_ns`` to ``idle_to_ns``), and reports the
standard-cell power of each at the typical corner (tt 1.80 V 25 C) with the
functional constraints. The SRAM macros are left out. Every pin was annotated
in both runs.

================ ========= ======================= ========= ========= ======= ========
Run              Commit    Database                P_full mW P_idle mW Ratio   Verdict
================ ========= ======================= ========= ========= ======= ========
power-place      640a525   place-n6c, ideal clocks 18.473    4.464     0.242   FAIL
power-cts        47753db   4_cts of route-47753db  30.793    5.842     0.190   FAIL
================ ========= ======================= ========= ========= ======= ========

In power-place about 1,140 registers ran on the ungated clock and took
4.46 mW at idle, so the register gate and the SRAM read-capture gates went in
(commit d7085c6), and about 590 registers are left on the ungated branch. The
first run had no clock tree, so its clock power is low at both loads.

With the tree (power-cts) the groups were these::

    group             full (mW)  idle (mW)
    sequential           14.319      2.436
    combinational         3.477      0.001
    clock                12.997      3.404

At idle the clock group is the trunk, the ungated branch's 8 heads, middles
and leaves (all clkbuf_16) with the balance buffers in front of its leaves,
and the clock pins of the gates. The limit needs P_idle under 4.62 mW, 1.2 mW
less. The next changes are to gate the tone buffer's write staging registers
(about 200 on the ungated branch) with the write enable, and to build the
ungated branch from smaller buffers, since it drives only about 590 sinks.

The gate-level run passed the bench with the same frame marks as the RTL run
(426 s). A run with every clock gate forced open in the idle window gave a
ratio of 1.044 and POWER FAIL, and a run without the ``idle_to_ns`` mark
stopped with POWER FAIL, so the check fails on bad input. Figures rest on
placement parasitics.
