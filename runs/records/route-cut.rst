=====================================================
Upper sub-band cut, prefix adders and placement drive
=====================================================

These trials ran on copies of the flow at b55eac8, at 4 threads each, on
the databases of release-p8 (0004ee0) or from its synthesis settings with
one change. They ask where the overflow of grt-p8 comes from, and whether
the netlist, the placer's drive or the order of the global route can take
it away. None of them was taken into the committed flow.

Where the overflow lies
=======================

grt-p8's congestion report lists 2,872 tiles over capacity with 3,559 of
overflow. Of it, 2,048 lie in tiles over the macros, which have no
capacity on met1 to met4, and 1,511 in tiles over logic. Of the latter,
1,080 lie in the upper sub-band at x = 880 to 1,120 um, between the port-0
pins of the basis (top edge, y = 1,008 um) and of bank b1 (bottom edge,
y = 1,276 um). Both macros put din0 at x = 899 to 1,080 um and dout0 at 925
to 1,314 um, with addr0, csb0, web0 and clk0 on their west edges at
x = 784 um.

A query of the guides counts 627 nets that cross x = 1,000 um on met1 or
met3 inside the upper sub-band, which is 266 um high, about 38 tiles of 12
to 15 tracks each. 394 of them have all their pins between x = 750 and
1,250 um. Most of them connect the three register sets of the notch
descriptors, which the placer puts together at x = 950 to 1,040 um: the
configuration fields of ``reg_file`` (``g_notch[*].fields``), the
snapshot in ``ingress`` (``snap_notch``) and the head and tail descriptors
of ``reconstruction`` (``head_start``, ``tail_start`` and their spans).
The crowding is local to that knot, not traffic from end to end.

The tiles over the macros hold 470 nets, and 30 of them take 2,000 of
the 2,606 tile crossings there, each for 50 to 90 tiles. They are two-pin
nets between placement buffers, for instance from x = 1,016 um above the
basis to x = 1,019 um below it, on the ingress write data to bank a1's
register slice. Routed alone on an empty grid, the 31 worst route with no
overflow and 22,687 um of wire, so the router can detour them. In the full
route it sends them over the macros because the sub-bands around them are
full: the overflow over the macros is what the knot spills.

Trials
======

The table gives each trial beside grt-p8. Slack is at ss with global-route
parasitics after the flow's global-route step; the tree step's slack is
that of the flow's report after repair.

========= ========================================= ======= ======== ======== ========== ============ ======== ========
Run       Change                                    Cells   Area um2 Tree ss  Overflow   Over macros  Setup ss TNS ss
========= ========================================= ======= ======== ======== ========== ============ ======== ========
grt-p8    none (release-p8)                         58,639  530,245  +0.048   3,559      2,048        -1.205   -39.17
grt-xm    nets that cross a macro routed with the   58,639  530,245  +0.048   4,362      2,657        -2.631   -50.26
          clock nets in the first phase
synth-bk  Brent-Kung final adders in place of       47,734  496,572  -0.005   3,900      2,538        -2.250   -149.33
          Kogge-Stone
synth-sk  Sklansky final adders                     52,459  504,192  +0.025   3,105      1,704        -1.911   -53.94
place-td0 placement without timing drive            58,639  530,245  -0.179   31,825     19,155 (a)   -2.403   -260.70
place-kb  partial placement blockage of 40% over    58,639  530,245  +0.159   3,794      2,313        -1.429   -51.34
          the knot (x = 860 to 1,140 um)
fp-r180e  basis in R180, 200 um east (gaps of 480   58,639  530,245  +0.063   11,305     8,559        -2.063   -73.77
          and 80 um beside it)
fp-west   basis in MX, 200 um west (gaps of 80 and  58,639  530,245  +0.083   11,401     8,571        -8.455   -65.39
          480 um)
sram-sz   buf_1 and buf_2 drivers of SRAM inputs    58,639  530,245  +0.048   3,919      2,507        -2.860   -64.93
          upsized to buf_4 after the tree
========= ========================================= ======= ======== ======== ========== ============ ======== ========

(a) Of the 28,009 that its congestion report lists.

grt-xm marks every signal net whose pins' box a macro spans in one
direction and lies inside in the other (156 nets) and routes it with the
clock nets in the first phase of ``FLUTING_CLOCK_FIRST``. They routed with
no overflow and 151,690 um of wire, but the second phase then sent other
nets over the west half of the basis and over bank b1 instead, and the
overflow over the macros rose by 609:

.. image:: grt-xm.png

synth-bk and synth-sk set ``SYNTH_OPERATIONS_ARGS = -booth``, without and
with ``-extra-map +/choices/sklansky.v``, so that the flow's default
Kogge-Stone map no longer builds the final adders. Brent-Kung cut the
cells by 18.6% and the area by 6.4% for 53 ps of slack after the tree, and
Sklansky by 10.5% and 4.9%, but the routing demand fell by only 3.7% and
3.6%, since the prefix trees' wires are short and local. The overflow
moved by -454 to +341 and setup at global route lost 0.7 to 1.0 ns. The
netlist does not set the overflow.

place-td0 sets ``GPL_TIMING_DRIVEN = 0``, because the timing-driven placer
raises its target density from 0.58 to 0.636 and packs the knot. Without
it the placer kept 0.59, but the repair after placement put in 4,875
buffers (648 in release-p8) and the global route overflowed nine times as
much.

sram-sz is the third attempt on the SRAM input slew, after the 0.15 ns
limit in the flow's views and a new driver beside each input (sd1 to sd4,
record route-uncapped). It upsized the 152 buf_1 and buf_2 cells that
drive SRAM data and control inputs on the tree step's database, and
legalized them. At global route the worst SRAM input slew fell from
1.140 ns to 0.345 ns and the pins over 0.15 ns from 133 to 40. The worst
setup path is one fit-engine beat-energy net that the global route
detoured for 480 fF, as in sd2 and sd3, and the overflow rose by 360. It
was not taken.

