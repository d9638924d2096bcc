=====================================================
First full sign-off pass of the frozen netlist
=====================================================

``make signoff CORES=14`` ran at commit 0f9c82e on the placed database of
run place-ch, which ``make flow-place FLOW_CORES=14`` had built from an
empty build folder at the same commit. ``make signoff`` found synthesis,
floorplan and placement up to date and ran the tree step, routing, the
repair on the routed database, the final stage, GDS, the full
``signoff run`` and the project's own scripts, all at 14 threads. Every
figure here rests on the typical-only SRAM views where the macros take
part, and is an estimate there.

Placement (run place-ch)
------------------------

The channels between the banks take cells (``flow/macros.tcl``); the soft
blockages beside the tone and erasure maps stay. Synthesis gave 97,087
cells (585,823 um2). The placer reported 630,704 um2 of movable cells and
raised the target density from 0.55 to 0.63 (GPL-0302), then to 0.675 in
its timing-driven rounds. After detailed placement the cells took
739,272 um2 with taps, 55.5% of the core outside the macros, and the slack
with placement parasitics and ideal clocks was -0.543 ns (TNS -1.751 ns)
at the slow corner.

A one-off OpenROAD query summed the cell area in bins of 100 x 50 um
against the area that the macros leave free in each bin: 54.0% over all,
50 to 65% in the south sub-band, 60 to 84% in the north sub-band with the
most over the basis, 12 to 57% in the channels between the banks. The
placed picture shows the fit engine over most of the band and the
channels, and the impulse detector, register file and AHB side in the
north sub-band.

Tree step (run cts-ch)
----------------------

``make flow-cts`` (661 s): 862 balance delay buffers. After repair, with
placement parasitics: setup -0.036 ns (TNS -0.036 ns) at the slow corner,
hold +0.296 ns at the slow corner and +0.090 ns at the fast one. Before
repair the setup slack was -0.866 ns on 13 endpoints in the impulse
detector's history sum and the fit engine's squares.

* scripts/report_clock_tree.tcl on ``4_cts.odb``: 7,141 sinks, insertion
  delay 4.375 ns (limit 3.5, FAIL) and skew 0.609 ns (limit 0.6, FAIL) at
  the slow corner with derates; the latest sinks are the read captures of
  bank b0 in the die's north-west corner.
* scripts/report_hold_buffers.tcl: 432 hold buffers (430 dlygate4sd3_1,
  2 buf_2), 4,314.1 um2, 0.58% of 742,779.9 um2, PASS.

Global route (runs grt-ch, grt-a45, grt-a60)
--------------------------------------------

The flow's global route (five rounds against overflow, adjustments 0.45,
0.35, 0.10 and 0.10 on met1 to met4) overflowed by 45,296: met1 14,215,
met2 15,118, met3 10,361, met4 5,602, with 5.61 m of wire. It gave the same
overflow when ``make signoff`` ran it again at the same thread count. With
global-route parasitics the slack was -1.229 ns (TNS -25.543 ns) for setup
at the slow corner and -0.078 ns (TNS -0.182 ns) for hold at the fast one.

A summary of the congestion report by 100 x 50 um bin puts the overflow
over the centre of the die: the basis macro and the north sub-band above
it, and on over bank b1 up to the die's north edge. Of the 38,177 of
overflow that the congestion report lists by edge, 21,680 lies on edges
with no capacity at all, that is over macros, where global
routing sent nets from the crowded north sub-band; the nets there are
ordinary logic nets of the fit engine and the impulse detector.

Two trials ran ``global_route`` with 30 rounds on a copy of the placed
database, without a tree:

========= ============================= ============================
Trial     Adjustments met1 to met4      Result
========= ============================= ============================
grt-a45   0.45, 0.35, 0.10, 0.10        overflow 55,480
grt-a60   0.60, 0.45, 0.15, 0.10        stopped with GRT-0229 in the
                                        sixth round
========= ============================= ============================

The earlier placement with soft blockages over the channels (run
fp-ends-n, record floorplan-routability) overflowed by 22,321 in the same
trial as grt-a45. Opening the channels therefore raised the global-route
overflow; the cells that moved into the channels lengthened the wires of
the units that they serve. The next placement should keep the blockages
and relieve the north sub-band instead.

Detailed route (run drt-ch)
---------------------------

``DETAILED_ROUTE_END_ITERATION = 2`` gave three rounds (0 to 2) in
8,090 s after 6 minutes of pin access. The router counted 241,017
violations after the first round, 224,112 after the second and 237,001
after the third, with 4.17 m of wire (met1 1.29 m, met2 1.31 m, met3
1.05 m, met4 0.52 m). Shorts were most of them (met1 84,601, met2 61,686,
met3 31,951, met4 12,044 after the last round). The earlier placement with
blocked channels had left 151,034 after its first round (record
route-drt), so this placement routes worse, as its global route foretold.

Its report lists 22,449 markers; the repair on the routed database
(``make flow-eco``, flow/eco_timing.tcl of eaa5dac) counted them, found
more than 1,000 and passed the routed database on unchanged. Antenna
repair was skipped (``SKIP_ANTENNA_REPAIR_POST_DRT = 1``).

Final stage and GDS
-------------------

