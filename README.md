# Fluting-INC

Fluting-INC is the impulse and narrowband-RFI canceller of a single-port
G.fast distribution-point receiver. It sits between the upstream FFT and the
decoder, takes two tones per cycle, fits and subtracts the leakage of up to
`NOTCHES` narrowband interferers from each symbol, flags symbols hit by
impulse noise, and logs each flag with its DTU index for retransmission. It
is one flat sky130hd block with nine SRAM macros, clocked at 75 MHz, with a
32-bit AHB-Lite slave at 50 MHz for its tables and thresholds.

![Routed layout](doc/layout_routed.png)

The routed layout of the third full sign-off pass (run signoff-pass3): six
512x32 buffer banks along the long edges, the tone map, the basis table and
the erasure map in a row 55 um below the middle of the central band, and the
standard cells in the two sub-bands and the gaps beside the basis. Wires
that the router left over the basis and the middle banks show where the
layout does not route yet.

The design is **not signed off**. The third pass kept the netlist and
placement of the second and rebuilt the ungated branch of the clock tree,
whose two heads had driven 35 lower gates across the die. Hold at ss went
from -2.612 to -0.337 ns and port-register skew from 2.515 to 0.740 ns. Its
global route still overflowed by 7,095, and its detailed route, which fell
by only 5% a round after the fifth, was capped at eight rounds on the
command line (4,350 violations left), so the repair on the routed database
did not run. The sign-off verdict is SIGNOFF FAIL, and each miss stands in
`signoff/pending` and at the end of this page. Idle power, the hold-buffer
share, scan, equivalence and the function checks pass on the routed
database.

**RTL freeze:** commit 4d0947e, with the outline of section 10.1 of the
specification: a core of 2,230.08 x 1,672.80 um in a die of 2,250.32 x
1,701.96 um, at 44.0% utilization outside the macros with the freeze
netlist. The flow settings hold that outline. One RTL change followed the
freeze, with the idle-power report of the first pass as its reason: the
clock gates below the ungated branch (commit e02bf08), with bench, gate
simulation, coverage, mutants and the four-state run passing on it.

## Targets and results

Each measured figure names the run and commit that produced it. Runs are
recorded in [runs/](runs/README.rst). signoff-pass3 is the third full pass
(record signoff-pass3): the tree step of commit b104128 (`make flow-cts`,
8 threads) on the placement of the second pass, then the route, the final
stage and GDS at commit e903b40 (11 to 14 threads), with the detailed route
capped at eight rounds and without antenna repair on the command line, then
`signoff run` and the project's scripts of `make signoff-checks`, started
side by side, at commit e95baa3. Its timing is from extracted parasitics
with 5% derates. Figures that involve the SRAM macros rest on their
typical-only views, so they are estimates, and SRAM pin timing is
extrapolated past the views' 40 ps range.

