Design D: design B with the clock trunks routed first and a touch-up stage
==========================================================================

Design D is design B (runs/scan_clk_b.rst) with the changes of its follow-up trials B2, B3 and B4 (runs/scan_clk_b_followup.rst) in the flow as make stages, and with two causes taken up that those trials left: the two north-west clk_ch trunks and scan_clk's balance across the three trees in shift. Release 1.1's synthesis and placement are unchanged: the trial started from release 1.1's placed database (same checksum), and a clean-checkout run of the flow rebuilt the tree stage with the same figures (below).

Trial D1 ran the stages from the tree stage to the final stage at 8 threads, the release run's count, with the flow scripts of the working tree as each step was written (flow/Makefile's tcl target; the routing stage's sessions by hand from their saved databases where a session was repeated). It was judged with sign-off's slack, electrical, clocks, routing and antenna checks (signoff run --only, not signed off), the clock tree report, and the frozen check of the channel reset ECO built on its layout. DRC, LVS, gate-level simulation, the views and the other project scripts were not run on it. The flow as trial D1 ended is commit 6b214c9; its layout picture is runs/layout_design_d1.png.

Result
------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Trial D1 final layout
     - Verdict
   * - scan_clk insertion, shift
     - 3.5 ns
     - clk_ch tree 2.760 to 3.220, clk_sys tree 2.908 to 3.340, clk_axi tree 2.868 to 3.195 ns at ss
     - met
   * - scan_clk insertion, capture (clk_axi registers)
     - 3.5 ns
     - 2.868 to 3.195 ns
     - met
   * - clk_ch, clk_sys, clk_axi insertion (func, capture)
     - 3.5 ns
     - 3.268, 2.746, 2.720 ns
     - met
   * - Skew
     - 0.6 ns
     - clk_ch 0.460, clk_sys 0.433, clk_axi 0.327, clk_sys with clk_axi 0.433; all three trees in shift 0.581 ns
     - met, shift by 0.019 ns
   * - Clock tree slew
     - 0.5 ns
     - 7,390 tree pins, worst 0.467 ns
     - met
   * - Setup, func and capture
     - 0 ns
     - -0.031 ns at ss, one endpoint: u_corr_table_1/rw_rdata[2] to u_table_adapt/corr_rw_wdata[0]; +3.24 tt, +4.04 ff
     - missed
   * - Hold
     - 0 ns
     - func +0.027 ns at ff; shift +0.060 ns at ff
     - met
   * - Slew and capacitance
     - Liberty and 0.5 ns
     - sign-off electrical 28 of 28
     - met
   * - Routing
     - clean
     - 9 violations by sign-off's routing check: 3 shorts and 2 spacing on met1 and met2 between clk_axi_tree and the scan_clk trunk net5776 at u_test_mux_axi's mux (2,605.67, 113 to 115 um), 4 met3 spacing between clk_ch_tree_top_split_13_net and net5389 and between net103 and net1063 beside u_occ_ch's mux (718 to 724, 787 to 796 um); the router counted 0
     - missed
   * - Antennas
     - none
     - 0 nets
     - met
   * - Channel reset ECO on the trial's layout
     - [frozen] 12 of 12
     - the ECO changed the error flop, placed no diode and routed 10 nets in one session; frozen 12 of 12 with the flop and the three fill cells beside it listed
     - met

No target is eased and no release was made from the trial: setup and routing are missed.

The north-west trunks
---------------------

clk_ch_tree_top_split_13 and _23 drive one level-2 buffer each in the north-west corner, 1.39 mm from u_occ_ch's mux.

- D1a, the clock nets routed first, alone, each from its own global route: the two trunks came to 1,140 and 1,113 ohms with no signal net routed, with 360 and 348 um of met1 and 178 and 147 um of met2. Their global-route guides held those layers (met1 from x = 372.6 to 724.5 um at y = 952.2 um, along u_corr_table_1's bottom edge, and met2 up from the driver), although the routing layers for clock nets are met3 and met4: the global router's layer assignment does not keep to that range. Routing them first does not by itself give them met3.
- D1b, the wide trunks' guides that run along more than one cell of the global grid on met1 or met2 moved up two layers, with guides on every layer between at both ends (17 guides on 14 trunks, flow/route_sessions.tcl, CLOCK GUIDES): after the clock session the two trunks came to 483 and 394 ohms, with edges of 0.31 ns before any other net was routed.
- D1c, every clock net held FIXED while the signal nets routed: the router left 5,775 violations after its sixth iteration (design B trial B4: 286), 4,477 of them shorts on met1 against the clock nets that reach register pins, and the session was stopped. Only the 14 wide trunks are routed first and held FIXED since; the other clock nets route with the signal nets, as before (flow/fixed_routing.tcl, clock_trunks).
- D1d, the trunks alone held: the clock session routed them with 0 violations (383 and 396 ohms for the two north-west trunks, report 7_route_clock.rpt), and the signal session converged to 0 violations. Its first version placed antenna diodes in the same session; the router kept a trunk whose wire a diode had opened as FIXED, left it open, and the session stopped. Diodes now go in edit sessions with every routed net FIXED (three attempts: 51 nets, then 1, then 0). Those diodes displaced three trunks (clk_ch_tree_top_split_20, _21, _26), which the second attempt routed again with every other net fixed, at 969, 468 and 592 ohms against 386, 377 and 415 after the clock session. After the routing stage every trunk edge was 0.449 ns or less at ss on the stage's extraction (the two north-west trunks 0.414 and 0.420 ns, against 0.505 and 0.524 ns on trial B4), setup +0.002 ns and hold +0.017 ns.

The ECO round kept the 14 trunks FIXED through its second routing pass (0 violations, 0 antenna nets, no trunk displaced).

Shift balance
-------------

The touch-up stage times the routed trees with the shift constraints on its extraction. On trial D1's ECO round database the three trees spread 0.584 ns (clk_sys 2.681 to 3.113, clk_ch 2.804 to 3.264, clk_axi 2.912 to 3.239 ns), and the stage put a clkbuf_1 ahead of u_occ_sys's pin buffer for the 0.137 ns that would place clk_sys inside clk_ch's range; it measured 0.145 ns on placement estimates. On the final extraction the cell added 0.227 ns (u_occ_sys's scan input from 1.235 to 1.462 ns), so clk_sys moved past clk_ch and the three trees spread 0.581 ns: within the limit, but the balance gained nothing. The estimate misses the slower edge that the clkbuf_1 gives the pin buffer, which drives a 1.7 mm trunk. Two earlier versions of the step were wrong and were mended before this figure: it first took the arrival through the functional input, 0.14 ns off for clk_ch, and it first counted the tree's antenna diodes as sinks.

