# eq_detector

eq_detector is the read channel core of an archival optical drive. It takes 8-bit ADC samples at 82 MHz, equalizes them with an adaptive Volterra filter (11 linear taps and six second-order terms, sign-error LMS), removes mark-length asymmetry with a 512-entry correction table that adapts frame by frame, and detects one bit per cycle with a 10-state Viterbi detector for a PR(1,2,2,2,1) target and a d=1 code. A clk_sys side keeps a capture buffer and a metric histogram, and an AXI4-Lite slave gives the host access to everything. The block is implemented flat in sky130hd with seven OpenRAM macros.

![Routed block: the equalizer in the west zone, the detector loop in the channel between the two macro rows, the host interface east of it](runs/layout_final.png)

The picture is the final layout of release 1.0 (runs/release_1_0.rst), with fill, decap, tap and diode cells left out; the latest run's layout (runs/layout_59a6632.png) differs from it only in detail.

## Status: release 1.0, not signed off; latest run not signed off

Release 1.0 is commit 5992328. `make signoff` ran once on a clean checkout of it with build/ empty, at eight threads, in 218 minutes, and `signoff` gave **SIGNOFF FAIL** (runs/release_1_0.rst): 24 checks passed; slack failed on two stale pending rows, record because the figures had not been recorded; antenna (9 nets), clocks (16 pins) and electrical (236 pins) were open; the clock tree report failed. A second sign-off of that tree with --record was cut off when the machine was replaced and gave no verdict. `signoff --release` has not been run, since no run has given SIGNOFF PASS.

The latest run on a clean checkout is commit 59a6632: `make signoff THREADS=8 SIGNOFF_ARGS=--record` with the ECO round skipped (ECO_SKIP, with its reason), 112 minutes (runs/run_59a6632.rst). `signoff` gave **SIGNOFF FAIL**: 24 checks pass, among them DRC, LVS, IR drop, power, equivalence, crossings and gate-level simulation; slack fails on one setup endpoint at ss (-0.031 ns); clocks fails only on its stale pending row, since the tt clock edges are closed (0 of 6,089 pins over 150 ps); antenna (3 nets) and electrical (523 slew pins at ss) are open. Its figures are in runs/signoff.csv. Scan shift, the controllers' simulation (RTL and timed), the four-state reset simulation and the view check pass with their negatives failing; the clock tree report meets insertion and skew in func and shift for every domain and fails on scan_clk's insertion to the clk_axi registers in capture (4.48 ns) and 13 tree pins over 0.5 ns.

The next clean-checkout run, of commit d838102 (a buffer at each long SRAM input in place of diodes), stopped in its routing stage: the incremental global route after timing repair ended with congestion (GRT-0116), 27 minutes in. It gave no verdict. The routing stage now lets those incremental routes allow congestion, as the global routing stage does; rerun on that run's own placement it routed with 0 violations and 0 antenna nets (runs/run_59a6632.rst, last section).

Open, each in signoff/pending with its figure and cause: slew after routing, the setup path from eq_step to the equalizer's accumulators, scan_clk's capture insertion to the clk_axi registers, clock tree slew, and the ECO round's slew repair. The antenna row left the pending list after the working build below; run 59a6632 itself had 3 antenna nets.

