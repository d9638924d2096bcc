# Fluting-INC

Fluting-INC is the impulse and narrowband-RFI canceller of a single-port
G.fast distribution-point receiver. It sits between the upstream FFT and the
decoder, takes two tones per cycle, fits and subtracts the leakage of up to
`NOTCHES` narrowband interferers from each symbol, flags symbols hit by
impulse noise, and logs each flag with its DTU index for retransmission. It
is one flat sky130hd block with nine SRAM macros, clocked at 75 MHz, with a
32-bit AHB-Lite slave at 50 MHz for its tables and thresholds.

![Placed layout](doc/layout_placed.png)

The placed design (run fp-ends-n): six 512x32 buffer banks along the long
edges, the tone map and erasure map at the ends of the central band and the
basis table in its middle, the fit engine in orange, ingress in blue, the
impulse detector in green, reconstruction in red, the register file in pink
and the AHB side in cyan in the north gap.

The design is **not signed off**. It has been taken through placement, the
project's clock tree, timing repair and a global route that leaves an
overflow of 1,132; detailed routing, GDS and the full sign-off run have not
finished yet. The open items are listed at the end of this page.

**RTL freeze:** commit 4d0947e. Its RTL is that of d7085c6, and its synthesis
gives the outline in section 10.1 of the specification: a core of
2,230.08 x 1,672.80 um in a die of 2,250.32 x 1,701.96 um, at 44.0%
utilization outside the macros. A later RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

Each measured figure names the run and commit that produced it. Runs are
recorded in [runs/](runs/README.rst). Figures after the clock tree rest on
placement parasitics and on the typical-only SRAM views, so they are
estimates.

