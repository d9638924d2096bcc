# Fluting-INC

Fluting-INC is the impulse and narrowband-RFI canceller of a single-port
G.fast distribution-point receiver. It sits between the upstream FFT and the
decoder, takes two tones per cycle, fits and subtracts the leakage of up to
`NOTCHES` narrowband interferers from each symbol, flags symbols hit by
impulse noise, and logs each flag with its DTU index for retransmission. It
is one flat sky130hd block with nine SRAM macros, clocked at 75 MHz, with a
32-bit AHB-Lite slave at 50 MHz for its tables and thresholds.

![Routed layout](doc/layout_routed.png)

The routed layout of the fifth sign-off pass (run release-p8): six 512x32
buffer banks along the long edges, the tone map, the basis table and the
erasure map in a row 55 um below the middle of the central band, and the
standard cells in the two sub-bands and the gaps beside the basis. The
wires over bank b1 and the basis are the nets that the global route could
not fit into the upper sub-band and sent over the macros.

The design is **not signed off**, and release 1.0 is not made: the
sign-off's release bars allow nothing open. What stands is the build of
commit 0004ee0 from a clean checkout by `make signoff` (below), which built
the base and the kit-update ECO, ran the sign-off and the project's
scripts on both and wrote the hand-off views of both. The fifth pass routes
the clock nets first, alone, and the other nets around them: the
port-register skew is now met at every corner, setup at ss misses by
1.492 ns against 2.005 ns, hold at ss by 0.198 ns on 3 endpoints against
1.315 ns on 177, and the tree's insertion and skew fell by about 0.8 ns each,
for a quarter more routing faults (router check 1,423, DRC 1,091) on a
global route that overflows by 3,559. The sign-off verdict of the base is
SIGNOFF OPEN (not signed off), each miss on its row in `signoff/pending`
and at the end of this page. Idle power, the hold-buffer share, scan,
equivalence and the function checks pass on the routed database.
The kit-update ECO ran on this base database in the same build: no barred
cell is left, 1.128% of the instances changed, setup at ss misses by
0.767 ns, and hold is met at ss and missed by 22 and 11 ps at tt and ff on
one scan input. Its sign-off is SIGNOFF OPEN (not signed off) for the same
classes of misses as the base's.

**RTL freeze:** commit 4d0947e, with the outline of section 10.1 of the
specification: a core of 2,230.08 x 1,672.80 um in a die of 2,250.32 x
1,701.96 um, at 44.0% utilization outside the macros with the freeze
netlist. The flow settings hold that outline. One RTL change followed the
freeze, with the idle-power report of the first pass as its reason: the
clock gates below the ungated branch (commit e02bf08), with bench, gate
simulation, coverage, mutants and the four-state run passing on it.

## Targets and results

Each measured figure names its run; the runs and their commits are in
[runs/](runs/README.rst). Both columns come from one build: a clean
checkout of commit 0004ee0 and

    make signoff CORES=6 DETAILED_ROUTE_END_ITERATION=9 SKIP_ANTENNA_REPAIR_POST_DRT=1 ECO_ROUTE_ROUNDS=10 ECO_REPAIR_ANTENNAS=0

which caps the base's detailed route at ten rounds and the ECO's at eleven
(0 to 10) and leaves the antenna repairs out (record route-pass5). Without that command
line the detailed route runs to the router's own end; on this global
route that took 2 h 36 min at 8 threads and left 267 shorts (run
drt-full), and the flow's antenna repair after it then lost the route, so
the committed flow now uses its own (see the open items). The base column is the fifth pass (runs
cts-p8 to signoff-p8 and project-p8; the sign-off run was repeated at
commit 1c0cf34 on the same database, run signoff-p8b, once the pending row
of the port-register skew, which now passes, was removed). The ECO column
is the kit-update ECO on that base database, against the derived kit (runs
eco-p8 for `make eco-flow`, eco-signoff8 and eco-project8, all inside the
build; the sign-off run was repeated at commit 2d31ff6 with a pending row
for its hold miss, run eco-signoff8b). Timing is from extracted parasitics with 5% derates. Figures
that involve the SRAM macros rest on their typical-only views, so they are
estimates, and SRAM pin timing is extrapolated past the views' 40 ps range.

