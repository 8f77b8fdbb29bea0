# eq_detector

eq_detector is the read channel core of an archival optical drive. It takes 8-bit ADC samples at 82 MHz, equalizes them with an adaptive Volterra filter (11 linear taps and six second-order terms, sign-error LMS), removes mark-length asymmetry with a 512-entry correction table that adapts frame by frame, and detects one bit per cycle with a 10-state Viterbi detector for a PR(1,2,2,2,1) target and a d=1 code. A clk_sys side keeps a capture buffer and a metric histogram, and an AXI4-Lite slave gives the host access to everything. The block is implemented flat in sky130hd with seven OpenRAM macros.

![Routed block: the equalizer in the west zone, the detector loop in the channel between the two macro rows, the host interface east of it](runs/layout_release_1_3.png)

The picture is the final layout of release 1.3 (runs/release_1_3.rst), with fill, decap, tap and diode cells left out; release 1.2's is runs/layout_release_1_2.png, release 1.1's runs/layout_release_1_1.png and release 1.0's runs/layout_final.png.

## Status: release 1.3 (commit e5333fc), signed off

Release 1.3 is the channel reset ECO, release 1.2's function, on the layout of the flow in this checkout, design D (runs/design_d.rst, runs/trials_1_3.rst): scan_clk reaches each controller's mux through a trunk of its own from the pin, the wide clock trunks' long guides are moved up to met3 and met4, every net is routed in one session with nothing held, the corr_rw_wdata registers get a later clock, the ECO round routes only its edits, and a touch-up stage after it balances scan_clk's three trees in shift and mends the last slew misses. `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean checkout of commit e5333fc with build/ empty (runs/release_1_3.rst) gave **SIGNOFF PASS** for the base layout (28 checks, signoff/eq_detector.toml) and for the ECO layout (29 checks, signoff/eq_detector_eco.toml), every project script passed on both, and make signoff exited 0. The run was cut once by a full disk, after the base layout's sign-off, and was started again in the same checkout and build, which rebuilt no stage and ran that sign-off and every step after it again. `signoff run --release` then gave SIGNOFF PASS for each configuration from that build, each with its own output folder (29 checks for the base layout and 30 for the ECO layout, the run record among them), and `make handoff` wrote the ECO layout's views, on which the view check and the controllers' timed simulation passed again. Both configurations and every target below are met, so release 1.3 is signed off.

An integrator of release 1.2 keeps the pins, outline, obstructions, scan chains and port budgets, and takes new clock latencies, Liberty models, netlist, GDS and SPEF (doc/integration.rst, Changes from release 1.2).

Release 1.3's figures, from that run at ss (100 C, 1.60 V) unless stated; the clock tree report measures pin to flop through the controller, on the kit's extraction. The ECO layout's clock tree report gives the base layout's figures to the picosecond, since the ECO leaves the trees as they were (frozen 12 of 12).

| Target | Limit | Release 1.3 (ECO layout) | Base layout |
|---|---|---|---|
| clk_ch insertion and skew, func and capture | 3.5 ns, 0.6 ns | 2.855 to 3.311 ns, skew 0.456 ns (ff: 1.043 to 1.207, 0.164) | same |
| clk_sys insertion and skew, func and capture | 3.5 ns, 0.6 ns | 2.299 to 2.728 ns, 0.429 ns (ff: 0.839 to 1.008, 0.169) | same |
| clk_axi insertion and skew, func | 3.5 ns, 0.6 ns | 2.388 to 2.723 ns, 0.335 ns (ff: 0.860 to 0.995, 0.135); with clk_sys 0.429 ns | same |
| scan_clk insertion, shift | 3.5 ns | to the clk_ch tree 2.792 to 3.248 ns, clk_sys tree 2.883 to 3.312, clk_axi tree 2.842 to 3.177 (ff: 1.244 at most) | same |
| scan_clk spread across the three trees, shift | 0.6 ns | 0.520 ns (ff: 0.182) | same |
| scan_clk insertion and skew, capture (clk_axi registers) | 3.5 ns, 0.6 ns | 2.842 to 3.177 ns, 0.335 ns | same |
| Clock tree slew | 0.5 ns | 0.476 ns at worst over 7,391 tree pins | same |
| Setup, func and capture | 0 ns or more | +0.046 ns, u_corr_table_1/rw_rdata[2] to u_table_adapt/corr_rw_wdata[0] (tt +2.924, ff +3.822) | +0.043 ns, same path |
| Setup, shift | 0 ns or more | +1.097 ns (recovery, rst_ch_n to u_eq_adapt/g_coef[3].acc[8]) | same |
| Hold, func | 0 ns or more | +0.023 ns at ff, s_axi_awaddr[15] to u_axi_slave/aw_address[13]; +0.335 ns at ss | same |
| Hold, shift and capture | 0 ns or more | +0.051 ns at ff, u_table_adapt/read_error[4] to wait_error[4]; +0.383 ns at ss | +0.052 ns at ff |
| Slew, capacitance, routing, DRC, LVS, antennas | clean | electrical 28 of 28, routing 6 of 6, DRC 3 of 3, LVS 11 of 11, 0 antenna nets | same |
| Channel reset ECO | added 0, removed 0, resized at most 1, moved 0 | 0, 0, 1, 0; 9 nets rerouted, no diode; frozen 12 of 12 | |
| Hand-off views | each model matches the flat block within 0.05 ns | VIEWS CHECK PASS, every model within 0.004 ns; negative fails | same |

Setup at ss on the corr_table read-modify-write path, the worst at every step: -0.020 ns after the routing stage, +0.045 ns after the ECO round, +0.043 ns on the final layout and +0.046 ns on the ECO layout (trial D1, before the path's fix: -0.031 ns on its final layout; runs/trials_1_3.rst gives the path's parts before and after).

### Release 1.2 (commit 130036f), as recorded at its release

Release 1.2 is release 1.1 with the channel reset ECO, which gives a channel access in progress when rst_ch_n falls one defined AXI response (the specification, Changes against release 1.1). `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean checkout of commit 130036f with build/ empty rebuilt release 1.1's database unchanged, built the ECO on it and ran both sign-off configurations and the project's scripts on both layouts (runs/release_1_2.rst). The sign-off command gave **SIGNOFF PASS** for both: 28 checks for release 1.1's layout, with every figure as on release 1.1, and 29 for the ECO layout with signoff/eq_detector_eco.toml. Every project script passed on both layouts except the clock tree report, whose scan_clk rows are release 1.1's (4.40 to 4.44 ns against 3.5 ns), since the ECO leaves the clock trees as they were. make signoff therefore exited with an error, release 1.2 is not signed off, and `signoff run --release` was not run. The target was listed as missed in signoff/pending until release 1.3 met it.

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

