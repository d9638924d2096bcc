===========================================
Fifth pass: clock nets first, release build
===========================================

The fifth pass keeps the netlist, floorplan and clock tree of the fourth
(record route-pass4) and changes only the global route: the clock nets are
routed first, alone, and the other nets around them. It is the third
attempt on the clock class after the root-gate trials cts-rA and cts-rB of
the fourth pass, and follows the next step that record names. Trials ran at
4 threads on copies of the flow, on the tree of the release build of the
fourth pass's flow (below).

Where the clock lost its time
=============================

The release build at commit 057ab33 (``make signoff CORES=8`` from a clean
checkout, with the router cap of the fourth pass on the command line) gave
the fourth pass's tree step and global route to the last digit: setup at ss
+0.048 ns after the tree (cts-p7, as cts-p6) and 2,775 of overflow with
-2.233 ns at global route (grt-p7, as grt-p6).

``scripts/report_clock_tree.tcl`` with ``FLUTING_PARASITICS=global_routing``
now reads the tree on the parasitics of a global route. On grt-p7 it gives
5.985 ns of insertion and 2.177 ns of skew, against 4.003 and 0.575 ns on
the placement estimates of the tree step and 6.026 and 2.253 ns on the
extracted final database of the fourth pass: the global route alone sets
what the tree loses. The latest sink is a basis port-1 read register
(u_basis.dout1[21]) in both.

Routed alone on an empty grid (a trial session, not the flow), the 995
clock nets and 227 port nets route in one second with no overflow. In the
same session the full one-phase route overflows by 2,795 and sends
clock_stats_head_0_net and clock_free_leaf_50_3_net over the macros for
834 um.

Clock nets first
================

``FLUTING_CLOCK_FIRST = 1`` (flow/global_route.tcl) makes the flow's first
global route run in two phases. Phase 1 routes the clock nets, and the nets
of ports, with every other signal net marked special, so that the router
leaves it out. The router stops when a pin of a net it has never seen
changes inside an incremental route, so each held net is then taken off
the design and, inside ``global_route -start_incremental``, made again with
its name and pins; ``-end_incremental`` routes only those nets, with the
rounds against overflow, around the clock routes, which it does not move.
The committed form gives the trial's figures to the last digit (run
grt-cf2).

========= ================================== ========= ============ ========== ========== ========= =========== ==========
Run       Change                             Overflow  Over macros  Setup ss   TNS ss     Hold ss   Insertion   Skew
========= ================================== ========= ============ ========== ========== ========= =========== ==========
grt-p7    none (the fourth pass's flow)      2,775     1,327        -2.233     -55.08     -0.843    5.985       2.177
grt-cf    clock nets first                   3,559     2,048        -1.205     -39.17     -0.089    4.752       1.006
cts-rBcf  clock nets first, root gates       3,455     1,885        -2.424     -41.20     -0.038    4.573       0.872
          below the basis (x = 1125,
          y = 560 um)
========= ================================== ========= ============ ========== ========== ========= =========== ==========

Overflow over macros is that of the report's tiles of no capacity, as in
record route-pass4;
insertion and skew are at ss with derates on global-route parasitics.

.. image:: grt-cf.png

With the clock nets first, setup at ss gains 1.03 ns, hold at ss nearly
meets and the tree loses 0.75 ns of insertion and 0.43 ns of skew to the
route instead of 1.98 and 1.60. The price is 784 more overflow, 721 of it in tiles
of no capacity and 276 over the basis alone, and 175 in the upper sub-band above it (x = 750 to
1250 um, y = 1000 to 1250 um): the clock routes now hold tracks there, and
the signal nets that met them go over the basis. Moving the root gates
below the basis took 104 of that back and 0.13 ns more skew off, but lost
1.2 ns of setup on the longer trunk, as cts-rB did; it was not taken.
Commit 0004ee0 sets ``FLUTING_CLOCK_FIRST = 1``.

Release build of the fifth pass
===============================

(figures follow)
