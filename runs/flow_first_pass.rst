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

Detailed routing took 31 minutes at eight threads and ended with no violation (27,771, 13,746, 12,147, 2,074 in the first iterations). The routed wires left 94 nets over the antenna ratio. With the kit's extraction rules, setup came out at -0.37 ns and hold at -0.03 ns at the slow and fast corners, 0.35 ns below the global-route figure. The whole route stage took 41 minutes.

ECO and final stage
-------------------

The ECO round (flow/eco.tcl) was run on a copy of the routed database in its own variant, four threads. It sized 169 cells for setup (RSZ-0062, not all repaired), added 20 hold buffers and 466 diodes, and then stopped with DRT-1231 in all four routing attempts, each in a fresh session, on nets it had not touched (RESET_B pins of u_channel_registers and u_branch_metric, and a wire buffer). The final stage therefore took the routed database as it was (ECO_SKIP) and wrote the DEF, netlist and GDS in under a minute. The hand-off views (LEF, Liberty and SPEF at ss and ff, SDC per mode, GDS, netlist) took 6 sessions.

Sign-off
--------

``signoff run signoff/eq_detector.toml --record``, ten jobs, 58 minutes, of which DRC took 55. Verdict FAIL. The figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Class
     - Result
   * - lock, design, size, bench, coverage, mutants, structure, equiv, rtl, crossings
     - pass (coverage 100% of lines and branches; mutants 30/30 and 19/20)
   * - placement, macros, grid, routing, drc, lvs
     - pass: no router or DRC violation, LVS clean with the SRAMs as black boxes, DRC density not checked
   * - power, ir
     - pass: 129.5 mW on the workload (65.2 mW of it the macros at 5 mW each), 9.4 mV (0.52%) of drop with the supply fed at both ends of the 114 met5 straps
   * - sdc, constrained, exceptions, corners, parasitics
     - pass (65 exceptions, every one with a reason)
   * - slack
     - setup -0.367 ns at ss in func and capture (39 endpoints, SRAM reads into u_table_adapt/host_rdata); hold in shift -0.933 ns at ss, -0.609 at tt, -0.440 at ff (42 endpoints into synchronizers across trees); func and capture hold met (+0.006 ns at ff)
   * - electrical
     - 197 slew misses at ss, 6 at tt (clock select of u_occ_ch at 0.91 ns, long buffered nets of u_table_adapt, SRAM clock buffer inputs); one SRAM output pin at 29.0 fF against 27.56
   * - clocks
     - 7 clock pins at 186 ps against 150 at tt; port skew of scan_clk in shift 1.42 ns against 1.2
   * - antenna
     - 94 nets
   * - gatesim
     - every run passes on the synthesized netlist and all but one on the final netlist: the testmode run (see below)

The other checks failed only on rows of signoff/pending under which nothing failed any more; those rows are removed.

The testmode run fails on the final netlist from all four starts: dec_gate changes once in a capture of two pulses. A copy of the run with probes showed that the pulses are right. The bench raises scan_en 20 clk_axi cycles before test_mode, and in that gap 44 clk_ch edges shift the stitched chains, the clk_ch reset synchronizer's second stage included, which clears the alternating gate pipeline that the capture checks. With test_mode raised first the same netlist passes for seeds 1 to 8. The run's expectation cannot hold on any scan-stitched netlist, so it stays as a listed miss. Gate-level simulation thus never exercises scan: the synthesized netlist has no scan multiplexers and the bench reads no scan_out. The project's scan shift simulation covers the chains instead, at zero delay.

The project's own checks on the final layout:

- scan shift simulation: SCAN_SHIFT PASS, 8 chains (6 x 856 clk_ch flops, 511 clk_sys, 141 clk_axi), no order mismatch
- floorplan rules: FLOORPLAN CHECK PASS (utilization, channel, keep-outs, pin sides, chains, met5 free of signals)
- clock tree report, kit extraction::

    mode     domain          clock     corner  sinks    min_ns insert_ns skew_ns derated_ns verdict
    func     u_occ_ch        clk_ch    slow     5144     4.161     5.381   1.220     1.619 FAIL
    func     u_occ_ch        clk_ch    fast     5144     1.517     1.936   0.419     0.565 ok
    func     u_occ_sys       clk_sys   slow      517     2.980     3.638   0.658     0.943 FAIL
    func     u_occ_sys       clk_sys   fast      517     1.083     1.296   0.213     0.316 ok
    func     u_test_mux_axi  clk_axi   slow      141     2.142     2.160   0.017     0.224 ok
    shift    u_occ_ch        scan_clk  slow     5144     4.551     5.771   1.220     1.656 FAIL
    func     slew at 8151 tree pins: worst 0.751 ns, 27 over 0.5 ns

The clk_ch skew grew from 0.66 ns at the tree stage (placement parasitics) to 1.22 ns here (extraction), with the SRAM clock buffers of the routing stage and the repair buffers in between. Which sinks set the figure was not broken down.

make signoff
------------

With the pending list brought up to date, ``make signoff THREADS=12`` ran once on the built tree, in 63 minutes: every stage was up to date (the stage databases had been touched after the scripts were set back to this pass's, whose content they came from), so it ran the power-source generator, the sign-off and the project's own checks. It was not run from a clean checkout. Results::

    SIGNOFF OPEN eq_detector (not signed off): 25 passed; open: gatesim, antenna, slack, clocks, electrical;
                 not applicable: frozen, rebuilt, levels, faults
    drc 3 of 3 (3,415 s), lvs 11 of 11, record 18 of 18 against runs/signoff.csv
    CONTROLLERS PASS, four negatives failed as expected
    RESET_X PASS, negative failed as expected
    SCAN_SHIFT PASS, both negatives (shortened chain, swapped flops) failed as expected
    CLOCK TREE FAIL (figures above)
    make signoff: a check failed          exit 1