| Target | Specification | Measured | Run (commit) |
|--------|---------------|----------|--------------|
| Throughput | 2 tones per cycle | 2.000 tones per cycle | signoff-pass3 (e95baa3) |
| Latency, last tone in to first tone out with flag | at most 52 cycles | 38 cycles at 6 slots, 50 at 12 | signoff-pass3 (e95baa3), bench-n12 (66fc2ce) |
| Core clock, ss 1.60 V 100 C | 13.333 ns | setup -1.161 ns on 49 of 17,145 endpoints, TNS -14.4 ns (miss); tt +2.927 ns, ff +3.899 ns | signoff-pass3 (e903b40) |
| Hold, every corner | met, buffers under 8% of cell area (aim 3%) | ss -0.337 ns (110 endpoints), tt -0.236 ns (150), ff -0.149 ns (149) (miss); hold buffers 0.54% of cell area (357 cells) | signoff-pass3 (e903b40) |
| Shift mode, 40 ns | met | setup +14.162 ns at ss, +16.261 ns at tt, +17.233 ns at ff; hold as in func (miss) | signoff-pass3 (e903b40) |
| AHB clock | 20 ns, asynchronous | crossings PASS | signoff-pass3 (e903b40) |
| Core clock tree, slow corner with derates | skew 0.6 ns, insertion 3.5 ns | skew 1.352 ns, insertion 4.839 ns on the final database (misses); 0.575 and 4.003 ns after the tree step | signoff-pass3, tree-p5 (b104128) |
| Port-register skew, core clock | 0.5 ns | 0.740 ns at ss (miss), 0.408 ns at tt, 0.243 ns at ff | signoff-pass3 (e903b40) |
| Clock-pin slew, typical corner | at most 150 ps | 16 of 7,267 clock pins over, up to 243.1 ps (miss) | signoff-pass3 (e903b40) |
| Routing layers | signals met1 to met4, grid met4 and met5 | no net above met4; global-route overflow 7,095 with the tree; router check 4,419 rule violations and 339 shorts after a route capped at eight rounds (miss) | grt-p5cts, signoff-pass3 (e903b40) |
| Antennas | none | 900 nets over the ratio (miss; repair skipped with the cap) | signoff-pass3 (e903b40) |
| DRC | clean | 4,689 KLayout markers, 2,820 of them m1.2 and 1,329 m2.2 spacing (miss) | signoff-pass3 (e903b40) |
| LVS | clean | 29 shorts, and 25,835 wire contacts at macro edges (miss) | signoff-pass3 (e903b40) |
| Static IR drop | within 3% per rail | worst rail 0.031% (0.552 mV), PASS, estimate | signoff-pass3 (e903b40) |
| Power | - | 78.68 mW on the workload at tt, 50.25 mW of it the macros' locked figures (estimate) | signoff-pass3 (e903b40) |
| Idle power | within 15% of full load | 0.115 of full load: 3.205 mW idle against 27.968 mW, standard cells at tt with the macros left out, PASS | project-p5 (e95baa3) |
| SRAM input slew | 0.15 ns at ss, held by the flow | 0.580 ns on the final database, 114 of 463 pins over (miss) | project-p5 (e95baa3) |
| Scan shift | 40 ns, eight chains | 7 core chains of 1,021 or 1,022 flops, 1 AHB chain of 118; shift simulation on the final netlist SCAN PASS | project-p5 (e95baa3) |
| Port budgets | 5.3 ns in, 6.0 ns out, AHB 11 ns of 20 ns | sign-off sdc and constrained checks PASS | signoff-pass3 (e903b40) |
| Pin edges, macro sides | tones in west, out east, AHB north | floorplan check PASS | project-p5 (e95baa3) |
| Outline | near 4:3 at 44% starting utilization, fixed at RTL freeze | core 2230.08 x 1672.80 um (1.333), die 2250.32 x 1701.96 um; 44.0% with the freeze netlist, 39.8% with the Booth netlist | signoff-pass3 (e903b40) |
| Cells | about 37,000, `NOTCHES` 6 to 12 | 58,639 at `NOTCHES` = 6; sign-off size check PASS | signoff-pass3 (e95baa3) |
| Function | testbench, coverage 90%, mutants | 12 runs PASS on RTL and on the final netlist; coverage 97.49% lines, 97.20% branches; mutants 28 of 30 and 16 of 20 | signoff-pass3 (e95baa3) |
| Equivalence, RTL match, structure | pass | PASS; the RTL match proves 6,878 of 7,318 register next states (Booth multipliers) and the outputs, and 64 random runs of 20,000 cycles show no difference | signoff-pass3 (e95baa3) |
| Four-state reset | no unknown control output | PASS, 98,596 edges | project-p5 (e95baa3) |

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
and the touched nets routed again on the base database), `make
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

* Routing does not close. The second pass (record route-pass3) cut the
  netlist from 97,087 to 58,639 cells with Booth multipliers and the kit's
  adder cells, blocked the bank channels again, turned the basis to MX and
  lowered the row of tables by 55 um. The global-route overflow at the
  realistic adjustments fell from 45,296 (first pass) to 7,095 with the tree
  in place and 3,821 without it (grt-p4), but not to zero, so the acceptance
  for a detailed route is not met. 5,146 of the 7,095 lie in tiles over the
  macros, from nets that cross the band over the basis and the middle banks
  (record signoff-pass3). Moving the basis beside the erasure map made it
  worse (10,823, grt-fp70). Uncapped, the detailed router of the third pass
  fell by only 5 to 18% a round after its fifth (4,124 after round 8) and
  was stopped; the pass used a route capped at eight rounds. Its antenna
  repair was skipped with the cap (900 nets).
* The repair on the routed database did not run in the pass (4,350 router
  markers, over its limit of 1,000). Run afterwards with the limit raised,
  its detailed router first stopped on wires that the repair's own
  extraction had rewritten (DRT-1010, run eco-p5; extraction moved to a
  session of its own in 615b88c), then on a pin without an access point
  (DRT-1231, run eco-p5b). Setup misses by 1.161 ns at ss on 49 endpoints,
  hold by 0.337 ns at ss, 0.236 ns at tt and 0.149 ns at ff, with 1,714
  slew misses at ss.
* The clock tree misses on the final database: insertion 4.839 ns and skew
  1.352 ns (4.003 and 0.575 ns after the tree step), port-register skew
  0.740 ns at ss and 16 clock pins over 150 ps. The heads of the ungated
  branch, rebuilt in this pass (design review rows T1 to T3), routed at
  0.60 pF against 0.32 pF estimated, and the balance runs on placement
  estimates. A register behind a lower gate passes seven cells against five
  on a gated branch, so the insertion limit is missed by design (row T1).
* The SRAM inputs reach 0.580 ns of slew on the routed database against
  the 0.15 ns that the flow holds them to.
* `runs/signoff.csv` is not written yet, so the sign-off's record check is
  open; it is written once a pass routes clean.
* The cell count, 58,639 at 6 slots, is 1.6 times the 37,000 estimate. The
  specification's section 12.2 compares each unit with its estimate and
  gives the causes.
* Two mutants of 30 and four control mutants of 20 survive (run
  mutants-tb2), above the limits of 85% and 70%. The two take away the
  resets of the fit engine's `mul2_valid` and `sel_valid`, which clear from
  their inputs in any reset; the four lie in the reconstruction descriptor
  queue's second entry, which no input fills (specification, section 5.2).
* The runs from synth-bfa to drt-p3 used an outline that the flow computed
  from the new netlist's smaller area, 2.5% under the frozen one; the flow
  settings and the floorplan check now hold the frozen outline.
* The hand-off views were built on the routed database of signoff-pass2
  (run handoff-p4), which is not signed off. The kit-update ECO has run on
  the placed database after the tree (doc/kit_update.rst) and, as a trial,
  on the final database of signoff-pass2 (run eco-p4t), where it replaced
  all 329 barred cells and was stopped in its detailed route. It has not run
  on a base whose route ran to its end, and the ECO's sign-off
  (`make eco-signoff`) has not run. `make signoff` now builds the ECO and
  both hand-offs after the base, but has not been run end to end.
* The ECO's own check of macro placement and scan order
  (`make eco-check-frozen`) has run only on the final database of
  signoff-pass2 against itself (pass) and against two broken copies (fail).
* The hold buffers are dlygate4sd3_1 cells (357 in signoff-pass3), which the
  kit update bars; the ECO stage replaces them.
