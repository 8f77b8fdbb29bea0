Design B followed up: trials B2 to B6
=====================================

Design B (runs/scan_clk_b.rst) met scan_clk's insertion on release 1.1's placement and missed three other targets: clk_axi's skew (0.63 ns), the slew limit on one clk_axi trunk (0.64 ns) and setup (-0.049 ns). These trials took up those misses on the same placement, one cause at a time. Each ran the tree stage or a later stage to the final stage in a copy of design B's build (flow/Makefile's tcl target, 7 threads for B2 to B4, 8 for B4's touch-up and final stage, 14 for B6; thread counts change the routes, so no figure here is a release figure), then sign-off's slack, electrical, clocks, routing and antenna checks, the clock tree report and a probe of every pin over 0.5 ns at ss on sign-off's extraction. DRC, LVS, gate-level simulation and the other sign-off checks were not run on any of them. runs/scan_clk_b4.patch is trial B4's flow against release 1.1's.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change on top of the one before
     - Setup ss / hold ff (ns)
     - Pins over 0.5 ns at ss
     - scan_clk shift / capture (ns)
     - Other clock tree misses
   * - B
     - (runs/scan_clk_b.rst)
     - -0.049 / +0.039
     - 2 (clk_axi trunk, 0.643)
     - 3.27 / 3.27
     - clk_axi skew 0.63, sys+axi 0.69, all three in shift 0.63
   * - B2
     - repeater on clk_axi's 1.2 mm trunk; clk_axi's branches balanced
     - +0.032 / +0.024
     - 3 nets: a diode net in u_table_adapt 0.710, histogram_r_rdata[23] 0.507, one clk_ch trunk 0.517
     - 3.25 / 3.22
     - none but the trunk's slew
   * - B3
     - routing stage splits clock buffers from 0.38 ns on global routes (was 0.42)
     - +0.022 / +0.024
     - 4 nets: two clk_ch trunks 0.524 and 0.505, a nand3_1 net 0.521, histogram_r_rdata[23] 0.507
     - 3.26 / 3.22
     - none but the trunks' slew
   * - B4
     - touch-up stage after the ECO round (below), sizing and routing again
     - +0.022 / +0.023
     - 2 (the two clk_ch trunks, 0.523 and 0.507)
     - 3.26 / 3.22
     - the trunks' slew
   * - B4'
     - the touch-up also repeats a clock trunk that it cannot size
     - +0.022 / +0.023
     - 0 (worst tree pin 0.459)
     - 3.37 / 3.22
     - all three in shift 0.69 ns (limit 0.6)
   * - B5
     - repeaters on clk_ch trunks over 1.3 mm in the tree stage
     - not routed
     - 
     - 
     - clk_ch's latest register at 3.48 ns at the tree stage; stopped
   * - B6
     - B4's flow; the global router keeps half of met3 in a 12 um band along each macro's bottom and top edge
     - -0.154 after routing
     - not reached
     - 
     - the ECO round stopped (DPL-0033)
   * - B7
     - as B6 with 6 um bands
     - -0.117 after routing
     - after the ECO round 7 nets over 0.46 ns, one at 1.08 ns
     - 
     - not judged (final stage not reached when recorded)

B2: clk_axi's trunk and branches
--------------------------------

Design B's clk_axi skew came from one branch: clk_axi_tree_top_2, beside the mux at (2,609, 109) um, drove clk_axi_tree_level2_2 at (1,974, 675) um over 1,201 um with one load, so the routing stage's split could not shorten it, and the wide rule left a 0.64 ns edge at the level-2 input. That branch's registers came 0.58 ns after the others (2.97 against 2.36 to 2.44 ns), while the tree stage had seen them 0.23 ns apart on placement estimates. B2 gives a tree buffer that drives one load farther than 900 um a clkbuf_16 halfway along an L-shaped path off the macros (clk_sys and clk_axi only, since their trees are not padded; clk_ch's latency is close to the limit), and balances clk_axi's level-2 branches to 0.2 ns. At global route clk_axi's skew fell from 0.68 to 0.19 ns and its insertion from 3.24 to 2.77 ns, and on the final layout clk_axi was 2.39 to 2.73 ns (skew 0.34 ns). Setup came to +0.032 ns (design B: -0.049 ns); clk_ch's tree was balanced on other detours than design B's (8 and then 2 branches delayed, against 7 and 1), and which of the changes gave the setup figure was not measured.

B3: the routing stage's split threshold
---------------------------------------

The worst setup path on design B, u_corr_table_1/rw_rdata[2] to u_table_adapt/corr_rw_wdata[0], was launched 0.45 ns after its capture, through clk_ch_tree_top_split_4, a twin at 0.47 ns with 303 fF that the routing stage had not split, since its global-route estimate was under 0.42 ns. Routed edges on these trunks came out about 12% over their estimates, so B3 splits from 0.38 ns: 5 clk_ch buffers split where B2 split 1, and setup before the ECO round was +0.030 ns (B2: -0.040 ns). After the ECO round's second full routing pass setup was +0.022 ns, and four nets were over 0.5 ns.

The touch-up stage (B4)
-----------------------

