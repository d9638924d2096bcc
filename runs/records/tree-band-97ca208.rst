==================================================
Clock tree trials, gated write data and band shift
==================================================

Runs of this record start from commit 9501f61. The RTL change is commit
97ca208, taken back in 4d0947e; the tree changes are in the commit that adds
this record.

Gated write data (97ca208)
--------------------------

The tone buffer's 192 write data registers moved from the ungated clock to six
clock gates, one for each bank and 32-bit slice, opened by a write to that
bank. The ungated branch keeps 398 sinks instead of 590.

Run ``function-tg`` (``signoff run --only lock,design,bench,coverage,mutants``
on 97ca208): every group PASS, coverage 97.46% of lines and 97.20% of
branches, mutants 28 of 30 (93.3%), control mutants 16 of 20. Run
``fourstate-tg`` (``make fourstate``): FOURSTATE PASS on 98,596 edges.

Synthesis of 97ca208 gave 99,753 cells and 595,979 um2 of standard cells
(585,823 um2 at d7085c6), so the floorplan script drew the outline of
place-n6c again: core 2,236.98 x 1,686.40 um, die 2,257.22 x 1,715.56 um.

Tree trials on the placed database of fp-ends-n
-----------------------------------------------

Each trial ran flow/clock_tree.tcl with one set of choices on the placed
database of run fp-ends-n (netlist of d7085c6, whose write data registers are
still ungated), then flow/clock_balance.tcl and scripts/report_clock_tree.tcl
(slow corner with derates, placement parasitics). The overflow is a global
route of the tree before balancing, with the flow's layer adjustments, 2
threads. Heads are for branches wider than 1,500 um, halved and quartered for
narrower ones; the spread is the fraction of the way from the gate to a
head's middle buffers at which the head stands.

====== ===== ====== ============================================= ========= ====== ========
Trial  Heads Spread Other choices                                 Insertion Skew   Overflow
====== ===== ====== ============================================= ========= ====== ========
ccbeb65 8    0      leaves of 20; one leaf behind each read gate  3.523     0.558  1,364
s00    4     0      leaves of 28; ungated branch all clkbuf_8     5.408     0.753  849
s25    4     0.25   as s00                                        4.465     0.617  860
s50    4     0.5    as s00                                        4.783     0.652  757
u4s25  4     0.25   ungated heads clkbuf_16; read-gate leaves     3.949     0.610  662
                    clkbuf_16 of up to 32
u4s50  4     0.5    as u4s25                                      4.449     0.640  621
u8s25  8     0.25   as u4s25                                      4.203     0.654  1,049
v4s25  4     0.25   a clkbuf_16 beside each lower gate drives its 3.893     0.571  962
                    leaves
v8s00  8     0      as v4s25                                      4.511     0.617  1,052
x1     4     0.1    as v4s25; ungated branch clkbuf_16 but leaves 3.609     0.527  928
                    clkbuf_8 of 16
x2     4     0.1    as x1 with twice the ungated heads            3.822     0.553  1,094
====== ===== ====== ============================================= ========= ====== ========

What the paths showed (scripts traced the latest sink's clock path):

* With clkbuf_8 in every stage of the ungated branch, a head drove eight loads
  at a 0.78 ns slew and a read gate drove four leaves at 0.83 ns, so that
  branch set the insertion delay and the balance raised every other branch
  to it.
* A clock gate cell (sdlclkp_4) takes 0.62 ns with one load and 0.8 to
  0.9 ns with four heads at a distance; a gate that drives leaves across the
  basis is slower still. A clkbuf_16 beside each lower gate keeps the gate's
  load small.
* Halving the heads took about a third of the tree's overflow; spreading them
  from the gates changed it little, and more heads on the ungated branch made
  both figures worse.

The flow takes x1's choices: four heads for wide branches, a tenth of the way
out, clkbuf_16 heads and middles, clkbuf_8 leaves of 16 on the ungated
branch and clkbuf_16 leaves of 28 elsewhere, and a clkbuf_16 behind each
lower gate. None of the trials meets the 3.5 ns insertion limit.

Idle power on a trial tree
--------------------------

``scripts/power_idle.sh`` on trial w8s10 (97ca208 placed with the band
centred, eight heads, ungated leaves clkbuf_16): P_full 28.355 mW, P_idle
4.776 mW, ratio 0.168, POWER FAIL (limit 0.15). At idle the registers took
1.727 mW (2.436 before the gated write data) and the clock 3.048 mW. By
instance class at idle: ungated leaves 1.092 mW, heads 0.496 mW, middles
0.454 mW, balance buffers 0.549 mW, the AHB tree 0.295 mW, gates 0.070 mW and
the trunk 0.074 mW. That led to the clkbuf_8 leaves of the ungated branch and
four heads for it.

Placements of the gated netlist
-------------------------------

Placed with the band centred (run place-97ca208), the netlist of 97ca208
gave a global-route overflow of 11,503 without a tree, against 82 for
fp-ends-n on the same floorplan. Its cells were 1.7% larger and its placed
wire (HPWL) 6% longer: 3.17 against 2.99 m. The northern sub-band held 65 to
82% cell area in bins of 141 um, with 80 to 82% in the two bins above the
basis, against 51 to 63% in the southern one; the overflow lay in the
northern sub-band over the basis and spilled over the macros, 7,050 of it
on edges with no capacity.

Two placements tried to mend it, each followed by the same global route
without a tree:

================ ============================================ ========== ===========
Run              Change                                       HPWL m     Overflow
================ ============================================ ========== ===========
place-97ca208    none (band centred)                          3.17       11,503
place-band       band 35 um below the core's middle           3.27       16,521
place-rd         band centred, routability-driven placement   3.10       4,758
================ ============================================ ========== ===========

With the band lower, the northern sub-band was still filled to 76 to 78% and
the southern one overflowed as well. The routability-driven placer could not
reach its congestion target (weighted congestion 1.27), raised the target
density to 0.94 and packed one bin above the basis to 93%.

The gated write data registers were taken back, and the full pass goes on
with the RTL of d7085c6 on the placed database of fp-ends-n, whose global
route without a tree overflowed by 82 (run baseE, this record). The
idle-power miss stays open.

Tree on fp-ends-n in the flow
-----------------------------

Run ``route-fb`` (flow's tree step with this commit's scripts, 4 threads, in
a separate work folder): 339 leaves, 667 delay buffers. After repair:
setup at the slow corner +0.840 ns, TNS 0; hold at the fast corner
+0.098 ns against a 0.1 ns repair margin, TNS 0 (placement parasitics).
scripts/report_clock_tree.tcl: insertion delay 3.675 ns (limit 3.5, FAIL),
skew 0.538 ns (limit 0.6). The latest sink is a write data register of the
tone buffer on the ungated branch. scripts/power_idle.sh on that database:
P_full 28.449 mW, P_idle 5.952 mW, ratio 0.209, POWER FAIL; at idle the
registers took 2.437 mW and the clock 3.514 mW.
