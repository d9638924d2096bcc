# Fluting-INC

Fluting-INC is the impulse and narrowband-RFI canceller of a single-port
G.fast distribution-point receiver. It sits between the upstream FFT and the
decoder, takes two tones per cycle, fits and subtracts the leakage of up to
`NOTCHES` narrowband interferers from each symbol, flags symbols hit by
impulse noise, and logs each flag with its DTU index for retransmission. It
is one flat sky130hd block with nine SRAM macros, clocked at 75 MHz, with a
32-bit AHB-Lite slave at 50 MHz for its tables and thresholds.

![Routed layout](doc/layout_routed.png)

The routed layout of the eleventh sign-off pass (run release-p14): six 512x32
buffer banks along the long edges, the tone map, the basis table and the
erasure map in a row 55 um below the middle of the central band, and the
standard cells in the two sub-bands and the gaps beside the basis. The
wires over bank b1 and the basis are the nets that the global route could
not fit into the upper sub-band and sent over the macros.

The design is **not signed off**, and release 1.0 is not made: the
sign-off's release bars allow nothing open. What stands is the build of
commit 5ff1ffc from a clean checkout on an empty build folder by `make
signoff` (below), which built the base, ran the sign-off, the project's
scripts and the hand-off views on it, and ran the kit-update ECO on its
final database with the ECO's own sign-off, checks and hand-off views
(record route-p14); the kit-update ECO was run again on that final database,
its route of the touched nets at commit c985197 and the checks and repairs
of its routes at commit 7362385, with the detour check that now reads every
routed net after each route (record eco-detour). The base repeats the ninth and tenth passes up to its
global route to the last digit (overflow 4,077) and parts from them in the
detailed route: no net is open, hold is met at ss, tt and ff in both
modes, the port-register skew is met at every corner (0.353 ns at ss), and
setup at ss misses by 0.383 ns on 10 endpoints; within the ten router
rounds before the antenna repair and ten after it, the router check ends
at 1,618 violations and 113 shorts, DRC at 1,368 markers and the antennas
at 66 nets. The sign-off verdict of the base is SIGNOFF OPEN (not signed
off; run signoff-p14, 21 checks passed, and signoff-p14b with this pass's
pending rows), each miss on its row in
`signoff/pending` and at the end of this page. Idle power, the
hold-buffer share, scan, equivalence and the function checks pass on the
routed database. The kit-update ECO on this base leaves no barred cell
(1,046 before), changes 2.960% of the base's cells, meets hold at every
corner and leaves 10 antenna nets; its hold buffers take 3.71% of cell
area, over the 3% aim and under the 8% limit. It misses setup at ss by
0.414 ns on 8 endpoints and the port-register skew at ss by 18 ps, and no
net that its routes touched is left far longer than its pins need, clock
nets among them. Its sign-off is SIGNOFF OPEN, 22 checks passed (run
eco-signoff16, and eco-signoff16b with the pending rows that state its
figures).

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
commit 5ff1ffc and

    make signoff CORES=11 CHECK_CORES=4 DETAILED_ROUTE_END_ITERATION=9 ECO_ROUTE_ROUNDS=10

which caps the base's detailed route at ten rounds before its antenna
repair and ten after it, and the ECO's likewise (record route-p14).
Without that command line the detailed route runs to the router's own
end; on the sixth pass's global route that took 2 h 36 min at 8 threads
and left 267 shorts (run drt-full). The base column is the eleventh pass
(runs cts-p14 to signoff-p14 and project-p14). The ECO column is the
kit-update ECO run again on that build's final database, in the same build
folder: `eco/eco.tcl` of `make eco-flow ECO_THREADS=11 ECO_ROUTE_ROUNDS=10`
at commit c985197 (run eco-p15), then, on its routed database, `make
eco-route-repair` (the base's own detours listed, the detour check, the
antenna repair and the detour check again), `make eco-final`, `make
eco-signoff`, `make eco-checks` and `make handoff-eco` at commit
7362385 on 7 threads (the hand-off on 6), with its setup margin of 0.2 ns (runs
eco-p16, eco-signoff16, eco-project16, eco-handoff16; record
eco-detour). Timing
is from extracted parasitics with 5% derates. Figures that involve the SRAM
macros rest on their typical-only views, so they are estimates, and SRAM
pin timing is extrapolated past the views' 40 ps range.

