Runs
====

Slack is at the slow corner (ss, 1.60 V, 100 C) with 5% derates, 10% on the SRAMs and 3% setup uncertainty. WNS and TNS are for the worst clock at the last stage reached; figures through an SRAM are estimates, since its view is typical only. Each run that decided something has a record of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - loop trial
     - 4aba5b3 (loop only)
     - global route
     - +0.85
     - 0
     - not judged
     - none
     - not run
     - 8,997 cells
     - loop_trial.rst
   * - first synthesis
     - efb2972
     - synthesis
     -
     -
     -
     -
     -
     - 41,292 cells at 11 taps
     - first_synthesis.rst
   * - trial 1
     - 15 taps, -noabc
     - global route
     - -1.96
     - -203.6
     - not judged
     - none
     - not run
     - 374,229
     - flow_trial1.rst
   * - final
     - 340a9e8, 11 taps
     - global route
     - -5.87
     - -653.2
     - -1.28 (before repair)
     - none
     - not run
     - 306,448
     - flow_final_unfenced.rst
   * - final2
     - 1a6105f, 11 taps
     - trial tree
     - -0.35
     - -4.03
     - -0.40 (before repair)
     - see record
     - not run
     - 306,448
     - flow_final_fenced.rst
   * - back-end trial
     - trial 1 netlist
     - detailed route
     - -1.01
     - -2.70
     - -0.03
     - none
     - 1
     - 374,229
     - backend_trial.rst
   * - clock entry trials
     - final2 placement
     - trial trees
     - see record
     - see record
     - not judged
     - not run
     - not run
     - 306,448
     - clock_entry_trials.rst
   * - pass 1
     - ad0e430 (frozen), flow of 0ca8a32
     - GDS and whole sign-off
     - -0.367
     - -5.5
     - -0.933 (shift), +0.006 (func)
     - none
     - 0 (router and DRC)
     - 477,327 (sign-off cell area)
     - flow_first_pass.rst
   * - pass 1 ECO
     - pass 1 routed database
     - ECO round, failed
     - -0.367 before
     -
     - -0.048 before
     -
     - DRT-1231 in 4 attempts
     -
     - flow_first_pass.rst
   * - pass 2 attempt
     - pass 1 placement
     - routing stage, failed in repair
     - not reached
     -
     -
     - none
     - not run
     -
     - second_pass_attempt.rst
   * - tree designs
     - pass 1 placement
     - tree stage, 16 variants
     - not judged
     -
     -
     -
     - not run
     -
     - clock_tree_designs.rst
   * - pass 2
     - aa6efa2
     - final layout; sign-off partial
     - -0.12 (extracted)
     - -0.17
     - +0.07 (func, extracted)
     - none
     - 0 (router)
     - 42,989 cells at synthesis
     - flow_second_pass.rst
   * - ECO on pass 2
     - aa6efa2
     - ECO edits; routing stopped (DRT-1231, 4 attempts)
     - +0.019 (edits, routing-stage extraction)
     -
     - +0.038 before
     - not run
     - not routed
     - 850 cells new or changed
     - eco_second_pass.rst
   * - tree4
     - aa6efa2, pass 2 placement
     - tree stage
     - not judged
     -
     -
     -
     - not run
     -
     - clock_tree_designs.rst
   * - release 1.0
     - aa6efa2 (flow 5992328)
     - make signoff, clean checkout: SIGNOFF FAIL
     - +0.020
     - 0.0
     - +0.030
     - none
     - 0
     - 500,650 (42,989 cells at synthesis)
     - release_1_0.rst
   * - run 59a6632
     - aa6efa2 (flow 59a6632)
     - make signoff, clean checkout, ECO skipped: SIGNOFF FAIL
     - -0.031
     - -0.03
     - +0.016
     - none
     - 0
     - 501,345 (42,989 cells at synthesis)
     - run_59a6632.rst
   * - detour tree
     - aa6efa2 (flow e445e93), working build
     - routing stage (clock tree report only)
     - -0.02 (routing-stage extraction)
     -
     - +0.05 (routing-stage extraction)
     - none
     - 0 (router)
     -
     - run_59a6632.rst
   * - ECO, whole block routed again
     - aa6efa2 (flow f4a01a0), copy of run 59a6632's routed database
     - ECO round, extracted (not signed off)
     - +0.005 (extracted)
     -
     - +0.055 (extracted)
     - none
     - 0 (router)
     - 1,094 cells new or changed
     - eco_full_reroute.rst
   * - run d838102
     - aa6efa2 (flow d838102)
     - make signoff, clean checkout: stopped in routing (GRT-0116 in an incremental global route)
     - not reached
     -
     -
     - none at global route
     - not run
     -
     - run_59a6632.rst
   * - working build, wire bound
     - aa6efa2 (flow e445e93 tree, routing stage with SRAM input buffers and a 600 um wire bound), working build
     - final layout, ECO skipped; signoff --only slack, electrical, antenna, clocks, routing
     - -0.056 (4 endpoints)
     - -0.12
     - +0.020
     - none
     - 0
     - antennas 0 nets, slew 106 pins at ss
     - this row; runs/run_59a6632.rst for the run it follows
   * - ECO on the wire-bound working build
     - aa6efa2 (flow f4a01a0 ECO), copy of the working build's routed database
     - ECO round, extracted (not signed off)
     - -0.012 (extracted)
     -
     - +0.055 (extracted)
     - none
     - 0 (router)
     - 80 slew misses, 2 antenna nets
     - eco_full_reroute.rst
   * - run aaa0356
     - aa6efa2 (flow aaa0356)
     - make signoff, clean checkout, ECO round run: SIGNOFF FAIL (25 passed; antenna failed; slack, electrical open)
     - -0.012 (1 endpoint)
     - -0.012
     - +0.019
     - none
     - 0
     - antennas 2 nets, slew 80 pins at ss; 124.0 mW
     - run_aaa0356.rst
   * - repair trials at global route
     - aa6efa2 (flow aaa0356 and later), copies of global-routed databases
     - routing stage up to its antenna repair, global-route estimates
     - +0.04 (estimate, kept variant)
     -
     - +0.04 (estimate)
     - none
     - not run
     - slew misses 92 to 4 on estimates
     - repair_trials.rst
   * - trial, 100 um input bound
     - aa6efa2 (flow 524a47d with a 100 um SRAM input bound, eq_step fence), trial placement
     - routing stage, extracted (not signed off)
     - -0.26 (extracted)
     - -1.37
     - +0.04 (extracted)
     - none
     - 0 (router)
     - 0 antenna nets; 45 slew pins over at ss, several on nets routed about 3.5 times their span
     - repair_trials.rst
   * - run 4d3e58f
     - aa6efa2 (flow 4d3e58f)
     - make signoff, clean checkout, ECO round run: SIGNOFF FAIL (26 passed; slack failed on a stale pending row only; electrical open)
     - +0.020
     - 0
     - +0.009
     - none
     - 0
     - antennas 0 nets, slew 3 pins at ss; 124.4 mW; 502,309
     - run_4d3e58f.rst
   * - run 4d3e58f without the ECO round
     - aa6efa2 (flow 4d3e58f), copy of that run's routed database
     - final layout with ECO_SKIP; signoff --only slack, electrical, antenna, clocks, routing
     - -0.053 (3 endpoints)
     - -0.061
     - +0.008
     - none
     - 0
     - antennas 0 nets, slew 5 pins at ss
     - run_4d3e58f.rst
   * - second ECO round on run 4d3e58f
     - aa6efa2 (flow 4d3e58f), copy of that run's ECO'ed database
     - ECO round again, final layout; signoff --only slack, electrical, antenna, clocks, routing
     - -0.007 (1 endpoint)
     - -0.007
     - +0.008
     - none
     - 0
     - antennas 0 nets, slew 4 pins at ss (worst 1.666 ns), 1 capacitance miss
     - eco_full_reroute.rst
   * - ECO routing only changed nets, on run 4d3e58f
     - aa6efa2 (flow 4d3e58f, full route left out), copy of that run's routed database
     - ECO round: stopped in routing (DRT-1231, then DRT-0206)
     - not reached
     -
     -
     - none
     - not run
     - 139 cells new or changed, 294 nets
     - eco_full_reroute.rst
   * - ECO with new nets on placement estimates, on run 4d3e58f
     - aa6efa2 (flow of the commit that adds this row), copy of run 4d3e58f's routed database
     - ECO round, final layout; signoff --only slack, electrical, antenna, clocks, routing
     - +0.042
     - 0
     - +0.009
     - none
     - 0
     - antennas 0 nets, slew 1 pin at ss (clock trunk input, 0.536 ns)
     - eco_full_reroute.rst
   * - run 7a09bcc
     - aa6efa2 (flow 7a09bcc)
     - make signoff, clean checkout, ECO round run: SIGNOFF OPEN (27 passed; electrical open on one clock trunk pin)
     - +0.042
     - 0
     - +0.009
     - none
     - 0
     - antennas 0 nets, slew 1 pin at ss (0.536 ns); 124.4 mW; 502,369
     - run_7a09bcc.rst
   * - routing-stage trial of 94ff883
     - aa6efa2 (flow 94ff883), from run 4d3e58f's global-routed database
     - routing stage, its own extraction
     - -0.07
     - -0.07
     - +0.03
     - none
     - 0
     - widest clock tree pin edge 0.476 ns at ss (0.547 on run 4d3e58f's final layout); ten clk_ch trunks and one clk_axi trunk widened
     - repair_trials.rst
   * - run 94ff883
     - aa6efa2 (flow 94ff883)
     - make signoff, clean checkout, ECO round run: SIGNOFF OPEN (27 passed; electrical open on one SRAM address pin at 0.5023 ns)
     - +0.007
     - 0
     - +0.005
     - none
     - 0
     - antennas 0 nets; no clock tree pin over 0.5 ns (worst 0.472); 124.3 mW; 502,342
     - run_94ff883.rst
   * - c9f52ee on run de1aeeb's routed build
     - aa6efa2 (flow c9f52ee), stages through routing from a clean-checkout run of de1aeeb
     - make signoff (ECO round, final stage and sign-off run again): SIGNOFF PASS (28 passed); the clock tree report fails on scan_clk's capture insertion
     - +0.016
     - 0
     - +0.005
     - none
     - 0
     - antennas 0 nets; no slew or capacitance miss; no clock tree pin over 0.5 ns (worst 0.476); 124.3 mW; 502,403
     - run_c9f52ee.rst
   * - run c9f52ee
     - aa6efa2 (flow c9f52ee)
     - make signoff, clean checkout, ECO round run: SIGNOFF PASS (28 passed)
     - +0.016
     - 0
     - +0.005
     - none
     - 0
     - antennas 0 nets; no slew or capacitance miss; 124.3 mW; 502,403
     - run_c9f52ee.rst
   * - run 609332b
     - aa6efa2 (flow 609332b)
     - make signoff, clean checkout, stopped in sign-off after slack and electrical failed: scan_clk from a hub below the column 1 to 2 gap
     - -0.058
     - -0.058
     - met
     - none (one retry of GRT-0228)
     - 0 router violations; DRC not finished
     - 22 slew pins (worst 0.883 ns); scan_clk capture insertion 3.45 ns, clk_ch 3.60 ns and skew 0.98 ns
     - run_609332b.rst
   * - release 1.1
     - aa6efa2 (flow fb267a5)
     - make signoff, clean checkout, ECO round run: SIGNOFF PASS (28 passed); clock tree report fails on scan_clk's insertion, so not signed off
     - +0.016
     - 0
     - +0.005
     - none
     - 0
     - antennas 0 nets; no slew or capacitance miss; scan_clk 4.40 to 4.44 ns; 124.3 mW; 502,403
     - release_1_1.rst
   * - scan_clk design B
     - aa6efa2 (release 1.1 flow with runs/scan_clk_b.patch)
     - tree stage to final stage on release 1.1's placement, ECO round run; sign-off slack, electrical, clocks, routing and antenna only
     - -0.049
     - -0.049
     - +0.039
     - none
     - 0 router violations; DRC not run
     - scan_clk 3.27 ns in shift and capture; clk_axi skew 0.63 ns; 2 slew pins (worst 0.643 ns)
     - scan_clk_b.rst
   * - scan_clk design C
     - aa6efa2 (release 1.1 flow with runs/scan_clk_c.patch)
     - global route on release 1.1's placement, not routed
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - scan_clk 3.76 to 3.91 ns at the tree stage
     - scan_clk_c.rst
   * - release 1.2
     - aa6efa2 and eco/channel_reset.patch (flow 130036f)
     - make signoff, clean checkout: release 1.1 rebuilt unchanged (SIGNOFF PASS, 28) and the channel reset ECO on it (SIGNOFF PASS, 29); clock tree report fails on scan_clk on both, so not signed off
     - +0.018
     - 0
     - +0.005
     - none
     - 0
     - ECO: 1 cell changed, 1 diode, 16 nets with new wires; 502,398
     - release_1_2.rst
   * - design B trial B2
     - aa6efa2 (design B with a repeater on clk_axi's far trunk and clk_axi's branches balanced)
     - tree stage to final stage on release 1.1's placement, 7 threads; sign-off slack, electrical, clocks, routing and antenna only
     - +0.032
     - 0
     - +0.024
     - none
     - 0 router violations; DRC not run
     - scan_clk 3.25 ns shift, 3.22 capture; 3 nets over 0.5 ns at ss (worst 0.710)
     - scan_clk_b_followup.rst
   * - design B trial B3
     - aa6efa2 (B2 with the routing stage's split from 0.38 ns)
     - routing stage to final stage on B2's tree, 7 threads; as B2
     - +0.022
     - 0
     - +0.024
     - none
     - 0 router violations; DRC not run
     - scan_clk 3.26 / 3.22 ns; 4 nets over 0.5 ns (worst 0.524, two clk_ch trunks)
     - scan_clk_b_followup.rst
   * - design B trial B4
     - aa6efa2 (B3 with a touch-up stage after the ECO round, runs/scan_clk_b4.patch)
     - touch-up and final stage on B3's ECO round; as B2
     - +0.022
     - 0
     - +0.023
     - none
     - 0 router violations; DRC not run
     - with sizing: 2 clk_ch trunks over 0.5 ns (0.523); with the touch-up's trunk repeaters: none over, clk_ch 3.39 ns, the three trees 0.69 ns apart in shift
     - scan_clk_b_followup.rst
   * - design B trial B6
     - aa6efa2 (B4 with half of met3 kept free in 12 um bands along the macros' edges)
     - global route to the ECO round on B3's tree, 14 threads; the ECO round stopped (DPL-0033)
     - -0.154 after routing
     - not judged
     - +0.020 after routing
     - not judged
     - not run
     - the two north-west clk_ch trunks at 437 and 399 ohms after routing (B3: 1,130)
     - scan_clk_b_followup.rst
   * - design B trial B7
     - aa6efa2 (B6 with 6 um bands)
     - global route to the touch-up stage on B3's tree, 14 threads; final stage not reached when recorded
     - -0.117 after routing
     - not judged
     - +0.016 after routing
     - not judged
     - not run
     - trunks 563 and 882 ohms after routing; after the ECO round 7 nets over 0.46 ns, one at 1.08 ns
     - scan_clk_b_followup.rst
   * - design D trial D1
     - 6b214c9 (design B with B2, B3, the wide clock trunks routed first from guides moved up to met3 and met4, and the touch-up stage with the shift balance)
     - tree stage to the final stage on release 1.1's placement, 8 threads; the channel reset ECO on its layout
     - -0.031 (func and capture)
     - not judged
     - +0.027 at ff
     - none
     - not run; sign-off routing 9 violations where held trunks meet pins
     - not judged
     - design_d.rst
   * - design D trial D2
     - 6b214c9 with a trial routing script (every net in one session, the wide trunks' guides moved up, nothing held)
     - routing stage only, from D1's database before detailed routing, 14 threads
     - -0.008 after routing
     - not judged
     - +0.017 after routing
     - none
     - not run; router 0 violations
     - not judged
     - design_d.rst
   * - trial E0
     - 84bca20's ECO round as first written (edit sessions), on a copy of trial D1's routed database, 4 threads
     - ECO round only
     - not judged
     - not judged
     - not judged
     - none
     - not run; sign-off routing on the round's database: 374 nets open (wires made from global routes, kept), then mended; a met1 short stayed through two attempts, stopped
     - not judged
     - trials_1_3.rst
   * - trial E
     - 84bca20 (one routing session with nothing held, the ECO round in edit sessions, clock buffers for the corr_rw_wdata leaves, the shift balance measured on the extraction)
     - tree stage to the final stage on release 1.1's placement, 8 threads
     - +0.042 (func and capture; -0.020 after routing, +0.045 after the ECO round)
     - 0
     - +0.023 at ff
     - none
     - not run; sign-off routing 6 of 6; electrical 6 pins of one net over, 1.096 ns
     - not judged
     - trials_1_3.rst
   * - run 28f2108
     - 28f2108 (trial E's flow with the touch-up repeater), clean checkout, make signoff THREADS=8
     - sign-off of the flow's layout and the project's scripts; the channel reset ECO on it
     - +0.043 (func and capture)
     - 0
     - +0.023 at ff
     - none
     - 0 (sign-off drc 3 of 3); SIGNOFF PASS, 28 checks; CLOCK TREE PASS; VIEWS CHECK FAIL (shift at ss, scan_in 0.066 ns off)
     - 501,761
     - run_28f2108.rst
   * - release 1.3
     - e5333fc (run 28f2108's flow with the views written at the drivers' transitions), clean checkout, make signoff THREADS=8, started again in the same build after a full disk
     - sign-off of the base layout and of the channel reset ECO on it, the project's scripts on both; signoff run --release for each
     - +0.046 (ECO layout), +0.043 (base)
     - 0
     - +0.023 at ff
     - none
     - 0 (sign-off drc 3 of 3 on both); SIGNOFF PASS, 28 and 29 checks; CLOCK TREE PASS; VIEWS CHECK PASS (0.004 ns at most); signoff run --release SIGNOFF PASS for both (29 and 30 checks)
     - 501,754 (ECO), 501,761 (base)
     - release_1_3.rst
   * - 1.4, first attempt
     - 715d845
     - ECO round (stopped with ORD-2018 after the timer was cleared); stopped in the touch-up stage
     - -0.032 (routing stage's extraction)
     - not judged
     - +0.030 (routing stage's extraction)
     - none
     - not run
     - not judged
     - release_1_4.rst
   * - 1.4, second attempt
     - 507512b
     - base sign-off, stopped during DRC
     - +0.041 after the ECO round
     - 0
     - +0.056 after the ECO round
     - none
     - routing 4 of 19 (wires from global routes on 11 nets), LVS 10 of 11, crossings 17 of 19
     - not judged
     - release_1_4.rst
   * - 1.4
     - 73f8a8b
     - sign-off of the base layout and of the channel reset ECO on it, the project's scripts on both; signoff run --release for both
     - +0.025 (base)
     - 0
     - +0.022 at ff
     - none
     - 0 (sign-off drc 3 of 3 on both); base SIGNOFF PASS, 28 checks, and 29 with --release; ECO layout frozen 11 of 12, then SIGNOFF PASS with --release (30 checks) after the table was corrected
     - 501,893 (base)
     - release_1_4.rst
   * - 1.4, clean checkout
     - 9fd430d (stage inputs as at 73f8a8b, [frozen] table as at 92d3063)
     - make signoff: sign-off of both configurations and the project's scripts on both
     - +0.025 (base), +0.027 (ECO)
     - 0
     - +0.022 at ff
     - none
     - 0 (sign-off drc 3 of 3 on both); base SIGNOFF PASS (29 checks, lock among them), ECO SIGNOFF PASS (30 checks, frozen 12 of 12); 7_route.odb and 8_eco.odb equal to the 73f8a8b run's by checksum
     - 501,893 (base), 501,888 (ECO)
     - release_1_4.rst
