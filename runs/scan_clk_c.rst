Trial of scan_clk design C: the released trees with one-stage trunks
===================================================================

Design C is the third distribution tried for scan_clk's insertion (after run 609332b and design B, runs/scan_clk_b.rst). It keeps release 1.1's pin and placement and also its clock trees, since the first two designs missed setup on the corr_rw_wdata paths once their trees changed. The tree stage of release 1.1 ran unchanged, with the 500 um chains standing in for scan_clk while the trees were measured and balanced, and the chains were then taken out:

- each mux got a clkbuf_16 of its own at the pin, on the port's net, driving its trunk in one stage (u_occ_ch's mux kept the pin buffer)
- u_test_mux_axi's trunk, 2.4 mm, took one repeater halfway, because in one stage it passed a 0.56 ns edge on design B's trial
- the trees stayed padded after their muxes as released, so the three mux inputs were balanced to the latest
- the routing stage would give the scan_clk trunks the wide rule

The change to the release flow is runs/scan_clk_c.patch. It ran the tree and global routing stages on release 1.1's placement (flow/Makefile's tcl target, three threads) on 26 December and was not routed.

Results
-------

The trees came out as released (clk_ch balancing delayed 9, then 2 branches; clk_sys 3). scan_clk reached u_occ_ch's and u_occ_sys's muxes at 0.97 ns and u_test_mux_axi's at 1.51 ns, and the first two were delayed to 1.44 and 1.42 ns. Clock tree report at the slow corner:

.. list-table::
   :header-rows: 1

   * - Mode, domain
     - Tree stage (ns)
     - Global route (ns)
     - Release 1.1 final (ns)
   * - func clk_ch, clk_sys, clk_axi
     - 3.29, 3.25, 3.15
     - 3.68 (skew 0.73), 3.13, 3.16
     - 3.25, 3.09, 3.08
   * - mux inputs A1 (ch, sys, axi)
     - 1.44, 1.42, 1.51
     - 1.35, 1.34, 1.40
     - 2.11, 2.20, 2.15
   * - shift ch, sys, axi
     - 3.76, 3.74, 3.91
     - 3.99, 3.62, 3.74
     - 4.40, 4.44, 4.41
   * - capture clk_axi registers
     - 3.91
     - 3.74
     - 4.41

::

    shift    u_test_mux_axi  scan_clk  slow      155     3.672     3.905   0.233     0.587 FAIL
    capture  u_test_mux_axi  scan_clk  slow      155     3.672     3.905   0.233     0.587 FAIL

At global route one clk_ch trunk input saw a 0.73 ns edge and clk_ch's latest register moved to 3.68 ns. The tree's cells were those of the release, so the new trunks moved its global routes, as they did on design B.

What this trial decided
-----------------------

With padded trees every mux input must be reached within about 1.15 ns, and the 2.4 mm trunk to u_test_mux_axi needs two stages (1.51 ns) to keep its edge under 0.5 ns. Design C misses by 0.4 ns at the tree stage, and it was not routed.
