========================================================
Eighth pass: antenna nets routed again, hold margin 0.15
========================================================

The eighth pass (release-p11) is the first full build with the antenna
repair that takes the wires off every net that gets a diode (c919b4b), and
with the flow's hold margin raised from 0.1 to 0.15 ns (5031d59), so that
the repair at ss and ff also covers tt, which missed by 0.020 ns on the
seventh pass (signoff-p10).

The build
=========

``make signoff CORES=11 CHECK_CORES=4 DETAILED_ROUTE_END_ITERATION=9
ECO_ROUTE_ROUNDS=10`` from a clean checkout of 5031d59. The base's stages
ran from 11:31 to 12:49 (78 minutes; the detailed route with its antenna
repair took 52 minutes at 11 threads), and the base's sign-off, project
checks and hand-off views, which run beside the ECO, had all ended by
13:20. The ECO inside the build, at 5031d59 without a setup margin and with
one round, was stopped in its first minutes to run the ECO at 85739fb in
its place (its setup margin and second round, record kit-update ECO below
and the kit-update notes, section 6.12); the command therefore ended with
exit status 2. The run names are cts-p11, grt-p11, drt-p11, flow-eco-p11
(the repair on the routed database, skipped), final-p11, signoff-p11,
project-p11 and handoff-p11.

The antenna repair, as the flow's log gives it::

    Antenna repair stopped: DPL-0036
    Antenna repair: 11 diodes outside the core left out
    Antenna repair: 1659 diodes placed on 840 nets, routed again

and the router's counts at the end of each round, the first ten before the
repair and the next ten after it::

    50914 25954 24165 8244 4113 2936 2593 2460 2287 2156
    33097 10862 9618 5651 4526 4146 4066 4017 3932 3876

The routed-database repair then found 3,876 markers in the router's report
and skipped (over 1,000).

Against the seventh pass
========================

================================ ======================= =======================
Figure                           signoff-p10             signoff-p11
================================ ======================= =======================
Hold buffers at the tree step    357 (7 more at GR)      855 (none at GR)
Overflow at global route         3,674                   4,077
Setup at ss, global route        -0.163 ns               -0.220 ns
Router, after 10 + 10 rounds     1,565, 2,772            2,156, 3,876
Setup at ss, func                -0.065 ns (2, -0.088)   -0.369 ns (10, -1.167)
Setup at tt, ff, func            +3.243, +4.021 ns       +3.507, +4.255 ns
Hold at ss, tt, ff               +0.249, -0.020, +0.049  +0.308, +0.077, +0.087
Slew misses at ss, tt, ff        906, 18, 3              997, 21, 6
Capacitance misses at ss, tt, ff 14, 9, 2                16, 11, 4
Router check, rule violations    1,227                   1,713
Router check, shorts             72                      144
Open nets                        800                     0
Nets with partial parasitics     800                     0
Antenna nets                     798                     56
DRC markers                      887                     1,386
LVS shorts, macro-edge contacts  5, 4,103                11, 7,441
Port-register skew at ss, tt, ff 1.323, 0.731, 0.441 ns  0.398, 0.229, 0.138 ns
Clock-pin slew at tt             13 pins, 341.8 ps       13 pins, 403.5 ps
Tree insertion, skew (project)   5.414, 1.733 ns         5.293, 1.501 ns
SRAM input slew (project)        0.394 ns, 125 pins      0.406 ns, 122 pins
Hold buffers (project)           1.11% (761 cells)       1.52% (1,046 cells)
Idle ratio (project)             0.109                   0.106
Power at tt                      79.15 mW                78.95 mW
IR drop, worst rail              0.031%                  0.031%
================================ ======================= =======================

What changed, and why
=====================

* The antenna repair works: no net is open, every loaded net has full
  parasitics, and the antenna nets fell from 798 to 56 (the first at a
  ratio of 2,779.8 against 400 on met3, at a tone-buffer data register).
  With the clock nets whole again the port-register skew is met at every
  corner (0.398 ns at ss against 0.5).
* Hold is met at every corner in both modes. The margin of 0.15 ns put in
  855 hold buffers at the tree step and took the project's hold-buffer
  share from 1.11 to 1.52%, within the 8% limit.
* The router's second ten rounds began from 33,097 violations, since the
  840 nets that lost their wires were routed from their global routes
  through a layout that was already full, and ended at 3,876 against
  2,772. The router check (1,713, 144 shorts), DRC (1,386) and the LVS
  macro-edge contacts (7,441) follow: 1,069 of the router check's markers
  lie against a macro, 796 at the basis and 273 at bank b1, where the
  global route sends the nets that do not fit into the upper sub-band.
* Setup at ss fell to -0.369 ns on 10 fit-engine endpoints. The worst path,
  ``u_fit_engine.acc3_tones[4]`` to ``g_tone_square[0].part_low[18]``,
  starts with a buf_12 repeater whose net carries 393 fF at ss to four
  loads, and the half adder at its end takes 1.86 ns at its input slew;
  the flow's final report, which reads one SPEF, gave -0.042 ns on the
  same database (final-p11). The global route's overflow rose from 3,674
  to 4,077 with the tree step's 498 further hold buffers, and the global route's own
  setup from -0.163 to -0.220 ns.

The diagnosis for the next pass is unchanged in kind: the detailed route
does not converge on a global route that overflows, and each later route
of a large set of nets (the antenna nets here) adds violations that ten
rounds do not remove. The pending rows give each miss with this pass's
figure; record closure-attempts gives the attempts by class.

Kit-update ECO
==============

The ECO of record on this base was run at 85739fb, in a checkout of that
commit whose build folder is the release build's, by ``make eco-flow
ECO_THREADS=11 ECO_ROUTE_ROUNDS=10``, ``make eco-final``, ``make
eco-signoff``, ``make eco-checks`` and ``make handoff-eco`` (runs eco-p11,
eco-signoff11, eco-project11, eco-handoff11). Its figures are in the
kit-update notes, section 6.12, and in the run table.
