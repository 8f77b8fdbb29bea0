make signoff on commit 609332b: a designed scan_clk distribution
================================================================

Commit 609332b replaced the scan_clk trunks of commit c9f52ee, whose capture insertion to the clk_axi registers was 4.41 ns (runs/run_c9f52ee.rst). `make signoff THREADS=8 SIGNOFF_ARGS=--record` ran on a clean clone with build/ empty from 08:30 UTC on 26 December. It was stopped at 10:17 UTC during sign-off, after slack and electrical had failed, so mutants, gatesim, power, ir, drc and lvs did not finish and the verdict line that the interrupted command printed counts them as failed. The clock tree report was run separately on its final layout (scripts/clock_tree_report.tcl, the commit's version).

Design
------

scan_clk's insertion in shift and capture is its arrival at a mux plus that tree's latency from the mux input, and the clk_ch tree takes about 2.3 ns of that at ss. A clkbuf_16 stage costs about 0.45 ns at ss on 400 um and 0.6 ns on 1.1 mm, most of it in the cell, so the trunks used few, long stages:

- the pin moved above the gap between columns 1 and 2 (x 1,121.3 um), the nearest way into the channel for u_occ_ch's mux
- the pin buffer drove 770 um down the gap to a hub in the channel, one clkbuf_16 for each controller
- u_occ_ch's mux was one 400 um stage from the hub, and the trunks to u_occ_sys (1,477 um) and u_test_mux_axi (2,173 um) took one repeater halfway
- no tree was padded after its mux; clk_axi's functional input was delayed to clk_sys's latest register, and each scan input was delayed until its arrival plus its tree's latency met the latest of the three
- the routing stage gave the six scan_clk trunks the wide rule

Trunk and mux arrivals
----------------------

Rising arrival at ss from the scan_clk pin, in the tree stage with placement parasitics (CTS log) and on the final layout with the kit's extraction (clock tree report, mux rows):

.. list-table::
   :header-rows: 1

   * - Point
     - Tree stage (ns)
     - Final layout (ns)
   * - hub inputs
     - 0.548
     - 
   * - u_occ_ch mux A1
     - 0.984
     - 0.890
   * - u_occ_sys repeater input
     - 1.075
     - 
   * - u_occ_sys mux A1
     - 1.583
     - 1.413
   * - u_test_mux_axi repeater input
     - 1.164
     - 
   * - u_test_mux_axi mux A1
     - 1.808
     - 1.607

c9f52ee's trunks reached the three mux inputs at 2.11 to 2.20 ns on its final layout.

Insertion and skew
------------------

Clock tree report on the final layout, slow corner (the fast corner met every limit)::

    mode     domain          clock     corner  sinks    min_ns insert_ns skew_ns derated_ns verdict
    func     u_occ_ch        clk_ch    slow     5273     2.618     3.596   0.978     1.230 FAIL
    func     u_occ_sys       clk_sys   slow      655     2.311     2.764   0.453     0.675 ok
    func     u_test_mux_axi  clk_axi   slow      155     2.387     2.799   0.412     0.642 ok
    func     u_sys+u_axi     sys+axi   slow      810     2.311     2.799   0.488         - ok
    func     slew at 7309 tree pins: worst 0.864 ns, 3 over 0.5 ns
    shift    u_occ_ch        scan_clk  slow     5273     2.573     3.551   0.978     1.226 FAIL
    shift    u_occ_sys       scan_clk  slow      655     2.913     3.367   0.453     0.733 ok
    shift    u_test_mux_axi  scan_clk  slow      155     3.039     3.451   0.412     0.704 ok
    shift    u_ch+u_sys+u_axi scan_clk  slow     6083     2.573     3.551   0.978         - FAIL
    capture  u_occ_ch        clk_ch    slow     5273     2.618     3.596   0.978     1.230 FAIL
    capture  u_occ_sys       clk_sys   slow      655     2.311     2.764   0.453     0.675 ok
    capture  u_test_mux_axi  scan_clk  slow      155     3.039     3.451   0.412     0.704 ok

scan_clk's capture insertion to the clk_axi registers came to 3.45 ns (c9f52ee: 4.41 ns), and clk_sys and clk_axi dropped to 2.76 and 2.80 ns in func. The clk_ch tree failed instead: a split twin beside the mux (clk_ch_tree_top_split_13, at 728, 802 um) drove clk_ch_tree_level2_20 in the south band 1.34 mm away (1,462, 195 um) through the lower macro row, and its input saw 0.864 ns at ss in spite of the wide rule. That branch set clk_ch's latest register at 3.60 ns and its skew at 0.98 ns, and clk_ch's row in shift with it. The tree stage had put clk_ch's latest register at 3.28 ns with detours.

Timing and electrical
---------------------

The moved pin and its buffer changed the placer's result, and the table read-modify-write paths into u_table_adapt's corr_rw_wdata registers came out longer (11.38 ns from the read register to the write register against 11.15 ns on c9f52ee). They missed setup by 0.08 ns on global routes after the routing stage's repair and by 0.355 ns with its extraction (c9f52ee: 0.07 ns), launched at 3.23 ns and captured at 2.75 ns. The ECO round's sizing took them to -0.058 ns.

- slack: setup -0.058 ns at ss in func and capture, one endpoint (u_table_adapt/corr_rw_wdata[6]); every hold check met.
- electrical: 22 pins over 0.5 ns at ss, worst wire4996/A at 0.883 ns, and the clock trunk above.
- global routing: GRT-0228 on the first attempt at the edge beside u_corr_table_1 (K26), routed on the retry with met3's adjustment at 0.11.
- ECO round: 2 delay cells ahead of chain first flops (shift hold 0.118 and 0.071 ns against a limit of 0.15 ns; the other six chains 0.162 to 0.382 ns), 394 cells new or changed with the diodes, every signal net routed again with 0 violations, antenna rounds 32, 2 and 0 nets.
- Passed before the stop: design, size, structure, equiv, crossings, bench, grid, antenna, parasitics, corners, placement, routing, constrained, clocks, sdc, exceptions, macros, coverage.

Trials before the run
---------------------

On one placement with the pin moved (floorplan to placement run once, four and eight threads), the tree and global routing stages were tried in turn:

- wide rule given in the tree stage: the global routing stage stopped with GRT-0228, and the rule moved to the routing stage, though later trials without it stopped there as well (K26)
- buf_16 in place of clkbuf_16 for the hub and repeaters (0.12 ns earlier at clk_axi's mux): the tree stage's global route measured a 0.584 ns detour on one clk_ch branch, and balancing delayed 55 of 57 branches to 3.75 ns
- clk_axi's leaves straight under top buffers (no second level): clk_axi's tree became 0.25 ns slower, since the mux then drove three trunks
- scan inputs delayed in 0.1 ns steps: u_occ_ch's input got a 0.28 ns clkbuf_4 for a 0.16 ns shortfall and clk_ch became the latest in shift (3.58 ns with detours), so the step became 0.2 ns

After the run, useful skew for the corr_rw_wdata registers was tried in the tree stage (K27): judged on placement estimates, where they were only 0.1 to 0.3 ns early, it raised clk_ch's latest register by 0.1 ns, and the routing stage still left those paths at -0.13 ns on global routes. The pin moved after placement, with c9f52ee's placement kept, gave the tree stage's global route a 0.56 ns detour on u_corr_table_0's read registers, and balancing delayed 57 of 60 clk_ch branches to 3.60 ns. Neither was routed.

What this run decided
---------------------

The distribution meets scan_clk's insertion on its own, but through its effect on placement it broke setup and one clk_ch trunk, and no run of it met every target. The release candidate went back to c9f52ee's tree stage with the ECO round's useful skew (runs/release_1_1.rst), and this design stays as the first of the attempts at the target.
