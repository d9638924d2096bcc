=====================================================
Uncapped detailed route, antennas, SRAM drivers, ECO
=====================================================

These trials ran on copies of the flow, on the databases of the fifth
pass's release build (release-p8 at 0004ee0): its global route (grt-p8),
its placed database and its final database. None of them changed the
committed flow. Each was run to answer one question that the open rows of
``signoff/pending`` raise.

Detailed route to its own end
=============================

Every pass so far capped the detailed route at ten rounds on the command
line. Run drt-full gave the router of the committed settings its own
limit on grt-p8's global route (3,559 overflow), at 8 threads, with the
antenna repair after it as ``flow/config.mk`` sets it. The first ten
rounds repeated drt-p8's counts exactly (50,056 to 1,406), although
drt-p8 ran at 6 threads.

The count then fell at about 4% a round, with the jumps of the router's
later rip-up settings, and stopped near 270:

====== =========== ====== =========== ====== ===========
Round  Violations  Round  Violations  Round  Violations
====== =========== ====== =========== ====== ===========
9      1,406       30     550         50     400
16     1,009       35     474         55     289
17     1,621       40     371         60     273
20     905         45     332         64     267
25     1,710       49     435
====== =========== ====== =========== ====== ===========

The route took 9,365 s (2 h 36 min) and 5.3 GB. The 267 violations left
are all shorts, 157 on met1 and 110 on met2::

    [INFO DRT-0199]   Number of violations = 267.
    Viol/Layer        met1   met2
    Short              157    110