place-kb puts a placement blockage with a density limit of 40% over the
knot, x = 860 to 1,140 um and the height of the upper sub-band, for
global placement only; the detailed placer counts such a blockage as a
cut in the rows and fails on the taps under it (DPL-0033), so the trial
took it off again before legalization. The global placer kept the limit:
slack after the tree rose to +0.159 ns. But the knot moved to the
blockage's east edge, where the overflow over logic now lies at x = 1,100
to 1,250 um, and the total rose by 235.

fp-r180e and fp-west move the basis 200 um off the middle, fp-r180e also
turned so that its port-0 pins lie east of bank b1's and face the
reconstruction at the east end. Either narrows one gap beside the basis
to 80 um, and the traffic between the sub-bands that ran through it goes
over the basis and the table beside it instead: over 8,500 of each
route's overflow lies in tiles without capacity, most of it at the narrow
gap. Both gaps of about 280 um are needed as they are.

Across these trials a small change to the placement moves the overflow by
several hundred and the setup at global route by up to 1.7 ns, through
one or two long detours. The knot of the notch descriptors and the port-0
pins of the basis and bank b1 set the overflow, and a fix must spread the
knot or move those pins apart without narrowing the gaps beside the
basis, which is a change of floorplan beyond the table row.

Sixth pass
==========

``make signoff CORES=6`` from a clean checkout of b55eac8, with the
command line of release-p8 (router capped at ten rounds, no antenna
repair after it), built the sixth pass (release-p9). The base's flow is
unchanged from 0004ee0 apart from the antenna hook after the detailed
route, which that command line turns off. Synthesis, the tree step and
the global route repeat release-p8 to the last digit (cts-p9 and grt-p9:
+0.048 ns after the tree, 3,559 of overflow, -1.205 ns at global route).
The detailed router, at the same 6 threads, differs from the first round
on (50,068 violations against 50,056) and ends at 1,379 after ten rounds
against 1,406. The sign-off of the base gives the fifth pass's figures
within a few per cent:

================================ ======================= =======================
Figure                           signoff-p8              signoff-p9
================================ ======================= =======================
Router check, rule violations    1,423                   1,393
Router check, shorts             86                      94
DRC markers                      1,091                   874
LVS shorts                       13                      20
LVS contacts at macro edges      3,983                   3,759
Antenna nets                     864                     862
Setup WNS at ss (func)           -1.492 ns (79 ep.)      -1.479 ns (80 ep.)
Setup TNS at ss                  -32.6 ns                -32.4 ns
Setup WNS at tt / ff             +3.441 / +4.199 ns      +3.439 / +4.197 ns
Hold WNS at ss / tt / ff         -0.198 / -0.213 /       -0.193 / -0.208 /
                                 -0.147 ns               -0.144 ns
Slew misses at ss / tt / ff      1,951 / 314 / 139       1,948 / 313 / 139
Tree insertion / skew, final     5.251 / 1.405 ns        5.254 / 1.412 ns
Port-register skew at ss / tt    0.392 / 0.226 ns        0.407 / 0.235 ns
Clock-pin slew at tt             13 pins, 357.0 ps       13 pins, 354.0 ps
SRAM input slew                  0.502 ns, 112 pins      0.500 ns, 112 pins
================================ ======================= =======================

The tree figures are those of scripts/report_clock_tree.tcl (project-p8
and project-p9); the rest come from the sign-off.

ECO port budgets
================

The kit-update ECO of the fifth pass met hold at ss but missed it by 22
and 11 ps at tt and ff on one scan input, because the SDC that the flow
writes keeps the reference register of the port budgets that the base's
tree step chose (record route-uncapped). Commit b55eac8 makes the ECO read
the project's SDC again after its extraction, with the test controls free
as in the flow. The reference becomes
``u_reconstruction.g_part[2].leak[14]`` for the core clock::

    Port budgets from u_reconstruction.g_part[2].leak[14]$_DFF_P_/CLK and u_bus_bridge.request_wdata[1]$_DFFE_PP_/CLK

Only the reference pin of each budget changes and every port keeps its
clock, so OpenSTA changes each delay in place. The table gives the ECO's
sign-off before and after, on release-p8's base (eco-sdc8, 4 threads, in
a copy of the flow) and inside the sixth pass's build on its own base
(eco-signoff9 and, with the hold row removed from ``signoff/pending``,
eco-signoff9b at eddaac4).

================================ ================ ================ ================
Figure                           eco-signoff8b    eco-sdc8         eco-signoff9b
================================ ================ ================ ================
Hold at ss / tt / ff             +0.082 / -0.022  +0.196 / +0.063  +0.174 / +0.048
                                 / -0.011 ns      / +0.040 ns      / +0.037 ns
Setup at ss                      -0.767 ns        -0.808 ns        -1.042 ns
Port-register skew at ss         0.521 ns         0.4997 ns        0.528 ns
Hold buffers                     0.74%            0.75%            0.74%
Instances changed                1.128%           1.146%           1.139%
Router check                     1,264            1,291            1,243
================================ ================ ================ ================

Hold now passes at every corner in both modes. Setup at ss is held by the
same fit-engine solve multipliers as on the base (-1.479 ns), which the
ECO's repair only partly recovers. The port-register skew at ss misses by
28 ps on the sixth pass's base, whose own skew is 0.407 ns against 0.392
ns on the fifth: the derived kit's wire capacitance lengthens the tree's
branches unevenly, and the latest port register, u_ingress.in_tones_reg[34],
arrives 0.528 ns after the mean. It stays on its pending row.
