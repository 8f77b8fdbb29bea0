# eq_detector

eq_detector is the read channel core of an archival optical drive. It takes 8-bit ADC samples at 82 MHz, equalizes them with an adaptive Volterra filter (11 linear taps and six second-order terms, sign-error LMS), removes mark-length asymmetry with a 512-entry correction table that adapts frame by frame, and detects one bit per cycle with a 10-state Viterbi detector for a PR(1,2,2,2,1) target and a d=1 code. A clk_sys side keeps a capture buffer and a metric histogram, and an AXI4-Lite slave gives the host access to everything. The block is implemented flat in sky130hd with seven OpenRAM macros.

![Routed block: the equalizer in the west zone, the detector loop in the channel between the two macro rows, the host interface east of it](runs/layout_final.png)

The picture is the final layout of release 1.0 (runs/release_1_0.rst), with fill, decap, tap and diode cells left out.

## Status: release 1.0, not signed off

Release 1.0 is commit 5992328. `make signoff` ran once on a clean checkout of it with build/ empty, at eight threads, in 218 minutes: synthesis to GDS, the hand-off views, `signoff` and the project's own checks. `signoff` gave **SIGNOFF FAIL**: 24 checks pass, among them DRC, LVS, IR drop, power, equivalence, crossings and gate-level simulation; slack failed only because two pending rows (setup and hold in shift) no longer had a miss under them, and record because the run's figures had not been recorded; antenna, clocks and electrical are open. Setup and hold are met in every mode and corner. Of the project's own checks, scan shift, the controllers' simulation (RTL and timed), the four-state reset simulation and the view check pass with their negatives failing; the clock tree report fails, and the ECO round stopped before routing, so `make signoff` failed. `signoff --release` was not run, since the verdict is not SIGNOFF PASS. A second sign-off of the same built tree, with the pending list updated and --record, was cut off when the machine was replaced and gave no verdict, so runs/signoff.csv still holds the first pass's figures (runs/release_1_0.rst).

Open, each in signoff/pending with its cause: 9 antenna nets at SRAM din0 pins, 236 slew misses at ss (worst 1.82 ns at one clk_sys leaf buffer input), 16 clock pins over 150 ps at tt, clock insertion and skew over their targets after routing (clk_sys 4.46 ns and 1.56 ns at ss), and the ECO round.

## Targets and results