The ECO round repairs on the routed database and then routes every signal net again, which left 3 to 4 new slew misses on each trial. The touch-up stage mends such misses without another full pass. It extracts the ECO round's database with the kit's rules at ss in a session of its own, sizes up the driver of every net over 0.46 ns within its family until the net is under 0.44 ns on its old wires, legalizes the resized cells with every other cell locked, strips the wires of their nets and of the nets on li1 or met1 over them, and routes those with every other net FIXED (the channel reset ECO's routing sessions, eco/flow/wire_type.tcl). A net that has no larger driver is routed again. On B3's database: 7 nets over 0.46 ns, 4 drivers sized (buf_4 to buf_6, nor2_1 to nor2_2, nand3_1 to nand3_2, nand2_1 to nand2_2), 23 nets routed, one further net routed again after DRT-1231 on a reset pin in u_branch_metric, 0 violations, 0 antenna nets. The signal nets were then all under 0.5 ns, setup +0.022 ns and hold +0.023 ns. The two clk_ch trunks, routed again alone, took the same paths.

Two faults of the first versions were found and fixed in the trial: insert_buffer appends a number to the buffer name that it is given, and an extraction in the routing session's own database writes the extractor's resistor numbers into every wire's points, which the FIXED copy (eco/flow/wire_type.tcl) cannot reproduce through the encoder's Tcl binding, so the wire check stops on the first net. The extraction therefore runs in a session of its own.

The two north-west clk_ch trunks
--------------------------------

clk_ch_tree_top_split_13 and clk_ch_tree_top_split_23 sit beside u_occ_ch's mux at (718, 786) um and each drives one level-2 buffer in the north-west corner, (89, 1,463) and (93, 1,547) um, 1.39 mm away. Release 1.1 routed them at 842 and 428 ohms (met1 138 and 5 um, met3 510 and 648 um, met4 620 and 651 um) and their inputs at 0.476 ns. In B2 to B4 they came to about 1,105 ohms, with 345 and 358 um of met1 at y = 955.57 um along the bottom edge of u_corr_table_1 from x = 377 to 718 um, and 0.505 to 0.524 ns. The met3 tracks of that 7.4 um band were taken by 25 long signal nets over their whole 341 um. Sizing cannot help (clkbuf_16 is the kit's largest clock buffer, and buf_16 gives the same edge at this load).

- B4': a clkbuf_16 halfway in the touch-up, at (94, 808) and (97, 855) um, met the slew limit (worst tree pin 0.459 ns), but the repeater stage made those registers 0.25 ns later. clk_ch came to 3.39 ns with 0.56 ns skew, and in shift the three trees spread 0.69 ns (clk_sys from 2.68 ns, clk_ch to 3.37 ns), against 0.6 ns.
- B5: repeaters on the clk_ch trunks over 1.3 mm in the tree stage, so that the branches are balanced with them in. Three trunks qualified (one had no path off the macros), and the balancing aimed at 3.48 ns, too close to 3.5 ns; the run was stopped in routing. Taking those trunks' drivers off the root buffers and onto the mux, so that the repeater stage stands in for the root's, loaded the mux2_8 and made every clk_ch register later (3.21 to 3.67 ns on placement estimates); that run was stopped too.
- B6: the cause rather than the symptom. The global router keeps half of met3 in a 12 um band below and above each macro (flow/load.tcl, macro_edge_bands, set in the global routing, routing and ECO stages), starting from B3's tree stage. After the routing stage the two trunks came to 437 and 399 ohms (B3: 1,130 and 1,131 ohms), but setup was -0.154 ns before the ECO round (B3: +0.030 ns); the signal nets pushed out of the bands are the likely cause, and their paths were not read. The ECO round then stopped in its first antenna round: a diode broke the placement padding of a conb_1 in u_register_file (DPL-0011, then DPL-0033 from check_placement), so B6 has no final layout. The antenna rounds' legalization honouring that padding is a weakness of the ECO round (flow/antenna.tcl), seen only here.
- B7: as B6 with 6 um bands, which keep about four met3 tracks along each edge, room for the two wide trunks. After the routing stage the trunks came to 563 and 882 ohms and setup to -0.117 ns (hold +0.016 ns). After the ECO round the touch-up found 7 nets over 0.46 ns: one clk_ch trunk to the north-west corner again (it took a repeater), a clk_ch trunk with no path off the macros, and u_host_interface.u_axi_slave/net1852 at 1.08 ns, which a buf_16 brought only to 0.66 ns on its old wires. The touch-up's routing and the final stage had not finished when this record was written, so B7 has no final figures; with a repeater on a north-west trunk and a net that sizing cannot mend it cannot meet every target.

What the trials decided
-----------------------

- clk_axi's skew and trunk (B2), setup (B2, B3) and the signal nets that the ECO round's second pass leaves over the limit (B4's touch-up) are mended on release 1.1's placement, and scan_clk stays at 3.22 to 3.26 ns in shift and capture.
- The two north-west clk_ch trunks are not mended without cost: a repeater made the branch 0.25 ns later and broke the shift balance (B4'), repeaters in the tree stage took clk_ch's latency to 3.48 ns (B5), and bands on met3 cost setup and left other nets over the limit (B6, B7). A fix that gives those trunks met3 without added latency or displaced signal nets has not been found.
- None of these trials ran DRC, LVS, the gate-level simulations or the project's other scripts, and each ran at a thread count of its own, so a release needs the chosen flow in the repository and make signoff on a clean checkout.

Weaknesses found
----------------

- The touch-up stage's routing sessions repeat the channel reset ECO's (eco/flow/channel_reset.tcl) nearly line for line; the patch keeps them apart, and a flow that takes the stage in would share one procedure.
- eco/flow/wire_type.tcl cannot copy a wire whose points carry the extractor's numbers (the encoder's Tcl binding takes a third argument as an extension), so any script that extracts in the session that marks wires FIXED stops with "the copy of its wire differs". The channel reset ECO does not extract in its sessions.
- The ECO round's antenna legalization can break conb_1's padding (B6).
- The touch-up ran by hand between the ECO round and the final stage (8_eco.odb copied to 8_eco_round.odb); runs/scan_clk_b4.patch has no make target for it.
