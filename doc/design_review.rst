Design review
=============

The architecture was reviewed before design work by reading it against the requirements and working concrete cases through it. Each row below is a failing case that was shown, with the fix that the specification carries and the test or run that covers it. A second reading of the plan added row S1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - For sample m, stage 1 starts from the ACS result of sample m-4, which decides only a(m-8) in each state. A two-bit look-ahead read straight from flops leaves no recent detector bits for the index, and a ten-way best-state search does not fit stage 1.
     - high
     - The index is defined bit by bit with each bit's source and clock edge (specification, Index). Recent and look-ahead bits come from the slicer and its delay line.
     - Model check of the index definition. Bench workload run against the model. Placed timing of stage 1.
   * - R2
     - A sweep during frame f+1 that writes A(f) + mu (r - A(f)) while frame f+1 still measures against A(f) updates each entry from sums taken under an older table. At full step an entry rings 0, 0, r, 2r, 2r, r, 0.
     - high
     - A table is updated only from errors measured while it was active. At a boundary the tables swap and the sweep updates the table that was just used (specification, Boundaries).
     - Model check: a constant asymmetry converges without ringing over eight frames. Bench frames run.
   * - R3
     - An early frame marker during a sweep ends a frame while the previous accumulator is still being read and cleared, so hits land on unswept sums and a swap exposes a half-updated table. The same happens during the init sweep.
     - high
     - A marker during a sweep or a copy is skipped and counted. During the init sweep TABLE_ADAPT is 0, so a marker falls under step 2 of the specification's Boundaries and is not counted as skipped. In both cases the accumulators do not switch and the cut frame is left out of adaptation.
     - Model check with a marker at every sweep offset and during init. Bench frames run.
   * - R4
     - With scan_en high, test_mode rising moves the clock mux select while the open gate passes clk_ch, so a runt pulse of 0 to 6.1 ns reaches the tree and the SRAMs.
     - high
     - test_mode and scan_en are synchronized in each controller. The gate closes one cycle before the select moves and opens one cycle after it moves back. The select is a flop, with commented case analysis on its output.
     - Controllers' simulation with mode edges at every phase of the functional clock.
   * - R5
     - A two-flop glitch-free mux on clk_axi hands over only while the old clock runs, so it stalls when scan_clk is held low after test, and its select flops stop the case analysis.
     - medium
     - clk_axi gets the same gate-then-mux structure without pulse generation, its select flop on the raw clk_axi and reset to the functional path by rst_sys_n.
     - Controllers' simulation. Bench testmode run, with the first AXI access after test mode.
   * - R6
     - rst_sys_n falling just before a clk_ch edge clears bridge flops asynchronously while a channel register loads, and rst_ch_n alone clears FIFO pointers while the capture logic samples them.
     - medium
     - Each reset reaches the other side through a plain synchronizer and acts there synchronously. Pointer and toggle synchronizers have one more stage, so the flush arrives first. Data in a crossing is not reset.
     - Bench resets runs: each reset alone and together, at minimum length, in every cycle of a FIFO and a bridge transfer.
   * - R7
     - After rst_ch_n rises the bridge answers within about 75 ns, but the init sweep clears the tables for about 6.3 us on the same ports, so an OKAY write is erased.
     - medium
     - Channel-region accesses end with SLVERR until the init sweep has ended. READY is a status bit.
     - Bench resets runs, with an access in the first cycle after release and during init.
   * - R8
     - An AXI write to the active table can hit the row that the loop reads on the R port in the same cycle, which the macro leaves undefined.
     - medium
     - The host writes only the shadow table, and only with table adaptation off. A host swap takes effect at the next boundary.
     - Bench collisions run, with the loop index equal to the write row.
   * - R9
     - A 256-cycle histogram clear at 41 M updates per second loses about 131 differences, and the finished frame is gone before the host can read it.
     - medium
     - Lazy clear by a valid vector reset at the frame mark, and a freeze after a chosen frame until the host releases it.
     - Bench collisions and workload runs: consecutive frames, a frozen frame read back in full, reads during counting.
   * - R10
     - With the FIFO's clk_ch side at column 3 and routes around the macros, clk_ch sinks lie 2.4 to 2.7 mm from the west pin, which gives 3.1 to 3.4 ns before branching at ss against 3.5 ns.
     - high
     - Every clk_ch sink stays west of column 3. The pin, u_occ_ch and the trunk are placed for both entries. A trial tree at ss on the first floorplan is measured before the outline is frozen.
     - Trial clock tree at placement, then the insertion and skew script in every mode.
   * - R11
     - Seven address bits of each table's read port sit on the right and bottom faces, away from the read-port face, and no cell meets the pins' 0.04 ns slew limit.
     - medium
     - The specification carries the pin map. Loop logic sits where the channel meets the gap between columns 1 and 2, address drivers beside the far pins, and the gap is widened. Each dout1 pin gets its own buffer.
     - Congestion map of the gap at global route. Placed timing of stages 1 and 2.
   * - S1
     - The index bit a(m-8) taken from the ACS result of sample m-4 without choosing a state is not a decision. Under d=1 the survivor of state 0110 always gives 0 there and that of 1001 always 1, so a fixed state gives a constant or a wrong path, and a model written from the same rule agrees with the RTL.
     - high
     - A best-state search runs beside the loop over two cycles on the metrics of sample m-6, and the index takes a(m-6) to a(m-8) from the winner's label, so stage 1 only reads a register.
     - Model check comparing best-state and fixed-state bits with the transmitted bits. Bench workload run against the model.

Known weaknesses
----------------

