Second pass: the changed RTL to GDS
===================================

The RTL changes against the freeze (commit aa6efa2) went through the flow of commits f468343 and aec17f6 in variant base, eight threads: synthesis, floorplan with the frozen outline, placement, the tree stage, global and detailed routing, and the final stage. The ECO round was not run (ECO_SKIP). `make signoff` was not run on this pass; a partial sign-off (slack, clocks, electrical, antenna, routing, gatesim, equiv, crossings, goals) was started on the final layout, and what it had reported when this record was written is below.

Synthesis and placement
-----------------------

42,989 cells at synthesis (320,922 um2), against 41,287 for the frozen RTL. The floorplan script now keeps the frozen die of 3,162.56 x 1,581.28 um; the new netlist would have given 3,168 x 1,584 um, over the die-area goal, and the first placement of this pass was stopped for that. The core is at 45.2%. Placement put the 224 RW read registers beside their dout0 pins and a buffer beside each of the 224 dout1 pins, and took 42 minutes. Setup after placement: -0.19 ns, TNS -1.22 ns (ideal clocks).

Tree stage
----------

The trees are built from the placed sinks (runs/clock_tree_designs.rst, design 2). A first build passed the mux 23 loads after the heavy top buffers were split, so the mux gave every top buffer a 0.52 ns edge and clk_ch reached 3.68 ns. Two root buffers beside the mux brought it to 3.53 ns. Clock tree report on 5_cts.odb, placement parasitics::

    func     u_occ_ch        clk_ch    slow     5273     3.108     3.533   0.425 FAIL
    func     u_occ_sys       clk_sys   slow      655     3.079     3.505   0.427 FAIL
    func     u_test_mux_axi  clk_axi   slow      155     3.108     3.446   0.338 ok
    func     u_sys+u_axi     sys+axi   slow      810     3.079     3.505   0.427 ok
    shift    u_ch+u_sys+u_axi scan_clk slow     6083     4.231     4.787   0.556 ok
    func     slew at 7046 tree pins: worst 0.505 ns, 6 over 0.5 ns

Every skew is within 0.6 ns, the shift trees together included, and insertion is 0.03 ns over at ss for clk_ch and clk_sys. Global routing had no overflow (21.3% of the resources).

Routing stage
-------------

The repair at global route first hung in the new netlist's scan enables: each drives up to 5,300 flops from one gate, and placement had left them unrepaired because the flow's constraints hold them constant. With global-route parasitics every repeater on such a net recomputed the whole net (a stack sample showed sta::ReduceToPiElmore under rsz::RepairDesign::repairNet), and the run was stopped after ten minutes. The held nets are now repaired first with placement estimates, which took seconds (433 buffers on 51 nets).

.. list-table:: Slow and fast corners
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
   * - before repair, global-route parasitics
     - -1.26
     - -0.07
   * - after repair (setup margin 0.3 ns, hold in func and shift)
     - +0.13
     - +0.05
   * - extracted with the kit's rules after routing
     - -0.12 (TNS -0.17)
     - +0.07

Hold repair with the shift constraints found 6 endpoints at -0.268 ns and fixed them with 4 buffers; the first pass had -0.933 ns on 42 synchronizer paths. Detailed routing ended with no violation (35,844, 18,663, 17,488, 4,555 ... 0). Antenna nets after routing: 87, then 9, 4, 3, 2 and 2 after the five rounds of diodes, each round taking 8 to 15 minutes of incremental routing. The stage took 2 hours 25 minutes.

Final stage
-----------

The first final layout's Verilog netlist named 399 clock nets like their buffers, which stopped equivalence and crossings in sign-off (yosys: "Cannot add cell clk_axi_tree_leaf_0 because a signal with the same name was already created"). The tree stage now names its nets with a _net suffix, and the final stage renames any net that shares an instance's name. Fixing the tree stage made make rebuild the tree stage and global routing before the routed database was reused, so 5_cts.odb and 6_grt.odb in the build folder are newer than 7_route.odb; the final layout comes from the routed database of commit aec17f6's tree stage with the final stage of commit 3c99691.