| Target | Specification | Base, fifth pass | Kit-update ECO | Runs |
|--------|---------------|------------------|----------------|------|
| Throughput | 2 tones per cycle | 2.000 tones per cycle | not measured on the ECO netlist; its gate simulation passes the 12 runs with the bench's checks | signoff-p8b, eco-signoff8b |
| Latency, last tone in to first tone out with flag | at most 52 cycles | 38 cycles at 6 slots (50 at 12, run bench-n12) | as for throughput | signoff-p8b |
| Core clock, ss 1.60 V 100 C | 13.333 ns | setup -1.492 ns on 79 of 17,145 endpoints, TNS -32.6 ns (miss); tt +3.441 ns, ff +4.199 ns | setup -0.767 ns on 21 endpoints, TNS -6.2 ns (miss); tt +3.261 ns, ff +4.082 ns | signoff-p8b, eco-signoff8b |
| Hold, every corner | met, buffers under 8% of cell area (aim 3%) | ss -0.198 ns (3 endpoints), tt -0.213 ns (13), ff -0.147 ns (12) (miss); hold buffers 0.54% of cell area (357 cells) | ss +0.082 ns; tt -0.022 ns (2 endpoints) and ff -0.011 ns (1), both on one scan input (miss); hold buffers 0.74% of cell area (454 cells: 97 clkbuf_2 and 357 dlymetal6s6s_1) | signoff-p8b, project-p8, eco-signoff8b, eco-project8 |
| Shift mode, 40 ns | met | setup +14.940 ns at ss, +16.774 ns at tt, +17.533 ns at ff; hold as in func (miss) | setup +14.596 ns at ss, +16.594 ns at tt, +17.415 ns at ff; hold as in func (miss) | signoff-p8b, eco-signoff8b |
| AHB clock | 20 ns, asynchronous | crossings PASS; port skew 0.036 ns at ss | crossings PASS | signoff-p8b, eco-signoff8b |
| Core clock tree, slow corner with derates | skew 0.6 ns, insertion 3.5 ns | skew 1.405 ns, insertion 5.251 ns on the final database (misses); 0.575 and 4.003 ns after the tree step | skew 1.598 ns, insertion 5.508 ns (misses) | project-p8, tree-p8, eco-project8 |
| Port-register skew, core clock | 0.5 ns | 0.392 ns at ss, 0.226 ns at tt, 0.137 ns at ff, PASS | 0.521 ns at ss (miss, 10 of 121 port registers), 0.299 ns at tt, 0.177 ns at ff; shift PASS | signoff-p8b, eco-signoff8b |
| Clock-pin slew, typical corner | at most 150 ps | 13 of 7,267 clock pins over, up to 357.0 ps (miss) | 22 pins over, up to 394.1 ps (miss) | signoff-p8b, eco-signoff8b |
| Routing layers | signals met1 to met4, grid met4 and met5 | no net above met4; global-route overflow 3,559; router check 1,423 rule violations and 86 shorts after a route capped at ten rounds (miss) | router check 1,264 rule violations and 58 shorts after an ECO route capped at eleven rounds (miss) | grt-p8, signoff-p8b, eco-signoff8b |
| Antennas | none | 864 nets over the ratio (miss; repair skipped with the cap) | 887 nets (miss; repair left out) | signoff-p8b, eco-signoff8b |
| DRC | clean | 1,091 KLayout markers, 559 of them m1.2 and 414 m2.2 spacing (miss) | 908 KLayout markers, 581 of them m1.2 and 212 m2.2 (miss) | signoff-p8b, eco-signoff8b |
| LVS | clean | 13 shorts, and 3,983 wire contacts at macro edges (miss) | 2 shorts, 3,424 wire contacts at macro edges (miss) | signoff-p8b, eco-signoff8b |
| Static IR drop | within 3% per rail | worst rail 0.031% (0.552 mV), PASS, estimate | 0.031% (0.552 mV), PASS, estimate | signoff-p8b, eco-signoff8b |
| Power | - | 78.54 mW on the workload at tt, the macros' locked figures included (estimate) | 79.56 mW at tt (estimate) | signoff-p8b, eco-signoff8b |
| Idle power | within 15% of full load | 0.107 of full load: 2.985 mW idle against 27.834 mW, standard cells at tt with the macros left out, PASS | 0.107 (3.093 against 28.816 mW), PASS | project-p8, eco-project8 |
| SRAM input slew | 0.15 ns at ss, held by the flow | 0.502 ns on the final database, 112 of 463 pins over (miss) | 0.575 ns, 131 of 463 pins over (miss) | project-p8, eco-project8 |
| Scan shift | 40 ns, eight chains | 7 core chains of 1,021 or 1,022 flops, 1 AHB chain of 118; shift simulation on the final netlist SCAN PASS | scan order held: 7,267 scan flops, each with its base predecessor (own check FROZEN PASS) | project-p8, eco-project8 |
| Port budgets | 5.3 ns in, 6.0 ns out, AHB 11 ns of 20 ns | sign-off sdc and constrained checks PASS | sdc and constrained PASS | signoff-p8b, eco-signoff8b |
| Pin edges, macro sides | tones in west, out east, AHB north | floorplan check PASS | ports, pins, pin order and outline unchanged ([frozen] PASS); macros unchanged (own check) | project-p8, eco-signoff8b |
| Outline | near 4:3 at 44% starting utilization, fixed at RTL freeze | core 2230.08 x 1672.80 um (1.333), die 2250.32 x 1701.96 um; 44.0% with the freeze netlist, 39.8% with the Booth netlist, 49.9% placed | unchanged | project-p8, eco-signoff8b |
| Cells | about 37,000, `NOTCHES` 6 to 12 | 58,639 synthesized at `NOTCHES` = 6; sign-off size check PASS | 82,517 placed instances against 82,057: 460 added, 0 removed, 466 resized, 0 moved, 1.128% of the base's instances changed | signoff-p8b, eco-p8 |
| Function | testbench, coverage 90%, mutants | 12 runs PASS on RTL and on the final netlist; coverage 97.49% lines, 97.20% branches; mutants 28 of 30 and 16 of 20 | gate simulation of the final ECO netlist 24 of 24 PASS; bench, coverage and mutants run on the RTL, which the ECO does not change | signoff-p8b, eco-signoff8b |
| Equivalence, RTL match, structure | pass | PASS; the RTL match proves 6,878 of 7,318 register next states (Booth multipliers) and the outputs, and 64 random runs of 20,000 cycles show no difference | the ECO's final netlist proved equal to the base's synthesized netlist, PASS | signoff-p8b, eco-signoff8b |
| Four-state reset | no unknown control output | PASS, 98,596 edges | not run on the ECO netlist | project-p8 |
| Kit update | no barred cell; share of instances changed reported | 357 barred cells (dlygate4sd3_1) in the base | 0 barred instances of 181,986 (own check BARRED CELLS PASS): 357 dlygate4sd3_1 replaced by dlymetal6s6s_1 | eco-p8 |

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
checks, and the hand-off views of both databases; with the router caps of
the reported build it took 204 minutes with `CORES=6`, record
route-pass5).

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
  overflows by 3,559 with the clock nets routed first (2,775 with them
  routed with the rest, 1,151 without a tree) after fifteen rounds against
  overflow, so the acceptance for a detailed route is not met, and the
  detailed route was capped at ten rounds (1,406 violations). Most of the
  overflow lies in the upper sub-band at x = 750 to 1250 um, where the 72
  port-0 pins of the basis and of bank b1 face each other, and over the
  basis and bank b1 (records route-pass4 and route-pass5). Pin-edge halos,
  two other places for the root gates (one of them again with the clock
  nets first) and routing the short clock nets with the signals did not
  help (runs fpH, cts-rA, cts-rB, cts-rBcf, grt-cfL), nor did the earlier
  placement and orientation trials (fp0 to fpK). Routed without a cap,
  the same global route ends after 65 rounds (2 h 36 min at 8 threads) at
  267 shorts on met1 and met2, where nets lie over the macros (run
  drt-full, record route-uncapped), so the router alone does not close
  it. The next step lies in the data flow of that sub-band, not in
  settings. The attempts on each open class are listed in record
  closure-attempts.