| Target | Specification | Measured | Run (commit) |
|--------|---------------|----------|--------------|
| Throughput | 2 tones per cycle | 2.000 tones per cycle | bench-n6 (67ffcd3), function-gate (1d9250b) |
| Latency, last tone in to first tone out with flag | at most 52 cycles | 38 cycles at 6 slots, 50 at 12 | bench-n6 (67ffcd3), bench-n12 (66fc2ce) |
| Core clock, ss 1.60 V 100 C | 13.333 ns | after the tree and repair: worst setup slack +0.840 ns, TNS 0 | route-fb (2ec4ce8) |
| Hold, ff 1.95 V -40 C | met, buffers under 8% of cell area (aim 3%) | +0.098 ns with a 0.1 ns repair margin, TNS 0; hold buffers 0.26% of cell area (190 cells) | route-fb (2ec4ce8) |
| AHB clock | 20 ns, asynchronous | met after the tree; crossings bounded by set_max_delay | route-47753db (47753db) |
| Core clock tree, slow corner with derates | skew 0.6 ns, insertion 3.5 ns | skew 0.538 ns; insertion 3.675 ns (miss of 0.175 ns) | route-fb (2ec4ce8) |
| Clock-pin slew, typical corner | at most 150 ps | 316 of 7,262 clock pins over, up to 0.605 ns at the table read gates (placement parasitics) | clkslew-fb (2ec4ce8) |
| Routing layers | signals met1 to met4, grid met4 and met5 | global route overflow 1,132, taken on to detailed routing | route-fb (f10815e) |
| Idle power | within 15% of full load | 0.209 of full load (miss) | power-fb (2ec4ce8) |
| Scan shift | 40 ns, eight chains | 7 core chains of 1,018 or 1,019 flops, 1 AHB chain of 118; shift simulation SCAN PASS on the placed gated netlist; setup +15.35 ns, hold +0.136 ns with ideal clocks on the earlier netlist | scan-gate (fp-ends-n database), scan-hook (6f9402d) |
| Port budgets | 5.3 ns in, 6.0 ns out, AHB 11 ns of 20 ns | SDC from the mean clock arrival; sign-off sdc check PASS on the placed design | CI early step |
| Pin edges, macro sides | tones in west, out east, AHB north | floorplan check PASS | fp-ends-n (d7085c6) |
| Outline | near 4:3 at 44% starting utilization, fixed at RTL freeze | core 2230.08 x 1672.80 um (1.333), die 2250.32 x 1701.96 um, 44.0%; frozen at 4d0947e | fp-ends-n (d7085c6) |
| Cells | about 37,000, `NOTCHES` 6 to 12 | 97,096 at `NOTCHES` = 6 | fp-ends-n (d7085c6) |
| Static IR drop | within 3% per rail | not yet run | - |
| DRC, LVS | clean | not yet run | - |
| Function | testbench, coverage 90%, mutants | 12 runs PASS; 97.5% lines, 97.2% branches; mutants 28 of 30 and 16 of 20 | function-gate (1d9250b) |
| Four-state reset | no unknown control output | PASS, 98,596 edges | fourstate-gate (d7085c6) |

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
`make flow-clock-tree` and `make flow-hold-buffers` (skew, insertion and
hold-buffer share of a stage, `FLOW_STAGE=4_cts`), `make power-idle` (idle
against full-load power of a stage) and `make signoff` (the level to GDS,
the full sign-off run and the project's own scripts).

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
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface datasheet, design review table |
| runs/ | run table and run records |

## Open items

* Detailed routing, fill, GDS, static IR drop, DRC, LVS and the full
  `signoff run` (`make signoff`) have not finished, so no `signoff/pending`
  rows exist yet. Global routing of run route-fb leaves an overflow of 1,132
  on met1 to met4 and goes on to detailed routing; its antenna repair had
  put in 6,151 diodes when this page was written (record route-fb).
* The gated write data registers of the tone buffer (commit 97ca208) cut the
  idle power of a trial tree to 0.168 of full load, but that netlist, 1.7%
  larger, overflowed a global route without a tree by 11,503 on the frozen
  outline, against 82 for the frozen netlist; a lower band and
  routability-driven placement did not mend it. They were taken back, and
  idle power is 0.209 of full load against 0.15 (record tree-band-97ca208).
* The clock tree misses its insertion limit by 0.175 ns (3.675 ns). Its
  slowest path is the ungated branch, whose heads drive their middle buffers
  and the read gates at up to 0.90 ns of slew at the slow corner
  (specification, section 11.1).
* At the typical corner 316 of 7,262 clock pins see more than the sign-off's
  150 ps of slew in the tree of route-fb (run clkslew-fb, placement
  parasitics). The tree script now splits leaves that span over 200 um,
  which leaves 24 on a trial of the same placement (zL2), but raises the
  insertion delay to 3.972 ns. The 24 are the read gates of the tone map and
  the erasure map and other lower gates, which hang on head buffers near the
  core's centre (up to 0.605 ns), and the root gates at the end of the
  1.1 mm trunk (0.357 ns) (record route-fb).
* Timing repair at global route is skipped, because it put buffers over
  macros that detailed placement could not legalize. Slack and slew after
  routing are not known yet.
* The cell count, 97,096 at 6 slots, is 2.6 times the 37,000 estimate. The
  only synthesis tried that meets timing maps arithmetic into many small
  cells (record synth-settings). Placed, the design fills its placeable area
  to 68 to 74%, and the upper sub-band over the basis to 77 to 82%, which is
  where global routing overflows.
* Two mutants of 30 and four control mutants of 20 survive (run
  function-gate). Four earlier survivors lie in the second entry of the
  reconstruction descriptor queue, which no legal input fills.
* The same-address hold-off of a table write against a port-1 read
  (specification, section 7.2) is not observable in the testbench, because
  the macro models return the old word on a collision.
* The scan shift simulation has run on the placed netlist, not yet on a
  routed one.
* CI takes about 41 minutes, over the 20-minute aim; timing-driven global
  placement is most of it.
* The hold buffers are dlygate4sd3_1 cells (190 after the tree of route-fb,
  0.26% of cell area), which the kit update bars.
* The kit update and its ECO have not been started.
