Second pass attempt: fixes for the first sign-off's misses
==========================================================

The first pass's placement (variant pass2, copied from base) was taken through a new tree and routing stage with changes aimed at the misses of the first sign-off run (runs/flow_first_pass.rst). The attempt ended in the routing stage's electrical repair, so no figure of it reaches sign-off, and the flow scripts were set back to those of the first pass, which the recorded results come from.

Changes tried, tree stage:

- each SRAM clock pin gets a clkbuf_16 just outside the macro, fed by a chain every 400 um, in place of the single buffer that the routing stage put there on the first pass
- the tree builder's delay buffers on the way to each domain's macros are removed, one at a time, while the macros' mean arrival stays more than 0.12 ns after the registers' (3 removed for clk_ch, 2 for clk_sys)
- macro clustering of one sink within 50 um, which built no leaf buffers for the macros (CTS-0100) and so had no effect

Result at the tree stage, slow corner, placement parasitics (scripts/clock_tree_report.tcl)::

    func     u_occ_ch        clk_ch    slow     5144     4.235     4.915   0.680     1.086 FAIL
    func     u_occ_sys       clk_sys   slow      517     3.130     3.779   0.649     0.948 FAIL
    func     u_test_mux_axi  clk_axi   slow      141     2.310     2.326   0.015     0.239 ok
    func     slew at 8144 tree pins: worst 0.450 ns, 0 over 0.5 ns

Without the delay-buffer removal the chains made the macros the latest sinks (clk_ch 5.55 ns, skew 1.32 ns). With it the tree had no slew miss, against 17 on the first pass's tree, for 0.16 ns more clk_sys skew. Global routing had no overflow (18.1%).

Changes tried, routing stage:

- the case analysis on the three clock-select flops lifted for repair, as for test_mode and scan_in
- repair_design margins of 40% on slew and 30% on capacitance, in place of 20% and 20%
- setup repair with a 0.3 ns margin
- hold repaired again with the shift-mode constraints read
- up to two rounds of antenna repair on the routed wires, with fill taken out and put back

The electrical repair did not end. With global-route parasitics, every repeater rerouted its net at once (grt::GlobalRouter::updateDirtyRoutes under EstimateParasitics::ensureWireParasitic, seen in a stack trace), and the run was stopped after 50 minutes. With placement parasitics OpenROAD stopped with a segmentation fault after 30 minutes, without a stack trace. The later steps (setup margin, shift-mode hold, antenna rounds) never ran.

Tried afterwards on the same global-route database, in a session of its own with the first pass's routing script up to its electrical repair (three threads):

- repair_design at the first pass's 20% margins, with the clock selects lifted as well as test_mode and scan_in, took 80 to 93 s and brought the three select pins to 0.18, 0.26 and 0.23 ns of slew at ss. The 40% and 30% margins, not the lifted selects, made repair slow.
- hold repair with the shift-mode constraints read took worst hold from -0.895 ns to -0.016 ns (112 endpoints) in 26 s, with global-route parasitics and both corners loaded.

Neither was carried on to detailed routing.
