=========
Run table
=========

Every run that decided something is listed below, with its record. Timing is
setup at the slow corner (ss, 1.60 V, 100 C) in mode ``func``, with scan
flip-flops and clock gates in, 5% derates and 0.4 ns uncertainty, from the
flow's placement parasitics and ideal clocks. Hold, overflow and DRC columns
are empty until the stages that give them have run. Cell area is synthesized
standard-cell area; the SRAM macros add 2,398,316 um2. All figures rest on the
typical-only SRAM views and are estimates where they involve the macros.

============== ======== ======= ====== ======= ========= ======= ========== ======== ========= ======= ==================
Run            Commit   Stage   Slots  Cells   Area um2  WNS ns  TNS ns     Hold ns  Overflow  DRC     Record
============== ======== ======= ====== ======= ========= ======= ========== ======== ========= ======= ==================
synth-v0       (a)      place   8      96,918  589,867   -0.13   -0.21                                 synth-settings
synth-v1       d342e3b  place   8      61,905  527,362   -5.79   -3,398.64                             synth-settings
synth-v2       d342e3b  place   8      45,714  500,406   -11.71  -6,262.44                             synth-settings
place-n6       342e810  place   6      92,713  563,286   -0.96   -7.34                                 place-n6
place-n6b      66fc2ce  place   6      92,713  563,286   -2.99   -260.78                               place-n6
place-n6c      67ffcd3  place   6      99,646  595,532   +0.54   0.00                                  place-n6
ci-e4382a1     e4382a1  place   6      99,646  595,532   +0.50   0.00                                  ci-clean-checkout
ci-0ea066c     0ea066c  place   6      99,646  595,532   +0.50   0.00                                  ci-clean-checkout
backend-trial  640a525  groute  6      99,646  595,532   -0.735  -1.496     +0.10    11,207            backend-trial
fp-islands     67ffcd3  place   6      99,646  595,532                                15,206            floorplan-routability
fp-ends        67ffcd3  place   6      99,646  595,532                                3,085             floorplan-routability
fp-row         67ffcd3  place   6      99,646  595,532                                24,725            floorplan-routability
fp-ends-n      d7085c6  place   6      97,096  585,823                                9,071             floorplan-routability
route-47753db  47753db  groute  6      97,096  585,823   +0.650  0.00       +0.096   2,065             route-47753db
route-1d9250b  1d9250b  groute  6      97,096  585,823   +0.650  0.00       +0.096   1,648             route-47753db
route-ccbeb65  ccbeb65  groute  6      97,096  585,823   +0.694  0.00       +0.100   1,586             route-47753db
place-97ca208  97ca208  place   6      99,753  595,979                                11,503            tree-band-97ca208
place-band     97ca208  place   6      99,753  595,979                                16,521            tree-band-97ca208
place-rd       97ca208  place   6      99,753  595,979                                4,758             tree-band-97ca208
route-fb       2ec4ce8  groute  6      97,096  585,823   +0.840  0.00       +0.098   1,132             tree-band-97ca208
place-ci4      f10815e  place   6      97,096  585,823                                82                route-fb
grt-d8         d8dbde6  groute  6      97,096  585,823   -7.648  -393.681   -1.171   1,227             route-grt
grt-i5         d8dbde6  groute  6      97,096  585,823   -0.285  -2.507     -0.298   2,376             route-grt
place-ch       0f9c82e  place   6      97,087  585,823   -0.543  -1.751                                signoff-pass1
grt-a45        0f9c82e  place   6      97,087  585,823                               55,480            signoff-pass1
grt-ch5        0f9c82e  place   6      97,087  585,823   -1.974  -18.570    -0.042   37,508            signoff-pass1
place-mx       (b)      place   6      97,087  585,823   +1.042  0.00                                  signoff-pass1
grt-mx         (b)      place   6      97,087  585,823   -0.777  -6.839     +0.130   15,326            signoff-pass1
cts-ch         0f9c82e  cts     6      97,087  585,823   -0.036  -0.036     +0.090                     signoff-pass1
grt-ch         0f9c82e  groute  6      97,087  585,823   -1.229  -25.543    -0.078   45,296            signoff-pass1
drt-ch         0f9c82e  route   6      97,087  585,823                                         237,001 signoff-pass1
signoff-pass1  eaa5dac  final   6      97,087  585,823   -3.368  -140.8     -0.049             35,197  signoff-pass1
synth-ref      783942e  place   6      97,087  585,823   +1.04                                         synth-arith
synth-bspd     783942e  place   6      64,528  532,598   -5.11                                         synth-arith
synth-bfa      783942e  place   6      58,309  530,369   +0.03                                         synth-arith
grt-bfa        783942e  place   6      58,309  530,369   -1.082  -14.807    -0.034   8,458             synth-arith
grt-bfa30      783942e  place   6      58,309  530,369   -1.701  -42.768    -0.035   11,505            route-pass3
place-rd       783942e  place   6      58,309  530,369   -4.37                        12,910            route-pass3
place-p2       8d0ea3f  place   6      58,639  530,245   +0.22                                         route-pass3
grt-p2         8d0ea3f  place   6      58,639  530,245   -0.543  -8.843     +0.357   8,204             route-pass3
place-d48      8d0ea3f  place   6      58,639  530,245   +0.22                        8,204             route-pass3
cts-p2         8d0ea3f  cts     6      58,639  530,245   +0.030  0.00       +0.099                     route-pass3
grt-p2cts      8d0ea3f  cts     6      58,639  530,245   -0.858  -29.043    -0.794   11,873            route-pass3
grt-c30        (c)      place   6      58,639  530,245   -1.977  -20.477    +0.368   6,716             route-pass3
grt-c50        (c)      place   6      58,639  530,245   -0.766  -12.393    +0.275   4,976             route-pass3
grt-c75        (c)      place   6      58,639  530,245   -1.452  -6.533     +0.332   10,807            route-pass3
grt-c95        (c)      place   6      58,639  530,245   -1.426  -10.437    +0.273   11,081            route-pass3
place-p3       b18c720  place   6      58,639  530,245   +0.29                                         route-pass3
grt-p3         b18c720  place   6      58,639  530,245   -0.766  -12.393    +0.275   4,976             route-pass3
cts-p3         13b010a  cts     6      58,639  530,245   +0.131  0.00       +0.097                     route-pass3
drt-p3         13b010a  route   6      58,639  530,245                                         9,226   route-pass3
place-p4       303d59c  place   6      58,639  530,245   +0.26                                         route-pass3
grt-p4         303d59c  place   6      58,639  530,245   -0.763  -11.596    +0.332   3,821             route-pass3
cts-p4         303d59c  cts     6      58,639  530,245   +0.034  0.00       +0.100                     route-pass3
grt-p4cts      303d59c  groute  6      58,639  530,245   -1.411  -33.595    -1.175   7,029             route-pass3
drt-p4         303d59c  route   6      58,639  530,245                                         6,283   route-pass3
final-p4       303d59c  final   6      58,639  530,245   -1.126  -14.057    -1.731             6,283   route-pass3
signoff-pass2  303d59c  final   6      58,639  530,245   -1.934  -40.52     -2.612             6,276   route-pass3
grt-fp70       (f)      place   6      58,639  530,245   -0.745  -12.850    +0.294   10,823            signoff-pass3
cts-p5         b104128  cts     6      58,639  530,245   +0.048  0.00       +0.099                     signoff-pass3
grt-p5cts      b104128  groute  6      58,639  530,245   -1.254  -28.234    -0.134   7,095             signoff-pass3
drt-p5u        b104128  route   6      58,639  530,245                                         4,124   signoff-pass3
drt-p5         e903b40  route   6      58,639  530,245                                         4,350   signoff-pass3
final-p5       e903b40  final   6      58,639  530,245   -0.908  -7.489     -0.189             4,350   signoff-pass3
signoff-pass3  e903b40  final   6      58,639  530,245   -1.161  -14.38     -0.337             4,419   signoff-pass3
grt-g15        (h)      groute  6      58,639  530,245   -1.355  -45.0      -1.259   2,823             route-pass4
grt-g30        (h)      groute  6      58,639  530,245   -2.488             -1.580   6,154             route-pass4
grt-g60        (h)      groute  6      58,639  530,245   -1.658             -1.529   4,249             route-pass4
fp0            (h)      place   6      58,639  530,245   -0.763  -11.596             3,821             route-pass4
fpA            (h)      place   6      58,639  530,245   -0.737                      4,918             route-pass4
fpB            (h)      place   6      58,639  530,245   -0.557                      4,682             route-pass4
fpR            (h)      place   6      58,639  530,245   -4.269                      5,702             route-pass4
fpK            (h)      place   6      58,639  530,245   -3.117  -276.9              3,626             route-pass4
cts-p6         85c8da4  cts     6      58,639  530,245   +0.048  0.00       +0.099                     route-pass4
grt-p6         85c8da4  groute  6      58,639  530,245   -2.233  -55.079    -0.843   2,775             route-pass4
base-p6        (h)      place   6      58,639  530,245   -1.643  -24.813    +0.332   1,151             route-pass4
fpH            (h)      place   6      58,639  530,245   -1.939  -15.889    +0.274   1,093             route-pass4
cts-rA         (h)      groute  6      58,639  530,245   -4.509  -173.437   -2.074   3,268             route-pass4
cts-rB         (h)      groute  6      58,639  530,245   -3.949  -45.549    -0.755   2,773             route-pass4
drt-p6         85c8da4  route   6      58,639  530,245                                         1,214   route-pass4
final-p6       85c8da4  final   6      58,639  530,245   -1.591  -24.41     -0.937             1,214   route-pass4
signoff-pass4  85c8da4  final   6      58,639  530,245   -2.024  -52.31     -1.335             1,217   route-pass4
cts-p7         057ab33  cts     6      58,639  530,245   +0.048  0.00       +0.099                     route-pass5
grt-p7         057ab33  groute  6      58,639  530,245   -2.233  -55.079    -0.843   2,775             route-pass5
drt-p7         057ab33  route   6      58,639  530,245                                         1,131   route-pass5
final-p7       057ab33  final   6      58,639  530,245   -1.569  -24.19     -0.921             1,131   route-pass5
signoff-p7     057ab33  final   6      58,639  530,245   -2.005  -51.54     -1.315             1,142   route-pass5
grt-cf         (i)      groute  6      58,639  530,245   -1.205  -39.167    -0.089   3,559             route-pass5
grt-cf2        0004ee0  groute  6      58,639  530,245   -1.205  -39.167    -0.089   3,559             route-pass5
cts-rBcf       (i)      groute  6      58,639  530,245   -2.424  -41.200    -0.038   3,455             route-pass5
grt-cfL        (i)      groute  6      58,639  530,245   -2.446  -57.539    -0.091   3,166             route-pass5
cts-p8         0004ee0  cts     6      58,639  530,245   +0.048  0.00       +0.099                     route-pass5
grt-p8         0004ee0  groute  6      58,639  530,245   -1.205  -39.167    -0.089   3,559             route-pass5
drt-p8         0004ee0  route   6      58,639  530,245                                         1,406   route-pass5
final-p8       0004ee0  final   6      58,639  530,245   -0.915  -11.37     -0.035             1,406   route-pass5
grt-xm         (k)      groute  6      58,639  530,245   -2.631  -50.26     -0.118   4,362             route-cut
synth-bk       (k)      groute  6      47,734  496,572   -2.250  -149.33    -0.130   3,900             route-cut
synth-sk       (k)      groute  6      52,459  504,192   -1.911  -53.94     -0.045   3,105             route-cut
place-td0      (k)      groute  6      58,639  530,245   -2.403  -260.70    -0.128   31,825            route-cut
sram-sz        (k)      groute  6      58,639  530,245   -2.860  -64.93     -0.102   3,919             route-cut
place-kb       (k)      groute  6      58,639  530,245   -1.429  -51.34     -0.031   3,794             route-cut
fp-r180e       (k)      groute  6      58,639  530,245   -2.063  -73.77     -0.104   11,305            route-cut
fp-west        (k)      groute  6      58,639  530,245   -8.455  -65.39     -0.069   11,401            route-cut
cts-p9         b55eac8  cts     6      58,639  530,245   +0.048  0.00       +0.099                     route-cut
grt-p9         b55eac8  groute  6      58,639  530,245   -1.205  -39.167    -0.089   3,559             route-cut
drt-p9         b55eac8  route   6      58,639  530,245                                         1,379   route-cut
final-p9       b55eac8  final   6      58,639  530,245   -0.924  -11.20     -0.039             1,379   route-cut
fp-fA          (l)      place   6      58,639  530,245                                                 route-rep
fp-fB          (l)      place   6      58,639  530,245                                                 route-rep
fp-fC          (l)      place   6      58,639  530,245                                                 route-rep
place-sA       (l)      groute  6      58,639  530,245   -1.679  -51.389    +0.009   16,674            route-rep
place-sB       (l)      groute  6      58,639  530,245   -1.440  -59.364    -0.035   15,136            route-rep
place-sD       (l)      groute  6      58,639  530,245                               24,534            route-rep
grt-rep1       (l)      groute  6      58,639  530,245                                                 route-rep
grt-rep        (l)      groute  6      58,639  530,245   -0.163  -0.428     +0.033   3,674             route-rep
tree-tr2       (l)      groute  6      58,639  530,245   -0.318  -1.198     +0.061   3,826             route-rep
cts-p10        d26794e  cts     6      58,639  530,245   +0.048  0.00       +0.099                     route-rep
grt-p10        d26794e  groute  6      58,639  530,245   -0.163  -0.428     +0.033   3,674             route-rep
drt-p10        d26794e  route   6      58,639  530,245                                         2,772   route-rep
final-p10      d26794e  final   6      58,639  530,245   +0.032  0.00       -0.023             2,772   route-rep
cts-p11        5031d59  cts     6      58,639  530,245   +0.048  0.00       +0.136                     route-p11
grt-p11        5031d59  groute  6      58,639  530,245   -0.220  -1.395     +0.091   4,077             route-p11
drt-p11        5031d59  route   6      58,639  530,245                                         3,876   route-p11
final-p11      5031d59  final   6      58,639  530,245   -0.042  -0.042     -0.043             3,876   route-p11
============== ======== ======= ====== ======= ========= ======= ========== ======== ========= ======= ==================

