====================================================
Notch descriptors held apart, repair at global route
====================================================

These trials ran on copies of the flow at 2ddeb12, at 4 threads each, from
the synthesis or the tree step of release-p9 (b55eac8). The first two
groups ask whether the knot of notch descriptors that sets the upper
sub-band's overflow (record route-cut) can be pulled apart by placement
guides; the third whether the flow's repair after global routing can run
now that its buffers are kept off the macros. Only the third was taken into
the committed flow (d26794e).

What the knot holds
===================

A count of the flip-flops of grt-p9's tree-step database by region puts
1,838 of them in the upper sub-band between x = 784 and 1,467 um (the span
of the basis), where cells fill 62% of the area against 58 to 59% in the
rest of the sub-band and 49 to 53% in the lower one. The largest sets there
are the notch fields of ``reg_file`` (``g_notch``, 162), the snapshot in
``ingress`` (``snap_notch``, 162) and the descriptors of
``reconstruction`` (``head_start``, ``tail_start``, ``head_base``,
``tail_base``, ``head_span``, ``tail_span``: 312). The three form one chain,
``g_notch`` to ``snap_notch`` to ``tail_*`` to ``head_*``, 162 bits wide at
each step, and ``snap_notch`` also feeds the window logic of ``ingress``
(west) and the slot enables of ``fit_engine``.

Placement regions
=================

Runs fp-fA, fp-fB and fp-fC created regions at the floorplan
(``odb::dbRegion_create``, an inclusive box and a group of the named
flip-flops): fp-fA the flip-flops of ``reconstruction`` in the upper
sub-band east of the basis (x = 1,467 to 2,240 um), fp-fB that and those
of ``reg_file`` at x = 1,100 to 1,560 um, fp-fC that, ``g_notch`` at
x = 1,250 to 1,560 um and ``snap_notch`` at x = 600 to 950 um. The global
placer stopped all three at its start::

    [INFO GPL-0014] Region name: recon.
    [INFO GPL-0015] Region area:                194023.000 um^2
    [INFO GPL-0017] Fixed instances area:       187757.574 um^2
    [INFO GPL-0018] Movable instances area:      30124.799 um^2
    [INFO GPL-0019] Utilization:                   480.810 %
    [ERROR GPL-0301] Utilization 480.810 % exceeds 100%.

The fixed area that it counts in the region stayed at 187,757.574 um2 with
the box moved clear of the erasure map, aligned to the rows and sites, and
with the region exclusive; the taps inside the box take 3,133 um2 and its
rows 183,874 um2. The cause was not found, and regions were not used.

Seeds through global placement
==============================

Runs place-sA, place-sB and place-sD placed the named flip-flops evenly
over a box in name order, held them FIRM through global placement (a
``PRE_GLOBAL_PLACE_TCL`` hook) and set them PLACED again after it, so that
resizing, legalization and the tree step moved them as any other cell.
Each run then went through the tree step and the flow's global route:

======== =============================================== ======= ======= ========== =========== ========
Run      Seeds                                           Tree ss Demand  Overflow   Over macros Setup ss
======== =============================================== ======= ======= ========== =========== ========
grt-p9   none (release-p9)                               +0.048  472,363 3,559      2,048       -1.205
place-sA ``head_*``, ``tail_*`` of reconstruction (368)  +0.035  520,592 16,674     10,817      -1.679
         at x = 1,480 to 1,740 um, y = 1,030 to 1,265 um
place-sB as sA, and ``g_notch`` (162) at x = 1,250 to    +0.115  525,419 15,136                 -1.440
         1,460 um
place-sD as sA, and ``snap_notch`` (162) at x = 650 to   +0.082  518,920 24,534 (a)
         900 um
======== =============================================== ======= ======= ========== =========== ========

(a) After the first full route; the run was stopped in the incremental
routes that follow.

Held apart, the register sets kept their logic spread between them: the
routing demand rose by 10 to 11%, and the overflow by four to seven times.
In place-sA the overflow over logic now lies round the seeds at x = 1,500
to 1,800 um (785, 517 and 475 in the three worst 150 x 100 um bins), and
the spill over the basis and the erasure map reached 10,817 (red in the
picture: over two in a tile):

.. image:: place-seed.png

The placer's own grouping of the knot is the shorter wiring. None of the
seeds was taken.

Repair after global routing
===========================