These were found while building and testing the block. Each stays listed, and its status says when it was fixed.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Case
     - Severity
     - Status
   * - The slicer decides a bit from one sample, and within a two-bit run the PR target at that sample is exactly 0, so the six slicer bits of the index are right in only 84.4% of samples of the workload. Table rows of patterns with two-bit runs then learn a mixture of patterns.
     - medium
     - open; the index definition is as specified, and the model's index check gives the figure
   * - rst_ch_n falling in the clk_axi cycle in which the AXI slave takes a channel answer changes the error flag that it samples asynchronously, so that response is OKAY or SLVERR at random and its register can go metastable.
     - low
     - fixed in release 1.2 by the channel reset ECO (Review of the channel reset ECO). Release 1.1 keeps it, and its bench accepts either response there
   * - The ECO bench's resets_bridge cases make the SRAM models report a write and a read of the same row at once 511 times, against 3 in release 1.1's bench, with or without the RTL change.
     - low
     - closed, no fault. Each is an increment read of u_histogram on the R port in the cycle in which the RW port writes the count of an earlier word of the same bin, and the histogram takes that count from its forwarding stages (the specification, Memories). The new channel reset cases keep the histogram counting for about 35,000 words, against 262 in release 1.1's run, and the share of such reads is much the same (about 1.5% and 1.1%), mostly in bins 244 to 255. The ECO bench's SRAM models invert the data of such a read, and resets_bridge reads back a frame counted with 16 of them (the integration notes, SRAM views)
   * - test_capture_ch and test_capture_sys reach the controllers without a synchronizer and rely on the tester rule that they change only while scan_en is high.
     - low
     - open; stated in the specification's tester timing
   * - The histogram register s1_count and its reset. metric_histogram resets s1_count in the same reset branch as its other pipeline flags (s1_read, s2_count, s2_read, s3_write, s4_write). In release 1.4's sign-off every mutant was caught: 30 of the 30 drawn from the whole design and 20 of the 20 drawn from the controllers, in both configurations; none of the 50 changes s1_count.
     - low
     - closed, no fault: s1_count has a reset, and no mutant survives in release 1.4's sign-off (make signoff on a clean checkout of commit 9fd430d)
   * - The testbench's testmode run raises scan_en before test_mode, which the specification allows. On the scan-stitched netlist the clk_ch edges in between shift the chains, so the capture that follows finds a cleared pipeline and the run fails there. Gate-level simulation therefore never checks scan, since the synthesized netlist has no scan multiplexers and the bench reads no scan_out.
     - medium
     - fixed by the per-domain scan enables (K7); the testmode run passes on the second pass's stitched netlist in sign-off gatesim
   * - The clock muxes' select flops are held by case analysis in the flow, so their nets were never repaired and reached 0.91 ns of slew at ss on the first pass.
     - medium
     - fixed; the routing stage repairs them with the case analysis lifted (K4)
   * - The ECO round puts a delay cell ahead of each chain's first flop every time it runs, and routes the whole block again, which made other long nets when a second round ran on its own result (runs/eco_full_reroute.rst). It is built to run once on a routed database.
     - low
     - open. The round routes every signal net again, so it is a repair step followed by a second full routing pass. A delay cell only where shift hold at the flop is under the flow's margin plus 0.1 ns, with the slack logged, ran on run 609332b (two of eight chains) and on a copy of c9f52ee's routed database (chains 2 and 3 at 0.044 and 0.060 ns, the others 0.227 to 0.413 ns), where the second route then left one setup path at -0.032 ns; the release flow keeps a delay cell on every chain (runs/eco_trials.rst)
   * - Setup at ss and hold at ff close with 0.016 ns and 0.005 ns to spare on commit c9f52ee, on the corr_table read-modify-write paths and on paths that hold repair left at its margin. A route that moves by a few picoseconds can break either.
     - medium
     - open
   * - scan_clk's insertion to the clk_axi registers in capture is 4.41 ns against 3.5 ns, and to every tree in shift 4.40 to 4.44 ns (pending list, clock_insertion).
     - medium
     - closed in release 1.3; listed as missed after three designs (K25): run 609332b met it at 3.45 ns but moved the placement, design B met it at 3.27 ns on the release placement but missed setup by 0.049 ns and clk_axi's skew and slew on one trunk, and design C missed it (runs/scan_clk_b.rst, runs/scan_clk_c.rst). Design D, now the flow, met it and every clock tree target on trial D1 (3.34 ns at most) and missed setup by 0.031 ns and sign-off routing by 9 violations (runs/design_d.rst); no release has been made from it. Closed in release 1.3 (commit e5333fc, runs/release_1_3.rst): design D with trials E's and E2's changes gives scan_clk 3.312 ns at most in shift and 3.177 ns in capture, with every other clock tree target and sign-off met
   * - The tree stage measures each sink's detour on one global route, and one large detour delays nearly every branch: with buf_16 in place of clkbuf_16 for three trunk buffers the largest detour went from 0.31 to 0.58 ns and balancing delayed 55 of 57 clk_ch branches (runs/run_609332b.rst).
     - medium
     - open
   * - The global router's usage wrap (K26) is retried only in full global routes. The incremental global routes of the routing stage and the ECO round would stop the run.
     - low
     - open
   * - The bench's C1 boundary tries place the AXI handshake at offsets that rest on the present bridge latency (about ten cycles from handshake to port request), which the specification does not state. The bench fails rather than passes if that latency moves.
     - low
     - open
   * - From the ports the bench cannot see C3's hold of the system test request, nor confirm that C7's read one cycle after a write occurs (it drives gaps of one to four cycles and checks exact results). The timed controllers' run does not model the exit resets of C8.
     - low
     - open
   * - In every routing session of the channel reset ECO the router finds no access point on u_branch_metric's level_accumulator[0] RESET_B pin, which the release's router reached, and stops (DRT-1231). The ECO script strips that pin's net (net3561, a reset net) and routes it again in a new session.
     - low
     - open; the record of release 1.2 lists the net among those routed again
   * - The router reports no violation between a net that it holds fixed and a cell that the ECO swaps. The ECO script therefore strips the nets on li1 and met1 over the swapped cell, and sign-off routing, DRC and LVS are what would catch a short that this misses.
     - low
     - open
   * - The ECO bench cannot see at the ports whether a write queued behind a waiting response has its address taken (E6), nor the host's request toggle level that decides a dropped request's effect (E1), so each E1 case runs twice, once at each toggle level.
     - low
     - open
   * - The FIXED copy of a wire (flow/fixed_routing.tcl, used by the edit sessions of the ECO round, the touch-up stage and the channel reset ECO) cannot reproduce a wire whose points carry the extractor's resistor numbers, since the encoder's Tcl binding takes a third point argument as an extension. A script that extracts parasitics in the session that marks wires FIXED stops on the first net with "the copy of its wire differs". Found by a trial touch-up stage (runs/scan_clk_b_followup.rst).
     - low
     - open; every extraction of the routing stage, the touch-up stage and the clock report runs in a session of its own or after the wires are released
   * - The global router's layer assignment does not keep the clock nets to met3 and met4: it gave the wide clk_ch trunks to the north-west corner guides on met1 and met2 along a macro edge, and the routing stage moves the wide trunks' long met1 and met2 guides up by two layers by rule (flow/route_sessions.tcl, CLOCK GUIDES). A guide moved so lies where the global router saw no room, so the signal nets around it find less met3 than their own guides assume.
     - low
     - open; the routing stage routes every net from these guides in one session, where the router counts every violation, and sign-off routing judges the result
   * - The router does not count a violation between a net that it holds FIXED and a net that it routes beside a shared cell's pins. On trial D1 of design D a signal-session route of clk_axi_tree shorted the held scan_clk trunk net5776 on met2 at u_test_mux_axi's mux, and two met3 spacing pairs lay beside u_occ_ch's mux; the router reported 0 violations in each session and sign-off's routing check found 9 (runs/design_d.rst).
     - high
     - open for the edit sessions. The routing stage holds no net since commit 84bca20 (trial E: sign-off routing 6 of 6 on the final layout, runs/trials_1_3.rst). The ECO round, the touch-up stage and the channel reset ECO still hold every net that they do not edit; sign-off's routing check judges the final layout of each
   * - Antenna diodes placed while the clock trunks are held can displace a trunk, which the next session routes again with every other net fixed: on trial D1 three trunks, one from 386 to 969 ohms. The ECO round places its diodes in the session that holds the trunks, where a diode that opened a trunk would leave it open, as it did in the routing stage's first version.
     - medium
     - fixed in commit 84bca20: the routing stage places its diodes in its one session, where no net is held, and the ECO round places them in edit sessions, which end before any diode goes in when violations remain
   * - The touch-up stage chooses the shift balance's delay cell on placement estimates: on trial D1 it measured 0.145 ns and added 0.227 ns on the final extraction, which left the three trees 0.581 ns apart in shift against 0.6 ns.
     - medium
     - fixed in commit 84bca20: the cell is measured with the extraction read again after it goes in. On trial E the smallest candidate measured 0.217 ns for 0.146 ns wanted, and the trees ended 0.520 ns apart (runs/trials_1_3.rst). The candidates add no less than about 0.2 ns there, so a smaller wanted delay is met only to that step
   * - The antenna checker that repair_antennas runs on global routes makes wires from the global routes of nets that have no detailed wires and leaves them in the database. On trial E0 the ECO round's edit sessions held 370 such nets as routed, and sign-off's routing check found 374 nets open.
     - high
     - fixed in commit 84bca20: the ECO round removes the wires of the nets that it stripped after its antenna repair (451 on trial E). A script that runs repair_antennas with some nets unrouted and then holds routed nets has to do the same
   * - In an edit session a violation between two nets that the session routes can stay through the attempts: on trial E0 a met1 short between u_table_adapt/_2209_ and net1053 stayed after both were routed again. The attempts route the nets named by a violation again, up to six times; a round that ends with violations passes the routed database on, and make signoff fails.
     - medium
     - open; the release layout's round converged (trial E: 3 attempts)
   * - The hand-off model of shift mode at ss does not match the flat block on scan_in within the view check's 0.05 ns: on run 28f2108 the model's hold slack is 1.718 ns against the flat block's 1.652 ns and its setup slack 15.335 against 15.399 ns, so the model is 0.066 ns optimistic for scan_in's hold. The worst flat path runs from scan_in[1] through its pin buffer and the ECO round's delay cell to u_eq_adapt/history[222] on the clk_ch tree. The other eleven comparisons agree within 0.038 ns, and releases 1.1 and 1.2 passed the same check.
     - medium
     - fixed in scripts/write_views.tcl after run 28f2108. Two causes. The models were written with ideal slews at the input ports, while the flat block sees its drivers' slews there (0.20 ns rise on scan_clk at ss), so scan_clk's latency in the model was short by about the scan_in offset. And write_timing_model counted the 20 fF output load twice in the clock-to-output arcs in some sessions (0.059 ns fall and 0.075 ns rise on dec_bit at ss), which the short clock had hidden. Each model is now written at the input transitions that a session of its own measures with the mode's drivers, from a copy of the mode without output loads and derates, which the writer sets aside anyway. Written again on run 28f2108's layout: all six models agree with the flat block within 0.004 ns, and the negative check still fails
   * - A net routed round the macros on met1 and met2 can stay over the slew limit with the largest driver of its family, and the ECO round's electrical repair, which buffers on estimated wires, leaves it: on trial E u_table_adapt/net6801 reached 1.095 ns at ss from a buf_16 570 um away, on 857 um of met1 and 642 um of met2, and routed again alone it took the same path.
     - medium
     - fixed in commit 28f2108: the touch-up stage gives a signal net that stays over 0.46 ns with its largest driver a repeater midway to its farthest load
   * - The stages that repair in shift (the routing stage's and the ECO round's shift hold repair) and the touch-up stage's shift balance read the shift files on top of the flow's and then the flow's files again. read_sdc adds to the constraints in force, so every later repair in those stages judged each ADC, AXI and decision port path against shift's 20 ns bound with no hold check, and the shift hold repair kept the flow's hold false path to scan_out. Release 1.3's worst hold path, s_axi_awaddr[15] to u_axi_slave/aw_address[13] at +0.023 ns at ff, lies under the flow's 0.05 ns margin and was judged only by sign-off.
     - high
     - fixed in commits 715d845 and 507512b: each mode is read into a cleared timer, and the flow's constraints read back must equal those that the stage began with (flow/repair.tcl, second mode). On 4_place.odb the comparison fails with the former sequence. Clearing the timer leaves the resizer's list of driver vertices pointing at the deleted graph until one of its commands edits the netlist, so the clearing also drops that list
   * - scan_en had a case value in shift and in the other two modes, and no mode gave it an input delay, so no sign-off run timed the scan enable trees (up to about 5,300 flops on one enable) and no hand-off SDC carried scan_en.
     - high
     - fixed in commit 715d845: shift leaves scan_en free with the scan ports' 20 ns input delay to scan_clk, and its paths to the controllers' synchronizers are bounded with a written reason
   * - The antenna checker that the ECO round's repair_antennas runs can replace the detailed wires of nets that the round did not strip with wires made from the global routes. On commit 507512b's layout 14 nets came out so (net850 with 130 segments of one global routing cell each), the edit sessions held 11 of them as routed, and sign-off found 4 of 19 routing items and an LVS short between net6166 and the supplies.
     - high
     - fixed in commit 73f8a8b: every net whose wire signature (length and count) repair_antennas changed loses its wires and is routed in the edit sessions. The edit sessions' own repair_antennas, which runs with no global routes in its session, is not changed
   * - The ECO round takes sign-off's extraction of the last final layout when that file is newer than the routed database, and the routing stage's extraction otherwise, so in a kept build its input follows file dates, not contents.
     - low
     - open; in a clean build no sign-off extraction exists when the round runs
   * - The ECO round's antenna repair legalizes its diodes without the conb_1 placement padding, and check_placement then stops the round (DPL-0011, DPL-0033). Seen once, on a trial of the global router with met3 kept free along the macro edges (runs/scan_clk_b_followup.rst, B6); a failed round passes the routed database on, and make signoff fails.
     - low
     - open

