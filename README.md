# Fluting-INC

Fluting-INC is the impulse and narrowband-RFI canceller of a single-port
G.fast distribution-point receiver. It sits between the upstream FFT and the
decoder, takes two tones per cycle, fits and subtracts the leakage of up to
`NOTCHES` narrowband interferers from each symbol, flags symbols hit by
impulse noise, and logs each flag with its DTU index for retransmission. It
is one flat sky130hd block with nine SRAM macros, clocked at 75 MHz, with a
32-bit AHB-Lite slave at 50 MHz for its tables and thresholds.

![Routed layout](doc/layout_routed.png)

The routed layout of the fourth sign-off pass (run signoff-pass4): six
512x32 buffer banks along the long edges, the tone map, the basis table and
the erasure map in a row 55 um below the middle of the central band, and the
standard cells in the two sub-bands and the gaps beside the basis. The wires
over bank b1 and the basis are the nets that the global route could not fit
into the upper sub-band and sent over the macros.

The design is **not signed off**, and release 1.0 has not been made. The
fourth pass kept the netlist, placement and tree of the third and gave the
global route fifteen rounds against overflow: the overflow at the realistic
adjustments fell from 7,095 to 2,775, and the detailed route, capped at ten
rounds on the command line, left 1,214 violations against 4,350. Router
check, DRC and LVS fell to a fifth or a quarter. Timing got worse: the
global route sent the clock trunk and a head of the ungated branch over
the macros, so insertion rose to 6.026 ns, setup at ss to -2.024 ns and hold
at ss to -1.335 ns. The routed-database repair diverged the route on this
layout and was not used. The sign-off verdict is SIGNOFF OPEN (not signed
off), and each miss stands in `signoff/pending` and at the end of this page.
Idle power, the hold-buffer share, scan, equivalence and the function checks
pass on the routed database. The kit-update ECO ran on this base database
and meets hold at every corner on the derived kit, with no barred cell
left and 2.526% of the instances changed; its sign-off is SIGNOFF OPEN
(not signed off) for the same classes of misses.

**RTL freeze:** commit 4d0947e, with the outline of section 10.1 of the
specification: a core of 2,230.08 x 1,672.80 um in a die of 2,250.32 x
1,701.96 um, at 44.0% utilization outside the macros with the freeze
netlist. The flow settings hold that outline. One RTL change followed the
freeze, with the idle-power report of the first pass as its reason: the
clock gates below the ungated branch (commit e02bf08), with bench, gate
simulation, coverage, mutants and the four-state run passing on it.

## Targets and results

Each measured figure names its run; the runs and their commits are in
[runs/](runs/README.rst). The base column is the fourth pass (record
route-pass4), built from an empty build folder at commit 85c8da4: synthesis
to the tree at 8 threads, then the route at 10 threads with the detailed
route capped at ten rounds and without antenna repair on the command line
(`DETAILED_ROUTE_END_ITERATION=9 SKIP_ANTENNA_REPAIR_POST_DRT=1`), the
final stage and GDS; then `make signoff-checks CORES=6` at commit a594dda
(runs signoff-pass4 and project-p6). The committed settings have neither
cap, so `make signoff` from a clean checkout runs a longer route than the
one reported, and it has not been run end to end. The ECO column is the
kit-update ECO on that base database (run eco-p6k: `make eco-flow
ECO_THREADS=8 ECO_ROUTE_ROUNDS=10 ECO_REPAIR_ANTENNAS=0`, `make
eco-final` and `make eco-checks` at commit 655cc08, then `make
eco-signoff` at 517241c, SIGNOFF OPEN with 23 checks passed), against the
derived kit. Timing is from extracted parasitics with 5%
derates. Figures that involve the SRAM macros rest on their typical-only
views, so they are estimates, and SRAM pin timing is extrapolated past the
views' 40 ps range.

