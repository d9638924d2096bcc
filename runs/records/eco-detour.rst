==================================================================
Kit-update ECO: nets that its routes leave far longer than needed
==================================================================

The kit-update ECO of the eleventh pass (eco-p14, inside release-p14 at
5ff1ffc) ended its setup repair at +0.188 ns at ss, and its own timing then
read -4.035 ns after the route of the 3,747 touched nets and -4.264 ns
after its antenna repair; the sign-off (eco-signoff14) read -4.264 ns on
17 endpoints. The whole miss lay on the output net of the fit-engine flop
``g_tone_square[3].part_high[15]``, whose hold buffer the ECO had
replaced. This record gives the cause, the check that eco-flow now runs
after each of its routes (ee83319, c985197), and the ECO run again with it
on release-p14's base database.

The net
=======

The net has three pins on one row, y = 451.52 um: the flop's Q at
x = 506.69 um, the first stage ``hold20450_stage0`` of the replaced hold
buffer at 488.39 um and a half adder at 400.28 um. Their rectilinear
spanning tree is 106.6 um. On the base database the net runs 106 um on met3
and met1 inside one gcell row, as its global route guide (y = 448.5 to
455.4 um) allowed.

The ECO's route destroys the wires of every net whose pins or cells changed
and routes them with an incremental global route on the base's grid, which
the base's own route had left at an overflow of 4,077. The new guide of
this net went down from the half adder's gcell to y = 434.7 um, west along
met3 to the die's left edge, down met2 to y = 13.8 um, east along met1 on
the die's bottom edge to x = 703.8 um, and up met2 to the flop: 29 guide
boxes. The detailed router followed it, 2,179.7 um of wire, 400.9 fF at ss
against the ``sdfxtp_1`` output's limit of 102.5 fF (eco-p14's routed
database before its antenna repair, ``eco_unrepaired.odb``, as read by the
check below). After the antenna repair's routes the sign-off read 417.5 fF.
On the ninth pass the same net came out at 419 fF, and there the antenna
repair's reroute happened to shorten it (-0.612 ns); no step of the ECO
looked at a net's capacitance after a route.

The check
=========

``eco/eco_detours.tcl`` runs in a session of its own after the route of
the touched nets and again after the antenna repair's route
(kit-update notes, section 6.1, step 9). It reads every driver over its
capacitance limit at ss from the extracted database and takes as a detour
a net whose routed length exceeds twice its pins' rectilinear spanning
tree plus 50 um. Each detour net loses its wires and guides, gets guides
over its pins' box widened by one gcell on met1 to met4 (li1 at each pin's
gcell), and is routed again; its guides are then made from its new wires
in the global router's form, and the check runs again. A detour left then
stops the ECO.

Runs
====

eco-detour-p14 (ee83319, 4 threads, ten router rounds): the check's
session on eco-p14's ``eco_unrepaired.odb``, in a folder of its own. Of the
29 drivers over their limit at ss, 25 are SRAM ``dout0`` pins whose routes
are 0.98 to 1.12 times their spanning trees, and 4 are detours:

=============================================== ============ ============ ========== ==========
Driver                                          Capacitance  Limit        Routed     Spanning
                                                at ss                                tree
=============================================== ============ ============ ========== ==========
``g_tone_square[3].part_high[15]$_DFF_P_/Q``    400.9 fF     102.5 fF     2,179.7 um 106.6 um
``place15854/X``                                244.8 fF     198.7 fF     976.5 um   424.5 um
``u_ingress.buf_wr_data[17]$_DFFE_PP_/Q``       238.8 fF     194.1 fF     1,090.8 um 255.2 um
``u_ingress.buf_wr_data[14]$_DFFE_PP_/Q``       215.3 fF     194.1 fF     992.7 um   141.2 um
=============================================== ============ ============ ========== ==========

So the check fails on this database, which is the bad input it is made
for. The route inside the four boxes took the router's markers from 1,652
to 1,428 in ten rounds (the same counts as the ECO route's own rounds
started from, 1,459 at their end, plus the four nets). After it no driver
over its limit is a detour; the flop's output net reads 32.4 fF at ss
(read on the written database with the slow SPEF), and the ECO's setup at
ss goes from -4.035 ns (TNS -10.014) to -0.398 ns (TNS -1.930), hold
unchanged at +0.193 ns.

