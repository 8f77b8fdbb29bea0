Trials for release 1.3: design D routed in one session, edit sessions in the ECO round
======================================================================================

Design D's trial D1 missed setup by 0.031 ns on the corr_table read-modify-write path and sign-off's routing check by 9 violations where held clock trunks met mux pins (runs/design_d.rst). These trials took trial D2's routing (every net in one session from the moved trunk guides, nothing held) into the flow, routed the ECO round's edits in edit sessions in place of a second full routing pass, gave the corr_rw_wdata registers a later clock in the tree stage, and measured the touch-up stage's shift balance on the extraction. Each ran at 8 threads, the release run's count, except E0 and E2 (4 threads), with the flow scripts of the working tree as each step was written (flow/Makefile's tcl target, stage by stage). They were judged with sign-off's slack, electrical, clocks, routing and antenna checks (signoff run --only, not signed off) and the clock tree report; DRC, LVS, gate-level simulation, the views and the other project scripts were not run on them. The flow as they ended is commit 28f2108.

Trial E: from release 1.1's placement to the final stage
--------------------------------------------------------

Trial E started from release 1.1's placed database (the checksum of trial D1's, which equals release 1.1's) and ran the tree, global routing, routing, ECO, touch-up and final stages of commit 84bca20.

Tree stage. Three clk_ch leaves whose corr_rw_wdata pins were more than 0.2 ns before clk_ch's latest register less 0.05 ns (3.241 ns on placement estimates) gave those pins a clock buffer of their own: leaf 72 (7 pins) from 2.940 to 3.210 ns through a clkbuf_4, leaf 73 (11 pins) from 2.976 to 3.218 ns through a clkbuf_8, leaf 74 (3 pins) from 2.960 to 3.237 ns through a clkbuf_4. Leaves 75 to 77 (11 pins at 3.148 to 3.168 ns) got none.

Routing stage. 45 minutes (from 07:34 to 08:19, with trial E0 at 4 threads beside it). The route session read 318 trunk guides (13 long met1 and met2 guides of the 14 wide trunks moved up) and 403,879 other guides back as written; the router ended with 0 violations; antenna rounds found 50, 2 and 0 nets. The trunks after the stage, on the kit's extraction at ss (reports/7_route_clock.rpt): the two north-west clk_ch trunks (clk_ch_tree_top_split_13 and _23) at 377 and 542 ohms with edges of 0.392 and 0.437 ns; worst trunk edge 0.469 ns (clk_ch_tree_top_split_26, 727 ohms), two trunks over 0.46 ns. Setup on the stage's extraction -0.020 ns (u_corr_table_1/rw_rdata[3] to u_table_adapt/corr_rw_wdata[0]), hold +0.03 ns; 23 slew and capacitance misses.

ECO round (edit sessions). Before: setup -0.020 ns, hold +0.033 ns, 0 antenna nets, 23 slew and capacitance misses. It sized 7 SRAM input drivers, put the 8 scan input delay cells in, and changed 268 cells (272 with the diodes); 451 of the nets that it had stripped carried wires that the antenna checker had made from global routes, which it removed (trial E0, below). 732 nets were routed in edit sessions (261 of them over or beside a changed cell): attempt 1 left 4 violations, attempt 2 routed their 4 nets again and placed one diode, attempt 3 routed the diode's 2 nets; 0 violations, 0 antenna nets, 26 minutes. After the round, on the kit's extraction of 8_eco.odb: setup +0.045 ns, hold +0.055 ns.

Touch-up stage. The three trees in shift were 0.588 ns apart on the extraction (clk_ch 2.835 to 3.291, clk_sys 2.703 to 3.132, clk_axi 2.885 to 3.220 ns). For u_occ_sys's scan input, 0.146 ns wanted, the nearest candidate measured with the extraction read again was a clkbuf_2 at 0.217 ns (no smaller delay among the candidates). Six nets were over 0.46 ns: one driver sized (u_table_adapt/_1359_), four routed again with no larger driver, among them u_table_adapt/net6801 at 1.095 ns.

Final layout, partial sign-off (slack, electrical, clocks, routing, antenna) and the clock tree report:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Trial E final layout
     - Verdict
   * - scan_clk insertion, shift
     - 3.5 ns
     - clk_ch tree 2.792 to 3.248, clk_sys tree 2.883 to 3.312, clk_axi tree 2.842 to 3.177 ns at ss
     - met
   * - scan_clk insertion, capture (clk_axi registers)
     - 3.5 ns
     - 2.842 to 3.177 ns
     - met
   * - clk_ch, clk_sys, clk_axi insertion (func, capture)
     - 3.5 ns
     - 3.311, 2.728, 2.723 ns
     - met
   * - Skew
     - 0.6 ns
     - clk_ch 0.456, clk_sys 0.429, clk_axi 0.335, clk_sys with clk_axi 0.429; all three trees in shift 0.520 ns
     - met
   * - Clock tree slew
     - 0.5 ns
     - 7,391 tree pins, worst 0.476 ns
     - met
   * - Setup, func and capture
     - 0 ns
     - +0.042 ns at ss (u_corr_table_1/rw_rdata[2] to u_table_adapt/corr_rw_wdata[0]), +2.93 tt, +3.82 ff; shift +1.10 ss
     - met
   * - Hold
     - 0 ns
     - func +0.023 ns at ff, +0.093 tt, +0.335 ss; shift +0.14 tt, +0.385 ss
     - met
   * - Slew and capacitance
     - Liberty and 0.5 ns
     - 19 of 28: 6 pins over at every corner and mode, all on u_table_adapt/net6801 (1.096 ns at ss, 0.748 tt, 0.516 ff)
     - missed
   * - Routing
     - clean
     - sign-off routing 6 of 6, no violation
     - met
   * - Antennas
     - none
     - 0 nets
     - met

Sign-off's routing check on the ECO round's database (8_eco.odb, with every net that the round did not edit held in its sessions) passed too, 6 of 6.

The slack at the end of the ECO round (+0.045 ns on the flow's extraction) and on the final layout (+0.042 ns on sign-off's) agree within 3 ps; on trial D1 the flow's extraction of the final layout and sign-off's gave the same -0.031 ns.

The corr_table path, before and after
-------------------------------------

Figures at ss, read with report_checks on sign-off's extraction of the final layout (D1, E final) and on the routing stage's extraction (E after routing). The worst path started at rw_rdata[2] on D1 and on E's final layout, and at rw_rdata[3] after E's routing stage.

.. list-table::
   :header-rows: 1

   * -
     - Trial D1 final
     - Trial E after routing
     - Trial E final
   * - Launch: the rw_rdata register's clock pin (clk_ch_tree_leaf_191)
     - 3.103 ns
     - 3.134 ns
     - 3.138 ns
   * - Capture: corr_rw_wdata[0]'s clock pin, early path
     - 2.670 ns (leaf 72)
     - 2.927 ns (leaf 72 and its clkbuf_4)
     - 2.928 ns
   * - Clock-to-output of the rw_rdata register
     - 1.529 ns
     - 1.488 ns
     - 1.534 ns
   * - Repeaters from the register to the update logic
     - 2.031 ns (6)
     - 2.222 ns (7)
     - 2.052 ns (6)
   * - Update logic in u_table_adapt
     - 5.962 ns
     - 5.977 ns
     - 6.080 ns
   * - Repeaters from the update logic to the write register
     - 1.605 ns (5)
     - 1.667 ns (5)
     - 1.624 ns (5)
   * - Slack
     - -0.031 ns
     - -0.020 ns
     - +0.042 ns

The clock buffer moved the capture 0.26 ns later and clk_ch's latest register from 3.27 to 3.31 ns (corr_rw_wdata[18], leaf 74), inside the limit. After E's routing stage the data path was 0.27 ns longer than on D1's final layout (0.19 ns of it in the repeaters to the update logic, with seven repeaters on rw_rdata[3]'s path), so the path ended at -0.020 ns, 0.011 ns better than D1's final. On placement estimates of the repaired database before detailed routing the path read +0.13 ns (D1: +0.07 ns): the routing stage's timing repair, which works to a 0.3 ns margin on global-route estimates, had no reason to do more on it. The margin came from the ECO round: its sizing to 0.03 ns on the extraction took the worst path to +0.045 ns, and with its edits routed alone nothing moved it after (+0.042 ns on the final layout). The clock buffer takes away 0.26 ns of the 0.43 ns by which the launch came after the capture; what keeps the margin to the final layout is the round's repair on extracted wires with nothing routed again after it.

