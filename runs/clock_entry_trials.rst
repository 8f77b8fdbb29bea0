Clock entry and tree trials on the final2 placement
===================================================

Four clock tree builds on the placed database of run final2 (runs/flow_final_fenced.rst), four and three threads each, read with scripts/clock_tree_report.tcl at the slow corner with placement parasitics. The report now takes skew as the spread of the sinks' latest arrivals at one corner, and prints the early-to-late spread, which adds the 5% derates of both sides, beside it. It also reads the slew at every pin from the clock ports to the sinks against the constraints' 0.5 ns limit.

The stock build on final2 left 59 tree pins over the slew limit. The worst were the scan_clk inputs of the three controllers' muxes (1.09 to 1.13 ns), because one pin buffer on the north edge drove about 3 mm of wire to all three, and the output of u_test_mux_axi (0.71 ns), whose mux drove the long wire to the clk_axi tree's root. The clk_sys port itself showed 1.10 ns, since its pin buffer had not yet been held at the pin in that run.

Fix in flow/cts.tcl. Each load of the scan_clk pin buffer gets a chain of clkbuf_16, one every 500 um along the column 2 to 3 gap and the channel (10 buffers), and after the tree is built a clkbuf_16 beside u_test_mux_axi's mux takes the wire to the root. A buffer at the other two muxes was tried as well, but the tree builder skips a net that a clock buffer already drives (CTS-0105) and built no tree at all, so that is not used.

.. list-table:: Slow corner, func mode (shift for scan_clk)
   :header-rows: 1

   * - Build
     - clk_ch insertion / skew (ns)
     - clk_sys insertion / skew (ns)
     - clk_axi insertion (ns)
     - scan_clk at u_occ_ch (ns)
     - Tree pins over 0.5 ns
   * - stock (final2)
     - 4.84 / 0.61
     - 4.38 / 0.47
     - 2.91
     - 5.12
     - 59
   * - E: scan_clk chains, clk_axi root buffer
     - 4.84 / 0.61
     - 4.38 / 0.47
     - 2.61
     - 5.32
     - 53
   * - F: E with clusters of 40 sinks, 100 um
     - 4.81 / 0.88
     - 4.57 / 0.60
     - 2.61
     - 5.29
     - 64
   * - G: F with buffers every 500 um
     - 6.75 / 1.78
     - 4.76 / 0.60
     - 2.61
     - 7.23
     - 371

Build E is kept. Its remaining slew misses are the clk_sys port (held at the pin from the next run on) and about 50 clk_sys tree pins at 0.501 to 0.506 ns behind a level-two buffer with 18 leaf buffers. Larger clusters did not shorten the clk_ch tree and spread it more.

A clk_ch path of build E at the slow corner (early arrivals) shows where the insertion goes::

    clk_ch port and pin buffer        0.47 ns
    wire to u_occ_ch (1.1 mm)         0.09
    clock gate, mux                   0.83
    separating buffer (registers)     0.29
    six tree levels, clkbuf_16        2.45

The entry alone takes 1.7 ns before the tree starts, and the tree over the clk_ch registers (1.9 by 1.6 mm, 5,400 sinks) needs six levels, so the 3.5 ns insertion target stays open with this tree builder.
