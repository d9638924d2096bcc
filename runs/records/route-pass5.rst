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
grt-cfL   clock nets over 150 um first,      3,166     1,618        -2.446     -57.54     -0.091    4.722       1.025
          the 820 shorter ones with the
          signal nets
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
Routing the short clock nets (leaves and balance buffers) with the signal
nets (grt-cfL) took 393 of the overflow back and kept the tree's figures,
but setup at ss fell to -2.446 ns (TNS -57.5 ns; its paths were not read
out); it was not taken either, and was run after the pass's build had
started.
Commit 0004ee0 sets ``FLUTING_CLOCK_FIRST = 1``.

Detailed route
==============

``make signoff CORES=6`` from a clean checkout of 0004ee0 ran the pass,
with the cap of the fourth pass on the command line
(``DETAILED_ROUTE_END_ITERATION=9 SKIP_ANTENNA_REPAIR_POST_DRT=1
ECO_ROUTE_ROUNDS=10 ECO_REPAIR_ANTENNAS=0``): synthesis to the tree gave
cts-p7's figures (cts-p8), the global route those of grt-cf (grt-p8), and
the detailed route (drt-p8, 6 threads, 53 minutes) these counts, beside
those of the release build of the fourth pass's flow (drt-p7, 8 threads):

====== =========== ===========
Round  drt-p8      drt-p7
====== =========== ===========
0      50,056      48,178
1      25,099      24,295
2      23,325      23,827
3      7,740       7,320
4      3,053       2,798
5      2,153       2,028
6      1,760       1,651
7      1,615       1,394
8      1,494       1,186
9      1,406       1,131
====== =========== ===========

The route falls more slowly at the end than the fourth pass's, on 784
more overflow, and leaves 24% more violations. With 1,406 markers the
repair on the routed database (``make flow-eco``) was skipped, as on the
fourth pass. The flow's final report (final-p8) gives setup at ss of
-0.915 ns (TNS -11.37 ns) against -1.569 ns on drt-p7's database
(final-p7), and hold of -0.035 ns at ss and -0.273 ns at ff against
-0.921 and -0.783 ns.

Sign-off of the fifth pass
==========================

