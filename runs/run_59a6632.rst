make signoff on a clean checkout of commit 59a6632
==================================================

`make signoff THREADS=8 SIGNOFF_ARGS=--record ECO_SKIP=...` ran once on a clean clone of commit 59a6632 with build/ empty, from 10:17 to 12:10 UTC on 25 December (112 minutes). The commit changes the clock trees (level-2 groups keep to one region between the macro rows; each controller's registers get a clock buffer of their own off the entry net) and puts two diodes at each SRAM input whose net spans over 300 um ahead of the router (runs/clock_tree_designs.rst). The ECO round was skipped with the reason "its routing attempts stop with DRT-1231 on nets the round did not edit" (runs/eco_second_pass.rst), so 8_eco.odb is the routed database. The run recorded its figures in runs/signoff.csv. Layout picture: runs/layout_59a6632.png.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Database written (UTC)
     - Notes
   * - synthesis, floorplan, grid
     - 10:18 to 10:19
     - 42,989 cells at synthesis
   * - placement
     - 10:38
     - scan: 8 chains, 6,069 flops
   * - clock trees
     - 10:42
     - 426 leaf buffers; controllers' registers behind their own clkbuf_8
   * - global route
     - 10:44
     - no overflow
   * - routing
     - 11:30
     - 270 diodes at SRAM inputs; 0 violations; antenna rounds 107, 18, 5 and 3 nets; setup -0.03 ns, hold +0.02 ns with the stage's extraction
   * - ECO round
     - 11:31
     - skipped (ECO_SKIP)
   * - final layout and views
     - 11:32
     - GDS, LEF, netlist, SPEF at ss, tt and ff, SDC and Liberty per mode at ss and ff, scan chains

Sign-off
--------

``SIGNOFF FAIL eq_detector (not signed off): 24 passed; failed: slack, clocks; open: antenna, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record``

- slack: setup -0.031 ns at ss in func and capture on one endpoint (u_host_interface.u_channel_registers eq_step[2] to u_eq_adapt g_coef[3].acc[18]), which had no pending row; +3.36 ns at tt, +4.06 ns at ff. Shift setup +9.83 ns. Hold +0.270 ns at ss, +0.082 ns at tt, +0.016 ns at ff in every mode.
- clocks: every item passed; the check failed only because the pending row for the tt clock edges had nothing left under it (0 of 6,089 clock pins over 150 ps at tt, worst 124.5 ps; release 1.0: 16 pins, worst 200.9 ps). Port skew within its limit in every mode and corner.
- antenna (open): 3 nets on met4 at 2-kbyte SRAM din0 pins, worst u_corr_table_0 din0[31] at a ratio of 12,977 against 9,755 (release 1.0: 9 nets).
- electrical (open): 523 pins over 0.5 ns at ss, 15 at tt and 6 at ff; worst u_table_adapt/_3767_/A2 at 1.127 ns, on a net with twelve antenna diodes (release 1.0: 236, 1 and 1).
- record: not applicable, since this run recorded its figures.
- passed: design, size, structure, equiv, crossings, parasitics, placement, coverage, corners, bench, grid, routing (0 violations), power (123.8 mW), constrained, sdc, exceptions, macros, gatesim (24 of 24), ir (0.497%, 8.94 mV), mutants, rtl, lvs, drc (0), goals.

Project checks: CONTROLLERS PASS and its four negatives fail; RESET_X PASS and its negative fails; SCAN_SHIFT PASS and its two negatives fail; VIEWS CHECK PASS on all six models and its negative fails; CONTROLLERS TIMED PASS at ss and ff and its four negatives fail. The clock tree report fails on one insertion and 13 slew misses (kit extraction of the final layout)::

    mode     domain          clock     corner  sinks    min_ns insert_ns skew_ns derated_ns verdict
    func     u_occ_ch        clk_ch    slow     5273     2.911     3.456   0.545     0.825 ok
    func     u_occ_sys       clk_sys   slow      655     2.777     3.153   0.376     0.643 ok
    func     u_test_mux_axi  clk_axi   slow      155     2.744     3.124   0.381     0.645 ok
    func     u_sys+u_axi     sys+axi   slow      810     2.744     3.153   0.410         - ok
    func     slew at 7433 tree pins: worst 0.516 ns, 13 over 0.5 ns
    shift    u_ch+u_sys+u_axi scan_clk  slow     6083     4.051     4.596   0.545         - ok
    capture  u_test_mux_axi  scan_clk  slow      155     4.098     4.478   0.381     0.774 FAIL

At ff every domain is within 0.2 ns. Against release 1.0 at ss: clk_ch 3.78 to 3.46 ns and 0.82 to 0.55 ns of skew, clk_sys 4.46 to 3.15 ns and 1.56 to 0.38 ns, clk_sys with clk_axi 1.87 to 0.41 ns, all three under scan_clk 1.80 to 0.55 ns. make signoff failed, on the sign-off verdict and the clock tree report.

Causes
------

- Clock edges: the controllers' own clock buffers cleared the 16 pins. The region grouping removed the branch across the macro row (release 1.0's 1.82 ns edge).
- clk_ch's skew grew from 0.37 ns at the tree stage to 0.55 ns after routing. At global route on the same placement its latest registers sat behind one branch south of the macro row that balancing had delayed on placement estimates (runs/clock_tree_designs.rst); commit e445e93 balances with each sink's detour and gave 0.43 ns after routing on the working build (below).
- Antennas: diodes cannot bring a long met4 run into an SRAM pin under the rule, whose allowed ratio with diffusion stops at 11,600, while the run-time LEF gives each pin 0.06 um2 of gate. Commit d838102 puts a buf_4 at each long SRAM input instead.
- Slew: 335 of the 647 rows over the limit at ss are diode pins. Antenna repair adds diodes to long nets after electrical repair, and routed nets come out slower than their global-route estimates; the ECO round, which repairs slew with the routed layout's parasitics, did not run.
- Setup: the one endpoint is a path from the host interface across the die to the equalizer column, repaired at global route with a 0.3 ns margin and 0.05 ns slower once extracted.

