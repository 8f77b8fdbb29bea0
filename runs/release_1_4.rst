Release 1.4: make signoff on clean checkouts of commits 73f8a8b and 9fd430d
==========================================================================

Release 1.4 is the channel reset ECO on a layout that the flow makes again with two changes to its constraints and repair. The stages that repair in the shift mode read it into a cleared timer and read the flow's constraints back the same way, so that every repair after a shift repair sees exactly the flow's constraints (commits 715d845 and 507512b). The shift mode times scan_en to scan_clk with the scan ports' 20 ns budget (commit 715d845), and crossings lists the inputs that the tester holds in shift (commit 0637342). The ECO round routes again every net whose wires its antenna repair made or changed (commit 73f8a8b). The locked limits are copied again (cells = 37000, scan_en in the shift budget).

How the run was made
--------------------

One clean clone of the repository with build/ empty served all three attempts below, at 8 threads. Its stages from synthesis to global routing were built at commit 92bc237 (01:37 to 02:06 UTC); none of their inputs changes up to commit 73f8a8b, so no later attempt rebuilt them. Each later attempt pulled the next commit into the same clone and ran `make signoff THREADS=8 SIGNOFF_ARGS=--record`, which rebuilt the stages whose inputs had changed. Before the last attempt the sign-off, ECO and view folders were removed, since the ECO round takes sign-off's extraction when it is newer than the routed database.

