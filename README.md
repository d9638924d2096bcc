# Fluting-INC

Fluting-INC is the impulse and narrowband-RFI canceller of a single-port
G.fast distribution-point receiver. It sits between the upstream FFT and the
decoder, takes two tones per cycle, fits and subtracts the leakage of up to
`NOTCHES` narrowband interferers from each symbol, flags symbols hit by
impulse noise, and logs each flag with its DTU index for retransmission. It
is one flat sky130hd block with nine SRAM macros, clocked at 75 MHz, with a
32-bit AHB-Lite slave at 50 MHz for its tables and thresholds.

![Routed layout](doc/layout_routed.png)

The routed layout of the sixth sign-off pass (run release-p9): six 512x32
buffer banks along the long edges, the tone map, the basis table and the
erasure map in a row 55 um below the middle of the central band, and the
standard cells in the two sub-bands and the gaps beside the basis. The
wires over bank b1 and the basis are the nets that the global route could
not fit into the upper sub-band and sent over the macros.

The design is **not signed off**, and release 1.0 is not made: the
sign-off's release bars allow nothing open. What stands is the build of
commit b55eac8 from a clean checkout by `make signoff` (below), which built
the base and the kit-update ECO, ran the sign-off and the project's
scripts on both and wrote the hand-off views of both. The sixth pass keeps
the fifth pass's flow for the base and repeats its figures within a few
per cent: setup at ss misses by 1.479 ns, hold at ss by 0.193 ns on 3
endpoints, and the router check counts 1,393 violations and DRC 874
markers on a global route that overflows by 3,559. The sign-off verdict of
the base is SIGNOFF OPEN (not signed off), each miss on its row in
`signoff/pending` and at the end of this page. Idle power, the hold-buffer
share, the port-register skew, scan, equivalence and the function checks
pass on the routed database. The kit-update ECO now counts the port
budgets from its own database's mean clock arrival, as the sign-off does,
and meets hold at every corner: no barred cell is left, 1.139% of the
instances changed, and setup at ss misses by 1.042 ns and the
port-register skew at ss by 0.028 ns. Its sign-off is SIGNOFF OPEN (not
signed off) for the same classes of misses as the base's and the
port-register skew.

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
checkout of commit b55eac8 and

    make signoff CORES=6 DETAILED_ROUTE_END_ITERATION=9 SKIP_ANTENNA_REPAIR_POST_DRT=1 ECO_ROUTE_ROUNDS=10 ECO_REPAIR_ANTENNAS=0

which caps the base's detailed route at ten rounds and the ECO's at eleven
(0 to 10) and leaves the antenna repairs out (record route-cut). Without that command
line the detailed route runs to the router's own end; on this global
route that took 2 h 36 min at 8 threads and left 267 shorts (run
drt-full), and the flow's antenna repair after it then lost the route, so
the committed flow now uses its own (see the open items). The base column is the sixth pass (runs
cts-p9 to signoff-p9 and project-p9). The ECO column
is the kit-update ECO on that base database, against the derived kit (runs
eco-p9 for `make eco-flow`, eco-signoff9 and eco-project9, all inside the
build; the sign-off run was repeated at commit eddaac4 on the same
database once the pending row of its hold, which now passes, was removed,
run eco-signoff9b). Timing is from extracted parasitics with 5% derates. Figures
that involve the SRAM macros rest on their typical-only views, so they are
estimates, and SRAM pin timing is extrapolated past the views' 40 ps range.

