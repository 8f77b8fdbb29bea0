# eq_detector

eq_detector is the read channel core of an archival optical drive. It takes 8-bit ADC samples at 82 MHz, equalizes them with an adaptive Volterra filter (11 linear taps and six second-order terms, sign-error LMS), removes mark-length asymmetry with a 512-entry correction table that adapts frame by frame, and detects one bit per cycle with a 10-state Viterbi detector for a PR(1,2,2,2,1) target and a d=1 code. A clk_sys side keeps a capture buffer and a metric histogram, and an AXI4-Lite slave gives the host access to everything. The block is implemented flat in sky130hd with seven OpenRAM macros.

![Routed block: the equalizer in the west zone, the detector loop in the channel between the two macro rows, the host interface east of it](runs/layout_final.png)

The picture is the final layout of the second pass (runs/flow_second_pass.rst), with fill, decap, tap and diode cells left out.

The block is **not signed off**. Four RTL changes against the freeze (commit aa6efa2) fix a setup miss, a failing gate-level test and two review findings (the specification, RTL freeze). The second pass took them to GDS with clock trees built from the placed sinks (runs/clock_tree_designs.rst). `make signoff` has not run on it, and a partial sign-off (slack, clocks, electrical, antenna, routing, gatesim, equivalence, crossings) gives its figures below; the gate-level testmode run now passes on the stitched netlist. The first pass's full sign-off (SIGNOFF OPEN, runs/flow_first_pass.rst) is the last complete one.

## Targets and results