(a) The work tree just before commit e73b8ac, with the then current front-end
units. The back-end trial's timing is after the clock tree, with placement
parasitics: setup at the slow corner and hold at the fast one. The fp and
place runs give the overflow of a global route of the placed design without
a tree. The route runs give timing after the tree and its repair (placement
parasitics) and the overflow of the flow's global route, which failed in the
first three; route-fb went on with its overflow to detailed routing. The
rows from place-ch on are those of the first full sign-off pass: the route
run gives the detailed router's own violation count, and signoff-pass1 the
extracted timing of the sign-off (setup at ss, hold at ff) and the
violations of its router check.

(b) A copy of the flow at eaa5dac whose flow/macros.tcl has the soft
blockages over the bank channels back and the basis turned to MX, placed
at 12 threads; not committed. grt-ch5 and grt-mx ran the same global route
(five rounds, adjustments 0.45, 0.35, 0.10 and 0.10, no tree) on the placed
databases of place-ch and place-mx.

(c) A copy of the flow at 305abd9 whose flow/macros.tcl puts the row of
tables 30, 50, 75 or 95 um lower (35, 55, 75 and 95 um after the snap to
the routing tiles), placed at 3 or 4 threads from the synthesis of
place-p2. Placement gave the same database at 4 and at 12 threads
(grt-c50 and grt-p3 agree to the last figure). The grt runs from grt-bfa
on ran the same global route as grt-mx, five rounds without a tree
unless the name ends in cts; their timing is setup and hold at the slow
corner on global-route parasitics. The cts rows give the tree step's own
slack at the slow corner and hold at the fast one.

