=======================================
Core clock tree built by the project
=======================================

Runs ``tree-t1`` to ``tree-t7`` and ``tree-m1`` to ``tree-m5`` took the placed
database of run place-n6c (commit 67ffcd3, before the always-open gate was in
the RTL, which these runs added by script) through the clock tree alone, with
3 threads, and measured it with ``scripts/report_clock_tree.tcl``: slow corner
ss 1.60 V 100 C, 5% derates, placement parasitics. No timing repair ran.

Tool's tree on the gated nets
-----------------------------

The back-end trial (record backend-trial) left 4.72 ns of insertion delay and
1.71 ns of skew. The first runs kept the tool's tree builder and gave it only
the four gated nets, with a buffer beside the clock pin for the trunk. The
tool then moved each gate to the centre of its own registers, and its H-tree
put 13 leaf clusters on each last-level buffer, which drove up to 0.46 pF::

     20    0.458    0.692    0.648   16.667 ^ clkbuf_4_0__f_clk_front/X (sky130_fd_sc_hd__clkbuf_16)
     24    0.087    0.163    0.566   17.234 ^ clkbuf_leaf_193_clk_front/X (sky130_fd_sc_hd__clkbuf_16)

No setting of cluster size, cluster diameter, buffer distance or level
balancing brought the insertion delay under 4.9 ns.

Own branch trees
----------------

``flow/clock_tree.tcl`` now builds the core tree itself. A clkbuf_16 beside
the west clock pin drives the trunk to the gates, which are held in the free
row nearest the core centre. Behind every gate the sinks are split by
recursive bisection into groups of equal count, and each branch has the same
four stages: head buffers beside the gate, two spreading levels and leaves of
about 20 sinks. Wide branches get up to four heads, each driving a strip of
the branch, because a single head drove 0.56 pF over the whole band. SRAM
clock pins get leaves of their own. ``flow/clock_balance.tcl`` then puts
clkbuf_2 cells in front of the early leaves, each worth 0.21 to 0.26 ns there.

======= ============================================== ============= =========
Run     Tree                                           Insertion ns  Skew ns
======= ============================================== ============= =========
trial   Tool, gates beside a root buffer (640a525)     4.719         1.709
t1      Tool on the gated nets, trunk buffer           4.979         2.228
t3      t1 with a root buffer beside the gates         5.055         2.179
t4      t3, buffers every 150 um                       5.909         2.882
t6      t1, clusters of 40 within 150 um               5.059         2.397
m1      Own tree, one head per branch                  4.418         2.027
m2      Own tree, two heads for branches over 1 mm     3.854         1.608
m3      Own tree, four heads over 1.5 mm               3.595         1.305
m3c     m3 with leaf balancing                         3.763         0.891
m5      m3c with a leaf for each SRAM clock pin        3.761         0.881
m6      Three stages, up to eight heads                3.456         1.384
m6d     m6 balanced on each leaf's latest sink         3.446         0.482
======= ============================================== ============= =========

In m5 the registers lay within 3.45 to 3.76 ns late and 3.12 to 3.40 ns
early. The rest of the skew came from the SRAM pins, whose leaves were
balanced on the rising edge although the macros act on the falling one. The
trunk and gate take about 1.1 ns (0.40 ns for the trunk buffer on 1.1 mm,
0.56 to 0.68 ns for the gate cell), and four stages behind a gate took 2.0
to 2.1 ns, which left no room under 3.5 ns.

Run m6 drops the second spreading level. Up to eight heads beside each gate
(eight for a branch over 1.5 mm wide, four over 0.75 mm, else two) drive the
middle buffers directly, which saved one stage of about 0.5 ns. Run m6d
balances each pin on its active edge and judges a leaf by its latest sink
instead of the mean, legalizing the delay buffers after each round so that
their wires are counted. It put 1,097 clkbuf_2 cells in front of early
leaves::

    Clock balance round 1: 431 leaves, latest arrival 2.238 to 3.456 ns
    Clock balance round 4: 431 leaves, latest arrival 3.226 to 3.446 ns
      registers  7130 sinks  early  2.917 to  3.118 ns, late  3.224 to  3.446 ns
      SRAMs        11 sinks  early  2.921 to  3.058 ns, late  3.228 to  3.380 ns
      insertion delay       3.446 ns  (limit 3.5)
      skew                  0.482 ns  (limit 0.6)

This is the structure that the flow now uses. It is measured on placement
estimates, before timing repair, on the netlist before the register and
read-capture gates were added.

Not run in these trials: timing repair after the tree, routing, and the
extracted parasitics that the sign-off figures need.
