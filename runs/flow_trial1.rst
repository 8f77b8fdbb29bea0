Flow trial 1: first floorplan, placement and trial clock tree
=============================================================

The first pass of the whole block through the flow, on the RTL at 15 taps synthesized with -noabc (66,008 cells after buffering, 374,229 um2 of cells). The outline came out at 3,206 x 1,603 um (45.1% with the macros). Every flop but the controllers' 20 was swapped to a scan flop, and eight chains were stitched after global placement (six clk_ch chains of 887 flops, 511 on clk_sys, 142 on clk_axi).

Placement met timing with ideal clocks at the slow corner::

    WNS clk_ch +0.68, clk_sys +1.03, clk_axi +6.55 ns, TNS 0 (after repair_timing, 5 passes)
    utilization 49% (2,466,024 um2 with taps and macros)

The trial clock tree at the slow corner did not::

    func  clk_ch  insertion 6.95 ns, skew 1.35 ns
    func  clk_sys insertion 5.01 ns, skew 1.08 ns
    func  clk_axi insertion 3.21 ns, skew 0.33 ns
    shift scan_clk 7.67 / 5.73 / 5.63 ns insertion in the ch / sys / axi trees

Global routing found no overflow (26.5% of the derated resources, 4.73 m of wire). The gap between columns 1 and 2 peaked at 98% of its vertical tracks at the mouth of the channel. With the trial tree and global-route parasitics, clk_ch missed by 1.96 ns (TNS -203.6 ns), mostly on paths that the tree lengthened.

Cause. The placer spread clk_ch logic over the whole width: survivor and decision-stage flops landed at x 2,800 to 2,930 and the capture FIFO's write side at x 2,650, against the plan that keeps every clk_ch sink west of column 3. The clk_ch port also drove 1.1 mm of wire to the controller from the pin's buf_2 (1.47 ns).

Fix for the next run: inclusive placement regions by unit and clock (the equalizer in the west zone, every clk_ch unit west of column 3, the clk_sys and clk_axi units east of it), a clkbuf_16 beside each clock pin, and sink clustering in the tree builder.

Not run: detailed routing, hold repair, any sign-off check.