Review of the changes after the RTL freeze
------------------------------------------

The four changes listed under RTL freeze in the specification (the RW read register in the SRAM wrappers, the per-domain scan enables, memory test and the copy after a host swap) were reviewed against the requirements by reading the specification and the interface notes as changed. The review read that text only, not the RTL or the testbench. Directed cases for C1, C2, C3, C5, C7, C8 and C10 were then written from the two documents and run on the RTL, the testbench in Verilator and the controllers' and four-state simulations in Icarus, and the last column names the run and the check for each. C4 and C9 rest on placed and routed timing and are not covered by these runs. Each new testbench check was also run once on a copy of the RTL, kept outside the repository, with a fault of its row's kind, and failed there: no refusal when a boundary applies a host swap (C1), no copy when channel memory test ends (C2), a histogram that takes words for three clk_sys cycles after ENABLE is set (C3), SLVERR for a write of MEMORY_R_DATA (C5) and no forwarding of the oldest accumulator result in flight (C7). The negatives of C8 and C10 are part of their scripts. The resolutions of C1 to C5, C7 and C8 change the text of the two documents.

We found nothing wrong in these areas: the new register offsets (free, inside their regions, no overlap), the copy's use of the ports within its own 1,040 cycles (the loop reads the active table on R, the copy reads it on RW and writes only the shadow), the dirty flags through memory test (two clear-only sweeps, then an update sweep, as both documents say), the channel test access count (request in R, port request in R+2, macro edge R+3, read register R+4, answer R+5), entering channel memory test with a record in flight, the scan enables when test_mode and scan_en change in either order and around a capture, the case values per mode, the system ENABLE crossing as a level between the synchronous clk_axi and clk_sys, and the latency, which none of the changes touches.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 26 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Host access to the tables refuses an access when a boundary in its request cycle applies a host swap, and Memory test (Timing) puts the port request two cycles after the channel side takes the request. Take a shadow write of row r in cycle R with TABLE_ADAPT at 0, a swap pending and a boundary at Dm = R+1. Nothing is busy in R, so the write goes ahead in R+2 = Dm+1, the copy's first cycle. If the shadow was chosen in R, the write reaches the table that has just become active, on the RW port that the copy reads and on a row the loop may read (case R8 again). If it is chosen in R+2, it lands in the new shadow, the copy overwrites it, and the host got OKAY. A shadow read taken in cycle Dm or Dm+1 of an update-sweep boundary meets the sweep's RW requests on the new shadow in the same way.
     - must fix before RTL
     - Take every refusal condition and the shadow select in the port request cycle R+2, and say so in both documents.

       Resolution. The specification (Host access to the tables) and the interface notes (Shadow table) now take every refusal condition and the shadow select in the port request cycle. The shadow is the table that is shadow after a boundary in that cycle, so the write of the failing case, whose port request falls in the copy's first cycle, ends with SLVERR.
     - Bench collisions run, boundary tries. The bridge hides cycle R, so each shadow read or write puts its AXI handshake at a chosen offset from the boundary cycle, in half-cycle steps that move the port request from three cycles before the boundary to three after: 15 reads and 15 writes at a swap boundary, 30 reads and 4 writes at an update-sweep boundary. Each try checks the response, the read data against both tables, and the shadow row after the copy or sweep, and the outcomes must not step back in order of offset. Passed. Reads and writes are refused from the offset at which an update-sweep read returns the new shadow, a band of 0.74 cycles, and OKAY writes before it reach both tables.
   * - C2
     - Memory test (Leaving) says normal use resumes with no preparation beyond a loaded active table, but the shadow table keeps the test pattern. With TABLE_ADAPT at 1 the two clear-only sweeps pass, and at the third boundary under step 4 of Boundaries the tables swap, so the test pattern corrects a whole frame of 1,932 samples and then adapts only from errors measured under it. This is the failure that the copy was added to remove.
     - must fix before RTL
     - Start a copy of the active table into the shadow when channel memory test ends, with COPY_BUSY set and counted as busy.

       Resolution. Leaving channel memory test starts a copy of 1,040 cycles from the first cycle after memory test, with COPY_BUSY at 1 (specification, Copy, Boundaries and Memory test; interface notes, STATUS and Memory test).
     - Bench memory_test run, case "leaving memory test with TABLE_ADAPT at 1". The tables are left with different words in 20 rows (in row 0, which the loop reads, a correction of 3 in the active table and -24 in the shadow), STATUS shows COPY_BUSY, a shadow read is refused and a boundary is skipped during the copy, and the shadow then holds the active words. Two clear-only boundaries follow, then a swap to the copy, and the frame captured from that boundary matches the model with the active correction at positions 0 to 47, 300 and 1023. Passed.
   * - C3
     - Memory test (Entering) gives the earliest system test request as the cycle four clk_sys edges after ENABLE is set, but no text places a test toggle against its handshake or against the write before it, and the AXI4-Lite section lets a read accepted with the ENABLE write follow it at once. If that read's toggle turns at the next clk_axi edge, its R-port request falls in the same cycle as the last histogram write request, and by Memories it returns the old count. A test write on RW followed at once by an R read of the same row has the same gap.
     - should fix
     - State the clk_axi edge at which a test toggle turns relative to its handshake and to a preceding write, and show at least two clk_sys cycles from any write request to a later test read of that macro.

       Resolution. The specification (Memory test, Entering) gives the toggle edge and the bound, and the clk_sys side now holds a test request until the cycle that begins four clk_sys edges after ENABLE is set, two cycles after the last histogram write request. The interface notes (Memory test) repeat the timing.
     - Bench memory_test run, case "system ENABLE written with a test read". While every FIFO word counts in bin 255, a histogram test read through R and one through RW, each accepted in the same clk_axi cycle as the write that sets ENABLE, return the final count, which later reads through both ports repeat. Passed (92 and 97).
   * - C4
     - Memory test (Timing) says R port reads are registered by the user, and Memories keeps the R port unregistered for the loop, but no text says which register takes a test read of a table. A second register or a mux in front of corr_word either adds a load on dout1, where SRAM pins allows one buffer per pin, or lengthens the half-cycle table read inside the four-cycle loop that the requirements call fixed.
     - should fix
     - Say that a test read of a table uses the corr_word register with its select taken from MACRO in memory test, and that the zero correction is applied after that register.

       Resolution. Stated in the specification (Table read; Memory test, Timing).
     - Sign-off timing of release 1.1 (runs/release_1_1.rst), func at ss: the paths from the tables' dout1 pins to u_pattern_correct's table_word registers meet setup by +0.54 ns at worst (table_word[20] from u_corr_table_0 dout1[20]), an estimate since the SRAM view is typical only. The test read takes the same register.
   * - C5
     - The interface notes (Memory test) give two outcomes for a write of MEMORY_R_DATA with ENABLE at 1 and MACRO at 3 on the system side: SLVERR under "any access to them ... while MACRO is 3", and OKAY under "a write of MEMORY_R_DATA while ENABLE is 1 is ignored".
     - should fix
     - State which rule wins for that write.

       Resolution. A write of MEMORY_R_DATA ends with OKAY whatever ENABLE and MACRO hold, as for any read-only register (interface notes, Memory test).
     - Bench memory_test run, checks "R write with MACRO 3" (ENABLE at 1) and "R write with ENABLE 0 and MACRO 3": both end with OKAY, RW accesses with MACRO 3 end with SLVERR, and row 5 of every system macro is unchanged. Passed.
   * - C6
     - The integration notes (What the top provides) still ask for scan_en held low in functional operation because it drives every scan enable directly, which Clock control and Tester timing now contradict.
     - should fix
     - Bring that bullet in line with the per-domain scan enables.

       Resolution. The integration notes now say that scan_en may take either value in functional operation.
     - not applicable
   * - C7
     - Memories now says the macro registers a request at the edge that ends the request cycle and the write lands at the next falling edge. A read of the same row requested in the next cycle is then registered after the write has landed, yet the same section says it sees old data. A memory model in the testbench can follow either reading, and the bound in C3 depends on which one holds.
     - note
     - Give the outcome of a read one cycle after a write to the same row once, as new data or as free.

       Resolution. Memories now says that a read requested in any cycle after the write returns the new word, and one in the same cycle is undefined and forwarded by the users.
     - Bench memory_test run. In the case of C2 the gate pattern makes the accumulator hit row 0 at gaps of one to four cycles for 567 records, and the row read through both ports in memory test holds the exact count and sum (sram_512x32). The histogram frame frozen after memory test, with every word in one bin, is read back in full (sram_256x32). Passed.
   * - C8
     - Static timing under Clock control leaves the path from each clock_select register to its scan enable untimed. When test mode ends with scan_en high, the select falls at edge E and the gate passes an edge about two periods later, so the enable tree of chains 0 to 5 must settle in that time, and the controllers' simulation has no tree. It is harmless only because both resets follow the fall of test_mode.
     - note
     - Say that the resets make this move harmless, or give the path a maximum delay of one functional period.

       Resolution. The resets make the move harmless, and the path gets no maximum delay. The registers hold scan data when test mode ends, the tester asserts both resets after test_mode has fallen, and a reset clears the select at once, so a domain's enable has at least the reset's minimum length to settle before its registers are released (specification, Clock control, Static timing).
     - Controllers' simulation. Both resets follow every exit from test mode at one of 16 delays, and a functional pulse less than the domain's minimum reset length after a select fall with scan_en high must be followed by a reset of that domain. Passed, with 48 such exits for each controller. With --negative the same sessions without the resets (+exit_resets=0) fail on this check.
   * - C9
     - Memories and SRAM pins place each RW read register beside the dout0 pins, with data valid until shortly after the capturing edge. With no wire between pin and register, the hold check of these 224 registers at ff rests on the macro's minimum output delay from a typical-only view, against a skew budget of 0.6 ns.
     - note
     - Mark their hold slack as an estimate and keep each register on the same clock branch as its macro's clk0.
     - Sign-off timing of release 1.1 (runs/release_1_1.rst), func at ff: the 224 RW read registers' hold from dout0 is met by +6.41 ns at worst (u_corr_table_0 rw_rdata[8]), an estimate since the SRAM view is typical only. The macro launches on the falling edge of its clock, so the hold check against the rising edge before it has half a period to spare.
   * - C10
     - Four-state simulation samples channel_memory_test but not the system memory test enable, which stops the histogram and capture on clk_sys, so a missing reset there goes unseen.
     - note
     - Add the system memory test enable to the sampled nets.
     - Four-state simulation, which now samples system_memory_test on clk_axi. Passed. With --negative a copy of the RTL whose enable has lost its reset fails on system_memory_test.

