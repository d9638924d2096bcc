=====================================================================
Tenth pass: a repeat build, and two repairs on the routed databases
=====================================================================

The tenth pass (release-p13) is the ninth pass's build again, from a clean
checkout of 0d8184e on a machine whose build folder was empty, with the
command line of release-p12. Since 9f041f9 only the ECO scripts changed
in form (7912114: the session timer and the writing of the database in
eco/eco_views.tcl), so the pass asks how far a full build repeats. Its
databases then served two trials of a repair on a routed database: the
base's own repair forced past its marker limit (beco, beco2, beco3), and a
second setup round on the ECO database with a retry on RSZ-0074 (eround).

The build
=========

``make signoff CORES=11 CHECK_CORES=4 DETAILED_ROUTE_END_ITERATION=9
ECO_ROUTE_ROUNDS=10`` from a clean checkout of 0d8184e, started at 23:22.
Synthesis, placement and the tree step ended by 23:48, the global route at
00:25 and the detailed route with its antenna repair at 02:08 (103
minutes at 11 threads, against 71 in release-p12), and the whole target
at 04:43 (321 minutes against 195), with the trials below and a CI run
beside it for the last two and a half hours. It ended with exit status 2
from the project checks and the ECO sign-off that fail. The run names are
cts-p13, grt-p13, drt-p13, flow-eco-p13 (skipped with 3,650 markers),
final-p13, signoff-p13, project-p13 and handoff-p13 for the base, and
eco-p13, eco-signoff13, eco-project13 and eco-handoff13 for the ECO.

The tree step and the global route repeat cts-p12 and grt-p12 to the last
digit (+0.048 ns after the tree; 4,077 overflow and -0.220 ns at global
route). The detailed route parts from drt-p12 in its first round (50,948
against 50,911 violations). The router's counts at the end of each round,
the first ten before the antenna repair and the next ten after it::

    50948 26087 24221 8766 4363 3129 2608 2354 2134 1980
    32477 10347 9192 5527 4449 4053 3852 3738 3670 3650

Against the ninth pass
======================

================================ ======================= =======================
Figure                           signoff-p12             signoff-p13
================================ ======================= =======================
Router, after 10 + 10 rounds     1,999, 3,715            1,980, 3,650
Setup at ss, func                -0.319 ns (10, -0.864)  -0.337 ns (10, -1.036)
Setup at tt, ff, func            +3.515, +4.263 ns       +3.515, +4.261 ns
Hold at ss, tt, ff               +0.290, +0.107, +0.060  +0.301, +0.105, +0.079
Slew misses at ss, tt, ff        1,029, 21, 6            999, 21, 6
Capacitance misses at ss, tt, ff 15, 11, 4               15, 10, 3
Router check, rule violations    1,710                   1,668
Router check, shorts             122                     124
Antenna nets                     65                      66
DRC markers                      1,075                   1,162
LVS shorts, macro-edge contacts  11, 8,074               11, 7,898
Port-register skew at ss         0.377 ns                0.370 ns
Clock-pin slew at tt             13 pins, 352.9 ps       13 pins, 370.6 ps
Tree insertion, skew (project)   5.261, 1.409 ns         5.249, 1.495 ns
SRAM input slew (project)        0.397 ns, 121 pins      0.397 ns, 121 pins
Hold buffers, idle ratio         1.52%, 0.106            1.52%, 0.106
Power at tt                      78.96 mW                78.95 mW
IR drop, worst rail              0.031%                  0.031%
================================ ======================= =======================

The sign-off (signoff-p13) ends SIGNOFF OPEN with 21 checks passed, each
miss under the ninth pass's pending rows. The worst setup path at ss is
the ninth pass's, ``u_fit_engine.acc3_tones[4]`` to
``g_tone_square[0].part_low[18]``. The project's scripts (project-p13)
pass the floorplan (39.8% at freeze netlist, 49.9% placed), scan shift,
four-state, hold-buffer and idle-power checks and fail the tree and
SRAM-pin checks; the hand-off check passes with 14 views (handoff-p13).
The flow's final report on the same database (final-p13) reads +0.001 ns
of setup at ss and -0.039 ns of hold at ff (TNS -0.072 ns).

Two full builds from one global route thus differ by up to 8% in DRC,
by 18 ps of setup and by 19 ps of hold at ff: the spread of the detailed
route, as route-p12 found between the eighth and ninth passes.

ECO
===

The ECO inside the build (eco-p13, at 0d8184e) replaced the 1,046
barred cells, ended its repair at +0.202 ns, routed 3,656 touched nets
again in ten rounds, and its antenna repair in a session of its own placed
206 diodes on 99 nets. Its slack at ss as the sessions print it: -0.780 ns
after the replacement, -0.514 ns after the ECO's route and -0.505 ns
after the antenna repair, with no net detoured as in eco-p12. It changed
2,477 of 84,965 base cells (2.915%: 1,262 added, 1,157 resized, 58
moved).