The touch-up stage
------------------

On trial D1's ECO round database 6 nets were over 0.46 ns at ss (worst 0.508 ns, histogram_r_rdata[23]); 5 drivers were sized up and clk_ch_tree_top_split_4_net (0.465 ns, not a wide trunk) was routed again; with the shift delay cell 28 nets were routed in three attempts (one DRT-1231 on a reset pin in u_eq_adapt, one diode). Its first run stopped with an unrouted net: the delay cell went in before the incremental global routes started, so its net had no guides. The stage's edit sessions share flow/fixed_routing.tcl with the channel reset ECO and the routing stage's antenna sessions; a test of the stage on trial B4's ECO round database routed 28 nets in two attempts with 0 violations.

The routing violations
----------------------

The 9 violations that sign-off's check finds lie where a held trunk meets a pin: net5776 (the scan_clk trunk into u_test_mux_axi's scan input) and clk_axi_tree (into its functional input) share a met2 track at x = 2,605.67 um, and the two met3 pairs sit beside u_occ_ch's mux where the trunks leave their drivers. The met2 short between net5776 and clk_axi_tree is already in the routing stage's database, with the same shapes in the ECO round's and the final one; net5389's met3 beside split_13's driver came with the ECO round's second pass. The router reported 0 violations in every session: it does not count a violation between a FIXED net and a net that it routes there. A plain detailed routing pass over the touch-up stage's database, with no net held (trial E1, 8 threads), found 685 violations at its first iteration, the router's own view of a routed database, which sign-off does not share, and was stopped after its tenth iteration with 3 left: it had moved wide trunks beside u_occ_ch's mux, which then broke spacing to VSS on met1 and to another trunk on met4. Such a pass does not mend the 9 without moving the trunks.

The setup miss
--------------

The worst path is the corr_table read-modify-write path that has set setup on every layout of the project (u_corr_table_1/rw_rdata[2] to u_table_adapt/corr_rw_wdata[0]): +0.002 ns after the routing stage, +0.002 ns before the ECO round, and -0.031 ns on the final layout at ss. The ECO round sizes for setup but routes every net but the trunks again, and the touch-up stage's new routes moved it too. On the routing stage's extraction the path's launch register was clocked 0.43 ns after its capture register.

Trial D2: one routing session with the moved guides
---------------------------------------------------

D2 tests a routing stage with nothing held, for the routing violations above: every net in one detailed routing session from trial D1's saved database before detailed routing (7_route_grt.odb), with the wide trunks' long met1 and met2 guides moved up as in D1's clock session, and the antenna rounds in that session as in release 1.1's flow. It ran at 14 threads with runs/trial_d2_route.tcl (a trial script, not in the flow), to the routing stage only. Its first run read the other nets' guides after the trunks', and the reader replaced the trunks' guides, so no trunk was routed; the second read both from one file. The router ended with 0 violations, 64, 2 and 1 antenna nets in three rounds, and every net routed. The two north-west trunks came to 457 and 474 ohms with edges of 0.411 and 0.429 ns at ss on the stage's extraction (D1: 0.414 and 0.420 ns), the worst trunk edge was 0.464 ns (clk_ch_tree_top_split_22), and clk_ch_tree_top_split_20 ran 297 um on met1 (909 ohms). Setup was -0.008 ns and hold +0.017 ns on that extraction. Sign-off's routing check, the ECO round and the later stages were not run on it, so whether it avoids the 9 violations is not known.

Weaknesses found
----------------

- The router does not report a violation between a FIXED net and the nets that it routes near a shared cell's pins (above). The channel reset ECO's record had one case of this kind (doc/design_review.rst).
- Antenna diodes placed while the trunks are held can displace a trunk, which is then routed again with every other net fixed, at up to 2.5 times its resistance (split_20: 386 to 969 ohms).
- The ECO round still places its diodes in the session that holds the trunks FIXED; a diode that opened a trunk there would leave it open, as in D1d. It did not happen on trial D1.
- The touch-up stage's shift delay is chosen on placement estimates, 0.08 ns short of the routed delay on trial D1.