Review of the channel reset ECO
-------------------------------

A functional ECO on release 1.1 gives one outcome to a channel access in flight when rst_ch_n falls (Known weaknesses, the response that is OKAY or SLVERR at random). Its specification text, now part of the specification (Channel reset during an access, Changes against release 1.1) and the interface notes (Channel access and rst_ch_n), was reviewed against the requirements before any RTL was written. The review read that text and the sections around it, not the RTL, the testbench or any run. The RTL change that followed removes the asynchronous set of the error flag in channel_registers and holds the flag with the read data, adding no flop. The bench patch was written from the text by engineers who did not write the RTL change, the cases for E1, E6 and E9 after the others. On the release 1.1 RTL eight of its cases fail (responses due in the two edges before F come back SLVERR in place of the channel's answer), and the E1, E6 and E9 cases pass there as well, since release 1.1 already behaves as those rows state. With the RTL change every bench run passes. The ECO's build script swaps the error flop in place (sdfstp_4 to sdfxtp_4, same name, same scan connection, no set pin), since the hold mux in front of it already gives the new next state. A yosys proof of the released module with the set tied inactive against the patched one closes 614 of 614 points and fails on the error flag with the set left on. Release 1.2's run (runs/release_1_2.rst) built the ECO on release 1.1's database and signed it off with its own configuration, which runs gate-level simulation of the ECO netlist, crossings, coverage and mutants on the patched RTL, and ran the four-state simulation on the patched RTL and the scan shift, timed controllers', view and clock tree checks on its layout.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 26 18

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - E1
     - A CONTROL write whose first cycle is F-1 turns its request toggle at F, up to 75 ns after rst_ch_n falls, and no text said the channel side ignores it after its reset, so it could be carried out after the reset.
     - must fix before RTL
     - Stated: the channel side starts no access from the fall of rst_ch_n until the init sweep ends, and copies the synchronized request toggle in cycles 2 to 519, so such a request is dropped. The released bridge already does this.
     - ECO bench, resets_bridge: CONTROL writes with all four enables whose first cycle is F-3, F-2, F-1 and F, with rst_ch_n low for 37.5 ns, each twice so that the host's request toggle is left at each level once. Each ends with SLVERR at F+1, and CONTROL reads 0 after READY. Passes on release 1.1's RTL and with the change, and fails on a copy whose bridge starts requests before init_done.
   * - E2
     - The realigned acknowledge toggle can reach clk_axi up to 100 ns after the realignment, and no text bounded the cycles from realignment to READY, so the first access after READY could take a stale acknowledge.
     - must fix before RTL
     - Stated with init-sweep cycle numbers: the toggle is final by cycle 6 and the ready flag rises at the end of cycle 520.
     - ECO bench, resets_bridge: accesses at the edge before READY rises and at that edge
   * - E3
     - The interface notes still said rst_ch_n flushes the bridge's host side through its own synchronizer, which could act one edge away from F.
     - must fix before RTL
     - Stated: for rst_ch_n the host side's only view is READY's fall, which ends a waiting access with SLVERR and clears nothing else.
     - text only
   * - E4
     - Which of the second or third clk_axi edge after the fall is F stays random, so one response edge stays random at the ports.
     - should fix
     - Stated, with the case in which F is certainly the second edge and the internal READY net to probe.
     - ECO bench, resets_bridge: every cycle from handshake to response for reads and writes, with the fall clear of clk_axi edges
   * - E5
     - The integration notes still say an access while rst_ch_n is low ends with SLVERR.
     - should fix
     - Interface notes and integration notes (Resets) reworded.
     - text only
   * - E6
     - No text said the slave registers BRESP, RRESP and RDATA and holds them while VALID waits.
     - should fix
     - Stated; the slave already does so.
     - ECO bench, resets_bridge: a read answered and waiting with a write behind it, and a write answered and waiting with a read behind it, each with the reset after both answers and in the follower's first cycle. VALID, RESP and RDATA must hold each cycle until the handshake, and the follower ends as the table says. Passes on both RTLs, and fails on a copy whose slave reloads RRESP and RDATA while RVALID waits.
   * - E7
     - Release 1.1's behaviour had three wordings and no complete table.
     - should fix
     - One comparison table by response edge in the specification.
     - ECO bench on the release 1.1 RTL: 8 cases fail; with the RTL change: pass
   * - E8
     - "An answer that the host takes by F" mixed host and slave.
     - note
     - Reworded to the response rising at F or earlier.
     - text only
   * - E9
     - F was undefined while READY is already 0, and a reset in the cycle that raises the ready flag can give a one-cycle READY pulse.
     - note
     - F defined for each access; row 1 applies while READY is 0.
     - ECO bench, resets_bridge: a second reset in init cycle 300, in cycle 520, and in cycle 521 before and after the clk_axi edge that would first see the ready flag, with a CONTROL write and a STEP read whose first cycle follows that edge. SLVERR comes at the edge after, or one edge later where READY pulses. Passes on both RTLs, and the case in cycle 521 before the edge fails on a copy whose ready flag loses its asynchronous clear.

Closure findings
----------------

The first full pass was read against the targets, and each finding below has the change it led to and the test or run that settles it. Figures are from the run records named.

.. list-table::
   :header-rows: 1
   :widths: 6 36 30 28

   * - ID
     - Finding
     - Change
     - Covered by
   * - K1
     - Clock insertion and skew over target on the first pass (clk_ch 5.38 ns and 1.22 ns at ss). The tree builder's binary tree used seven levels of clkbuf_16 below a 1.7 ns entry.
     - u_occ_ch moved to the middle of column 1, the muxes sized to mux2_8, and the trees built from the placed sinks with three levels below the mux and balanced across domains (specification, Clock roots).
     - Three designs in runs/clock_tree_designs.rst; the clock tree report on the final layout, with the joint rows for scan_clk in shift and clk_sys with clk_axi in func.
   * - K2
     - Hold in shift (-0.933 ns at ss on 42 synchronizer paths) and scan_clk port skew (1.42 ns), because the clk_axi tree was 3 ns shorter than the clk_ch tree.
     - The three trees are delayed to one latency and scan_clk reaches the three muxes together; the routing stage repairs hold with the shift constraints read.
     - Sign-off slack and clocks in shift; the clock tree report's joint shift row.
   * - K3
     - Setup -0.367 ns at ss on the half-cycle dout0 reads into u_table_adapt.
     - RW read register in the SRAM wrappers, placed beside the dout0 pins by the placement stage (specification, Memories).
     - Sign-off slack in func and capture; bench runs unchanged in cycle counts.
   * - K4
     - 197 slew misses and one capacitance miss: clock selects never repaired, long nets of u_table_adapt, SRAM clock buffer inputs, and no buffer at u_error_acc_0 dout1[1].
     - Repair at global route with the selects' case analysis lifted; a buffer beside every dout1 pin, inserted at placement and kept by dont_touch.
     - Sign-off electrical.
   * - K5
     - Clock edges of 186 ps at tt at seven capture FIFO pins behind one leaf buffer.
     - Leaf groups of at most 24 sinks, each at its group's centre.
     - Sign-off clocks at tt.
   * - K6
     - 94 antenna nets on the routed wires, and an ECO round that stopped with DRT-1231 in every attempt. The pins without access point lay under the via stacks where met4 straps meet the rails.
     - Diodes against the detailed routes in up to five rounds inside the routing stage, fill moved to the final stage, and the ECO round moves a cell without access off the strap before routing again.
     - Sign-off antenna; the ECO stage's log.
   * - K7
     - The gate-level testmode run failed on the stitched netlist: scan_en high before test_mode shifted the chains on clk_ch.
     - Per-domain scan enables, scan_en AND the domain's clock_select (specification, Clock control).
     - Gate-level testmode run on the final netlist; controllers' simulation with the scan-enable checks.
   * - K8
     - Second review of the plan, cases 2 to 5.
     - Case 2 needed no change. Cases 3 and 5 led to memory test and the copy after a host swap. Case 4 needed no change.
     - Bench runs fixed_reference (case 2), memory_test (case 3), freeze (case 4) and host_load (case 5).
   * - K9
     - The second pass's leaf groups of up to 24 sinks leave 302 clock pins over 150 ps at tt (worst 365 ps), and the long channel-to-band nets 351 slew misses at ss.
     - Leaf groups are split further until their width plus height is at most 150 um (runs/clock_tree_designs.rst, variant tree4: no leaf net over 150 um, was up to 886 um). The ECO round repairs slew on the routed database and now runs by default.
     - Sign-off clocks and electrical on the release run: 16 clock pins over 150 ps at tt, all of them controller flops on the raw clocks (worst 200.9 ps), 236 slew misses at ss. Still open (K12, K13).
   * - K10
     - The routing stage's hold repair in shift read the shift constraints over the functional ones, and read_sdc adds to the constraints in force, so scan_in kept its functional case analysis and its port paths were never repaired. That left hold in shift at -0.069 ns at ss and -0.129 ns at tt on the second pass.
     - The shift repair lifts the case analysis on scan_in, and the ECO round puts a delay cell ahead of each chain's first flop and repairs hold in shift as well.
     - Sign-off slack in shift at ss, tt and ff.
   * - K11
     - The ECO round on the second pass's routed database counted 3,886 cells as changed and routed 2,762 nets again for 102 new cells and 72 resized ones: the routing stage had left the supply pins of its repair buffers and diodes unconnected, and the round's own global_connect changed 3,794 cells. A 30% ratio margin on the routed wires' antenna repair had been suspected first; it was not the cause.
     - The routing stage connects supplies before it saves, and the ECO round before it compares. Antenna repair on routed wires takes no margin, and the routing stage's rounds stop after three or when one gains nothing.
     - Sign-off antenna; the ECO stage's log.
   * - K12
     - On the release run's final layout one clk_sys level-2 net reaches a leaf buffer 450 um south across the macro row: its input sees 1.819 ns at ss, clk_sys's insertion is 4.46 ns and its skew 1.56 ns, and clk_ch's skew grew from 0.41 ns at the tree stage to 0.82 ns. Leaf buffers are grouped into level-2 nets by count only.
     - Level-2 groups keep to one region between macro rows (a span bound was tried first and added a level of root buffers); the controllers' own registers hang on a clock buffer of their own; balancing adds each sink's detour measured at a global route of the tree stage (runs/clock_tree_designs.rst).
     - Clock tree report on run 59a6632's final layout: insertion within 3.5 ns and skew within 0.6 ns for every domain in func and shift (clk_sys 3.15 ns and 0.38 ns), 13 tree pins over 0.5 ns (worst 0.516 ns); sign-off clocks: 0 of 6,089 pins over 150 ps at tt. scan_clk's capture insertion to the clk_axi registers (4.48 ns) stays open.
   * - K13
     - The release run's ECO round stopped before routing: its trace from each scan_in to the first flop of the chain followed buffers only, and the routing stage's shift hold repair had put a delay cell there. On a copy of the second pass the round's routing stopped with DRT-1231 four times; the causes are in runs/eco_second_pass.rst.
     - The trace passes delay cells. The round now removes every signal net's wires and routes the whole block again from the guides, then runs the routing stage's antenna rounds.
     - On a copy of run 59a6632's routed database the round routed with 0 violations and met setup and hold, but slew rows at ss rose from 523 to 1,018, since it repairs slew only before its routing (runs/eco_full_reroute.rst; open, in the pending list).
   * - K14
     - Antenna: 9 nets on met4 at SRAM din0 pins remain after three rounds of diodes on the release run; one diode a pin does not protect these runs. With two diodes at each long SRAM input (run 59a6632) 3 remained: the run-time LEF gives each SRAM pin 0.06 um2 of gate, and the ratio that diffusion allows stops at 11,600.
     - A buf_4 at each SRAM input whose net spans over 300 um, so that the long wire ends at a larger gate; the routing stage's repair splits every wire over 600 um.
     - Sign-off antenna on the working build's final layout (partial sign-off): 0 nets. On a clean checkout: run aaa0356 2 nets (after its ECO round), run 4d3e58f 0 nets (with the second buffering of K20).
   * - K15
     - Slew after routing: on run 59a6632, 523 pins over 0.5 ns at ss on 223 nets with a median span of 1,130 um, most driven by a buf_6 to buf_16 that repair had judged on global-route estimates; 335 of the rows are diode pins, since antenna repair adds diodes after electrical repair.
     - The routing stage's repair splits every wire over 600 um.
     - Sign-off electrical on the working build's final layout: 106 pins at ss; on clean checkouts, run aaa0356 80 pins, run 4d3e58f 3 pins (with K17, K18 and K21), run 7a09bcc 1 and run 94ff883 1 (K22, K23); commit c9f52ee on run de1aeeb's routed build: none (K24).
   * - K16
     - A clean-checkout run of commit d838102 stopped in the routing stage: an incremental global route after repair ended with congestion (GRT-0116), while the global routing stage allows congestion.
     - The routing stage's incremental global routes allow congestion too, and the detailed router takes the overflow.
     - The routing stage rerun on that run's placement (runs/run_59a6632.rst).
   * - K17
     - Slew on constant nets: 67 of the 106 slew misses of the wire-bound working build lay on nets that tie cells hold constant across module boundaries (the system memory test's write-data gates, two survivor buffers). repair_design skips constant nets; sign-off measures their edges.
     - The routing stage and the ECO round size up the driver of each constant net over the limit less the margin (flow/repair.tcl).
     - On that build's global routes: 65 pins cleared by 22 drivers (runs/repair_trials.rst). Run 4d3e58f: no slew miss on such a net; 3 pins over at ss in all (runs/run_4d3e58f.rst).
   * - K18
     - Timing repair after electrical repair: setup repair sized gates up and left 92 pins over the slew limit on global-route estimates in the routing stage.
     - Electrical repair runs again after timing repair, setup is recovered by sizing alone, and electrical repair closes what that sizing broke; the ECO round repairs slew after its sizing as well.
     - On the working build's global routes: 92 to 0 misses, setup +0.11 to +0.04 ns (runs/repair_trials.rst). After detailed routing, a trial with a 100 um SRAM input bound still had 45 pins over at ss with the stage's extraction, on nets routed about 3.5 times their span; run 4d3e58f's routing stage left 5, and its ECO round 3 (open: two behind a clkbuf_2 of the round's own repair, in the pending list).
   * - K19
     - The eq_step register, placed with the host interface, drives the shifters of every coefficient lane across the west zone; synthesis buffered it in chains. Its paths missed setup on the second pass (-0.033 ns), on run 59a6632 (-0.031 ns) and on the wire-bound working build (-0.056 ns); release 1.0 met them by 0.020 ns.
     - The register joins the west fence, and the synthesis buffers directly below it are removed before placement.
     - Before the routing stage's repair on global routes: -1.52 to -0.97 ns on those paths (runs/repair_trials.rst). Run 4d3e58f: setup +0.020 ns at ss, the eq_step paths no longer the worst.
   * - K20
     - SRAM input nets that repair lengthens after the input buffers go in: on the working build 10 unbuffered inputs spanned 300 to 410 um after repair, and the ECO round's two antenna nets were of that kind.
     - The routing stage buffers the SRAM inputs again after its repair, at the same 300 um bound (a 100 um bound from the start cost 0.3 ns of setup).
     - Run 4d3e58f: 0 antenna nets after the routing stage and after the ECO round (run aaa0356: 2).
   * - K21
     - Clock tree trunks: top-level clock nets at 0.52 to 0.64 ns after routing, judged only at the splitting buffer's output and on placement estimates in the tree stage.
     - The routing stage splits any tree buffer whose net has an edge over 0.42 ns on its global routes, after its repair. A top net that drives a single delay buffer across the zone cannot be split this way (0.57 ns on a trial's global routes).
     - Run 4d3e58f: one tree pin over 0.5 ns, clk_ch_tree_level2_18/A at 0.547 ns (aaa0356: 6, worst 0.646 ns). With K23, run 94ff883: none.
   * - K22
     - The ECO round reads extracted parasitics, which hold only the routed nets, so its own repeaters were judged without their wires: on run 4d3e58f a clkbuf_2 of its repair drove 324 um of routed wire at 0.67 ns (2 of the run's 3 slew pins). A second round, or routing only the changed nets, did not serve (runs/eco_full_reroute.rst).
     - After its edits the round estimates every net from the placement and repairs slew once more.
     - On a copy of run 4d3e58f's routed database: one slew pin left (the clock trunk input, K21), setup +0.042 ns, 0 antenna nets. Run 7a09bcc on a clean checkout: the same figures, SIGNOFF OPEN with 27 checks passing (runs/run_7a09bcc.rst).
   * - K23
     - A split twin beside the controller drives one level-2 buffer 1.39 mm away: 848 ohm and 281 fF at ss, 0.536 to 0.547 ns at the far pin after routing, 0.42 ns on global-route estimates, so the routing stage's split (K21) does not see it.
     - Trunks whose loads reach beyond 1.2 mm get a non-default rule of twice the width and spacing in the routing stage. A repeater halfway was tried first and dropped, since a clkbuf_16 takes 0.43 ns at ss and moved clk_ch's latest register from 3.29 to 3.62 ns.
     - Routing-stage trial on run 4d3e58f's global routes: 0.476 ns with the stage's extraction, no tree pin over 0.48 ns (runs/repair_trials.rst). Run 94ff883 on a clean checkout: no tree pin over 0.5 ns (worst 0.472 ns) and no clock pin in sign-off electrical (runs/run_94ff883.rst).
   * - K24
     - SRAM input nets gain antenna diodes after electrical repair, and the ECO round routes every net again after its repair: on run 94ff883 u_corr_table_1 addr0[4] went from 0.477 ns on the routing stage's extraction to 0.502 ns at sign-off, with eleven diodes on 466 um of wire behind a buf_6.
     - The ECO round sizes up the driver of each SRAM input net over 0.4 ns on the extraction, within its family, before its second electrical repair.
     - Commit c9f52ee on run de1aeeb's routed build: 5 drivers sized, SIGNOFF PASS, worst SRAM address pin 0.411 ns at ss (runs/run_c9f52ee.rst).
   * - K25
     - scan_clk's insertion to the clk_axi registers in capture is 4.41 ns on commit c9f52ee, and 4.40 to 4.44 ns to every tree in shift, where the clock tree report did not hold it until now. The pin sits midway between the clk_ch and clk_sys roots, 1.7 to 2.4 mm from the three muxes, each reached through clkbuf_16 stages every 500 um (2.1 ns), and the clk_sys and clk_axi trees are padded after their muxes to clk_ch's latency, which scan_clk passes as well.
     - Tried on commit 609332b: the pin above the column 1 to 2 gap, a hub in the channel with one clkbuf_16 per controller and a repeater on the two long trunks, and delays ahead of the muxes only. The clock tree report now holds insertion in shift as well.
     - Run 609332b (runs/run_609332b.rst): scan_clk's capture insertion 3.45 ns, but the moved placement left one clk_ch trunk at 0.864 ns (clk_ch 3.60 ns, skew 0.98 ns) and setup at -0.058 ns. Design B (runs/scan_clk_b.rst), the release pin and placement with one clkbuf_16 per mux at the pin driving its trunk in one stage and the trees not padded: 3.27 ns in shift and capture, with setup at -0.049 ns, clk_axi's skew at 0.63 ns and two slew pins on one clk_axi trunk. Design C (runs/scan_clk_c.rst), the release trees with design B's trunks: 3.91 ns at the tree stage, not routed. The release flow keeps c9f52ee's trunks, and the target is listed as missed (pending list, clock_insertion).
   * - K26
     - The global router stopped with GRT-0228 (an edge's usage of 65535 against a limit of 3,000) on three of four tree-stage trials of the new distribution that reached it, each time at the same edge beside u_corr_table_1's south-west corner, with or without the wide rule on the trunks. The count wraps below zero in the router's rip-up. On the last trial's tree a lower capacity around that edge and a critical-net share of 0 stopped at the same edge, met1's adjustment at 0.46 stopped at another, and met3's adjustment at 0.11 in place of 0.1 routed.
     - A full global route that stops with GRT-0228 or GRT-0229 is run again with met3's adjustment 0.01 higher, up to three times (flow/load.tcl). The incremental global routes of the routing stage and the ECO round have no such retry.
     - Global routing stage log of run 609332b: one retry, then routed.
   * - K27
     - On run 609332b the table read-modify-write paths into u_table_adapt's corr_rw_wdata registers missed setup by 0.355 ns on the routing stage's extraction (c9f52ee: 0.071 ns), launched at 3.23 ns and captured at 2.75 ns. Those registers write the tables half a cycle later with over 8 ns to spare. A useful skew for them in the tree stage judged them on placement estimates, where they were only 0.1 to 0.3 ns early, and raised clk_ch's latest register by 0.1 ns.
     - Tried in the ECO round and not kept: a register under 0 ns of setup with 1 ns more slack after it than it misses by got its clock through clkbuf_4 cells of its own. On a copy of c9f52ee's routed database it delayed one register, but the block routed again to setup -0.074 ns on three other corr_rw_wdata endpoints and three slew pins at 0.5 ns, where c9f52ee's round gave +0.016 ns and none (runs/eco_trials.rst).
     - The release flow keeps c9f52ee's round; setup stays at the margin that its route leaves (Known weaknesses).
   * - K28
     - The corr_table read-modify-write path set the worst setup on every layout (+0.016 ns on release 1.1, -0.007 to -0.074 ns on the trials after a full routing pass), and a full routing pass after the ECO round's repair moved it by 0.03 to 0.07 ns. On trial D1's final layout its launch register was clocked 0.43 ns after its capture register (3.10 against 2.67 ns on the early path), with 3.6 ns of repeated wire on the path.
     - Commit 84bca20: the tree stage gives the corr_rw_wdata pins of each clk_ch leaf more than 0.2 ns before clk_ch's latest register a clock buffer of their own, judged on placement estimates that came within 0.02 ns of the routed arrivals of those leaves on trial D1; the ECO round repairs setup to 0.03 ns on the extraction and routes only its edits.
     - Trial E (runs/trials_1_3.rst): capture 0.26 ns later, clk_ch's latest register 3.31 ns; -0.020 ns after the routing stage, +0.045 ns after the ECO round, +0.042 ns by sign-off's slack check on the final layout.