Release 1.0: make signoff on a clean checkout
=============================================

Commit 5992328 was cloned into a new folder with build/ linked to an empty folder, and `make signoff THREADS=8` ran once, from 04:41 to 08:20 UTC (218 minutes 37 seconds). It rebuilt every result from the committed files: synthesis, floorplan, placement, the tree stage, global and detailed routing, the ECO stage, the final layout, the hand-off views, the IR-drop feed points, then `signoff`, the controllers' simulation (RTL and timed, with negatives), the four-state reset simulation, the scan shift simulation, the clock tree report and the view check.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - synthesis, floorplan, grid
     - 04:43
     - 42,989 cells, the frozen die of 3,162.56 x 1,581.28 um
   * - placement
     - 05:23
     - 224 RW read registers beside their pins, 224 dout1 buffers
   * - tree stage
     - 05:28
     - 426 leaf buffers; at ss with placement parasitics clk_ch 2.965 to 3.375 ns, clk_sys 2.963 to 3.345 ns, clk_axi 2.733 to 3.159 ns (the same as variant tree4 of runs/clock_tree_designs.rst)
   * - global route
     - 05:34
     - no overflow, 21.3% of the resources
   * - routing stage
     - 07:17
     - repair at global route (shift hold: 8 endpoints from -0.113 ns, on the scan_in paths); detailed routing to 0 violations; antenna nets 84, 22 and 9 after three rounds of diodes; 0 routing violations
   * - ECO round
     - 07:18
     - before: setup +0.020 ns, hold +0.053 ns, 9 antenna nets, 236 slew and capacitance misses. It repaired 129 slew and 1 capacitance miss (49 resized, 18 buffers) and then stopped: its trace from scan_in[5] to the first flop of the chain met the routing stage's hold buffer (dlygate4sd3_1 hold6770) and found no flop. 8_eco.odb is the routed database, and 8_eco.failed made `make signoff` fail at its end.
   * - final layout and views
     - 07:25
     - GDS, LEF, netlist, SPEF at ss, tt and ff, SDC and Liberty per mode at ss and ff

Sign-off
--------

``SIGNOFF FAIL eq_detector (not signed off): 24 passed; failed: slack, record; open: antenna, clocks, electrical``

- slack: 66 of 68 items; the two that failed say that nothing fails under the pending rows for setup and for hold in shift. Setup +0.020 ns at ss in func and capture (+3.22 tt, +3.99 ff), +1.38 ns in shift; hold +0.030 ns at ff in func, +0.053 ns in shift and capture.
- record: the run's figures differ from the last recorded run (the first pass): setup, hold, power, cells, area, wire length, endpoints.
- antenna: 9 nets on met4 at SRAM din0 pins of u_corr_table_0, u_corr_table_1 and u_error_acc_1, worst u_corr_table_1 din0[10] at 11,495 against 9,610.
- electrical: 236 slew misses at ss, worst clk_sys_tree_leaf_0/A at 1.819 ns (1.294 ns tt, 0.912 ns ff, the only miss there), then u_system_memory_test at 0.685 ns; no capacitance miss.
- clocks: 16 of 6,089 clock pins over 150 ps at tt, worst 200.9 ps at u_occ_sys.u_sync_test_mode (all 16 are controller flops on the raw clocks); port skew met in every mode and corner.
- passed: design, size, structure, equiv, bench, crossings, coverage, grid, parasitics, power (124.6 mW), corners, constrained, sdc, exceptions, macros, placement, routing (0 violations), gatesim (24 of 24), ir (0.50%, 9.05 mV), mutants, rtl, lvs, drc (0), goals.

Project checks: CONTROLLERS PASS and its four negatives fail; RESET_X PASS and its negative fails; SCAN_SHIFT PASS (8 chains, 6,069 flops) and its two negatives fail; VIEWS CHECK PASS on all six models and its negative fails; CONTROLLERS TIMED PASS at ss and ff and its four negatives fail. The clock tree report fails (final layout, kit extraction)::

    func     u_occ_ch        clk_ch    slow     5273     2.957     3.781   0.823     1.107 FAIL
    func     u_occ_sys       clk_sys   slow      655     2.899     4.457   1.558     1.837 FAIL
    func     u_test_mux_axi  clk_axi   slow      155     2.588     3.092   0.505     0.754 ok
    func     u_sys+u_axi     sys+axi   slow      810     2.588     4.457   1.869         - FAIL
    func     slew at 7535 tree pins: worst 1.819 ns, 25 over 0.5 ns
    shift    u_ch+u_sys+u_axi scan_clk  slow     6083     3.895     5.695   1.801         - FAIL
    capture  u_test_mux_axi  scan_clk  slow      155     3.895     4.399   0.505     0.879 FAIL

At ff every domain is within 0.6 ns except clk_sys with clk_axi (0.670 ns) and the three trees under scan_clk (0.621 ns).

Causes
------

- The leaf bound cleared the tt clock edges at the tree sinks (302 pins to none). The 16 left are the eight flops each of u_occ_ch (190 ps) and u_occ_sys (201 ps), which run on the raw clocks ahead of the trees.
- clk_sys_tree_level2_0_net drives five leaf buffers and a macro clock buffer near y = 650 um and clk_sys_tree_leaf_0 at y = 196 um, south of the macro row: leaf buffers are grouped by count only. That one branch gives the 1.82 ns edge, clk_sys's 4.46 ns and its skew. clk_ch's skew grew from 0.41 ns at the tree stage to 0.82 ns after routing on its long level-2 and trunk nets.
- Antennas at the SRAM din0 pins: the third round of diodes left the 9 nets as they were.

Second sign-off of the same tree
--------------------------------

A second `signoff run --record` on the same built tree, with the pending list of commit a77ebaf (the setup and shift-hold rows removed, the others giving this run's figures), was started after the release run. By its twelfth minute slack passed and antenna, clocks and electrical were open as above; the machine was then replaced, the run and the built tree were lost, and it gave no verdict. runs/signoff.csv therefore still holds the first pass's figures, and the release run's figures are recorded only here.
