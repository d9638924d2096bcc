=================================
Open misses and the attempts made
=================================

The eleventh pass (release build release-p14 at 5ff1ffc, sign-off
signoff-p14 and project-p14; record route-p14) leaves the misses of
``signoff/pending`` open, and the kit-update ECO on its database the same
classes. It repeats the ninth (release-p12, record route-p12) and tenth
(release-p13, record route-p13) passes within the detailed route's spread;
the best figures below are from any of them.
This record lists, for each class,
the attempts that the run records state, the best figure of record and the
cause that the records give. Runs are named as in the run table; the
details of each are in the record named beside it.

Base
====

The table gives each class of the base with its attempts.

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 26

   * - Class
     - Attempts (record)
     - Best figure (run)
     - Cause as recorded
   * - Global-route overflow and router check
     - Islands, table row, ends (fp-islands, fp-row, fp-ends; floorplan-routability);
       basis in MX with channel blockages (grt-mx; signoff-pass1); Booth
       netlist (grt-bfa; synth-arith); table row 35, 55, 75 and 95 um
       lower (grt-c30 to grt-c95; route-pass3); 15, 30 and 60 rounds
       against overflow (grt-g15 to grt-g60), bank and basis orientations,
       routability-driven placement, GPL_KEEP_OVERFLOW, halos (fpA to fpH),
       root gates moved (cts-rA, cts-rB; route-pass4); clock nets first
       (grt-cf, cts-rBcf, grt-cfL; route-pass5); detailed route without a
       cap (drt-full; route-uncapped); macro-crossing nets routed first
       (grt-xm), Brent-Kung and Sklansky final adders (synth-bk,
       synth-sk), placement without timing drive (place-td0), a density
       limit over the knot (place-kb), the basis moved 200 um east or
       west (fp-r180e, fp-west; route-cut); placement regions for the
       notch descriptors (fp-fA to fp-fC, stopped by GPL-0301) and seeds
       that held them apart (place-sA, place-sB, place-sD); the repair
       after global routing (grt-rep, release-p10); trunk repeaters
       (tree-tr2; route-rep)
     - Overflow 2,773 (cts-rB, not taken); router check 1,142 and 79
       shorts (signoff-p7); 1,713 and 144 on the eighth pass, whose
       antenna repair routed 840 nets again (signoff-p11), 1,710 and 122
       on the ninth (signoff-p12)
     - Horizontal demand in the upper sub-band at x = 880 to 1,120 um,
       where port 0 of the basis and of bank b1 face each other and the
       placer packs the notch descriptors of reg_file, ingress and
       reconstruction (627 nets across x = 1,000 um for about 500
       tracks); what does not fit spills over the macros, whose tiles
       have no capacity
   * - Antenna nets
     - Repair at global route (route-fb, stopped after 60 minutes);
       the flow's repair after the detailed route, on the uncapped route
       (drt-full) and alone (ant-p8), stopped with DPL-0036; the repair of
       flow/route_antennas_drt.tcl with the unplaceable diodes left out
       (ant-p8f; route-uncapped); that repair inside the build
       (release-p10), and with the nets that get diodes routed again
       (c919b4b, in a session of its own; route-rep), which the eighth
       and ninth passes ran inside the build (release-p11, release-p12;
       route-p11, route-p12)
     - 56 nets (signoff-p11); 65 on the ninth pass (signoff-p12), 798 on
       the seventh (signoff-p10)
     - The repair was skipped with the cap until the sixth pass; the
       flow's own repair cannot place diodes for bank b0's read-port
       clock, whose pin lies on the core's edge; on the seventh pass the
       repair left the nets' wires in place, and the router never reached
       its 1,622 diodes
   * - Open nets and partial parasitics (closed)
     - Nets that get diodes lose their wires and are routed globally again
       (c919b4b; route-rep), run in the eighth pass's build (release-p11)
     - None (signoff-p11, signoff-p12); 800 on the seventh pass
       (signoff-p10)
     - The antenna diodes of the seventh pass, left unconnected
   * - Port-register skew (met)
     - Port budgets from the mean clock arrival (b55eac8); trunk repeaters
       (tree-tr2; route-rep); clock nets whole again (release-p11)
     - 0.377 ns at ss, 0.213 at tt, 0.128 at ff (signoff-p12); 0.398 ns
       on the eighth pass (signoff-p11), 1.323 ns on the seventh
       (signoff-p10)
     - On the seventh pass the ingress's tone input registers were
       clocked through ``clock_free_head_0_net``, one of 25 clock nets
       with an unconnected diode and partial parasitics
   * - Setup at ss, func
     - Registered factors and adders of their own (place-n6b, place-n6c);
       rounds against overflow (i0 to i10, cugr; route-grt); repair on the
       routed database forced past its limit (eco-p5 to eco-p5c, eco-p6);
       root gates moved (cts-rA, cts-rB); clock nets first (grt-cf); repair
       after global routing (grt-rep, release-p10; route-rep); the repair
       on the routed database forced past its limit, with the ECO's
       legalization (beco to beco3; route-p13)
     - -0.065 ns on 2 endpoints (signoff-p10); -0.369 ns on 10 on the
       eighth pass (signoff-p11), -0.319 ns on 10 on the ninth
       (signoff-p12)
     - Clock detours over the macros and nets detoured by the overflow;
       the repair on the routed database is skipped over 1,000 router
       markers, and forced it stopped (DRT-1010, DRT-1231) or diverged
   * - Hold at ss, tt and ff (met)
     - Ungated branch rebuilt (cts-p5); repair on the routed database
       forced (eco-p5 to eco-p6); root gates moved; clock nets first
       (grt-cf); repair after global routing (grt-rep, release-p10); hold
       margin 0.15 ns (5031d59, release-p11)
     - ss +0.290, tt +0.107, ff +0.060 ns (signoff-p12); tt -0.020 ns on
       the seventh pass (signoff-p10)
     - On the seventh pass, seven port paths from ``in_sos`` at tt, a
       corner that the flow's repair does not see; the larger margin
       covers it
   * - Clock-pin slew at tt
     - Trunk repeaters and head moves (zA, zB, zC), leaves split over 200
       and 300 um (zL2, zL3), middles split (zM6, zM8; route-fb); clock
       nets first (grt-cf)
     - 11 pins up to 216.5 ps (signoff-pass2)
     - Clock nets that the global route sends over the macros
   * - Slew and capacitance
     - Ungated branch rebuilt (cts-p5); slew repair on the routed database
       (eco-p5 to eco-p5c, eco-p6); repair after global routing on
       global-route parasitics (grt-rep, release-p10; route-rep); the
       repair on the routed database forced past its limit (beco3;
       route-p13), which mended them on the flow's parasitics and lost
       setup to its new routes
     - 906 slew and 14 capacitance misses at ss, 18 and 9 at tt, 3 and 2
       at ff (signoff-p10)
     - Wire that the detailed route lengthens after the repair; the
       repair on the routed database is skipped over 1,000 router markers
   * - LVS and DRC
     - Booth netlist and new floorplan (signoff-pass2); fifteen rounds
       against overflow (signoff-pass4); clock nets first (signoff-p8);
       detailed route without a cap (drt-full)
     - LVS 5 shorts (signoff-p10) and 3,759 contacts (signoff-p9); DRC
       829 (signoff-pass4)
     - Wires that the capped detailed route leaves over the macros
   * - Tree insertion and skew
     - Tool tree variants (t1 to t6), own tree (m1 to m6d; clock-tree-builder);
       head and leaf variants (s00 to x2; tree-band-97ca208); lower-gate
       variants (cts-t1 to cts-t3; route-pass3); repeaters and head spread
       (cts-q0 to cts-q11, cts-p5; signoff-pass3); root moves (cts-rA,
       cts-rB); clock nets first (grt-cf, cts-rBcf, grt-cfL); trunk
       repeaters at global-route parasitics (tree-tr2; route-rep)
     - After the tree step 3.446 / 0.482 ns (tree-m6d); routed 4.839 ns
       (project-p5) and 1.163 ns (signoff-pass1)
     - Insertion missed by design after the tree step (design review row
       T1); the global route sets what the tree loses after it
   * - SRAM input slew
     - 0.15 ns limit in the flow's run-time views (8d0ea3f; route-pass3);
       a driver at the nearest free point outside each macro input
       (sd1 to sd4; route-uncapped); buf_1 and buf_2 drivers upsized
       to buf_4 after the tree (sram-sz; route-cut); the repair after
       global routing (grt-rep; route-rep)
     - 0.394 ns, 125 of 463 pins (project-p10)
     - Repeaters of buf_1 up to 59 um from the pins, and no repair on the
       routed database
   * - Record
     - None; runs/signoff.csv is written once a pass routes clean
     - Not written
     - The present layout's figures would only be replaced