eco-p15a (ee83319, 11 threads, ``make eco-flow ECO_THREADS=11
ECO_ROUTE_ROUNDS=10`` in the build folder of release-p14, with eco-p14's
results moved aside): ``eco/eco.tcl`` repeats eco-p14 to the last digit
(182 fixed cells unlocked at the second legalization, 3,747 touched nets,
-4.035 ns at ss after the route). The detour session finds the same four
nets with the same figures, and its route repeats eco-detour-p14's round
by round (1,652 to 1,428) and its slack (-0.398 ns). The antenna session
then placed 212 diodes on 100 nets and its router stopped with DRT-0218
(guide not connected to design) on exactly the four rerouted nets, whose
box guides the antenna repair's incremental global route had read back.
c985197 makes their guides again from their routed wires; the antenna
session on eco-p15a's database with that done (4 threads, in a folder of
its own) passed the router's guide check.

eco-p15 (c985197, 11 threads, the same command in the same folder, then
``make eco-final``, ``make eco-signoff``, ``make eco-checks`` and ``make
handoff-eco``, with runs eco-signoff15, eco-project15 and eco-handoff15):
up to the detour route after the ECO route it repeats eco-p15a. The
antenna session placed 212 diodes on 100 nets, and its router passed the
guide check and read -0.472 ns at ss. The second detour check found one
net, ``place15534/X`` at 355.5 fF against 353.4 fF, routed 1,510.4 um
against a spanning tree of 578.0 um, and after its route none (-0.470 ns).
On the written database, read with the slow SPEF of that last session, the
flop output net of ``g_tone_square[3].part_high[15]`` is 32.1 fF, and the
path through it to ``beat_energy[24]`` has +1.18 ns at ss.
The antenna session on eco-p15a's database in a folder of its own, with
the four nets' guides made again, had read the same -0.472 ns.

Before and after, on the same base
===================================

Both ECOs ran on the final database of release-p14 with the same settings
(setup margin 0.2 ns, ten router rounds for each route, 11 threads); the
figures are those of the sign-off unless a step is named.

=========================================== ========================= =========================
Figure                                      eco-p14, eco-signoff14    eco-p15, eco-signoff15
=========================================== ========================= =========================
Commit                                      5ff1ffc                   c985197
Setup at ss after the route of touched nets -4.035 ns                 -4.035 ns, then -0.398 ns
                                                                      after the detour route
Setup at ss after the antenna repair        -4.264 ns                 -0.472 ns, then -0.470 ns
                                                                      after the detour route
Setup at ss, sign-off                       -4.264 ns (17, -10.98)    -0.475 ns (15, -2.506)
Worst path at ss                            g_tone_square[3].         mul_s1_i[24] to
                                            part_high[15] to          g_solve_multiplier[0].
                                            beat_energy[24]           part_high[27]