These are the layers that the SRAM obstructions take, so the shorts are
where the global route left nets in tiles over the macros, which have no
capacity (2,048 of grt-p8's overflow). Running the router longer does not
remove them; the global route must reach zero overflow over the macros
first, as the acceptance for a detailed route requires.

The antenna repair that follows found 850 violations and then stopped the
stage, and the routed database was lost with it::

    [INFO GRT-0012] Found 850 antenna violations.
    [INFO DPL-0034] Detailed placement failed on the following 11 instances:
    [ERROR DPL-0036] Detailed placement failed.

The flow writes ``5_2_route.odb`` only at the end of the stage, so a
failure in the repair costs the whole route. The sign-off and ECO runs
that were to follow on this route were not made.

Antenna repair on the routed database
=====================================

Run ant-p8 repeated the repair in a session of its own on drt-p8's routed
database (1,406 violations), to find the diodes that do not legalize. It
found 864 violations, inserted 2,135 diodes and failed on the same 11,
ANTENNA_1147 to ANTENNA_1157. All eleven belong to one net, the clock of
bank b0's read port (``u_tone_buffer.u_bank_b0.u_macro/clk1``), and were
placed at x = 38.7, y = 1,716.2 um, above the die's top edge at
1,701.96 um. Bank b0 lies flush with the core's top edge, and that pin is
on the flush edge: its wire runs along the die margin, where no row
exists within the placer's 100-row reach, so a diode at the pin can never
be placed. The same failure stopped the kit-update ECO's antenna repair on
the fourth pass (eco-p6k). A fix needs the read-port clock and control
pins of the corner banks reached from a layer that the rule allows, or a
free margin at those edges; neither was tried.

``flow/route_antennas_drt.tcl`` now takes the place of the flow's own
repair after the detailed route. It writes the route first
(``5_2_route_unrepaired.odb``), runs the same repair, and where
legalization fails it removes the diodes that lie outside the core and
legalizes again; it then routes with the ECO's retry on DRT-1231
(``flow/eco_route.tcl``). Run ant-p8f ran it in a session of its own on
drt-p8's route with the router capped at four rounds:

================================ ===========================
Figure                           ant-p8f
================================ ===========================
Antenna violations found         864
Diodes placed                    2,124 (11 outside the core left out)
Router stop                      DRT-1231 on _103597_/B, 37 nets routed again
Router violations, rounds 0 to 3 54,419, 29,598, 27,676, 9,070
Antenna nets after the route     229 (257 pins)
================================ ===========================

The router starts from its first round again after the diodes, as the
ECO's does, so in a full build the route after the repair takes about as
long as the first one. The 229 nets left are after four rounds only; the
repair has not run inside a full build.

Drivers beside the SRAM inputs
==============================

The SRAM inputs are held to 0.15 ns in the flow, yet the tree step's
placement estimates already leave 96 of 463 pins over (up to 0.439 ns),
and grt-p8's global route 133 (up to 1.140 ns). The pins are driven by
buf_1 repeaters of the placement repair, up to 59 um away. Trials sd1 to
sd4 inserted a buffer for each input at the nearest free point outside the
macro, after the tree's balance and before the repair after the tree, and
ran the tree step and the global route again on the placed database of
release-p8, at 4 threads:

====== ================================== ========== ========= ========= ======== ===========
Run    Drivers                            SRAM slew  Pins over Overflow  Setup ss Insertion /
                                          at GR, ns  at GR               at GR    skew at GR
====== ================================== ========== ========= ========= ======== ===========
grt-p8 none                               1.140      133       3,559     -1.205   4.752 / 1.006
sd1    buf_4 on the nearest edge, some    1.486      45        4,160     -1.602   4.452 / 0.976
       across the macro
sd2    buf_4 at the nearest free point    0.657      50        3,554     -1.659   4.738 / 1.030
sd3    as sd2, buf_8 past 30 um and       0.332      23        3,513     -2.357   4.745 / 1.019
       buf_16 past 150 um
sd4    as sd2, none where no point lies   0.394      13        4,146     -1.229   4.734 / 1.005
       within 30 um (427 drivers)
====== ================================== ========== ========= ========= ======== ===========

With the drivers beside the pins, sd4 has no pin over 0.15 ns at the tree
step (worst 0.102 ns), and 13 at global route. The 36 inputs without a
free point within 30 um (the read-port address, select and clock pins of
the corner banks on the core's edges) are those of the antenna failure
above. The setup misses of sd2 and sd3 come from one net each of the fit
engine's beat-energy path, which the global route took round a 455 fF
detour beside bank a0's drivers. sd4 keeps setup but adds 587 overflow,
and the overflow of these global routes moves by ±600 between runs with
small placement changes. The drivers were not taken: the class they mend
is one project check, and they cost routing, the main miss. The last
script form is kept with the trial, not in the flow.

Kit-update ECO: port hold margin
================================

The ECO of the fifth pass (eco-signoff8b) missed hold at tt by 22 ps from
scan_in[5], where its own timing had +0.051 ns. Timing that path with
sign-off's tt SPEF and the ECO's gave the same +0.078 ns, so the
extraction is not the cause. The reference pin of the port budgets is:
the SDC that the flow writes keeps the register that its own session chose
nearest the mean arrival with the slow and fast corners loaded
(u_fit_engine.gram_12[6]), while sign-off reads one corner at a time and
takes the register nearest that corner's mean (at tt a reconstruction
register). On the ECO database the written pin arrives 0.191, 0.106 and
0.068 ns after the mean at ss, tt and ff (run eco-margin8), so sign-off
launches the input ports earlier than the ECO's repair did.

Trial eco-m8 lowered the minimum input delay of the 64 core-clock inputs
by the largest of those leads (0.212 ns in the ECO session) before the
repair, on release-p8's final database, with the release build's
command-line cap. Its repair then put hold buffers on the tone inputs, and
one of them, at the west edge, came out of the ECO route driving 838 fF,
so setup at ss fell to -7.038 ns (in_tone0_q[7] to
u_ingress.in_tones_reg[19]); 1.345% of the instances changed. This is the
failure of eco-p7. The margin was taken back. A margin per corner is
not possible in one SDC; the next step is to choose the reference again
on the ECO's own database at each corner, or to hold the ECO's input-port
hold buffers to short nets. The first is the cause's own fix: with the
ECO's extracted parasitics and all three corners loaded, the register
that at_mean_arrival picks on the ECO database
(u_reconstruction.g_part[3].leak[5]) lies within 2 ps of the mean at
every corner (run eco-ref8), so an ECO session that reads the project's
SDC after its extraction, in place of the base's written SDC, would see
the input ports as sign-off does. That change has not been made.