Kit-update ECO
==============

The ECO inherits the base's routing, antenna, DRC, LVS, tree and SRAM
classes, since it routes only the nets that it touches. Its hold, missed
at tt and ff on the fifth pass, is met at every corner since the ECO
reads the project's SDC after its extraction (eco-sdc8, eco-signoff9b;
record route-cut). Its own open classes and attempts are these.

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 26

   * - Class
     - Attempts (record)
     - Best figure (run)
     - Cause as recorded
   * - Router check
     - Three router rounds (eco-p4t; signoff-pass3); one round (ecoB), ten
       rounds (eco-p6k; route-pass4); eleven rounds with the DRT-1231
       retry (eco-p8; route-pass5)
     - 971 (eco-signoff6), 58 shorts (eco-signoff8b)
     - The base's own violations over the basis and bank b1
   * - Antenna nets
     - ECO antenna repair left in (eco-p6k, stopped with DPL-0036;
       eco-p10b and eco-p11a, signal 11); the base's diodes held under
       other names (88a92a5; eco-p11c, the route after it stopped with
       DRT-1231 on base diodes; route-p11); the repair in a session of
       its own (eco-ant11, e247877; eco-p12 inside the ninth pass's
       build; route-p12)
     - 9 nets (eco-signoff12); 94 on the eighth pass, whose ECO left the
       repair out (eco-signoff11)
     - The repair names its diodes from ANTENNA_0 in each session and so
       cannot add one to a database that holds that name; in the ECO's
       own session the router had loaded the design before the repair
       renamed the diodes (DRT-1231); the 9 nets left are routed through
       the full layout in ten rounds
   * - Setup at ss
     - eco-p6k, eco-p7 and eco-p8 (route-pass4, route-pass5); port hold
       margin (eco-m8; route-uncapped); setup margins of 0.2 and 0.3 ns
       (eco-m2, eco-m3), a second repair round on the extracted routes
       (eco-p11b, stopped with RSZ-0074; route-p11); a second repair in a
       session of its own without and with the global router's
       incremental start and placement estimates (eco-s2 to eco-s5,
       signal 11 or RSZ-0074; route-p12), and with a retry that took the
       named net's wires off (eround, RSZ-0074 on the same net again;
       route-p13); a detour check after each of the ECO's routes that
       routes again inside its pins' box any net left over its
       capacitance limit by a detour (eco-p15), and since 7362385 any
       net that the ECO routed far longer than its pins need, clock
       nets included (eco-p16; eco-detour)
     - -0.158 ns (eco-signoff10); -0.010 ns by the ECO's own timing
       with a margin of 0.2 ns (eco-m2); -0.781 ns on the eighth pass
       (eco-signoff11), -0.618 ns on the ninth (eco-signoff12), -4.264
       ns on the eleventh (eco-signoff14), -0.475 ns on the eleventh
       with the detour check (eco-signoff15), -0.414 ns with the check
       over every routed net (eco-signoff16)
     - The base's fit-engine paths; touched nets that the ECO's route
       takes far round (one flop output at 419 fF, -4.361 ns, on the
       ninth pass before its antenna repair routed it again; the same
       net at 417.5 fF on the eleventh, which the antenna repair's routes
       left there, and 32.1 fF once the detour check routed it again);
       the solve multiplier's paths, which the legalization and new
       routes take about 0.59 ns past the repair's end; hold
       buffers at the input ports that legalization puts far from their
       loads
   * - Port-register skew
     - Inherited from the base (cts-p5, grt-cf); port budgets counted from
       the ECO's own mean arrival (eco-sdc8, eco-p9; route-cut)
     - 0.4997 ns, met (eco-sdc8); 0.528 ns on the sixth pass
       (eco-signoff9b), 0.558 ns on the ninth (eco-signoff12), 0.478 ns
       on the tenth (eco-signoff13), 0.528 ns on the eleventh
       (eco-signoff14), 0.515 ns with the detour check (eco-signoff15),
       0.518 ns with the check over every routed net (eco-signoff16)
     - The derived kit's wire capacitance lengthens the tree's branches
       unevenly; the base's own skew is 0.407 ns (signoff-p9)
