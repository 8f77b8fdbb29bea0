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

Level-2 groups by region and the controllers' own clock buffers (commit 59a6632, release placement)
---------------------------------------------------------------------------------------------------

These refine design 2 after the release run (runs/release_1_0.rst), on the placement that the release commit gives at eight threads, rebuilt in the working build (tree stage about 4 minutes, global route 6 minutes at eight and four threads):

- A level-2 group bounded by count only joined a clk_sys leaf south of the macro row with five leaves near y = 650 um. Bounding level-2 groups in span as well, like the leaves, was tried first: at 400 um (width plus height) clk_ch had 72 level-2 branches, its mux 36 loads behind four root buffers, and the latest register at 3.78 ns at ss; at 700 um, 66 branches and 3.97 ns. More branches load the top buffers, which are then split, and the mux gets a level of root buffers. Level-2 groups now keep to one region instead: west of the macro columns, or one band between, below or above the macro rows (flow/clock_tree.tcl). That gave 54 clk_ch branches (31 loads on the mux) and the latest register at 3.66 ns. These three trials had the first version of the controllers' change below. Also, a buffer whose group centre falls on a macro now sits at the member nearest that centre.
- The controllers' own registers ran on the entry net between the clock pin's buffer and the clock gate, 720 um long for clk_ch and 780 um for clk_sys, and missed the tt clock edge limit on the release run (190 and 201 ps). Each controller's registers now hang on a clkbuf_8 beside them (flow/cts.tcl). A first version put the clock gate behind that buffer too, which added 0.43 ns to the entry; the gate now stays on the entry net. At global route the controllers' clock pins see 0.10 and 0.11 ns edges at ss (0.23 ns on the entry net before).

Clock tree report on the tree stage (placement parasitics) and at global route, ss::

    stage   domain            clock     sinks   min_ns  insert_ns  skew_ns
    tree    u_occ_ch          clk_ch     5273    2.866     3.237    0.371
    tree    u_occ_sys         clk_sys     655    2.855     3.226    0.371
    tree    u_test_mux_axi    clk_axi     155    2.872     3.122    0.250
    tree    shift, all three  scan_clk   6083    4.019     4.543    0.525
    tree    capture, clk_axi  scan_clk    155    4.174     4.424    0.250
    grt     u_occ_ch          clk_ch     5273    2.934     3.562    0.628
    grt     u_occ_sys         clk_sys     655    2.798     3.172    0.373
    grt     u_test_mux_axi    clk_axi     155    2.930     3.183    0.253
    grt     shift, all three  scan_clk   6083    4.053     4.680    0.628
    grt     capture, clk_axi  scan_clk    155    4.322     4.576    0.253

Tree pins' slew: worst 0.491 ns at the tree stage, 0.546 ns at global route (one pin). On the release run's tree stage the same report gave clk_ch 3.38, clk_sys 3.35 and clk_axi 3.16 ns.

At global route clk_ch's latest registers (u_corr_table_0 rw_rdata, 124 registers over 3.3 ns) lie behind clk_ch_tree_level2_16, south of the macro row, whose trunk from the split top buffer at the controller runs 610 um south with a 0.55 ns edge. With placement parasitics that branch was more than 0.3 ns early, so balancing put a clkbuf_4 ahead of it (0.47 ns); with the global routes around the macros it is the latest. Balancing judged on placement estimates thus over-corrects the branches whose trunks cross a macro row. In capture the clk_axi registers run on scan_clk, which reaches u_test_mux_axi from the north pin through 2.4 mm of trunk after being balanced with the other two muxes for shift; that insertion (4.42 ns) stays over 3.5 ns with the pin where it is.

This change went into the make signoff run of commit 59a6632 (runs/runs.rst), which shows what routing does to it.

Balancing with each sink's detour (commit e445e93, same placement)
------------------------------------------------------------------

The tree stage now routes the block globally once after the trees are built and before balancing, and keeps for each register and macro the difference between its arrival with global-route parasitics and with placement parasitics (its detour). Balancing of the level-2 branches and of the three trees against each other adds that detour to each sink's arrival (flow/clock_tree.tcl, measure_detours). The largest detours, 0.36 ns, are at the u_corr_table_0 read registers south of the macro row. Detours at the muxes' inputs were measured too in a first trial: the global route of the tree stage gave scan_clk a 1.1 ns detour to u_test_mux_axi that the routing stage's global route does not have (2.27 ns there, 2.25 ns with placement parasitics), so balancing delayed the other two scan inputs by 0.5 ns and the three trees under scan_clk spread 0.74 ns at global route. The entries are now balanced on placement parasitics as before, which agree with the global route within 0.1 ns. Tree stage 8 minutes at six threads (4 before). Clock tree report at global route (six threads), ss::

    mode     domain            clock     sinks   min_ns  insert_ns  skew_ns  verdict
    func     u_occ_ch          clk_ch     5273    2.937     3.270    0.333   ok
    func     u_occ_sys         clk_sys     655    2.789     3.172    0.384   ok
    func     u_test_mux_axi    clk_axi     155    2.930     3.173    0.243   ok
    func     u_sys+u_axi       sys+axi     810    2.789     3.173    0.384   ok
    shift    all three         scan_clk   6083    4.054     4.592    0.538   ok
    capture  u_test_mux_axi    scan_clk    155    4.350     4.592    0.243   FAIL (insertion)

Tree pins' slew: worst 0.476 ns. At ff every domain is within 0.25 ns. Against the same placement without the detours (previous section): clk_ch skew 0.628 to 0.333 ns, all three under scan_clk 0.628 to 0.538 ns. The insertion of scan_clk to the clk_axi registers in capture is the only miss at global route; it follows from scan_clk's 2.25 ns trunk from the north pin, which the shift balance makes every mux wait for. This commit has not been routed.