Trial E0: the ECO round's edit sessions on trial D1's routed database
--------------------------------------------------------------------

The ECO round of commit 84bca20's first version ran at 4 threads on a copy of trial D1's routed database (7_route.odb). It changed 221 cells (236 with the diodes) and routed 652 nets in edit sessions.

- The first session stopped at 21 met1 shorts and spacing violations against held nets from the 6th to the 12th router iteration, at over two minutes an iteration. The sessions now stop after 20 iterations, and the next attempt routes the nets named by the violations again; the first attempt also met DRT-1231 on clk_ch_tree_leaf_96/X, mended by routing that pin's net again.
- A session that left 2 violations placed a diode and wrote its database, so the next attempt would have held those wires. A session now ends before any diode goes in when violations remain.
- Sign-off's routing check on the round's database found 374 of 51,207 nets open, and 2,300 cut and spacing violations round them: 370 nets that the round had stripped kept wires made from their global routes (points on the 6.9 um grid), which the antenna checker of the round's repair_antennas makes for nets without wires and leaves in the database; the sessions held them as routed. The round now removes them after its antenna repair (451 nets on trial E). The same check on trial D1's ECO database (second full routing pass) found only D1's 9 held-trunk violations.
- Run again with those changes, the first attempt left 4 violations and the second routed their nets again but left a met1 short between u_table_adapt/_2209_ and net1053 at (1,154.6, 645.8 um) again, both nets routed in that session. The trial was stopped there. Routing the nets of a violation again does not clear a violation between two routed nets; this is listed as a weakness (doc/design_review.rst). Trial E's round, on its own routing stage, converged in three attempts.

