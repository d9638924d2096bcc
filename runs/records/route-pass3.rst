======================================
Second pass: netlist, floorplan, route
======================================

The second pass rebuilt the design from synthesis with three changes: the
Booth and adder-map synthesis of record synth-arith, the clock gates below
the ungated branch (idle power), and every SRAM data and control input held
to 0.15 ns in the flow's views. It was taken to placement on the floorplan
with the basis in MX and the bank channels blocked (runs place-p2 to
grt-p2cts, commit 8d0ea3f), then to routing with the row of tables 55 um
lower (runs place-p3 onwards, commits b18c720 and 13b010a). Every run used
12 threads except the trials, which used 3 or 4.

Global routing
==============

Each trial ran the flow's global route at the realistic adjustments (0.45,
0.35, 0.10 and 0.10 on met1 to met4) with five rounds against overflow and
no tree, on the placed database. The new netlist took the overflow from
15,326 (grt-mx, old netlist, same floorplan) to 8,204 (grt-p2).

.. image:: grt-p2.png

Of the 8,204, 5,715 lay in gcells without capacity, that is in wires that
the router sent over the SRAMs (their obstructions cover met1 to met4). The
rest lay in the upper sub-band, 190 um high, from the west edge of the
basis to the east gap. Two-pin nets of 850 um ran along its top edge from
the read-capture registers of bank b0 to the bank multiplexer beside
reconstruction, and the sub-band carries the bank B port registers, the
basis port 0 path, the registers, the AHB side and the 96-bit write and
read buses of the tone buffer. Horizontal tracks ran out there (met1 61.8%
and met3 62.1% used over the whole core) while met4 was used to 37.5%.

Three changes were tried on the same netlist:

========= ============================================== ========= ===============
Run       Change                                         Overflow  WNS at ss (ns)
========= ============================================== ========= ===============
grt-p2    none                                           8,204     -0.543
grt-bfa30 30 rounds against overflow in place of 5       11,505    -1.701
place-rd  routability-driven global placement            12,910    -7.038
place-d48 placement density 0.48 in place of 0.55        8,204     -0.543
grt-c30   row of tables 35 um lower                      6,716     -1.977
grt-c50   row of tables 55 um lower                      4,976     -0.766
grt-c75   row of tables 75 um lower                      10,807    -1.452
grt-c95   row of tables 95 um lower                      11,081    -1.426
========= ============================================== ========= ===============

More rounds only spread the overflow and lengthened the wires. The
routability-driven placer inflated the cells by up to 53% and still could
not reach its target, and a lower density changed nothing, because the
placer raises the target to what the free area holds. Lowering the row of
tables gives the upper sub-band more horizontal tracks at the expense of
the lower one. The gain is not monotonic, since each drop gives a new
placement: 55 um was best, and at 75 and 95 um the lower sub-band
(113 and 93 um high) overflowed instead. grt-bfa30 and place-rd ran on the
netlist of synth-bfa (before the new clock gates), the others on that of
place-p2.

.. image:: grt-c50.png

With 55 um, the overflow left is over the basis (vertical crossings
between the sub-bands) and in the lower sub-band west of it. The flow's
global route of the pass, with the tree in place, overflowed by 7,469
against 11,873 for the same tree step on the centred row (grt-p2cts), so
the acceptance of zero overflow is not met and the pass continued with
``-allow_congestion`` to learn how the detailed router copes.

Detailed routing and the outline
================================

The detailed router of that pass (drt-p3) ran without a cap on its rounds,
12 to 13 minutes a round on 12 threads:

====== =========== ======================================================
Round  Violations  Note
====== =========== ======================================================
0      57,189      first pass, same stage: 241,017
1      31,995
2      30,925      16,877 met1 shorts and 5,014 met1 spacing among them
3      14,529
4      9,226
====== =========== ======================================================

Met1 carried 904 mm of wire, as much as met2 or met3, and met4 only
352 mm, so most violations were shorts on met1 where horizontal wires
crowd the cells' pins.

The route was stopped in its fifth round, because the hand-off views of
the placed database showed a die of 2,212.60 x 1,688.36 um, not the frozen
2,250.32 x 1,701.96 um. flow/floorplan.tcl sizes the core from the
synthesized cell area where the settings give no outline, and the Booth
netlist's smaller area shrank it. Every run from synth-bfa to drt-p3 used
that outline. Commit 303d59c gives DIE_AREA and CORE_AREA in the flow
settings, and the pass was run again from the floorplan (place-p4 onwards)
on the frozen outline, where the bank channels are 90.5 um wide against
71.5 um. The same global-route trial overflowed by 3,821 there (grt-p4),
with setup at -0.763 ns on global-route parasitics, and the tree step met
setup at ss (+0.034 ns) and hold at ff (+0.100 ns), with an insertion delay
of 4.153 ns (limit 3.5) and a skew of 0.594 ns (limit 0.6), after the SRAM
pins behind lower gates got leaves of their own.

