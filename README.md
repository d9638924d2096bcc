# Fluting-INC

Fluting-INC is the impulse and narrowband-RFI canceller of a single-port
G.fast distribution-point receiver. It sits between the upstream FFT and the
decoder, takes two tones per cycle, fits and subtracts the leakage of up to
`NOTCHES` narrowband interferers from each symbol, flags symbols hit by
impulse noise, and logs each flag with its DTU index for retransmission. It
is one flat sky130hd block with nine SRAM macros, clocked at 75 MHz, with a
32-bit AHB-Lite slave at 50 MHz for its tables and thresholds.

![Routed layout](doc/layout_routed.png)

The routed layout of the seventh sign-off pass (run release-p10): six 512x32
buffer banks along the long edges, the tone map, the basis table and the
erasure map in a row 55 um below the middle of the central band, and the
standard cells in the two sub-bands and the gaps beside the basis. The
wires over bank b1 and the basis are the nets that the global route could
not fit into the upper sub-band and sent over the macros.

The design is **not signed off**, and release 1.0 is not made: the
sign-off's release bars allow nothing open. What stands is the build of
commit d26794e from a clean checkout by `make signoff` (below), which built
the base, ran the sign-off, the project's scripts and the hand-off views on
it, and started the kit-update ECO, which stopped; the ECO was then run
with its fixes by its own make targets on the same base database (runs eco-p10, eco-signoff10, eco-project10 and eco-handoff10, at commit ff81a02, with its antenna repair left out).
The seventh pass repairs slew, capacitance, setup and hold after global
routing, with the repair's buffers kept off the macros: setup at ss misses
by 0.065 ns on 2 endpoints (1.479 ns on the sixth pass), hold only at tt,
by 0.020 ns on 7 port paths, and the slew misses at ss fell from 1,948 to
906. Its antenna repair after the detailed route, which ran inside a full
build for the first time, placed 1,622 diodes but left them unconnected,
so 800 nets are open, and on their partial parasitics the port-register
skew reads 1.323 ns at ss; the repair now routes those nets again (commit
c919b4b), which no full build of the base has run. The router check counts
1,227 violations and DRC 887 markers on a global route that overflows by
3,674. The sign-off verdict of the base is SIGNOFF OPEN (not signed off; run signoff-p10b, 20 checks passed), each miss on its
row in `signoff/pending` and at the end of this page. Idle power, the
hold-buffer share, scan, equivalence and the function checks pass on the
routed database. The kit-update ECO leaves no barred cell (747 before), changes 1.846% of the instances, meets hold at every corner and misses setup at ss by 0.158 ns; it inherits the 800 open nets (795 left), and its sign-off ended SIGNOFF FAIL on them, since its pending list had no rows for them when it ran (eco-signoff10); those rows are added since, and the ECO has not been signed off again.

**RTL freeze:** commit 4d0947e, with the outline of section 10.1 of the
specification: a core of 2,230.08 x 1,672.80 um in a die of 2,250.32 x
1,701.96 um, at 44.0% utilization outside the macros with the freeze
netlist. The flow settings hold that outline. One RTL change followed the
freeze, with the idle-power report of the first pass as its reason: the
clock gates below the ungated branch (commit e02bf08), with bench, gate
simulation, coverage, mutants and the four-state run passing on it.

## Targets and results

Each measured figure names its run; the runs and their commits are in
[runs/](runs/README.rst). The base column comes from a clean checkout of
commit d26794e and

    make signoff CORES=11 CHECK_CORES=4 DETAILED_ROUTE_END_ITERATION=9 ECO_ROUTE_ROUNDS=10

