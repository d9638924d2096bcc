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

Kit-update trial
================

The kit-update ECO on the final database of the third pass (run ecoB,
``make eco-flow`` with one router round) stopped in its detailed route
with DRT-1231 on the same pin as the routed-database repair of that pass
(u_ahb_slave.wait_count[5] RESET_B, an sdfrbp_1 at 1390.58, 1251.20),
at the end of round 0 with 6,976 violations. Both ECO scripts share the
problem, which is in the router's pin access on a routed database and not
in the kind of change.