.. list-table::
   :header-rows: 1

   * - Commit
     - Started (UTC)
     - Stages rebuilt
     - Outcome
   * - 715d845
     - 02:06
     - routing onwards
     - The routing stage's shift hold repair inserted 9 buffers, and the flow's constraints read back equalled those the stage began with. The ECO round stopped in repair_design with ORD-2018 ("Pin is not ITerm or BTerm or modITerm") after its shift hold repair had inserted nothing, and passed the routed database on (8_eco.failed). Stopped in the touch-up stage.
   * - 507512b
     - 03:11
     - routing onwards (flow/repair.tcl is among the routing stage's inputs)
     - 7_route.odb came out with the first attempt's checksum (a7120e3f). The ECO round ran (setup +0.041 ns, hold +0.056 ns after it). Base sign-off: crossings 17 of 19 (146 unlisted crossings from the functional inputs in shift, and the scan_en entry matched nothing), routing 4 of 19 (473 met1 shorts and more, on 11 nets whose wires came from the global routes), LVS 10 of 11 (net6166 shorted with the supplies). Stopped during DRC.
   * - 73f8a8b
     - 05:22
     - ECO round onwards
     - see below

The last attempt's ECO round stripped 444 nets and found 16 other nets whose wires repair_antennas had made or changed, removed all of them, routed 779 nets in two attempts (0 router violations) and came out at setup +0.023 ns and hold +0.051 ns on the kit's extraction. The touch-up stage put a clkbuf_2 ahead of u_occ_sys's scan_clk pin buffer (0.217 ns for 0.136 ns wanted) and routed its edits in three attempts. No net of the final layout carries segments of one global routing cell's length (a script over the DEF found 11 such nets on the second attempt's ECO database and none here).

Sign-off of the base layout
---------------------------

``SIGNOFF PASS eq_detector: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``, at 06:41 UTC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3's base
     - Release 1.4's base
   * - setup at ss (func, capture)
     - +0.043 ns
     - +0.025 ns (u_corr_table_1/rw_rdata[3] to u_table_adapt/corr_rw_wdata[0])
   * - setup at tt, ff (func)
     - +2.924, +3.822 ns
     - +2.874, +3.793 ns
   * - hold at ff (func)
     - +0.0232 ns
     - +0.0224 ns (s_axi_awaddr[15] to u_host_interface.u_axi_slave/aw_address[13])
   * - hold at ff (shift, capture)
     - +0.0515 ns
     - +0.0506 ns (u_table_adapt/read_error[4] to wait_error[4])
   * - hold at ss
     - +0.335 ns (func), +0.383 ns (shift, capture)
     - +0.328 ns (func), +0.379 ns (shift, capture)
   * - setup at ss (shift)
     - +1.097 ns (recovery, rst_ch_n)
     - +1.115 ns (recovery, rst_ch_n to u_eq_adapt/g_coef[3].acc[8]); scan_en to the scan enables +4.463 ns (u_host_interface.u_capture_fifo/storage[3][35]), to the controllers' synchronizers +9.32 ns at tt
   * - slew and capacitance
     - none over
     - none over (electrical 28 of 28)
   * - routing, DRC, LVS, antennas
     - clean
     - routing 6 of 6 (0 router violations), DRC 3 of 3, LVS 11 of 11, 0 antenna nets
   * - cell area
     - 501,761 um2
     - 501,893 um2 (52,084 placed cells; 42,989 synthesized)
   * - power on the workload
     - 124.3 mW
     - 124.3 mW
   * - IR drop
     - 0.498%
     - 0.498% (8.97 mV)

Design 14 of 14, bench 18 of 18, coverage 3 of 3, mutants 2 of 2, gatesim 24 of 24, size 2 of 2 (the locked limits' 37,000 cells), equivalence 6 of 6, RTL 6 of 6, structure 7 of 7, crossings 19 of 19, placement 4 of 4, macros 11 of 11, grid 7 of 7, corners 15 of 15, parasitics 3 of 3, slack 66 of 66, clocks 18 of 18 (clock edges at tt 124.8 ps at worst; port skew of scan_clk in shift 0.254 ns over 6,069 port registers, scan_en among the ports), sdc 32 of 32, constrained 26 of 26, exceptions 3 of 3, goals 5 of 5. runs/signoff.csv holds the run's figures (--record).

Clock latency from sign-off clocks (mean port-register arrival), in ns at ss, tt and ff: clk_ch 2.957, 1.639, 1.087 (func and capture); clk_axi 2.334, 1.276, 0.851 (func); scan_clk 2.905, 1.654, 1.106 (shift). Sign-off's clock_arrival figures give clk_sys 2.428, 1.341, 0.894 and scan_clk in capture 2.814, 1.586, 1.067.

Hold at ff on the AXI port path stays at +0.022 ns, under the flow's 0.05 ns margin, although the flow's repairs now see that path with its budget: the ECO round measured hold at +0.051 ns on its own extraction of its database. The flow's constraints take the input delay from the register nearest the mean arrival on estimates without wires, read when each stage starts (u_register_bridge/host_busy for clk_axi), and sign-off takes it from the register nearest the mean on the extraction; this difference may account for the gap, which was not measured.

Project checks on the base layout
---------------------------------

- Clock tree report: CLOCK TREE PASS. At ss: clk_ch 2.854 to 3.312 ns (skew 0.458), clk_sys 2.299 to 2.730 ns (0.431), clk_axi 2.392 to 2.721 ns (0.329), clk_sys with clk_axi 0.431 ns; scan_clk in shift to the clk_ch tree 2.786 to 3.244, to the clk_sys tree 2.887 to 3.318, to the clk_axi tree 2.847 to 3.176 ns, the three 0.532 ns apart; scan_clk in capture to the clk_axi registers 2.847 to 3.176 ns. At ff every insertion is 1.247 ns or less and the three trees lie 0.186 ns apart in shift. Tree slew 0.470 ns at worst over 7,391 tree pins.
- Controllers' simulation (RTL instances): CONTROLLERS PASS (96 sessions, 288 captures), its negatives fail. Timed on the routed controllers at ss and ff: CONTROLLERS TIMED PASS, its four negatives fail.
- Four-state reset simulation: RESET_X PASS, both negatives fail.
- Scan shift through every chain: SCAN_SHIFT PASS (8 chains), both negatives fail.
- Hand-off views: VIEWS CHECK PASS, each of the six models within 0.004 ns at ss and 0.001 ns at ff, with scan_en's setup and hold in the shift models (on the flat block at ss, without derates, setup +5.411 ns and hold +2.574 ns); the negative fails as it must.

The channel reset ECO on the base layout
----------------------------------------

The ECO (eco/eco.mk) swapped the error flop in place for a sdfxtp_4, routed its 9 nets in an edit session with every other net held, and placed one antenna diode (eco_diode_4, row 266) with the fill around it placed again. Its sign-off with signoff/eq_detector_eco.toml failed the frozen check (11 of 12):

::

   FAIL  frozen       11 of 12 items passed, 304 s
           fail base_layers: 5 changes: FILLER_266_2570 (sky130_fd_sc_hd__decap_12 gone from 1192.32 734.4 R0),
           FILLER_266_2582 (sky130_fd_sc_hd__fill_1 gone from 1197.84 734.4 R0), eco_diode_4 (sky130_fd_sc_hd__diode_2
           new at 1197.38 734.4 R0), FILLER_266_2570 (sky130_fd_sc_hd__decap_8 new at 1192.32 734.4 R0),
           FILLER_266_2578 (sky130_fd_sc_hd__decap_3 new at 1196.0 734.4 R0)

Every other check passed (28), with cells added 0, removed 0, resized 1, moved 0, 14 nets rerouted, setup +0.027 ns at ss, hold +0.022 ns at ff (func) and +0.051 ns (shift, capture), cell area 501,888 um2, power 124.1 mW, IR drop 0.497%. The [frozen] table named the flop and the fill beside it, and said that no diode was needed, which held on release 1.3's layout. Commit 92d3063 names the diode and the three fill cells around it.

Project checks on the ECO layout and the patched RTL: RESET_X PASS, SCAN_SHIFT PASS, CLOCK TREE PASS with the base layout's figures, VIEWS CHECK PASS (every model within 0.004 ns; the negative fails), CONTROLLERS TIMED PASS with its four negatives failing, and the DEF comparison against the base layout (eco/flow/compare_routes.py): 1 logic cell added (the diode), 1 changed (the flop), 3 fill cells added and 2 removed, 14 nets with other wiring. make signoff exited with status 2 at 07:50 UTC, for the ECO configuration's frozen check alone.

Release run
-----------

`signoff run signoff/eq_detector.toml --release -j 4 --out <folder>` on the run's build, from 06:41 UTC: ``SIGNOFF PASS eq_detector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``. lock is not applicable in the clone, which has no copy of the locked limits beside it; the limits file that both configurations include is the committed one, and `signoff lock` passes in the working checkout.

`signoff run signoff/eq_detector_eco.toml --release -j 6 --out <folder>` on the same build, from 07:44 UTC with commit 92d3063's table: ``SIGNOFF PASS eq_detector_eco: 30 passed; not applicable: lock, rebuilt, levels, faults`` at 08:20 UTC, frozen 12 of 12. `make handoff THREADS=4` on the same build then wrote the ECO layout's views into build/views (the models, SDC and parasitics had been written by the ECO checks, whose view check passed on them).

Both configurations give SIGNOFF PASS on this run's layouts, and every project script passed on both. make signoff itself did not run through, since the ECO's table was corrected after it; the run below on a clean checkout of the corrected commit did. runs/signoff.csv holds this run's figures for the base layout. The layout picture runs/layout_release_1_4.png is drawn from the ECO layout's DEF (scripts/layout_picture.py); the ECO changes one flop, one diode and the fill beside them.

make signoff on a clean checkout of commit 9fd430d
--------------------------------------------------

A new clone of commit 9fd430d (the stage inputs of 73f8a8b and the [frozen] table of 92d3063; later commits changed records and documents only), with build/ an empty folder, ran `make signoff THREADS=8 SIGNOFF_ARGS=--record` from 09:01 to 12:52 UTC in one run, every stage built from synthesis. A copy of the locked limits stood beside the clone, outside the repository, so that the lock check ran in this sign-off.

- Every database from 1_synth.odb to 8_eco.odb has the SHA-256 checksum of the 73f8a8b run's (7_route.odb a7120e3f..., 8_eco.odb 9bcee833...), so the layouts are that run's.
- Base layout: ``SIGNOFF PASS eq_detector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` at 11:44 UTC (lock passed). runs/signoff.csv written by the run equals the committed one.
- Project scripts on the base layout: CONTROLLERS PASS, RESET_X PASS, SCAN_SHIFT PASS, CLOCK TREE PASS (its report equal to the 73f8a8b run's), VIEWS CHECK PASS, CONTROLLERS TIMED PASS; every negative failed as it must.
- Channel reset ECO: ``SIGNOFF PASS eq_detector_eco: 30 passed; not applicable: rebuilt, levels, faults, record``, frozen 12 of 12, setup +0.027 ns at ss, hold +0.022 ns at ff, power 124.09 mW; then RESET_X PASS, SCAN_SHIFT PASS, CLOCK TREE PASS, VIEWS CHECK PASS and CONTROLLERS TIMED PASS on the ECO layout, every negative failing.
- make signoff exited with status 0.

This is the run that signs off release 1.4. `make handoff THREADS=4` and `signoff run --release` for both configurations (-j 5 each, own output folders) were started on its build at 14:30 UTC; their outcome is not part of this record.
