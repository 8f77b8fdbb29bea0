eq_detector specification
=========================

The block takes one 8-bit ADC sample per clk_ch cycle, trims and equalizes it with an adaptive Volterra filter, subtracts a pattern-dependent correction read from a table, and detects bits with a 10-state Viterbi detector for a PR(1,2,2,2,1) target and a d=1 run-length code. One decision leaves on the east edge per clk_ch cycle, at a fixed delay after its sample. A clk_sys side keeps a capture buffer and a metric histogram, and an AXI4-Lite slave on clk_axi gives the host access to control, coefficients, tables and buffers.

The block is implemented flat in sky130hd as the level ``eq_detector``, with seven OpenRAM macros. Ports and registers are listed in the interface notes (doc/interface.rst). This document is the reference for the RTL, the reference model in model/ and the testbench.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Default
     - Range
     - Use
   * - LINEAR_TAPS
     - 11
     - odd, 11 to 19
     - linear FIR length; the main tap is c = (LINEAR_TAPS - 1) / 2

LINEAR_TAPS sets the size of the block. The first full synthesis gave 46,023 cells at 15 taps and 41,292 at 11 taps (Yosys through the flow's synthesis, adders mapped for delay by ABC), so the block uses 11 taps, the value nearest the planned 37,000 cells. The counts by unit are in the run record of the first synthesis.

Timeline and numbering
----------------------

Samples are numbered by the clk_ch edge at which the input port register takes them: ADC sample n is registered at edge n. Every later stage is given as the edge at which its result is registered, or the cycle in which a combinational value is formed (cycle t lies between edges t and t+1). A register "at edge t" holds its value during cycle t.

Bits are numbered so that the PR(1,2,2,2,1) target of equalized sample m is

   y_ideal(m) = 16 * (s(m) + 2 s(m-1) + 2 s(m-2) + 2 s(m-3) + s(m-4)),   s(k) = 2 a(k) - 1

where a(k) is bit k in NRZ form. The main cursor of bit k is therefore equalized sample k+2. The d=1 code gives no NRZ run shorter than two bits, so no three consecutive bits read 010 or 101.

Latency
~~~~~~~

The latency is counted from the edge that registers ADC sample k+2 (the sample carrying bit k's main cursor) to the first edge at which dec_bit carries bit k. It is

   LATENCY = c + 47 = (LINEAR_TAPS - 1) / 2 + 47

which is 52 cycles at the chosen 11 taps, 54 at 15 and 56 at 19, against the limit of 56. dec_gate and dec_frame are adc_gate and adc_frame delayed by the same number of cycles, so dec_gate at the edge that shows bit k is adc_gate of ADC sample k+2.

.. list-table:: Pipeline of bit k, from the edge that registers ADC sample k+2
   :header-rows: 1

   * - Stage
     - Cycles
     - At 11 taps
     - At 15 taps
   * - Offset add, gain multiply and saturation
     - 2
     - 2
     - 2
   * - Window up to the main tap, and the window register
     - c + 1
     - 6
     - 8
   * - Products and adder tree, y(k+2)
     - 4
     - 4
     - 4
   * - Look-ahead slicer, two bits ahead
     - 2
     - 2
     - 2
   * - Loop stages 1 to 3: index, table read, correction and branch metrics
     - 3
     - 3
     - 3
   * - Loop stage 4: add-compare-select
     - 1
     - 1
     - 1
   * - Survivor register exchange, until bit k leaves state 0's survivor
     - 33
     - 33
     - 33
   * - Output port register
     - 1
     - 1
     - 1
   * - Total
     - c + 47
     - 52
     - 54

The survivor holds 32 decided bits beyond the four bits that name the state, which makes the count one more than a survivor stage of 32 cycles would suggest. The latency never changes, whatever the adaptation, the table swaps or the data.

Input trim
----------

The port register takes adc_sample (signed), adc_gate and adc_frame at edge n. Then:

- edge n+1: sum = adc_q + offset, 9 bits signed, where offset is TRIM.OFFSET (signed 8 bits).
- edge n+2: x(n) = sat8((sum * gain) >>> 6), where gain is TRIM.GAIN (unsigned, 64 = 1.0) and >>> is an arithmetic shift (rounding toward minus infinity).

sat8 clips to -128 to 127, sat10 to -512 to 511 and so on. The gate and frame bits of sample n travel with it, unchanged, through every later stage.

Volterra equalizer
------------------

A shift register of trimmed samples D[0..LINEAR_TAPS-1] takes x at every edge, so after edge n+3 it holds D[i] = x(n-i). The equalized sample y(m) uses the window that holds x(m+c) in D[0], which is the window after edge m+c+3, with D[c] = x(m) as the main tap.

Linear part. Coefficients w_i (signed 10 bits, 64 = 1.0). The products w_i * D[i] use the coefficient values held in cycle m+c+3.

Quadratic part. Six terms on the pairs of window positions nearest the main tap:

.. list-table::
   :header-rows: 1

   * - Term j
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Positions (a, b)
     - (c, c)
     - (c-1, c)
     - (c, c+1)
     - (c-1, c-1)
     - (c+1, c+1)
     - (c-1, c+1)

Each pair product is p_j = (D[a] * D[b]) >>> 7 (9 bits signed, from the window of cycle m+c+3), and the term is q_j * p_j with q_j signed 8 bits. The q_j values used are those held in cycle m+c+4.

Output. S(m) = sum over i of w_i * D[i] + sum over j of q_j * p_j, exact, and y(m) = sat10(S(m) >>> 6), registered at edge m+c+7. How the products and the adder tree are split into pipeline stages is free, as long as the edges above hold.

Decision-directed adaptation
----------------------------

Every adaptive quantity uses the same decision stage. The record of sample m is registered at edge Dm = m+c+49, at the same edge at which dec_bit shows bit m. It holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Value
   * - decision_sample
     - 10 signed
     - y(m)
   * - decision_index
     - 9
     - the table index idx(m) used for sample m in the loop
   * - decision_error
     - 11 signed
     - err(m) = z(m) - y_ideal(m), with y_ideal from the detector's bits a(m-4) to a(m)
   * - decision branch
     - 4
     - the branch number of bits a(m-4) to a(m)
   * - decision_metric_diff
     - 8
     - md(m), see the add-compare-select
   * - decision_gate, decision_frame
     - 1 each
     - adc_gate and adc_frame of sample m

Equalizer coefficients. Each linear coefficient is kept as a 22-bit accumulator A_i with w_i = A_i >>> 12, and each quadratic one as a 20-bit accumulator B_j with q_j = B_j >>> 12. At reset A_c = 64 * 4096 and every other accumulator is 0. When CONTROL.EQ_ADAPT is 1 and decision_gate is 1, the accumulators are updated at edge Dm+1 from the record of sample m:

   A_i = sat22(A_i - sgn(err(m)) * (x(m+c-i) <<< EQ_STEP))
   B_j = sat20(B_j - sgn(err(m)) * (p_j(m) <<< EQ_STEP))

where sgn is -1, 0 or +1, x(m+c-i) and p_j(m) are the window values that produced y(m), and EQ_STEP is STEP.EQ_STEP. So a coefficient used for sample m' includes every update from samples m <= m' - 47 (linear) and m <= m' - 46 (quadratic). A host write of a coefficient sets its accumulator to the value shifted left by 12 at the edge that completes the write.

Pattern correction and branch metrics
-------------------------------------

The decision-to-correction loop has four stages. For sample m, stage 1 is cycle T = m+c+9.

Look-ahead slicer
~~~~~~~~~~~~~~~~~

The slicer bit for bit j is sl(j) = 1 when y(j+2) > 0, else 0. y(m+2) is registered at edge T, so sl(m) is formed in cycle T, and the slicer keeps its own delay line for sl(m-1) to sl(m-5).

Best state
~~~~~~~~~~

Beside the loop, the path metrics of sample m-6 (registered at edge T-2) are searched for the smallest metric in cycles T-2 and T-1, and the winning state's label is registered at edge T. The compare is the modulo compare of the add-compare-select, and of equal metrics the lower state number wins. The metrics of one sample never spread by 2,048 or more, so the compare is transitive and the order of the comparison tree does not change the winner. The label of a state after sample j is a(j-3) a(j-2) a(j-1) a(j), so the winner of sample m-6 names a(m-9) to a(m-6).

The state with the smallest metric is used, because no single state gives a decision. Under d=1 the survivor of state 0110 always holds a 0 before its label and that of state 1001 always a 1, so the ten survivors never agree on their oldest label bit.

Index
~~~~~

.. list-table:: idx(m), formed in cycle T
   :header-rows: 1

   * - Bit
     - Bit of the sequence
     - Source
   * - 8
     - a(m)
     - sl(m), from y(m+2) registered at edge T
   * - 7 to 4
     - a(m-1) to a(m-4)
     - slicer delay line
   * - 3
     - a(m-5)
     - slicer delay line
   * - 2
     - a(m-6)
     - best-state label bit 0, registered at edge T
   * - 1
     - a(m-7)
     - best-state label bit 1
   * - 0
     - a(m-8)
     - best-state label bit 2

Table read
~~~~~~~~~~

In cycle T the index drives the R port address of the active table (the table that active_table names in cycle T). No table is read before the init sweep has ended, since the init sweep writes the rows that the loop would read, and none is read in a cycle T in which the channel side is in memory test (see Memory test). The address is registered by the macro at edge T+1. Its read data appears after the falling edge of cycle T+1 and is registered at edge T+2, after the table select of cycle T, as corr_word(m). The correction is corr(m) = corr_word(m)[15:6] read as a signed 10-bit value. It is zero when CONTROL.CORRECTION is 0, when the init sweep has not ended, or when the channel side was in memory test in cycle T. That zero is applied after the corr_word register, because the same register takes the test reads of the tables' R ports (see Memory test, Timing), and the select in front of it is the only logic between the dout1 buffers and the register.

Correction and branch metrics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In cycle T+2: z(m) = sat10(y(m) - corr(m)), and for each of the 16 branches b, BM_b(m) = min(abs(z(m) - L_b), 255), where L_b is the branch level held in cycle T+2. The metrics are registered at edge T+3.

.. list-table:: Branches, numbered by the bits a(m-4) to a(m) read as a binary number in ascending order
   :header-rows: 1

   * - b
     - bits
     - reset level
   * - 0
     - 00000
     - -128
   * - 1
     - 00001
     - -96
   * - 2
     - 00011
     - -32
   * - 3
     - 00110
     - 0
   * - 4
     - 00111
     - 32
   * - 5
     - 01100
     - 0
   * - 6
     - 01110
     - 64
   * - 7
     - 01111
     - 96
   * - 8
     - 10000
     - -96
   * - 9
     - 10001
     - -64
   * - 10
     - 10011
     - 0
   * - 11
     - 11000
     - -32
   * - 12
     - 11001
     - 0
   * - 13
     - 11100
     - 32
   * - 14
     - 11110
     - 96
   * - 15
     - 11111
     - 128

Branch levels. Each level is kept as a 16-bit accumulator G_b with L_b = G_b >>> 6, reset to the level above times 64. When CONTROL.LEVEL_ADAPT is 1 and decision_gate is 1, the decided branch b(m) of the record is updated at edge Dm+1:

   G_b = sat16(G_b + sgn(z(m) - L_b) * (1 <<< LEVEL_STEP))

with L_b the level held in cycle Dm and LEVEL_STEP from STEP.LEVEL_STEP. So the levels used for sample m' include the updates from samples m <= m' - 39. A host write sets G_b to the value shifted left by 6.

Before the survivors have merged the decided bits can contain 010 or 101, which names no branch, and then no level is adapted. err(m) is formed from the target formula in any case.

Add-compare-select
------------------

.. list-table:: States, numbered by the label a(j-3) a(j-2) a(j-1) a(j) read as a binary number in ascending order
   :header-rows: 1

   * - State
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Label
     - 0000
     - 0001
     - 0011
     - 0110
     - 0111
     - 1000
     - 1001
     - 1100
     - 1110
     - 1111

Path metrics are 12 bits and wrap. All ten are 0 after reset. In cycle T+3, for each state s' = (b1 b2 b3 b4), each predecessor p = (b0 b1 b2 b3) that is a valid state gives the candidate PM(p) + BM of branch (b0 b1 b2 b3 b4), modulo 4096. With two candidates A (b0 = 0) and B (b0 = 1), B wins when (A - B) mod 4096, read as a signed 12-bit number, is greater than 0, so a tie goes to A. The winner's metric is registered at edge T+4 = m+c+13, with the decision d(s') = b0, which is bit a(m-4).

Metric difference. md(m) is the magnitude of the signed 12-bit difference (A - B) mod 4096 at state 0, clipped to 255. It is carried to the decision stage with the sample.

Survivor
--------

Each state keeps a 32-bit survivor P_s of the bits older than its label, P_s[0] being the newest. At edge m+c+13, P_{s'}[0] = d(s') and P_{s'}[i] = P_{p}[i-1] for i = 1 to 31, where p is the chosen predecessor. All survivors are 0 after reset. P_0[31] after the update for sample m is bit a(m-35), and it is registered into dec_bit at the next edge. The detector's bits a(m-4) to a(m) used at the decision stage are P_0[31] and the last four bits it gave.

Table adaptation
----------------

Frames
~~~~~~

A frame is 1,932 samples. At the decision stage the frame counter counts samples. Sample m starts a frame (a boundary) when decision_frame is 1 or when the sample before it was number 1,931 of its frame, and it is then number 0. frame_start and sample_odd (the frame position is odd) are given with the record. The record that the decision stage holds in the first cycle after reset is number 0 and is not a boundary.

Accumulation
~~~~~~~~~~~~

When CONTROL.TABLE_ADAPT is 1, the init sweep has ended, the channel side is not in memory test in cycle Dm, decision_gate is 1 and the frame position is 41 or more, the record adds err(m) to the sum and one to the hit count of row idx(m) in the accumulator that is collecting. Records at positions 0 to 40 are left out because those samples were corrected from the table that was active in the previous frame (the swap reaches the loop from cycle Dm+1, which is stage 1 of sample m+41). An accumulator word holds the sum in bits [19:0] (signed, saturating) and the count in [31:20] (saturating at 4,095). A row that repeats on consecutive cycles is forwarded, so every update counts exactly once.

Boundaries
~~~~~~~~~~

Each accumulator has a dirty flag. An accumulator is dirty when it may hold sums other than those of one whole frame collected under one table. After reset accumulator 0 collects and is dirty, and accumulator 1 is clean.

At each boundary, in this order, with every condition taken in cycle Dm of the boundary sample m:

1. If the channel side is in memory test: nothing switches, and no sweep, copy or host swap starts. The collecting accumulator is marked dirty.
2. Else, if TABLE_ADAPT is 0: a pending host swap is applied (active_table changes) unless a sweep, a copy or the init sweep still runs, and a copy then starts (see Copy). The collecting accumulator is marked dirty, since adaptation may be switched on part way through the frame that follows.
3. Else, if a sweep, a copy or the init sweep is running: the boundary is skipped. SKIPPED_FRAMES counts up and the collecting accumulator is marked dirty. The accumulators do not switch, so the cut frame and the frame that follows are both left out of adaptation.
4. Else: the accumulators switch. If the one that was collecting is clean, the tables swap and the update sweep starts on the new shadow table, which is the table that was active during that frame. If it is dirty, the tables do not swap and a clear-only sweep starts. The finished accumulator is marked clean, because the sweep clears it. The new collecting accumulator keeps its own flag, which is clean unless memory test has ended since its last sweep.

Leaving memory test marks both accumulators dirty, because the host may have written either of them, and starts a copy (see Copy).

FRAME_COUNT counts every boundary. The first boundary under step 4 after reset starts a clear-only sweep and does not swap. TABLE_ADAPT is 0 throughout the init sweep, because channel registers cannot be written before it ends, so a boundary during init falls under step 2 and is not counted as skipped. A table changes only from errors measured while it was active, so an entry is never updated from sums taken under an older version of itself.

The new active_table is used by loop reads from cycle Dm+1 on, where m is the sample that starts the frame.

Sweep
~~~~~

A sweep is busy for exactly 1,040 cycles, from cycle Dm+1 of the boundary sample m. It visits rows 0 to 511 of the finished accumulator. For each row with count h > 0, and n = floor(log2(h)):

   delta = (sum <<< 6) >>> (n + TABLE_STEP)
   word  = sat16(word + delta)

where word is bits [15:0] of the shadow table row (a signed correction in 1/64 of an equalizer step), and bits [31:16] are written as 0. TABLE_STEP is STEP.TABLE_STEP, and 0 acts as 1. It is read when the sweep reaches the row, so a write during a sweep applies to the rows that the sweep has not yet reached. sum / 2^n lies between the mean error and twice it, so with TABLE_STEP of 1 or more the step never exceeds the error and an entry approaches its target without ringing. A clear-only sweep leaves the table alone. Both kinds write every visited accumulator row to 0.

Copy
~~~~

A host swap makes the host's table active and leaves the other table as it was, so the next adaptive swap would bring the stale table back into use. A copy therefore follows every host swap and writes the newly active table into the new shadow table.

The copy is busy for exactly 1,040 cycles from cycle Dm+1 of the boundary sample m that applied the swap, and STATUS.COPY_BUSY is 1 in exactly those cycles, while SWEEP_BUSY stays 0. It runs on the sweep's schedule. In the cycle in which an update sweep would read row r of the shadow table, the copy reads row r of the active table through the active table's RW port, and in the cycle in which the sweep would write row r, the copy writes the word, all 32 bits and unchanged, to row r of the shadow table through the shadow table's RW port. Every row is written. It touches no accumulator. Meanwhile the loop goes on reading the active table through its R port. Both ports of the active table only read, and the shadow table is not read by the loop, so no read meets a write to its row.

Leaving channel memory test starts a copy as well, since the host may have left different words in the two tables. That copy is busy for exactly 1,040 cycles from the first cycle after memory test, which is the cycle after the one in which the channel side takes the write that clears ENABLE, and in every other respect it is the copy above. A boundary in the cycle of that write still falls under step 1 of Boundaries.

A copy counts as busy exactly like a sweep. Host table accesses end with SLVERR, a boundary with TABLE_ADAPT at 1 is skipped, and a pending host swap waits. When the copy ends both tables hold the same corrections, so adaptation goes on from them whichever table is active.

Init sweep
~~~~~~~~~~

After the channel reset ends, an init sweep writes 0 to every row of both tables and both accumulators, and is busy for exactly 520 cycles from the first cycle after reset. STATUS.INIT_DONE is then set. Until then the correction is zero and nothing accumulates. active_table is 0 after reset.

Host access to the tables
~~~~~~~~~~~~~~~~~~~~~~~~~

The host reads and writes the shadow table only (the one that active_table does not name). An access ends with SLVERR while a sweep, a copy or the init sweep runs, while the channel side is in memory test, and when a boundary applies a host swap, since the copy that follows would overwrite the row. A write also ends with SLVERR while TABLE_ADAPT is 1.

Every one of these conditions is taken in the cycle in which the access makes its port request, which is cycle R+2 of Memory test (Timing), and so is the choice of the shadow table. The shadow table is the one that active_table does not name from the next cycle on, so an access is ordered after a boundary in its port request cycle:

- An access whose port request falls in the first cycle of a sweep or a copy ends with SLVERR.
- A read in the boundary cycle of an update sweep returns the row of the new shadow table before the sweep writes it. A write there ends with SLVERR, because TABLE_ADAPT is 1.

The loop's R port therefore never meets a write to the row it reads. A host swap request (CONTROL.SWAP_REQUEST) is applied at the first boundary under step 2 at which no sweep, copy or init sweep runs, and stays pending until then.

To load a table, the host clears TABLE_ADAPT, writes the shadow table and requests a swap. It keeps TABLE_ADAPT at 0 until SWAP_REQUEST reads 0, and both tables hold the new corrections once STATUS.COPY_BUSY has fallen.

Capture and histogram
---------------------

The capture FIFO carries one word for every pair of samples in a frame, written at the decision stage of the odd sample of each pair (positions 2i and 2i+1). A lone last sample of a cut frame is dropped.

.. list-table:: FIFO word
   :header-rows: 1

   * - Bits
     - Field
   * - 50
     - frame start: the even sample starts a frame
   * - 49:42
     - md of the odd sample
   * - 41:31
     - err of the odd sample
   * - 30:21
     - y of the odd sample
   * - 20:10
     - err of the even sample
   * - 9:0
     - y of the even sample

The write side drops words while the FIFO is full or the clk_sys side is in reset. The read side passes every word to the histogram and, while a capture runs, to the capture buffer. A word reaches both in the clk_sys cycle that begins at the fourth clk_sys edge after the clk_ch edge that writes it (edge Dm+1 of the odd sample), or at the fifth when a stage of the pointer synchronizer goes metastable.

Capture buffer. Writing CAPTURE_CONTROL.START arms a capture. It begins at the next word with the frame-start bit and stores 512 words. Word i writes row i of u_capture_0 with the even sample and of u_capture_1 with the odd one, each as {err sign-extended to 16 bits, y sign-extended to 16 bits}. DONE is then set and the capture interrupt raised.

Histogram. Each word increments the bin md of u_histogram, 256 bins of 32 bits. Bins are cleared lazily: a 256-bit valid vector is cleared at each frame-start word, and a bin whose valid bit is 0 reads as 0 and is written as 1 on its first increment. rst_sys_n clears the valid vector, so every bin reads 0 until it is counted. Counting starts at the first frame-start word after reset. HISTOGRAM_CONTROL.FREEZE_ARM freezes the histogram at the next frame-start word, which is neither counted nor clears the bins, so the histogram holds the last complete frame. It then counts nothing until the host writes RELEASE, and restarts at the frame-start word after that. The histogram interrupt is raised when it freezes.

Memory test
-----------

The host can write and read every row of every macro through both ports, so that the memories can be tested in the chip. Each domain has four registers for it, with the same layout (see the interface notes, Memory test):

- the channel registers for u_corr_table_0, u_corr_table_1, u_error_acc_0 and u_error_acc_1 on clk_ch
- the system registers for u_capture_0, u_capture_1 and u_histogram on clk_sys

A domain is in memory test while its MEMORY_TEST.ENABLE is 1, and its macros then serve the host alone. MEMORY_ADDRESS names a macro and a row. A write of MEMORY_RW_DATA writes the 32-bit word to that row through the RW port. A read of MEMORY_RW_DATA returns the row through the RW port, and a read of MEMORY_R_DATA returns it through the R port. Each access makes exactly one request on one port. A test access while ENABLE is 0 ends with SLVERR, returns 0 and writes nothing.

Normal use
~~~~~~~~~~

While the channel side is in memory test:

- the loop issues no table read, and the correction of a sample whose read cycle T lies in memory test is zero
- no record accumulates
- a boundary falls under step 1 of Boundaries, so nothing switches and no sweep, copy or host swap starts
- host accesses to the shadow table end with SLVERR

The equalizer, the branch levels and the detector keep running, so decisions go on leaving the block without correction.

While the system side is in memory test:

- no capture runs, because none can be armed
- the histogram takes no FIFO word, so it counts none and freezes at none, and the words that the FIFO delivers are lost
- host reads of the capture buffer and the histogram regions end with SLVERR

FREEZE_ARM and RELEASE still act on the freeze state. The histogram reads ENABLE directly on clk_sys, as a timed path from clk_axi, and takes no word from the clk_sys cycle that begins at the edge that sets it.

Entering
~~~~~~~~

A write that sets ENABLE ends with SLVERR and changes nothing

- on the channel side, when a sweep, a copy or the init sweep runs in the cycle in which the channel side takes the write, or when a boundary in that cycle starts a sweep or a copy
- on the system side, when CAPTURE_CONTROL.BUSY is 1

CAPTURE_CONTROL.START written while the system side is in memory test ends with SLVERR and arms nothing.

Work that was in flight when ENABLE was set finishes before a test access can reach a macro. On the channel side the last accumulated record makes its write request within five clk_ch cycles of the edge that sets ENABLE, while the next access needs more than ten to cross the bridge.

On the system side ENABLE is set at the clk_axi edge that ends the first cycle of the write's access, edge E, and the last counted histogram word makes its write request in the clk_sys cycle that begins two edges after E. A test access turns its request toggle at the clk_axi edge that ends the first cycle of its own access, and the slave starts an access only after the one before it has finished. A read accepted together with the ENABLE write therefore turns its toggle at the second clk_axi edge after E, which is the fourth clk_sys edge. The clk_sys side enforces that bound itself. It makes no test request before the clk_sys cycle that begins four edges after E, and a toggle seen earlier waits for that cycle. At least two clk_sys cycles thus separate the last histogram write request from the first test request, and by Memories the test read returns the final count. Two test accesses are at least eight clk_sys cycles apart, because the next toggle turns only after the slave has taken the answer to the one before.

Leaving
~~~~~~~

Clearing ENABLE always ends with OKAY. The memories keep what the host left in them, except the shadow table, and normal use resumes without any preparation by the host.

On the channel side the loop reads the active table again from the first cycle after memory test, so the corrections are then those that the host left there. The host should leave the active table loaded, or keep CORRECTION at 0 until it has loaded one. In the same cycle a copy of the active table into the shadow table starts (see Copy), so once COPY_BUSY has fallen both tables hold the host's active table. Both accumulators are marked dirty (see Boundaries), so the next two boundaries under step 4 start clear-only sweeps without a swap, and the first update sweep comes at the third at the earliest. A pending host swap is applied at the first boundary under step 2 after the copy.

On the system side a capture can be armed again. The histogram waits for the next frame-start word, as after RELEASE, and restarts counting there with its valid vector cleared, so a bin written by the host is never counted on. FROZEN and FREEZE_ARM keep their values. Memory test leaves the valid vector as it was, so until counting restarts a histogram read returns bits 15:0 of the word that the host left in the bin where the valid bit is 1, and 0 elsewhere.

Timing
~~~~~~

A channel test access runs like a shadow table access. The channel side takes the request in cycle R, the port request is made in cycle R+2 and the answer is registered at edge R+5, so at AXI it takes as long as a shadow table access.

A system test access runs like a capture buffer read. The clk_axi side turns a request toggle, the clk_sys side makes the port request in the cycle in which it sees the toggle, and the data and an acknowledge toggle change together two clk_sys edges later. When no other access is in progress, RVALID or BVALID rises at the fourth clk_axi edge after the edge that completes the request's handshake (the later of AW and W for a write).

RW port reads are registered in the wrapper (see Memories), and R port reads by the user, both at the edge that ends the cycle after the port request. A test read of a table's R port is registered in corr_word (see Table read), whose select in memory test is taken from MACRO in the cycle of the port request, and a test read of an accumulator's R port in the register that takes the sweep's reads.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Registers
   * - clk_ch
     - 12.195 ns
     - timing-recovery PLL, west edge
     - datapath, loop, table adaptation, FIFO write side, channel registers, bridge channel side
   * - clk_sys
     - 12.5 ns
     - SoC PLL, south edge, asynchronous to clk_ch
     - FIFO read side, capture buffer, histogram
   * - clk_axi
     - 25 ns
     - clk_sys divided by two outside, edge-aligned
     - AXI4-Lite slave, register file, bridge host side
   * - scan_clk
     - 40 ns
     - test controller, north edge
     - every scan flop in shift, clk_axi flops in capture

Paths between clk_axi and clk_sys are timed as synchronous. Every path between clk_ch and the other two functional clocks crosses through the capture FIFO, the register bridge or a plain synchronizer.


Clock control
-------------

Every functional clock enters the block through a controller of its own, and its clock tree starts at that controller's output. The clk_ch and clk_sys controllers (``clock_controller``, instances u_occ_ch and u_occ_sys) also issue the at-speed capture pulses. clk_axi passes a test mux (``test_clock_mux``, instance u_test_mux_axi) of the same structure without pulse generation.

In each of them the raw clock passes an integrated clock gate (sky130_fd_sc_hd__sdlclkp_4 behind ``clock_gate``) and then a clock multiplexer (sky130_fd_sc_hd__mux2_4 behind ``clock_mux``) whose other input is scan_clk. Functional and capture pulses therefore pass the same cells and the same tree. The gate's test enable is tied low, since the controller alone decides when the gate opens.

The control flip-flops are clocked by the raw functional clock and reset by the raw port reset, and they are not scanned. test_mode and scan_en are synchronized on the raw clock by two-stage synchronizers.

.. list-table:: Clock paths
   :header-rows: 1

   * - Instance
     - Clock
     - Reset
     - Capture select
     - Output
     - Scan enable
   * - u_occ_ch
     - clk_ch
     - rst_ch_n
     - test_capture_ch
     - clk_ch tree
     - scan_enable_ch
   * - u_occ_sys
     - clk_sys
     - rst_sys_n
     - test_capture_sys
     - clk_sys tree
     - scan_enable_sys
   * - u_test_mux_axi
     - clk_axi
     - rst_sys_n
     -
     - clk_axi tree
     - scan_enable_axi

Each controller also gives its domain a scan enable, which is the port scan_en AND the controller's own clock_select register. A domain's scan flip-flops therefore shift only while its mux passes scan_clk, and scan_en has no effect on a domain whose mux passes its functional clock. The enable takes the port itself and not the synchronized copy, so that in shift it follows scan_en with the port's scan_clk timing. u_test_mux_axi takes scan_en for this purpose alone.

The three enables are the nets scan_enable_ch, scan_enable_sys and scan_enable_axi of the top level, and the flow connects the scan enable of every scan flip-flop to the net of its own domain (see Scan). Nothing loads these nets before the chains are stitched, so synthesis must keep them and their AND gates.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - u_occ_ch, u_occ_sys
     - u_test_mux_axi
     - Scan enables
   * - func
     - 0
     - 0 or 1
     - functional clock, gate open
     - clk_axi, gate open
     - 0
   * - shift
     - 1
     - 1
     - scan_clk
     - scan_clk
     - 1
   * - capture
     - 1
     - 0
     - gated functional clock, two pulses when its capture select is high
     - scan_clk
     - 0

.. list-table:: Control registers of a controller
   :header-rows: 1

   * - Register
     - Reset
     - Function
   * - clock_select
     - 0
     - mux select, 1 picks scan_clk
   * - gate_enable
     - 1
     - clock gate enable
   * - pulse_start
     - 0
     - the select has just returned from scan_clk with a capture requested
   * - pulse_hold
     - 0
     - second cycle of the capture window

u_test_mux_axi has only clock_select and gate_enable.

Sequencing
~~~~~~~~~~

The select never moves while the gate passes a clock. We keep it so with two rules:

- Towards scan_clk, gate_enable falls first. The gate then blocks the next edge, and clock_select rises at that blocked edge.
- Back to the functional path, clock_select falls while the gate is closed, and gate_enable rises one cycle later.

The gate's latch holds the enable while the clock is high, so every pulse it passes has the full functional high phase. The mux input that is not selected is low whenever the select moves: the gated clock because of the rules above, and scan_clk because the tester holds it low (see below).

Capture starts when the synchronized scan_en falls at edge E of the controller's clock. clock_select falls at E+1, and if the capture select is high the gate is open in the cycles after E+2 and E+3. The launch and capture edges are therefore E+3 and E+4, one functional period apart, and the gate then stays closed until the next shift or functional mode. The capture select is read only at E+1.

.. list-table:: Controller events after a scan_en or test_mode edge at the port
   :header-rows: 1

   * - Event
     - Rising edge of the controller's clock
   * - synchronized input changes
     - 2nd or 3rd
   * - select moves after a scan_en edge
     - 3rd or 4th
   * - select moves to scan_clk after test_mode rises with scan_en high
     - 4th or 5th
   * - launch and capture pulses after scan_en falls
     - 5th and 6th, or 6th and 7th

The later edge of each pair applies when the input changes too close to the first edge to be taken by it.

A scan enable moves only with its select, or with scan_en while the select is on scan_clk. The select moves only while the gate is closed and scan_clk is low, and scan_en only while scan_clk is low, so no scan flip-flop takes an edge while its enable changes. A domain's enable is 0 whenever its flip-flops can see a functional edge. When scan_en rises before test_mode, for example, the flip-flops keep capturing functional data on the edges that the gate passes before it closes, and they start to shift only on scan_clk.

Tester timing
~~~~~~~~~~~~~

The latest select move comes at the 5th edge after a test_mode edge. We add one cycle for the clock-to-output delay of the select flip-flop and the mux, which gives six cycles. The slower controller clock is clk_sys, and test_mode also moves the clk_axi mux.

.. list-table::
   :header-rows: 1

   * - Rule
     - Minimum
   * - scan_clk low from a scan_en edge on
     - 6 clk_sys cycles, 75 ns (2 scan_clk periods)
   * - scan_clk low from a test_mode edge on
     - 6 clk_axi cycles, 150 ns (4 scan_clk periods)
   * - scan_en low in capture
     - 8 clk_sys cycles, 100 ns (3 scan_clk periods)
   * - test_capture_ch and test_capture_sys
     - change only while scan_en is high, at most one high
   * - rst_ch_n and rst_sys_n
     - high throughout test mode
   * - clk_ch, clk_sys and clk_axi
     - running throughout test mode

scan_en may be high in functional mode, where it has no effect because every select is 0. test_mode and scan_en may therefore change in either order or together, and no sequence of them that these rules allow shifts a chain on a functional clock. To leave test mode, both capture selects are set low while scan_en is still high, since a falling scan_en with test_mode high starts a capture, and both resets are applied after test_mode has fallen, since the registers still hold scan data.

scan_clk is low when scan_en or test_mode changes, so the last shift pulse has ended by then. In a pattern that captures the clk_axi flip-flops, the scan_clk capture pulse comes after the 75 ns hold and ends before scan_en rises, and both capture selects are low. The functional clocks must run in test mode because the controllers move their selects on them.

Static timing
~~~~~~~~~~~~~

Case analysis on the output of each clock_select register picks the path of each mode. The register drives the S pin of the mux cell in ``clock_mux``, so that pin carries the same value.

.. list-table::
   :header-rows: 1

   * - Mode
     - u_occ_ch.clock_select
     - u_occ_sys.clock_select
     - u_test_mux_axi.clock_select
   * - func
     - 0
     - 0
     - 0
   * - shift
     - 1
     - 1
     - 1
   * - capture
     - 0
     - 0
     - 1

gate_enable needs no case value. The gate is timed as open, and its enable is checked against the raw clock at the gate.

The same case values set the scan enables. In shift scan_en has no case value, so each enable follows the port, and the paths from scan_en to the scan enables of the scan flip-flops are timed to scan_clk for setup and hold with the scan ports' 20 ns budget. Its paths to the synchronizers of u_occ_ch and u_occ_sys are bounded at that budget plus one period of the raw clock. In func all three enables are constant 0 through their selects, so the scan flip-flops do not depend on scan_en there. In capture scan_enable_ch and scan_enable_sys are constant 0 through their selects, and scan_enable_axi, whose select stays at 1, is 0 through the capture value of scan_en. The path from a clock_select register to its enable is constant in every mode and is not timed. The sequencing above makes its moves safe except when test mode ends with scan_en high. The enable then falls with the select at edge E and the gate passes the next functional edge at E+2, so an enable tree that settles later than two functional periods lets that edge reach flip-flops that still shift. We accept this because the resets make it harmless. The registers hold scan data when test mode ends, and the tester asserts both resets after test_mode has fallen (see Tester timing), which returns every domain to its reset state whatever such an edge loaded. A reset also clears the select at once, so a domain's enable is 0 from the assertion on and has at least the minimum length of the reset (see Resets) to settle before the domain's registers are released. The path therefore gets no maximum delay.

Verification
~~~~~~~~~~~~

The controllers' simulation (Icarus, with the kit's cell models) runs u_occ_ch, u_occ_sys and u_test_mux_axi together. Each session enters test mode, shifts, captures once for each domain and leaves test mode again, and both resets follow the fall of test_mode after a delay that grows with the phase step, so that they come before, between and after the select moves. The test_mode and scan_en edges of a session fall at one of 16 phase steps of one reference clock, and every phase is run against clk_ch, clk_sys and clk_axi, with test_mode and scan_en moving together or one after the other. That gives 96 sessions and 288 captures. The tester holds scan_clk low for the minimum times above.

It fails on any of these:

- a high or low phase at a controller output shorter than half of its functional period
- a select move while scan_clk is high, or while the gate passes an edge
- a gated edge while scan_clk is selected
- a capture that does not give exactly two functional pulses one period apart at the selected controller and none at the others, or one scan_clk pulse at u_test_mux_axi in a clk_axi capture
- any functional pulse in shift, or a shift pulse count that differs from scan_clk's
- a functional-mode pulse count that differs from the raw clock's, with scan_en toggling, and after resets released at 16 phases
- a scan enable that is high while its select is 0, or differs from scan_en while its select is 1
- a functional pulse at a controller output while its scan enable is high
- a functional pulse at a controller output less than the minimum reset length of its domain after its select fell with scan_en high, unless a reset of that domain follows

tests/controllers/run.sh runs it in about a second and ends with CONTROLLERS PASS or CONTROLLERS FAIL. With --negative it runs three patches that break a copy of the RTL, the clean RTL with a tester hold of four cycles in place of six, and the clean RTL leaving test mode without the resets (+exit_resets=0), and each of them must fail.

Resets
------

Each port reset is asserted asynchronously and released synchronously in every clock that it feeds, through a two-stage reset synchronizer (``reset_synchronizer``) per domain.

.. list-table::
   :header-rows: 1

   * - Instance
     - Port
     - Clock
     - Output
   * - u_reset_ch
     - rst_ch_n
     - clk_ch tree
     - rst_ch_sync_n
   * - u_reset_sys
     - rst_sys_n
     - clk_sys tree
     - rst_sys_sync_n
   * - u_reset_axi
     - rst_sys_n
     - clk_axi tree
     - rst_axi_sync_n

The output falls as soon as the port falls and rises at the second rising edge of its clock after the port rises. A domain therefore stays in reset one to two cycles longer than its port. The clk_sys side of rst_sys_n leaves reset up to two clk_sys cycles before the clk_axi side.

rst_ch_n clears the control state of the clk_ch domain, the trim and equalizer stages, the coefficient and level accumulators, the branch and path metrics, the survivors and the gate and frame bits of every stage. The index, y, z, md and err registers of the decision stage have no reset, and neither have the metric difference of the add-compare-select or the slicer, best-state and adaptation histories. Records of samples that were in the pipeline at the reset therefore reach the decision stage with gate and frame at 0 and with undefined y, err and md, and their FIFO words carry these values to the histogram if it is counting and to a capture that is running.

The controllers take the raw port resets (u_occ_ch rst_ch_n, u_occ_sys and u_test_mux_axi rst_sys_n) and return to the functional path with the gate open. The clocks thus run while their domains are in reset, which the synchronous release needs. Every controller register resets to the value that functional mode gives it anyway, so in functional mode neither edge of a reset changes a controller flip-flop.

Test mode
~~~~~~~~~

In test mode the synchronizer is bypassed and its output follows the port. Scan then drives every asynchronous clear from a port, as ATPG requires, and the synchronizer's own flip-flops can be scanned without clearing the domain in the middle of a shift. The tester holds both resets high in test mode, because a reset would also return the controllers to the functional path while scan_clk may be high.

Minimum length
~~~~~~~~~~~~~~

Asynchronous assertion and the synchronizers need no more than the flip-flops' reset pulse width. The length is set by the capture FIFO when one side is reset alone. After rst_ch_n falls, the read side sees the write side stop within three clk_sys edges and clears its pointer at the fourth. That pointer must be settled before the write side's pointer synchronizer first samples it, which is more than two clk_ch periods after rst_ch_n rises, since that synchronizer is held by rst_ch_sync_n. With about 1 ns for clock-to-output and setup, rst_ch_n must stay low for at least 4 x 12.5 - 2 x 12.195 + 1 = 26.6 ns. The same reasoning with the sides swapped gives 4 x 12.195 - 2 x 12.5 + 1 = 24.8 ns for rst_sys_n. The register bridge sets no bound. After rst_sys_n its clk_axi side first samples the channel side more than 50 ns after the port rises, when the channel side has long cleared its toggles, and after rst_ch_n the channel side realigns its toggles with the host side's more than 500 cycles before its ready flag rises (see Channel reset during an access).

We specify three periods of the slowest clock that takes each reset directly or through a flush synchronizer in the capture FIFO, which leaves at least 10 ns over the bound.

.. list-table::
   :header-rows: 1

   * - Reset
     - Bound
     - Minimum length
   * - rst_ch_n
     - 26.6 ns
     - 37.5 ns (three clk_sys periods)
   * - rst_sys_n
     - 24.8 ns
     - 75 ns (three clk_axi periods)

Channel reset during an access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clk_axi side learns of a channel reset only from the fall of READY, which is the channel side's ready flag (u_register_bridge.channel_ready) after the two-stage u_ready_sync. This is the host side's only flush for rst_ch_n. It ends a waiting channel access with SLVERR and clears no host register or toggle. Until READY falls, the slave ends a channel access only on the channel side's acknowledge.

The answer to an access is the error flag and read data of u_channel_registers. Both are loaded at the clk_ch edge at which done rises, one cycle before the bridge turns the acknowledge toggle, and both hold until the channel side answers its next request. Neither has a reset, so rst_ch_n cannot change an answer while the slave takes it. A reset at the edge that loads an answer can corrupt it, but the acknowledge toggle then never turns for that answer. The reset clears the acknowledge toggle at the same time as the ready flag, and the toggle's three synchronizer stages bring that change to clk_axi no earlier than READY's fall, where it ends the access with SLVERR. An answer that reaches the slave before READY falls is therefore the one that the channel side gave before the reset.

From the fall of rst_ch_n until the init sweep has ended, the channel side starts no access. With cycle 0 the clk_ch cycle that begins when the synchronized reset releases (the second clk_ch edge after rst_ch_n rises), the bridge's channel side runs as follows:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Bridge channel side
   * - while rst_ch_n is low
     - ready flag, request record (request_seen) and acknowledge toggle at 0, request synchronizer held
   * - 0 and 1
     - request record and acknowledge toggle stay at 0 until host_alive rises
   * - 2 to 519
     - request record and acknowledge toggle copy the synchronized request toggle in every cycle, so a request that arrives is dropped without an access
   * - end of 519
     - init_done rises, and requests are served from cycle 520
   * - end of 520
     - the ready flag rises

The host turns its last request toggle at F at the latest, where F is the edge at which READY falls, less than 75 ns after rst_ch_n falls. With rst_ch_n at its minimum length the request synchronizer delivers that toggle by cycle 6, even with a metastable first stage, so the acknowledge toggle takes its final value by the end of cycle 6. That is more than 500 cycles (6 us) before the ready flag rises, and READY rises at clk_axi two or three edges after the flag. The host side's synchronized acknowledge then already matches its request toggle, so the first access after READY rises ends only on its own answer. A longer reset only moves the last toggle earlier against cycle 0.

A reset while READY is 0 restarts the init sweep and changes nothing at clk_axi. A reset in cycle 521, which begins at the edge where the ready flag rises, can raise READY for a single clk_axi cycle. An access that sees it in its first cycle turns its toggle at the edge where READY falls again, and that toggle is dropped as above.

Every clk_axi edge at which a channel access can end thus has one outcome, which the interface notes (Resets, Channel access and rst_ch_n) list. Whatever a write in flight did on the channel side, the reset returns the channel registers to their reset values and the init sweep clears the tables.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

The four-state simulation (Icarus) starts the whole block with every register and SRAM word unknown, the kit's cell and SRAM models, the clocks running and the test inputs low. Both resets fall together and stay low for their minimum lengths, and the run goes on for 12 us, past the init sweep. From 0.5 ns after the resets fall it samples, in the middle of each cycle of the signal's clock:

- every output port
- the three clock trees, the synchronized resets, the controllers' registers and the three scan enables
- the system memory test enable (system_memory_test), which stops the histogram and capture
- the channel control and status nets of the top level (enables, steps, trim, coefficient and table requests and answers, init_done, active_table, sweep_busy, copy_busy, swap_pending, the channel memory test enable channel_memory_test, the frame counters, and the gate and frame bits of the trim, equalizer and decision stages)
- each SRAM port's enable, and the address and write control of every read-write port while it is enabled

It fails on any unknown value, or when init_done is not set at the end. tests/reset_x/run.sh takes the RTL in the order of the design description and ends with RESET_X PASS or RESET_X FAIL, and +rst_ch_ns and +rst_sys_ns set other reset lengths. With --negative it runs two copies of the RTL, one whose dec_gate port register has lost its reset and one whose system memory test enable has lost its reset, and each must fail on that signal.

Targets
-------

The sign-off limits hold setup and hold in every mode, the port budgets and the IR drop. Skew and insertion delay are measured by the project's own clock tree report on the final layout, at every corner and in every mode, and the IR drop by sign-off with the feed points below:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Clock skew within a domain
     - 0.6 ns
   * - Insertion delay, clock pin to flip-flop, through the controller
     - 3.5 ns
   * - Static IR drop per rail, with the supply fed at both ends of each met5 strap
     - 3% of the supply

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ad0e430, the last change to rtl/. The outline below is fixed with it. A later RTL change needs a reason from a sign-off report, a review finding or a failing test, and it is listed in the run records with that reason.

The changes below are made against the freeze. None of them moves the outline or changes a cycle count that was specified before.

.. list-table:: Changes against the freeze
   :header-rows: 1
   :widths: 30 50 20

   * - Change
     - Reason
     - Specified in
   * - The SRAM wrappers register the RW port's read data beside the macro pins.
     - Sign-off setup report: -0.367 ns at the slow corner in func and capture on 39 endpoints, where the half-cycle read of u_corr_table_1 dout0 reaches u_table_adapt over about 1.3 mm of buffered wire (First full pass: the chosen netlist to GDS, Sign-off).
     - Memories; Floorplan (Regions, SRAM pins)
   * - Each clock controller gives its domain a scan enable of its own, scan_en AND its clock_select.
     - Failing gate-level test: the testmode run on the scan-stitched netlist raises scan_en before test_mode, and the clk_ch edges in between shift the chains (First full pass: the chosen netlist to GDS, Sign-off; Design review, Known weaknesses).
     - Clock control; Scan
   * - Host test access to both ports of every macro.
     - Design review finding: most SRAM ports had no test access.
     - Memory test; Table adaptation; Memories
   * - A copy of the active table into the shadow table after every host swap and at the end of channel memory test.
     - Design review finding: a host load reached one table only, and the next adaptive swap made the stale table active again.
     - Table adaptation (Boundaries, Copy, Host access to the tables)

Changes against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block was released as release 1.1. Its RTL and scripts stay as they are, and the change below is made as an ECO on its routed database. The error flag of u_channel_registers loses its asynchronous set and is loaded and held with the read data. No cycle count changes, and an access that does not meet a channel reset ends as in release 1.1.

The reason is a weakness listed in the design review (Known weaknesses). In release 1.1 the slave sampled that flag directly, and rst_ch_n set it asynchronously, so a response registered just after the fall could be either answer and its register could go metastable.

The outcomes of a channel access whose first cycle finds READY at 1 and which meets rst_ch_n are as follows, with e0 the last clk_axi edge before rst_ch_n falls, e1, e2 and e3 the three edges after it, and F (e2 or e3) the edge at which READY falls:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - BVALID or RVALID rises at
     - Release 1.1
     - With the ECO
   * - e0 or earlier
     - the channel side's answer
     - the channel side's answer
   * - e1
     - the channel side's answer, or SLVERR with read data 0 when the reset sets the flag before e1, and the response register can go metastable
     - the channel side's answer
   * - e2 up to F
     - SLVERR, read data 0
     - the channel side's answer
   * - F+1
     - SLVERR, read data 0
     - SLVERR, read data 0

Accesses whose first cycle finds READY at 0 end with SLVERR in both. Whether F is e2 or e3 is still set by the first stage of u_ready_sync, so a response that would rise at e3 is the answer or SLVERR at random unless rst_ch_n falls early enough in its clk_axi cycle (interface notes, Resets). The ECO removes the metastable response register and the SLVERR for answers given before the reset, not that choice.

Memories
--------

Every memory is a sky130 OpenRAM macro with one read-write port (RW, port 0) and one read port (R, port 1), behind the wrappers ``sram_512x32`` and ``sram_256x32``. Both ports of a macro run on its domain's clock. The wrappers take active-high enables and drive all four write-mask bits. They register the RW port's read data and pass the R port's read data straight through.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - R port
     - RW port
     - Clock
   * - u_corr_table_0, u_corr_table_1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - loop read of the active table, memory test read
     - sweep read and write of the shadow, copy read of the active table and write of the shadow, host access to the shadow, init, memory test
     - clk_ch
   * - u_error_acc_0, u_error_acc_1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - accumulate read, sweep read, memory test read
     - accumulate write, sweep clear, init, memory test
     - clk_ch
   * - u_capture_0, u_capture_1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - host read, memory test read
     - capture write (even and odd samples), memory test
     - clk_sys
   * - u_histogram
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - increment read, host read, memory test read
     - increment write, memory test
     - clk_sys

A macro registers its address and controls at the rising edge that ends the request cycle, and its read data is valid from about 3 ns after the following falling edge until shortly after the next rising edge. Every read is therefore registered at the rising edge that ends the cycle after the request:

- R port: the user registers the read data at that edge.
- RW port: the wrapper registers it at that edge, in a register placed beside the macro's dout0 pins. The register loads only at the edge that ends the cycle after a read request (enable high, write low) and holds its value at every other edge. It needs no reset.

The user takes rw_rdata as a register output that is valid from that edge until the next read replaces it. Where the user chooses between two macros (for example between the two tables in u_table_adapt), the choice follows the wrapper's register instead of preceding a register of the user's own, so every cycle count is the same as with the read registered by the user.

We register the RW data in the wrapper because the RW ports of the tables and accumulators face the north and south bands, while the logic that reads them sits in the central channel. Registered there, a read had only the part of the cycle after the falling edge for about 1.3 mm of buffered wire, which failed setup at the slow corner. From the wrapper's register the wire has a full cycle. The loop's reads on the R port face the channel, so the R port stays unregistered.

A write lands at the falling edge after the edge that registers it. A read of the same row requested in the same cycle is registered at that edge too and reads the row at the same falling edge, so its data is undefined. A read requested in any later cycle returns the new word. The accumulator and histogram read-modify-write paths therefore forward every result whose write is requested in the same cycle as the read or later.

The kit has only a typical Liberty view of these macros. Static timing derates them by 10%, and every figure that depends on them is an estimate. Their address and mask pins carry a 0.04 ns slew limit that no cell of the library meets, so the flow uses a copy of the view without it, the constraints set a maximum transition instead, and the pins are listed as exceptions in the sign-off configuration.

Floorplan
---------

The block is one flat level of about 3.2 mm by 1.6 mm. Samples enter on the west edge, decisions leave on the east edge, the AXI4-Lite port and the system clocks are on the south edge and the test port is on the north edge. The seven SRAM macros stand in two rows around a central channel, where the detector loop meets the tables it reads.

Outline
~~~~~~~

The outline follows from the synthesized area at 45% starting utilization, with the macros counted, and a die twice as wide as tall. The figures below are those of the frozen RTL (see RTL freeze), and the floorplan script uses the frozen die from then on. It still prints the outline that the current netlist would give. After the changes listed under RTL freeze the synthesized cells take 320,922 um2, and the frozen core is at 45.2%. Areas are those of the LEF views, for the chosen netlist at 11 taps.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cells, before scan
     - 306,448 um2
   * - Macros (six 683.10 x 416.54 um, one 479.78 x 397.50 um)
     - 1,897,943 um2
   * - Core at 45%
     - 4,898,647 um2
   * - Core inset on every side, for the pins
     - 10 um
   * - Die
     - 3,162.56 x 1,581.28 um
   * - Core, rounded to 0.46 um sites and 2.72 um rows
     - 3,142.26 x 1,561.28 um, 44.9%

The die height h solves (2h - 20)(h - 20) = 4,898,647 um2. We round the core height to whole rows and take the width as twice the die height. The plan's estimate of 0.5 mm2 of cells gave about 3.3 x 1.65 mm; the synthesized logic is smaller.

Scan flops and tap cells come on top of this and bring the floorplan to 47%; placement and repair reach 49% (runs/flow_final_unfenced.rst). Repair, the clock tree and hold buffers add several points more (see the run records).

Macro slots
~~~~~~~~~~~

Columns are counted from the west. Each macro's top edge lies 0.8 um above a multiple of 6.9 um, where the pins of these macros route cleanly. No macro is flush with a core edge: the bands and the west zone are over 200 um wide, and the histogram keeps a 40 um margin on the east, so every row beside a macro is long enough for a tap.

.. list-table::
   :header-rows: 1

   * - Instance
     - Slot
     - Orientation
     - Lower left (um)
     - Face toward the channel
   * - u_corr_table_0
     - column 1, lower
     - R0
     - 373.18, 212.16
     - top: R port (dout1, addr1[1:0], clk1)
   * - u_corr_table_1
     - column 1, upper
     - MX
     - 373.18, 957.36
     - R port
   * - u_error_acc_0
     - column 2, lower
     - R0
     - 1,146.28, 212.16
     - R port (accumulate and sweep read)
   * - u_error_acc_1
     - column 2, upper
     - MX
     - 1,146.28, 957.36
     - R port
   * - u_capture_0
     - column 3, lower
     - MX
     - 1,889.38, 212.16
     - bottom: RW port (din0, wmask0, addr0[1:0])
   * - u_capture_1
     - column 3, upper
     - R0
     - 1,889.38, 957.36
     - RW port
   * - u_histogram
     - column 4, lower
     - MX
     - 2,632.48, 231.20
     - RW port

MX mirrors a macro about its horizontal axis, so its top and bottom faces swap and its left and right faces stay.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (core, um)
     - Contents
   * - West zone
     - x 10 to 373
     - input_trim, volterra_eq, eq_adapt
   * - Column 1 to 2 gap
     - 90 wide
     - address and select drivers of both tables and both accumulators
   * - Column 2 to 3 and 3 to 4 gaps
     - 60 wide
     - band-to-channel wiring only
   * - East margin
     - 40 wide
     - the histogram's right-face pins and the decision bus
   * - South band
     - y 10 to 212
     - RW-port logic of the lower macros, with the read data registers of u_corr_table_0 and u_error_acc_0; AXI slave and register file under columns 3 and 4
   * - Central channel
     - y 629 to 957
     - pattern_correct, branch_metric, acs and survivor at the column 1 to 2 gap; table_adapt at column 2; capture_fifo at the east end of column 2, with its clk_sys read side at column 3
   * - North band
     - y 1,374 to 1,571
     - RW-port logic of the upper macros, with the read data registers of u_corr_table_1 and u_error_acc_1; the scan port

The gap between columns 1 and 2 takes the far pins of both tables' R ports (addr1[6:2], csb1) and of both accumulators' RW ports (addr0[8:2], csb0, web0, clk0): 32 nets that run up to 350 um along the gap to the channel. The other gaps are 60 um. Rows stop 10 um short of every macro, which keeps cells off the pin faces, and soft placement blockages cover the three gaps over the macro rows, so the global placer leaves them to wiring and to the drivers that repair puts beside the far pins.

The global placer honours a region only as an exclusive fence with a group of its instances. The west zone is such a fence for input_trim, volterra_eq and eq_adapt during global placement, and it is removed before repair and legalization, so that repair buffers can stay beside their loads. Without it the placer spread the equalizer into the channel east of column 1 and clk_ch missed setup by 5.9 ns after global route (see the run records). A second fence for the clk_sys and clk_axi logic east of column 3 packed the metric histogram around its macro and overflowed global routing there, so the rest of the block is placed freely. The clk_ch registers outside the west zone, mainly detector_loop and table_adapt, are drawn by their nets to the tables and accumulators in columns 1 and 2.

SRAM pins
~~~~~~~~~

The pin map below is read from the kit's LEF views, in R0. Signal pins are on met3 (left and right faces) and met4 (top and bottom faces). Both macros are obstructed on met1 to met4 and carry vccd1 and vssd1 as rings with met3 bars along the top and bottom and met4 bars along the sides, a few microns inside the edge.

.. list-table:: sky130_sram_2kbyte_1rw1r_32x512_8, 683.10 x 416.54 um
   :header-rows: 1

   * - Face
     - Pins (offset along the face, um)
   * - Bottom, met4
     - addr0[1:0] (80 to 86), wmask0[3:0] (91 to 109), din0[31:0] and dout0[31:0] interleaved (116 to 530), addr1[8:7] (616 to 617)
   * - Left, met3
     - csb0 (40), clk0 (42), web0 (50), addr0[8:2] (141 to 184)
   * - Top, met4
     - dout1[31:0] (144 to 531), addr1[1:0] (592 to 599), clk1 (654)
   * - Right, met3
     - addr1[6:2] (68 to 97), csb1 (396)

.. list-table:: sky130_sram_1kbyte_1rw1r_32x256_8, 479.78 x 397.50 um
   :header-rows: 1

   * - Face
     - Pins (offset along the face, um)
   * - Bottom, met4
     - clk0 (29), addr0[0] (78), wmask0[3:0] (84 to 101), din0[31:0] and dout0[31:0] interleaved (107 to 334), addr1[7:4] (414 to 416)
   * - Left, met3
     - csb0 (28), web0 (36), addr0[7:1] (129 to 171)
   * - Top, met4
     - dout1[31:0] (141 to 335), addr1[0] (397), clk1 (450)
   * - Right, met3
     - addr1[3:1] (68 to 83), csb1 (382)

The 256x32 macro is split like the 512x32 one, except that its clk0 is on the bottom face and only one read address bit is on the top face.

The address and mask pins of both macros carry a 0.04 ns slew limit in the kit's Liberty, which no cell of the library meets. The flow reads a copy of the view without that limit, the constraints hold every pin to a 0.5 ns maximum transition, and these pins are listed as exceptions in the sign-off configuration. Each dout1 pin can drive 27.6 fF at most, so each gets a buffer of its own beside the pin. Each dout0 pin drives only the wrapper's read data register, which is placed beside it: in the band for the tables and accumulators, and in the channel for the capture macros and the histogram, whose RW ports face it.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position
   * - West
     - clk_ch, adc_sample[7:0], adc_gate, adc_frame, rst_ch_n
     - clk_ch at the middle of the channel, the rest within 80 um of it
   * - East
     - dec_bit, dec_gate, dec_frame
     - within 80 um of the middle of the channel
   * - South
     - clk_sys, clk_axi, rst_sys_n, s_axi_*, irq
     - clk_sys under u_occ_sys, clk_axi 20 um east of it, the rest under columns 3 and 4
   * - North
     - scan_clk, test_mode, test_capture_ch, test_capture_sys, scan_en, scan_in[7:0], scan_out[7:0]
     - scan_clk midway between the two controllers; each chain's pins above the middle of its own strip

Port pins are on met3 on the west and east edges and on met2 on the north and south edges.

Clock roots
~~~~~~~~~~~

Each clock pin drives a clkbuf_16 placed beside it, so that the pin's driver sees one input and not the wire to the controller. Each controller's clock gate and mux are placed and fixed before placement, where the longest branch of its tree is shortest:

- u_occ_ch in the channel at the middle of column 1. The clk_ch registers reach from the corners of the west zone to the channel's east end under column 3, and both lie about 1.45 mm from there.
- u_occ_sys in the channel at the column 3 to 4 gap, above the clk_sys pin.
- u_test_mux_axi in the south band at the same x (y 114), above the clk_axi pin.

The trees are built by the flow from the placed registers rather than by the tree builder, whose binary tree took seven levels of clkbuf_16 for the clk_ch registers, at 0.4 to 0.55 ns a level at the slow corner. The registers are split by recursive bisection into groups of at most 24, and further at the middle of a group's longer side while its width plus height exceeds 150 um, each with a leaf buffer at its centre, and each SRAM clock pin gets a buffer of its own beside the macro. Leaf buffers are grouped by eight under a second level, and eight top buffers beside the mux drive one trunk each to those groups. clk_ch thus has three levels below its mux. Second-level branches that arrive more than 0.3 ns early get a delay buffer (0.2 ns for clk_axi). A top buffer of clk_sys or clk_axi that drives a single load farther than 900 um gets a clkbuf_16 repeater halfway, off the macros; clk_ch's trunks to loads beyond 1.2 mm take a wide rule instead, since its latency is close to the limit. The trees are not padded after their muxes: clk_sys and clk_axi, which are timed synchronously, meet through delay buffers on the functional input of the earlier one, ahead of its mux, where scan_clk does not pass them. The mux cells are sized up to mux2_8 by the flow.

scan_clk's pin drives a clkbuf_16 beside it, which drives u_occ_ch's scan input, and two more clkbuf_16 beside the pin, on the port's net, drive the trunks to u_occ_sys (1.7 mm) and u_test_mux_axi (2.4 mm, with one repeater halfway) in one stage each. In shift scan_clk runs all three trees, which are not of one latency, so the scan inputs of the muxes are delayed on placement estimates in the tree stage, and after routing the touch-up stage puts a delay cell ahead of u_occ_sys's or u_test_mux_axi's pin buffer when the registers of its tree do not lie within the range of clk_ch's on the extraction at ss. No functional clock passes those delays.

Power
-----

The block has one supply pair, VDD and VSS, and the macros' vccd1 and vssd1 join them. The grid has three layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Extent
   * - met1
     - 0.48 um
     - every row
     - rails under the cell rows
   * - met4
     - 1.6 um
     - 27.14 um, vertical
     - the cell areas, stopping 2 um short of the macros
   * - met5
     - 1.6 um
     - 27.2 um, horizontal
     - the whole block from the west to the east edge, over the macros too

The met5 straps are the block's supply pins. Over each macro they cross the met4 bars of its ring at its east and west edges, where met4 to met5 vias join them. Signal routing uses met1 to met4 only, so met5 carries nothing but power.

IR drop is analysed with the supply fed only at the two ends of each met5 strap, where the chip grid meets the block, and with 5 mW for each macro at its clock. As a first estimate, about 80 mW at 1.8 V spread over the 58 straps of each net, each 1.6 um wide and 3.2 mm long (about 57 ohm at 0.0285 ohm per square), drops 5 mV in the middle of a strap, 0.3% of the supply. The met4 straps and rails below add to that. The figure is to be replaced by the sign-off analysis.

Routing and repair
------------------

The global routing stage routes the placed trees and logic. The routing stage repairs slew, capacitance and hold on the global routes, in shift as well as in func, splits and widens the long clock trunks and routes the block in detail in two sessions: the clock trunks (the clock nets with the wide rule) first, alone, with their long met1 and met2 guides moved up to met3 and met4, and then every other net with the trunks held FIXED. A report of the trunks' resistance, layers and edges at ss is written between the two. The ECO round then reads the extraction of that route and repairs what it still misses: setup by sizing, slew and capacitance, the edges of SRAM inputs over 0.4 ns, and hold in func and in shift, with a delay cell ahead of the first flop of every chain. After the edits and their diodes, every net but the clock trunks loses its wires and the block is routed a second time from the global routes, with the trunks held FIXED, because incremental routing of the edits stopped on pins of cells that the round had not touched. The ECO round is therefore a repair step followed by a second full routing pass.

The touch-up stage follows. It extracts the ECO round's layout with the kit's rules at ss, balances scan_clk's trees in shift (Clock roots), sizes up within its family the driver of every net with an edge over 0.46 ns, legalizes the changed cells alone and routes only their nets and the nets over them, with every other net FIXED, in sessions of its own, as the channel reset ECO does. A net whose driver has no larger size is routed again.

Scan
----

Every flop of the three clock trees is a scan flop, swapped to its scan twin after the floorplan (5,788 flops in the chosen netlist). The controllers' own 20 flops run on the raw clocks and are not scanned. Scan data and scan enables are connected after global placement, when the chains are stitched by location. Every scan flop takes the scan enable of its own domain (see Clock control): scan_enable_ch in chains 0 to 5, scan_enable_sys in chain 6 and scan_enable_axi in chain 7.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Area
     - Flops
   * - 0 to 5
     - clk_ch
     - six strips of equal flop count from the west edge to column 3
     - see the run records
   * - 6
     - clk_sys
     - columns 3 and 4 and the east end of the channel
     -
   * - 7
     - clk_axi
     - the south band under columns 3 and 4
     -

Each chain runs from its scan_in pin down the western half of its area, row by row in alternating directions, and back up the eastern half to its scan_out pin, so both pins are on the north edge above it. No chain crosses a clock domain, so no lock-up latch is needed. When a chain would end on a synchronizer's first stage, that flop changes places with the one before it, because its output would otherwise reach a port as well as the second stage.

The flow writes the chains as a definition file beside the placed database, in JSON: the scan enable port that the tester drives (scan_en, active high), the shift clock (scan_clk), and for each chain its scan_in and scan_out ports, its domain and its flops in shift order from scan_in.
