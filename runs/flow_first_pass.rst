First full pass: the chosen netlist to GDS
==========================================

The frozen RTL (LINEAR_TAPS = 11, synthesized in run final2) taken through every stage of the flow in the base variant, eight threads, with the west zone as the only fence. Floorplan and placement ran with the scripts of commit b6b5719, the clock tree and global route with those of b149581 (the clock entry of runs/clock_entry_trials.rst), and routing with those of 7b48a58.

Floorplan to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - floorplan, power grid
     - 1 min
     - die 3,162.56 x 1,581.28 um, 44.9% with the macros; 21,700 instances in the west fence
   * - placement
     - 42 min
     - repair_design 35 min (5,469 buffers, 5,979 resized); 49% utilization
   * - clock tree
     - 1 min
     - 45 delay buffers for balancing, 10 scan_clk trunk buffers
   * - global route
     - 1.5 min
     - no overflow, 18.1% of the derated resources, 3.15 m of wire

Without the system-side fence the global route had no overflow, against 27,272 in run final2, and 0.7 m less wire than run final. Timing at placement was worse than in final2, since the host interface spread again::

    placement, ideal clocks, ss     WNS -1.30 ns (the flow's scan_en bound), clk_ch -0.56 ns (u_eq_adapt),
                                    clk_sys -0.03 ns, reset recovery -0.69 ns
    after the tree, global route    clk_ch -2.81 ns: u_corr_table_1 dout0 to u_table_adapt/host_rdata, a
                                    half-cycle path with seven wire buffers; clk_sys -0.40 ns; hold -0.44 ns

The scan_en bound of one clk_ch period belonged to the flow's constraints only, since sign-off holds scan_en by case analysis in every mode, and it is now half a scan_clk period (20 ns).

Clock tree at the slow corner with placement parasitics (scripts/clock_tree_report.tcl on 5_cts.odb)::

    mode     domain          clock     corner  sinks    min_ns insert_ns skew_ns derated_ns verdict
    func     u_occ_ch        clk_ch    slow     5144     4.235     4.892   0.658     1.063 FAIL
    func     u_occ_sys       clk_sys   slow      517     3.130     3.623   0.493     0.792 FAIL
    func     u_test_mux_axi  clk_axi   slow      141     2.310     2.326   0.015     0.239 ok
    shift    u_occ_ch        scan_clk  slow     5144     4.714     5.372   0.658     1.109 FAIL
    func     slew at 8086 tree pins: worst 0.818 ns, 17 over 0.5 ns

Holding the clk_sys pin buffer at its pin took clk_sys insertion from 4.38 to 3.62 ns. The 17 slew misses were the 14 SRAM clock pins (0.52 to 0.81 ns), driven by one tree buffer per domain over long wires. The routing stage now puts a clkbuf_16 beside each SRAM clock pin, which gives 0.08 to 0.11 ns there.

Routing stage
-------------

The first routing attempt crashed in the legalizer (floating point exception in pointOffMacro) when insert_buffer was given a location after the placement padding of the tie cells had been set. The port buffers for test_mode and scan_in now go in before the padding.

Repair at global route, slow and fast corners together::

    before repair    WNS -3.14 ns, TNS -187.8 ns, hold -0.44 ns
    repair_design    1,856 slew and 14 capacitance misses: 402 buffers, 1,765 cells resized
    repair_timing    352 setup endpoints: 51 buffers, 112 resized, 67 removed, 8 pin swaps; RSZ-0062 left one
    hold             123 endpoints, mostly SRAM address and data pins: 115 hold buffers
    after repair     WNS -0.03 ns, TNS -0.05 ns, hold +0.05 ns

repair_antennas took the global route from 570 antenna violations to one net, with 1,626 diodes in five rounds.