``make signoff-checks`` inside that build (signoff-p8 for ``signoff run``,
project-p8 for the project's scripts), and ``signoff run`` again at commit
1c0cf34 on the same database once the pending row of the port-register
skew, which now passes, was removed (signoff-p8b). The release build of
the fourth pass's flow (signoff-p7 at 057ab33) gave the fourth pass's
figures within a few per cent and is listed for comparison. Both count 21
checks passed where the fourth pass counted 22: the lock check found
nothing to compare in the builds' checkouts and was not applicable there;
run in the project's working tree at 3119f57 it passes (run lock-3119f57).

================================ ======================= =======================
Figure                           signoff-p7              signoff-p8
================================ ======================= =======================
Global-route overflow            2,775                   3,559
Router rounds (cap)              10                      10
Router check, rule violations    1,142                   1,423
Router check, shorts             79                      86
DRC markers                      873                     1,091
LVS shorts                       10                      13
LVS contacts at macro edges      4,263                   3,983
Antenna nets                     881                     864
Setup WNS at ss (func)           -2.005 ns (102 ep.)     -1.492 ns (79 ep.)
Setup TNS at ss                  -51.5 ns                -32.6 ns
Setup WNS at tt / ff             +3.451 / +4.194 ns      +3.441 / +4.199 ns
Hold WNS at ss / tt / ff         -1.315 / -0.871 /       -0.198 / -0.213 /
                                 -0.534 ns               -0.147 ns
Hold endpoints missed ss/tt/ff   177 / 253 / 233         3 / 13 / 12
Slew misses at ss / tt / ff      1,859 / 356 / 140       1,951 / 314 / 139
Tree insertion / skew, final     6.017 / 2.240 ns        5.251 / 1.405 ns
Port-register skew at ss / tt    1.193 / 0.641 ns        0.392 / 0.226 ns
Clock pins over 150 ps at tt     22 (529.7 ps)           13 (357.0 ps)
SRAM input slew, worst           0.533 ns                0.502 ns (112 over)
Idle against full-load power     0.116                   0.107
Hold-buffer share                0.54%                   0.54%
IR drop, worst rail              0.031%                  0.031%
Power on the workload at tt      78.94 mW                78.54 mW
================================ ======================= =======================

Routing the clock nets first met the port-register skew at every corner
(0.392 ns at ss against 0.5) and cut the setup miss at ss by a quarter,
the hold misses from 177 to 3 endpoints at ss, the tree's insertion by
0.77 ns and its skew by 0.84 ns, the clock-slew misses from 22 pins to
13. The routing classes got worse by about a quarter (router check 1,423
against 1,142, DRC 1,091 against 873), from the overflow that the clock
routes push over the basis; the LVS contacts at macro edges fell by 7%.
The tree still misses both limits: the latest sink is again a basis
port-1 read register, and insertion rises from 4.003 ns after the tree
step to 5.251 ns on the routed database; the insertion limit is missed by
design after the tree step too (design review row T1).

Kit-update ECO of the pass
==========================

``make eco-flow`` inside the same build (run eco-p8, 6 threads, router
capped at eleven rounds and antenna repair left out on the command line)
replaced the 357 dlygate4sd3_1 by dlymetal6s6s_1, inserted 97 hold buffers
and 5 buffers to split loads and upsized 144 cells, where the fourth pass's
ECO had needed 1,165 hold buffers. Its router stopped with DRT-1231 on
_103597_/B a fifth of the way through its first round, the first real stop
of that kind since flow/eco_route.tcl learned to retry: the script routed
the 37 nets within 3 um of that cell again and started the router again.
The second start counted these violations, its first round as many as the
base's own first route:

====== =========== ======================================================
Round  Violations
====== =========== ======================================================
0      51,620
1      25,402
2      23,866
3      7,185
4      3,035
5      2,196
6      1,640
7      1,436
8      1,343
9      1,313
10     1,245       the route took 61 minutes, the stopped start included
====== =========== ======================================================

Timing from the ECO's own extraction on the derived views:

================ ======================= =======================
Corner           Before the ECO          After the ECO
================ ======================= =======================
ss setup / hold  -1.899 / -0.315 ns      -0.762 / +0.196 ns
tt setup / hold  +3.258 / -0.285 ns      +3.263 / +0.051 ns
ff setup / hold  +4.087 / -0.190 ns      +4.086 / +0.038 ns
================ ======================= =======================

The sign-off of the ECO (eco-signoff8 in the build; eco-signoff8b at
commit 2d31ff6 with a pending row for its hold miss) gives setup at ss of
-0.767 ns (21 endpoints, TNS -6.2 ns), tt +3.261 ns and ff +4.082 ns; hold
+0.082 ns at ss and -0.022 and -0.011 ns at tt and ff on one path, from
scan_in[5] to the scan input of u_ingress.in_dtu_reg[5], in both modes,
where the ECO's own timing saw +0.051 and +0.038 ns (the difference was
not traced); port-register skew 0.521 ns at ss (10 of 121 over), 0.299 ns
at tt; router check 1,264 and 58 shorts, DRC 908, LVS 2 shorts and 3,424
contacts at macro edges, 887 antenna nets, clock slew up to 394.1 ps.
The project's checks (eco-project8) find no barred cell of 181,986
instances, the macros and the scan order of 7,267 flops held, hold
buffers at 0.74% of cell area, idle power at 0.107 of full load, and the
tree at 5.508 ns of insertion and 1.598 ns of skew. 926 of the base's
82,057 instances changed (1.128%: 460 added, 466 resized, none removed or
moved). ``make handoff-eco`` wrote the 14 views and the hand-off check
passed (eco-handoff8).

The same ECO in the release build of the fourth pass's flow (eco-p7, at
057ab33) ended with setup at ss of -7.468 ns on an input port: its repair
had strung hold buffers on in_tone0_q[6], one clkbuf_2 of them driving
765 fF with a 6.1 ns slew. The port-register skew of that base (1.193 ns at
ss) is the likely reason for that much hold delay at the ports; on the
fifth pass's base it is 0.392 ns, and the ECO put in 97 hold buffers.

Build
=====

``make signoff`` ran from the clean checkout of 0004ee0 to its end, in
204 minutes at ``CORES=6``, and exited with status 1, as it does
while a check misses; the release build of 057ab33 took 155 minutes at
``CORES=8``. The CI run at 5579bf6 (7 passed, 0 failed, 13 minutes) ran
beside it, and CI at 3119f57, with this pass's documents, gave 7 passed,
0 failed in 12 minutes.