Partial sign-off on the final layout
------------------------------------

``signoff run signoff/eq_detector.toml --only slack,clocks,electrical,antenna,routing,gatesim,equiv,crossings,goals --out build/signoff/pass2``, eight threads. Lines as reported::

    PASS  crossings    16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  electrical   25 of 29 items passed
          slew/func/ss_100C_1v60: 351 pins over; worst u_table_adapt/_4936_/C 0.7357 ns (at most 0.5)
          pending/capacitance/*: nothing fails under the pending row
    OPEN  slack        61 of 66 items passed
          setup/func/ss_100C_1v60: -0.032949 ns, 2 of 13444 endpoints miss
          hold/shift/ss_100C_1v60: -0.068729 ns, scan_in[5] to u_error_acc_1/rw_rdata[27]$_DFFE_PP_/SCD
          hold/shift/tt_025C_1v80: -0.12861 ns; ff_n40C_1v95: -0.10577 ns
    PASS  routing      6 of 6 items passed
    FAIL  clocks       15 of 19 items passed
          slew/func/tt_025C_1v80: 364.82 ps (at most 150), 302 of 6089 pins over
          pending/port_skew/shift/*: nothing fails under the pending row

    OPEN  antenna      0 of 1 items passed: 2 nets on met4 at u_error_acc_1/u_sram/din0[15] and u_corr_table_1/u_sram/din0[11]
    FAIL  gatesim      24 of 25 items passed: the testmode run passes on the stitched netlist, so its pending row goes
    ERROR goals        no figures, since this partial run left out the checks that measure them

 The scan shift simulation passes on the final layout (8 chains, 6,069 flops); its first run on this layout failed to compile its netlist in Verilator and a second run, unchanged, compiled and passed. The capacitance and shift port-skew rows left the pending list.

.. list-table:: First pass against second pass, sign-off at ss unless named
   :header-rows: 1

   * - Class
     - Pass 1
     - Pass 2
   * - setup
     - -0.367 ns, 39 endpoints
     - -0.033 ns, 2 endpoints
   * - hold in shift
     - -0.933 ns, 42 endpoints
     - -0.069 ns, 2 endpoints (scan_in port)
   * - slew over 0.5 ns
     - 197 pins
     - 351 pins
   * - capacitance
     - 1 pin
     - none
   * - clock edges over 150 ps at tt
     - 7 pins
     - 302 pins
   * - scan_clk port skew in shift
     - 1.42 ns
     - within the limit

Clock tree report on the final layout (kit extraction, ss)::

    func     u_occ_ch        clk_ch    slow     5273     3.145     3.792   0.647 FAIL
    func     u_occ_sys       clk_sys   slow      655     3.087     3.437   0.350 ok
    func     u_test_mux_axi  clk_axi   slow      155     2.971     3.574   0.603 FAIL
    func     u_sys+u_axi     sys+axi   slow      810     2.971     3.574   0.603 FAIL
    shift    u_ch+u_sys+u_axi scan_clk slow     6083     4.254     4.943   0.689 FAIL
    func     slew at 7245 tree pins: worst 0.562 ns, 42 over 0.5 ns

Routing added 0.26 ns to clk_ch's insertion and 0.22 ns to its skew over the tree stage's estimates. Every domain is within its targets at ff.

Open after this pass
--------------------

- Setup -0.033 ns, hold in shift on the scan_in ports, 351 slew misses in the long channel-to-band nets, 302 slow clock edges at tt behind the leaf buffers (leaf groups spread too wide for 150 ps), 2 antenna nets, and clock insertion 0.03 ns over at the tree stage. The ECO round, which repairs slew, setup and hold on the routed database, has not run.
- `make signoff` from a clean checkout has not run on this pass, and DRC, LVS, power and IR drop were not run on it.
