=====================================================
Detailed routing of the frozen netlist (route-drt)
=====================================================

The global route of record route-grt (five rounds, overflow 2,378 in the
flow's own run at commit fc3f591, 14 threads) went on to the detailed
router with 30 rounds. Its global-route slack, with global-route
parasitics, was -0.208 ns (TNS -0.828 ns) for setup at the slow corner and
-0.097 ns (TNS -1.414 ns) for hold at the fast corner.

First round
-----------

Pin access took 6 minutes and the first round 36 minutes, and left
151,034 violations, half of them shorts on met1::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing          0    125      0      3      0     61      0      1      0
    Metal Spacing        0      0  18528      0   6084      0   4192      0    197
    Min Hole             0      0     28      0      1      0      0      0      0
    Recheck             63      0   4275      0   2350      0   1043      0    374
    Short                0     12  77650    139  20309     37  13218      6   2338

Of 3,881 mm of wire, 1,338 mm was on met1 and 1,249 mm on met2. The
second round had brought the count only to 144,005 at 60% of its area
after 14 minutes, so the run was stopped: it was not converging.

Cause
-----

Global routing counts met1 and met2 with adjustments of only 0.15 and 0.10
(flow/global_route.tcl), because larger ones overflowed on this placement
(record floorplan-routability). The detailed router cannot use that much
of met1 between the cells' own rails and pin landings, so the global
route's small overflow hid a design that does not route.

A one-off OpenROAD query summed the standard-cell area of the
global-route database in bins of 100 x 50 um, against the area that
macros leave free in each bin. The sub-bands above and below the central
band hold 60 to 89%, most of all above the basis (up to 89%) and in the
gaps beside the basis (up to 83%). The channels between the bank macros
(x = 693 to 783 um and 1,467 to 1,557 um) hold 1 to 5%, and the rows
along the macros' edges 2 to 56%. Cells take 727,946 um2 after the tree,
24% more than the 585,823 um2 of synthesis on which the outline's 44% is
counted; so 55% of the free core area, and 65 to 89% where the placer put
them. The sign-off tool's notes on closing for sky130hd give a final 68%
as routing clean on met1 to met4, and 74% as not.

Outcome
-------

A run of the detailed router with one round from the same global route
was started and did not finish; no routed database of this placement was
kept. The next pass (record signoff-pass1) opens the channels between the
banks to cells, so that the same cells spread over more free area, and
makes global routing count met1 and met2 at realistic shares.