The final report (356 s, extracted parasitics) read -2.696 ns (TNS
-82.860 ns) for setup at the slow corner and -0.100 ns (TNS -1.290 ns) for
hold at the fast one. KLayout merged the GDS in 20 s. The routed picture
(``make flow-routed-image``) is doc/layout_routed.png; the placed one
(``make flow-image``) is doc/layout_placed.png.

Sign-off run (run signoff-pass1)
--------------------------------

``signoff run signoff/fluting.toml -j 14`` inside ``make signoff`` ended
SIGNOFF FAIL: 22 checks passed; routing, antenna, drc, lvs, slack, clocks,
electrical and record failed; frozen, rebuilt, levels and faults had
nothing to judge. The whole ``make signoff`` took 231 minutes and ended
with exit status 2.

Passed: design, bench, coverage (97.46% lines, 97.22% branches), mutants
(28 of 30, 16 of 20), gatesim (twelve runs on the synthesized and the
final netlist from four starts each), size (97,087 cells), equiv, rtl,
structure, crossings (121 crossings), placement (taps within 13.8 um),
macros, grid, power (95.87 mW on the workload at tt, 62.07 mW of it the
macros' locked figures), ir (vccd1 0.046%, 0.822 mV; vssd1 0.034%,
0.617 mV), corners, parasitics, constrained, exceptions, sdc, goals.

Slack by mode and corner, extracted, 5% derates:

====== ============ ============== ============================
Mode   Corner       Setup WNS ns   Hold WNS ns
====== ============ ============== ============================
func   ss_100C_1v60 -3.368 (a)     +0.054
func   tt_025C_1v80 +2.945         -0.011 (2 endpoints, -0.014)
func   ff_n40C_1v95 +3.844         -0.049 (4 endpoints, -0.085)
shift  ss_100C_1v60 +14.206        +0.054
shift  tt_025C_1v80 +16.278        -0.011 (2 endpoints, -0.014)
shift  ff_n40C_1v95 +17.178        -0.049 (4 endpoints, -0.085)
====== ============ ============== ============================

(a) 115 of 17,366 endpoints miss, TNS -140.8 ns; the worst path runs from
``u_erasure_unit.stats_restart`` to ``u_impulse_detector.history_sum[27]``.
TNS in brackets is the hold TNS.

The other misses: the router check found 35,197 rule violations and
53,416 shorts, and no open; 1,154 nets break an antenna rule; KLayout's
deck found 47,141 markers (m1.2 21,668, m2.2 11,650, m3.2 4,661, m1.7
3,910 and fewer of 15 more rules); LVS found no open, 3,780 shorts and
71,464 plus 3,555 places where a wire touches a macro's inner met1; the
core clock's port-register skew is 0.771 ns at ss against 0.5, and 43
clock pins see over 150 ps at tt. The electrical check stopped on a
``[[timing.macro_pin]]`` pattern that names instances with '/'; with the
pattern mended (b2294a6), ``signoff run --only electrical`` (run
signoff-elec) failed on 3,123 slew and 81 capacitance misses at ss, 214
and 51 at tt, 22 and 27 at ff. The record check found no runs/signoff.csv.

Project scripts in make signoff
-------------------------------

* Scan shift on the final netlist: chains of 1,019, 1,018 and 118 flops
  traced against the stitched order, SCAN PASS.
* Four-state reset run: FOURSTATE PASS, 98,596 edges.
* Floorplan check: every target met (44.0% at synthesis, 55.5% placed).
* Clock tree on the final database with its SPEF: insertion 4.973 ns,
  skew 1.163 ns, FAIL.
* Hold buffers: 432 cells, 0.58% of cell area, PASS.
* Idle against full-load power: 7.306 against 32.797 mW of standard cells
  at tt, ratio 0.223 against 0.15, FAIL; the clock tree takes 4.867 mW of
  the idle figure.

CI (run ci-0f9c82e)
-------------------

``.ci/run`` in a fresh clone of 0f9c82e with an empty HOME and
``CI_CORES=2``, beside the pass above: 7 passed, 0 failed in 69 minutes.

Trial for the next pass (runs place-mx, grt-mx)
-----------------------------------------------

A copy of the flow at eaa5dac took flow/macros.tcl of 5f5dfb7, with the
soft blockages over the bank channels, and turned the basis from R0 to MX,
so that its read port 1, which the fit engine reads, faces the south
sub-band where the fit engine lies, and port 0, which reconstruction and
the register file read, faces the north one. It was placed at 12 threads.
The placer raised its target density to 0.76 (69.5% of the free area
before the raise); after detailed placement the slack was +1.042 ns with
placement parasitics, against -0.543 ns for place-ch.

The same global route (five rounds, 0.45, 0.35, 0.10 and 0.10, no tree)
on both placed databases:

========= ========== ========= ============== ==============
Run       Placement  Overflow  Setup ss ns    Hold ff ns
========= ========== ========= ============== ==============
grt-ch5   place-ch   37,508    -1.974         -0.042
grt-mx    place-mx   15,326    -0.777         +0.130
========= ========== ========= ============== ==============

Wire fell from 5.36 to 4.86 m. The trial is not committed: the floorplan
check and the specification's floorplan section still state the basis at
R0, and the trial has not gone through the tree step or detailed routing.
