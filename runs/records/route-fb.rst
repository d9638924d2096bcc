==========================================
Routing of the frozen netlist (run route-fb)
==========================================

The RTL of commit 4d0947e (that of d7085c6) synthesized again to the same
97,096 cells, on the placed database of run fp-ends-n, with the tree and
flow scripts of this record's commit. The stages ran in a separate work
folder: the tree step with 4 threads, the first global route with 6 and
the later ones with 14. Detailed routing did not start: the third global
route was still in its antenna repair when the run was stopped.

Global route
------------

The flow's global route left an overflow of 1,132 (record
tree-band-97ca208), at most 5 on a horizontal and 8 on a vertical edge::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            335177        200298           59.76%             2 /  1 / 457
    met2            313022        204814           65.43%             1 /  4 / 393
    met3            279002        131222           47.03%             2 /  1 / 203
    met4            182882         58669           32.08%             0 /  2 / 79
    Total          1110083        595003           53.60%             5 /  8 / 1132

Two attempts stopped before detailed routing:

1. Repair at global route buffered 472 long nets, and detailed placement
   could not legalize 12 of the new buffers (``wire21569`` and others), which
   stood over macros: ``[ERROR DPL-0036] Detailed placement failed``. The
   step took 48 minutes. The flow now skips that repair
   (``SKIP_INCREMENTAL_REPAIR = 1``); timing was repaired after the tree
   with +0.840 ns of setup slack left at the slow corner.
2. The flow's power-recovery step ends with an incremental global route that
   does not take ``GLOBAL_ROUTE_ARGS``, and it stopped on the same overflow:
   ``[ERROR GRT-0116] Global routing finished with congestion``.
   flow/global_route.tcl now gives every incremental end
   ``-allow_congestion``.

The third attempt finished the global route with the same overflow of 1,132
(pin access 392 s and routing 817 s at 14 threads). The antenna repair of
flow/route_antennas.tcl then found 1,838 violations, put in 489 jumpers on
456 nets, found 1,467, reported ``[WARNING GRT-0243] Unable to repair
antennas on net with diodes`` and put in 6,151 diodes. The incremental
route after that repair had not ended after 60 minutes, and the run was
stopped there, so no global-route database was written. The next tree step
uses the leaf split below, so the global route is to be run again in any
case.

Clock tree and hold on the tree step's database
-----------------------------------------------

On ``4_cts.odb`` of this run, with placement parasitics:

* scripts/report_clock_tree.tcl: insertion delay 3.675 ns (limit 3.5, FAIL),
  skew 0.538 ns (limit 0.6).
* scripts/report_hold_buffers.tcl (run hold-fb): 190 dlygate4sd3_1 hold
  buffers, 1,901.8 um2, 0.26% of 723,876.8 um2 of cells, PASS.
* Run clkslew-fb, a one-off OpenROAD query (not a project check) that read
  the database at the typical corner (tt 1.80 V 25 C) and listed the slew at
  every CLK pin: 316 of 7,262 over 150 ps. The worst are the read gates of
  the tone map (0.605 ns) and the erasure map (0.602 ns), whose head buffers
  stand near the core's centre about 1 mm away, then registers of the
  impulse detector's history (0.359 ns) and the five root gates (0.355 ns)
  at the end of the trunk. The sign-off's clocks check holds clock pins to
  150 ps at the typical corner, so these are to be mended in the tree: a
  head nearer each lower gate, and a repeater on the trunk.

Tree trials for the clock-pin slew
----------------------------------

Each trial ran flow/clock_tree.tcl with one option on the placed database of
fp-ends-n (the frozen netlist), then flow/clock_balance.tcl,
scripts/report_clock_tree.tcl (slow corner with derates) and the query of
clkslew-fb (typical corner), all with placement parasitics, 2 threads each.

====== ================================================ ========= ====== ============
Trial  Option                                           Insertion Skew   Pins >150 ps
====== ================================================ ========= ====== ============
z0     none (the tree of route-fb)                      3.675     0.538  316
zA     two repeaters on the trunk                       4.059     0.518  311
zB     zA, lower gates on the nearest middle buffer     5.008     0.608  303
zC     zA, ungated heads half way to their middles      4.632     0.571  311
zL2    leaves split where their sinks span over 200 um  3.972     0.576  24
zL3    leaves split where their sinks span over 300 um  3.973     0.566  53
zM8    zL2, middles with over 8 loads split             4.161     0.588  24
zM6    zL2, middles with over 6 loads split             4.201     0.597  24
====== ================================================ ========= ====== ============

Most of the 316 pins sat on leaves whose equal-count groups spread over
sparse sinks: a statistics leaf of 23 registers at 0.359 ns, ungated and
reconstruction leaves at 0.21 to 0.26 ns. Splitting leaves by span leaves 24
pins over: the read gates of the tone map and erasure map and other lower
gates on the ungated heads (up to 0.605 ns), and the five root gates at the
end of the trunk (0.357 ns). The split leaves load the middle buffers: in
zL2 the latest sink is a tone-buffer write data register behind a middle
buffer with 14 loads at a 0.70 ns slew, 0.3 ns later than before. Splitting
those middles moved the load to the heads and made it worse.

The tree script now splits leaves over 200 um (zL2). The other options stay
in the script for trials, off. This change came after route-fb's tree step,
so route-fb's database has the tree of z0.

Placement made by CI
--------------------

CI's run ci-f10815e placed the frozen netlist with 4 threads (run
place-ci4). Its cell positions differ from those of fp-ends-n, whose thread
count is not on record, but a global route of it without a tree gave the same
overflow of 82 (81 markers, in the upper sub-band over the basis), with the
flow's layer adjustments and 4 threads. A full ``make signoff`` from a clean
checkout therefore starts from a placement like the one of this record; the
thread count is to be pinned with ``CORES`` for runs that must repeat.
