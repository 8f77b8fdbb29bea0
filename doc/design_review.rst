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
     - A marker during a sweep or the init sweep is skipped and counted. The accumulators do not switch and the cut frame is left out of adaptation.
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

These were found while building and testing the block. None is fixed yet, and each stays listed until it is.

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
     - open; the bench accepts either response for an access in flight at a channel reset
   * - test_capture_ch and test_capture_sys reach the controllers without a synchronizer and rely on the tester rule that they change only while scan_en is high.
     - low
     - open; stated in the specification's tester timing
   * - The histogram register s1_count has no reset. A mutant that removes it survives, because a difference needs a reset pulse that ends before any clk_sys edge, which only test mode allows, where both resets stay high.
     - low
     - open; listed as the one surviving mutant
   * - The testbench's testmode run raises scan_en before test_mode, which the specification allows. On the scan-stitched netlist the clk_ch edges in between shift the chains, so the capture that follows finds a cleared pipeline and the run fails there. Gate-level simulation therefore never checks scan, since the synthesized netlist has no scan multiplexers and the bench reads no scan_out.
     - medium
     - open; listed in the sign-off pending list, and the chains are covered by the scan shift simulation at zero delay only
   * - The clock muxes' select flops are held by case analysis in the flow, so their nets were never repaired and reached 0.91 ns of slew at ss on the first pass.
     - medium
     - open; listed in the sign-off pending list
