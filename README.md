# Fluting-INC

Fluting-INC is the impulse and narrowband-RFI canceller of a single-port
G.fast distribution-point receiver. It sits between the upstream FFT and the
decoder, takes two tones per cycle, fits and subtracts the leakage of up to
`NOTCHES` narrowband interferers from each symbol, flags symbols hit by
impulse noise, and logs each flag with its DTU index for retransmission. It
is one flat sky130hd block with nine SRAM macros, clocked at 75 MHz, with a
32-bit AHB-Lite slave at 50 MHz for its tables and thresholds.

![Routed layout](doc/layout_routed.png)

The routed layout of the first full sign-off pass (run signoff-pass1): six
512x32 buffer banks along the long edges, the tone map and erasure map at
the ends of the central band and the basis table in its middle, with the
standard cells in the band, the sub-bands and the channels between the
banks. Wires that global routing sent over the basis and over the middle
north bank show where the design does not route yet.

The design is **not signed off**. `make signoff` has run once in full on
the routed design, with the verdict SIGNOFF FAIL: the detailed route is
unfinished (35,197 router violations, 47,141 DRC markers), setup misses by
3.37 ns at the slow corner, and the clock tree misses its insertion and
skew limits. Every miss stands in `signoff/pending` with its figure and is
listed at the end of this page.

**RTL freeze:** commit 4d0947e. Its RTL is that of d7085c6, and its synthesis
gives the outline in section 10.1 of the specification: a core of
2,230.08 x 1,672.80 um in a die of 2,250.32 x 1,701.96 um, at 44.0%
utilization outside the macros. A later RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

Each measured figure names the run and commit that produced it. Runs are
recorded in [runs/](runs/README.rst); signoff-pass1 is the full
`make signoff` of record signoff-pass1 (its flow stages at 0f9c82e, the
repair stage and sign-off at eaa5dac, which changed only the repair stage).
Its timing is from extracted parasitics with 5% derates. Figures that
involve the SRAM macros rest on their typical-only views, so they are
estimates.