(d) A copy of the flow at 13b010a whose flow/clock_tree.tcl gives each SRAM
clock pin behind a lower gate a leaf of its own, run from the placed
database of place-p3 at 3 threads. The change was committed after the
tree step of cts-p3 and is in cts-p4. cts-t3 is a copy at 5a25aab that hangs
the lower gates on the nearest middle buffer, run from the placed database
of place-p4 at 2 threads.

grt-p4cts is the flow's own global route of pass 4, with the tree, and
drt-p4 its detailed route, capped at five rounds on the command line.
final-p4 gives the flow's final report on extracted parasitics: setup and
the worst hold, both at ss.

(e) Every run from synth-bfa to drt-p3, the trials among them, ran on the
outline that flow/floorplan.tcl computed from the Booth netlist's smaller
cell area, a die of 2,212.60 x 1,688.36 um, 2.5% under the frozen one
(2,250.32 x 1,701.96 um). Commit 303d59c puts the frozen outline back in
the flow settings, and place-p4 onwards run on it. synth-ref ran on the
frozen outline, since its area is the freeze's.

(f) A copy of the flow at 6b91909 whose flow/macros.tcl puts the basis in
R180 70 um west of the erasure map, so that the gap west of it is 486 um
wide and the one east of it 70 um, placed at 5 threads from the synthesis
of place-p4 and globally routed like grt-p4 (five rounds, no tree). cts-p5
is the flow's tree step of commit b104128 on the placed database of
place-p4, at 8 threads, and grt-p5cts the flow's own global route after it,
at 10 threads. drt-p5u is its detailed route without a cap, stopped in
round 9 with 4,124 violations after round 8. drt-p5 is the same route
capped at eight rounds on the command line, at 11 threads, without antenna
repair, and final-p5 the flow's final report on it after the routed-database
repair had been skipped (4,350 markers).