Working build with commit e445e93
---------------------------------

The tree of commit e445e93 (balancing with each sink's detour) was routed in the working build on the same placement (seven threads; routing stage of that commit, with the two diodes at each long SRAM input). Clock tree report on its routed database, ss: clk_ch 3.349 ns and 0.433 ns of skew, clk_sys 3.112 and 0.380, clk_axi 3.123 and 0.379, clk_sys with clk_axi 0.391 ns, all three under scan_clk 0.453 ns; scan_clk to the clk_axi registers in capture 4.457 ns (FAIL); 4 tree pins over 0.5 ns, worst 0.595 ns. The routing stage left 3 antenna nets and -0.02 ns of setup with its own extraction; its report section then stopped on a Tcl error, since flow/route.tcl was edited while that session ran, after the database and the parasitics had been written. That build was not signed off.

Next clean-checkout run, commit d838102
---------------------------------------

`make signoff THREADS=8 SIGNOFF_ARGS=--record` with the ECO round skipped was started at 12:12 UTC on a clean clone of commit d838102 (the tree balanced with detours, and a buf_4 at each SRAM input whose net spans over 300 um in place of the two diodes). Synthesis, placement, the tree and global route passed (no overflow; the gap between u_corr_table and u_error_acc at 111% of its vertical tracks, as before). In the routing stage, after electrical repair (1,850 slew violations found, 338 buffers) and setup and hold repair, the incremental global route ended with congestion (GRT-0116) at 12:44, and the run stopped with no verdict. The same routing stage, with a 600 um bound on wire length added, ran through on the working build's placement (runs/runs.rst); with the run's own placement the incremental routes, which the routing stage runs without -allow_congestion unlike the global routing stage, found an overflow that stopped it. The cause in the layout was not read.

The routing stage of commit adbec90 (incremental global routes with -allow_congestion, and the 600 um wire bound) was then run on that run's own global-route database, in its clone, at seven threads (13:44 to 14:33 UTC): it passed the step that had stopped, and ended with 0 routing violations and 0 antenna nets (rounds 71, 6, 1), setup -0.06 ns (TNS -0.12 ns) and hold +0.05 ns with its own extraction, and 106 slew rows over 0.5 ns in its report. The final stage and sign-off were not run on it.
