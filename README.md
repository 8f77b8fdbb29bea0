# eq_detector

eq_detector is the read channel core of an archival optical drive. It takes 8-bit ADC samples at 82 MHz, equalizes them with an adaptive Volterra filter (11 linear taps and six second-order terms, sign-error LMS), removes mark-length asymmetry with a 512-entry correction table that adapts frame by frame, and detects one bit per cycle with a 10-state Viterbi detector for a PR(1,2,2,2,1) target and a d=1 code. A clk_sys side keeps a capture buffer and a metric histogram, and an AXI4-Lite slave gives the host access to everything. The block is implemented flat in sky130hd with seven OpenRAM macros.

![Routed block: the equalizer in the west zone, the detector loop in the channel between the two macro rows, the host interface east of it](runs/layout_release_1_4.png)

The picture is the final layout of release 1.4 (runs/release_1_4.rst), with fill, decap, tap and diode cells left out. Earlier releases' pictures are in runs/ beside their records.

## Status: release 1.4 (commit 9fd430d), signed off: make signoff on a clean checkout gave SIGNOFF PASS on both layouts

Release 1.4 is the channel reset ECO on a layout that the flow in this checkout makes: design D (runs/design_d.rst), whose stages that repair in the shift mode now read it into a cleared timer and read the flow's constraints back the same way, and whose shift mode times scan_en to scan_clk with the scan ports' 20 ns budget. The ECO round also routes again every net whose wires its antenna repair made or changed. `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean clone, whose stages up to global routing were built at commit 92bc237 with the same inputs, ran at commit 73f8a8b (runs/release_1_4.rst). It gave **SIGNOFF PASS** for the base layout (28 checks, signoff/eq_detector.toml), and every project script passed on the base and on the ECO layout. The channel reset ECO's sign-off (signoff/eq_detector_eco.toml) passed every check but frozen, since on this layout the ECO placed an antenna diode (eco_diode_4) and placed the fill around it again, which its [frozen] table did not name; make signoff therefore exited with an error. Commit 92d3063 names them in the table, and `signoff run --release` on the same build then gave **SIGNOFF PASS** for both configurations, each with its own output folder (29 checks for the base layout and 30 for the ECO layout, frozen 12 of 12). `make handoff` wrote the ECO layout's views. `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a new clean clone of commit 9fd430d (the same stage inputs and the corrected table) then ran through in one run: every database to 8_eco.odb has the 73f8a8b run's checksum, the base layout gave **SIGNOFF PASS** (29 checks, lock among them), the ECO layout **SIGNOFF PASS** (30 checks, frozen 12 of 12), every project script passed on both, and make exited with status 0 (runs/release_1_4.rst, make signoff on a clean checkout of commit 9fd430d). The figures below are that run's; they equal the 73f8a8b run's.

An integrator of release 1.3 keeps the pins, outline, obstructions, scan chains and the other port budgets. The shift SDC and model now carry scan_en's budget, and the latencies, models, netlist, GDS and SPEF are new (doc/integration.rst, Changes from release 1.3).

Release 1.4's figures for the base layout, from that run at ss (100 C, 1.60 V) unless stated; the clock tree report measures pin to flop through the controller, on the kit's extraction.

| Target | Limit | Release 1.4, base layout |
|---|---|---|
| clk_ch insertion and skew, func and capture | 3.5 ns, 0.6 ns | 2.854 to 3.312 ns, skew 0.458 ns (ff: 1.044 to 1.211, 0.167) |
| clk_sys insertion and skew, func and capture | 3.5 ns, 0.6 ns | 2.299 to 2.730 ns, 0.431 ns (ff: 0.838 to 1.009, 0.170) |
| clk_axi insertion and skew, func | 3.5 ns, 0.6 ns | 2.392 to 2.721 ns, 0.329 ns (ff: 0.862 to 0.994, 0.132); with clk_sys 0.431 ns |
| scan_clk insertion, shift | 3.5 ns | to the clk_ch tree 2.786 to 3.244 ns, clk_sys tree 2.887 to 3.318, clk_axi tree 2.847 to 3.176 (ff: 1.247 at most) |
| scan_clk spread across the three trees, shift | 0.6 ns | 0.532 ns (ff: 0.186) |
| scan_clk insertion and skew, capture (clk_axi registers) | 3.5 ns, 0.6 ns | 2.847 to 3.176 ns, 0.329 ns |
| Clock tree slew | 0.5 ns | 0.470 ns at worst over 7,391 tree pins |
| Setup, func and capture | 0 ns or more | +0.025 ns, u_corr_table_1/rw_rdata[3] to u_table_adapt/corr_rw_wdata[0] (tt +2.874, ff +3.793) |
| Setup, shift | 0 ns or more | +1.115 ns (recovery, rst_ch_n); scan_en to the scan enables +4.463 ns |
| Hold, func | 0 ns or more | +0.022 ns at ff, s_axi_awaddr[15] to u_axi_slave/aw_address[13]; +0.328 ns at ss |
| Hold, shift and capture | 0 ns or more | +0.051 ns at ff, u_table_adapt/read_error[4] to wait_error[4]; +0.379 ns at ss |
| Slew, capacitance, routing, DRC, LVS, antennas | clean | electrical 28 of 28, routing 6 of 6, DRC 3 of 3, LVS 11 of 11, 0 antenna nets |
| Hand-off views | each model matches the flat block within 0.05 ns | VIEWS CHECK PASS, every model within 0.004 ns, scan_en's arcs among them; negative fails |