(h) Trials of the fourth pass at 4 threads. grt-g15, g30 and g60 ran the
flow's global route with 15, 30 and 60 rounds against overflow on the tree
database of cts-p5 (timing on global-route parasitics, hold at ss). fp0 to
fpK took the synthesis of the main build through floorplan and
placement on a copy of the flow with one change each (fp0 none, fpA bank
b1 in MY, fpB the basis in R180 in its place, fpR GPL_ROUTABILITY_DRIVEN =
1, fpK GPL_KEEP_OVERFLOW = 0) and ran the global route of grt-p4 (five
rounds, no tree). cts-p6 and grt-p6 are the flow's own steps at 85c8da4
from synthesis on an empty build folder, at 8 threads up to the tree and
10 from global routing; cts-p6 gives cts-p5's slack to the last digit.
base-p6 and fpH ran the flow's global route (fifteen rounds) without a
tree, base-p6 on the placed database of the pass at 2 threads, fpH on a
copy of the flow at 85c8da4 with soft blockages beside the macros' pin
edges, placed and routed at 4 threads. cts-rA and cts-rB are the tree step
and the flow's global route on the placed database of the pass, at 2
threads, with the root gates moved (a copy of flow/clock_tree.tcl).
drt-p6 is the flow's detailed route of the pass, capped at ten rounds on
the command line without antenna repair, final-p6 the flow's final report
on it (setup at ss, worst hold at ss) at 4 threads, and signoff-pass4 the
sign-off's extracted timing and router check on that final database, run
at commit a594dda.

