ECO round with the whole block routed again
===========================================

The ECO round's incremental routing stopped with DRT-1231 on nets that it had not edited (runs/eco_second_pass.rst). Here the round keeps its edits and then removes the wires of every signal net and routes the whole block again from the guides, as the routing stage does, followed by the routing stage's antenna rounds (flow/eco.tcl, section FULL ROUTE, from the commit that adds this record). It was judged on a copy of the routed database of run 59a6632 (runs/run_59a6632.rst), in a clone of that commit with this flow/eco.tcl, six threads, 11:59 to 12:46 UTC (47 minutes), followed by an extraction with the kit's rules at ss and ff (about one minute, script outside the repository).

Before the round, with the routing stage's extraction and the flow's constraints: setup -0.031 ns, hold +0.016 ns, 3 antenna nets, 523 slew and capacitance misses.

Edits: repair_design at 10% margins found 143 slew and 1 capacitance violation (53 cells resized, 31 buffers on 115 nets); setup by sizing, 1 endpoint, 1 cell sized up; hold, 3 buffers; a delay cell ahead of the first flop of each of the 8 chains; 76 diodes against the global routes. 1,094 cells new or changed.

Routing: 50,721 nets lost their wires. The router converged to 0 violations in its first session (no DRT-1231), and the antenna rounds left 38, 3 and 1 nets (82, 18 and 11 diodes), each detailed route again ending at 0 violations.

After the round, extracted: setup +0.005 ns, hold +0.055 ns, 1 antenna net, 0 routing violations, but 1,018 slew rows over 0.5 ns at ss and 1 capacitance miss. 821 of the 1,018 rows are diode pins; the worst pins are u_host_interface.u_axi_slave wire1851/A and u_error_acc_0 din0[30] at 1.68 ns and 1.67 ns.

What it shows: routing the whole block again is what lets the round finish, and its sizing and hold edits hold up after extraction. The slew misses rise because the diodes of the antenna rounds come after the round's electrical repair, on nets that are already long, and the new routes of some long nets are slower than the ones repaired. The round does not yet repair slew after its own routing. This database was not signed off.

The slew misses after routing (run 59a6632) belong to 223 nets whose median span is 1,130 um, most of them driven by a buf_6 to buf_16 that repair judged sufficient on global-route estimates, and 107 of them carry diodes. A bound on every wire's length in the routing stage's repair, which shortens both the routed edges and the metal on each gate, is the next change to judge (runs/runs.rst).

On the working build with the 600 um wire bound
-----------------------------------------------

The same round (flow/eco.tcl of commit f4a01a0) ran on a copy of the working build's routed database (tree of commit e445e93, SRAM input buffers, 600 um wire bound; runs/runs.rst, row "working build, wire bound"), seven threads, 13:43 to 14:21 UTC (38 minutes), then the same extraction. Before: setup -0.056 ns, hold +0.050 ns, 0 antenna nets, 106 slew misses. Edits: repair_design found 56 slew violations (48 cells resized, 5 buffers on 21 nets); setup by sizing, 1 endpoint; a delay cell ahead of each chain's first flop; 14 diodes; 201 cells new or changed. The whole block was routed again, with antenna rounds after it, and left 2 antenna nets. Extracted after the round: setup -0.012 ns, hold +0.055 ns, 80 slew misses, 0 capacitance misses, 2 antenna nets. The round helps setup and slew here and costs 2 antenna nets; neither database was signed off.

A second round on run 4d3e58f's result
--------------------------------------

After run 4d3e58f (runs/run_4d3e58f.rst), the round ran once more on a copy of that run's ECO'ed database, with sign-off's own ss and ff extraction of its final layout as parasitics (flow/eco.tcl of that commit, six threads, about 18:25 to 19:02 UTC), then the final stage and signoff --only slack, electrical, antenna, clocks, routing. Before: setup +0.020 ns, hold +0.061 ns, 0 antenna nets, 3 slew misses. Edits: repair_design found 18 slew violations (13 cells resized, 1 buffer on 6 nets), then 4 after its sizing; a further delay cell ahead of each chain's first flop (the round adds them unconditionally). The whole block was routed again, 0 violations, antenna rounds 20 and 0 nets. Sign-off after it: antenna passes, routing and clocks pass, setup -0.007 ns on one endpoint (u_corr_table_1 rw_rdata[2] to u_table_adapt corr_rw_wdata[2]), 4 slew pins at ss (worst u_axi_slave wire1576/A at 1.666 ns, with a diode), 1 capacitance miss (wire7268/X, 91.2 fF against 81.5). A second round does not converge: each routing of the whole block makes other long nets than the ones it repaired.

Routing only the changed nets, again
------------------------------------

On a copy of run 4d3e58f's routed database, the round with the full route left out (the 294 nets of its 139 new or changed cells lose their wires and are routed again; flow/eco.tcl of that commit with that section removed, seven threads, 19:11 to 19:22 UTC) stopped as on the second pass: the first routing attempt with DRT-1231 at u_detector_loop.u_branch_metric level_accumulator[0] RESET_B, a cell that the round had not edited, under a met4 strap; after the round moved that cell east of the strap, the second attempt with DRT-0206 (pins that their guides do not reach, on nets such as capture_wdata_1[10]). The make target then passed the routed database on unchanged, as it is written to. The whole-block route stays.

New nets judged on placement estimates
--------------------------------------

The round reads extracted parasitics, which hold only the routed nets, so its own repeaters were judged without their wires (EST-0027): on run 4d3e58f one of them, a clkbuf_2, came to drive 324 um of routed wire at 0.67 ns. With every net estimated from the placement after the round's edits and one more electrical repair at 20% margins (flow/eco.tcl, section NEW NETS, from the commit that adds this section; 14 violations found, 5 cells resized, 10 buffers), the round ran on a copy of run 4d3e58f's routed database (eight threads, 19:23 to 19:59 UTC), with the final stage and signoff --only slack, electrical, antenna, clocks, routing after it. 157 cells new or changed; the whole block routed again with 0 violations; antenna rounds 35, 2 and 0 nets. Sign-off: slack passes (setup +0.042 ns at ss, hold +0.009 ns at ff), antenna, clocks and routing pass; electrical is open on one pin, clk_ch_tree_level2_18/A at 0.536 ns at ss. Not yet run on a clean checkout.
