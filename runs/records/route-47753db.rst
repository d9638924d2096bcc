================================================
Clock tree and global route on the gated netlist
================================================

Run ``route-47753db``: the gated netlist of commit d7085c6 (97,096 cells,
585,823 um2), placed with the tables at the band's ends (run fp-ends-n of
record floorplan-routability), then ``make flow-cts`` and the flow's global
route step with the scripts of commit 47753db, 6 and 8 threads, in
``build/flow``. Timing is from placement or global-route parasitics.

Clock tree and repair
---------------------

The tree script built 418 leaves behind the five gates and the balance script
added 1,172 clkbuf_2 cells. Timing repair after the tree found no setup
violation and added 124 hold buffers::

    Corner slow  setup worst    0.650  tns       0.000  hold worst    0.303  tns     0.000
    Corner fast  setup worst    4.427  tns       0.000  hold worst    0.096  tns     0.000

    insertion delay       3.540 ns  (limit 3.5)
    skew                  0.557 ns  (limit 0.6)
    Hold buffers                 1241.2 um2     124 cells   0.17%

The latest sink is a read-data register of the basis wrapper, behind its
read-capture gate and a single leaf that drives all 64 of those registers
with 0.51 pF, at a slew of 0.77 ns. That leaf breaks the clock slew limit
of the sign-off at the typical corner as well, and is to be split. The idle
power run on this database gave 0.190 (record power-idle).

Global route
------------

Global routing with the adjustments of the placed trial (0.15 and 0.10 on
met1 and met2, none above) failed in both attempts:

======================================== ======= ======= ======= ======= =======
Attempt                                  met1    met2    met3    met4    Total
======================================== ======= ======= ======= ======= =======
Clocks on met3 and met4 (47753db)        622     419     716     308     2,065
Clocks on met1 to met4 (1d9250b)         653     588     316     91      1,648
Middle buffers delayed (ccbeb65)         700     499     310     77      1,586
======================================== ======= ======= ======= ======= =======

Without the tree the same placement had an overflow of 82, so about 1,500
comes from the tree's nets and cells. The third attempt (run
route-ccbeb65), with 629 delay buffers instead of 1,172, had +0.694 ns of
setup slack at the slow corner and +0.100 ns of hold slack at the fast one
after repair, and still overflowed. On the trial database a root row below
the basis, in the lower sub-band, cut the overflow from 1,364 to 967 but
raised the insertion delay from 3.523 to 3.829 ns over the longer trunk. It lies in the upper sub-band between
the basis and ``u_bank_b1``, where the root gates and their 24 head buffers
stand and the fit engine's traffic crosses. The balance script now also
delays whole middle buffers, which on the trial database cut the delay
buffers from 1,172 to 629 at the same skew (0.558 ns) and insertion
(3.523 ns).

Trials on the tree's share
--------------------------

To find which part of the tree costs the routes, the tree and balance scripts
were run again on the placed database of fp-ends-n with one change each, and
the result globally routed as in the third attempt (without hold repair),
2 threads each. Figures are at the slow corner with derates.

================================================ ============= ========= =========
Change to the tree (commit ccbeb65 otherwise)     Insertion ns  Skew ns   Overflow
================================================ ============= ========= =========
None                                             3.523         0.558     1,364
Root row below the basis                         3.829         0.587     967
Leaves of about 30 sinks instead of 20           3.513         0.560     1,172
clkbuf_8 for every tree buffer                   3.953         0.628     1,322
Half the heads (four for wide branches, else 2)  3.544         0.584     961
================================================ ============= ========= =========

Fewer heads and larger leaves each take off a part of the overflow at almost
no cost in insertion, and they act on different nets, so both are candidates
for the next run together. None of them alone brings the overflow near the 82
of the design without a tree. The flow's scripts are unchanged by these
trials.

Not run: detailed routing, antenna repair on routed wires, fill, GDS and the
sign-off run, because global routing did not finish without overflow.