In the working build (not a clean checkout; placement of commit 59a6632's inputs at eight threads, tree of commit e445e93, routing stage of the working tree with the SRAM input buffers and a 600 um bound on wire length, ECO round skipped), a partial sign-off (slack, electrical, antenna, clocks, routing) of the final layout gave: antennas 0 nets, slew 106 pins at ss (10 at tt, 6 at ff), setup -0.056 ns on 4 endpoints of the same path, clocks and routing passing (runs/runs.rst, row "working build, wire bound"). DRC, LVS and the other checks were not run on it.

## Targets and results

"59a6632" is the latest clean-checkout run (runs/run_59a6632.rst), "1.0" the release run (runs/release_1_0.rst). Other runs are named in runs/runs.rst.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Throughput | 1 decision per clk_ch cycle | 1.0 | sign-off bench, 59a6632 | closed |
| Sample-to-decision latency | fixed, at most 56 cycles | 52 in every run | sign-off bench, 59a6632 | closed |
| Size | about 37,000 cells | 42,989 synthesized at LINEAR_TAPS = 11 (41,287 before the changes against the freeze) | sign-off size, 59a6632 | 11 taps is the nearest allowed value |
| Macro area | 1,897,900 um2 or more | 1,897,943 um2 | sign-off goals, 59a6632 | closed |
| Outline | die area at most 5,001,000 um2 | die 3,162.56 x 1,581.28 um (5,000,893 um2) | sign-off goals, 59a6632 | closed |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage, 59a6632 | closed |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 100% | sign-off mutants, 59a6632 | closed |
| Gate-level simulation | every run on both netlists | 24 of 24, testmode on the stitched netlist included | sign-off gatesim, 59a6632 | closed |
| Equivalence, RTL match, structure, crossings | pass | equivalence 6 of 6, RTL 6 of 6, structure 7 of 7, crossings 16 of 16 | sign-off, 59a6632 | closed |
| Setup, func and capture at full speed (82 and 80 MHz) | 0 ns or more | -0.031 ns at ss on one endpoint (u_channel_registers eq_step[2] to u_eq_adapt), +3.36 tt, +4.06 ff (1.0: +0.020 ns at ss) | sign-off slack, 59a6632 | open |
| Hold, func and capture | 0 ns or more | +0.016 ns at ff, +0.082 tt, +0.270 ss | sign-off slack, 59a6632 | closed |
| Setup and hold, shift | 0 ns or more | setup +9.83 ns at ss; hold +0.016 ns at ff | sign-off slack, 59a6632 | closed |
| Slew and capacitance | Liberty and 0.5 ns | 523 slew pins over at ss (335 of them diode pins), 15 at tt, 6 at ff, worst 1.127 ns; no capacitance miss (1.0: 236) | sign-off electrical, 59a6632 | open |
| Clock edges | 150 ps at tt | 0 of 6,089 clock pins over, worst 124.5 ps (1.0: 16 pins, worst 200.9 ps) | sign-off clocks, 59a6632 | closed |
| Port skew | within the budgets | met in every mode and corner | sign-off clocks, 59a6632 | closed |
| Clock insertion delay | 3.5 ns, pin to flop | ss: clk_ch 3.46, clk_sys 3.15, clk_axi 3.12 ns; scan_clk to the clk_axi registers in capture 4.48 ns (1.0: 3.78, 4.46, 3.09, 4.40) | clock tree report, 59a6632 final layout | open (capture) |
| Clock skew per domain | 0.6 ns | ss: clk_ch 0.55, clk_sys 0.38, clk_axi 0.38 ns; clk_sys with clk_axi 0.41 ns; all three under scan_clk 0.55 ns (1.0: 0.82, 1.56, 0.51, 1.87, 1.80) | clock tree report, 59a6632 final layout | closed |
| Clock tree slew | 0.5 ns | 13 tree pins over, worst 0.516 ns (1.0: 25, worst 1.819 ns) | clock tree report, 59a6632 final layout | open |
| Routing, DRC, LVS | clean | 0 router violations, DRC 0, LVS clean | sign-off, 59a6632 | closed |
| Antennas | none | 3 nets on met4 at 2-kbyte SRAM din0 pins (1.0: 9) | sign-off antenna, 59a6632 | open |
| Global route overflow | none | none | global routing stage log, 59a6632 | closed |
| Power | (figure only) | 123.8 mW on the workload | sign-off power, 59a6632 | measured |
| Static IR drop | 3% per rail, fed at both ends of each met5 strap | 0.497% (8.94 mV) | sign-off ir, 59a6632 | closed for the block alone |
| Scan shift through every chain | every chain shifts | SCAN_SHIFT PASS, 8 chains, 6,069 flops; negatives fail | tests/scan_shift, 59a6632 | closed |
| Controllers' simulation | two pulses per capture, none in shift, no glitch, pulse widths | CONTROLLERS PASS on the RTL instances; CONTROLLERS TIMED PASS on the routed controllers with SDF at ss and ff; negatives fail in both | tests/controllers, 59a6632 | closed |
| Four-state reset simulation | no unknown control output after reset | RESET_X PASS; negative fails | tests/reset_x, 59a6632 | closed |
| Hand-off views | each model matches the flat block | VIEWS CHECK PASS for func, shift and capture at ss and ff; a model of another mode fails | scripts/check_views.sh, 59a6632 | closed |
| Floorplan rules | utilization, pin sides, macro orientation | FLOORPLAN CHECK PASS (pass 2 placement; later runs have the same placement script and inputs) | scripts/floorplan_check.tcl, pass 2 | not run on 1.0 or 59a6632 |
| ECO round | repairs the last misses on the routed database | routes the whole block again: on a copy of 59a6632's routed database setup -0.031 to +0.005 ns, antennas 3 to 1, 0 routing violations, but slew pins 523 to 1,018; on a copy of the wire-bound working build setup -0.056 to -0.012 ns, slew misses 106 to 80, antennas 0 to 2 (runs/eco_full_reroute.rst); skipped in the 59a6632 run | ECO copies | open |

## Open work

- Slew after routing: the misses sit on long nets (median span 1,130 um at 59a6632) that repair judged on global-route estimates, and on the diodes that antenna repair adds to them afterwards. The routing stage's repair now bounds every wire at 600 um; in the working build that took the slew pins at ss from 523 to 106 and the antenna nets from 3 to 0, with setup 0.025 ns worse on the same path.
- The ECO round routes now, but it adds diodes after its own slew repair and does not repair slew again after routing.
- scan_clk reaches u_test_mux_axi 2.2 ns after its north pin and waits for the other two muxes in shift, so the clk_axi registers' capture insertion is 4.5 ns; the pin's place or a separate capture path for clk_axi would change that.
- The one setup endpoint crosses the die from the host interface to the equalizer column.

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