| Target | Specification | Base, eleventh pass | Kit-update ECO | Runs |
|--------|---------------|---------------------|----------------|------|
| Throughput | 2 tones per cycle | 2.000 tones per cycle | not measured on the ECO netlist; its gate simulation passes the 12 runs with the bench's checks | signoff-p14, eco-signoff16 |
| Latency, last tone in to first tone out with flag | at most 52 cycles | 38 cycles at 6 slots (50 at 12, run bench-n12) | as for throughput | signoff-p14 |
| Core clock, ss 1.60 V 100 C | 13.333 ns | setup -0.383 ns on 10 of 17,145 endpoints, TNS -1.237 ns (miss); tt +3.527 ns, ff +4.271 ns | setup -0.414 ns on 8 endpoints, TNS -1.213 ns (miss); tt +3.426 ns, ff +4.192 ns | signoff-p14, eco-signoff16 |
| Hold, every corner | met, buffers under 8% of cell area (aim 3%) | ss +0.292 ns, tt +0.103 ns, ff +0.084 ns, PASS; hold buffers 1.52% of cell area (1,046 cells, 1,045 of them dlygate4sd3_1), PASS | ss +0.196 ns, tt +0.044 ns, ff +0.039 ns, PASS; hold buffers 3.71% of cell area (2,094 cells, 2,090 of them the dlymetal6s6s_1 pairs that replace the base's dlygate4sd3_1), WARN over the 3% aim | signoff-p14, project-p14, eco-signoff16, eco-project16 |
| Shift mode, 40 ns | met | setup +15.195 ns at ss, +16.861 ns at tt, +17.604 ns at ff; hold as in func, PASS | setup +15.051 ns at ss, +16.759 ns at tt, +17.526 ns at ff; hold as in func, PASS | signoff-p14, eco-signoff16 |
| AHB clock | 20 ns, asynchronous | crossings PASS; port skew 0.037 ns at ss | crossings PASS; port skew 0.041 ns at ss | signoff-p14, eco-signoff16 |
| Core clock tree, slow corner with derates | skew 0.6 ns, insertion 3.5 ns | skew 1.436 ns, insertion 5.223 ns on the final database (misses); 0.575 and 4.003 ns after the tree step | skew 1.572 ns, insertion 5.610 ns (misses) | project-p14, tree-p8, eco-project16 |
| Port-register skew, core clock | 0.5 ns | 0.353 ns at ss, 0.201 ns at tt, 0.123 ns at ff, PASS | 0.518 ns at ss (miss, 9 of 121 port registers), 0.295 ns at tt, 0.176 ns at ff | signoff-p14, eco-signoff16 |
| Clock-pin slew, typical corner | at most 150 ps | 13 of 7,267 clock pins over, up to 348.4 ps (miss) | 22 pins over, up to 396.3 ps (miss) | signoff-p14, eco-signoff16 |
| Routing layers | signals met1 to met4, grid met4 and met5 | no net above met4; global-route overflow 4,077; router check 1,618 rule violations and 113 shorts after a route capped at ten rounds and ten more after the antenna repair; no open net (miss) | router check 1,391 rule violations and 98 shorts after an ECO route capped at ten rounds, ten more after its antenna repair and ten for each detour route; no open net (miss) | grt-p14, signoff-p14, eco-signoff16 |
| Antennas | none | 66 nets over the ratio (miss), after 1,660 diodes on 834 nets | 10 nets (miss), after 206 diodes on 96 nets | signoff-p14, eco-p16, eco-signoff16 |
| DRC | clean | 1,368 KLayout markers, 851 of them m1.2 and 313 m2.2 spacing (miss) | 1,245 KLayout markers, 609 of them m1.2 and 464 m2.2 (miss) | signoff-p14, eco-signoff16 |
| LVS | clean | 11 shorts and 7,473 wire contacts at macro edges, no open (miss) | 6 shorts, 6,655 wire contacts at macro edges, no open (miss) | signoff-p14, eco-signoff16 |
| Static IR drop | within 3% per rail | worst rail 0.031% (0.551 mV), PASS, estimate | 0.031%, PASS, estimate | signoff-p14, eco-signoff16 |
| Power | - | 78.95 mW on the workload at tt, the macros' locked figures included (estimate) | 80.14 mW at tt (estimate) | signoff-p14, eco-signoff16 |
| Idle power | within 15% of full load | 0.106 of full load: 3.001 mW idle against 28.215 mW, standard cells at tt with the macros left out, PASS | 0.107 of full load (3.130 mW against 29.368 mW), PASS | project-p14, eco-project16 |
| SRAM input slew | 0.15 ns at ss, held by the flow | 0.398 ns on the final database, 121 of 463 pins over (miss) | 0.425 ns, 140 pins over (miss) | project-p14, eco-project16 |
| Scan shift | 40 ns, eight chains | 7 core chains of 1,021 or 1,022 flops, 1 AHB chain of 118; shift simulation on the final netlist SCAN PASS | scan order held: 7,267 scan flops, each with its base predecessor (own check FROZEN PASS); shift simulation on the ECO netlist SCAN PASS | project-p14, eco-project16 |
| Port budgets | 5.3 ns in, 6.0 ns out, AHB 11 ns of 20 ns | sign-off sdc and constrained checks PASS | sdc and constrained PASS | signoff-p14, eco-signoff16 |
| Pin edges, macro sides | tones in west, out east, AHB north | floorplan check PASS | ports, pins, pin order and outline unchanged ([frozen] PASS); macros unchanged (own check) | project-p14, eco-signoff16 |
| Outline | near 4:3 at 44% starting utilization, fixed at RTL freeze | core 2230.08 x 1672.80 um (1.333), die 2250.32 x 1701.96 um; 44.0% with the freeze netlist, 39.8% with the Booth netlist, 49.9% placed | unchanged | project-p14, eco-signoff16 |
| Cells | about 37,000, `NOTCHES` 6 to 12 | 58,639 synthesized at `NOTCHES` = 6; sign-off size check PASS | 86,221 cells against the base's 84,958: 1,263 added (206 antenna diodes among them), 0 removed, 1,179 resized, 73 moved, 2.960% of the base's cells changed | signoff-p14, eco-p16 |
| Function | testbench, coverage 90%, mutants | 12 runs PASS on RTL and on the final netlist; coverage 97.49% lines, 97.20% branches; mutants 28 of 30 and 16 of 20 | gate simulation of the final ECO netlist 24 of 24 PASS; bench, coverage and mutants run on the RTL, which the ECO does not change | signoff-p14, eco-signoff16 |
| Equivalence, RTL match, structure | pass | PASS; the RTL match proves 6,881 of 7,318 register next states (Booth multipliers) and the outputs, and 64 random runs of 20,000 cycles show no difference | the ECO's final netlist proved equal to the base's synthesized netlist, PASS | signoff-p14, eco-signoff16 |
| Four-state reset | no unknown control output | PASS, 98,596 edges, on the RTL | the RTL, which the ECO does not change; not run on a netlist | project-p14 |
| Kit update | no barred cell; share of instances changed reported | 1,046 barred cells (1,045 dlygate4sd3_1 and 1 clkdlybuf4s18_1) in the base | 0 barred instances of 181,704 (own check BARRED CELLS PASS): 1,045 dlygate4sd3_1 and 1 clkdlybuf4s18_1 replaced | eco-p16 |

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
the reported build and `CORES=11 CHECK_CORES=4` the base's stages took
123 minutes and the whole target 212, record route-p14).

