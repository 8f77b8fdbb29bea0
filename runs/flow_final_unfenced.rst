Flow run "final": 11 taps without -noabc, placement regions not honoured
========================================================================

The first run of the chosen netlist: LINEAR_TAPS = 11, ABC mapping adders for delay without -noabc (306,448 um2 of cells), the outline derived from it (die 3,162.56 x 1,581.28 um, 44.9% with the macros), and the floorplan with placement regions by unit and a clkbuf_16 at each clock pin. Six threads, commit 340a9e8 with the fix that places each controller's mux one row above its gate.

Placement closed within the 5% window at the slow corner with ideal clocks::

    clk_ch   u_eq_adapt/g_coef[0].acc[16]/D           slack -0.10
    clk_sys  u_capture_buffer/read_data[29]/D         slack  0.26
    clk_axi  u_axi_slave/s_axi_rvalid/D               slack  7.40
    reset recovery  u_input_trim/adc_q[7]/RESET_B     slack -0.21
    utilization 49% (2,380,272 um2 with taps and macros)

The trial clock tree did not meet its limits at the slow corner (scripts/clock_tree_report.tcl)::

    mode     domain          clock     corner  sinks    min_ns insert_ns skew_ns verdict
    func     u_occ_ch        clk_ch    slow     5144     5.164     6.131   0.967 FAIL
    func     u_occ_sys       clk_sys   slow      517     3.737     4.345   0.609 FAIL
    func     u_test_mux_axi  clk_axi   slow      141     2.419     2.688   0.269 ok
    shift    u_occ_ch        scan_clk  slow     5144     4.355     5.237   0.882 FAIL

Global routing had no overflow (22.7% of the derated resources, 3.86 m of wire). The gap between columns 1 and 2 peaked at 89% of its vertical and 85% of its horizontal tracks, 40 to 60% along most of its length. With the tree and global-route parasitics, clk_ch missed by 5.87 ns (TNS -653 ns), clk_sys met by 0.03 ns, and hold missed by 0.55 ns (clk_ch, at an accumulator address pin) and 1.28 ns (clk_sys) before any hold repair.

Cause. The regions were inclusive regions without groups, which the global placer does not honour: the equalizer ended at a mean x of 1,681 um (u_volterra_eq) and 1,575 um (u_eq_adapt), in the channel east of column 1, instead of in the west zone, and the host interface spread to x 760. The clk_ch sinks therefore spread over 2.2 mm, and the tree was long before it branched.

Fix for the next run: the west zone and the east side become exclusive fences with groups of their instances for global placement, and are removed before repair and legalization, so that repair buffers can stay beside their loads. Even the nearest clk_ch sink sits 5.16 ns behind the pin at the slow corner, so the fences alone are not expected to bring insertion under 3.5 ns; that target stays open.
