Back-end trial: detailed routing of the first trial's clock-tree database
=========================================================================

Before the chosen netlist reached its clock tree, the detailed-routing and ECO stages were tried on the clock-tree database of the first trial (15 taps, -noabc, runs/flow_trial1.rst), so that their traps show early. The flow's functional constraints, ss and ff corners, six threads.

Route stage (flow/route.tcl), 67 minutes in all:

- Repair at global route took setup from -1.29 to -0.01 ns and hold from -2.75 to +0.05 ns with 80 hold buffers.
- repair_antennas (5 iterations, ratio margin 30) went from 1,168 violations to 4 nets, with 4,545 diodes.
- detailed_route took 49 minutes (4 h 27 min of CPU, 7.9 GB). Violations per iteration were 46197, 27119, 25092, 4014, 530, 102, 19, 3, and then between 1 and 6 met3 spacing markers to the last iteration.

After routing, with extraction by the sky130A calibre-derived rules::

    routing    1 violation (met3 spacing)
    antenna    107 nets (114 pins) break the rule on the routed wires, 4 at global route
    setup      WNS -1.01 ns, TNS -2.70 ns (clk_ch; 1 ns of it is skew between launch and capture)
               clk_sys -0.50 ns (u_capture_1 dout to read_data)
    hold       WNS -0.03 ns
    slew       1,050 violations, nearly all 0.51 ns against 0.50 ns; test_mode at 6.9 ns, a port under case
               analysis that repair never buffered
    capacitance 3 (the clk_sys, clk_ch and scan_clk ports)

Global-route parasitics were 1 ns more optimistic than extraction on the worst path.

The ECO stage (flow/eco.tcl) failed three times. The first two rounds stopped with DRT-1231 (a RESET_B pin with no access point after hold repair split a reset net). The third round rerouted the nets of every cell within 5 um of each such pin, which routed those two pins and then failed on two others, one of them a buffer that the round had resized. Its last resort removed every signal wire and routed the block again on the stored guides, in the same session as the failed router. That never converged::

    violations per iteration  74939 56338 54130 34180 30516 30283 30251 ... 30243 at iteration 64
    shorts about 23,000, met1 off-grid 1,135, 58 antenna nets; wall 5,103 s

The database it saved is not used. The round now has no route-everything fallback. It reroutes the neighbours of a DRT-1231 pin up to four times, and it fails, saving nothing, when it leaves more routing violations than the routing stage reported. Not run: fill, GDS, and any sign-off check on this database. The database is of the first trial's netlist, not the chosen one, so none of these figures stands for the block; they set what the route stage of the chosen netlist must deal with: antenna repair after detailed routing, buffering of test_mode and the clock ports, and the skew on the bridge paths.