"pass 1" is the first full pass (commit 0ca8a32's flow on the frozen RTL, runs/flow_first_pass.rst). "pass 2" is commit aa6efa2's RTL through the flow of commits f468343 to 3c99691 (runs/flow_second_pass.rst); its tree figures are from the clock tree report at the tree stage, its timing from the routing stage's extraction, not from sign-off.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Throughput | 1 decision per clk_ch cycle | 1.0 | sign-off bench at RTL, commit aa6efa2 | closed |
| Sample-to-decision latency | fixed, at most 56 cycles | 52 in every run | sign-off bench at RTL, commit aa6efa2 | closed |
| Size | about 37,000 cells | 42,989 synthesized at LINEAR_TAPS = 11 (41,287 before the changes) | synthesis, pass 2 | 11 taps is the nearest allowed value |
| Macro area | 1,897,900 um2 or more | 1,897,943 um2 | sign-off goals, pass 1 | closed |
| Outline | die area at most 5,001,000 um2 (45% starting utilization, 2:1) | die 3,162.56 x 1,581.28 um (5,000,893 um2), 45.2% with the changed RTL | floorplan, pass 2 | frozen |
| Coverage | 90% lines and branches | 100% and 100% (12 bench runs) | `make bench`, commit aa6efa2 | closed |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 100% | `make bench`, commit aa6efa2 | closed |
| Gate-level simulation | every run on both netlists | all 12 runs on both netlists, testmode on the stitched netlist included (pass 1 failed testmode) | sign-off gatesim, pass 2 partial run | closed |
| Equivalence, RTL match, structure, crossings | pass | equivalence (6 of 6) and crossings (16 of 16) pass on pass 2; RTL match and structure on pass 1 | sign-off, pass 2 partial run, and pass 1 | closed for equivalence and crossings |
| Setup, every mode and corner | 0 ns or more | -0.033 ns at ss in func and capture, 2 endpoints; pass 1 -0.367 ns on 39 | sign-off slack, pass 2 partial run | open |
| Hold, every mode and corner | 0 ns or more | func and capture met; shift -0.069 ns at ss, -0.129 ns at tt on 2 to 6 scan_in paths; pass 1 -0.933 ns in shift on 42 | sign-off slack, pass 2 partial run | open |
| Slew and capacitance | Liberty and 0.5 ns | 351 slew misses at ss (worst 0.736 ns, u_table_adapt), no capacitance miss; pass 1 197 and 1 | sign-off electrical, pass 2 partial run | open: capacitance closed |
| Clock insertion delay | 3.5 ns, pin to flop | clk_ch 3.79, clk_sys 3.44, clk_axi 3.57 ns at ss on the final layout (3.53, 3.51, 3.45 at the tree stage; pass 1 5.38, 3.64, 2.16) | clock tree report, pass 2 final layout | open |
| Clock skew per domain | 0.6 ns | clk_ch 0.65, clk_sys 0.35, clk_axi 0.60 ns at ss; all three under scan_clk 0.69 ns; clk_sys with clk_axi 0.60 ns (pass 1: clk_ch 1.22) | clock tree report, pass 2 final layout | open |
| Clock tree slew | 0.5 ns | 42 tree pins over, worst 0.562 ns (pass 1: 27, worst 0.75) | clock tree report, pass 2 final layout | open |
| Clock edges and port skew | 150 ps at tt, skew within uncertainty | port skew met in every mode; 302 of 6,089 clock pins over 150 ps at tt (worst 365 ps); pass 1 7 pins at 186 ps, port skew 1.42 ns | sign-off clocks, pass 2 partial run | open: port skew closed |
| Routing, DRC, LVS | clean | routing 6 of 6 (pass 2); DRC 0 and LVS clean on pass 1 | sign-off routing, pass 2 partial run; sign-off, pass 1 | DRC and LVS of pass 2 not run |
| Antennas | none | 2 nets on met4 at SRAM din0 pins (87 after routing, 2 after five rounds of diodes); pass 1 94 nets | sign-off antenna, pass 2 partial run | open |
| Global route overflow | none | none, 21.3% of the resources | runs/flow_second_pass.rst | closed |
| Power | (figure only) | 129.5 mW on the workload | sign-off power, pass 1 | measured on pass 1 |
| Static IR drop | 3% per rail, fed at both ends of each met5 strap | 0.52% (9.4 mV) | sign-off ir, pass 1 | closed on pass 1 |
| Scan shift through every chain | every chain shifts | SCAN_SHIFT PASS, 8 chains, 6,069 flops, on per-domain scan enables | tests/scan_shift, pass 2 final layout | closed |
| Controllers' simulation | two pulses per capture, none in shift, no glitch, scan enables | CONTROLLERS PASS (RTL instances); timed run on pass 1's routed controllers fails only on the scan-enable check, which that netlist predates | tests/controllers, commit aa6efa2; timed run in build on pass 1 | timed run on pass 2 not yet run |
| Four-state reset simulation | no unknown control output after reset | RESET_X PASS | tests/reset_x, commit aa6efa2 | closed |
| Floorplan rules | utilization, pin sides, macro orientation | FLOORPLAN CHECK PASS, 45.3% starting, 48.9% placed | scripts/floorplan_check.tcl, pass 2 placement | closed |

## Open work

- `make signoff` on pass 2, from a clean checkout with build/ empty. A clean build takes about 5 hours at eight threads: placement 42 minutes, the routing stage 2 hours 25 minutes (its five antenna rounds alone over an hour), sign-off about an hour.
- Setup (-0.12 ns extracted), the slew of the system memory test's macro drivers, the last 2 antenna nets and the clock insertion (3.79 ns for clk_ch on the final layout) are for the ECO round, which now repairs slew, setup and hold and moves a cell without pin access off its strap, but has not run on this pass (`ECO_SKIP` is set by default).
- Clock insertion and skew: three designs are recorded (runs/clock_tree_designs.rst). Routing added 0.26 ns to clk_ch's insertion and 0.22 ns to its skew over the tree stage's estimates. At 0.4 to 0.55 ns per clkbuf_16 level at ss, the entry and three levels below the mux leave little margin under 3.5 ns.
- The controllers' timed simulation and the model check of the hand-off views have run on pass 1's database only.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench, coverage and mutants in `signoff`, the model checks, the controllers' and four-state simulations, the flow through global placement, `signoff --early` on the placed database, and the floorplan and scan rules |
| `make cases` | writes the bench's cases in tests/cases from the reference model |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow up to each stage; every stage saves a database in build/flow and is redone when the checksum of its scripts or inputs changes. The ECO round runs by default; `ECO_SKIP=reason` passes the routed database to the final stage unchanged, and so does a round that fails, which then fails `make signoff` |
| `make handoff` | the hand-off views in build/views: GDS, LEF, netlist, SPEF at ss, tt and ff, SDC per mode, a Liberty model per mode at ss and ff, scan chains |
| `make check-views` | each model against the flat block's port slacks in its mode and corner |
| `make controllers-timed` | the routed controllers simulated with SDF delays at ss and ff |
| `make signoff` | rebuilds everything to GDS and runs `signoff`, the controllers' (untimed and timed), four-state and scan shift simulations, the view check and the clock tree report; every check runs, and the target fails if any did |

build/ may be a link to a folder outside the checkout.

## Documents

- doc/specification.rst: the function, timing, clocking, resets, memories, floorplan and scan
- doc/interface.rst: ports, registers and the outcome of requests that meet
- doc/design_review.rst: the review findings and what covers them
- doc/integration.rst: notes for chip integration
- runs/: the table of runs and a record of each run that decided something