| Target | Specification | Base, fourth pass | Kit-update ECO | Runs |
|--------|---------------|-------------------|----------------|------|
| Throughput | 2 tones per cycle | 2.000 tones per cycle | not measured on the ECO netlist; its gate simulation passes the 12 runs with the bench's checks | signoff-pass4 |
| Latency, last tone in to first tone out with flag | at most 52 cycles | 38 cycles at 6 slots (50 at 12, run bench-n12) | as for throughput | signoff-pass4 |
| Core clock, ss 1.60 V 100 C | 13.333 ns | setup -2.024 ns on 102 of 17,145 endpoints, TNS -52.3 ns (miss); tt +3.450 ns, ff +4.192 ns | setup -2.416 ns on 89 endpoints, TNS -66.7 ns (miss); tt +2.142 ns, ff +4.115 ns | signoff-pass4, eco-signoff6   |
| Hold, every corner | met, buffers under 8% of cell area (aim 3%) | ss -1.335 ns (184 endpoints), tt -0.881 ns (253), ff -0.541 ns (235) (miss); hold buffers 0.54% of cell area (357 cells) | met at ss (+0.128 ns), tt (+0.026 ns) and ff (+0.014 ns) in both modes; hold buffers 1.52% of cell area (1,522 cells: 1,165 clkbuf_2 and 357 dlymetal6s6s_1) | signoff-pass4, project-p6, eco-signoff6, eco-project6   |
| Shift mode, 40 ns | met | setup +15.059 ns at ss, +16.784 ns at tt, +17.525 ns at ff; hold as in func (miss) | setup +13.711 ns at ss, +16.675 ns at tt, +17.449 ns at ff; hold met | signoff-pass4, eco-signoff6   |
| AHB clock | 20 ns, asynchronous | crossings PASS; port skew 0.025 ns at ss | crossings PASS | signoff-pass4, eco-signoff6   |
| Core clock tree, slow corner with derates | skew 0.6 ns, insertion 3.5 ns | skew 2.253 ns, insertion 6.026 ns on the final database (misses); 0.575 and 4.003 ns after the tree step | skew 2.480 ns, insertion 6.445 ns (misses) | project-p6, tree-p6, eco-project6   |
| Port-register skew, core clock | 0.5 ns | 1.189 ns at ss (miss), 0.639 ns at tt (miss), 0.376 ns at ff | 1.404 ns at ss (miss, and over 1.2 ns in shift), 0.755 ns at tt (miss) | signoff-pass4, eco-signoff6   |
| Clock-pin slew, typical corner | at most 150 ps | 22 of 7,267 clock pins over, up to 530.5 ps (miss) | 22 pins over, up to 596.0 ps (miss) | signoff-pass4, eco-signoff6   |
| Routing layers | signals met1 to met4, grid met4 and met5 | no net above met4; global-route overflow 2,775 with the tree; router check 1,217 rule violations and 85 shorts after a route capped at ten rounds (miss) | router check 971 rule violations and 68 shorts after an ECO route capped at ten rounds (miss) | grt-p6, signoff-pass4, eco-signoff6   |
| Antennas | none | 872 nets over the ratio (miss; repair skipped with the cap) | 892 nets (miss; repair left out) | signoff-pass4, eco-signoff6   |
| DRC | clean | 829 KLayout markers, 454 of them m1.2 and 261 m2.2 spacing (miss) | 676 KLayout markers (miss) | signoff-pass4, eco-signoff6   |
| LVS | clean | 13 shorts, and 4,196 wire contacts at macro edges (miss) | 7 shorts, 4,143 wire contacts at macro edges (miss) | signoff-pass4, eco-signoff6   |
| Static IR drop | within 3% per rail | worst rail 0.031% (0.552 mV), PASS, estimate | 0.031% (0.552 mV), PASS, estimate | signoff-pass4, eco-signoff6   |
| Power | - | 78.93 mW on the workload at tt, the macros' locked figures included (estimate) | 80.43 mW at tt (estimate) | signoff-pass4, eco-signoff6   |
| Idle power | within 15% of full load | 0.116 of full load: 3.272 mW idle against 28.262 mW, standard cells at tt with the macros left out, PASS | 0.115 (3.420 against 29.726 mW), PASS | project-p6, eco-project6   |
| SRAM input slew | 0.15 ns at ss, held by the flow | 0.533 ns on the final database, 118 of 463 pins over (miss) | 0.773 ns, 163 of 463 pins over (miss) | project-p6, eco-project6   |
| Scan shift | 40 ns, eight chains | 7 core chains of 1,021 or 1,022 flops, 1 AHB chain of 118; shift simulation on the final netlist SCAN PASS | scan order held: 7,267 scan flops, each with its base predecessor (own check FROZEN PASS) | project-p6, eco-project6   |
| Port budgets | 5.3 ns in, 6.0 ns out, AHB 11 ns of 20 ns | sign-off sdc and constrained checks PASS | sdc and constrained PASS | signoff-pass4, eco-signoff6   |
| Pin edges, macro sides | tones in west, out east, AHB north | floorplan check PASS | ports, pins, pin order and outline unchanged ([frozen] PASS); macros unchanged (own check) | project-p6, eco-signoff6   |
| Outline | near 4:3 at 44% starting utilization, fixed at RTL freeze | core 2230.08 x 1672.80 um (1.333), die 2250.32 x 1701.96 um; 44.0% with the freeze netlist, 39.8% with the Booth netlist, 49.9% placed | unchanged | project-p6, eco-signoff6   |
| Cells | about 37,000, `NOTCHES` 6 to 12 | 58,639 synthesized at `NOTCHES` = 6; sign-off size check PASS | 83,590 placed instances against 82,057: 1,533 added, 0 removed, 540 resized, 0 moved, 2.526% of the base's instances changed | signoff-pass4, eco-p6k |
| Function | testbench, coverage 90%, mutants | 12 runs PASS on RTL and on the final netlist; coverage 97.49% lines, 97.20% branches; mutants 28 of 30 and 16 of 20 | gate simulation of the final ECO netlist 24 of 24 PASS; bench, coverage and mutants run on the RTL, which the ECO does not change | signoff-pass4, eco-signoff6   |
| Equivalence, RTL match, structure | pass | PASS; the RTL match proves 6,878 of 7,318 register next states (Booth multipliers) and the outputs, and 64 random runs of 20,000 cycles show no difference | the ECO's final netlist proved equal to the base's synthesized netlist, PASS | signoff-pass4, eco-signoff6   |
| Four-state reset | no unknown control output | PASS, 98,596 edges | not run on the ECO netlist | project-p6 |
| Kit update | no barred cell; share of instances changed reported | 357 barred cells (dlygate4sd3_1) in the base | 0 barred instances of 182,468 (own check BARRED CELLS PASS): 357 dlygate4sd3_1 replaced by dlymetal6s6s_1 | eco-p6k |


