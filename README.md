# eq_detector

eq_detector is the read channel core of an archival optical drive. It takes 8-bit ADC samples at 82 MHz, equalizes them with an adaptive Volterra filter (11 linear taps and six second-order terms, sign-error LMS), removes mark-length asymmetry with a 512-entry correction table that adapts frame by frame, and detects one bit per cycle with a 10-state Viterbi detector for a PR(1,2,2,2,1) target and a d=1 code. A clk_sys side keeps a capture buffer and a metric histogram, and an AXI4-Lite slave gives the host access to everything. The block is implemented flat in sky130hd with seven OpenRAM macros.

![Routed block: the equalizer in the west zone, the detector loop in the channel between the two macro rows, the host interface east of it](runs/layout_final.png)

The picture is the final layout of the first full pass (runs/flow_first_pass.rst), with fill, decap, tap and diode cells left out.

The block is **not signed off**. The RTL is frozen at commit ad0e430 (the specification, RTL freeze), and the outline with it: 3,162.56 x 1,581.28 um. The first full pass reached GDS, and the whole sign-off ran on it in every mode at every corner. With every miss listed in signoff/pending, `make signoff` gives `SIGNOFF OPEN` (25 checks pass; gatesim, antenna, slack, clocks and electrical are open) and fails on the clock tree report (runs/flow_first_pass.rst).

## Targets and results

Figures name the run that produced them. "pass 1" is the first full pass, commit 0ca8a32's flow on the frozen RTL, signed off with `signoff run signoff/eq_detector.toml --record` (runs/signoff.csv, runs/flow_first_pass.rst).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Throughput | 1 decision per clk_ch cycle | 1.0 | sign-off bench, pass 1 | closed |
| Sample-to-decision latency | fixed, at most 56 cycles | 52 in every run, spread 0 | sign-off bench and goals, pass 1 | closed |
| Size | about 37,000 cells | 41,287 synthesized (39,366 logic cells) at LINEAR_TAPS = 11 | sign-off size, pass 1 | 11 taps is the nearest allowed value |
| Macro area | 1,897,900 um2 or more | 1,897,943 um2 | sign-off goals, pass 1 | closed |
| Outline | die area at most 5,001,000 um2 (45% starting utilization, 2:1) | 44.9%, die 3,162.56 x 1,581.28 um (5,000,893 um2) | floorplan, pass 1 | frozen; a goal of the limits |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage, pass 1 | closed |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95% | sign-off mutants, pass 1 | closed |
| Gate-level simulation | every run on both netlists | all pass but testmode on the final netlist | sign-off gatesim, pass 1 | open: the run's test-mode entry shifts the stitched chains |
| Equivalence, RTL match, structure, crossings | pass | pass | sign-off, pass 1 | closed |
| Setup, every mode and corner | 0 ns or more | -0.367 ns at ss in func and capture (39 endpoints) | sign-off slack, pass 1 | open |
| Hold, every mode and corner | 0 ns or more | func and capture +0.006 ns; shift -0.933 ns at ss (42 endpoints) | sign-off slack, pass 1 | open |
| Slew and capacitance | Liberty and 0.5 ns | 197 slew misses at ss, 1 capacitance miss | sign-off electrical, pass 1 | open |
| Clock edges and port skew | 150 ps at tt, skew within uncertainty | 186 ps at 7 pins; scan_clk port skew 1.42 ns in shift | sign-off clocks, pass 1 | open |
| Clock insertion delay | 3.5 ns, pin to flop | clk_ch 5.38, clk_sys 3.64, clk_axi 2.16 ns at ss; within at ff | clock tree report, pass 1 final layout | open |
| Clock skew per domain | 0.6 ns | clk_ch 1.22, clk_sys 0.66, clk_axi 0.02 ns at ss; within at ff | clock tree report, pass 1 final layout | open |
| Clock tree slew | 0.5 ns | 27 tree pins over (worst 0.75 ns) | clock tree report, pass 1 final layout | open |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC, LVS clean (SRAMs as black boxes) | sign-off, pass 1 | closed; DRC density not checked |
| Antennas | none | 94 nets | sign-off antenna, pass 1 | open |
| Global route overflow | none | none, 18.1% of the resources | runs/flow_first_pass.rst | closed |
| Power | (figure only) | 129.5 mW on the workload, 65.2 mW of it in the macros | sign-off power, pass 1 | measured |
| Static IR drop | 3% per rail, fed at both ends of each met5 strap | 0.52% (9.4 mV) | sign-off ir, pass 1 | closed |
| Scan shift through every chain | every chain shifts | SCAN_SHIFT PASS, 8 chains, 5,788 flops | tests/scan_shift on the pass 1 final layout | closed |
| Controllers' simulation | two pulses per capture, none in shift, no glitch | CONTROLLERS PASS | tests/controllers | closed |
| Four-state reset simulation | no unknown control output after reset | RESET_X PASS | tests/reset_x | closed |
| Floorplan rules | utilization, pin sides, macro orientation | FLOORPLAN CHECK PASS | scripts/floorplan_check.tcl, pass 1 | closed |

## Open work

- Setup on the half-cycle SRAM reads into u_table_adapt, hold in shift mode across trees, slew on the clock selects and long buffered nets, and the 94 antenna nets. A second pass with fixes for each (runs/second_pass_attempt.rst) removed every clock tree slew miss at the tree stage, but its electrical repair at global route did not end at 40% margins (over 50 minutes, then a crash), so the flow scripts stay those of the first pass. At the first pass's 20% margins, with the clock selects lifted, that repair took 80 s and cleared the selects, and shift-mode hold repair reached -0.016 ns; neither has been routed yet.
- The clk_ch tree is over the 3.5 ns insertion and 0.6 ns skew targets at ss. Its entry (pin buffer, controller gate and mux) takes 1.7 ns before the tree starts, and the tree over 1.9 by 1.6 mm of registers needs six levels (runs/clock_entry_trials.rst).
- The ECO round stops with DRT-1231 in every routing attempt (runs/backend_trial.rst, runs/flow_first_pass.rst), so no ECO has been applied.
- Gate-level simulation does not exercise scan, and its testmode run cannot pass on a stitched netlist as written. The scan shift simulation covers the chains at zero delay only.
- `make signoff` has run once in one go on the built tree (63 minutes, every stage up to date), not from a clean checkout. A clean build adds about 45 minutes of placement and 41 of routing.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench, coverage and mutants in `signoff`, the model checks, the controllers' and four-state simulations, the flow through global placement, `signoff --early` on the placed database, and the floorplan and scan rules |
| `make cases` | writes the bench's cases in tests/cases from the reference model |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow up to each stage; every stage saves a database in build/flow. `ECO_SKIP` (set by default, since the round fails) passes the routed database to the final stage unchanged; `ECO_SKIP=` runs the round |
| `make handoff` | the hand-off views in build/views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make signoff` | rebuilds everything to GDS and runs `signoff`, the controllers', four-state and scan shift simulations and the clock tree report; every check runs, and the target fails if any did |

build/ may be a link to a folder outside the checkout.

## Documents

- doc/specification.rst: the function, timing, clocking, resets, memories, floorplan and scan
- doc/interface.rst: ports, registers and the outcome of requests that meet
- doc/design_review.rst: the review findings and what covers them
- doc/integration.rst: notes for chip integration
- runs/: the table of runs and a record of each run that decided something
