make signoff on commit c9f52ee
==============================

Commit c9f52ee adds one step to the ECO round (design review K24): each SRAM input net over 0.4 ns on the routing stage's extraction gets its driver sized up within its family until it meets 0.4 ns, before the round's second electrical repair. Against commit 94ff883 (runs/run_94ff883.rst) nothing else in the flow changed, and the pending list no longer holds the electrical row.

Run on a reused build
---------------------

`make signoff THREADS=7 SIGNOFF_ARGS=--record` ran from 00:12 to 01:18 UTC on 26 December (66 minutes) on a clone of commit c9f52ee whose build/ held the stages through routing of a clean-checkout run of commit de1aeeb (started 22:42 UTC with build/ empty, routing stage written at 23:39, stopped in its ECO round). Commit de1aeeb's flow inputs are those of 94ff883, and make found every stage up to routing current by the checksums of its inputs; it ran the ECO round, the final stage, the views and the whole sign-off again. The routing stage's figures equal run 94ff883's (the ECO round read setup -0.071 ns, hold +0.035 ns, 0 antenna nets and 13 slew misses in both).

- ECO round (00:46): 5 SRAM input drivers sized (u_corr_table_1 addr0[4]'s buf_6 to buf_8, 0.393 ns on the extraction; a buf_6, a nand2_4 and two scan flops to sdfxtp_2 and sdfxtp_4), 158 cells new or changed, 167 with the diodes; the whole block routed again with 0 violations; antenna rounds 52, 2 and 0 nets.

``SIGNOFF PASS eq_detector: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``

- electrical: passed, no pin over its limit at any corner; the worst SRAM address pin at ss is 0.411 ns (u_corr_table_1 addr0[4] was 0.5023 ns on run 94ff883).
- slack: setup +0.016 ns at ss in func and capture, +2.77 ns at tt, +3.73 ns at ff; shift setup +1.15 ns at ss. Hold +0.289 ns at ss, +0.068 ns at tt, +0.005 ns at ff in func; +0.065 ns at ff in shift and capture.
- antenna 0 nets; clocks passed (worst clock pin at tt 125.5 ps, port skew within its budgets); routing 0 violations; DRC 0; LVS passed; IR 0.498% (8.97 mV); power 124.3 mW; gatesim 24 of 24; the other checks passed as well.

Project checks: CONTROLLERS PASS and its four negatives fail; RESET_X PASS and its negative fails; SCAN_SHIFT PASS and its two negatives fail; VIEWS CHECK PASS and its negative fails; CONTROLLERS TIMED PASS at ss and ff and its four negatives fail. The clock tree report has no tree pin over 0.5 ns (worst 0.476 ns) and fails only on scan_clk's capture insertion::

    mode     domain          clock     corner  sinks    min_ns insert_ns skew_ns derated_ns verdict
    func     u_occ_ch        clk_ch    slow     5273     2.821     3.245   0.424     0.695 ok
    func     u_occ_sys       clk_sys   slow      655     2.627     3.093   0.467     0.720 ok
    func     u_test_mux_axi  clk_axi   slow      155     2.748     3.078   0.330     0.595 ok
    func     u_sys+u_axi     sys+axi   slow      810     2.627     3.093   0.467         - ok
    func     slew at 7390 tree pins: worst 0.476 ns, 0 over 0.5 ns
    shift    u_ch+u_sys+u_axi scan_clk  slow     6083     3.972     4.441   0.469         - ok
    capture  u_test_mux_axi  scan_clk  slow      155     4.078     4.408   0.330     0.721 FAIL

make signoff therefore exited with an error, on the clock tree report alone. The figures are in runs/signoff.csv and the layout in runs/layout_c9f52ee.png. Setup at ss is met by 0.016 ns and hold at ff by 0.005 ns, both on the margins that the flow's repair leaves.

``signoff run signoff/eq_detector.toml --release`` on the same build, with its own output folder, ran from 01:24 to 01:50 UTC and gave ``SIGNOFF PASS eq_detector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`` (record passed against the figures that the run above wrote to runs/signoff.csv).

This run did not start from an empty build/, so it is not the clean-checkout run that the block's closure asks for.

Clean checkout
--------------

`make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean clone of commit c9f52ee with build/ empty started at 00:13 UTC on 26 December. Its routing stage and ECO round gave the same figures as the run above (ECO round: 5 SRAM input drivers sized, 167 cells new or changed with the diodes and 373 nets on them; every one of the 51,192 signal nets then lost its wires and the block was routed a second time, with 0 violations, antenna rounds 52, 2 and 0 nets), and sign-off gave its verdict at 02:14 UTC:

``SIGNOFF PASS eq_detector: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``

Every figure equals the run above (setup +0.016 ns at ss, hold +0.005 ns at ff, 124.3 mW, IR 0.498%, cell area 502,403 um2), and the runs/signoff.csv that it recorded is identical. make signoff ended at 02:19 UTC (126 minutes). The project checks gave the same results as the run above: scan shift, controllers (RTL and timed), four-state reset and view check pass with their negatives failing, and the clock tree report fails only on scan_clk's capture insertion (4.41 ns), so make signoff exited with an error.