### Rebuilding releases 1.1 and 1.2

Each release is rebuilt from its own commit with `make signoff THREADS=8` on a clean checkout with build/ empty: commit fb267a5 for release 1.1 (its layout, views in build/views_1_1) and commit 130036f for release 1.2 (release 1.1's layout again, and the channel reset ECO on it, views in build/views). Both runs are deterministic at eight threads: release 1.2's run rebuilt release 1.1's databases with the same checksums (runs/release_1_2.rst).

### scan_clk's insertion

Releases 1.1 and 1.2 keep release 1.1's trunks (4.40 to 4.44 ns). Three designs of the scan_clk distribution, each with a run record, did not give a layout that meets every target, and the fourth, design D with the changes of trials E and E2, is release 1.3's. The history: Design A moved the pin (run 609332b, runs/run_609332b.rst). Design B, one clkbuf_16 per mux at the pin driving its trunk in one stage with the trees not padded, met it at 3.27 ns on release 1.1's placement but missed setup by 0.049 ns, clk_axi's skew (0.63 ns) and the slew limit on one clk_axi trunk (runs/scan_clk_b.rst). Design C, release 1.1's trees with design B's trunks, missed it at the tree stage (runs/scan_clk_c.rst).

Design D takes design B and those changes into the flow (runs/design_d.rst): the wide clock trunks are routed first, alone, from global routes moved up from met1 and met2 to met3 and met4, and held while every other net routes; the ECO round keeps them; a touch-up stage after the ECO round sizes the drivers of nets over 0.46 ns, balances the three trees in shift with a delay cell ahead of a scan_clk pin buffer, and routes only what it edits. Trial D1 (commit 6b214c9, 8 threads, release 1.1's placement; partial sign-off, the clock tree report and the ECO's frozen check) gave CLOCK TREE PASS: scan_clk 3.22, 3.34 and 3.20 ns at most to the three trees in shift and 3.20 ns in capture, clk_ch 3.27, clk_sys 2.75 and clk_axi 2.72 ns, skew 0.46 ns at most per domain and 0.581 ns across the trees in shift, tree slew 0.467 ns at most. The two north-west trunks came to 383 and 396 ohms (1,140 and 1,113 ohms routed first from the global router's own guides). It missed setup at ss by 0.031 ns on the corr_table read-modify-write path and left 9 violations by sign-off's routing check where held trunks meet the pins of u_test_mux_axi's and u_occ_ch's muxes, which the router, holding those trunks, did not count. A trial of the routing stage alone with every net in one session, the trunks' guides moved up and nothing held (D2), routed the block with 0 router violations and the north-west trunks at 0.41 and 0.43 ns; it was not taken further.

Trial E (runs/trials_1_3.rst; commit 84bca20, release 1.1's placement, 8 threads; partial sign-off and the clock tree report, not signed off) routed every net in one session from the moved trunk guides with nothing held: sign-off routing found no violation. The ECO round repaired setup to 0.03 ns on the extraction and routed only its 732 nets in edit sessions, and setup was +0.045 ns after the round and +0.042 ns on the final layout. scan_clk reached 3.25, 3.31 and 3.18 ns at most in shift and 3.18 ns in capture, the three trees 0.520 ns apart in shift; clk_ch 3.31 ns. One net routed round the macros on met1 and met2, u_table_adapt/net6801, stayed at 1.096 ns at ss with a buf_16 driver, the only sign-off electrical miss. Commit 28f2108 gives such a net a repeater in the touch-up stage; its clean-checkout run (runs/run_28f2108.rst) met every target but the view check, whose models were written with ideal port slews, and commit e5333fc, which writes them at the drivers' transitions, is release 1.3.

Trials of design B that followed (runs/scan_clk_b_followup.rst, not signed off: sign-off's slack, electrical, clocks, routing and antenna checks and the clock tree report only, at other thread counts than the release's) mended its misses one cause at a time on release 1.1's placement: a repeater on clk_axi's 1.2 mm single-load trunk with clk_axi's branches balanced (skew 0.34 ns), the routing stage's clock buffer split from 0.38 ns (setup +0.022 ns, hold +0.023 ns), and a touch-up stage after the ECO round that sizes the drivers of the nets over the slew limit and routes only those nets (runs/scan_clk_b4.patch). scan_clk stayed at 3.22 to 3.26 ns in shift and capture. Two clk_ch trunks to the north-west corner, 1.39 mm with one load each, stayed at 0.51 to 0.52 ns, 350 um of each on met1 under a macro edge whose met3 long signal nets had taken; a repeater there, or met3 kept free along the macro edges, broke another target in each trial tried (B4', B5, B6, B7).

## Targets and results

"1.3" is the release 1.3 run (runs/release_1_3.rst): the sign-off of the ECO layout (signoff/eq_detector_eco.toml) and of the base layout (signoff/eq_detector.toml), and the project's checks on both. "1.2" is release 1.2's run (runs/release_1_2.rst), "1.1" release 1.1's (runs/release_1_1.rst), "1.0" release 1.0's (runs/release_1_0.rst). Other runs are named in runs/runs.rst. Figures are the ECO layout's unless the base is named.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Throughput | 1 decision per clk_ch cycle | 1.0 | sign-off bench, 1.3 | closed |
| Sample-to-decision latency | fixed, at most 56 cycles | 52 in every run | sign-off bench, 1.3 | closed |
| Size | about 37,000 cells | 42,984 synthesized at LINEAR_TAPS = 11 (base: 42,989) | sign-off size, 1.3 | 11 taps is the nearest allowed value |
| Macro area | 1,897,900 um2 or more | 1,897,943 um2 | sign-off goals, 1.3 | closed |
| Outline | die area at most 5,001,000 um2 | die 3,162.56 x 1,581.28 um (5,000,893 um2) | sign-off goals, 1.3 | closed |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage, 1.3 | closed |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 100% | sign-off mutants, 1.3 | closed |
| Gate-level simulation | every run on both netlists | 24 of 24 on the ECO netlists, with the channel reset cases | sign-off gatesim, 1.3 | closed |
| Equivalence, RTL match, structure, crossings | pass | equivalence 6 of 6, RTL 6 of 6, structure 7 of 7, crossings 16 of 16 | sign-off, 1.3 | closed |
| Setup, func and capture at full speed (82 and 80 MHz) | 0 ns or more | +0.046 ns at ss (base +0.043), +2.92 tt, +3.82 ff; worst path u_corr_table_1/rw_rdata[2] to u_table_adapt/corr_rw_wdata[0] (1.2: +0.018; 1.1: +0.016; trial D1: -0.031) | sign-off slack, 1.3 | closed, thin |
| Hold, func and capture | 0 ns or more | +0.023 ns at ff (func), +0.051 ff (capture), +0.335 ss (1.2 and 1.1: +0.005 at ff) | sign-off slack, 1.3 | closed, thin |
| Setup and hold, shift | 0 ns or more | setup +1.10 ns at ss; hold +0.051 ns at ff | sign-off slack, 1.3 | closed |
| Slew and capacitance | Liberty and 0.5 ns | no pin over at any corner (trial E: 6 pins of one net, 1.096 ns, mended by the touch-up repeater; 609332b: 22 pins; 1.0: 236) | sign-off electrical, 1.3 | closed |
| Clock edges | 150 ps at tt | no clock pin over, worst 124.5 ps | sign-off clocks, 1.3 | closed |
| Port skew | within the budgets | met in every mode and corner | sign-off clocks, 1.3 | closed |
| Clock insertion delay | 3.5 ns, pin to flop, in every mode | ss: clk_ch 3.311, clk_sys 2.728, clk_axi 2.723 ns; scan_clk in shift 3.312 ns at most, in capture 3.177 ns (1.1 and 1.2: scan_clk 4.40 to 4.44 in shift, 4.41 in capture; 609332b: 3.37 to 3.55; design B: 3.27; D1: 3.34; 1.0: 4.46) | clock tree report, 1.3 (both layouts) | closed on 1.3; missed on 1.1 and 1.2 |
| Clock skew per domain | 0.6 ns | ss: clk_ch 0.456, clk_sys 0.429, clk_axi 0.335 ns; clk_sys with clk_axi 0.429 ns; all three under scan_clk in shift 0.520 ns (1.1 and 1.2: 0.42 to 0.47; 609332b: clk_ch 0.98; design B: clk_axi 0.63; D1: 0.581 in shift) | clock tree report, 1.3 | closed |
| Clock tree slew | 0.5 ns | no tree pin over, worst 0.476 ns (609332b: worst 0.864 ns; design B: 0.643 ns; trials B2 to B4: 0.524 ns) | clock tree report, 1.3 | closed |
| Routing, DRC, LVS | clean | 0 router violations, routing 6 of 6, DRC 0, LVS clean, on both layouts (trial D1: 9 routing violations where held clock trunks meet mux pins) | sign-off, 1.3 | closed |
| Antennas | none | 0 nets | sign-off antenna, 1.3 | closed |
| Global route overflow | none | none | global routing stage log, 1.3 | closed |
| Power | (figure only) | 124.1 mW on the workload (base 124.3 mW) | sign-off power, 1.3 | measured |
| Static IR drop | 3% per rail, fed at both ends of each met5 strap | 0.497% (8.95 mV) (base 0.498%) | sign-off ir, 1.3 | closed for the block alone |
| Scan shift through every chain | every chain shifts | SCAN_SHIFT PASS, 8 chains, 6,069 flops; negatives fail | tests/scan_shift, 1.3 (both layouts) | closed |
| Controllers' simulation | two pulses per capture, none in shift, no glitch, pulse widths, exit resets | CONTROLLERS PASS on the RTL instances, with the exit-reset check; CONTROLLERS TIMED PASS on the routed controllers with SDF at ss and ff, on both layouts; negatives fail in both | tests/controllers, 1.3 | closed |
| Four-state reset simulation | no unknown control output after reset | RESET_X PASS on the released and the patched RTL, with the system memory test enable sampled; both negatives fail | tests/reset_x, 1.3 | closed |
| Hand-off views | each model matches the flat block | VIEWS CHECK PASS for func, shift and capture at ss and ff on both layouts, every model within 0.004 ns; a model of another mode fails (run 28f2108: FAIL, shift at ss, scan_in 0.066 ns off, with models written at ideal port slews) | scripts/check_views.sh, 1.3 | closed |
| Floorplan rules | utilization, pin sides, macro orientation | FLOORPLAN CHECK PASS in CI on the placed database (release 1.3's placement equals release 1.1's by checksum) | scripts/floorplan_check.tcl, make ci | closed |
| Channel reset ECO: cells | added 0, removed 0, resized at most 1, moved 0 | 0, 0, 1 (the error flop), 0, no diode; 9 nets rerouted; frozen 12 of 12 against the base layout | sign-off frozen and goals, 1.3 | closed |
| Channel reset ECO: outcome at rst_ch_n | one response per clk_axi edge of a channel access | the bench's resets_bridge run passes with the E1, E4, E6 and E9 cases; 8 of its cases fail on release 1.1's RTL | sign-off bench, 1.3 | closed |
| ECO round | repairs the last misses on the routed database and routes only its edits | 268 new or changed cells, setup -0.020 ns to +0.045 ns on the extraction, +0.043 ns on the final base layout (1.1's round routed every signal net again: -0.071 to +0.016 ns) | ECO stage log and sign-off, 1.3 | closed |

## Open work

- Setup at ss is met by 0.046 ns on the ECO layout (0.043 ns on the base) and hold at ff by 0.023 ns. The worst setup paths are the corr_table read-modify-write paths into u_table_adapt's corr_rw_wdata registers; their margin comes from the ECO round's sizing on the extraction with only its edits routed after it (runs/trials_1_3.rst).
- The touch-up stage's shift delay is measured on the extraction, but its smallest candidate adds about 0.2 ns: 0.217 ns for 0.146 ns wanted, the trees 0.520 ns apart in shift against 0.6 ns.
- In the edit sessions of the ECO round, the touch-up stage and the channel reset ECO, a violation between two nets that a session routes can stay through the attempts (trial E0), and the router does not count a violation against a held net; sign-off's routing check judges the final layout.
- The ECO round puts a delay cell ahead of every chain's first flop. Cells only where shift hold asks for them were written and run on copies, and are not in the release flow (runs/eco_trials.rst).
- The channel reset ECO's router stops on one pin of an untouched reset net in every session (DRT-1231), and the script routes that net again (doc/design_review.rst, Known weaknesses). Its [frozen] table names the error flop and the fill beside it where release 1.1's placement, which design D keeps, puts them; it changes if the base placement changes there.
- The Liberty models are scalar at their ports, taken at the transitions that the constraints' buf_2 drivers give; a top with other drivers moves their arcs (doc/integration.rst, Views).

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench, coverage and mutants in `signoff`, the model checks, the controllers' and four-state simulations, the flow through global placement, `signoff --early` on the placed database, and the floorplan and scan rules |
| `make cases` | writes the bench's cases in tests/cases from the reference model |
| `make place`, `make cts`, `make route`, `make eco`, `make touchup`, `make final` | the flow up to each stage; every stage saves a database in build/flow and is redone when the checksum of its scripts or inputs changes. The routing stage routes every net in one session, with the wide clock trunks' long met1 and met2 guides moved up. The ECO round runs by default: it repairs the routed database and routes only the nets that it edits, with every other net held; `ECO_SKIP=reason` passes the routed database on unchanged, and so does a round that fails, which then fails `make signoff`. The touch-up stage sizes the drivers of nets over 0.46 ns or puts a repeater on them, balances scan_clk's trees in shift and routes only what it edits; one that fails passes the ECO round's database on and fails `make signoff` |
| `make eco-build` | the channel reset ECO on the flow's touch-up database (eco/eco.mk; release 1.2 is the same script on release 1.1's database, commit 130036f): the patched RTL in a copy, its synthesis and equivalence with the released netlist, the flop swap, the routing of the nets that changed and the final stage, in build/eco |
| `make handoff` | the hand-off views of release 1.3, the channel reset ECO's layout, in build/views (release 1.2's from commit 130036f): GDS, LEF, netlist, SPEF at ss, tt and ff, SDC per mode, a Liberty model per mode at ss and ff, scan chains |
| `make release-handoff` | the same views of the base layout, the flow's own without the ECO, in build/views_1_1 (release 1.1's from commit fb267a5); each Liberty model is written at the input transitions that a session before it measures with the mode's port drivers |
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