which caps the base's detailed route at ten rounds before its antenna
repair and ten after it, and the ECO's likewise (record route-rep).
Without that command line the detailed route runs to the router's own
end; on the sixth pass's global route that took 2 h 36 min at 8 threads
and left 267 shorts (run drt-full). The base column is the seventh pass
(runs cts-p10 to signoff-p10 and project-p10; signoff-p10b is the same
sign-off run again with the seventh pass's pending rows). The ECO column is the kit-update ECO on that base database: the ECO inside `make signoff` stopped (runs eco-p10s, eco-p10a and eco-p10b, record route-rep), and it was run again at commit ff81a02 in the same build folder by `make eco-flow ECO_THREADS=11 ECO_ROUTE_ROUNDS=10 ECO_REPAIR_ANTENNAS=0`, `make eco-final`, `make eco-signoff`, `make eco-checks` and `make handoff-eco` (runs eco-p10, eco-signoff10, eco-project10, eco-handoff10), with its antenna repair left out because it stopped with signal 11 in the router's diode placement on this base (run eco-p10b). Timing
is from extracted parasitics with 5% derates. Figures that involve the SRAM
macros rest on their typical-only views, so they are estimates, and SRAM
pin timing is extrapolated past the views' 40 ps range.

| Target | Specification | Base, seventh pass | Kit-update ECO | Runs |
|--------|---------------|------------------|----------------|------|
| Throughput | 2 tones per cycle | 2.000 tones per cycle | not measured on the ECO netlist; its gate simulation passes the 12 runs with the bench's checks | signoff-p10, eco-signoff10 |
| Latency, last tone in to first tone out with flag | at most 52 cycles | 38 cycles at 6 slots (50 at 12, run bench-n12) | as for throughput | signoff-p10 |
| Core clock, ss 1.60 V 100 C | 13.333 ns | setup -0.065 ns on 2 of 17,145 endpoints, TNS -0.088 ns (miss); tt +3.243 ns, ff +4.021 ns | setup -0.158 ns on 4 endpoints, TNS -0.34 ns (miss); tt +3.042 ns, ff +3.870 ns | signoff-p10, eco-signoff10 |
| Hold, every corner | met, buffers under 8% of cell area (aim 3%) | ss +0.249 ns, tt -0.020 ns (7 endpoints, miss), ff +0.049 ns; hold buffers 1.11% of cell area (761 cells, 746 of them dlygate4sd3_1) | ss +0.208 ns, tt +0.045 ns, ff +0.043 ns, PASS; hold buffers 1.39% of cell area (804 cells) | signoff-p10, project-p10, eco-signoff10, eco-project10 |
| Shift mode, 40 ns | met | setup +14.886 ns at ss, +16.577 ns at tt, +17.354 ns at ff; hold as in func (miss at tt) | setup +14.677 ns at ss, +16.376 ns at tt, +17.203 ns at ff; hold as in func, PASS | signoff-p10, eco-signoff10 |
| AHB clock | 20 ns, asynchronous | crossings PASS; port skew 0.038 ns at ss | crossings PASS | signoff-p10, eco-signoff10 |
| Core clock tree, slow corner with derates | skew 0.6 ns, insertion 3.5 ns | skew 1.733 ns, insertion 5.414 ns on the final database (misses); 0.575 and 4.003 ns after the tree step | skew 1.967 ns, insertion 5.838 ns (misses) | project-p10, tree-p8, eco-project10 |
| Port-register skew, core clock | 0.5 ns | 1.323 ns at ss and 0.731 ns at tt (misses, 55 of 121 port registers), 0.441 ns at ff, on partial parasitics at the 800 open nets (see open items) | 1.570 ns at ss, 0.862 ns at tt, 0.514 ns at ff (misses, 55 of 121 at ss), on the base's partial parasitics | signoff-p10, eco-signoff10 |
| Clock-pin slew, typical corner | at most 150 ps | 13 of 7,267 clock pins over, up to 341.8 ps (miss) | 22 pins over, up to 384.1 ps (miss) | signoff-p10, eco-signoff10 |
| Routing layers | signals met1 to met4, grid met4 and met5 | no net above met4; global-route overflow 3,674; router check 1,227 rule violations and 72 shorts after a route capped at ten rounds and ten more after the antenna repair; 800 nets open at unconnected antenna diodes (miss) | router check 1,179 rule violations and 62 shorts after an ECO route capped at eleven rounds; 795 nets open at the base's diodes (miss) | grt-p10, signoff-p10, eco-signoff10 |
| Antennas | none | 798 nets over the ratio (miss; the repair's 1,622 diodes were left unconnected) | 832 nets (miss; ECO repair left out, run eco-p10b) | signoff-p10, eco-signoff10 |
| DRC | clean | 887 KLayout markers, 569 of them m1.2 and 154 m2.2 spacing (miss) | 899 KLayout markers, 569 of them m1.2 and 177 m2.2 (miss) | signoff-p10, eco-signoff10 |
| LVS | clean | 5 shorts, 800 opens at antenna diodes, and 4,103 wire contacts at macro edges (miss) | 1 short, 795 opens, 3,945 wire contacts at macro edges (miss) | signoff-p10, eco-signoff10 |
| Static IR drop | within 3% per rail | worst rail 0.031% (0.551 mV), PASS, estimate | 0.031%, PASS, estimate | signoff-p10, eco-signoff10 |
| Power | - | 79.15 mW on the workload at tt, the macros' locked figures included (estimate) | 80.52 mW at tt (estimate) | signoff-p10, eco-signoff10 |
| Idle power | within 15% of full load | 0.109 of full load: 3.108 mW idle against 28.425 mW, standard cells at tt with the macros left out, PASS | 0.109, PASS | project-p10, eco-project10 |
| SRAM input slew | 0.15 ns at ss, held by the flow | 0.394 ns on the final database, 125 of 463 pins over (miss) | 0.439 ns (miss) | project-p10, eco-project10 |
| Scan shift | 40 ns, eight chains | 7 core chains of 1,021 or 1,022 flops, 1 AHB chain of 118; shift simulation on the final netlist SCAN PASS | scan order held: 7,267 scan flops, each with its base predecessor (own check FROZEN PASS) | project-p10, eco-project10 |
| Port budgets | 5.3 ns in, 6.0 ns out, AHB 11 ns of 20 ns | sign-off sdc and constrained checks PASS | sdc and constrained PASS | signoff-p10, eco-signoff10 |
| Pin edges, macro sides | tones in west, out east, AHB north | floorplan check PASS | ports, pins, pin order and outline unchanged ([frozen] PASS); macros unchanged (own check) | project-p10, eco-signoff10 |
| Outline | near 4:3 at 44% starting utilization, fixed at RTL freeze | core 2230.08 x 1672.80 um (1.333), die 2250.32 x 1701.96 um; 44.0% with the freeze netlist, 39.8% with the Booth netlist, 49.9% placed | unchanged | project-p10, eco-signoff10 |
| Cells | about 37,000, `NOTCHES` 6 to 12 | 58,639 synthesized at `NOTCHES` = 6; sign-off size check PASS | 85,405 placed instances against 84,616: 789 added, 0 removed, 764 resized, 9 moved, 1.846% of the base's instances changed | signoff-p10, eco-p10 |
| Function | testbench, coverage 90%, mutants | 12 runs PASS on RTL and on the final netlist; coverage 97.49% lines, 97.20% branches; mutants 28 of 30 and 16 of 20 | gate simulation of the final ECO netlist 24 of 24 PASS; bench, coverage and mutants run on the RTL, which the ECO does not change | signoff-p10, eco-signoff10 |
| Equivalence, RTL match, structure | pass | PASS; the RTL match proves 6,881 of 7,318 register next states (Booth multipliers) and the outputs, and 64 random runs of 20,000 cycles show no difference | the ECO's final netlist proved equal to the base's synthesized netlist, PASS | signoff-p10, eco-signoff10 |
| Four-state reset | no unknown control output | PASS, 98,596 edges | not run on the ECO netlist | project-p10 |
| Kit update | no barred cell; share of instances changed reported | 747 barred cells (746 dlygate4sd3_1 and 1 clkdlybuf4s18_1) in the base | 0 barred instances of 181,774 (own check BARRED CELLS PASS): 746 dlygate4sd3_1 and 1 clkdlybuf4s18_1 replaced | eco-p10 |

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
checks, and the hand-off views of both databases, the base's checks and
hand-off beside the ECO on `CHECK_CORES` threads; with the router caps of
the reported build the base took 111 minutes with `CORES=11
CHECK_CORES=4`, record route-rep).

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
  overflows by 3,674 with the clock nets routed first and the repair after
  global routing in (3,559 without the repair, run grt-p9), so the
  acceptance for a detailed route is not met, and the detailed route was
  capped at ten rounds before the antenna repair and ten after it (1,565
  and 2,772 violations; the sign-off's router check counts 1,227 and 72
  shorts). Of the overflow, 1,069 lies in the upper sub-band at x = 900
  to 1,200 um, between the port-0 pins of the basis and of bank b1,
  where the placer packs the notch descriptors of `reg_file`, `ingress`
  and `reconstruction` (627 nets cross x = 1,000 um there for about 500
  tracks), and 2,211 is what does not fit and is sent over the macros
  (records route-cut and route-rep). Placement regions for those
  registers stopped the global placer (GPL-0301), and seeds that held the
  three register sets apart raised the overflow four to seven times (runs
  fp-fA to fp-fC, place-sA, place-sB, place-sD); routing the
  macro-crossing nets first, other final adders, placement without timing
  drive, a density limit over the knot and the basis moved 200 um either
  way did not help either (record route-cut). Routed without a cap, the
  sixth pass's global route ended after 65 rounds at 267 shorts on met1
  and met2, where nets lie over the macros (run drt-full), so the router
  alone does not close it. The attempts on each open class are listed in
  record closure-attempts.
* The antenna repair after the detailed route ran inside a full build for
  the first time and did not work: it placed 1,622 diodes on 798 nets but
  left the nets' wires in place, and the router, which keeps a net that
  has its wires, never reached them. The sign-off finds the same 798
  antenna nets, 800 open nets and 800 nets with partial parasitics
  (signoff-p10). Commit c919b4b takes the wires off every net that gets a
  diode and routes it globally again; run on the unrepaired route of this
  pass in a session of its own it left none of the 800 nets with wires,
  ready for the router (run ant-p10), but no full build of the base has
  run it. The ECO's own antenna repair stopped with signal 11 in `RepairAntennas::setDiodeLoc` on this base, whose nets already carry the unconnected diodes (run eco-p10b), and the ECO of record ran without it.
* The clock tree misses both of its limits on the routed database
  (insertion 5.414 ns, skew 1.733 ns) and 13 clock pins miss the slew limit
  (341.8 ps). The port-register skew, 0.407 ns on the sixth pass, reads
  1.323 ns at ss and 0.731 ns at tt: the ingress's tone input registers
  are clocked through `clock_free_head_0_net`, one of 25 clock nets with an
  unconnected diode and so with partial parasitics. The tree still loses
  about 1.4 ns of insertion to the route against the tree step (4.003 ns);
  its 1.1 mm trunk is driven by one clkbuf_16, with 1.32 ns of slew at the
  root gates at ss on the sixth pass's final database. Two trunk repeaters
  took 0.26 ns of insertion and 0.41 ns of skew off at global-route
  parasitics but cost overflow and setup (run tree-tr2, not taken). A
  register behind a lower gate passes seven cells against five on a gated
  branch, so the insertion limit is missed by design even after the tree
  step (design review row T1).
* Setup at ss misses by 0.065 ns (2 endpoints, in the fit engine's solve
  multipliers) and hold at tt by 0.020 ns (7 port paths from `in_sos`); ss
  and ff hold pass. The repair after global routing sees the flow's two
  corners, ss and ff, only. The repair on the routed database (`make
  flow-eco`) skips a layout whose router report lists over 1,000 markers,
  as this one does (2,772).
* The kit-update ECO on the seventh pass (run eco-p10) misses setup at ss
  by 0.158 ns on 4 endpoints and meets hold (+0.208, +0.045, +0.043 ns);
  its port-register skew reads 1.570 ns at ss, 0.862 ns at tt and 0.514
  ns at ff on the same partial parasitics as the base's, and the routing,
  DRC, LVS, antenna, electrical and clock-tree misses are the base's
  classes. Two faults of the ECO on this base were fixed: after the barred
  cells were replaced the slack read -12.808 ns at a diode pin and
  repair_timing stopped with signal 11, mended by reading the SPEF again
  (96ee25b, run eco-dbg10), and its legalization left 12 overlaps, mended
  by a second legalization with the cells that the check names unlocked
  (ff81a02, run eco-p10a).
* The SRAM inputs reach 0.394 ns of slew on the routed database against
  the 0.15 ns that the flow holds them to, 125 of 463 pins over. A driver
  beside each input met the limit at the tree step and left 13 to 50 pins
  over at global route, but moved the overflow by up to 601 (runs sd1 to
  sd4); upsizing the buf_1 and buf_2 drivers to buf_4 left 40 pins over at
  global route and added 360 of overflow (run sram-sz); the repair after
  global routing drives some of these pins from buf_1 wire buffers (run
  grt-rep). None was taken.
* `runs/signoff.csv` is not written yet, so the sign-off's record check is
  open; it is written once a pass routes clean.
* Release 1.0 is not made: the base is not signed off, and the sign-off's
  release bars allow nothing open. `make signoff` has run from clean
  checkouts with the caps above on the command line: at commit d26794e
  with `CORES=11 CHECK_CORES=4` in 111 minutes, where the ECO stopped and
  the command ended with exit status 2 (the build reported here), at
  b55eac8 with `CORES=6` in 219 minutes (the sixth pass), at 0004ee0 in
  204 minutes and at 057ab33 in 155 minutes. The last three ran end to
  end and ended with exit status 1, as the target does while a check
  misses.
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
* The hand-off views of the base were built inside the reported build
  (run handoff-p10) and those of the ECO by `make handoff-eco` after it
  (run eco-handoff10), on databases that are not signed off.
