==================================================================
Kit-update ECO: a net that its route left far over its limit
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

Not done
========

The detour check's second try with a wider box was written (ee83319) and
dropped (c985197) before any run needed it: a second detailed route in
one session is not known to take new guides. The check acts only on
drivers over their capacitance limit, so a detour that stays within the
limit is left as routed. No other ECO step was changed.
