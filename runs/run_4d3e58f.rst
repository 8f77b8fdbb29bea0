make signoff on a clean checkout of commit 4d3e58f
==================================================

`make signoff THREADS=8 SIGNOFF_ARGS=--record` ran once on a clean clone of commit 4d3e58f with build/ empty, from 16:34 to 18:47 UTC on 25 December (132 minutes), with the ECO round enabled. Against commit aaa0356 (runs/run_aaa0356.rst) the commit brings, each judged first on global routes (runs/repair_trials.rst): the eq_step register in the west fence with synthesis's buffer chains below it removed; in the routing stage, electrical repair again after timing repair, the drivers of constant nets sized, SRAM inputs buffered again after repair, setup recovered by sizing alone, and clock tree buffers split where their nets' edges exceed 0.42 ns on global routes; in the ECO round, electrical repair after its sizing. The run recorded its figures in runs/signoff.csv. Layout picture: runs/layout_4d3e58f.png.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Database written (UTC)
     - Notes
   * - synthesis, floorplan, grid
     - 16:35
     - 42,989 cells at synthesis; 56 synthesis buffers below eq_step removed before placement
   * - placement
     - 16:51
     - scan: 8 chains, 6,069 flops
   * - clock trees
     - 16:56
     - 361, 50 and 12 leaf buffers; clk_ch sinks 2.89 to 3.29 ns at ss on placement estimates, 3.32 ns with detours
   * - global route
     - 16:59
     - no overflow
   * - routing
     - 17:43
     - 127 SRAM input buffers before repair and 9 after it; constant nets: 21 drivers sized; one clk_ch and one clk_sys tree buffer split; repair -1.11 to +0.04 ns on global routes; antenna rounds 75, 10 and 1 nets, then 0; 0 violations. With the stage's extraction: setup -0.05 ns, hold +0.04 ns, 5 pins over the slew limit
   * - ECO round
     - 18:17
     - before: setup -0.053 ns, hold +0.042 ns, 0 antenna nets, 5 slew misses; repair_design 43 violations (32 cells resized, 7 buffers on 13 nets), 2 cells sized for setup, 2 hold buffers, a delay cell ahead of each chain's first flop; 139 cells new or changed; the whole block routed again, 0 violations; antenna rounds 43 and 0 nets
   * - final layout and views
     - 18:17
     - GDS, LEF, netlist, SPEF at ss, tt and ff, SDC and Liberty per mode at ss and ff, scan chains

Sign-off
--------

``SIGNOFF FAIL eq_detector (not signed off): 26 passed; failed: slack; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record``

- slack: every timing item passed. Setup +0.020 ns at ss in func and capture, +2.74 ns at tt, +3.71 ns at ff; shift setup +1.14 ns at ss. Hold +0.300 ns at ss, +0.076 ns at tt, +0.009 ns at ff in func; +0.061 ns at ff in shift and capture. The check failed only because its pending row for setup had nothing left under it; the commit that adds this record removes the row.
- electrical (open): 3 pins over 0.5 ns at ss, none at tt or ff: u_host_interface.u_system_memory_test _0633_/B at 0.670 ns and wire7257/X at 0.667 ns (one net: wire7257 is a clkbuf_2 that the ECO round's repair inserted, and it drives 324 um of routed wire, 313 um of span, to a nand2_4), and clk_ch_tree_level2_18/A at 0.547 ns.
- antenna: 0 nets. clocks: passed (worst clock pin at tt 124.1 ps; port skew within its budgets in every mode and corner). routing: 0 violations.
- passed as well: design, size, structure, equiv, crossings, grid, parasitics, placement, bench, corners, coverage, macros, constrained, sdc, exceptions, power (124.4 mW), ir (0.499%, 8.98 mV), gatesim (24 of 24), mutants, rtl, lvs, drc (0), goals.

The same run's routed database without the ECO round (a copy, make final with ECO_SKIP, then signoff --only slack, electrical, antenna, clocks, routing; 17:46 to 17:58 UTC) gave antenna 0 nets, routing and clocks passing, setup -0.053 ns at ss on 3 endpoints (u_corr_table_1 rw_rdata[2] through u_table_adapt to corr_rw_wdata[0]: 1.54 ns clock-to-output of the read register, 1.93 ns of six repeaters to the logic and 1.64 ns of five repeaters to the write register), hold +0.008 ns at ff, and 5 slew pins at ss (worst clk_ch_tree_level2_18/A at 0.546 ns).

Project checks: CONTROLLERS PASS and its four negatives fail; RESET_X PASS and its negative fails; SCAN_SHIFT PASS and its two negatives fail; VIEWS CHECK PASS and its negative fails; CONTROLLERS TIMED PASS at ss and ff and its four negatives fail. The clock tree report fails on scan_clk's capture insertion and on one tree pin (kit extraction of the final layout)::

    mode     domain          clock     corner  sinks    min_ns insert_ns skew_ns derated_ns verdict
    func     u_occ_ch        clk_ch    slow     5273     2.816     3.254   0.438     0.709 ok
    func     u_occ_sys       clk_sys   slow      655     2.626     3.083   0.457     0.710 ok
    func     u_test_mux_axi  clk_axi   slow      155     2.747     3.136   0.389     0.654 ok
    func     u_sys+u_axi     sys+axi   slow      810     2.626     3.136   0.509         - ok
    func     slew at 7386 tree pins: worst 0.547 ns, 1 over 0.5 ns
    shift    u_ch+u_sys+u_axi scan_clk  slow     6083     3.972     4.485   0.513         - ok
    capture  u_test_mux_axi  scan_clk  slow      155     4.096     4.485   0.389     0.782 FAIL

At ff every domain is within 0.2 ns of skew. make signoff failed, on the sign-off verdict and the clock tree report.