* The clock tree misses both of its limits on the routed database
  (insertion 5.251 ns, skew 1.405 ns) and 13 clock pins miss the slew limit
  (357.0 ps). Routing the clock nets first kept their global routes off the
  macros and met the port-register skew (0.392 ns at ss), but the tree
  still loses 1.25 ns of insertion to the route against the tree step
  (4.003 ns), with a basis port-1 read register latest. A register behind a
  lower gate passes seven cells against five on a gated branch, so the
  insertion limit is missed by design even after the tree step (design
  review row T1).
* Setup at ss misses by 1.492 ns (79 endpoints, in the fit engine's solve
  multipliers) and hold by 0.198, 0.213 and 0.147 ns at ss, tt and ff (3,
  13 and 12 endpoints). The repair on the routed database (`make flow-eco`)
  skips a layout whose router report lists over 1,000 markers, as this one
  does (1,406); run with the limit raised on the fourth pass (run eco-p6),
  its slew buffers diverged the route, and it was not used.
* Antenna repair was skipped on the base's route (command line) and left
  out of the ECO (`ECO_REPAIR_ANTENNAS=0`): 864 nets break a rule on the
  base. The flow's own repair after the detailed route stops with DPL-0036
  on 11 diodes of bank b0's read-port clock, whose pin lies on the core's
  top edge, and so lost the uncapped route (runs drt-full and ant-p8). The
  committed flow repairs them with flow/route_antennas_drt.tcl instead,
  which writes the route first and leaves those diodes out (run ant-p8f);
  it has not yet run inside a full build.
