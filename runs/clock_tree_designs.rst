Clock tree designs on the first pass's placement
================================================

The first pass missed the insertion and skew targets with the tree builder's stock tree (clk_ch 5.38 ns and 1.22 ns at ss on the final layout). We tried three different distributions on the first pass's placement (variant pass2, frozen RTL), each at the tree stage with placement parasitics, four threads, and read them with scripts/clock_tree_report.tcl and a full clock path to the latest register. None of these runs was routed. The figures are those of the variants named, and the scripts that made them were run-time copies outside the repository. flow/cts.tcl and flow/clock_tree.tcl now hold the chosen design.

Where the insertion goes
------------------------

At the slow corner a clkbuf_16 takes 0.25 ns at 0.05 pF and 0.52 ns at 0.3 pF, and its input edge adds to that. The entry before the first tree buffer (port, pin buffer, controller gate and mux) took 1.7 ns on the first pass. A tree that must reach from u_occ_ch to registers 1.4 mm away on met3 and met4 can therefore afford three levels below the mux, each with a load near 0.25 pF and edges under 0.5 ns.

Design 1: the tree builder with a better entry (variant clk1)
-------------------------------------------------------------

u_occ_ch was moved from the column 1 to 2 gap to the middle of column 1 (x 700 um), where the longest branch is shortest (the west zone's corners and the channel's east end are both about 1.45 mm away), and the muxes were sized up to mux2_8. The SRAM clock pins were taken off the tree builder and hung on the nearest leaf net through a buffer. The tree builder still built a binary tree with seven levels below the mux::

    clk_ch (in)                          0.10
    clk_ch_pin_buffer (clkbuf_16)        0.45    0.55
    clk_ch_trunk (clkbuf_16)             0.49    1.04
    u_occ_ch gate (sdlclkp_4)            0.34    1.37
    u_occ_ch mux (mux2_8)                0.46    1.83
    clkbuf_0 .. clkbuf_6, leaf           3.30    5.13

Mean register arrival 4.87 ns, latest register 5.13 ns. Settings of the tree builder on this structure (cluster size and diameter, buffer distance) had been tried on the earlier placements (runs/clock_entry_trials.rst) and count as this one attempt.

Design 2: a tree built from the placed sinks (variants clk3 to clk11, clk16, clk17)
-----------------------------------------------------------------------------------

The trees are built by script. Registers are split by recursive bisection into groups of at most 24 with a leaf buffer at each group's centre, each SRAM clock pin gets its own buffer beside the macro, leaf buffers are grouped by eight under a second level, and eight top buffers beside the mux drive one trunk each. That gives clk_ch three levels below the mux. We then delayed second-level branches that arrive more than 0.3 ns early, delayed the clk_sys and clk_axi trees after their muxes to clk_ch's latency, their functional entries to clk_ch's, and scan_clk at each mux to the latest of the three.

.. list-table:: Slow corner, placement parasitics, func mode
   :header-rows: 1

   * - Variant
     - Change
     - clk_ch insertion / skew (ns)
     - clk_sys
     - clk_axi
     - Tree pins over 0.5 ns
   * - clk3
     - leaves of 24, groups of 8, 4 tops on the mux, 0.15 ns balance step
     - 3.53 / 0.47
     - 3.22 / 0.24
     - 2.01 / 0.06
     - 15
   * - clk9
     - 8 tops on the mux, 0.3 ns step, trees and entries balanced across domains
     - 3.40 / 0.51
     - 3.28 / 0.45
     - 3.18 / 0.06
     - 18
   * - clk16
     - clk9 with heavy tops split once
     - 3.48 / 0.47
     - 3.28 / 0.45
     - 3.18 / 0.06
     - 4
   * - clk17
     - clk9 with heavy tops as buf_16
     - 3.42 / 0.52
     - 3.28 / 0.45
     - 3.18 / 0.06
     - 18

Leaves of 12 with groups of four (clk7, clk8) gave four levels and a later latest register (3.80 and 3.77 ns before balancing), and buf_16 throughout (clk4, clk8) did not beat clkbuf_16 once its larger input was counted. In clk9 shift mode, the three trees under scan_clk spread 0.52 ns together, and clk_sys with clk_axi 0.45 ns in func. The remaining slew misses are the top buffers whose trunks reach the channel's east end (0.59 ns at their loads).

Design 3: the controller at the clock pin (variants clk12 to clk15)
-------------------------------------------------------------------

u_occ_ch's gate and mux were put beside the west clk_ch pin with no pin buffer, so that the port drives the gate directly, and the top buffers stood in the channel at x 700 um, fed by the mux over 700 um. The entry fell to 1.16 ns at the mux output, but the mux then drove that wire with a 0.5 ns edge and the top buffers came out slower. The latest register was at 3.48 ns before balancing and 3.44 ns after (clk12), no better than design 2, and the scan_clk trunk to the pin corner spread the shift trees by 0.95 ns. An extra level of trunk repeaters at each group's centre (clk14, clk15) added 0.3 ns.

Choice
------

Design 2 with the controller in column 1 and heavy top buffers split is used (flow/cts.tcl). On the first pass's placement its clk_ch tree stays between 3.4 and 3.5 ns at ss, within the target but with little margin for routing, which the routed run will show.

Leaf groups bounded in span (variant tree4, second pass placement)
------------------------------------------------------------------

On the second pass's final layout 302 of 6,089 clock pins saw edges over 150 ps at tt (worst 365 ps). Reading the routed database showed why: the median split kept a few far sinks in groups of otherwise near ones, so 89 of the 296 leaf nets spanned over 150 um in width plus height, and up to 886 um. Design 2 now splits a group of at most 24 sinks again at the middle of its longer side while its width plus height exceeds 150 um (flow/clock_tree.tcl, commit 41c4f90). The tree stage on a copy of the second pass's placement (variant tree4, four threads, 5 minutes) gave 426 leaf buffers (296 before) and no leaf net over 150 um. Clock tree report, placement parasitics::

    func     u_occ_ch        clk_ch    slow     5273     2.965     3.375   0.410     0.695 ok
    func     u_occ_sys       clk_sys   slow      655     2.963     3.345   0.382     0.667 ok
    func     u_test_mux_axi  clk_axi   slow      155     2.733     3.159   0.426     0.689 ok
    func     u_sys+u_axi     sys+axi   slow      810     2.733     3.345   0.613         - FAIL
    shift    u_ch+u_sys+u_axi scan_clk  slow     6083     4.022     4.629   0.607         - FAIL
    capture  u_test_mux_axi  scan_clk  slow      155     4.022     4.448   0.426     0.812 FAIL
    func     slew at 7370 tree pins: worst 0.630 ns, 9 over 0.5 ns

The second pass's tree stage had clk_ch at 3.53 ns. The joint skews are 7 and 13 ps over 0.6 ns. In capture mode the clk_axi registers run on scan_clk, which reaches u_test_mux_axi 2.14 ns after its north pin through its trunk repeaters, so that domain's insertion is 4.45 ns (4.94 ns on the second pass's final layout).
