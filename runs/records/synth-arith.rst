======================================
Arithmetic-aware synthesis
======================================

The frozen RTL was synthesized with eight settings (runs ``synth-*``, commit
783942e, each in a flow folder of its own) and three of them were taken
through floorplan and placement on the floorplan with the bank-channel
blockages and the basis in MX, with scan flip-flops, clock gates, 5% derates
and 0.4 ns of setup uncertainty. The freeze netlist (``synth-ref``) is the
one of the first sign-off pass.

=========== ============================================= ======= ========= ======== ========== ==========
Run         Settings                                      Cells   Area um2  Start    Placed WNS Overflow
                                                                            util.    at ss (ns) (5 rounds)
=========== ============================================= ======= ========= ======== ========== ==========
synth-ref   ABC_AREA 1, no adder map, -noabc              97,087  585,823   44.0%    +1.04
synth-area8 as synth-ref, ABC target 8.0 ns               97,087  585,823   44.0%
synth-booth as synth-ref, -booth                          94,537  587,010   44.1%
synth-btree as synth-ref, -booth -arith_tree              93,410  583,030   43.8%
synth-bspd  ABC_AREA 0, no adder map, -noabc -booth       64,528  532,598   40.0%    -5.11
synth-bfa   ABC_AREA 1, kit adder map, -noabc -booth      58,309  530,369   39.8%    +0.03      8,458
synth-bfa0  ABC_AREA 0, kit adder map, -noabc -booth      56,233  545,184   40.9%
synth-wrap  wrapped operators (Booth, Han-Carlson)        68,558  n/a       n/a
=========== ============================================= ======= ========= ======== ========== ==========

synth-bspd and synth-bfa were placed on an outline that the flow computed
from their own cell area, 2.5% under the frozen one (2,212.60 x 1,688.36 um
against 2,250.32 x 1,701.96 um), so their overflow and slack are, if
anything, pessimistic against synth-ref's. The frozen outline was put back
in the flow settings later (record route-pass3).

Utilization is the synthesized standard-cell area over the core outside the
macros (1,332,163 um2), as in the specification's section 10.1. The
overflow is that of a global route at the realistic layer adjustments (0.45,
0.35, 0.10 and 0.10 on met1 to met4) with five rounds against overflow and
no tree (run grt-bfa).

The ABC target has no effect on the count: ``map`` in the flow's area script
gives the same 97,087 cells at 6.5 and 8.0 ns. The Booth pass alone changes
little, because every multiplier of the RTL is already split into products
of 6 or 7 bits by 8 to 16. What the freeze netlist lacks is the kit's adder
cells: without an adder map every full adder of the multiplier trees and
adders becomes about ten NAND2 and inverter cells (33,946 NAND2 and 13,341
inverters). With the kit's adder map the Booth trees use 3,600 full and 5,206
half adders, the count falls to 58,309 and placed timing still meets at ss
(worst path 0.03 ns, into the solve multiplier's high part). Without the
Booth pass the same adder map builds ripple chains in the array multipliers
and missed by 11.7 ns (synth-v2, record synth-settings). The speed script
(synth-bspd) missed by 5.11 ns.

The wrapped-operator synthesis needs OpenROAD's hierarchical flow
(``OPENROAD_HIERARCHICAL``), which the project's scan, tree and floorplan
scripts do not handle, so it stopped after Yosys and was not placed. Its
count is given from Yosys's report.

synth-bfa's settings were kept (commit after 783942e). The netlist of the
RTL with the new clock gates synthesizes to 58,639 cells and 530,245 um2,
39.8% starting utilization against the freeze's 44.0%. The hierarchical
runs synth-hier (freeze settings) and synth-hier-booth (kept settings) give
the unit table of the specification's section 12.2.

Not run: a global route of synth-ref on this floorplan (stopped to free the
cores for the pass), and placement of synth-booth, synth-btree, synth-bfa0
and synth-area8, whose counts did not call for it.