Trial E2: the touch-up stage's repeater
---------------------------------------

The touch-up and final stages of commit 28f2108 ran at 4 threads on a copy of trial E's ECO database (8_eco.odb). The stage found the same six nets over 0.46 ns. It sized one driver (u_table_adapt/_1359_), routed two clock trunks and scan_clk_pin_buffer_u_occ_sys_net again, and put a buf_8 repeater midway on two signal nets whose largest driver left them over: eq_sample[2] (0.487 ns, 296 um to its farthest load) and u_table_adapt/net6801 (1.095 ns, 580 um). It routed 20 nets in one attempt (9 violations from the 3rd to the 6th iteration, 0 at the 7th). net6801 then ran 204 um (111 on met1) to the repeater and the repeater 392 um on met1 and met2 to the gate, against 1,819 um before.

Partial sign-off (slack, electrical, clocks, routing, antenna) on E2's final layout: all five pass, 118 of 118 items. Setup +0.043 ns at ss (func and capture), +2.92 tt, +3.82 ff; hold +0.023 ns at ff (func), +0.052 ns at ff (shift and capture); shift setup +1.10 ns; electrical 28 of 28; sign-off routing 6 of 6. Sign-off's drc and lvs checks on E2's layout pass too (3 of 3 and 11 of 11, the SRAMs as the kit's black boxes). The clock tree report gives CLOCK TREE PASS with trial E's figures: clk_ch 3.311 ns, skew 0.456 ns; scan_clk 3.312 ns at most in shift, the three trees 0.520 ns apart; tree slew 0.476 ns at most.

The channel reset ECO (make -f eco/eco.mk eco-build, 4 threads) on E2's layout changed the error flop in place, routed 9 nets in one attempt with 0 violations and no diode, and sign-off's frozen check of signoff/eq_detector_eco.toml, with the [frozen] table taken on trial D1's layout (the flop and the three fill cells beside it), passed 12 of 12. Sign-off's routing check on that ECO layout passed, 6 of 6.