### Earlier releases

| Release | Commit | What it is | Verdict | Record |
|---|---|---|---|---|
| 1.3 | e5333fc (record 92bc237) | the channel reset ECO on design D's layout, before the second-mode and scan_en changes | SIGNOFF PASS for both configurations, every project script passed | runs/release_1_3.rst |
| 1.2 | 130036f | release 1.1 with the channel reset ECO | SIGNOFF PASS for both configurations; the clock tree report missed scan_clk's insertion (4.40 to 4.44 ns), so not signed off | runs/release_1_2.rst |
| 1.1 | fb267a5 | the flow's first layout to pass the sign-off command | SIGNOFF PASS; scan_clk's insertion missed as in 1.2, so not signed off | runs/release_1_1.rst |
| 1.0 | 5992328 | first full pass | SIGNOFF FAIL | runs/release_1_0.rst |

Each release is rebuilt from its own commit with `make signoff THREADS=8` on a clean checkout with build/ empty; the runs are deterministic at eight threads. The scan_clk distributions that were tried before design D (designs A to C and the trials of design B) are recorded in runs/run_609332b.rst, runs/scan_clk_b.rst, runs/scan_clk_b_followup.rst and runs/scan_clk_c.rst, and their patches in runs/ apply at the commits those records name. None of them is part of the build or of CI.

## Targets and results

