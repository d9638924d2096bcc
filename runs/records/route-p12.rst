==============================================================
Ninth pass: the build with the ECO's antenna repair of its own
==============================================================

The ninth pass (release-p12) is the eighth pass's build again from a clean
checkout of 9f041f9, whose only change to the base's flow is in
flow/antenna_repair.tcl: diodes already in the database are held under
other names while the repair runs. The base's final database holds none
when the base's repair runs, so the base takes the same path as on the
eighth pass. The kit-update ECO inside the build now ends with the antenna
repair of the routed ECO database in a session of its own
(eco/eco_antennas.tcl, e247877).

The build
=========

``make signoff CORES=11 CHECK_CORES=4 DETAILED_ROUTE_END_ITERATION=9
ECO_ROUTE_ROUNDS=10`` from a clean checkout of 9f041f9, on an empty build
folder. The base's stages ran from 18:23 to 20:05 (102 minutes; the
detailed route with its antenna repair took 71 minutes at 11 threads,
against 52 on the eighth pass). The run names are cts-p12, grt-p12,
drt-p12, flow-eco-p12 (the repair on the routed database, skipped with
3,715 markers in the router's report), final-p12, signoff-p12, project-p12
and handoff-p12 for the base, and eco-p12, eco-signoff12, eco-project12
and eco-handoff12 for the ECO.

The tree step and the global route repeat cts-p11 and grt-p11 to the last
digit (4,077 overflow, -0.220 ns at ss). The detailed route does not: its
first round ended at 50,911 violations against 50,914, and from there the
counts part. The router's counts at the end of each round, the first ten
before the antenna repair and the next ten after it::

    50911 25914 24247 8981 4546 3125 2700 2442 2161 1999
    32657 10790 9544 5493 4286 3976 3827 3782 3760 3715

and the antenna repair, as the flow's log gives it::

    Antenna repair stopped: DPL-0036
    Antenna repair: 11 diodes outside the core left out
    Antenna repair: 1662 diodes placed on 835 nets, routed again (0 diodes held under other names)

Against the eighth pass
=======================

================================ ======================= =======================
Figure                           signoff-p11             signoff-p12
================================ ======================= =======================
Router, after 10 + 10 rounds     2,156, 3,876            1,999, 3,715
Setup at ss, func                -0.369 ns (10, -1.167)  -0.319 ns (10, -0.864)
Setup at tt, ff, func            +3.507, +4.255 ns       +3.515, +4.263 ns
Hold at ss, tt, ff               +0.308, +0.077, +0.087  +0.290, +0.107, +0.060
Slew misses at ss, tt, ff        997, 21, 6              1,029, 21, 6
Capacitance misses at ss, tt, ff 16, 11, 4               15, 11, 4
Router check, rule violations    1,713                   1,710
Router check, shorts             144                     122
Open nets                        0                       0
Antenna nets                     56                      65
DRC markers                      1,386                   1,075
LVS shorts, macro-edge contacts  11, 7,441               11, 8,074
Port-register skew at ss, tt, ff 0.398, 0.229, 0.138 ns  0.377, 0.213, 0.128 ns
Clock-pin slew at tt             13 pins, 403.5 ps       13 pins, 352.9 ps
Tree insertion, skew (project)   5.293, 1.501 ns         5.261, 1.409 ns
SRAM input slew (project)        0.406 ns, 122 pins      0.397 ns, 121 pins
Hold buffers (project)           1.52% (1,046 cells)     1.52% (1,046 cells)
Idle ratio (project)             0.106                   0.106
Power at tt                      78.95 mW                78.96 mW
IR drop, worst rail              0.031%                  0.031%
================================ ======================= =======================

The sign-off (signoff-p12) ends SIGNOFF OPEN with 21 checks passed, open
on the routing, antenna, DRC, LVS, slack, clock, electrical and record
checks, each under a pending row. The project's scripts in the build
(project-p12) pass the floorplan, scan shift, four-state, hold-buffer and
idle-power checks and fail the tree (5.261 ns, 1.409 ns) and SRAM-pin
(0.397 ns) checks; the hand-off check passes with 14 views (handoff-p12).

What the pass shows
===================

* The two passes differ only where the detailed route parts: the same
  tree, global route and repair give a router check of 1,710 against
  1,713 violations, 122 shorts against 144, DRC 1,075 against 1,386,
  antennas 65 against 56 and setup at ss -0.319 against -0.369 ns. The
  spread between two routes of one global route is therefore of the order
  of the figures' own changes from pass to pass, and a change to the
  flow is judged at the global route, where the runs repeat.
* The worst setup path at ss is the eighth pass's, ``u_fit_engine.acc3_tones[4]``
  to ``g_tone_square[0].part_low[18]``; the flow's final report, which
  reads one SPEF, gave +0.025 ns at ss and -0.010 ns of hold at ff on the
  same database (final-p12).
* The clock-pin slew at tt fell from 403.5 to 352.9 ps on the same 13 basis
  port-1 read registers, and the port-register skew stays met at every
  corner (0.377 ns at ss).

Kit-update ECO
==============

The ECO inside the build (eco-p12) ran eco/eco.tcl and then the antenna
repair of its routed database in a session of its own
(eco/eco_antennas.tcl), each at 11 threads with ten router rounds. Its
slack at each corner, as the two sessions print it::

    Base database, derived views, before the replacement:
    Corner slow  setup worst   -0.752  tns      -6.170  hold worst    0.193
    After the replacement, derived views:
    Corner slow  setup worst   -0.761  tns      -6.236  hold worst    0.188
    (repair's end +0.200 ns; 3,640 nets touched)
    After the ECO, derived views:
    Corner slow  setup worst   -4.361  tns     -14.538  hold worst    0.205
    Antenna repair: 207 diodes placed on 104 nets, routed again (1662 diodes held under other names)
    After the antenna repair, derived views:
    Corner slow  setup worst   -0.612  tns      -4.728  hold worst    0.187
    Corner typical  setup worst    3.459  tns       0.000  hold worst    0.009
    Corner fast  setup worst    4.217  tns       0.000  hold worst    0.037

The -4.361 ns after the ECO's route lies on one net. The output of the
fit-engine flop ``u_fit_engine.g_tone_square[3].part_high[15]`` (an
``sdfxtp_1`` at x = 497 um, 16 um above the top edge of bank a0) has two
loads within 100 um of it; one is the hold buffer that the ECO replaced,
so the net lost its wires. Routed again it carried 419 fF at ss, coupled to
the bank's ``din0`` and ``addr0`` pins, and the flop's delay was 4.7 ns at
a 6.2 ns slew (a report of the ECO database read in a session of its own
on its slow SPEF). The antenna repair routed that net again, and the ECO
ended at -0.612 ns.

================================ ======================= =======================
Figure                           eco-signoff11           eco-signoff12
================================ ======================= =======================
Antenna repair                   left out                207 diodes on 104 nets
Setup at ss, func                -0.781 ns (21, -5.964)  -0.618 ns (17, -4.807)
Hold at ss, tt, ff               +0.221, +0.076, +0.063  +0.190, +0.014, +0.035
Port-register skew at ss         0.522 ns (9 over)       0.558 ns (18 over)
Clock-pin slew at tt             22 pins, 449.7 ps       22 pins, 611.9 ps
Antenna nets                     94                      9
Router check, rules and shorts   1,492, 92               1,399, 85
DRC markers                      1,607                   1,068
LVS shorts, macro-edge contacts  6, 7,522                1, 7,658
Slew misses at ss, tt, ff        2,046, 51, 6            2,083, 66, 10
Cells changed                    2.685%                  2.913%
Hold buffers, idle ratio         1.86%, 0.106            1.86%, 0.107
Tree insertion, skew (project)   5.654, 1.678 ns         5.819, 1.773 ns
SRAM input slew (project)        0.431 ns, 139 pins      0.424 ns, 139 pins
Power at tt                      80.17 mW                80.17 mW
================================ ======================= =======================

The ECO sign-off (eco-signoff12) ends SIGNOFF OPEN with 22 checks passed;
``make eco-checks`` (eco-project12) passes the barred-cell, frozen-macro
and scan-order, scan-shift, hold-buffer and idle-power checks and fails the
tree and SRAM-pin checks, and ``make handoff-eco`` writes its 14 views
(eco-handoff12).

Trials on the ECO
=================

These ran on copies of the ECO databases, in folders of their own, with
scripts that were not committed in that form (run table, note (m)).

* eco-ant11: the antenna session, in the form that e247877 committed, on
  the ECO database of eco-p11 at 8 threads with ten router rounds. It
  placed 180 diodes on 94 nets with the base's 1,659 diodes held under
  other names, the router did not stop, its count ended at 1,385, and the
  antenna nets fell from 94 to 6, in 16 minutes. That decided the form of
  step 8 of the ECO.
* eco-s2 to eco-s5: a second setup repair, in a session of its own, on the
  ECO database after its antenna repair (eco-s2 on eco-ant11's, the others
  on eco-p12's), at 4 threads with a margin of 0.1 ns, to be legalized and
  routed as the first round is. None reached its route:

  ====== ================================================ ==================================
  Run    Set-up before ``repair_timing -setup``           Stop
  ====== ================================================ ==================================
  eco-s2 SPEF of each corner                              signal 11 in
                                                          ``GlobalRouter::addDirtyNet`` at
                                                          the first resize
  eco-s3 SPEF, then ``global_route -start_incremental``   RSZ-0074 before the first move: no
                                                          tree from the global route of
                                                          ``_022852_`` (1 of 5 pins)
  eco-s4 ``estimate_parasitics -placement``, then SPEF    signal 11 as eco-s2
  eco-s5 incremental start, then placement estimates      RSZ-0074 on ``_022852_`` after ten
         and SPEF                                         moves (-0.612 to -0.155 ns)
  ====== ================================================ ==================================

  The net ``_022852_`` is driven by ``_067882_/Y``, which the first
  round's repair had tried to buffer (RSZ-0075) and whose net its route
  had routed again. In a session of its own the global router's callbacks
  are active on a routed database whether or not its incremental mode is
  started, and the incremental start does not rebuild the global route of
  that net. No second round is in the flow; the ECO's setup miss stands
  with these attempts in record closure-attempts.
* eco-ant12: eco/eco_antennas.tcl as committed at 7912114, where the
  session timer and the writing of the database moved into
  eco/eco_views.tcl, on a copy of eco-p12's database before its antenna
  repair, at 4 threads. It placed the same 207 diodes on 104 nets, the
  router ended at 1,402 after ten rounds as in eco-p12, and the slack at
  each corner matched eco-p12's to the last digit.

The sign-off runs were made again with the pending rows of this pass
committed (dd83e9c): SIGNOFF OPEN with 21 checks passed on the base
(signoff-p12b) and 22 on the ECO (eco-signoff12b).
