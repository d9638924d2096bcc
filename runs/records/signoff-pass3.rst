=====================================================
Third full pass: the ungated branch rebuilt
=====================================================

The third pass kept the netlist, floorplan and placement of the second
(place-p4) and changed the clock tree, where the second pass had shown the
single cause of its hold, skew and port-skew misses. It ran from the tree
step to GDS and a full ``signoff run``. Every figure that involves the SRAM
macros rests on their typical-only views and is an estimate.

Cause
-----

In signoff-pass2 every lower gate of the ungated branch (35 of them) hung
on one of the branch's two head buffers, which stood a tenth of the way from
the root gate, near the core centre. Each head drove about 20 gates across
the die:

====================================== ============ ============ ===========
Stage (signoff-pass2)                  Loads        Wire         Slew at ss
====================================== ============ ============ ===========
``clock_free_head_0``, placement       20           0.69 pF      1.03 ns
``clock_free_head_0``, routed          20           1.07 pF      up to 3.3 ns
====================================== ============ ============ ===========

On the placement estimates of the tree step that one stage took 1.0 ns, and
on the routed wires it set an insertion delay of 6.838 ns, a skew of
3.427 ns and hold misses of -2.612 ns at ss.

Change
------

Commit b104128 rebuilds the ungated branch in ``flow/clock_tree.tcl``.
Each lower gate stands in the place of a middle buffer and drives its own
leaves, through a clkbuf_16 beside it where it has more than three leaves or
its registers span more than 400 um. The gates are grouped by place, four
to a group, behind a clkbuf_16 repeater at the group's centroid, and the
heads are rebuilt over all their loads at four a head. The trials on the
same placement (cts-q0 to cts-q11, placement parasitics, no balance) gave
these latest arrivals on the ungated branch:

=============================================== ====================
Trial                                           Latest arrival (ns)
=============================================== ====================
Repeaters on the two old heads (cts-q0)         4.792
Gates driving many leaves without a buffer      4.492
Heads spread all the way out (cts-q4)           4.858
Heads spread half way (cts-q5)                  4.383
Taken: four gates a repeater, four loads a head 3.995
=============================================== ====================

The flow's tree step with the change (cts-p5) balanced the branches to
4.003 ns of insertion and 0.575 ns of skew (4.153 and 0.594 ns in cts-p4),
with 682 delay buffers, and met setup at ss (+0.048 ns) and hold at ff
(+0.099 ns) on placement parasitics. The flow's global route after it
overflowed by 7,095 (7,029 in grt-p4cts), and on its parasitics the worst
hold was -0.134 ns at ss and -0.193 ns at ff, against -1.175 and -0.978 ns
in the second pass.

Floorplan trial
---------------

A copy of the floorplan moved the basis next to the erasure map in R180,
which left one gap of 486 um west of it in place of two of 278 um
(grt-fp70). The fit engine then no longer straddled the basis, but the
global route overflowed by 10,823 against 3,821, most of it over the basis
and the erasure map, so the trial was not taken.

.. image:: grt-fp70.png

Detailed route
--------------

The detailed router first ran uncapped, at 10 threads (drt-p5u):

====== =========== =================
Round  Violations  Second pass
====== =========== =================
0      50,482      51,045
1      28,151      28,562
2      27,317      27,354
3      10,664      10,664
4      6,418       6,283
5      5,260
6      4,582
7      4,350
8      4,124
====== =========== =================

From round 5 on each round took about 4.5 minutes and removed 5 to 18% of
what was left, so the router would have run about 55 more rounds. It was
stopped in round 9, and the pass was routed again from the same global
route with eight rounds (``DETAILED_ROUTE_END_ITERATION=7`` on the command
line) and without the antenna repair, to leave the rest of the working day
for the repair on the routed database and the sign-off run.

The capped route (drt-p5) ended after round 7 with 4,350 violations, as the
uncapped one had at the same round, since the router gave the same counts at
10 and 11 threads.

Repair on the routed database
-----------------------------

The flow skips the repair where the router's report lists over 1,000
markers. To learn what it would do here, it was run with the limit raised
and two router rounds after it (``FLUTING_ECO_MAX_VIOLATIONS=100000`` and
``FLUTING_ECO_ROUTE_ROUNDS=1`` on the command line, run eco-p5). Its
extraction in the same session read setup at ss as +1.793 ns and hold as
-0.122 ns at ss and -0.081 ns at ff, figures that the final report and the
sign-off do not bear out. The repair put in 30 buffers for slew and 203
hold buffers, and 466 nets were to be routed again. The detailed router
then stopped on reading the routed database::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2240.2, 338.83)
        end=(2243.42, 338.98), layer met3 on net net393
    Error: eco_timing.tcl, 39 DRT-1010

