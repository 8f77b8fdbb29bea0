# eq_detector

eq_detector is the read channel core of an archival optical drive. It takes 8-bit ADC samples at 82 MHz, equalizes them with an adaptive Volterra filter (11 linear taps and six second-order terms, sign-error LMS), removes mark-length asymmetry with a 512-entry correction table that adapts frame by frame, and detects one bit per cycle with a 10-state Viterbi detector for a PR(1,2,2,2,1) target and a d=1 code. A clk_sys side keeps a capture buffer and a metric histogram, and an AXI4-Lite slave gives the host access to everything. The block is implemented flat in sky130hd with seven OpenRAM macros.

![Routed block: the equalizer in the west zone, the detector loop in the channel between the two macro rows, the host interface east of it](runs/layout_4d3e58f.png)

The picture is the final layout of the latest clean-checkout run, commit 4d3e58f (runs/run_4d3e58f.rst), with fill, decap, tap and diode cells left out; release 1.0's layout is runs/layout_final.png.

## Status: release 1.0, not signed off; latest run not signed off

Release 1.0 is commit 5992328. `make signoff` ran once on a clean checkout of it with build/ empty and `signoff` gave **SIGNOFF FAIL** (runs/release_1_0.rst): 24 checks passed; slack failed on two stale pending rows, record because the figures had not been recorded; antenna (9 nets), clocks (16 pins) and electrical (236 pins) were open; the clock tree report failed. A second sign-off of that tree with --record was cut off when the machine was replaced and gave no verdict. `signoff --release` has not been run, since no run has given SIGNOFF PASS.

The latest run on a clean checkout is commit 4d3e58f: `make signoff THREADS=8 SIGNOFF_ARGS=--record` with the ECO round, 16:34 to 18:47 UTC on 25 December, 132 minutes (runs/run_4d3e58f.rst). `signoff` gave **SIGNOFF FAIL**: 26 checks pass, among them slack's every timing item (setup +0.020 ns at ss, hold +0.009 ns at ff), antenna (0 nets), clocks, routing, DRC, LVS, IR drop, power, equivalence, crossings and gate-level simulation; slack fails only because its pending row for setup had nothing left under it (the row is now removed); electrical is open on 3 slew pins at ss. Its figures are in runs/signoff.csv and its layout in runs/layout_4d3e58f.png. Scan shift, the controllers' simulation (RTL and timed), the four-state reset simulation and the view check pass with their negatives failing; the clock tree report meets insertion and skew in func and shift for every domain and fails on scan_clk's insertion to the clk_axi registers in capture (4.49 ns) and on one tree pin at 0.547 ns.

Against the run before it (commit aaa0356, same evening, runs/run_aaa0356.rst: SIGNOFF FAIL with antenna failed on 2 nets, setup -0.012 ns, 80 slew pins), the changes are the eq_step register in the equalizer's fence, electrical repair after timing repair with the constant nets' drivers sized, SRAM inputs buffered again after repair, and clock trunk buffers split on global routes (runs/repair_trials.rst).