"1.4" is the release 1.4 run (runs/release_1_4.rst): the sign-off of the base layout (signoff/eq_detector.toml) and the project's checks on both layouts, and the release runs of both configurations after the ECO's [frozen] table was corrected. "1.3" is release 1.3's run (runs/release_1_3.rst); older runs are named in runs/runs.rst. Figures are the base layout's.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Throughput | 1 decision per clk_ch cycle | 1.0 | sign-off bench, 1.4 | closed |
| Sample-to-decision latency | fixed, at most 56 cycles | 52 in every run | sign-off bench, 1.4 | closed |
| Size | about 37,000 cells (the locked limits' 37,000, which allow 55,500) | 42,989 synthesized at LINEAR_TAPS = 11, 40,986 logic cells in the layout | sign-off size, 1.4 | closed; 11 taps is the nearest allowed value |
| Macro area | 1,897,900 um2 or more | 1,897,943 um2 | sign-off goals, 1.4 | closed |
| Outline | die area at most 5,001,000 um2 | die 3,162.56 x 1,581.28 um (5,000,893 um2) | sign-off goals, 1.4 | closed |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage, 1.4 | closed |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 100% | sign-off mutants, 1.4 | closed |
| Gate-level simulation | every run on both netlists | 24 of 24 on the base and on the ECO netlists, with the channel reset cases | sign-off gatesim, 1.4 | closed |
| Equivalence, RTL match, structure, crossings | pass | equivalence 6 of 6, RTL 6 of 6, structure 7 of 7, crossings 19 of 19 | sign-off, 1.4 | closed |
| Setup, func and capture at full speed (82 and 80 MHz) | 0 ns or more | +0.025 ns at ss, +2.87 tt, +3.79 ff; worst path u_corr_table_1/rw_rdata[3] to u_table_adapt/corr_rw_wdata[0] (1.3: +0.043 on the base) | sign-off slack, 1.4 | closed, thin |
| Hold, func and capture | 0 ns or more | +0.022 ns at ff (func, s_axi_awaddr[15] to u_axi_slave/aw_address[13]), +0.051 ff (capture), +0.328 ss | sign-off slack, 1.4 | closed, thin |
| Setup and hold, shift, scan_en included | 0 ns or more | setup +1.115 ns at ss (recovery, rst_ch_n), scan_en to the scan enables +4.463 ns; hold +0.051 ns at ff | sign-off slack, 1.4 | closed |
| Port budgets, scan_en in shift | input 0 to 20 ns to scan_clk | in the shift SDC, the hand-off SDC and the shift models; port skew of scan_clk 0.254 ns over 6,069 port registers | sign-off sdc and clocks, views, 1.4 | closed |
| Slew and capacitance | Liberty and 0.5 ns | no pin over at any corner | sign-off electrical, 1.4 | closed |
| Clock edges | 150 ps at tt | no clock pin over, worst 124.8 ps | sign-off clocks, 1.4 | closed |
| Clock insertion delay | 3.5 ns, pin to flop, in every mode | ss: clk_ch 3.312, clk_sys 2.730, clk_axi 2.721 ns; scan_clk in shift 3.318 ns at most, in capture 3.176 ns | clock tree report, 1.4 | closed |
| Clock skew per domain | 0.6 ns | ss: clk_ch 0.458, clk_sys 0.431, clk_axi 0.329 ns; clk_sys with clk_axi 0.431 ns; all three under scan_clk in shift 0.532 ns | clock tree report, 1.4 | closed |
| Clock tree slew | 0.5 ns | no tree pin over, worst 0.470 ns | clock tree report, 1.4 | closed |
| Routing, DRC, LVS | clean | 0 router violations, routing 6 of 6, DRC 0, LVS 11 of 11 (the second attempt of the run: routing 4 of 19 and an LVS short, from wires made from global routes, mended in commit 73f8a8b) | sign-off, 1.4 | closed |
| Antennas | none | 0 nets | sign-off antenna, 1.4 | closed |
| Global route overflow | none | none | global routing stage log, 1.4 | closed |
| Power | (figure only) | 124.3 mW on the workload | sign-off power, 1.4 | measured |
| Static IR drop | 3% per rail, fed at both ends of each met5 strap | 0.498% (8.97 mV) | sign-off ir, 1.4 | closed for the block alone |
| Scan shift through every chain | every chain shifts | SCAN_SHIFT PASS, 8 chains; negatives fail | tests/scan_shift, 1.4 (both layouts) | closed |
| Controllers' simulation | two pulses per capture, none in shift, no glitch, pulse widths, exit resets | CONTROLLERS PASS on the RTL instances; CONTROLLERS TIMED PASS on the routed controllers at ss and ff; negatives fail | tests/controllers, 1.4 (timed on both layouts) | closed |
| Four-state reset simulation | no unknown control output after reset | RESET_X PASS, both negatives fail | tests/reset_x, 1.4 | closed |
| Hand-off views | each model matches the flat block within 0.05 ns | VIEWS CHECK PASS for func, shift and capture at ss and ff, every model within 0.004 ns; a model of another mode fails | scripts/check_views.sh, 1.4 (both layouts) | closed |
| Floorplan rules | utilization, pin sides, macro orientation | FLOORPLAN CHECK PASS in CI on the placed database | scripts/floorplan_check.tcl, make ci | closed |
| Channel reset ECO | SIGNOFF PASS with its own configuration; added 0, removed 0, resized at most 1, moved 0 | SIGNOFF PASS with --release (30 checks) after the [frozen] table named the antenna diode eco_diode_4 and the fill around it (frozen 11 of 12 before, 12 of 12 after); 0, 0, 1 (the error flop), 0; 14 nets rerouted; setup +0.027 ns, hold +0.022 ns at ff | sign-off, 1.4 (clean checkout of 9fd430d: SIGNOFF PASS, 30 checks, frozen 12 of 12) | closed |
| ECO round | repairs the last misses on the routed database and routes only its edits | setup -0.032 to +0.023 ns on the extraction, hold +0.051 ns; 779 nets routed in two attempts | ECO stage log, 1.4 | closed |

## Open work

- Setup at ss is met by 0.025 ns and hold at ff by 0.022 ns. The worst setup paths are the corr_table read-modify-write paths into u_table_adapt's corr_rw_wdata registers. The worst hold path is an AXI port path, which the ECO round measured at +0.051 ns; the flow's constraints take the port delays from the register nearest the mean arrival on estimates without wires, and sign-off from the one nearest the mean on the extraction, which may account for the difference (not measured).
- The touch-up stage's shift delay is measured on the extraction, but its smallest candidate adds about 0.2 ns: 0.217 ns for 0.136 ns wanted, the trees 0.532 ns apart in shift against 0.6 ns.
- In the edit sessions of the ECO round, the touch-up stage and the channel reset ECO, a violation between two nets that a session routes can stay through the attempts, and the router does not count a violation against a held net; sign-off's routing check judges the final layout. The edit sessions' own antenna repair is not covered by the wire check of commit 73f8a8b.
- The ECO round takes sign-off's extraction when it is newer than the routed database, so in a kept build its input follows file dates.
- The ECO round puts a delay cell ahead of every chain's first flop (runs/eco_trials.rst).
- The channel reset ECO's router stops on one pin of an untouched reset net in every session (DRT-1231), and the script routes that net again. Its [frozen] table names cells where the base layout puts them; it changes when the base layout changes there.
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
| `make handoff` | the hand-off views of release 1.4, the channel reset ECO's layout, in build/views (release 1.2's from commit 130036f): GDS, LEF, netlist, SPEF at ss, tt and ff, SDC per mode, a Liberty model per mode at ss and ff, scan chains |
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