## Using the repository

The repository needs the tools of a chip-design machine: Yosys, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Icarus Verilog, KLayout, the
sky130A PDK with its SRAM macros (`PDK_ROOT`), Python 3 with NumPy, and the
sign-off command `signoff`, which judges every result.

The test command is `make ci`, which runs these steps and ends with a
`N passed, N failed` line:

| Step | Command | What it checks |
|------|---------|----------------|
| cases | `make cases-check` | the committed test cases equal a fresh run of `tests/generate_cases.py` |
| lint | `make lint` | Verilator lint of the RTL |
| function | `signoff run signoff/fluting.toml --only lock,design,bench,coverage,mutants` | locked limits, design description, the twelve testbench runs, coverage, mutation score; it runs beside the flow steps, and its verdict is taken after them |
| fourstate | `make fourstate` | Icarus run with no unknown control output after reset |
| flow | `make flow-ci` | synthesis, floorplan and placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply, then the floorplan check |
| early | `signoff run signoff/fluting.toml --early <placed database>` | constraints and taps on the placed database |

Other targets: `make check` (lock, design and bench only), `make mutants`,
`make cases` (regenerate the test cases), `make flow-synth`,
`make flow-floorplan`, `make flow-place`, `make flow-cts`, `make flow-route`,
`make flow-eco` (repair on the routed database, skipped on a layout whose
router report lists over 1,000 markers), `make flow-final`, `make flow-gds`,
`make flow-routed-image`, `make flow-clock-tree` and `make flow-hold-buffers`
(skew, insertion and hold-buffer share of a stage, `FLOW_STAGE=4_cts`),
`make flow-sram-pins` (the slowest input slew at the SRAM data and control
pins at ss, against the 0.15 ns that the flow holds them to),
`make power-idle` (idle against full-load power of a stage) and
`make signoff` (the level to GDS, the full sign-off run and the project's
own scripts, then the derived kit, the ECO with its sign-off run and own
checks, and the hand-off views of both databases; the base part took 231
minutes with `CORES=14` in run signoff-pass1).