(i) Trials of the fifth pass at 4 threads on copies of the flow, on the
tree database of cts-p7. grt-cf ran the flow's global route with the
clock nets routed first by a hook of its own, which commit 0004ee0 put
into flow/global_route.tcl; grt-cf2 is the committed form on the same
database and gives the same figures. cts-rBcf ran the tree step on the
placed database of the pass with the root gates at x = 1125, y = 560 um (a
copy of flow/clock_tree.tcl with the root point given), then the global
route of 0004ee0. grt-cfL routed first only the clock nets that span over
150 um (402 nets with the ports' nets), and the 820 shorter ones, leaves
and balance buffers, with the signal nets. The passes' own runs are steps of ``make signoff`` from
clean checkouts: cts-p7 to signoff-p7 at 057ab33 with ``CORES=8``, cts-p8
to the sign-off of the fifth pass at 0004ee0 with ``CORES=6``, each with
the router capped at ten rounds and no antenna repair after it on the
command line. Hold in the rows of the final stage is the flow's worst at
ss; in the rows of global routing, the worst at any corner.

(k) Trials of the sixth pass at 4 threads on copies of the flow at
b55eac8, each with one change that was not committed: grt-xm and sram-sz
ran the global route (sram-sz after a resizing session) on the tree
database of release-p8; synth-bk, synth-sk, place-td0, place-kb, fp-r180e and fp-west ran
from synthesis or floorplan to the global route. cts-p9 to final-p9 are
steps of ``make signoff`` from a clean checkout of b55eac8 with
``CORES=6`` and the command line of release-p8; its tree step and global
route repeat cts-p8 and grt-p8 to the last digit, and its detailed route
differs from drt-p8 from the first round on (50,068 against 50,056
violations).

(l) Trials on copies of the flow at 2ddeb12 (tree-tr2: d26794e) with
scripts that were not committed in that form, at 4 threads, from the
synthesis (fp-fA to place-sD), the placement (tree-tr2) or the tree step
(grt-rep1, grt-rep) of release-p9. fp-fA to
fp-fC stopped at the start of global placement (GPL-0301), place-sD was
stopped after its first full global route, and grt-rep1 stopped in the
repair's legalization (DPL-0036). Hold is that of the fast corner.

cts-p10 to final-p10 are steps of ``make signoff`` from a clean checkout
of d26794e with ``CORES=11 CHECK_CORES=4`` and the router capped at ten
rounds (release-p10). The tree step and the global route repeat cts-p9 and
grt-rep to the last digit; drt-p10 gives the router's count after the
antenna repair and its ten further rounds (1,565 after the first ten).

cts-p11 to final-p11 are steps of ``make signoff`` from a clean checkout
of 5031d59 with the command line of release-p10 (release-p11), with the
flow's hold margin at 0.15 ns; drt-p11 gives the router's count after the
antenna repair, which routed its 840 nets again, and ten further rounds
(2,156 after the first ten).

The function runs are these.

============== ======== ========================================================== =====================
Run            Commit   Result                                                     Record
============== ======== ========================================================== =====================
lead-check     48672be  lock, design, bench PASS (eleven runs, zero start fixed)   bench-zero-start
lead-mutants   e73b8ac  mutants FAIL: 24 of 30; PASS at af09963 with r9_limits     mutants
lead-mutants6  342e810  coverage PASS (97.4% lines, 97.4% branches), mutants PASS  mutants
bench-n6       67ffcd3  twelve runs PASS, latency 38 cycles, 2.000 tones per cycle
bench-n12      66fc2ce  workload and r3 at NOTCHES = 12: latency 50 cycles
fourstate      ec36180  no unknown control output after reset (104,393 edges)      fourstate
scan-hook      6f9402d  eight chains traced, shift simulation SCAN PASS            scan-chains
ci-b5e5c00     b5e5c00  CI in a clone (build linked): 6 passed, 0 failed           ci-clean-checkout
ci-e4382a1     e4382a1  CI in a clone (build linked): flow and early FAIL          ci-clean-checkout
ci-0ea066c     0ea066c  CI in a clone (build linked): 7 passed, 0 failed           ci-clean-checkout
ci-57f15e0     57f15e0  CI from an empty build folder: 7 passed, 0 failed          ci-clean-checkout
ci-1d9250b     1d9250b  CI from an empty build folder: 7 passed, 0 failed          ci-clean-checkout
fourstate-gate d7085c6  no unknown control output after reset (98,596 edges)
function-gate  1d9250b  coverage 97.5% lines, 97.2% branches; mutants 28 of 30,
                        control 16 of 20; all PASS
tree-m6d       47753db  own tree on place-n6c: insertion 3.446 ns, skew 0.482 ns   clock-tree-builder
scan-gate      d7085c6  fp-ends-n database: chains of 1,018/1,019 and 118 flops    scan-chains
                        traced, shift simulation SCAN PASS
power-place    640a525  idle against full-load power 0.242, FAIL                   power-idle
power-cts      47753db  idle against full-load power 0.190 with the tree, FAIL     power-idle
function-tg    97ca208  coverage 97.46% lines, 97.20% branches; mutants 28 of 30,  tree-band-97ca208
                        control 16 of 20; all PASS
fourstate-tg   97ca208  no unknown control output after reset (98,596 edges)       tree-band-97ca208
power-w8s10    97ca208  trial tree: idle against full-load power 0.168, FAIL       tree-band-97ca208
power-fb       2ec4ce8  4_cts of route-fb: idle against full-load power 0.209,     tree-band-97ca208
                        FAIL
clkslew-fb     2ec4ce8  4_cts of route-fb at the typical corner: 316 of 7,262      route-fb
                        clock pins over 150 ps of slew
hold-fb        2ec4ce8  4_cts of route-fb: hold buffers 0.26% of cell area, PASS   route-fb
ci-f10815e     f10815e  CI from an empty build folder: 7 passed, 0 failed          ci-clean-checkout
ci-0f9c82e     0f9c82e  CI from an empty build folder, CI_CORES=2, beside the      ci-clean-checkout
                        first pass: 7 passed, 0 failed in 69 minutes
signoff-pass1  eaa5dac  make signoff: SIGNOFF FAIL, 22 checks passed; scan shift,  signoff-pass1
                        four-state and floorplan PASS; tree, idle power FAIL
signoff-elec   b2294a6  electrical alone on the final database of signoff-pass1:   signoff-pass1
                        FAIL, 3,123 slew and 81 capacitance misses at ss
function-merge 556a57e  lock, design, coverage (97.49% lines) and mutants (28 of    route-pass3
                        30, control 16 of 20) PASS on the gated RTL with the new
                        bench runs
synth2-checks  8d0ea3f  gatesim 24 of 24, size, structure and crossings PASS on    route-pass3
                        the new synthesis; equiv and rtl compared it with the
                        first pass's layout and failed, as expected
cts-t1         (c)      tree trial, lower gates driving their own leaves: latest   design_review M1
                        arrival 4.198 ns against 4.091 (cts-p2), not taken
tree-p3        13b010a  4_cts of cts-p3: insertion 3.940 ns, skew 0.809 ns, FAIL   route-pass3
tree-p4        303d59c  4_cts of cts-p4: insertion 4.153 ns (FAIL), skew 0.594 ns  route-pass3
                        (PASS)
signoff-pass2  303d59c  signoff run at 5a25aab on the final database of final-p4:  route-pass3
                        SIGNOFF FAIL, 22 checks passed; equiv, rtl, gatesim,
                        crossings, power and IR drop PASS; DRC 4,865 markers,
                        LVS 137 shorts
project-p4     5a25aab  project scripts on the same database: floorplan, scan      route-pass3
                        shift, four-state, hold buffers (0.50%) and idle power
                        (0.102) PASS; tree (insertion 6.838 ns, skew 3.427 ns)
                        and SRAM pins (0.589 ns) FAIL
handoff-p4     3afba2f  make handoff on the final database of signoff-pass2: 14    integration notes
                        views in 6 minutes, pin order 0 pins out of order, check
                        PASS
ci-5a25aab     5a25aab  CI from an empty build folder, CI_CORES=4, beside the      ci-clean-checkout
                        second pass: 7 passed, 0 failed
power-t1       (c)      4_cts of cts-t1, placement parasitics: idle against        route-pass3
                        full-load power 0.098 (2.664 against 27.255 mW), PASS
cts-t3         (d)      tree trial, lower gates on the nearest middle buffer:      design_review M1
                        head loads 3 in place of 20, insertion 5.056 ns, skew
                        0.674 ns; not taken
cts-t2         (d)      tree trial, SRAM pins behind lower gates on leaves of      route-pass3
                        their own: insertion 3.937 ns, skew 0.563 ns (0.809 ns
                        on tree-p3); taken into the flow for cts-p4
cts-q0 to      (g)      tree trials without the balance on the placed database     signoff-pass3
cts-q11                 of place-p4: latest arrival of the ungated branch 4.792
                        ns with repeaters on the two old heads (cts-q0), 3.995
                        to 4.858 ns with the heads rebuilt; four gates a
                        repeater, four loads a head and heads a tenth of the
                        way out (cts-q6) taken
tree-p5        b104128  4_cts of cts-p5: insertion 4.003 ns (FAIL), skew 0.575 ns  signoff-pass3
                        (PASS)
ci-e903b40     e903b40  CI from an empty build folder, CI_CORES=4, beside the      ci-clean-checkout
                        third pass: 7 passed, 0 failed
eco-p5         e903b40  routed-database repair on drt-p5 with the marker limit     signoff-pass3
                        raised: 30 slew and 203 hold buffers, then DRT-1010 on
                        132 wires that its own extraction had rewritten; not
                        used
eco-p5b        615b88c  the same with the extraction in a session of its own:      signoff-pass3
                        710 nets buffered for slew, 280 hold buffers, no
                        DRT-1010, then DRT-1231 at the end of the first router
                        round; not used
eco-p5c        615b88c  eco-p5b with the nets of cells within 2 um of a changed    signoff-pass3
                        cell routed again too (a copy of the script, 6,442 more
                        nets): the same DRT-1231 on the same pin; not used
ci-615b88c     615b88c  CI from an empty build folder, CI_CORES=4: 7 passed, 0     ci-clean-checkout
                        failed
eco-p4t        e903b40  kit-update ECO on the final database of signoff-pass2,     signoff-pass3
                        three router rounds: 329 barred cells replaced, 7,234
                        hold buffers on that tree, stopped in the detailed route
signoff-pass3  e903b40  signoff run at e95baa3 on the final database of final-p5:  signoff-pass3
                        SIGNOFF FAIL, 22 checks passed; hold -0.337 ns at ss
                        (from -2.612), port skew 0.740 ns (from 2.515)
project-p5     e95baa3  project scripts on the same database: floorplan, scan      signoff-pass3
                        shift, four-state, hold buffers (0.54%) and idle power
                        (0.115) PASS; tree (insertion 4.839 ns, skew 1.352 ns)
                        and SRAM pins (0.580 ns) FAIL
eco-p6         85c8da4  routed-database repair on drt-p6 with the marker limit     route-pass4
                        raised: 142 slew and 386 hold buffers, 2,458 nets routed
                        again; its route diverged (4,139 violations after ten
                        rounds against 1,214) and was stopped; not used
signoff-pass4  a594dda  signoff run on the final database of final-p6: SIGNOFF     route-pass4
                        OPEN, 22 checks passed; router 1,217, DRC 829, LVS 13
                        shorts; setup -2.024 ns and hold -1.335 ns at ss
project-p6     a594dda  project scripts on the same database: floorplan, scan      route-pass4
                        shift, four-state, hold buffers (0.54%) and idle power
                        (0.116) PASS; tree (insertion 6.026 ns, skew 2.253 ns)
                        and SRAM pins (0.533 ns) FAIL
handoff-p6     a594dda  make handoff on the same database: 14 views, each timing   route-pass4
                        model in a session of its own, 4 minutes at 1 thread
tree-p6        85c8da4  4_cts of cts-p6: insertion 4.003 ns (FAIL), skew 0.575 ns  route-pass4
                        (PASS), as tree-p5
ci-a594dda     a594dda  CI from an empty build folder, CI_CORES=4, beside the      ci-clean-checkout
                        kit-update ECO: 7 passed, 0 failed in 10 minutes
ci-517241c     517241c  CI from an empty build folder, CI_CORES=4, beside the      ci-clean-checkout
                        ECO's sign-off: 7 passed, 0 failed in 10 minutes
eco-p6k        655cc08  kit-update ECO on the final database of final-p6, router   route-pass4
                        capped at ten rounds, antenna repair left out: 357
                        barred cells replaced, 1,165 hold buffers, 540 cells
                        resized, 2.526% of the instances changed; 0 barred left
eco-signoff6   517241c  make eco-signoff on its final database (derived kit):      route-pass4
                        SIGNOFF OPEN, 23 checks passed; setup -2.416 ns at ss,
                        hold met at every corner; router 971, DRC 676, LVS 7
                        shorts (a first run lacked the synthesized netlist)
eco-project6   655cc08  make eco-checks: barred cells, frozen macros and scan      route-pass4
                        order, hold buffers (1.52%) and idle power (0.115)
                        PASS; tree (6.445 ns, 2.480 ns) and SRAM pins (0.773 ns)
                        FAIL
eco-handoff6   655cc08  make handoff-eco on the same database: 14 views, check     route-pass4
                        PASS
release-p7     057ab33  make signoff CORES=8 from a clean checkout with the        route-pass5
                        router caps and no antenna repair on the command line:
                        cts-p7 to signoff-p7, the ECO, its checks and both
                        hand-offs in 155 minutes; exit status 1 (checks miss)
signoff-p7     057ab33  its signoff run: SIGNOFF OPEN, 21 checks passed; setup     route-pass5
                        -2.005 ns and hold -1.315 ns at ss; router 1,142, DRC
                        873; tree 6.017 / 2.240 ns (project scripts)
eco-p7         057ab33  its kit-update ECO and sign-off: SIGNOFF FAIL on setup at  route-pass5
                        tt (-0.443 ns, no pending row); setup at ss -7.468 ns
                        on an input port behind a chain of hold buffers, one
                        clkbuf_2 driving 765 fF; not used
release-p8     0004ee0  make signoff CORES=6 from a clean checkout with the same   route-pass5
                        command line: cts-p8 to signoff-p8, the ECO, its checks
                        and both hand-offs in 204 minutes; exit status 1
                        (checks miss); the build that the README reports
tree-p8        0004ee0  4_cts of cts-p8: insertion 4.003 ns (FAIL), skew 0.575 ns  route-pass5
                        (PASS), as tree-p6
signoff-p8     0004ee0  its signoff run: SIGNOFF FAIL only on the pending row of   route-pass5
                        the port-register skew, which now passes
signoff-p8b    1c0cf34  signoff run again on the same database with that row       route-pass5
                        removed: SIGNOFF OPEN, 21 checks passed; setup -1.492 ns
                        and hold -0.198 ns at ss; router 1,423, DRC 1,091
project-p8     0004ee0  project scripts in the build: floorplan, scan shift,       route-pass5
                        four-state, hold buffers (0.54%) and idle power (0.107)
                        PASS; tree (5.251 ns, 1.405 ns) and SRAM pins
                        (0.502 ns) FAIL
eco-p8         0004ee0  kit-update ECO in the build: 357 barred cells replaced,    route-pass5
                        97 hold buffers, 144 cells upsized, router stopped once
                        with DRT-1231 and ended at 1,245 after the retry;
                        1.128% of the instances changed; 0 barred left
eco-signoff8   0004ee0  its signoff run: SIGNOFF FAIL on hold at tt and ff         route-pass5
                        (-0.022 and -0.011 ns), which had no pending row
eco-signoff8b  2d31ff6  signoff run again with a row for that miss: SIGNOFF        route-pass5
                        OPEN, 22 checks passed; setup -0.767 ns at ss; router
                        1,264, DRC 908, LVS 2 shorts
eco-project8   0004ee0  make eco-checks in the build: barred cells, frozen         route-pass5
                        macros and scan order, hold buffers (0.74%) and idle
                        power (0.107) PASS; tree (5.508 ns, 1.598 ns) and SRAM
                        pins (0.575 ns) FAIL
handoff-p8     0004ee0  make handoff in the build: 14 views, check PASS            route-pass5
eco-handoff8   0004ee0  make handoff-eco in the build: 14 views, check PASS        route-pass5
ci-5579bf6     5579bf6  CI from an empty build folder, CI_CORES=4, beside the      ci-clean-checkout
                        fifth pass's build: 7 passed, 0 failed in 13 minutes
lock-3119f57   3119f57  signoff run --only lock in the working tree: PASS          route-pass5
ci-3119f57     3119f57  CI from an empty build folder, CI_CORES=4: 7 passed, 0     ci-clean-checkout
                        failed in 12 minutes
drt-full       304d44f  detailed route of grt-p8 to the router's own end, 8        route-uncapped
                        threads: 267 violations, all met1 and met2 shorts,
                        after 65 rounds in 2 h 36 min; the flow's antenna
                        repair then stopped with DPL-0036 and the route was
                        lost
ant-p8         304d44f  the flow's antenna repair on drt-p8's route, in a          route-uncapped
                        session of its own: 864 violations, 2,135 diodes, 11
                        of them on bank b0's read-port clock above the die,
                        DPL-0036
ant-p8f        (j)      flow/route_antennas_drt.tcl on drt-p8's route: 2,124       route-uncapped
                        diodes, 11 left out, DRT-1231 retried; 229 antenna
                        nets after four router rounds (9,070 violations)
sd1 to sd4     (j)      a driver beside each SRAM input, tree step and global      route-uncapped
                        route on release-p8's placement: SRAM slew at global
                        route 0.332 to 1.486 ns against 1.140, overflow
                        3,513 to 4,160 against 3,559; not taken
eco-margin8    304d44f  reference pin of the port budgets on eco-p8's              route-uncapped
                        database: 0.191, 0.106 and 0.068 ns after the mean at
                        ss, tt and ff
eco-m8         (j)      kit-update ECO on release-p8 with the input ports'         route-uncapped
                        minimum delay lowered by 0.212 ns: setup at ss
                        -7.038 ns behind a hold buffer driving 838 fF,
                        1.345% changed; not taken
eco-ref8       63377ba  reference pin chosen again on eco-p8's database with       route-uncapped
                        its extraction and three corners: within 2 ps of the
                        mean at ss, tt and ff
ci-bf5975e     bf5975e  CI from an empty build folder, CI_CORES=4: 7 passed, 0     ci-clean-checkout
                        failed in 14 minutes
ci-64ba9c0     64ba9c0  CI from an empty build folder, CI_CORES=4: 7 passed, 0     ci-clean-checkout
                        failed in 17 minutes
ci-b55eac8     b55eac8  CI from an empty build folder, CI_CORES=4: 7 passed, 0     ci-clean-checkout
                        failed in 12 minutes
eco-sdc8       b55eac8  kit-update ECO of b55eac8 on release-p8's database, 4      route-cut
                        threads, with its sign-off and checks: hold +0.196, +0.063
                        and +0.040 ns at ss, tt and ff, port-register skew 0.4997
                        ns at ss; SIGNOFF FAIL only on the two pending rows that
                        now match nothing
release-p9     b55eac8  make signoff CORES=6 from a clean checkout with the        route-cut
                        command line of release-p8: cts-p9 to signoff-p9, the ECO,
                        its checks and both hand-offs in 219 minutes; exit status
                        1 (checks miss); the build that the README reports
signoff-p9     b55eac8  its signoff run: SIGNOFF OPEN, 21 checks passed; setup     route-cut
                        -1.479 ns and hold -0.193 ns at ss; router 1,393, DRC 874,
                        LVS 20 shorts
project-p9     b55eac8  project scripts in the build: floorplan, scan shift, four- route-cut
                        state, hold buffers (0.54%) and idle power (0.107) PASS;
                        tree (5.254 ns, 1.412 ns) and SRAM pins (0.500 ns) FAIL
eco-p9         b55eac8  kit-update ECO in the build: port budgets from             route-cut
                        u_reconstruction.g_part[2].leak[14], 357 barred cells
                        replaced, 104 hold buffers, 469 cells resized, router
                        stopped once with DRT-1231 and ended at 1,237 after the
                        retry; 1.139% of the instances changed; 0 barred left
eco-signoff9   b55eac8  its signoff run: SIGNOFF FAIL only on the pending row of   route-cut
                        the ECO's hold, which now passes at every corner
eco-signoff9b  eddaac4  signoff run again on the same database with that row       route-cut
                        removed: SIGNOFF OPEN, 22 checks passed; setup -1.042 ns
                        at ss, hold met, port-register skew 0.528 ns at ss; router
                        1,243, DRC 700, LVS 10 shorts
eco-project9   b55eac8  make eco-checks in the build: barred cells, frozen macros  route-cut
                        and scan order, hold buffers (0.74%) and idle power
                        (0.107) PASS; tree (5.519 ns, 1.590 ns) and SRAM pins
                        (0.584 ns) FAIL
handoff-p9     b55eac8  make handoff in the build: 14 views, check PASS            route-cut
eco-handoff9   b55eac8  make handoff-eco in the build: 14 views, check PASS        route-cut
ci-c6675d8     c6675d8  CI from an empty build folder, CI_CORES=4: 7 passed, 0     ci-clean-checkout
                        failed in 12 minutes
ci-2ca516b     2ca516b  CI from an empty build folder, CI_CORES=4: 7 passed, 0     ci-clean-checkout
                        failed in 14 minutes
release-p10    d26794e  make signoff CORES=11 CHECK_CORES=4 from a clean checkout, route-rep
                        the router capped at ten rounds and the antenna repairs
                        on: cts-p10 to signoff-p10, the base checks and hand-off
                        in 111 minutes; its ECO stopped (eco-p10s); exit status 2;
                        the build that the README reports
signoff-p10    d26794e  its signoff run: SIGNOFF FAIL, 20 checks passed, on the    route-rep
                        800 open nets (routing, LVS, parasitics) and the port-
                        register skew, which had no pending rows; setup -0.065 ns
                        at ss, hold -0.020 ns at tt; router 1,227, DRC 887, LVS 5
                        shorts
project-p10    d26794e  project scripts in the build: floorplan, scan shift, four- route-rep
                        state, hold buffers (1.11%) and idle power (0.109) PASS;
                        tree (5.414 ns, 1.733 ns) and SRAM pins (0.394 ns) FAIL
handoff-p10    d26794e  make handoff in the build: 14 views, check PASS            route-rep
eco-p10s       d26794e  the ECO of that build: slack at ss read -12.808 ns after   route-rep
                        the barred cells were replaced, and repair_timing stopped
                        with signal 11 in sta::PathExpanded
eco-dbg10      d26794e  its eco.tcl to the replacement with reports added, in a    route-rep
                        session of its own at 8 threads: no path reaches the diode
                        pin; the same SPEF read again gave -0.420 ns at ss
ant-p10        c919b4b  flow/antenna_repair.tcl in a session of its own on the     route-rep
                        unrepaired route of drt-p10: 1,622 diodes on 800 nets,
                        none of the nets left with wires
eco-p10a       c919b4b  make eco-flow on release-p10: check_placement stopped the  route-rep
                        ECO with DPL-0033 on 12 overlaps and 13 padding misses
                        after its legalization
signoff-p10b   d36a943  signoff run again on release-p10 with the seventh pass's   route-rep
                        pending rows: SIGNOFF OPEN, 20 checks passed
eco-p10b       c919b4b  make eco-flow on release-p10 with its antenna repair: the  route-rep
                        repair found 832 nets and stopped with signal 11 in
                        RepairAntennas::setDiodeLoc
eco-p10        ff81a02  make eco-flow ECO_THREADS=11 ECO_ROUTE_ROUNDS=10           route-rep
                        ECO_REPAIR_ANTENNAS=0 on release-p10: 747 barred cells
                        replaced, 24 cells unlocked for a second legalization;
                        1.846% of the instances changed; 0 barred left
eco-signoff10  ff81a02  its signoff run: SIGNOFF FAIL, 21 checks passed, on the    route-rep
                        795 open nets (routing, LVS, parasitics) that had no ECO
                        rows; setup -0.158 ns at ss, hold met; router 1,179, DRC
                        899, LVS 1 short
eco-project10  ff81a02  make eco-checks: barred cells, frozen macros and scan      route-rep
                        order, hold buffers (1.39%) and idle power (0.109) PASS;
                        tree (5.838 ns, 1.967 ns) and SRAM pins (0.439 ns) FAIL
eco-handoff10  ff81a02  make handoff-eco: 14 views, check PASS                     route-rep
ci-8bf6d84     8bf6d84  CI from an empty build folder, CI_CORES=4: 7 passed, 0     ci-clean-checkout
                        failed in 11 minutes
============== ======== ========================================================== =====================

(g) The tree script of b104128 before commit, sourced on the placed
database of place-p4 in a session of its own with placement parasitics and
no balance, at 2 threads. In cts-q0 to q3 a lower gate with many leaves
drove them itself (the basis read gate nine leaves at a 1.18 ns slew), and
from cts-q4 on it drives them through a buffer beside it where its registers
span over 400 um. cts-q4, q5 and q7 spread the heads half or all
the way out to their loads (4.383 to 4.858 ns), and cts-q8 to q11 tried two
to five gates a repeater and three to six loads a head (4.107 to 4.323 ns).

(j) Trials on copies of the flow at 304d44f with a script that was not
committed in that form, at 4 threads (sd1 to sd4; eco-m8 at 6, ant-p8f at
8): sd1 to sd4 source a driver script after the tree's balance, eco-m8
lowers the minimum input delay of the core-clock inputs before the ECO's
repair, and ant-p8f is flow/route_antennas_drt.tcl of 6880f56, with its
on-off switch under another name, run in a session of its own on the
routed database of drt-p8 with the router capped at four rounds.