================================ ======================= =======================
Figure                           eco-signoff12           eco-signoff13
================================ ======================= =======================
Setup at ss, func                -0.618 ns (17, -4.807)  -0.510 ns (16, -3.059)
Setup at tt, ff, func            +3.456, +4.214 ns       +3.432, +4.196 ns
Hold at ss, tt, ff               +0.190, +0.014, +0.035  +0.206, +0.047, +0.057
Port-register skew at ss         0.558 ns (18 over)      0.478 ns (met)
Clock-pin slew at tt             22 pins, 611.9 ps       22 pins, 407.4 ps
Antenna nets                     9                       16
Router check, rules and shorts   1,399, 85               1,239, 79
DRC markers                      1,068                   1,299
LVS shorts, macro-edge contacts  1, 7,658                2, 7,690
Slew misses at ss, tt, ff        2,083, 66, 10           2,024, 47, 19
Power at tt                      80.17 mW                80.15 mW
================================ ======================= =======================

The ECO sign-off (eco-signoff13) ends SIGNOFF FAIL with 22 checks passed:
every miss is under a pending row, but the port-register skew, which the
ninth pass's ECO missed (0.558 ns) and whose row the committed pending
list therefore holds, is met on this route (0.478 ns at ss against 0.5),
and a row that matches nothing fails the clock check. The committed list
stays that of the build that the README reports (release-p12), whose ECO
misses the skew; the two routes differ by 80 ps of it, as by 108 ps of
setup and by 233 DRC markers.

``make eco-checks`` in the build (eco-project13) passes the barred-cell
check (0 of 181,693 instances), the frozen macros and scan order, scan
shift, the hold-buffer share (1.86%) and the idle ratio (0.106), and fails
the tree (5.606 ns insertion, 1.678 ns skew) and SRAM-pin (0.425 ns, 141
pins over) checks, as on the ninth pass, and ``make handoff-eco``
writes its 14 views (eco-handoff13).

The repair on the base's routed database, forced
================================================

``flow/eco_timing.tcl`` repairs slew, capacitance, setup and hold on the
routed database and routes the touched nets again, but it is skipped where
the router's report holds over 1,000 markers, which every pass so far has
had. The trials ran the flow's stage on a copy of drt-p13's results in a
folder of their own, at 4 threads, with ``FLUTING_ECO_MAX_VIOLATIONS =
100000`` and ``FLUTING_ECO_ROUTE_ROUNDS = 10`` on the command line. All
three started from the same extracted figures (the flow's single SPEF):
+0.001 ns of setup at ss and -0.039 ns of hold at ff, and each repaired
314 slew and 19 capacitance misses (164 cells resized, 124 buffers), met
setup on these parasitics and put in 8 hold buffers.

* beco, at 0d8184e: the one legalization left 103 overlaps and 8 cells
  out of their rows, and the stage stopped::

      [WARNING DPL-0005] Overlap check failed (103).
      [ERROR DPL-0033] detailed placement checks failed.

  The repair of the routed database had never legalized on a full
  design before, since it was always skipped; the kit-update ECO met the
  same case on the seventh pass and unlocks the cells that the check
  names before legalizing again (run eco-p10a).
* beco2: the flow's stage with the ECO's legalization and its retry.
  The first retry unlocked 184 cells, the second only one, and the third
  none, since the check names flip-flops with escaped brackets
  (``u_fit_engine.mul_gram_second\[15\]$_DFF_P_``) that the lookup did
  not find; it stopped after four legalizations.
* beco3, at 17f55ff, which shares the legalization of the two repairs in
  flow/eco_place.tcl and looks names up with and without escapes: one
  retry unlocked 214 cells and legalized the rest, 843 nets were routed
  again, and the router's count fell from 8,834 in its first round to
  1,483 after ten (3,650 in drt-p13's report). The flow's extraction then
  read -0.615 ns of setup at ss (TNS -1.606 ns) and -0.027 ns of hold at
  ff: the new routes took more slack than the repair had given, as they
  do in the kit-update ECO.

The limit of 1,000 markers stays, so the committed flow still skips this
repair on the present routes, and no sign-off run was made on beco3's
database. What 17f55ff changes is the legalization and lookup of both
repairs; on the ECO of this pass neither retry was needed.

A second setup round on the ECO database
========================================

eround ran a second repair in a session of its own on a copy of eco-p13's
final database at 4 threads (margin 0.2 ns), in the order that the
sign-off's notes give for an ECO round: the SPEF of each corner, the fill
cells removed, the global router's incremental start, then the repair.
The repair found 41 endpoints to mend and, after two failed buffering
attempts (RSZ-0075), stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place17854/X' and net 'net17853' at grid (1638750, 562350): found
    route to 1 pins, expected 8

The trial script then destroyed the wires of that net, ended and started
the incremental route again and repeated the repair, which stopped on the
same net with the same message. The incremental start does not rebuild
the global route of a net whose wires the database holds, and destroying
them does not mark it for routing; the run was stopped. This is the sixth
form of the second round (eco-s2 to eco-s5 in route-p12), and the ECO's
setup miss stands with them.
