# eq_detector

eq_detector is the read channel core of an archival optical drive. It takes 8-bit ADC samples at 82 MHz, equalizes them with an adaptive Volterra filter (11 linear taps and six second-order terms, sign-error LMS), removes mark-length asymmetry with a 512-entry correction table that adapts frame by frame, and detects one bit per cycle with a 10-state Viterbi detector for a PR(1,2,2,2,1) target and a d=1 code. A clk_sys side keeps a capture buffer and a metric histogram, and an AXI4-Lite slave gives the host access to everything. The block is implemented flat in sky130hd with seven OpenRAM macros.

![Placed block: the equalizer in the west zone, the loop in the channel between the two macro rows](runs/layout_placed.png)

The picture is the placed database of run final2 (runs/flow_final_fenced.rst), before the clock tree and routing.

The block is **not signed off**. The tables below say what is closed and what is open.

## Targets and results

Figures name the commit or run record that produced them. "Open" means not yet measured or not met.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Throughput | 1 decision per clk_ch cycle | 1.0 (`FIGURE decisions_per_cycle`) | bench workload run, commit 58a2b03 | closed at RTL |
| Sample-to-decision latency | fixed, at most 56 cycles | 52 in every run, spread 0 | bench, all eight runs, commit 58a2b03 | closed at RTL |
| Size | about 37,000 cells | 41,292 at LINEAR_TAPS = 11 (46,023 at 15) | runs/first_synthesis.rst | 11 taps is the nearest allowed value |
| Macro area | 1,897,900 um2 or more | 1,897,943 um2 | floorplan of the final variant | closed |
| Starting utilization, outline | 45%, 2:1 | 44.9%, 3,162.6 x 1,581.3 um | floorplan of the final variant | closed |
| Coverage | 90% lines and branches | 100% and 100% | signoff coverage, commit 58a2b03 | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | signoff mutants, commit 58a2b03 | closed |
| Controllers' simulation | two pulses per capture, none in shift, no glitch | CONTROLLERS PASS, 96 sessions, 288 captures | tests/controllers | closed |
| Four-state reset simulation | no unknown control output after reset | RESET_X PASS | tests/reset_x | closed |
| Scan shift through every chain | every chain shifts | SCAN_SHIFT PASS on the first trial's placed and clock-tree databases | tests/scan_shift, runs/flow_trial1.rst | open on the final layout |
| Crossings and structure | every crossing listed | pass in func and capture on the trial clock-tree database | signoff structure, crossings (trial) | open on the final layout |
| Loop stages at ss | setup met | at least 0.85 ns of slack after global route, loop alone | runs/loop_trial.rst | open on the full block |
| Setup at ss, placement | within 5% of the period (-0.61 ns on clk_ch) | clk_ch 0.00, clk_sys +0.13, clk_axi +7.4 ns; after the trial tree -0.23 and -0.35 ns | runs/flow_final_fenced.rst | closed at placement, open after the tree |
| Clock insertion delay | 3.5 ns | clk_ch 4.84, clk_sys 4.38, clk_axi 2.91 ns at ss (trial tree); all within at ff | runs/flow_final_fenced.rst | open |
| Clock skew per domain | 0.6 ns | clk_ch 1.02, clk_sys 0.84, clk_axi 0.31 ns at ss (trial tree) | runs/flow_final_fenced.rst | open |
| Global route overflow | none | none without fences (run final; column 1 to 2 gap at 89% of its vertical tracks) | runs/flow_final_unfenced.rst with fences, global route was still removing overflow at landing (runs/flow_final_fenced.rst) | open |
| Setup and hold after routing, every mode | met at ss and ff | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |
| Static IR drop | 3% per rail | not run | | open |

Sign-off has run only in parts: lock, design, bench, coverage and mutants pass on the RTL; the early run (sdc, constrained, exceptions, taps) passes on the placed database of run final; structure and crossings pass on a trial clock-tree database. No routed GDS exists yet, so nothing at layout level is signed off. signoff/pending lists every open check with its reason.

## Open work

- The clk_ch and clk_sys trees are over the insertion and skew targets at the slow corner. The next step is a hand-built trunk along the channel with the pin buffers held at the pins.
- Detailed routing, the finishing stage, the ECO stage and the hand-off views have scripts (flow/route.tcl, final.tcl, eco.tcl, scripts/write_views.tcl) that have run only on a trial database, not on the chosen netlist.
- The outline is derived from each synthesis and is not frozen, and RTL freeze has not been declared.
- The locked limits plan 74,000 cells, twice the requirements' estimate of about 37,000 (signoff/pending).

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench and mutants in `signoff`, the model checks, the controllers' and four-state simulations, the flow through global placement, `signoff --early` on the placed database, and the floorplan and scan rules |
| `make cases` | writes the bench's cases in tests/cases from the reference model |
| `make place`, `make cts`, `make route`, `make final` | the flow up to each stage; every stage saves a database in build/flow |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs `signoff` and the project's own checks |

build/ may be a link to a folder outside the checkout.

## Documents

- doc/specification.rst: the function, timing, clocking, resets, memories, floorplan and scan
- doc/interface.rst: ports, registers and the outcome of requests that meet
- doc/design_review.rst: the review findings and what covers them
- doc/integration.rst: notes for chip integration
- runs/: the table of runs and a record of each run that decided something
