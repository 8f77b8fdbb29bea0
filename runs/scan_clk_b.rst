Trial of scan_clk design B: one-stage trunks from the pin, trees unpadded
=======================================================================

Design B is the second distribution tried for scan_clk's insertion. Run 609332b (the first) met it by moving the pin, and the moved pin moved the placement, which broke setup and one clk_ch trunk (runs/run_609332b.rst). Design B keeps release 1.1's pin and placement and draws the trunks in the tree stage:

- each mux gets a clkbuf_16 of its own at the pin, on the port's net, driving its trunk in one stage; the pin buffer keeps u_occ_ch's mux
- u_test_mux_axi's trunk, 2.4 mm, takes one repeater halfway
- as on run 609332b, no tree is padded after its mux: clk_axi's functional input is delayed to clk_sys's latest register, and each scan input is delayed until its arrival plus its tree's latency meets the latest of the three
- the routing stage gives the scan_clk trunks the wide rule

The change to the release flow is runs/scan_clk_b.patch. The tree stage to the final stage ran on release 1.1's placement (flow/Makefile's tcl target, four threads for the tree stage and six after) on 26 December, with the ECO round, and sign-off ran slack, electrical, clocks, routing and antenna only. The design was reached in two steps. In the first, the pin buffer drove u_occ_ch's trunk and a clkbuf_16 beside it for each of the other two. The pin buffer then took 0.54 ns with 0.39 pF, u_occ_sys's and u_test_mux_axi's mux inputs came at 1.63 and 1.83 ns, the latter with a 0.56 ns edge, and shift insertion reached 3.48 to 3.62 ns at the tree stage. That step was not routed.

Trunk and mux arrivals
----------------------

Rising arrival at ss from the scan_clk pin:

.. list-table::
   :header-rows: 1

   * - Mux input A1
     - Tree stage (ns)
     - Global route (ns)
     - Final layout (ns)
   * - u_occ_ch
     - 0.97
     - 0.91
     - 0.80
   * - u_occ_sys (one delay cell)
     - 1.42
     - 1.33
     - 1.26
   * - u_test_mux_axi (repeater, one delay cell)
     - 1.52
     - 1.40
     - 1.24

Insertion and skew
------------------

Clock tree report on the final layout, slow corner::

    mode     domain          clock     corner  sinks    min_ns insert_ns skew_ns derated_ns verdict
    func     u_occ_ch        clk_ch    slow     5273     2.822     3.281   0.459     0.731 ok
    func     u_occ_sys       clk_sys   slow      655     2.294     2.731   0.437     0.658 ok
    func     u_test_mux_axi  clk_axi   slow      155     2.360     2.988   0.629     0.857 FAIL
    func     u_sys+u_axi     sys+axi   slow      810     2.294     2.988   0.694         - FAIL
    func     slew at 7376 tree pins: worst 0.643 ns, 2 over 0.5 ns
    shift    u_occ_ch        scan_clk  slow     5273     2.810     3.269   0.459     0.730 ok
    shift    u_occ_sys       scan_clk  slow      655     2.697     3.135   0.437     0.697 ok
    shift    u_test_mux_axi  scan_clk  slow      155     2.643     3.272   0.629     0.884 FAIL
    shift    u_ch+u_sys+u_axi scan_clk  slow     6083     2.643     3.272   0.629         - FAIL
    capture  u_test_mux_axi  scan_clk  slow      155     2.643     3.272   0.629     0.884 FAIL

scan_clk's insertion came to 3.27 ns in shift and capture (release 1.1: 4.40 to 4.44 ns), and the clk_ch tree kept release 1.1's latency (3.28 against 3.25 ns). The failures are skew: one clk_axi trunk, clk_axi_tree_top_2 to clk_axi_tree_level2_2 (at 1,974, 675 um), passed a 0.64 ns edge, and that branch set clk_axi's skew at 0.63 ns against 0.6 ns. At global route the same input was already at 0.79 ns.

Timing and electrical
---------------------

Sign-off on the final layout (slack, electrical, clocks, routing, antenna):

- slack: setup -0.049 ns at ss in func and capture, one endpoint (u_corr_table_1/rw_rdata[2] to u_table_adapt/corr_rw_wdata[0]); hold +0.039 ns at ff, shift hold +0.060 ns
- electrical: two pins over 0.5 ns at ss, the clk_axi trunk above (0.643 and 0.584 ns)
- clocks, routing and antenna passed

The placement was release 1.1's, but the trees were balanced on a global route that carried the new trunks, and clk_ch's balancing delayed 7 and then 1 branches where the release delayed 9 and 2. The corr_rw_wdata paths, 0.016 ns from failing on release 1.1, were at -0.16 ns after routing (release 1.1: -0.07 ns) and at -0.049 ns after the ECO round.

What this trial decided
-----------------------

One-stage trunks from the pin meet scan_clk's insertion with 0.23 ns to spare, without moving the pin or the placement. The trial still missed setup by 0.049 ns, clk_axi's skew by 0.03 ns and the slew limit on one clk_axi trunk. Those misses are of the same kind that the routing stage and the ECO round repair on the release, and they were not worked on in this trial.