| Target | Specification | Base, sixth pass | Kit-update ECO | Runs |
|--------|---------------|------------------|----------------|------|
| Throughput | 2 tones per cycle | 2.000 tones per cycle | not measured on the ECO netlist; its gate simulation passes the 12 runs with the bench's checks | signoff-p9, eco-signoff9b |
| Latency, last tone in to first tone out with flag | at most 52 cycles | 38 cycles at 6 slots (50 at 12, run bench-n12) | as for throughput | signoff-p9 |
| Core clock, ss 1.60 V 100 C | 13.333 ns | setup -1.479 ns on 80 of 17,145 endpoints, TNS -32.4 ns (miss); tt +3.439 ns, ff +4.197 ns | setup -1.042 ns on 20 endpoints, TNS -9.0 ns (miss); tt +3.250 ns, ff +4.077 ns | signoff-p9, eco-signoff9b |
| Hold, every corner | met, buffers under 8% of cell area (aim 3%) | ss -0.193 ns (3 endpoints), tt -0.208 ns (13), ff -0.144 ns (12) (miss); hold buffers 0.54% of cell area (357 cells) | ss +0.174 ns, tt +0.048 ns, ff +0.037 ns, PASS; hold buffers 0.74% of cell area (461 cells: 104 clkbuf_2 and 357 dlymetal6s6s_1) | signoff-p9, project-p9, eco-signoff9b, eco-project9 |
| Shift mode, 40 ns | met | setup +14.939 ns at ss, +16.772 ns at tt, +17.531 ns at ff; hold as in func (miss) | setup +14.580 ns at ss, +16.584 ns at tt, +17.411 ns at ff; hold as in func, PASS | signoff-p9, eco-signoff9b |
| AHB clock | 20 ns, asynchronous | crossings PASS; port skew 0.037 ns at ss | crossings PASS | signoff-p9, eco-signoff9b |
| Core clock tree, slow corner with derates | skew 0.6 ns, insertion 3.5 ns | skew 1.412 ns, insertion 5.254 ns on the final database (misses); 0.575 and 4.003 ns after the tree step | skew 1.590 ns, insertion 5.519 ns (misses) | project-p9, tree-p8, eco-project9 |
| Port-register skew, core clock | 0.5 ns | 0.407 ns at ss, 0.235 ns at tt, 0.141 ns at ff, PASS | 0.528 ns at ss (miss, 18 of 121 port registers), 0.303 ns at tt, 0.178 ns at ff; shift PASS | signoff-p9, eco-signoff9b |
| Clock-pin slew, typical corner | at most 150 ps | 13 of 7,267 clock pins over, up to 354.0 ps (miss) | 22 pins over, up to 390.1 ps (miss) | signoff-p9, eco-signoff9b |
| Routing layers | signals met1 to met4, grid met4 and met5 | no net above met4; global-route overflow 3,559; router check 1,393 rule violations and 94 shorts after a route capped at ten rounds (miss) | router check 1,243 rule violations and 67 shorts after an ECO route capped at eleven rounds (miss) | grt-p9, signoff-p9, eco-signoff9b |
| Antennas | none | 862 nets over the ratio (miss; repair skipped with the cap) | 866 nets (miss; repair left out) | signoff-p9, eco-signoff9b |
| DRC | clean | 874 KLayout markers, 477 of them m1.2 and 273 m2.2 spacing (miss) | 700 KLayout markers, 336 of them m1.2 and 264 m2.2 (miss) | signoff-p9, eco-signoff9b |
| LVS | clean | 20 shorts, and 3,759 wire contacts at macro edges (miss) | 10 shorts, 4,282 wire contacts at macro edges (miss) | signoff-p9, eco-signoff9b |
| Static IR drop | within 3% per rail | worst rail 0.031% (0.552 mV), PASS, estimate | 0.031% (0.552 mV), PASS, estimate | signoff-p9, eco-signoff9b |
| Power | - | 78.55 mW on the workload at tt, the macros' locked figures included (estimate) | 79.59 mW at tt (estimate) | signoff-p9, eco-signoff9b |
| Idle power | within 15% of full load | 0.107 of full load: 2.989 mW idle against 27.837 mW, standard cells at tt with the macros left out, PASS | 0.107 (3.097 against 28.840 mW), PASS | project-p9, eco-project9 |
| SRAM input slew | 0.15 ns at ss, held by the flow | 0.500 ns on the final database, 112 of 463 pins over (miss) | 0.584 ns, 135 of 463 pins over (miss) | project-p9, eco-project9 |
| Scan shift | 40 ns, eight chains | 7 core chains of 1,021 or 1,022 flops, 1 AHB chain of 118; shift simulation on the final netlist SCAN PASS | scan order held: 7,267 scan flops, each with its base predecessor (own check FROZEN PASS) | project-p9, eco-project9 |
| Port budgets | 5.3 ns in, 6.0 ns out, AHB 11 ns of 20 ns | sign-off sdc and constrained checks PASS | sdc and constrained PASS | signoff-p9, eco-signoff9b |
| Pin edges, macro sides | tones in west, out east, AHB north | floorplan check PASS | ports, pins, pin order and outline unchanged ([frozen] PASS); macros unchanged (own check) | project-p9, eco-signoff9b |
| Outline | near 4:3 at 44% starting utilization, fixed at RTL freeze | core 2230.08 x 1672.80 um (1.333), die 2250.32 x 1701.96 um; 44.0% with the freeze netlist, 39.8% with the Booth netlist, 49.9% placed | unchanged | project-p9, eco-signoff9b |
| Cells | about 37,000, `NOTCHES` 6 to 12 | 58,639 synthesized at `NOTCHES` = 6; sign-off size check PASS | 82,523 placed instances against 82,057: 466 added, 0 removed, 469 resized, 0 moved, 1.139% of the base's instances changed | signoff-p9, eco-p9 |
| Function | testbench, coverage 90%, mutants | 12 runs PASS on RTL and on the final netlist; coverage 97.49% lines, 97.20% branches; mutants 28 of 30 and 16 of 20 | gate simulation of the final ECO netlist 24 of 24 PASS; bench, coverage and mutants run on the RTL, which the ECO does not change | signoff-p9, eco-signoff9b |
| Equivalence, RTL match, structure | pass | PASS; the RTL match proves 6,878 of 7,318 register next states (Booth multipliers) and the outputs, and 64 random runs of 20,000 cycles show no difference | the ECO's final netlist proved equal to the base's synthesized netlist, PASS | signoff-p9, eco-signoff9b |
| Four-state reset | no unknown control output | PASS, 98,596 edges | not run on the ECO netlist | project-p9 |
| Kit update | no barred cell; share of instances changed reported | 357 barred cells (dlygate4sd3_1) in the base | 0 barred instances of 181,987 (own check BARRED CELLS PASS): 357 dlygate4sd3_1 replaced by dlymetal6s6s_1 | eco-p9 |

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
the reported build it took 219 minutes with `CORES=6`, record
route-cut).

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
  detailed route was capped at ten rounds (1,379 violations). Of the
  overflow, 1,080 lies in the upper sub-band at x = 880 to 1,120 um,
  between the port-0 pins of the basis and of bank b1, where the placer
  packs the notch descriptors of `reg_file`, `ingress` and
  `reconstruction` (627 nets cross x = 1,000 um there for about 500
  tracks), and 2,048 is what does not fit and is sent over the macros
  (record route-cut). Routing the macro-crossing nets first, other
  final adders, placement without timing drive, a density limit over the
  knot and the basis moved 200 um either way did not help (runs grt-xm,
  synth-bk, synth-sk, place-td0, place-kb, fp-r180e, fp-west), nor did
  the earlier placement, orientation, root-gate and clock-routing trials
  (records route-pass4 and route-pass5). Routed without a cap, the same
  global route ends after 65 rounds (2 h 36 min at 8 threads) at 267
  shorts on met1 and met2, where nets lie over the macros (run drt-full,
  record route-uncapped), so the router alone does not close it. A fix
  must spread the knot or move those pins apart without narrowing the
  gaps beside the basis. The attempts on each open class are listed in
  record closure-attempts.