For the kit update: `make kit-update` (the derived kit in build/kit-update,
with its own check), `make eco-flow` (barred cells replaced, timing repaired
and the touched nets routed again on the base database, then the antenna
repair of the routed ECO database in a session of its own, and after each
of the two routes a detour check in a session of its own that routes again,
inside its pins' box, any net that the ECO's routes left far longer than
its pins need, clock nets included, with a second session in a wider box
for a net left so, and stops the ECO if one is left there; `make
eco-route` and `make eco-route-repair` run the two halves,
`make eco-check-detour-bad` the check on a clock net routed round a
column;
`ECO_REPAIR_ANTENNAS=0` leaves the repair out, `ECO_ROUTE_ROUNDS` caps the
router), `make
eco-check-banned`, `make eco-check-frozen` (macro placement and each scan
flop's predecessor against the base), `make eco-changes`, `make eco-checks`
(the project's scripts on the final ECO database, with a pattern shifted through every scan chain of its netlist), `make eco-final` (fill and GDS of the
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
  overflows by 4,077 with the clock nets routed first and the repair after
  global routing in (3,674 on the seventh pass, whose tree step put in 498
  fewer hold buffers; run grt-p14, which repeats grt-p11 to grt-p13), so
  the acceptance for a detailed route is not met, and the detailed route
  was capped at ten rounds before the antenna repair and ten after it
  (2,018 and 3,641 violations; the sign-off's router check counts 1,618
  and 113 shorts, 1,086 of them against the basis and bank b1). Detailed
  routes of the same global route differ by up to a fourth in these
  counts (DRC 1,075 to 1,386 markers, shorts 113 to 144; runs signoff-p11
  to signoff-p14, record route-p14). The overflow lies in the upper sub-band
  at x = 900 to 1,200 um, between the port-0 pins of the basis and of
  bank b1, where the placer packs the notch descriptors of `reg_file`,
  `ingress` and `reconstruction` (627 nets cross x = 1,000 um there for
  about 500 tracks on the seventh pass's database), and over the macros,
  where what does not fit is sent (records route-cut and route-rep).
  Placement regions for those registers stopped the global placer
  (GPL-0301), and seeds that held the three register sets apart raised
  the overflow four to seven times (runs fp-fA to fp-fC, place-sA,
  place-sB, place-sD); routing the macro-crossing nets first, other final
  adders, placement without timing drive, a density limit over the knot
  and the basis moved 200 um either way did not help either (record
  route-cut). Routed without a cap, the sixth pass's global route ended
  after 65 rounds at 267 shorts on met1 and met2, where nets lie over the
  macros (run drt-full), so the router alone does not close it. DRC (1,368
  markers) and the LVS shorts (11) and macro-edge contacts (7,473) come
  from the same route. The attempts on each open class are listed in
  record closure-attempts.
* The antenna repair routes the nets that get diodes again: 1,660 diodes
  on 834 nets, no open net, and 66 antenna nets left (56 on the eighth
  pass, 798 on the seventh). Each of those nets was routed again in the
  ten rounds that followed, through a layout that was already full, which
  took the router's count from 2,018 to 3,641 (record route-p14).
* Setup at ss misses by 0.383 ns on 10 fit-engine endpoints, from
  `u_fit_engine.acc3_tones[4]`. The flow's final report, which reads one
  SPEF, gave -0.084 ns on the same database (final-p14). The repair after
  global routing left -0.220 ns, and the repair on the routed database
  (`make flow-eco`) skips a layout whose router report lists over 1,000
  markers, as this one does (3,641). Slew is missed on 1,013 pins at ss,
  21 at tt and 6 at ff, capacitance on 14, 9 and 4, for the same reason.
  Forced past that limit on the tenth pass's route, the repair now
  legalizes with the ECO's retry (17f55ff); it mended 314 slew and 19
  capacitance misses and met setup on the flow's parasitics, but the new
  routes of its 843 touched nets left -0.615 ns at ss and -0.027 ns of
  hold at ff by the flow's extraction, where the route before it read
  +0.001 and -0.039 ns (trial beco3, record route-p13). The limit stays.
* Hold is met at every corner with the flow's margin at 0.15 ns (ss
  +0.292, tt +0.103, ff +0.084 ns), at a hold-buffer share of 1.52% of
  cell area. The flow's repair still sees only ss and ff; the margin
  covers tt.
* The clock tree misses both of its limits on the routed database
  (insertion 5.223 ns, skew 1.436 ns) and 13 clock pins miss the slew limit
  (348.4 ps at the basis port-1 read registers). The port-register skew is
  met (0.353 ns at ss). The tree loses about 1.2 ns of insertion to the
  route against the tree step (4.003 ns); its 1.1 mm trunk is driven by
  one clkbuf_16, and the front head drives 414 fF at ss. Two trunk
  repeaters took 0.26 ns of insertion and 0.41 ns of skew off at
  global-route parasitics but cost overflow and setup (run tree-tr2, not
  taken). A register behind a lower gate passes seven cells against five
  on a gated branch, so the insertion limit is missed by design even
  after the tree step (design review row T1).
* The kit-update ECO (run eco-p16) misses setup at ss by 0.414 ns on 8
  endpoints (TNS -1.213 ns), in the fit engine's solve multiplier: its
  repair ended at +0.188 ns, and legalization and the new routes of the
  3,747 nets that it touched take it to -4.035 ns, and to -0.393 ns once
  the detour check has routed again the 37 nets that the route left far
  longer than their pins need, the output of
  `g_tone_square[3].part_high[15]` among them at 2,179.7 um of wire for
  a spanning tree of 106.6 um; after the antenna repair's route and the
  detour route of one more net it reads -0.409 ns (record eco-detour). A
  second repair round stopped each time: in the ECO's
  session with RSZ-0074 (run eco-p11b), and in a session of its own with
  signal 11 in the global router's callbacks or with RSZ-0074 on a net of
  the first round (runs eco-s2 to eco-s5), and again with RSZ-0074 on the
  same net after its wires were taken off and the incremental route ended
  and started again (run eround, record route-p13); with margins of 0.2
  and 0.3 ns on the seventh pass's base the ECO ended at -0.010 and
  -0.214 ns (runs eco-m2, eco-m3). Its port-register skew is 0.518 ns at
  ss. It meets hold at every corner (+0.196, +0.044 and +0.039 ns), with
  hold buffers at 3.71% of cell area (run eco-project16): over the 3% aim
  that the specification's section 12.3 sets for the ECO, under the 8%
  limit. Its antenna repair runs in a session of its own, where the
  router loads the design after the repair (the ECO's own session had
  stopped with DRT-1231 on renamed diodes, run eco-p11c), and left 10
  antenna nets of 96 that got diodes (run eco-signoff16). Its routing,
  DRC, LVS, slew and clock-tree misses are the base's classes.
* The ECO's detour check judges every routed net by its length against
  its pins' spanning tree, clock nets among them, but keeps the base's own
  detours where the ECO left their wires (32 on the base of record, the
  longest 2,183.1 um for a tree of 712.7 um), and a net under its bound is
  left as routed: the clock net of the basis port-1 read registers keeps
  the base's 1,244.4 um, where a route inside its pins' box gave 697.1 um
  and 147.0 ps of clock-pin slew against 396.3 ps (run eco-bad16, record
  eco-detour). Its box guides cover the parts of macros inside a pins'
  box, and 204 of the ECO's router violations lie on the 38 nets that it
  routed again (run eco-signoff16). Its wider second session has not run,
  since no detour was left after a first box route. On a base built here
  as the ninth pass's at 8 threads (run base-n16), which differs from that
  pass's and does not send the clock net on a detour, the ECO's antenna
  session stopped with DPL-0033 until 043699b legalized its diodes again;
  with the check before and after its mend the ECO's sign-off reads setup
  at ss of -0.501 and -0.325 ns, port-register skew 0.481 and 0.515 ns,
  clock-pin slew 426.9 and 430.9 ps, and 1,012 and 1,697 DRC markers (runs
  eco-signoff16c, eco-signoff16n; kit-update notes, section 6.15).
* The SRAM inputs reach 0.398 ns of slew on the routed database against
  the 0.15 ns that the flow holds them to, 121 of 463 pins over (run
  project-p14). A driver beside each input met the limit at the tree step
  and left 13 to 50 pins over at global route, but moved the overflow by
  up to 601 (runs sd1 to sd4); upsizing the buf_1 and buf_2 drivers to
  buf_4 left 40 pins over at global route and added 360 of overflow (run
  sram-sz); the repair after global routing drives some of these pins
  from buf_1 wire buffers (run grt-rep). None was taken.
* `runs/signoff.csv` is not written yet, so the sign-off's record check is
  open; it is written once a pass routes clean.
* Release 1.0 is not made: the base is not signed off, and the sign-off's
  release bars allow nothing open. `make signoff` has run from clean
  checkouts with the caps above on the command line: at commit 5ff1ffc
  with `CORES=11 CHECK_CORES=4` in 212 minutes, base and ECO end to end
  (the base reported here, whose ECO was run again at c985197; exit
  status 2, since the project's tree and
  SRAM-pin checks miss); at 0d8184e in 321 minutes beside other runs and
  at 9f041f9 in 195 minutes, both end to end (exit status 2); at 5031d59, whose base stages took 78 minutes and
  whose ECO was stopped in its first minutes (exit status 2); at d26794e in 111 minutes, where the ECO stopped (exit status 2); at
  b55eac8 with `CORES=6` in 219 minutes, at 0004ee0 in 204 minutes and at
  057ab33 in 155 minutes. The last three ran end to end and ended with
  exit status 1, as the target does while a check misses.
* The cell count, 58,639 at 6 slots, is 1.6 times the 37,000 estimate. The
  specification's section 12.2 compares each unit with its estimate and
  gives the causes.
* Two mutants of 30 and four control mutants of 20 survive (run
  mutants-tb2; the limits of 85% and 70% are met). The two take away the
  resets of the fit engine's `mul2_valid` and `sel_valid`, which clear from
  their inputs in any reset; the four lie in the reconstruction descriptor
  queue's second entry, which no input fills (specification, section 5.2).
* The four-state run is an RTL simulation, which the ECO does not change;
  no four-state run was made on either netlist.
* The runs from synth-bfa to drt-p3 used an outline that the flow computed
  from the new netlist's smaller area, 2.5% under the frozen one; the flow
  settings and the floorplan check now hold the frozen outline.
* The hand-off views of the base were built inside the reported build
  and those of the ECO by `make handoff-eco` in the same build folder
  after the ECO was run again (runs handoff-p14, eco-handoff15), on
  databases that are not signed off.