The flow skips its repair after global routing (``SKIP_INCREMENTAL_REPAIR
= 1``) since route-fb, where the detailed placer could not legalize 12 of
its buffers, which it had put on routes over the macros. The repair on the
routed database is skipped over 1,000 router markers, so that setup, hold,
slew and capacitance went unrepaired after the tree step on every pass.
Runs grt-rep1 and grt-rep ran the flow's global-route step on release-p9's
tree with the repair on and a procedure that, ahead of each detailed
placement of the step, moves each movable cell whose centre lies over a
macro to just beyond the macro's nearest edge that lies in the core. In
grt-rep1 it moved 53 cells, and the placer still stopped on three::

    [INFO RSZ-0034] Found 603 slew violations.
    [INFO RSZ-0036] Found 51 capacitance violations.
    [INFO RSZ-0038] Inserted 476 buffers in 647 nets.
    Off macros: 53 cells moved
    [INFO DPL-0035]  wire20534
    [INFO DPL-0035]  wire20533
    [INFO DPL-0035]  wire20238
    [ERROR DPL-0036] Detailed placement failed.

They lay on routes along the die's margin, outside the core. grt-rep
brought cells outside the core into it first (8 cells, 61 then moved off
macros), and the step ran to its end:

========================= ================ ================
Figure                    grt-p9           grt-rep
========================= ================ ================
Setup at ss, WNS          -1.205 ns        -0.163 ns
Setup at ss, TNS          -39.17 ns        -0.43 ns
Hold at ss                +0.083 ns        +0.314 ns
Hold at ff                -0.089 ns        +0.033 ns
Overflow (over macros)    3,559 (2,048)    3,674 (2,211)
Antenna nets at GR        944              878
Cells                     66,363 (a)       66,824
Step time                 6 min 48 s (b)   21 min 52 s
========================= ================ ================

(a) Before the repair, in grt-rep's log. (b) At 6 threads, against 4.

The setup repair stopped at -0.250 ns on one fit-engine solve multiplier
(RSZ-0062) and the endpoint ended at -0.163 ns after the hold repair and
legalization; the hold repair, at the flow's 0.1 ns margin, left no
endpoint under zero. The overflow over logic lies where it lay (311, 287
and 235 in the three worst bins at x = 900 to 1,050 um of the upper
sub-band, against 309, 281 and 252), and over the macros it rose by 163:

.. image:: grt-rep.png

SRAM input slew at global-route parasitics did not improve: 1.645 ns at
``u_tone_map.u_macro/din0[1]``, 137 of 463 pins over 0.15 ns (grt-rep),
against 1.140 ns at ``u_erasure_map.u_macro/din0[4]`` and 133 pins on
grt-p9's database by the same script. The worst pin is driven by a buf_1
that the repair put in on the long wire to it (``wire20371``, 34 um away,
70 fF), so the repair's wire buffers do not hold these pins to the 0.15 ns
of the flow's views.

Commit d26794e takes the repair into the flow, with the move as
``flow/off_macros.tcl`` (the trial's procedure written again; the committed
form was run on one tree-step database with a cell moved over the basis and
one above the die, and moved both).

Trunk repeaters at global-route parasitics
==========================================

The tree's latest sinks on grt-rep are the ingress's tone input registers
(``u_ingress.in_tones_reg[34]`` at 5.370 ns, by
``scripts/report_clock_tree.tcl`` at global-route parasitics), which are
also the latest port registers of the kit-update ECO on the sixth pass
(0.528 ns after the mean, run eco-signoff9b). On the final database of
release-p9 their clock runs from the trunk buffer beside the pin
(``clock_trunk19113``, a clkbuf_16 at x = 14 um) over the whole trunk to
the root gates at x = 1,101 to 1,147 um, a net of 0.388 pF at the slow
corner's extraction with a 1.317 ns slew at the gates (1.352 ns on the
ECO), then through the ungated branch's head at x = 1,043 um to a middle
buffer in the lower sub-band at x = 380 um and back to the ingress's
input-data gate at x = 33 um, 0.498 ns of slew at that gate (0.599 ns on
the ECO).

The tree script's option of trunk repeaters was off since route-fb, where
it made the insertion worse at placement parasitics. Run tree-tr2 set two
repeaters on a copy of d26794e's flow and ran the tree step and the global
route with the repair from release-p9's placement:

====================== =============== ===============
Figure                 grt-rep         tree-tr2
====================== =============== ===============
Insertion, ss, GR      5.370 ns        5.106 ns
Skew, ss, GR           1.666 ns        1.259 ns
Latest sink            ingress tone    basis port-1
                       inputs          read registers
Overflow               3,674           3,826
Setup at ss, GR        -0.163 ns       -0.318 ns
Hold at ff, GR         +0.033 ns       +0.061 ns
====================== =============== ===============

The repeaters took 0.26 ns off the insertion and 0.41 ns off the skew at
global-route parasitics, but left the insertion 1.6 ns over its limit,
cost 152 of overflow and 0.155 ns of setup at ss, and the tree step's own
slack did not move (+0.048 ns). It was not taken; a repeated trunk with
the tree's heads rebuilt round it would need the design review that a
change of clock structure takes.

Seventh pass
============