* The clock tree misses both of its limits on the routed database
  (insertion 5.254 ns, skew 1.412 ns) and 13 clock pins miss the slew limit
  (354.0 ps). Routing the clock nets first kept their global routes off the
  macros and met the port-register skew (0.407 ns at ss), but the tree
  still loses 1.25 ns of insertion to the route against the tree step
  (4.003 ns), with a basis port-1 read register latest. A register behind a
  lower gate passes seven cells against five on a gated branch, so the
  insertion limit is missed by design even after the tree step (design
  review row T1).
* Setup at ss misses by 1.479 ns (80 endpoints, in the fit engine's solve
  multipliers) and hold by 0.193, 0.208 and 0.144 ns at ss, tt and ff (3,
  13 and 12 endpoints). The repair on the routed database (`make flow-eco`)
  skips a layout whose router report lists over 1,000 markers, as this one
  does (1,379); run with the limit raised on the fourth pass (run eco-p6),
  its slew buffers diverged the route, and it was not used.
* Antenna repair was skipped on the base's route (command line) and left
  out of the ECO (`ECO_REPAIR_ANTENNAS=0`): 862 nets break a rule on the
  base. The flow's own repair after the detailed route stops with DPL-0036
  on 11 diodes of bank b0's read-port clock, whose pin lies on the core's
  top edge, and so lost the uncapped route (runs drt-full and ant-p8). The
  committed flow repairs them with flow/route_antennas_drt.tcl instead,
  which writes the route first and leaves those diodes out (run ant-p8f);
  it has not yet run inside a full build.
* The kit-update ECO misses setup at ss by 1.042 ns (20 endpoints) and
  port-register skew at ss by 0.028 ns (18 of 121 port registers, latest
  u_ingress.in_tones_reg[34]), since the derived kit's wire capacitance
  lengthens the tree's branches unevenly; the routing, DRC, LVS, antenna,
  electrical and clock-tree misses are the base's. It now reads the
  project's SDC after its extraction, so that its repair counts the port
  budgets from its own mean clock arrival, as the sign-off does; the SDC
  that the flow writes kept a reference register that arrives 0.106 ns
  after the mean at tt, which had left hold 22 ps short at tt (runs
  eco-margin8, eco-ref8). Hold is now met at every corner (+0.174, +0.048
  and +0.037 ns at ss, tt and ff). Its router stopped once with DRT-1231 on
  _103597_/B; flow/eco_route.tcl routed the 37 nets within 3 um of that
  cell again and started the router again, which ended at 1,237 after
  eleven rounds (run eco-p9).
* The SRAM inputs reach 0.500 ns of slew on the routed database (0.584 ns
  on the ECO's) against the 0.15 ns that the flow holds them to. A driver
  beside each input met the limit at the tree step and left 13 to 50 pins
  over at global route, but moved the overflow by up to 601 (runs sd1 to
  sd4); upsizing the buf_1 and buf_2 drivers to buf_4 left 40 pins over at
  global route and added 360 of overflow (run sram-sz). Neither was taken.
* `runs/signoff.csv` is not written yet, so the sign-off's record check is
  open; it is written once a pass routes clean.
* Release 1.0 is not made: the base is not signed off, and the sign-off's
  release bars allow nothing open. `make signoff` has now run end to end
  from clean checkouts, with the caps above on the command line: at
  commit b55eac8 with `CORES=6` in 219 minutes (the build reported
  here), at 0004ee0 with `CORES=6` in 204 minutes (the fifth pass), and
  at 057ab33, the fourth pass's flow, with `CORES=8` in 155 minutes. Each
  ended with exit status 1, as the target does while a check misses.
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
  build (runs handoff-p9 and eco-handoff9), on databases that are not
  signed off.