with 132 such wires on 127 nets (68 on met1, 18 on met2, 21 on met3, 24 on
met4). The routed database itself has no such wire (a scan of every wire
of 5_3_fillcell.odb found none), so the extraction in the repair's session
had rewritten them. The pass went on with the flow's own setting,
which skipped the repair (``make flow-eco``, 4,350 markers), to the final
stage and GDS. The flow's final report gives setup at ss of -0.908 ns and
hold of -0.189 ns at ss and -0.254 ns at ff, against -1.126, -1.731 and
-1.433 ns in the second pass.

Sign-off
--------

``signoff run`` (11 parallel checks) and the project's scripts of
``make signoff-checks`` ran side by side on the final database at commit
e95baa3 (run signoff-pass3). The verdict is SIGNOFF FAIL with 22 checks
passed, as in the second pass, but the clock misses have shrunk:

========================================== ================== ==================
Figure                                     signoff-pass2      signoff-pass3
========================================== ================== ==================
Setup at ss, func                          -1.934 ns (82)     -1.161 ns (49)
Hold at ss / tt / ff                       -2.612 / -1.670 /  -0.337 / -0.236 /
                                           -0.958 ns          -0.149 ns
Removal at tt                              -0.065 ns          met
Port-register skew at ss, func             2.515 ns           0.740 ns
Clock pins over 150 ps at tt               11 (216.5 ps)      16 (243.1 ps)
Tree insertion / skew, ss with derates     6.838 / 3.427 ns   4.839 / 1.352 ns
Slew misses at ss / capacitance misses     1,702 / 81         1,714 / 83
Router violations (sign-off check)         6,276, 605 shorts  4,419, 339 shorts
DRC markers                                4,865              4,689
LVS shorts / macro-edge faults             137 / 25,513       29 / 25,835
Antenna nets                               847                900
Idle against full-load power               0.102              0.115
Hold-buffer share                          0.50%              0.54%
========================================== ================== ==================

Setup at tt (+2.927 ns) and ff (+3.899 ns), the shift mode, IR drop
(0.031%), power (78.68 mW at tt, 50.25 mW of it the macros' figures, an
estimate), equivalence, the RTL match, gate simulation, scan shift, the
four-state run and the floorplan check pass.

After the pass, commit 615b88c moved the extraction of the repair (and of
the kit-update ECO) into a session of its own on a copy, whose SPEF is read
back. Run again on the same routed database with the same command-line
limits (run eco-p5b), the repair started from the final report's figures::

    Corner slow  setup worst   -0.908  tns   -7.489  hold worst   -0.189
    Corner fast  setup worst    3.549  tns    0.000  hold worst   -0.254
    [INFO RSZ-0038] Inserted 141 buffers in 710 nets.
    [INFO RSZ-0032] Inserted 280 hold buffers.
    ECO nets routed again: 2126

and its timing repair ended at +0.019 ns of setup and +0.050 ns of hold on
global-route parasitics. Its detailed router read the database without
DRT-1010, but stopped at the end of its first round (16,174 violations at
90%) with::

    [ERROR DRT-1231] Pin u_ahb_slave.wait_count\[5\]$_DFFE_PN0P_/RESET_B
        does not have access point

on a register that the repair had not touched. A copy of the repair script
that also routed again the nets of every cell within 2 um of a new, resized
or moved one (6,442 more nets, run eco-p5c) stopped with the same error on
the same pin, so the pin has lost its access points and not only its
wires. Finding what blocks it is the next step.

What is left
------------

The tree on the routed database misses by more than at the tree step
because the heads of the ungated branch, which stand near the root and
drive their repeaters and middle buffers across the die, routed at 0.60 pF
against 0.32 pF estimated (slew 0.89 ns at ss), and the balance, done on
placement estimates, cannot see it. The latest sink is now the tone map's
port register behind its port gate at the west end (4.839 ns), the earliest
the read capture of bank b0 (3.447 ns). Heads nearer their loads, or a
balance on global-route parasitics, are the next step.

The overflow comes mainly from nets that cross the band over the basis and
the middle banks: buffers of the write data of bank A chained from the
upper sub-band (ingress) straight down to the slices below the basis, fit
engine nets from one gap to the other, and nets from the north pin gap
across bank b1. In the global route of the pass, 72 nets had guides inside
the macros, 5,146 of the 7,095 overflow lie in tiles over them, and the
detailed router leaves its shorts and the LVS faults at macro edges there.
A route that runs to its end was not reached in this pass, at about 4.5
minutes a round and 5% fewer violations a round, and the repair on the
capped route stops with DRT-1231.
