# Fluting-INC

Fluting-INC is the impulse and narrowband-RFI canceller of a single-port
G.fast distribution-point receiver. It sits between the upstream FFT and the
decoder, takes two tones per cycle, fits and subtracts the leakage of up to
`NOTCHES` narrowband interferers from each symbol, flags symbols hit by
impulse noise, and logs each flag with its DTU index for retransmission. It
is one flat sky130hd block with nine SRAM macros, clocked at 75 MHz, with a
32-bit AHB-Lite slave at 50 MHz for its tables and thresholds.

![Placed layout](doc/layout_placed.png)

The placed design (run place-n6c): six 512x32 buffer banks along the long
edges, the tone map, basis table and erasure map as islands in the central
band, the fit engine in orange, ingress in blue, the impulse detector in
green, reconstruction in red, the register file in pink and the AHB side in
cyan in the north gap.

The design is **not signed off**. The placed trial netlist is the current
stage; the open items are listed at the end of this page.

## Targets and results

Each measured figure names the commit and the run that produced it. Runs are
recorded in [runs/](runs/README.rst).

| Target | Specification | Measured | Run (commit) |
|--------|---------------|----------|--------------|
| Throughput | 2 tones per cycle | 2.000 tones per cycle | bench-n6 (67ffcd3) |
| Latency, last tone in to first tone out with flag | at most 52 cycles | 38 cycles at 6 slots, 50 at 12 | bench-n6 (67ffcd3), bench-n12 (66fc2ce) |
| Core clock, ss 1.60 V 100 C | 13.333 ns, placed WNS no worse than -0.67 ns | worst setup slack +0.54 ns, TNS 0; +0.50 ns with the chains stitched | place-n6c (67ffcd3), ci-e4382a1 (e4382a1) |
| AHB clock | 20 ns, asynchronous | met at placement, crossings bounded by set_max_delay | place-n6c (67ffcd3) |
| Scan shift | 40 ns, eight chains | 7 core chains of 991 or 992 flops, 1 AHB chain of 118; shift simulation passes; setup +15.35 ns, hold +0.136 ns with ideal clocks | scan-hook (6f9402d) |
| Port budgets | 5.3 ns in, 6.0 ns out, AHB 11 ns of 20 ns | SDC from the mean clock arrival; sign-off sdc check PASS | lead-early (b5e5c00) |
| Pin edges | tones in west, out east, AHB north | floorplan check PASS | place-n6c (67ffcd3) |
| Outline | near 4:3 at 44% starting utilization | core 2236.98 x 1686.40 um (1.326), die 2257.22 x 1715.56 um, 43.3% | place-n6c (67ffcd3) |
| Cells | about 37,000, `NOTCHES` 6 to 12 | 99,646 at `NOTCHES` = 6 (92,713 at the first synthesis) | place-n6c (67ffcd3), place-n6 (342e810) |
| Routing layers | signals met1 to met4, grid met4 and met5 | set in the flow; global route fails with 11,207 overflow | backend-trial (640a525) |
| Core clock tree | skew 0.6 ns, insertion 3.5 ns | trial tree: skew 1.709 ns, insertion 4.719 ns (miss) | backend-trial (640a525) |
| Hold | met at ss and ff, buffers under 8% of cell area | after the trial tree: +0.10 ns at ff, buffers 0.41% of cell area; not routed | backend-trial (640a525) |
| Static IR drop | within 3% per rail | not yet run | - |
| Idle power | within 15% of full load | not yet run | - |
| Function | testbench, coverage 90%, mutants | 12 runs PASS; 97.4% lines, 97.4% branches; mutants 26 of 30 and 16 of 20 | lead-check, lead-mutants6 (342e810) |
| Four-state reset | no unknown control output | PASS, 104,393 edges | fourstate (ec36180) |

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
`make flow-floorplan`, `make flow-place`.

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

The design has been taken through placement, and a trial clock tree and
global route. These items are open.

* The trial clock tree misses both limits (insertion 4.72 ns, skew 1.71 ns at
  the slow corner), so the level-by-level budget of the specification is not
  confirmed. It needs about four levels under each root gate and a balanced,
  hand-built top (record backend-trial).
* Global routing stops with 11,207 overflow over the basis and erasure-map
  islands; the floorplan must change before detailed routing. Three paths
  from `ahb_rst_n` into the bridge's core-side reset synchronizer miss their
  set_max_delay bound by up to 0.735 ns after the tree.
* Detailed routing, fill, GDS, static IR drop, idle against full-load power,
  DRC, LVS and the full `signoff run` (with `make signoff`) have not run, so
  no `signoff/pending` rows exist yet; the misses of the first full run will
  be listed there.
* RTL freeze is not declared, and the outline in the specification is a trial
  one (section 10.1).
* The cell count, 99,646 at 6 slots, is 2.7 times the 37,000 estimate. The
  only synthesis tried that meets timing maps arithmetic into many small
  cells (record synth-settings).
* Eight mutants survive (record mutants). Four lie in the second entry of the
  reconstruction descriptor queue, which no legal input fills under the
  framing rules; the others change nothing that a port shows from a zero
  start.
* The same-address hold-off of a table write against a port-1 read
  (specification, section 7.2) is not observable in the testbench, because
  the macro models return the old word on a collision.
* CI takes 30 to 42 minutes, over the 20-minute aim; timing-driven global
  placement is most of it.
* The kit update and its ECO have not been started.
