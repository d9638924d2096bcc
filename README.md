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
| function | `signoff run signoff/fluting.toml --only lock,design,bench,coverage,mutants` | locked limits, design description, the twelve testbench runs, coverage, mutation score |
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
`make power-idle` (idle against full-load power of a stage) and
`make signoff` (the level to GDS, the full sign-off run and the project's
own scripts; 231 minutes with `CORES=14` in run signoff-pass1).

## Layout of the repository

| Folder | Contents |
|--------|----------|
| rtl/ | Verilog, one module per file |
| tb/ | testbench, four-state check, behavioural models of the macros and the clock gate cell for the project's own simulations |
| model/ | bit-exact reference model |
| tests/ | case generator and the generated cases |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | OpenROAD-flow-scripts settings and the project's hook scripts |
| scripts/ | floorplan check, four-state run, CI steps |
| signoff/ | sign-off configuration, the locked limits and the pending list of open misses |
| doc/ | specification, interface datasheet, design review table |
| runs/ | run table and run records |

## Open items

Each miss of the sign-off run stands in `signoff/pending` with its figure;
the project's own scripts' misses stand there under `project:` keys.

* Routing does not close. The first pass (record signoff-pass1) opened the
  channels between the banks to cells; global routing then overflowed by
  45,296 with realistic layer adjustments, mostly over the basis and the
  north sub-band above it, and the detailed router stopped after three
  rounds with 237,001 violations. The sign-off's router check finds 35,197
  violations and 53,416 shorts, DRC 47,141 markers, LVS 3,780 shorts and
  75,019 wire contacts at macro edges, and 1,154 nets break an antenna
  rule (antenna repair was skipped on this pass).
* A trial on a copy of the flow (runs place-mx and grt-mx, not committed)
  put the soft blockages back over the channels and turned the basis to
  MX, so that its read port faces the fit engine in the south sub-band:
  the global-route overflow fell from 37,508 to 15,326 on the placed
  design, and the placed slack rose from -0.543 to +1.042 ns. That
  floorplan, with the floorplan check and the specification brought in
  line, is the next pass.
* Setup misses by 3.368 ns at the slow corner (115 endpoints, TNS
  -140.8 ns) on wires that detour around the congestion, and hold by
  0.049 ns at ff and 0.011 ns at tt on six endpoints in all. The repair on
  the routed database (flow/eco_timing.tcl) skips a layout whose router
  report lists over 1,000 markers, so it has not run on a routed design
  yet.
* The clock tree misses its limits: insertion 4.973 ns against 3.5 and
  skew 1.163 ns against 0.6 on the final database (4.375 and 0.609 ns after
  the tree step), port-register skew 0.771 ns against 0.5, and 43 clock pins
  over 150 ps at the typical corner. The latest sinks are the read captures
  of bank b0 in the die's north-west corner. The specification's
  level-by-level budget (review finding R10) is not confirmed.
* Idle power is 0.223 of full load against 0.15; the clock tree takes
  4.867 of the 7.306 mW that stay when the core is idle.
* The electrical check stopped on a configuration error in the full run (a
  `[[timing.macro_pin]]` pattern, since mended); run separately
  (signoff-elec) it fails on 3,123 slew and 81 capacitance misses at the
  slow corner.
* `runs/signoff.csv` is not written yet, so the sign-off's record check is
  open; it is written once a pass routes clean.
* The cell count, 97,087 at 6 slots, is 2.6 times the 37,000 estimate. The
  only synthesis tried that meets timing maps arithmetic into many small
  cells (record synth-settings).
* Two mutants of 30 and four control mutants of 20 survive (run
  mutants-tb2), above the limits of 85% and 70%. The two take away the
  resets of the fit engine's `mul2_valid` and `sel_valid`, which clear from
  their inputs in any reset; the four lie in the reconstruction descriptor
  queue's second entry, which no input fills (specification, section 5.2).
* CI takes about 35 to 70 minutes, over the 20-minute aim; timing-driven
  global placement is most of it.
* The hold buffers are dlygate4sd3_1 cells (432 on the first pass, 0.58% of
  cell area), which the kit update bars.
* The kit update and its ECO have not been started.
