# eq_detector

eq_detector is the read channel core of an archival optical drive. It takes 8-bit ADC samples at 82 MHz, equalizes them with an adaptive Volterra filter (11 linear taps and six second-order terms, sign-error LMS), removes mark-length asymmetry with a 512-entry correction table that adapts frame by frame, and detects one bit per cycle with a 10-state Viterbi detector for a PR(1,2,2,2,1) target and a d=1 code. A clk_sys side keeps a capture buffer and a metric histogram, and an AXI4-Lite slave gives the host access to everything. The block is implemented flat in sky130hd with seven OpenRAM macros.

![Routed block: the equalizer in the west zone, the detector loop in the channel between the two macro rows, the host interface east of it](runs/layout_release_1_2.png)

The picture is the final layout of release 1.2 (runs/release_1_2.rst), with fill, decap, tap and diode cells left out; release 1.1's is runs/layout_release_1_1.png and release 1.0's runs/layout_final.png.

## Status: release 1.2 (commit 130036f), not signed off (SIGNOFF PASS for both layouts, clock tree report open); the flow in this checkout (commit 28f2108) passes sign-off and the clock tree report on a clean-checkout run, fails the view check, and is not released

The flow in this checkout is design D (from commit 5c1cca4; runs/design_d.rst) with the changes of commits 84bca20 and 28f2108 (runs/trials_1_3.rst): the routing stage routes every net in one session with nothing held, the ECO round routes only its edits, the corr_rw_wdata registers get a later clock, and the touch-up stage puts a repeater on a signal net that its largest driver leaves over the slew limit. `make signoff` here builds that layout and the channel reset ECO on it. Releases 1.1 and 1.2 are rebuilt from their own commits, fb267a5 and 130036f, with `make signoff THREADS=8` on a clean checkout (build/ empty), as their records say. `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean checkout of commit 28f2108 with build/ empty (runs/run_28f2108.rst, layout runs/layout_28f2108.png) gave **SIGNOFF PASS** for the flow's layout (28 checks; setup +0.043 ns at ss, hold +0.023 ns at ff) and CLOCK TREE PASS: scan_clk reaches every register within 3.31 ns in shift and 3.18 ns in capture, the three trees 0.520 ns apart. Every other project script passed except the hand-off view check, whose shift model at ss is 0.066 ns off the flat block on scan_in's hold (0.05 ns allowed), so make signoff fails and no release is made from it.


Release 1.2 is release 1.1 with the channel reset ECO, which gives a channel access in progress when rst_ch_n falls one defined AXI response (the specification, Changes against release 1.1). `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean checkout of commit 130036f with build/ empty rebuilt release 1.1's database unchanged, built the ECO on it and ran both sign-off configurations and the project's scripts on both layouts (runs/release_1_2.rst). The sign-off command gave **SIGNOFF PASS** for both: 28 checks for release 1.1's layout, with every figure as on release 1.1, and 29 for the ECO layout with signoff/eq_detector_eco.toml. Every project script passed on both layouts except the clock tree report, whose scan_clk rows are release 1.1's (4.40 to 4.44 ns against 3.5 ns), since the ECO leaves the clock trees as they were. make signoff therefore exited with an error, release 1.2 is not signed off, and `signoff run --release` was not run. The target is listed as missed in signoff/pending.

The ECO is a script on release 1.1's routed database (eco/, signoff/eq_detector_eco.toml). It synthesizes the patched RTL, proves its next-state logic against the released netlist, swaps the error flop of channel_registers in place for a scan flop without set, routes the nets that changed with every other net held as it was, and runs the released final stage.

