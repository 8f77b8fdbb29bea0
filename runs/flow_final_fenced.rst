Flow run "final2": fences for the equalizer and the system side
===============================================================

The chosen netlist (LINEAR_TAPS = 11, commit 1a6105f's flow) placed with the west zone and the east side as exclusive fences for global placement, removed before repair and legalization. The clock pin buffers were not yet held at their pins in this run (the floorplan script fixes them from the same commit on), so part of the clk_ch insertion below is the wire from the west pin to u_occ_ch.

The fences put the units where the plan wants them. Mean x of each unit's cells, before and after (um):

.. list-table::
   :header-rows: 1

   * - Unit
     - final (no fences)
     - final2
   * - u_volterra_eq
     - 1,681
     - 190
   * - u_eq_adapt
     - 1,575
     - 182
   * - u_detector_loop
     - 988
     - 829
   * - u_host_interface
     - 2,090
     - 1,829

Placement at the slow corner with ideal clocks::

    clk_ch   u_branch_metric/branch_metrics[94]/D      slack  0.00
    clk_sys  u_metric_histogram/s2_valid/D             slack  0.13
    reset recovery  u_input_trim/sample[7]/RESET_B     slack -0.02
    utilization 49% (2,382,648 um2 with taps and macros)

Trial clock tree at the slow corner (scripts/clock_tree_report.tcl)::

    mode     domain          clock     corner  sinks    min_ns insert_ns skew_ns verdict
    func     u_occ_ch        clk_ch    slow     5144     3.820     4.839   1.019 FAIL
    func     u_occ_sys       clk_sys   slow      517     3.535     4.379   0.844 FAIL
    func     u_test_mux_axi  clk_axi   slow      141     2.599     2.905   0.306 ok
    shift    u_occ_ch        scan_clk  slow     5144     4.073     5.119   1.046 FAIL

At the fast corner every domain is within both limits (clk_ch 1.92 ns, skew 0.41 ns). After the tree, with placement parasitics, clk_ch misses by 0.23 ns and clk_sys by 0.35 ns (TNS -4.03 ns), against -0.69 ns and -23.9 ns without the fences.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - final
     - final2
   * - clk_ch insertion, slow (ns)
     - 6.13
     - 4.84
   * - clk_ch skew, slow (ns)
     - 0.97
     - 1.02
   * - WNS after the tree (ns)
     - -0.69
     - -0.35
   * - TNS after the tree (ns)
     - -23.9
     - -4.03

Insertion is still 1.3 ns over. Even the nearest clk_ch sink is 3.82 ns behind the pin: the gate (0.34 ns), the mux (0.60 ns) and eight levels of clkbuf_16 at about 0.4 ns each. The next run holds the pin buffers at their pins and builds the clk_ch trunk by hand along the channel with fewer, wider levels, with u_occ_ch moved west towards the west zone, where the equalizer's registers now lie. The skew of 1.0 ns follows the spread of the clk_ch registers over 1.8 mm, from the west edge to column 3.

Global routing of this run was still removing overflow in its second round of extra iterations when this record was written, so its overflow is open. The fenced west zone packs the equalizer into 363 um, which is the likely cause; the congestion map must be read before the next run.