"1.0" is the release run (make signoff on a clean checkout of commit 5992328, runs/release_1_0.rst). "pass 2" is the second pass (runs/flow_second_pass.rst), "pass 1" the first full pass (runs/flow_first_pass.rst).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Throughput | 1 decision per clk_ch cycle | 1.0 | sign-off bench, 1.0 | closed |
| Sample-to-decision latency | fixed, at most 56 cycles | 52 in every run | sign-off bench, 1.0 | closed |
| Size | about 37,000 cells | 42,989 synthesized at LINEAR_TAPS = 11 (41,287 before the changes against the freeze) | sign-off size, 1.0 | 11 taps is the nearest allowed value |
| Macro area | 1,897,900 um2 or more | 1,897,943 um2 | sign-off goals, 1.0 | closed |
| Outline | die area at most 5,001,000 um2 | die 3,162.56 x 1,581.28 um (5,000,893 um2), 50.0% placed | sign-off goals, 1.0 | closed |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage, 1.0 | closed |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 100% | sign-off mutants, 1.0 | closed |
| Gate-level simulation | every run on both netlists | 24 of 24, testmode on the stitched netlist included | sign-off gatesim, 1.0 | closed |
| Equivalence, RTL match, structure, crossings | pass | equivalence 6 of 6, RTL 6 of 6, structure 7 of 7, crossings 16 of 16 | sign-off, 1.0 | closed |
| Setup and hold, func (82 and 80 MHz) | 0 ns or more | setup +0.020 ns at ss (+3.22 tt, +3.99 ff); hold +0.030 ns at ff (+0.332 ss, +0.100 tt) | sign-off slack, 1.0 | closed |
| Setup and hold, capture at full speed (82 and 80 MHz) | 0 ns or more, as func | setup +0.020 ns at ss (+3.22 tt, +3.99 ff); hold +0.053 ns at ff (+0.394 ss, +0.137 tt) | sign-off slack, 1.0 | closed |
| Setup and hold, shift | 0 ns or more | setup +1.38 ns at ss; hold +0.053 ns at ff (+0.394 ss, +0.137 tt; pass 2: -0.129 ns at tt) | sign-off slack, 1.0 | closed |
| Slew and capacitance | Liberty and 0.5 ns | 236 slew misses at ss, worst 1.819 ns at clk_sys_tree_leaf_0/A, 1 pin at tt and ff; no capacitance miss (pass 2: 351) | sign-off electrical, 1.0 | open |
| Clock edges | 150 ps at tt | 16 of 6,089 clock pins over: the controller flops of u_occ_ch and u_occ_sys on the raw clocks, worst 200.9 ps; no tree sink over (pass 2: 302, worst 365 ps) | sign-off clocks, 1.0 | open |
| Port skew | within the budgets | met in every mode and corner | sign-off clocks, 1.0 | closed |
| Clock insertion delay | 3.5 ns, pin to flop | ss: clk_ch 3.78, clk_sys 4.46, clk_axi 3.09 ns; scan_clk to the clk_axi registers in capture 4.40 ns (tree stage 3.38, 3.35, 3.16) | clock tree report, 1.0 final layout | open |
| Clock skew per domain | 0.6 ns | ss: clk_ch 0.82, clk_sys 1.56, clk_axi 0.51 ns; clk_sys with clk_axi 1.87 ns; all three under scan_clk 1.80 ns | clock tree report, 1.0 final layout | open |
| Clock tree slew | 0.5 ns | 25 tree pins over, worst 1.819 ns (pass 2: 42, worst 0.562) | clock tree report, 1.0 final layout | open |
| Routing, DRC, LVS | clean | 0 router violations, DRC 0, LVS clean | sign-off, 1.0 | closed |
| Antennas | none | 9 nets on met4 at SRAM din0 pins (84 after routing, 9 after three rounds of diodes) | sign-off antenna, 1.0 | open |
| Global route overflow | none | none | routing stage log, 1.0 | closed |
| Power | (figure only) | 124.6 mW on the workload (macros 65.2 mW, clock 19.4 mW) | sign-off power, 1.0 | measured |
| Static IR drop | 3% per rail, fed at both ends of each met5 strap | 0.50% (9.05 mV) | sign-off ir, 1.0 | closed for the block alone |
| Scan shift through every chain | every chain shifts | SCAN_SHIFT PASS, 8 chains, 6,069 flops; negatives fail | tests/scan_shift, 1.0 | closed |
| Controllers' simulation | two pulses per capture, none in shift, no glitch, pulse widths | CONTROLLERS PASS on the RTL instances; CONTROLLERS TIMED PASS on the routed controllers with SDF at ss and ff; negatives fail in both | tests/controllers, 1.0 | closed |
| Four-state reset simulation | no unknown control output after reset | RESET_X PASS; negative fails | tests/reset_x, 1.0 | closed |
| Hand-off views | each model matches the flat block | VIEWS CHECK PASS for func, shift and capture at ss and ff; a model of another mode fails | scripts/check_views.sh, 1.0 | closed |
| Floorplan rules | utilization, pin sides, macro orientation | FLOORPLAN CHECK PASS (pass 2 placement; 1.0 has the same placement script and inputs) | scripts/floorplan_check.tcl, pass 2 | not run on 1.0 |
| ECO round | repairs the last misses on the routed database | stopped before routing on 1.0; DRT-1231 in four attempts on a copy of pass 2 | runs/eco_second_pass.rst | open |

## Open work

- Clock distribution: the leaf groups are bounded in span, but the level-2 and trunk groups are bounded by count only, so one clk_sys level-2 net crosses the south macro row to a single leaf (1.82 ns edge), and routing adds 0.4 ns of skew to clk_ch over the tree stage. Those groups need the same span bound and must not cross a macro row. scan_clk reaches u_test_mux_axi 2.1 ns after its north pin, so the clk_axi registers' capture insertion is 4.4 ns.
- The ECO round: four causes of its routing failure are known (runs/eco_second_pass.rst) and not yet in flow/eco.tcl. Without it the slew misses of the routed nets, the SRAM antenna nets and the raw-clock edges stay.
- Antennas at SRAM din0 pins: one diode a pin is not enough on those met4 runs.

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