``make signoff CORES=11 CHECK_CORES=4 DETAILED_ROUTE_END_ITERATION=9
ECO_ROUTE_ROUNDS=10`` from a clean checkout of d26794e built the seventh
pass (release-p10): the router capped at ten rounds as before, but the
antenna repairs after the base's route and after the ECO's left on, as the
committed settings have them. The command ran for 111 minutes and ended
with exit status 2 when the ECO stopped (below); the base's sign-off,
project checks and hand-off, which run beside the ECO, completed.

The tree step and the global route repeat cts-p9 and grt-rep to the last
digit. The detailed router's first ten rounds ended at 1,565 violations
(drt-p9: 1,379 on the same global route without the repair). The antenna
repair after it found 798 nets, placed 1,622 diodes (11 outside the core
left out after DPL-0036, as in ant-p8f) and the router's ten further rounds
ended at 2,772. The sign-off of the base against the sixth pass:

================================ ======================= =======================
Figure                           signoff-p9              signoff-p10
================================ ======================= =======================
Setup at ss, func                -1.479 ns (80, -32.4)   -0.065 ns (2, -0.088)
Setup at tt, ff, func            +3.439, +4.197 ns       +3.243, +4.021 ns
Hold at ss, tt, ff               -0.193, -0.208, -0.144  +0.249, -0.020, +0.049
Slew misses at ss, tt, ff        1,948, 313, 139         906, 18, 3
Capacitance misses at ss, tt, ff 102, 46, 12             14, 9, 2
Router check, rule violations    1,393                   1,227
Router check, shorts             94                      72
Open nets                        0                       800
Antenna nets                     862                     798
DRC markers                      874                     887
LVS shorts, macro-edge contacts  20, 3,759               5, 4,103
Port-register skew at ss         0.407 ns                1.323 ns
Clock-pin slew at tt             13 pins, 354.0 ps       13 pins, 341.8 ps
Tree insertion, skew (project)   5.254, 1.412 ns         5.414, 1.733 ns
SRAM input slew (project)        0.500 ns, 112 pins      0.394 ns, 125 pins
Hold buffers (project)           0.54%                   1.11% (761 cells)
Idle ratio (project)             0.107                   0.109
Power at tt                      78.55 mW                79.15 mW
================================ ======================= =======================

Setup, hold, slew and capacitance improved as the repair after global
routing promised: setup at ss misses by 65 ps on two fit-engine endpoints,
and hold only at tt, by 20 ps on seven port paths from ``in_sos``, a
corner that the flow's repair does not see. The hold buffers of that
repair doubled the delay cells (746 ``dlygate4sd3_1``), still within the
8% limit.

The antenna repair did not work. Sign-off finds the same 798 antenna nets
that the repair found, and 800 nets open, each in pieces at one of the new
diodes, for instance::

    fail opens: 800 of 76210 signal nets open: ahb_hwdata[17] (ANTENNA_342/DIODE
      on li1 at 1531.800 1549.040 um does not reach port ahb_hwdata[17]), ...
    fail ss_100C_1v60: 800 of 75677 loaded nets have no or partial parasitics

The detailed router keeps a net that has its wires, and the repair leaves
the nets' wires in place, so no round reached the diodes. 25 of the nets
are clock nets, among them ``clock_free_head_0_net``, through which the
ingress's tone input registers are clocked: their arrival at ss is 5.766
ns against a mean of 4.442 ns, and the port-register skew, 0.407 ns on the
sixth pass, reads 1.323 ns on these partial parasitics. Commit c919b4b
takes the wires off every net that gets a diode and routes it globally
again inside ``flow/antenna_repair.tcl``. Run on the unrepaired route of
this pass in a session of its own, it placed the same 1,622 diodes on 800
nets and left none of those nets with wires, ready for the router; no full
build has run it.

The kit-update ECO on this base stopped three times. Inside the build
(eco-p10s) the slack at ss read -12.808 ns after the barred cells were
replaced, at a diode pin that no path reaches, and repair_timing stopped
with signal 11; read again, the same SPEF gave -0.420 ns (eco-dbg10), and
commit 96ee25b reads it again after the replacement. Run again (eco-p10a),
its legalization left 12 resized cells overlapping fixed neighbours and a
conb_1 with a diode against it, and check_placement stopped it with
DPL-0033; commit ff81a02 legalizes again with the cells that the check
names unlocked. Run again (eco-p10b), its antenna repair found 832 nets
and stopped with signal 11 in the router's diode placement, on nets that
already carry the base's unconnected diodes. The ECO of record (eco-p10,
ECO_REPAIR_ANTENNAS=0) replaced all 747 barred cells and changed 1.846% of
the instances; its sign-off (eco-signoff10) gives setup at ss of -0.158
ns, hold met at every corner, 1,179 router violations, 899 DRC markers,
1 LVS short and the base's open nets (795), and ended SIGNOFF FAIL on
those opens, which the ECO's pending list did not hold yet.