Clock tree
==========

The clock-tree step met setup at ss (+0.131 ns, placement parasitics) and
hold at ff (+0.097 ns). The project's report on 4_cts gives an insertion
delay of 3.940 ns and a skew of 0.809 ns, against 3.5 and 0.6 ns. The
latest sinks are the basis read registers behind their lower gate, and the
earliest the SRAM clock pins. A trial with the lower gates driving their
own leaves was slower (cts-t1, 4.198 ns against 4.091 ns on place-p2).

Idle power on the tree of cts-t1 with placement parasitics was 0.098 of
full load (2.664 against 27.255 mW), against 0.223 in the first pass: the
ungated branch now holds 133 sinks and no SRAM clock pin.

Capped route on the frozen outline
==================================

To leave time for a full sign-off run in the same working day, the route
of pass 4 (run drt-p4, the flow of commit 303d59c, which later commits
changed only in comments) was capped on the command line at five rounds
(``DETAILED_ROUTE_END_ITERATION=4``) and ran without the antenna repair
(``SKIP_ANTENNA_REPAIR_POST_DRT=1``). The committed settings have neither.
The flow's global route overflowed by 7,029 with the tree in place.

====== =========== ======================================================
Round  Violations  Time (14 threads)
====== =========== ======================================================
0      51,045      round 0 of drt-p3: 57,189
1      28,562
2      27,354
3      10,664
4      6,283       2,363 met1, 1,133 met2, 1,551 met3, 855 met4
====== =========== ======================================================

The five rounds took 48.6 minutes. The fall from round 3 to 4 and the last
rounds' shorter times suggest that the uncapped router would have gone on
converging, but that was not run. The repair on the routed database was
skipped, since the router's report lists 6,283 markers.

The flow's final report gives setup at ss of -1.126 ns and hold of
-1.731 ns at ss and -1.433 ns at ff (TNS -415.3 ns). The worst hold paths
start at the ungated branch: its head buffer clock_free_head_0 drives 20
loads, most of them lower gates spread over the die, on 1.07 pF of routed
wire, and the wire to one load has a slew of 3.33 ns and a delay of
1.73 ns. The tree step, on placement estimates, did not see it. The heads
of the ungated branch must not drive lower gates across the die (design
review, row M1).

Sign-off of the second pass
===========================

``signoff run signoff/fluting.toml`` on the final database of final-p4
(run signoff-pass2, 40 minutes at ``-j 12``) ended SIGNOFF FAIL with 22
checks passed. The project's scripts of ``make signoff-checks`` ran beside
it on the same database (run project-p4).

================================ ======================= =======================
Figure                           signoff-pass1           signoff-pass2
================================ ======================= =======================
Cells                            97,087                  58,639
Setup WNS at ss (func)           -3.368 ns (115 ep.)     -1.934 ns (82 ep.)
Hold WNS at ss / tt / ff         +0.054 / -0.011 /       -2.612 / -1.670 /
                                 -0.049 ns               -0.958 ns
Router check, rule violations    35,197                  6,276
Router check, shorts             53,416                  605
DRC markers                      47,141                  4,865
LVS shorts                       3,780                   137
LVS contacts at macro edges      75,019                  25,513
Antenna nets                     1,154                   847
Tree insertion / skew, final     4.973 / 1.163 ns        6.838 / 3.427 ns
Port-register skew at ss         0.771 ns                2.515 ns
Idle against full-load power     0.223                   0.102
Hold-buffer share                0.58%                   0.50%
IR drop, worst rail              0.046%                  0.031%
================================ ======================= =======================

Routing, DRC and LVS fell by an order of magnitude with the smaller netlist
and the new floorplan, although the route was capped at five rounds. Timing
got worse at the clock tree: the ungated branch's two heads each drive
about 20 loads, most of them lower gates at the nine macros and across the
die, on 1.07 pF of routed wire with slews up to 3.3 ns (5.44 ns at the
lower gates' clock pins at ss). That one structure sets the hold misses
(-2.612 ns at ss), the port-register skew (ingress input registers behind
their lower gate) and most of the 1,702 slew misses. Equivalence with the
Booth netlist was proved in full; the RTL match rests 953 of 22,434
compare points (the Booth multipliers) on random runs, as the sign-off
allows. Idle power passes at 0.102 on the routed database.

The next pass keeps this netlist and floorplan, gives the ungated branch
heads beside its lower gates (or repeaters on its long nets), runs the
detailed route uncapped with antenna repair, and lets the repair on the
routed database take the hold misses.
