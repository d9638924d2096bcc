==================================================================
Eleventh pass: the build of record, and the hold-buffer count
==================================================================

The eleventh pass (release-p14) is the whole build again, from a clean
checkout of 5ff1ffc on a machine whose build folder was empty, with the
command line of release-p12. Since 0d8184e only the repair on the routed
database changed in form (17f55ff), and that stage is skipped over 1,000
router markers, so the pass repeats the tenth in content. It is the build
that the README reports, and its ECO database is the one on which the
hold-buffer report was mended.

The build
=========

``make signoff CORES=11 CHECK_CORES=4 DETAILED_ROUTE_END_ITERATION=9
ECO_ROUTE_ROUNDS=10`` from a clean checkout of 5ff1ffc, started at 15:40.
Placement ended at 15:55, the tree step at 16:01, the global route at
16:20, the first ten rounds of the detailed route at 17:06 and the ten
after the antenna repair at 17:40 (80 minutes at 11 threads), and the
final database at 17:44, with a CI run beside it for its first 17
minutes. The whole target ended at 19:12, after 212 minutes, with exit
status 2 from the project checks that fail. The run names are cts-p14, grt-p14, drt-p14, flow-eco-p14
(skipped with 3,641 markers), final-p14, signoff-p14, project-p14 and
handoff-p14 for the base, and eco-p14, eco-signoff14, eco-project14 and
eco-handoff14 for the ECO.

The tree step and the global route repeat cts-p12 and cts-p13 to the last
digit (+0.048 ns after the tree; 4,077 overflow and -0.220 ns at global
route). The router's counts at the end of each round, the first ten
before the antenna repair (1,660 diodes on 834 nets) and the next ten
after it::

    50966 25999 24197 8389 4305 3268 2698 2473 2121 2018
    32747 10611 9458 5435 4461 4063 3910 3823 3685 3641

Against the ninth and tenth passes
==================================

================================ ======================= ======================= =======================
Figure                           signoff-p12             signoff-p13             signoff-p14
================================ ======================= ======================= =======================
Router, after 10 + 10 rounds     1,999, 3,715            1,980, 3,650            2,018, 3,641
Setup at ss, func                -0.319 ns (10, -0.864)  -0.337 ns (10, -1.036)  -0.383 ns (10, -1.237)
Setup at tt, ff, func            +3.515, +4.263 ns       +3.515, +4.261 ns       +3.527, +4.271 ns
Hold at ss, tt, ff               +0.290, +0.107, +0.060  +0.301, +0.105, +0.079  +0.292, +0.103, +0.084
Slew misses at ss, tt, ff        1,029, 21, 6            999, 21, 6              1,013, 21, 6
Capacitance misses at ss, tt, ff 15, 11, 4               15, 10, 3               14, 9, 4
Router check, rule violations    1,710                   1,668                   1,618
Router check, shorts             122                     124                     113
Antenna nets                     65                      66                      66
DRC markers                      1,075                   1,162                   1,368
LVS shorts, macro-edge contacts  11, 8,074               11, 7,898               11, 7,473
Port-register skew at ss         0.377 ns                0.370 ns                0.353 ns
Clock-pin slew at tt             13 pins, 352.9 ps       13 pins, 370.6 ps       13 pins, 348.4 ps
Tree insertion, skew (project)   5.261, 1.409 ns         5.249, 1.495 ns         5.223, 1.436 ns
SRAM input slew (project)        0.397 ns, 121 pins      0.397 ns, 121 pins      0.398 ns, 121 pins
Hold buffers, idle ratio         1.52%, 0.106            1.52%, 0.106            1.52%, 0.106
Power at tt                      78.96 mW                78.95 mW                78.95 mW
IR drop, worst rail              0.031%                  0.031%                  0.031%
================================ ======================= ======================= =======================

The sign-off (signoff-p14) ends SIGNOFF OPEN with 21 checks passed, each
miss under the ninth pass's pending rows as committed at the build's
commit; run again at 657f304 with rows that state this pass's figures
(signoff-p14b, 7 threads) it ends the same way. The worst setup path at ss is again ``u_fit_engine.acc3_tones[4]``
to ``g_tone_square[0].part_low[18]``. Shift mode has +15.195, +16.861 and
+17.604 ns at ss, tt and ff. The project's scripts (project-p14) pass the
floorplan (39.8% at the freeze netlist, 49.9% placed), scan shift (seven
core chains of 1,021 or 1,022 flops, one AHB chain of 118), four-state
(98,596 edges), hold-buffer (1.52%, 1,046 cells) and idle-power (3.001
against 28.215 mW, 0.106) checks and fail the tree (5.223 and 1.436 ns)
and SRAM-pin (0.398 ns, 121 of 463 pins) checks. The hand-off check passes
with 14 views, all 226 pins on their edge and in order (handoff-p14). The
flow's final report on the same database (final-p14) reads -0.084 ns of
setup at ss and -0.027 ns of hold at ff.