Open, each in signoff/pending with its figure and cause: 3 slew pins at ss (two on one net behind a clkbuf_2 that the ECO round's repair inserted, one clock trunk input), scan_clk's capture insertion to the clk_axi registers, the one clock tree pin, and the ECO round's missing slew repair after its own routing.

## Targets and results

"4d3e58f" is the latest clean-checkout run (runs/run_4d3e58f.rst), "1.0" the release run (runs/release_1_0.rst). Other runs are named in runs/runs.rst.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Throughput | 1 decision per clk_ch cycle | 1.0 | sign-off bench, 4d3e58f | closed |
| Sample-to-decision latency | fixed, at most 56 cycles | 52 in every run | sign-off bench, 4d3e58f | closed |
| Size | about 37,000 cells | 42,989 synthesized at LINEAR_TAPS = 11 (41,287 before the changes against the freeze) | sign-off size, 4d3e58f | 11 taps is the nearest allowed value |
| Macro area | 1,897,900 um2 or more | 1,897,943 um2 | sign-off goals, 4d3e58f | closed |
| Outline | die area at most 5,001,000 um2 | die 3,162.56 x 1,581.28 um (5,000,893 um2) | sign-off goals, 4d3e58f | closed |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage, 4d3e58f | closed |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 100% | sign-off mutants, 4d3e58f | closed |
| Gate-level simulation | every run on both netlists | 24 of 24, testmode on the stitched netlist included | sign-off gatesim, 4d3e58f | closed |
| Equivalence, RTL match, structure, crossings | pass | equivalence 6 of 6, RTL 6 of 6, structure 7 of 7, crossings 16 of 16 | sign-off, 4d3e58f | closed |
| Setup, func and capture at full speed (82 and 80 MHz) | 0 ns or more | +0.020 ns at ss, +2.74 tt, +3.71 ff (aaa0356: -0.012 ns at ss; 59a6632: -0.031) | sign-off slack, 4d3e58f | closed |
| Hold, func and capture | 0 ns or more | +0.009 ns at ff, +0.076 tt, +0.300 ss | sign-off slack, 4d3e58f | closed |
| Setup and hold, shift | 0 ns or more | setup +1.14 ns at ss; hold +0.061 ns at ff | sign-off slack, 4d3e58f | closed |
| Slew and capacitance | Liberty and 0.5 ns | 3 slew pins over at ss (worst 0.670 ns), none at tt or ff; no capacitance miss (aaa0356: 80; 59a6632: 523; 1.0: 236) | sign-off electrical, 4d3e58f | open |
| Clock edges | 150 ps at tt | no clock pin over, worst 124.1 ps | sign-off clocks, 4d3e58f | closed |
| Port skew | within the budgets | met in every mode and corner | sign-off clocks, 4d3e58f | closed |
| Clock insertion delay | 3.5 ns, pin to flop | ss: clk_ch 3.25, clk_sys 3.08, clk_axi 3.14 ns; scan_clk to the clk_axi registers in capture 4.49 ns (1.0: 3.78, 4.46, 3.09, 4.40) | clock tree report, 4d3e58f final layout | open (capture) |
| Clock skew per domain | 0.6 ns | ss: clk_ch 0.44, clk_sys 0.46, clk_axi 0.39 ns; clk_sys with clk_axi 0.51 ns; all three under scan_clk 0.51 ns (1.0: 0.82, 1.56, 0.51, 1.87, 1.80) | clock tree report, 4d3e58f final layout | closed |
| Clock tree slew | 0.5 ns | 1 tree pin over, 0.547 ns (aaa0356: 6, worst 0.646; 1.0: 25, worst 1.819 ns) | clock tree report, 4d3e58f final layout | open |
| Routing, DRC, LVS | clean | 0 router violations, DRC 0, LVS clean | sign-off, 4d3e58f | closed |
| Antennas | none | 0 nets (aaa0356: 2; 59a6632: 3; 1.0: 9) | sign-off antenna, 4d3e58f | closed |
| Global route overflow | none | none | global routing stage log, 4d3e58f | closed |
| Power | (figure only) | 124.4 mW on the workload | sign-off power, 4d3e58f | measured |
| Static IR drop | 3% per rail, fed at both ends of each met5 strap | 0.499% (8.98 mV) | sign-off ir, 4d3e58f | closed for the block alone |
| Scan shift through every chain | every chain shifts | SCAN_SHIFT PASS, 8 chains, 6,069 flops; negatives fail | tests/scan_shift, 4d3e58f | closed |
| Controllers' simulation | two pulses per capture, none in shift, no glitch, pulse widths | CONTROLLERS PASS on the RTL instances; CONTROLLERS TIMED PASS on the routed controllers with SDF at ss and ff; negatives fail in both | tests/controllers, 4d3e58f | closed |
| Four-state reset simulation | no unknown control output after reset | RESET_X PASS; negative fails | tests/reset_x, 4d3e58f | closed |
| Hand-off views | each model matches the flat block | VIEWS CHECK PASS for func, shift and capture at ss and ff; a model of another mode fails | scripts/check_views.sh, 4d3e58f | closed |
| Floorplan rules | utilization, pin sides, macro orientation | FLOORPLAN CHECK PASS (pass 2 placement; later runs have the same placement script and inputs) | scripts/floorplan_check.tcl, pass 2 | not run on 1.0 or later clean runs; `make ci` runs it |
| ECO round | repairs the last misses on the routed database | routes the whole block again with 0 violations and 0 antenna nets; setup -0.053 to +0.020 ns, slew pins 5 to 3 (two of the 3 behind a clkbuf_2 of its own repair on 324 um of wire) | ECO stage log and sign-off, 4d3e58f | open |

## Open work

- The ECO round repairs slew before it routes the whole block again and judges its new nets on estimates: on run 4d3e58f one repeater of its own repair, a clkbuf_2, drives 324 um of routed wire (2 of the 3 slew pins at ss). A check of slew after its routing, and a repair of what it finds, would close them; a second round on that result made other long nets (setup -0.007 ns, 4 slew pins), and routing only the changed nets stopped with DRT-1231 and DRT-0206 again (runs/eco_full_reroute.rst). The round now judges its new nets on placement estimates and repairs them once more: on a copy of run 4d3e58f's routed database (partial sign-off, not a clean checkout) that left setup +0.042 ns, 0 antenna nets and one slew pin, the clock trunk input at 0.536 ns.
- One clk_ch trunk input is at 0.547 ns after routing; the routing stage splits a tree buffer only where its net has several loads.
- scan_clk reaches u_test_mux_axi about 2.2 ns after its north pin and waits for the other two muxes in shift, so the clk_axi registers' capture insertion is 4.5 ns; the pin's place or a separate capture path for clk_axi would change that.
- Setup at ss is met by 0.020 ns; the worst paths before the ECO round were the corr_table read-modify-write paths through u_table_adapt, with about 3.6 ns of wire repeaters between the read registers, the logic and the write registers.


## Tools

The project needs the machine's `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench, coverage and mutants in `signoff`, the model checks, the controllers' and four-state simulations, the flow through global placement, `signoff --early` on the placed database, and the floorplan and scan rules |
| `make cases` | writes the bench's cases in tests/cases from the reference model |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow up to each stage; every stage saves a database in build/flow and is redone when the checksum of its scripts or inputs changes. The ECO round runs by default and routes the whole block again; `ECO_SKIP=reason` passes the routed database to the final stage unchanged, and so does a round that fails, which then fails `make signoff` |
| `make handoff` | the hand-off views in build/views: GDS, LEF, netlist, SPEF at ss, tt and ff, SDC per mode, a Liberty model per mode at ss and ff, scan chains |
| `make check-views` | each model against the flat block's port slacks in its mode and corner |
| `make controllers-timed` | the routed controllers simulated with SDF delays at ss and ff |
| `make signoff` | rebuilds everything to GDS and runs `signoff`, the controllers' (untimed and timed), four-state and scan shift simulations, the view check and the clock tree report; every check runs, and the target fails if any did. `SIGNOFF_ARGS=--record` records the run's figures in runs/signoff.csv |

build/ may be a link to a folder outside the checkout.

## Documents

- doc/specification.rst: the function, timing, clocking, resets, memories, floorplan and scan
- doc/interface.rst: ports, registers and the outcome of requests that meet
- doc/design_review.rst: the review findings and what covers them
- doc/integration.rst: notes for chip integration
- runs/: the table of runs and a record of each run that decided something