* The kit-update ECO misses setup at ss by 0.767 ns (21 endpoints), hold at
  tt and ff by 22 and 11 ps on one scan input (scan_in[5] to
  u_ingress.in_dtu_reg[5]), on which its own timing after the repair gave
  +0.051 and +0.038 ns, and port-register
  skew at ss by 0.021 ns; the routing, DRC, LVS, antenna, electrical and
  clock-tree misses are the base's. Its router stopped with DRT-1231 on
  _103597_/B; flow/eco_route.tcl routed the 37 nets within 3 um of that cell
  again and started the router again, which then counted 51,620 violations
  in its first round, as many as the base's own first route, and ended at
  1,245 after eleven rounds (run eco-p8). The hold difference comes from
  the reference pin of the port budgets: the SDC that the flow writes keeps
  one that arrives 0.106 ns after the mean at tt, while sign-off takes the
  register nearest each corner's mean (run eco-margin8). Lowering the
  input ports' minimum delay by that lead for the ECO's repair put a hold
  buffer on a 838 fF route and broke setup at ss by 7 ns (run eco-m8); it
  was not taken.
* The SRAM inputs reach 0.502 ns of slew on the routed database (0.575 ns
  on the ECO's) against the 0.15 ns that the flow holds them to. A driver
  beside each input met the limit at the tree step and left 13 to 50 pins
  over at global route, but moved the overflow by up to 601; it was not
  taken (runs sd1 to sd4).
* `runs/signoff.csv` is not written yet, so the sign-off's record check is
  open; it is written once a pass routes clean.
* Release 1.0 is not made: the base is not signed off, and the sign-off's
  release bars allow nothing open. `make signoff` has now run end to end
  from clean checkouts, with the caps above on the command line: at
  commit 0004ee0 with `CORES=6` in 204 minutes (the build reported
  here), and at 057ab33, the fourth pass's flow, with `CORES=8` in 155
  minutes (runs cts-p7 to signoff-p7). Both ended with exit status 1, as
  the target does while a check misses.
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
* The hand-off views of both databases were built inside the reported
  build (runs handoff-p8 and eco-handoff8), on databases that are not
  signed off.
