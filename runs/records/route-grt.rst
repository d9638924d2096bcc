===================================================
Global routing rounds against overflow (route-grt)
===================================================

Tree step (run cts-d8)
----------------------

The flow's tree step (``make flow-cts``, 14 threads, 603 s) ran on the
placed database of fp-ends-n (the frozen netlist) with flow/clock_tree.tcl
of commit d133e8b, which splits 55 leaves whose sinks span over 200 um. On
its ``4_cts.odb``, with placement parasitics:

* After repair: setup +0.830 ns at the slow corner, hold +0.100 ns at the
  fast corner (against the 0.1 ns repair margin) and +0.280 ns at the slow
  one; TNS 0 everywhere.
* scripts/report_clock_tree.tcl: insertion delay 3.972 ns (limit 3.5,
  FAIL), skew 0.576 ns (limit 0.6). Balancing put in 601 delay buffers.
* scripts/report_hold_buffers.tcl: 288 dlygate4sd3_1, 2,882.8 um2, 0.40% of
  727,945.7 um2 of cells, PASS.

Global route of the flow (run grt-d8)
-------------------------------------

The flow's global route at commit d8dbde6 (30 rounds against overflow,
14 threads) left an overflow of 1,227 (met1 466, met2 432, met3 254, met4
75). With global-route parasitics the flow's slack report read:

======== ============= ============= ============ ============
Corner   Setup WNS ns  Setup TNS ns  Hold WNS ns  Hold TNS ns
======== ============= ============= ============ ============
slow     -7.648        -393.681      -1.515       -253.226
fast     +0.711        0             -1.171       -503.117
======== ============= ============= ============ ============

A one-off OpenROAD query read the worst paths on ``5_1_grt.odb``. The
worst setup path runs through ``place16845``, a buf_2 that drives 1.026 pF
at 7.6 ns of slew: its net has two pins 223 um apart, above the basis
(y = 1,086 to 1,089 um), and its route guides span the die from x = 0 to
1,746 um and y = 14 to 1,283 um. The worst hold path starts at
``clock_free_head_0``, whose clock net loads it with 0.976 pF. A second
query compared each net's guide length with its half perimeter: 473 nets
ran over 1 mm longer, 103 over 3 mm; the worst, net16541, has 196 um of half
perimeter and 9.0 mm of guides. The congestion reports of rounds 5 to 30
gave 2,721, 1,077, 920, 815, 3,350 and 1,524 congested edges: the late
rounds buy little overflow with these detours. Detailed routing was
started on this database and stopped in its first round.

Trials (run route-grt)
----------------------

Each trial ran ``global_route`` on the same ``4_cts.odb`` with
flow/global_route.tcl (layers and adjustments of the flow), without the
flow's pin-access step, then the two queries above and the slack at both
corners with global-route parasitics. "Detour" counts nets whose guides run
over 1 mm (or 3 mm) longer than their half perimeter; guides of several
layers overlap, so the count over 1 mm includes nets that are not detoured.

=========== ========================= ========== ============ ============ ============ ============
Trial       global_route options      Overflow   Detour 1/3mm Setup slow   Hold slow    Hold fast
=========== ========================= ========== ============ ============ ============ ============
i0          -congestion_iterations 0  28,260     132 / 0      -0.039       +0.181       +0.008
i5          -congestion_iterations 5  2,376      259 / 3      -0.285       -0.077       -0.298
i10         -congestion_iterations 10 1,107      343 / 16     -0.939       -1.903       -1.466
cugr        -use_cugr                 95,570 (a) 462 / 21     -2.451       -2.183       -1.735
=========== ========================= ========== ============ ============ ============ ============

(a) Wire overflow as the CUGR router counts it.

Setup TNS was -2.507 ns for i5 and -9.641 ns for i10; hold TNS at the fast
corner -22.526 and -542.741 ns. The flow now runs five rounds
(``-congestion_iterations 5``): the overflow doubles against 30 rounds, but
the detours that break timing are nearly gone, and the detailed router
resolves the rest locally. Setup and hold left after routing are repaired
on the routed database by flow/eco_timing.tcl.
