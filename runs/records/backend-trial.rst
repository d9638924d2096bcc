=====================================
Trial clock tree and global route
=====================================

Run ``backend-trial``: the placed database of run place-n6c (commit 67ffcd3,
6 slots, chains not yet stitched) taken through the clock tree and global
routing with the back-end scripts of commit 640a525, 8 threads, in
``build/backend``. Figures after the tree use placement parasitics.

Clock tree
----------

The first tree was the tool's own, with the three clock gates as leaves of one
tree over the ungated flops. The second put the ungated flops and the SRAMs
behind an always-open gate and drove the four gates from one root buffer at
the die centre, so that a tree is built behind each gate::

    insertion delay       4.719 ns  (limit 3.5)
    skew                  1.709 ns  (limit 0.6)
    FAIL: insertion delay 4.719 ns over 3.5 ns
    FAIL: skew 1.709 ns over 0.6 ns

================================= ============== ==============
Figure                            Stock tree     Gates at root
================================= ============== ==============
Insertion delay, slow corner      5.893 ns       4.719 ns
Skew, slow corner                 2.081 ns       1.709 ns
Hold buffers, share of cell area  0.31%          0.41%
Setup WNS, slow corner            -0.75 ns       -0.735 ns
Hold WNS, fast corner             +0.10 ns       +0.100 ns
Global-route overflow             24,965         11,207
================================= ============== ==============

Each buffer stage takes 0.4 to 0.65 ns at the slow corner. The clock took
1.08 ns through the root buffer, 0.34 ns through a gate and about 2.6 ns
through five levels under the front gate, and the tool's balancing added
0.66 ns of delay buffers before the slowest gate. The budget of the
specification (section 11.1) therefore does not hold as built: about four
levels under each gate and hand balancing of the four branches are needed.
Review finding R10 stays open.

The only setup misses after the tree were three paths from ``ahb_rst_n`` into
the core-side reset synchronizer of the bridge (worst -0.735 ns): the bound of
13.333 ns starts from the 11.0 ns input delay plus about 1.35 ns of AHB clock
latency. Every core register path met setup at the slow corner (worst
+1.44 ns).

Global route
------------

Global routing stopped after 30 congestion iterations::

    met1            288043        195859           68.00%             8 /  2 / 4754
    met2            279294        204541           73.24%             2 /  7 / 4329
    Total           986272        598582           60.69%            14 / 14 / 11207
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow lies over the basis and erasure-map islands and at the north
mouth of the channel between them, under the AHB gap. East-west nets that the
placer buffered across the islands have no way round them with signals on
met1 to met4. Lower layer adjustments halved the overflow on the same
database, and soft blockages over the island channels did not help. The cause
is in the floorplan (the islands in the band, the density of the fit engine
above them), so the next step is a floorplan change.

Not run: detailed routing, antenna repair on a routed design, fill on a routed
design, GDS, and the routed picture.