| Target | Specification | Measured | Run (commit) |
|--------|---------------|----------|--------------|
| Throughput | 2 tones per cycle | 2.000 tones per cycle | signoff-pass1 (eaa5dac) |
| Latency, last tone in to first tone out with flag | at most 52 cycles | 38 cycles at 6 slots, 50 at 12 | signoff-pass1 (eaa5dac), bench-n12 (66fc2ce) |
| Core clock, ss 1.60 V 100 C | 13.333 ns | setup -3.368 ns on 115 of 17,366 endpoints, TNS -140.8 ns (miss); tt +2.945 ns, ff +3.844 ns | signoff-pass1 (eaa5dac) |
| Hold, every corner | met, buffers under 8% of cell area (aim 3%) | ff -0.049 ns on 4 endpoints (TNS -0.085 ns), tt -0.011 ns on 2 (TNS -0.014 ns), ss +0.054 ns (miss); hold buffers 0.58% of cell area (432 cells) | signoff-pass1 (eaa5dac) |
| Shift mode, 40 ns | met | setup +14.206 ns at ss; hold as in func (ff -0.049 ns, tt -0.011 ns) | signoff-pass1 (eaa5dac) |
| AHB clock | 20 ns, asynchronous | crossings PASS: 121 crossings, each with its scheme; AHB port-register skew 0.012 ns | signoff-pass1 (eaa5dac) |
| Core clock tree, slow corner with derates | skew 0.6 ns, insertion 3.5 ns | skew 1.163 ns, insertion 4.973 ns (misses); 0.609 and 4.375 ns after the tree step | signoff-pass1, cts-ch (0f9c82e) |
| Port-register skew, core clock | 0.5 ns | 0.771 ns at ss (miss), 0.403 ns at tt | signoff-pass1 (eaa5dac) |
| Clock-pin slew, typical corner | at most 150 ps | 43 of 7,248 clock pins over, up to 192.1 ps (miss) | signoff-pass1 (eaa5dac) |
| Routing layers | signals met1 to met4, grid met4 and met5 | no net above met4; global route overflow 45,296; the router's check finds 35,197 violations and 53,416 shorts (miss) | grt-ch (0f9c82e), signoff-pass1 (eaa5dac) |
| Antennas | none | 1,154 nets over the ratio (miss; repair skipped on this pass) | signoff-pass1 (eaa5dac) |
| DRC | clean | 47,141 KLayout markers (miss) | signoff-pass1 (eaa5dac) |
| LVS | clean | 0 opens; 3,780 shorts and 75,019 wire contacts at macro edges (miss) | signoff-pass1 (eaa5dac) |
| Static IR drop | within 3% per rail | vccd1 0.046% (0.822 mV), vssd1 0.034% (0.617 mV), estimate | signoff-pass1 (eaa5dac) |
| Power | - | 95.87 mW on the workload at tt, 62.07 mW of it the macros' locked figures (estimate) | signoff-pass1 (eaa5dac) |
| Idle power | within 15% of full load | 0.223 of full load: 7.306 mW idle against 32.797 mW, standard cells at tt with the macros left out (miss) | signoff-pass1 (eaa5dac) |
| Scan shift | 40 ns, eight chains | 7 core chains of 1,018 or 1,019 flops, 1 AHB chain of 118; shift simulation on the final netlist SCAN PASS | signoff-pass1 (eaa5dac) |
| Port budgets | 5.3 ns in, 6.0 ns out, AHB 11 ns of 20 ns | sign-off sdc and constrained checks PASS | signoff-pass1 (eaa5dac) |
| Pin edges, macro sides | tones in west, out east, AHB north | floorplan check PASS | signoff-pass1 (eaa5dac) |
| Outline | near 4:3 at 44% starting utilization, fixed at RTL freeze | core 2230.08 x 1672.80 um (1.333), die 2250.32 x 1701.96 um, 44.0%; frozen at 4d0947e | signoff-pass1 (eaa5dac) |
| Cells | about 37,000, `NOTCHES` 6 to 12 | 97,087 at `NOTCHES` = 6; sign-off size check PASS (at most 1.5 times its planned count) | signoff-pass1 (eaa5dac) |
| Function | testbench, coverage 90%, mutants | 12 runs PASS on RTL, on the synthesized and on the final netlist; 97.46% lines, 97.22% branches; mutants 28 of 30 and 16 of 20 | signoff-pass1 (eaa5dac) |
| Equivalence, RTL match, structure | pass | PASS | signoff-pass1 (eaa5dac) |
| Four-state reset | no unknown control output | PASS, 98,596 edges | signoff-pass1 (eaa5dac) |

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
own scripts; 231 minutes with `CORES=14` in run signoff-pass1).

For the kit update: `make kit-update` (the derived kit in build/kit-update,
with its own check), `make eco-flow` (barred cells replaced, timing repaired
and the touched nets routed again on the base database), `make
eco-check-banned`, `make eco-changes`, `make eco-final` (fill and GDS of the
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
  realistic adjustments fell from 45,296 (first pass) to 7,029 with the tree
  in place, and to 3,821 without it (grt-p4), but not to zero, so the
  acceptance for a detailed route is not met. On the earlier, smaller
  outline the detailed router went from 57,189 to 9,226 violations in five
  rounds (drt-p3), most of them met1 shorts where horizontal wires crowd the
  cells' pins.
* The runs from synth-bfa to drt-p3 used an outline that the flow computed
  from the new netlist's smaller area, 2.5% under the frozen one. The flow
  settings now hold the frozen outline (commit 303d59c).
* The clock tree misses its insertion limit: 4.153 ns against 3.5 ns after
  the tree step of the second pass (tree-p4), with skew 0.594 ns against
  0.6 ns. Lower gates hung on the head buffers set the latest arrival
  (design review, row M1).
* Idle power measured 0.098 of full load on a tree trial with placement
  parasitics (power-t1), after the clock gates below the ungated branch, but
  not yet on a routed database.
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
* The hand-off views have run only on a placed database (record in
  doc/integration.rst), and the kit-update ECO only on the placed database
  after the tree (doc/kit_update.rst); neither has a routed base database
  yet, and the ECO's sign-off has not run.
