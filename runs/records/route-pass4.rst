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

Kit-update trial
================

The kit-update ECO on the final database of the third pass (run ecoB,
``make eco-flow`` with one router round) stopped in its detailed route
with DRT-1231 on the same pin as the routed-database repair of that pass
(u_ahb_slave.wait_count[5] RESET_B, an sdfrbp_1 at 1390.58, 1251.20),
at the end of round 0 with 6,976 violations. Both ECO scripts share the
problem, which is in the router's pin access on a routed database and not
in the kind of change.
