Release 1.1: make signoff on a clean checkout of commit fb267a5
==============================================================

`make signoff THREADS=8 SIGNOFF_ARGS=--record` ran on a clean clone of commit fb267a5 with build/ empty from 11:05 UTC on 26 December. Sign-off gave its verdict at 13:21 UTC, and make signoff ended at 13:27 UTC (142 minutes) with an error, on the clock tree report alone. Release 1.1 is therefore not signed off.

What the release holds
----------------------

The flow is commit c9f52ee's (runs/run_c9f52ee.rst) with three changes that leave its result alone when nothing fails: a full global route that stops on a usage count wrapped below zero (GRT-0228 or GRT-0229) is run again (not needed here), the clock tree report holds scan_clk's insertion in shift as well as in capture, and the ECO round's log counts the nets on changed cells instead of calling them nets to route again. The stage databases through routing have the checksums of run c9f52ee's. The RTL is unchanged since aa6efa2. The bench carries the directed cases for review rows C1, C2, C3, C5 and C7, the controllers' simulation the exit-reset check of C8, and the four-state simulation the system memory test enable of C10 (doc/design_review.rst).

The ECO round repaired the routed database and then routed every signal net again, a second full routing pass::

    ECO before: setup -0.071 ns, hold 0.035 ns, 0 antenna nets, 13 slew and capacitance misses
    ECO 5 SRAM input drivers sized up
    ECO delay cell ahead of ... (one ahead of the first flop of each of the eight chains)
    ECO 167 new or changed cells with the diodes, 373 nets on them
    ECO 51192 nets lose their wires; the block is routed again

Sign-off
--------

``SIGNOFF PASS eq_detector: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``

Every figure of report.json equals run c9f52ee's except the bench's RTL simulation time (10.1 s against 5.9 s, the new cases), and runs/signoff.csv is unchanged: setup +0.016 ns at ss in func and capture, hold +0.005 ns at ff, shift setup +1.15 ns and hold +0.065 ns, no slew or capacitance miss, 0 antenna nets, 0 router violations, DRC 0, LVS clean, IR 0.498%, 124.3 mW, gatesim 24 of 24 with the new cases. The table read paths of review row C4 meet setup by +0.54 ns at ss (table_word[20]) and the RW read registers of C9 hold by +6.41 ns at ff (u_corr_table_0 rw_rdata[8]), both estimates through a typical-only SRAM view.

`signoff run --release` was not run, since the project checks did not all pass.

Project checks
--------------

CONTROLLERS PASS with its five negatives failing (the new exit_without_resets among them), RESET_X PASS with both negatives failing, SCAN_SHIFT PASS (8 chains, 6,069 flops) with both negatives failing, VIEWS CHECK PASS with its negative failing, CONTROLLERS TIMED PASS at ss and ff with its four negatives failing. The clock tree report fails on scan_clk alone::

    mode     domain          clock     corner  sinks    min_ns insert_ns skew_ns derated_ns verdict
    func     u_occ_ch        clk_ch    slow     5273     2.821     3.245   0.424     0.695 ok
    func     u_occ_sys       clk_sys   slow      655     2.627     3.093   0.467     0.720 ok
    func     u_test_mux_axi  clk_axi   slow      155     2.748     3.078   0.330     0.595 ok
    func     u_sys+u_axi     sys+axi   slow      810     2.627     3.093   0.467         - ok
    func     mux u_occ_ch        A0 0.948 ns, A1 2.107 ns at the slow corner
    func     mux u_occ_sys       A0 0.842 ns, A1 2.195 ns at the slow corner
    func     mux u_test_mux_axi  A0 0.854 ns, A1 2.151 ns at the slow corner
    func     slew at 7390 tree pins: worst 0.476 ns, 0 over 0.5 ns
    shift    u_occ_ch        scan_clk  slow     5273     3.972     4.396   0.424     0.805 FAIL
    shift    u_occ_sys       scan_clk  slow      655     3.974     4.441   0.467     0.848 FAIL
    shift    u_test_mux_axi  scan_clk  slow      155     4.078     4.408   0.330     0.721 FAIL
    shift    u_ch+u_sys+u_axi scan_clk  slow     6083     3.972     4.441   0.469         - ok
    capture  u_test_mux_axi  scan_clk  slow      155     4.078     4.408   0.330     0.721 FAIL

The fast corner meets every limit. scan_clk reaches the three mux inputs 2.11 to 2.20 ns after its pin, and the trees below them take 2.25 to 2.29 ns, so insertion in shift and capture is 4.40 to 4.44 ns. The distribution tried on run 609332b (runs/run_609332b.rst) reached the mux inputs at 0.89 to 1.61 ns, but it is not in this release. The layout picture is runs/layout_release_1_1.png, and the database is the starting point of the channel reset ECO.
