Release 1.2: make signoff on a clean checkout of commit 130036f
==============================================================

`make signoff THREADS=8 SIGNOFF_ARGS=--record` ran on a clean clone of commit 130036f with build/ empty from 15:48 UTC on 26 December. It rebuilt release 1.1, signed it off, built the channel reset ECO on release 1.1's routed database and signed that off too. Release 1.1's sign-off gave its verdict at 17:55 UTC, the ECO's at 18:39 UTC, and make signoff ended at 18:43 UTC (175 minutes) with an error, on the clock tree report of each layout alone. Release 1.2 is therefore not signed off, and `signoff run --release` was not run.

Release 1.1 rebuilt
-------------------

Every stage database from 4_place to the final 6_final.odb, and the final netlist, has the checksum of the release 1.1 run's (runs/release_1_1.rst). The GDS differs only in the dates that GDS records carry (same size, 2,964 bytes in date fields). Sign-off gave ``SIGNOFF PASS eq_detector: 28 passed``, and every figure of report.json equals release 1.1's but the bench's RTL simulation time, so runs/signoff.csv kept release 1.1's rows. The project checks on release 1.1's layout passed as on release 1.1, except the clock tree report with the same scan_clk rows (4.40 to 4.44 ns).

The ECO
-------

The patched RTL differs from release 1.1's in channel_registers alone (eco/channel_reset.patch). Its synthesis has 42,984 cells against 42,989. A yosys proof of the released channel_registers with the set tied off against the patched one closes 614 of 614 points, so the routed cone in front of the error flop already gives the new next state, and the script swaps only the flop::

    ECO u_host_interface.u_channel_registers/error$_DFFE_PN1P_ now sky130_fd_sc_hd__sdfxtp_4 at 1190940 696320
    ECO 10 nets to route: ... (the flop's six, and four on li1 or met1 over the old cell)
    ECO routing attempt 1 ... DRT-1231 ... net3561 is routed again
    ECO antenna check: 1 nets; ECO diodes placed, 7 nets to route in the next attempt
    ECO 0 routing violations; ECO 0 nets break the antenna rules

Every other net was held FIXED while the router ran, and its wires were written back op for op. 16 nets have new wires by a comparison of the two DEF files (eco/flow/compare_routes.py), which sign-off's frozen check counts as 15 rerouted: the flop's six (its D, Q, scan and clock nets and the reset net that lost its pin), four that ran on li1 or met1 over the old cell, five that the diode displaced (among them clk_ch_tree_leaf_225_net), and net3561, a reset net in u_branch_metric at 409 to 443 um, whose pin the router reached only after it lost its wires. All but net3561 lie between x 1,068 and 1,449 um and y 441 and 783 um, around the flop at (1,190.9, 696.3) um. One antenna diode (ANTENNA_1361) was added, and the final stage filled the gaps beside the narrower flop and the diode again.

Builds before this one
----------------------

The first build let the router take up every net, as a routed database read back into it shows violations that sign-off does not find (601 at its first iteration, 544 of them met3 spacing). It ripped up nine clock trunks with the wide rule and left them open, and sign-off failed parasitics, slack, routing and LVS. The script then marked every kept net FIXED. Antenna repair in the same session displaced five kept nets, which the router, holding them fixed for the rest of its session, left unrouted, so a session now ends when it places diodes. That build passed every sign-off check but routing, DRC and LVS, on a short between the new flop's met1 and two nets that had passed over the old cell, which the router did not report because it held them fixed. Commit 130036f strips the nets on li1 and met1 over the old cell.

Sign-off of the ECO
-------------------

``SIGNOFF PASS eq_detector_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record``

The configuration includes the same locked limits, the patched RTL and bench, the patched RTL's synthesis for equivalence, and a [frozen] table against release 1.1's final database whose exceptions are the flop, the diode and six fill cells beside them. Its goals hold the cells added, removed and moved at 0 and those resized at 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup at ss (func, capture)
     - +0.0164 ns
     - +0.0177 ns
   * - hold at ff (func)
     - +0.0053 ns
     - +0.0053 ns
   * - hold at ff (shift)
     - +0.0654 ns
     - +0.0652 ns
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 1, 0
   * - nets rerouted (frozen check)
     - 
     - 15
   * - synthesized cells
     - 42,989
     - 42,984
   * - cell area
     - 502,403 um2
     - 502,398 um2
   * - power on the workload
     - 124.3 mW
     - 124.3 mW
   * - IR drop
     - 0.498%
     - 0.498%

Equivalence 6 of 6, RTL 6 of 6, crossings 16 of 16 (the error flag crosses with rdata, and the rst_ch_n crossings in test modes lose the flag's set), bench 18 of 18 with the channel reset cases, coverage 100% of lines and branches, mutants 30 of 30 and 20 of 20, gatesim 24 of 24 on the ECO netlists, no slew or capacitance miss, 0 antenna nets, routing, DRC and LVS clean.

Project checks
--------------

On the ECO layout and patched RTL: RESET_X PASS with both negatives failing, SCAN_SHIFT PASS (8 chains, 6,069 flops) with both negatives failing, VIEWS CHECK PASS with its negative failing, CONTROLLERS TIMED PASS at ss and ff with its four negatives failing. The untimed controllers' simulation ran on release 1.1's layout only, since the ECO does not touch the controllers. The clock tree report on the ECO layout gives release 1.1's rows exactly, so the clock trees are unchanged and scan_clk fails as before::

    shift    u_occ_ch        scan_clk  slow     5273     3.972     4.396   0.424     0.805 FAIL
    shift    u_occ_sys       scan_clk  slow      655     3.974     4.441   0.467     0.848 FAIL
    shift    u_test_mux_axi  scan_clk  slow      155     4.078     4.408   0.330     0.721 FAIL
    capture  u_test_mux_axi  scan_clk  slow      155     4.078     4.408   0.330     0.721 FAIL

make handoff wrote release 1.2's views to build/views and release 1.1's to build/views_1_1. The LEF, scan chain definition and SDC files are the same files. The Liberty models differ in their area and, at ff in shift and capture, in rst_ch_n's setup to clk_ch (2.705 against 2.717 ns and 2.243 against 2.255 ns). The layout picture is runs/layout_release_1_2.png.