| | Release 1.1 | Release 1.2 |
|---|---|---|
| Cells changed | | 1 (sdfstp_4 to sdfxtp_4, same place and name) |
| Cells added, removed, moved | | 0, 0, 0, and one antenna diode |
| Nets with new wires | | 16 by the DEF comparison (15 rerouted by sign-off's frozen check), all in the channel around the flop but one (runs/release_1_2.rst) |
| Cell area | 502,403 um2 | 502,398 um2 |
| Setup at ss (func, capture) | +0.0164 ns | +0.0177 ns |
| Hold at ff (func) | +0.0053 ns | +0.0053 ns |
| Hold at ff (shift) | +0.0654 ns | +0.0652 ns |
| Clock trees | | unchanged (sign-off frozen, clock_tree; clock tree report) |

### Release 1.1 (commit fb267a5), as recorded at its release

Release 1.1 is `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean checkout of commit fb267a5 with build/ empty (runs/release_1_1.rst). The sign-off command gave **SIGNOFF PASS** with 28 checks, and every project script passed except the clock tree report, which holds scan_clk's insertion to 3.5 ns in shift and in capture: scan_clk reaches the clk_axi registers 4.41 ns after its pin in capture and every tree 4.40 to 4.44 ns after it in shift. make signoff therefore exited with an error, and release 1.1 is not signed off. The target stays in signoff/pending with its cause.

Release 1.1 has the flow of commit c9f52ee, whose clean-checkout run gave the same sign-off figures (runs/run_c9f52ee.rst), with the directed cases for the review of the changes after the RTL freeze (doc/design_review.rst), the clock tree report's shift rows, and a retry of the global router on a usage count that wraps below zero. One designed scan_clk distribution, a hub below the column 1 to 2 gap with one buffer per controller (run 609332b, runs/run_609332b.rst), met scan_clk's insertion (3.45 ns in capture), but moving its pin moved the placement, which left setup at -0.058 ns and one clk_ch trunk at 0.864 ns. Two further designs have not been tried, so the target is not yet listed as missed.

Release 1.0 (commit 5992328, runs/release_1_0.rst) gave SIGNOFF FAIL and stays recorded as it was.

### scan_clk's insertion

Three designs of the scan_clk distribution, each with a run record, did not give a layout that meets every target, so the target is listed as missed in signoff/pending, and both releases keep release 1.1's trunks (4.40 to 4.44 ns). Design A moved the pin (run 609332b, runs/run_609332b.rst). Design B, one clkbuf_16 per mux at the pin driving its trunk in one stage with the trees not padded, met it at 3.27 ns on release 1.1's placement but missed setup by 0.049 ns, clk_axi's skew (0.63 ns) and the slew limit on one clk_axi trunk (runs/scan_clk_b.rst). Design C, release 1.1's trees with design B's trunks, missed it at the tree stage (runs/scan_clk_c.rst).

Design D takes design B and those changes into the flow (runs/design_d.rst): the wide clock trunks are routed first, alone, from global routes moved up from met1 and met2 to met3 and met4, and held while every other net routes; the ECO round keeps them; a touch-up stage after the ECO round sizes the drivers of nets over 0.46 ns, balances the three trees in shift with a delay cell ahead of a scan_clk pin buffer, and routes only what it edits. Trial D1 (commit 6b214c9, 8 threads, release 1.1's placement; partial sign-off, the clock tree report and the ECO's frozen check) gave CLOCK TREE PASS: scan_clk 3.22, 3.34 and 3.20 ns at most to the three trees in shift and 3.20 ns in capture, clk_ch 3.27, clk_sys 2.75 and clk_axi 2.72 ns, skew 0.46 ns at most per domain and 0.581 ns across the trees in shift, tree slew 0.467 ns at most. The two north-west trunks came to 383 and 396 ohms (1,140 and 1,113 ohms routed first from the global router's own guides). It missed setup at ss by 0.031 ns on the corr_table read-modify-write path and left 9 violations by sign-off's routing check where held trunks meet the pins of u_test_mux_axi's and u_occ_ch's muxes, which the router, holding those trunks, did not count. A trial of the routing stage alone with every net in one session, the trunks' guides moved up and nothing held (D2), routed the block with 0 router violations and the north-west trunks at 0.41 and 0.43 ns; it was not taken further.

Trial E (runs/trials_1_3.rst; commit 84bca20, release 1.1's placement, 8 threads; partial sign-off and the clock tree report, not signed off) routed every net in one session from the moved trunk guides with nothing held: sign-off routing found no violation. The ECO round repaired setup to 0.03 ns on the extraction and routed only its 732 nets in edit sessions, and setup was +0.045 ns after the round and +0.042 ns on the final layout. scan_clk reached 3.25, 3.31 and 3.18 ns at most in shift and 3.18 ns in capture, the three trees 0.520 ns apart in shift; clk_ch 3.31 ns. One net routed round the macros on met1 and met2, u_table_adapt/net6801, stayed at 1.096 ns at ss with a buf_16 driver, the only sign-off electrical miss.

Trials of design B that followed (runs/scan_clk_b_followup.rst, not signed off: sign-off's slack, electrical, clocks, routing and antenna checks and the clock tree report only, at other thread counts than the release's) mended its misses one cause at a time on release 1.1's placement: a repeater on clk_axi's 1.2 mm single-load trunk with clk_axi's branches balanced (skew 0.34 ns), the routing stage's clock buffer split from 0.38 ns (setup +0.022 ns, hold +0.023 ns), and a touch-up stage after the ECO round that sizes the drivers of the nets over the slew limit and routes only those nets (runs/scan_clk_b4.patch). scan_clk stayed at 3.22 to 3.26 ns in shift and capture. Two clk_ch trunks to the north-west corner, 1.39 mm with one load each, stayed at 0.51 to 0.52 ns, 350 um of each on met1 under a macro edge whose met3 long signal nets had taken; a repeater there, or met3 kept free along the macro edges, broke another target in each trial tried (B4', B5, B6, B7).

## Targets and results

"1.2" is the release 1.2 run (runs/release_1_2.rst) with the sign-off of the ECO layout (signoff/eq_detector_eco.toml) and the project's checks on it; the same run rebuilt release 1.1 and gave release 1.1's figures again. "1.1" is release 1.1's run (runs/release_1_1.rst), "1.0" release 1.0's (runs/release_1_0.rst). Other runs are named in runs/runs.rst.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Throughput | 1 decision per clk_ch cycle | 1.0 | sign-off bench, 1.1 and 1.2 | closed |
| Sample-to-decision latency | fixed, at most 56 cycles | 52 in every run | sign-off bench, 1.1 and 1.2 | closed |
| Size | about 37,000 cells | 42,984 synthesized at LINEAR_TAPS = 11 (1.1: 42,989) | sign-off size, 1.2 | 11 taps is the nearest allowed value |
| Macro area | 1,897,900 um2 or more | 1,897,943 um2 | sign-off goals, 1.1 and 1.2 | closed |
| Outline | die area at most 5,001,000 um2 | die 3,162.56 x 1,581.28 um (5,000,893 um2) | sign-off goals, 1.1 and 1.2 | closed |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage, 1.1 and 1.2 | closed |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 100% | sign-off mutants, 1.1 and 1.2 | closed |
| Gate-level simulation | every run on both netlists | 24 of 24 on the ECO netlists, with the channel reset cases | sign-off gatesim, 1.2 | closed |
| Equivalence, RTL match, structure, crossings | pass | equivalence 6 of 6, RTL 6 of 6, structure 7 of 7, crossings 16 of 16 | sign-off, 1.1 and 1.2 | closed |
| Setup, func and capture at full speed (82 and 80 MHz) | 0 ns or more | +0.018 ns at ss, +2.77 tt, +3.73 ff (1.1: +0.016; 609332b: -0.058; scan_clk design B: -0.049; design D trial D1: -0.031; trial E: +0.042; run 28f2108: +0.043) | sign-off slack, 1.2 | closed, thin |
| Hold, func and capture | 0 ns or more | +0.005 ns at ff, +0.068 tt, +0.289 ss | sign-off slack, 1.1 and 1.2 | closed, thin |
| Setup and hold, shift | 0 ns or more | setup +1.15 ns at ss; hold +0.065 ns at ff | sign-off slack, 1.1 and 1.2 | closed |
| Slew and capacitance | Liberty and 0.5 ns | no pin over at any corner; worst SRAM address pin 0.411 ns at ss (609332b: 22 pins, worst 0.883 ns; trial E: 6 pins of one net, 1.096 ns; run 28f2108: none; 1.0: 236) | sign-off electrical, 1.1 and 1.2 | closed |
| Clock edges | 150 ps at tt | no clock pin over, worst 125.5 ps | sign-off clocks, 1.1 and 1.2 | closed |
| Port skew | within the budgets | met in every mode and corner | sign-off clocks, 1.1 and 1.2 | closed |
| Clock insertion delay | 3.5 ns, pin to flop, in every mode | ss: clk_ch 3.25, clk_sys 3.09, clk_axi 3.08 ns; scan_clk in shift 4.40 to 4.44 ns, to the clk_axi registers in capture 4.41 ns (run 28f2108: clk_ch 3.31, clk_sys 2.73, clk_axi 2.72, scan_clk 3.31 in shift and 3.18 in capture; 609332b: scan_clk 3.37 to 3.55, capture 3.45, clk_ch 3.60; design B: scan_clk 3.27; design B trials B2 to B4: scan_clk 3.22 to 3.26, clk_ch 3.25 to 3.28; design D trial D1: scan_clk 3.34 in shift, 3.20 in capture, clk_ch 3.27; trial E: scan_clk 3.31 in shift, 3.18 in capture, clk_ch 3.31; 1.0: 3.78, 4.46, 3.09, 4.40) | clock tree report, 1.1 and 1.2 final layouts; D1's and E's final layouts; run 28f2108 | missed on both releases (scan_clk); met on run 28f2108, not released (view check) |
| Clock skew per domain | 0.6 ns | ss: clk_ch 0.42, clk_sys 0.47, clk_axi 0.33 ns; clk_sys with clk_axi 0.47 ns; all three under scan_clk 0.47 ns (609332b: clk_ch 0.98; design B: clk_axi 0.63; trials B2 to B4: clk_axi 0.33 to 0.34, all within; D1: clk_ch 0.46, all three in shift 0.581; E: clk_ch 0.46, all three in shift 0.520) | clock tree report, 1.1 and 1.2 final layouts | closed |
| Clock tree slew | 0.5 ns | no tree pin over, worst 0.476 ns (609332b: 3 over, worst 0.864 ns; design B: 2 over, worst 0.643 ns; trials B2 to B4: 1 to 2 over, worst 0.524 ns; D1: none over, worst 0.467 ns; E: none over, worst 0.476 ns) | clock tree report, 1.1 and 1.2 final layouts | closed |
| Routing, DRC, LVS | clean | 0 router violations, DRC 0, LVS clean (design D trial D1: 9 routing violations where held clock trunks meet mux pins; trial E: none; run 28f2108: routing, DRC and LVS clean) | sign-off, 1.1 and 1.2 | closed on both releases |
| Antennas | none | 0 nets | sign-off antenna, 1.1 and 1.2 | closed |
| Global route overflow | none | none | global routing stage log, 1.1 | closed |
| Power | (figure only) | 124.3 mW on the workload | sign-off power, 1.1 and 1.2 | measured |
| Static IR drop | 3% per rail, fed at both ends of each met5 strap | 0.498% (8.97 mV) | sign-off ir, 1.1 and 1.2 | closed for the block alone |
| Scan shift through every chain | every chain shifts | SCAN_SHIFT PASS, 8 chains, 6,069 flops; negatives fail | tests/scan_shift, 1.1 and 1.2 | closed |
| Controllers' simulation | two pulses per capture, none in shift, no glitch, pulse widths, exit resets | CONTROLLERS PASS on the RTL instances, with the exit-reset check; CONTROLLERS TIMED PASS on the routed controllers with SDF at ss and ff; negatives fail in both | tests/controllers, 1.1 | closed |
| Four-state reset simulation | no unknown control output after reset | RESET_X PASS, with the system memory test enable sampled; both negatives fail | tests/reset_x, 1.1 and 1.2 | closed |
| Hand-off views | each model matches the flat block | VIEWS CHECK PASS for func, shift and capture at ss and ff; a model of another mode fails (run 28f2108: FAIL, shift at ss, scan_in 0.066 ns off) | scripts/check_views.sh, 1.1 and 1.2; run 28f2108 | closed on both releases; open on the flow in this checkout |
| Floorplan rules | utilization, pin sides, macro orientation | FLOORPLAN CHECK PASS in CI on the placed database (the release run's placement equals c9f52ee's by checksum) | scripts/floorplan_check.tcl, make ci | closed |
| Channel reset ECO: cells | added 0, removed 0, resized at most 1, moved 0 | 0, 0, 1 (the error flop), 0, and one antenna diode; frozen 12 of 12 against release 1.1 (ports, pins, outline, placement, clock tree, netlist, logic, base layers but the listed cells, met5) | sign-off frozen and goals, 1.2 | closed |
| Channel reset ECO: outcome at rst_ch_n | one response per clk_axi edge of a channel access | the bench's resets_bridge run passes with the E1, E4, E6 and E9 cases; 8 of its cases fail on release 1.1's RTL | sign-off bench, 1.2 | closed |
| ECO round | repairs the last misses on the routed database; release 1.1's round then routes every signal net again (a second full routing pass), the flow's since commit 84bca20 routes only its edits | 1.1: 0 violations and 0 antenna nets after the second pass; setup -0.071 to +0.016 ns, slew misses 13 to 0. Trial E: 732 nets in edit sessions, 3 attempts, setup -0.020 to +0.045 ns after the round and +0.042 ns on the final layout | ECO stage log and sign-off, 1.1; trial E | closed on 1.1 |

## Open work

- scan_clk's insertion, 4.40 to 4.44 ns in shift and 4.41 ns to the clk_axi registers in capture on both releases, is listed as missed. The flow in this checkout meets it with every clock tree target and passes sign-off on a clean-checkout run (run 28f2108), but its shift model at ss misses the view check on scan_in by 0.016 ns over the 0.05 ns allowed, for a cause not yet found; a release needs that mended and make signoff again. The channel reset ECO's [frozen] table is the one taken on trial D1's layout; it names the error flop and the fill beside it, which stay where release 1.1's placement puts them, and it changes if the base layout changes there.
- The touch-up stage's shift delay is now measured on the extraction, but its smallest candidate adds about 0.2 ns: on trial E 0.217 ns for 0.146 ns wanted, the trees 0.520 ns apart in shift.
- Setup at ss is met by 0.018 ns and hold at ff by 0.005 ns on the releases. The worst setup paths are the corr_table read-modify-write paths into u_table_adapt's corr_rw_wdata registers; trial E met them by 0.042 ns with the ECO round's repair kept to the final layout.
- In the edit sessions of the ECO round, the touch-up stage and the channel reset ECO, a violation between two nets that a session routes can stay through the attempts (trial E0), and the router does not count a violation against a held net; sign-off's routing check judges the final layout.
- The ECO round puts a delay cell ahead of every chain's first flop. Cells only where shift hold asks for them were written and run on copies, and are not in the release flow (runs/eco_trials.rst).
- The channel reset ECO's router stops on one pin of an untouched reset net in every session (DRT-1231), and the script routes that net again (doc/design_review.rst, Known weaknesses).

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench, coverage and mutants in `signoff`, the model checks, the controllers' and four-state simulations, the flow through global placement, `signoff --early` on the placed database, and the floorplan and scan rules |
| `make cases` | writes the bench's cases in tests/cases from the reference model |
| `make place`, `make cts`, `make route`, `make eco`, `make touchup`, `make final` | the flow up to each stage; every stage saves a database in build/flow and is redone when the checksum of its scripts or inputs changes. The routing stage routes every net in one session, with the wide clock trunks' long met1 and met2 guides moved up. The ECO round runs by default: it repairs the routed database and routes only the nets that it edits, with every other net held; `ECO_SKIP=reason` passes the routed database on unchanged, and so does a round that fails, which then fails `make signoff`. The touch-up stage sizes the drivers of nets over 0.46 ns or puts a repeater on them, balances scan_clk's trees in shift and routes only what it edits; one that fails passes the ECO round's database on and fails `make signoff` |
| `make eco-build` | the channel reset ECO on the flow's touch-up database (eco/eco.mk; release 1.2 is the same script on release 1.1's database, commit 130036f): the patched RTL in a copy, its synthesis and equivalence with the released netlist, the flop swap, the routing of the nets that changed and the final stage, in build/eco |
| `make handoff` | the hand-off views of the channel reset ECO's layout in build/views (release 1.2's from commit 130036f): GDS, LEF, netlist, SPEF at ss, tt and ff, SDC per mode, a Liberty model per mode at ss and ff, scan chains |
| `make release-handoff` | the same views of the flow's own layout in build/views_1_1 (release 1.1's from commit fb267a5) |
| `make check-views` | the flow layout's models against the flat block's port slacks in their mode and corner (the ECO layout's run in make signoff) |
| `make controllers-timed` | the flow layout's routed controllers simulated with SDF delays at ss and ff (the ECO layout's run in make signoff) |
| `make signoff` | rebuilds the flow's layout (design D) to GDS and runs `signoff` with signoff/eq_detector.toml, the controllers' (untimed and timed), four-state and scan shift simulations, the view check and the clock tree report on it; then builds the ECO and runs `signoff` with signoff/eq_detector_eco.toml and the four-state (patched RTL), scan shift, timed controllers', view and clock tree checks on its layout. Every check runs, and the target fails if any did. `SIGNOFF_ARGS=--record` records both runs' figures in runs/signoff.csv |

build/ may be a link to a folder outside the checkout.

## Documents

- doc/specification.rst: the function, timing, clocking, resets, memories, floorplan and scan
- doc/interface.rst: ports, registers and the outcome of requests that meet
- doc/design_review.rst: the review findings and what covers them
- doc/integration.rst: notes for chip integration
- runs/: the table of runs and a record of each run that decided something