Three full builds from one global route thus differ by up to 27% in DRC
(1,075 to 1,368), by 64 ps of setup at ss and by 24 ps of hold at ff.

ECO
===

The ECO in the build (eco-p14) replaced the 1,045 ``dlygate4sd3_1`` and
the one ``clkdlybuf4s18_1``; no barred cell is left of 181,706. Its
setup repair ended at +0.188 ns at ss (the derived views read -0.832 ns
after the replacement). After legalization and the new routes of 3,747
touched nets its own timing read -4.035 ns at ss, and after the antenna
repair (215 diodes on 103 nets, routed again) -4.264 ns, with hold
+0.184, +0.033 and +0.039 ns at ss, tt and ff. 2,524 of the base's 84,958
cells changed (2.971%): 1,272 added, 1,179 resized, 73 moved.

The miss sits on one net, as on the ninth pass: the output of the
fit-engine flop ``g_tone_square[3].part_high[15]``, whose hold buffer was
replaced, came out of the ECO's route at 417.5 fF at ss against a limit
of 102.5 fF. On the ninth pass the antenna repair's new route of that net
brought the ECO back to -0.612 ns; here it did not, so the slack at ss
rests on which route that one net gets. Read from the final ECO database,
the net's three pins lie on one row (y = 451.52 um): the flop at x =
497.26 um, the first stage ``hold20450_stage0`` of its replaced hold
buffer at 488.06 um and a half adder at 396.98 um. The 417.5 fF thus
come from the route's detour, not from the placement. The ECO was run
again on this base with a check that routes such nets again (record
eco-detour).

The sign-off (eco-signoff14, and eco-signoff14b at 657f304 with this
pass's rows) ends SIGNOFF OPEN with 22 checks passed:
setup at ss -4.264 ns on 17 endpoints (TNS -10.98 ns), tt +3.422 ns, ff
+4.190 ns; shift +15.043, +16.755 and +17.523 ns; hold +0.185, +0.036 and
+0.036 ns; port-register skew 0.528 ns at ss (11 of 121 over, a miss),
0.301 ns at tt and 0.179 ns at ff; clock slew 22 pins up to 390.5 ps;
slew misses 2,058, 62 and 9 and capacitance misses 31, 25 and 8; router
check 1,322 and 81 shorts; antennas 6 nets; DRC 1,137; LVS 6 shorts and
6,998 macro-edge contacts; IR drop 0.031%; power 80.17 mW (estimate). The
project's checks (eco-project14) pass the barred cells, frozen macros and
scan order, scan shift and idle power and fail the tree (5.609 and 1.564
ns) and SRAM pins (0.425 ns, 141 pins).

The hold-buffer count
=====================

The ECO replaces each ``dlygate4sd3_1`` hold buffer ``holdN`` by two
``dlymetal6s6s_1`` cells: the first is named ``holdN_stage0`` and the
last keeps ``holdN``. Up to 5ff1ffc the hold-buffer report matched only
``^hold\d+$`` and so counted the last stage of each replacement alone.
Commit 00fefde makes it count ``holdN_stageK`` as well.

On the ECO database of this build, eco-project14 ran the report as it
stood at 5ff1ffc, and eco-hold14 ran the mended report of 00fefde on the
same file (SHA-1 1edb5449...) at 2 threads::

    before (5ff1ffc)
    Standard-cell area         705758.1 um2
    Hold buffers                13093.8 um2    1049 cells   1.86%
    Delay cells, any use        26162.6 um2                 3.71%
      sky130_fd_sc_hd__buf_1                    1
      sky130_fd_sc_hd__clkbuf_2                 3
      sky130_fd_sc_hd__dlymetal6s6s_1        1045
    PASS: hold buffers take 1.86% of cell area

    after (00fefde)
    Standard-cell area         705758.1 um2
    Hold buffers                26168.8 um2    2094 cells   3.71%
    Delay cells, any use        26162.6 um2                 3.71%
      sky130_fd_sc_hd__dlymetal6s6s_1        2090
      sky130_fd_sc_hd__buf_1                    1
      sky130_fd_sc_hd__clkbuf_2                 3
    WARN: hold buffers take 3.71% of cell area, over the 3% aim

The share of the ECO is 3.71% (2,094 cells): under the 8% limit and over
the specification's 3% aim, so the report prints WARN and exits 0. On
the base the two reports agree (1.52%, 1,046 cells), since the base has
no replacement stages.

``make eco-unit`` now checks the count on its one-cell-a-family block,
whose delay cell is named ``hold7``. On that block's ECO database the
report of 5ff1ffc counted one ``dlymetal6s6s_1`` stage (3 hold cells,
the unit's check fails) and that of 00fefde two (4 hold cells, the check
passes).
