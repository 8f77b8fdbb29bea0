make signoff on a clean checkout of commit aaa0356
==================================================

`make signoff THREADS=8 SIGNOFF_ARGS=--record` ran once on a clean clone of commit aaa0356 with build/ empty, from 14:57 to 17:27 UTC on 25 December (150 minutes), with the ECO round enabled. The commit has the routing stage of the wire-bound working build (a buf_4 at each SRAM input over 300 um, repair bounded at 600 um of wire, congestion allowed in the incremental global routes) and the ECO round that routes the whole block again. Placement, tree and routing stage came out the same as in the working build (same slack before and after repair, same antenna rounds), and the ECO round the same as on the copy in runs/eco_full_reroute.rst. No layout picture or signoff.csv of this run is kept in runs/, since the clean run of commit 4d3e58f followed it the same evening (runs/runs.rst).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Database written (UTC)
     - Notes
   * - synthesis, floorplan, grid
     - 14:58
     - 42,989 cells at synthesis
   * - placement
     - 15:15
     -
   * - clock trees
     - 15:22
     - clk_ch sinks 2.91 to 3.29 ns at ss on placement estimates, 3.33 ns with detours
   * - global route
     - 15:24
     - no overflow
   * - routing
     - 16:14
     - 125 SRAM input buffers; repair -1.52 to +0.11 ns on global routes; antenna rounds 71, 6 and 1 nets, then 0; 0 violations; setup -0.06 ns, hold +0.05 ns with the stage's extraction
   * - ECO round
     - 16:51
     - before: setup -0.056 ns, hold +0.050 ns, 0 antenna nets, 106 slew misses; repair_design 56 violations (48 cells resized, 5 buffers), 1 cell sized for setup, delay cells ahead of each chain's first flop; whole block routed again, 0 violations; antenna rounds 36, 3 and 2 nets
   * - final layout and views
     - 16:51
     - GDS, LEF, netlist, SPEF at ss, tt and ff, SDC and Liberty per mode at ss and ff, scan chains

Sign-off
--------

``SIGNOFF FAIL eq_detector (not signed off): 25 passed; failed: antenna; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record``

- antenna (failed, no pending row): 2 nets on met4 at 2-kbyte SRAM addr0 pins, u_corr_table_1 addr0[6] (ratio 7,731 against 6,786) and u_corr_table_0 addr0[4] (7,255 against 7,134). On the ECO copy of runs/eco_full_reroute.rst, which gave the same two nets, the first is driven by a wire repeater 365 um (Manhattan) from its pin.
- slack (open): setup -0.012 ns at ss in func and capture on one endpoint, u_channel_registers eq_step[2] to u_eq_adapt g_coef[3].acc[18]; +3.23 ns at tt, +3.99 ns at ff; shift setup +0.93 ns. Hold +0.309 ns at ss, +0.087 ns at tt, +0.019 ns at ff.
- electrical (open): 80 slew pins over 0.5 ns at ss, 4 at tt, none at ff; worst ANTENNA_588 at 0.955 ns.
- passed: design, size, structure, equiv, bench, crossings, grid, placement, coverage, macros, parasitics, power (124.0 mW), corners, routing, constrained, clocks, sdc, exceptions, ir (0.497%, 8.95 mV), gatesim (24 of 24), rtl, mutants, lvs, drc (0), goals.

Project checks: CONTROLLERS PASS and its four negatives fail; RESET_X PASS and its negative fails; SCAN_SHIFT PASS and its two negatives fail; VIEWS CHECK PASS and its negative fails; CONTROLLERS TIMED PASS at ss and ff and its four negatives fail. The clock tree report fails on scan_clk's capture insertion and on tree slew (kit extraction of the final layout)::

    mode     domain          clock     corner  sinks    min_ns insert_ns skew_ns derated_ns verdict
    func     u_occ_ch        clk_ch    slow     5273     2.921     3.357   0.436     0.717 ok
    func     u_occ_sys       clk_sys   slow      655     2.761     3.141   0.380     0.646 ok
    func     u_test_mux_axi  clk_axi   slow      155     2.740     3.121   0.381     0.645 ok
    func     u_sys+u_axi     sys+axi   slow      810     2.740     3.141   0.402         - ok
    func     slew at 7398 tree pins: worst 0.646 ns, 6 over 0.5 ns
    shift    u_ch+u_sys+u_axi scan_clk  slow     6083     4.019     4.510   0.491         - ok
    capture  u_test_mux_axi  scan_clk  slow      155     4.019     4.400   0.381     0.767 FAIL

make signoff failed, on the sign-off verdict and the clock tree report.
