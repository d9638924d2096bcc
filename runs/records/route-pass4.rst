============================================
Fourth pass: rounds against overflow, route
============================================

The fourth pass keeps the netlist, floorplan and clock tree of the third
(record signoff-pass3) and attacks the global-route overflow that the
detailed router of that pass could not clear. Trials ran at 4 threads on
copies of the flow; the runs of the pass itself ran at 8 threads up to the
tree and 10 from global routing on.

Where the overflow lies
=======================

The global route of the third pass (grt-p5cts, five rounds against
overflow) overflowed by 7,095, and 5,146 of it lay in routing tiles over the
macros, where the SRAM obstructions leave no track on met1 to met4 (the
specification keeps signals on those four layers). 72 nets had guides inside
macro outlines, and the detailed router's violations of that pass lay almost
all inside the outlines of the basis, bank b1 and bank a1, in the column
from x = 750 to 1500 um.

The worst region is the upper sub-band from x = 850 to 1100 um, y = 1008 to
1275 um, where the 52 port-0 pins on the top edge of the basis (in MX) face
the port-0 pins of bank b1 across the sub-band. A count over the database of the tree
step of this pass (cts-p6, which gives cts-p5's slack to the last digit),
by a Tcl script that follows each net through buffers to its driving and
loading units (run apart, not committed), gives 946 signal nets with pins
on both sides of x = 1125 um. The largest groups are 128 nets inside the
tone buffer, 96 from the fit engine and 87 into it, 49 inside the basis,
and 191 whose driver and loads are all cells of the top level. Only 181
nets cross between the two sub-bands (previous count, on cts-p5).

Rounds against overflow
=======================

Each trial ran the flow's global route on the tree of the third pass
(4_cts of cts-p5) at the realistic adjustments (0.45, 0.35, 0.10 and 0.10
on met1 to met4), with timing on global-route parasitics:

========= ================= ========= ============= ========== =========== ===========
Run       Rounds            Overflow  Over macros   Setup ss   Hold ss     Hold ff
========= ================= ========= ============= ========== =========== ===========
grt-p5cts 5                 7,095     5,146         -1.254     -0.134
grt-g15   15                2,823     1,297         -1.355     -1.259      -0.960
grt-g30   30                6,154                   -2.488     -1.580
grt-g60   60                4,249                   -1.658     -1.529
========= ================= ========= ============= ========== =========== ===========

.. image:: grt-g15.png

Fifteen rounds took the overflow over the macros down by three quarters;
more rounds spread it again. The hotspot that is left (red in the picture,
12.5 um a pixel) is the one above: the upper sub-band over the west half of
the basis and the tiles over the basis below it. Commit 85c8da4 sets
fifteen rounds in the flow settings.

Placement trials
================

Each trial took the synthesis of the main flow through floorplan and
placement on a copy of the flow and ran the same global route with five
rounds and no tree, so that it compares with grt-p4 (3,821):

========= ================================================ ========= ========== ==========
Run       Change                                           Overflow  Setup ss   TNS ss
========= ================================================ ========= ========== ==========
fp0       none (the flow as committed)                     3,821     -0.763     -11.596
fpA       bank b1 in MY                                    4,918     -0.737
fpB       basis in R180 in its place                       4,682     -0.557
fpR       routability-driven global placement              5,702     -4.269
fpK       GPL_KEEP_OVERFLOW = 0                            3,626     -3.117     -276.9
========= ================================================ ========= ========== ==========

fp0 gave grt-p4's figures to the last digit. Turning bank b1 or the basis
moves the pin clusters but not the crowding: with the basis in R180 the
hotspot followed its port-0 pins. The routability-driven placer inflated
the cells and lost 3.5 ns. fpK gave 5% less overflow but its placement
repair put in 4,952 buffers (3,063,701 um2 of total area against
3,072,236) and lost 2.4 ns of setup, and it took 39 minutes. None was
taken.

Placement fills 57.5% of the area outside the macros: the placer raised
its target density from 0.55 to 0.636, timing-driven placement kept 3,264
and 1,506 buffers and the repair after it added 648 (7,825 buffer cells,
53.8k um2).

What the overflow is made of
============================

The congestion report of the pass's global route (grt-p6, 2,775) lists
2,304 routing tiles over capacity:

* 1,327 of the overflow lie in 1,275 tiles over the macros (no capacity).
  Only 107 nets cross them, a dozen of them for 60 to 80 tiles each:
  two-pin nets of placement buffers whose both ends lie in the upper
  sub-band (for instance the ingress write data from x = 757 to 1204 um at
  y = 1020 um), sent over bank b1 or the basis, and five clock nets, the
  trunk and a head of the ungated branch among them. A query of the guides
  over bank b1 from y = 1320 to 1480 um found four nets.
* 1,448 lie in tiles with capacity, 1,314 of them horizontal, and 1,050
  between x = 900 and 1100 um over the full height of the upper sub-band
  (y = 1008 to 1275 um), between the 72 port-0 pins on the top edge of the
  basis and the 72 on the bottom edge of bank b1, which span the same
  x = 859 to 1405 um. The root gates of the clock tree stand at the
  basis's top edge there (x = 1101 to 1146 um, y = 1033 to 1052 um).

The same global route on the placed database without a tree overflows by
1,151 (trial base-p6, same rounds), so the tree and its repair add 1,624,
over the macros (15 to 90 a tile over the basis) and at the root.

Three trials on this diagnosis, each with fifteen rounds:

========= ================================================ ========= ========== ==========
Run       Change                                           Overflow  Setup ss   Hold ss
========= ================================================ ========= ========== ==========
base-p6   no tree (placed database of the pass)            1,151     -1.643     +0.332
fpH       12 um soft blockage outside every macro edge     1,093     -1.939     +0.274
          with pins, over the pins' span (no tree)
grt-p6    tree at the centre (the pass)                    2,775     -2.233     -0.843
cts-rA    root gates in the channel east of the basis      3,268     -4.509     -2.074
          (x = 1600, y = 851 um)
cts-rB    root gates in the lower sub-band below the       2,773     -3.949     -0.755
          basis (x = 1125, y = 560 um)
========= ================================================ ========= ========== ==========

The halos took 5% off the overflow and 0.3 ns off the slack: the
shortage is of horizontal tracks across the sub-band, not of room beside
the pins. Moving the root east lengthened every western branch and
overflowed the east channel; moving it below the basis gave the same
overflow with 1.7 ns less slack, since the trunk then runs down the west
channel and the heads back up. None was taken. What is left is the
horizontal demand of the upper sub-band at x = 900 to 1100 um, which
follows from the data flow (port 0 of the basis and of bank b1 face each
other across it, and the east-west traffic of the ingress, tone buffer and
reconstruction runs through it).

Detailed route
==============

The route of the pass (drt-p6) ran on the global route of grt-p6 with
2,775 overflow, so the acceptance for a detailed route was not met. To
leave time for sign-off and the kit-update ECO on the same database, it
was capped on the command line at ten rounds
(``DETAILED_ROUTE_END_ITERATION=9``) without the antenna repair after it
(``SKIP_ANTENNA_REPAIR_POST_DRT=1``); the committed settings have neither.
At 10 threads:

====== =========== ======================================================
Round  Violations  Note
====== =========== ======================================================
0      48,173      third pass, same round: 51,045 (drt-p5)
1      24,288
2      23,744
3      7,396
4      2,971
5      2,008
6      1,665
7      1,477
8      1,317
9      1,214       813 shorts, 400 metal spacing, 1 cut spacing
====== =========== ======================================================

The ten rounds took 37 minutes, the last ones under two minutes each, and
fell by 8 to 11% a round at the end. The third pass left 4,350 after eight
rounds on 7,095 overflow. 872 nets break an antenna rule after the route.
The same capped route, run earlier at the same commit and thread count on
another machine, gave 1,168, so the router does not repeat to the last
violation between machines.

The flow's final report on it (final-p6) gives setup at ss of -1.591 ns
(TNS -24.41 ns, 63 endpoints) and hold of -0.937 ns at ss and -0.793 ns at
ff (322 endpoints), with 1,825 slew and 102 capacitance misses.

Repair on the routed database
=============================

The flow's repair (``make flow-eco``) skips a layout whose router report
lists more than 1,000 markers, as this one does (1,214). Run with the
limit raised on the command line (run eco-p6, 10 threads), it buffered 765
nets for slew (142 buffers), put in 386 hold buffers and routed 2,458 nets
again. Its router did not stop with DRT-1231 this time, but its route did
not converge: 24,794, 9,525, 6,092, 5,395, 4,986, 4,799, 4,662, 4,527,
4,372 and 4,139 violations in its first ten rounds, three times what the
route it started from had left, at 3 to 5% a round. It was stopped in its
eleventh round, and the pass goes on from the route of drt-p6 without the
repair. The slew buffers of repair_design, which the kit-update ECO does
not insert, are the likely cause: the ECO's route on the same database
(below) fell to about 1,000 within seven rounds.

Sign-off of the fourth pass
===========================

The final stage (final-p6, 4 threads) and GDS ran on the route of drt-p6,
then ``make signoff-checks CORES=6`` at commit a594dda (run signoff-pass4
for ``signoff run``, project-p6 for the project's scripts):
SIGNOFF OPEN with 22 checks passed and the same eight open as in the third
pass.

================================ ======================= =======================
Figure                           signoff-pass3           signoff-pass4
================================ ======================= =======================
Global-route overflow            7,095                   2,775
Router rounds (cap)              8                       10
Router check, rule violations    4,419                   1,217
Router check, shorts             339                     85
DRC markers                      4,689                   829
LVS shorts                       29                      13
LVS contacts at macro edges      25,835                  4,196
Antenna nets                     900                     872
Setup WNS at ss (func)           -1.161 ns (49 ep.)      -2.024 ns (102 ep.)
Setup TNS at ss                  -14.4 ns                -52.3 ns
Hold WNS at ss / tt / ff         -0.337 / -0.236 /       -1.335 / -0.881 /
                                 -0.149 ns               -0.541 ns
Slew misses at ss / tt / ff      1,714 / 212 / -         1,837 / 353 / 143
Tree insertion / skew, final     4.839 / 1.352 ns        6.026 / 2.253 ns
Port-register skew at ss / tt    0.740 / 0.408 ns        1.189 / 0.639 ns
Clock pins over 150 ps at tt     16 (243.1 ps)           22 (530.5 ps)
SRAM input slew, worst           0.580 ns                0.533 ns
Idle against full-load power     0.115                   0.116
Hold-buffer share                0.54%                   0.54%
IR drop, worst rail              0.031%                  0.031%
Power on the workload at tt      78.68 mW                78.93 mW
================================ ======================= =======================

Fifteen rounds against overflow and two more router rounds cut the
router's violations, the DRC markers and the LVS faults to a fifth or a
quarter. Timing got worse because of the clock: the tree step is the same
(4.003 ns, 0.575 ns), but the global route sent the trunk, a head of the
ungated branch and three other clock nets over the macros (the router
check lists clock_free_head_1_net shorted against the basis's met3 and
met4 at its top edge), and on those detours the latest sink, a basis
port-1 read register, arrives at 6.026 ns. Setup, hold, port-register
skew and clock slew follow from it. Setup at tt (+3.450 ns) and ff
(+4.192 ns), the shift mode's setup, IR drop, power, equivalence, the RTL
match, gate simulation, mutants, scan shift, the four-state run and the
floorplan check pass.

The next step at the cause: route the clock nets before the signal nets
with their guides kept out of the macros, on a wider non-default rule on
met3 and met4, so that more rounds against overflow can no longer move
them.

Kit-update trial
================

The kit-update ECO on the final database of the third pass (run ecoB,
``make eco-flow`` with one router round) stopped in its detailed route
with DRT-1231 on the same pin as the routed-database repair of that pass
(u_ahb_slave.wait_count[5] RESET_B, an sdfrbp_1 at 1390.58, 1251.20),
at the end of round 0 with 6,976 violations. Both ECO scripts share the
problem, which is in the router's pin access on a routed database and not
in the kind of change.

Kit-update ECO of the pass
==========================

``make eco-flow`` on the final database of final-p6 (run eco-p6k, 8
threads), with its router capped at ten rounds and its antenna repair left
out on the command line (``ECO_ROUTE_ROUNDS=10 ECO_REPAIR_ANTENNAS=0``).
A first try with the repair in stopped with DPL-0036: 11 of the repair's
diodes found no place on the full layout, and the session ended. The ECO
replaced the 357 dlygate4sd3_1 hold buffers of the base, the only barred
cells in it, by dlymetal6s6s_1, and its repair at ss, tt and ff on the
derived kit inserted 7 buffers, 1,165 hold buffers (clkbuf_2) and resized
258 cells, then routed 3,138 touched nets again:

====== =========== ======================================================
Round  Violations
====== =========== ======================================================
0      9,003
1      3,284
2      3,076
3      1,589
4      1,306
5      1,237
6      1,142
7      1,079
8      1,040
9      1,028       971 after the router's last check
====== =========== ======================================================

The same rounds came out of a trial at 4 threads on the same database.
The router did not stop with DRT-1231. Timing from the ECO's own
extraction, derived views:

================ ======================= =======================
Corner           Before the repair       After the ECO
================ ======================= =======================
ss setup / hold  -2.711 / -1.587 ns      -2.404 / +0.143 ns
tt setup / hold  +3.382 / -1.006 ns      +2.131 / +0.035 ns
ff setup / hold  +4.141 / -0.610 ns      +4.133 / +0.022 ns
================ ======================= =======================

``make eco-final``, ``make eco-signoff`` and ``make
eco-checks`` (run eco-project6) followed. The sign-off meets hold at every
corner in both modes and setup at tt and ff; setup at ss misses by
2.416 ns, and the routing, DRC, LVS, antenna, electrical and clock misses
of the base remain, with slightly fewer router violations and more slew
misses. The first sign-off run could not find the synthesized netlist in
the ECO's results folder, so gate simulation, the size check and the
equivalence of the ECO netlist with the synthesized one failed to run;
eco-final now copies it in, and a second full run on the same database
(run eco-signoff6, 17 minutes at ``-j 8``) ended SIGNOFF OPEN with 23
checks passed, every miss on its pending row.
No barred instance is left (own check), macro placement and scan order are
the base's (own check), the outline, pins and pin order are unchanged
([frozen]), and 2,073 of the base's 82,057 instances (2.526%) were added or
resized, none removed or moved. Hold buffers take 1.52% of the cell area
and idle power is 0.115 of full load.