For the kit update: `make kit-update` (the derived kit in build/kit-update,
with its own check), `make eco-flow` (barred cells replaced, timing repaired
and the touched nets routed again on the base database; `ECO_REPAIR_ANTENNAS=0`
leaves its antenna repair out, `ECO_ROUTE_ROUNDS` caps its router), `make
eco-check-banned`, `make eco-check-frozen` (macro placement and each scan
flop's predecessor against the base), `make eco-changes`, `make eco-checks`
(the project's scripts on the final ECO database), `make eco-final` (fill and GDS of the
ECO database) and `make eco-signoff` (sign-off against the derived kit, with
the base as the frozen start). `make handoff` writes the hand-off views of a
routed database (GDS, abstract LEF, Liberty models at ss, tt and ff, netlists
with and without supply pins, SPEF per corner, SDC per mode and the pin
order), as doc/integration.rst describes.

## Layout of the repository

| Folder | Contents |
|--------|----------|
| rtl/ | Verilog, one module per file |
| tb/ | testbench, four-state check, behavioural models of the macros and the clock gate cell for the project's own simulations |
| model/ | bit-exact reference model |
| tests/ | case generator and the generated cases |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | OpenROAD-flow-scripts settings and the project's hook scripts |
| scripts/ | floorplan check, four-state run, clock-tree, SRAM pin, hold-buffer and idle-power reports, congestion map, CI steps |
| eco/ | derived kit of the kit update and the ECO stage on the base database |
| handoff/ | hand-off views of a routed database |
| signoff/ | sign-off configuration, the locked limits and the pending list of open misses |
| doc/ | specification, interface datasheet, design review table, kit update, integration notes |
| runs/ | run table and run records |

## Open items

Each miss of the sign-off run stands in `signoff/pending` with its figure;
the project's own scripts' misses stand there under `project:` keys.

* Routing does not close. The global route at the realistic adjustments
  overflows by 2,775 with the tree (1,151 without it) after fifteen rounds
  against overflow, so the acceptance for a detailed route is not met, and
  the pass's detailed route was capped at ten rounds (1,214 violations).
  1,050 of the 1,448 overflow in tiles with capacity lie in the upper
  sub-band at x = 900 to 1100 um, where the 72 port-0 pins of the basis and
  of bank b1 face each other, and 1,327 in tiles over the macros, from 107
  nets sent over them (record route-pass4). Pin-edge halos and two other
  places for the root gates did not help (runs fpH, cts-rA, cts-rB), nor did
  the earlier placement and orientation trials (fp0 to fpK). The next step
  lies in the data flow of that sub-band, not in settings.
* The clock nets are among those sent over the macros: the trunk and a head
  of the ungated branch short against the basis at its top edge, and their
  detours take insertion from 4.003 ns after the tree step to 6.026 ns and
  skew from 0.575 to 2.253 ns. Setup (-2.024 ns), hold (-1.335 ns at ss),
  port-register skew (1.189 ns) and clock slew (530.5 ps) follow from them.
  Routing the clock nets first, with their guides kept out of the macros,
  is the next step. A register behind a lower gate passes seven cells
  against five on a gated branch, so the insertion limit is missed by design
  even after the tree step (design review row T1).
* The repair on the routed database (`make flow-eco`) skips a layout whose
  router report lists over 1,000 markers, as the pass's did (1,214). Run with
  the limit raised (run eco-p6), it put in 142 slew and 386 hold buffers, and
  its route diverged (4,139 violations after ten rounds); it was not used.
  The kit-update ECO's repair, without slew buffering, routed to 971 and met
  hold at every corner on the derived kit.
* Antenna repair was skipped on the base's route (command line) and left
  out of the ECO (`ECO_REPAIR_ANTENNAS=0`), whose diodes stopped
  legalization with DPL-0036: 872 and 892 nets break a rule.
* The DRT-1231 stop of the third pass's ECO routes did not recur on the
  fourth pass; flow/eco_route.tcl handles it by routing the named cell's
  neighbours again, but that branch has not run on a real stop.
* The SRAM inputs reach 0.533 ns of slew on the routed database (0.773 ns on
  the ECO's) against the 0.15 ns that the flow holds them to.
* `runs/signoff.csv` is not written yet, so the sign-off's record check is
  open; it is written once a pass routes clean.
* Release 1.0 is not made: the base is not signed off, and `make signoff`
  has not been run end to end from a clean checkout (the reported runs are
  its stages run one by one, with the caps above on the command line).
* The cell count, 58,639 at 6 slots, is 1.6 times the 37,000 estimate. The
  specification's section 12.2 compares each unit with its estimate and
  gives the causes.
* Two mutants of 30 and four control mutants of 20 survive (run
  mutants-tb2; the limits of 85% and 70% are met). The two take away the
  resets of the fit engine's `mul2_valid` and `sel_valid`, which clear from
  their inputs in any reset; the four lie in the reconstruction descriptor
  queue's second entry, which no input fills (specification, section 5.2).
* The four-state run has not been made on the ECO's netlist.
* The runs from synth-bfa to drt-p3 used an outline that the flow computed
  from the new netlist's smaller area, 2.5% under the frozen one; the flow
  settings and the floorplan check now hold the frozen outline.
* The hand-off views of both databases were built (runs handoff-p6 and
  eco-handoff6), on databases that are not signed off.