Flop output g_tone_square[3].part_high[15]  417.5 fF (400.9 fF        32.1 fF on the final
at ss, against 102.5 fF                     before the antenna        database (32.4 fF after
                                            repair)                   eco-detour-p14's route)
Capacitance misses at ss, tt, ff            31, 25, 8                 27, 23, 6
Worst capacitance at ss                     417.5 fF, the flop output 43.93 fF, an SRAM output
                                                                      against 27.56 fF
Slew misses at ss, tt, ff                   2,058, 62, 9              2,030, 45, 6
Setup at tt, ff                             +3.422, +4.190 ns         +3.427, +4.193 ns
Hold at ss, tt, ff                          +0.185, +0.036, +0.036    +0.198, +0.044, +0.040
Port-register skew at ss                    0.528 ns (11 over)        0.515 ns (9 over)
Clock-pin slew at tt                        22 pins, 390.5 ps         22 pins, 393.2 ps
Router check, shorts                        1,322, 81                 1,360, 70
Antenna nets                                6 (215 diodes, 103 nets)  9 (212 diodes, 100 nets)
DRC markers                                 1,137                     1,232
LVS shorts, macro-edge contacts             6, 6,998                  4, 7,451
Cells changed                               2.971%                    2.967%
Hold buffers (report of 00fefde)            3.71%, 2,094 cells        3.71%, 2,094 cells
Tree insertion, skew                        5.609, 1.564 ns           5.605, 1.563 ns
SRAM input slew                             0.425 ns, 141 pins        0.425 ns, 140 pins
Idle ratio                                  0.107                     0.107
Power at tt (estimate)                      80.17 mW                  80.16 mW
=========================================== ========================= =========================

The setup miss at ss that remains lies in the fit engine's solve
multiplier, where the base's own slack under the derived views was
-0.823 ns before the ECO; the repair's end and the legalization and new
routes of the touched nets are as in eco-p14, and the ECO still loses
about 0.59 ns of the repair's margin there. The figure stated for the ECO
before eco-p14, -0.618 ns (eco-signoff12, on the ninth pass's base), is
met by eco-signoff15 and the target of 0 or more is not. Run again at 10 threads with the pending
rows of b60cbb7, which state these figures, the sign-off ends the same way
(eco-signoff15b: SIGNOFF OPEN, 22 checks passed). The router,
DRC and antenna counts move by up to 8% either way, as the earlier
records show for routes that differ in a few nets.

Nets within their limit
=======================

The check as eco-p15 ran it read only the drivers over their capacitance
limit at ss. A net that an ECO route sends far round the die but whose
driver's limit is large stays as routed, and a clock buffer's limit
(about 1.5 pF for ``clkbuf_16``) is far above what a detour adds. A run
of the ECO of 9f8743b at 8 threads on a base built from a clean checkout
by the base stages at 8 threads, whose records are not in this table,
gave such a case: the antenna repair's route took the clock net
``clock_free_leaf_71_2_net`` (a ``clkbuf_16`` driving five basis read
registers near y = 1,030 um and the port-1 read register
``u_basis.dout1[21]`` at y = 578 um) from 1,253.5 um of wire to 2,070.2
um for a spanning tree of 676.4 um, within its limit, the check after
that route read "0 nets over their capacitance limit", and the sign-off
read clock-pin slew at tt of 652.59 ps at ``u_basis.dout1[21]``. The same
commands here gave another base and did not repeat the case (runs
base-n16, eco-n16a and eco-n16, below), so the bad input below makes it.

Since 7362385 the check reads every routed net but the supplies, clock
nets among them (kit-update notes, section 6.1, step 9). In a session of
its own before the first check, ``eco/eco_base_routes.tcl`` lists the
base database's own nets over the bound with their routed lengths; a net
in that list whose length is unchanged, and whose driver is within its
limit, is kept as the base routed it, and every other net over the bound
is routed again inside its pins' box. The router of a session loads the
design once, so since 97cc64c a detour left after that route is checked
again in a new session with the box widened by four gcells, and one left
there stops the ECO.

The bad input
-------------

``make eco-check-detour-bad`` (a450ff6) makes it with
``eco/unit/make_detour_bad.tcl`` on a copy of a routed ECO database: the
clock net of ``u_basis.dout1[21]`` loses its wires and is routed by the
detailed router inside guides that run only from each pin west to a
column 300 um west of the pins' box and along that column. The target then
runs the check alone (``make eco-detour-check``) and fails unless the
check lists the net as a detour and leaves none.

eco-bad16 (a450ff6, 6 threads, ten router rounds, on eco-p16's final ECO
database in release-p14's build folder, below): the net, 1,244.4 um on
eco-p16 for a spanning tree of 676.4 um, is routed 1,745.6 um round the
column, over the bound of 1,402.9 um. On the extracted copy, with the
slow, typical and fast SPEF of the check's session:

=========================================== ============== ============== ==============
Figure                                      eco-p16        Bad input,     After the
                                            (as routed)    check of       check of
                                                           9f8743b        a450ff6
=========================================== ============== ============== ==============
``clock_free_leaf_71_2_net`` routed length  1,244.4 um     1,745.6 um     697.1 um
Verdict of the check                        (none)         0 nets over    DETOUR, routed
                                                           their limit    again; none left
Clock-pin slew at tt, ``dout1[21]``         396.3 ps       589.4 ps       147.0 ps
Tree at ss (report_clock_tree.tcl),         6.178 ns,      6.297 ns,      5.858 ns,
insertion and skew, session SPEF            1.830 ns       1.948 ns       1.509 ns
Setup at ss                                 -0.409 ns      -0.409 ns      -0.408 ns
Hold at tt, ff                              +0.053, +0.051 -0.181, -0.071 +0.046, +0.044
=========================================== ============== ============== ==============

The test fails with the check of 9f8743b, which leaves the net as routed,
so that the register's clock arrives late enough to miss hold at tt and
ff, and passes with the check of a450ff6, which routes the net again
inside its pins' box and leaves it shorter than the base's own route of
it. The session took 33 minutes. The tree figures here are read with the
ECO session's extraction (max rules at ss), as the ECO's own timing is;
the project's checks read the final stage's SPEF, on which eco-p16 gives
5.610 and 1.572 ns, so only the columns of this table compare with each
other. The clock-pin slews are read at tt with the derived kit and each
session's nominal SPEF; eco-p16's 396.3 ps is also its sign-off's.

On the base of record
---------------------

eco-p16 (7362385, ``make eco-route-repair`` in release-p14's build folder
at 7 threads and ten router rounds, on eco-p15's routed database from
``eco/eco.tcl``; kit-update notes, section 6.14): the base's list holds 39
nets over the bound. The first check routed 37 nets again (the 4 over
their limit that eco-p15 found, 6 base detours whose wires the ECO had
routed again, and 27 within their limits) and kept 32; the second, after
the antenna repair's route (206 diodes on 96 nets), routed one net again.
No detour was left after either route, so the wider session did not run.
The clock net above kept a route of 1,244.4 um (eco-p15: 1,245.3 um) and
is under the bound.

=========================================== ========================= =========================
Figure                                      eco-p15, eco-signoff15    eco-p16, eco-signoff16
=========================================== ========================= =========================
Commit of the route checks                  c985197                   7362385
Nets routed again by the detour checks      4, then 1                 37, then 1
Setup at ss after the first detour route    -0.398 ns                 -0.393 ns
Setup at ss after the antenna repair        -0.472 ns                 -0.384 ns
Setup at ss, sign-off                       -0.475 ns (15, -2.506)    -0.414 ns (8, -1.213)
Hold at ss, tt, ff                          +0.198, +0.044, +0.040    +0.196, +0.044, +0.039
Port-register skew at ss                    0.515 ns (9 over)         0.518 ns (9 over)
Clock-pin slew at tt                        22 pins, 393.2 ps         22 pins, 396.3 ps
Tree insertion, skew (eco-project)          5.605, 1.563 ns           5.610, 1.572 ns
Router check, shorts                        1,360, 70                 1,391, 98
Antenna nets                                9 (212 diodes, 100 nets)  10 (206 diodes, 96 nets)
DRC markers                                 1,232                     1,245
LVS shorts, macro-edge contacts             4, 7,451                  6, 6,655
Cells changed                               2.967%                    2.960%
Power at tt (estimate)                      80.16 mW                  80.14 mW
=========================================== ========================= =========================

Of eco-p16's router violations, 204 lie on the 38 nets of its detour
routes, 203 of them on four nets (``net15853`` 70, ``net15533`` 67,
``net18173`` 39, ``buf_wr_data[18]`` 27), 148 of those against a macro's
obstruction: the box guides cover the part of a macro that lies inside the
pins' box. On the same 38 nets eco-signoff15 counted 187.

On a base built as the ninth pass's
-----------------------------------

base-n16 (9f8743b, the base stages at 8 threads with
``DETAILED_ROUTE_END_ITERATION=9``) gave a base other than the ninth
pass's (tree 5.278 and 1.491 ns against 5.261 and 1.409 ns). The clock
net above is 1,273.9 um there and stayed under its bound through every
ECO route. The ECO of 9f8743b (eco-n16a) and the mended one (eco-n16)
stopped in the antenna session with DPL-0033 on a diode inside a tie
cell's padding, which 043699b mends; from their databases before the
antenna repair, eco-n16c (the check of 9f8743b) and eco-n16b (the mended
check) ran to sign-off, with setup at ss of -0.501 and -0.325 ns,
clock-pin slew of 426.9 and 430.9 ps, port-register skew of 0.481 and
0.515 ns, tree insertion of 5.677 and 5.674 ns and skew of 1.692 and
1.702 ns, and the net at 1,276.3 and 1,281.1 um (kit-update notes,
section 6.15).

Not done
========

The check keeps the base's own detours where the ECO left their wires (31
and 32 nets in eco-p16, among them ``net20944`` at 2,183.1 um for a tree
of 712.7 um); the clock net above is under the bound on the base (1,273.9
um on the ninth pass's base built here, 1,244.4 um on eco-p16) and is
left as routed, though its box route is 697.1 um. The box guides do not
leave out the macros inside the pins' box, and the routes across them
leave router violations (above). The wider second session has not run in
any run, since no detour was left after a first box route. The ECO of
record takes its route of the touched nets from eco-p15 (c985197, 11
threads) and the rest from 7362385 at 7 threads; ``make eco-flow`` at a
single thread count was not run on the base of record with the mended
check.
