eq_detector interface
=====================

These notes give what is seen at the ports and in the registers, fully enough to verify the block from them. The function behind them is in the specification (doc/specification.rst).

Ports
-----

Every input is budgeted as driven by sky130_fd_sc_hd__buf_2, and every output as loaded with 20 fF. Budgets count from the mean clock arrival at the port registers.

.. list-table:: West edge, clk_ch
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
     - Budget
   * - clk_ch
     - in
     - 1
     - channel clock, 82 MHz, from the timing-recovery PLL
     -
   * - rst_ch_n
     - in
     - 1
     - channel reset, active low, asynchronous assertion
     - asynchronous
   * - adc_sample
     - in
     - 8
     - ADC sample, two's complement, one per cycle
     - input 0.4 ns min, 4.4 ns max
   * - adc_gate
     - in
     - 1
     - sample is valid data (adaptation uses only gated samples)
     - as adc_sample
   * - adc_frame
     - in
     - 1
     - frame marker, high with the first sample of a frame
     - as adc_sample

.. list-table:: East edge, clk_ch
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
     - Budget
   * - dec_bit
     - out
     - 1
     - detected NRZ bit
     - output 5.0 ns
   * - dec_gate
     - out
     - 1
     - adc_gate of the sample carrying the bit's main cursor
     - output 5.0 ns
   * - dec_frame
     - out
     - 1
     - adc_frame of that sample
     - output 5.0 ns

.. list-table:: South edge, clk_axi unless stated
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
     - Budget
   * - clk_sys
     - in
     - 1
     - system clock, 80 MHz, asynchronous to clk_ch
     -
   * - clk_axi
     - in
     - 1
     - AXI clock, clk_sys divided by two outside the block, rising edges aligned with clk_sys
     -
   * - rst_sys_n
     - in
     - 1
     - system reset, active low, asynchronous assertion, for clk_sys and clk_axi
     - asynchronous
   * - s_axi_aw*, w*, b*, ar*, r*
     - both
     -
     - AXI4-Lite slave: 16-bit addresses, 32-bit data, AWPROT and ARPROT (ignored)
     - input and output 12.5 ns
   * - irq
     - out
     - 1
     - level interrupt, IRQ_STATUS and IRQ_ENABLE
     - output 12.5 ns

.. list-table:: North edge, test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
     - Budget
   * - scan_clk
     - in
     - 1
     - scan clock, 25 MHz
     -
   * - test_mode
     - in
     - 1
     - test mode, static within a test session
     - static
   * - scan_en
     - in
     - 1
     - shift enable
     - static in each mode
   * - test_capture_ch, test_capture_sys
     - in
     - 1 each
     - picks the controller that pulses in the next capture
     - static during a pattern
   * - scan_in
     - in
     - 8
     - chain inputs, one per chain
     - input 20 ns, shift mode
   * - scan_out
     - out
     - 8
     - chain outputs
     - output 20 ns, shift mode

AXI4-Lite
---------

The slave takes one write and one read at a time. A write needs both AWVALID and WVALID, in either order, and answers on B. WSTRB, AWPROT, ARPROT and address bits 1:0 are ignored, so every access is a full word. Responses are OKAY (00) or SLVERR (10). A read of an unmapped address returns 0 with SLVERR, and a write there is dropped with SLVERR. A write to a read-only register or field is ignored and ends with OKAY.

A write whose address and data have both been accepted is carried out before a read waiting at the same time, so a read accepted in the same cycle as the last of them returns the written value. A read accepted before the write data is carried out first.

While rst_sys_n is low, or its synchronized release has not yet reached clk_axi, AWREADY, WREADY and ARREADY are low, and BVALID and RVALID are low. No transfer is accepted while the logic behind the port is in reset. The ready outputs are low in the first clk_axi cycle after the release reaches clk_axi and high from the second, and an access presented from the first cycle is accepted then.

Register map
------------

Addresses are byte addresses. Every register is 32 bits wide, and bits not listed read 0.

.. list-table:: Address regions
   :header-rows: 1

   * - Region
     - Domain
     - Contents
   * - 0x0000 to 0x00FF
     - clk_axi and clk_sys
     - system registers
   * - 0x0100 to 0x01FF
     - clk_ch, through the bridge
     - channel registers
   * - 0x0200 to 0x02FF
     - clk_ch, through the bridge
     - equalizer coefficients and branch levels
   * - 0x0800 to 0x0FFF
     - clk_ch, through the bridge
     - shadow correction table, row r at 0x0800 + 4r
   * - 0x1000 to 0x1FFF
     - clk_sys
     - capture buffer, sample s at 0x1000 + 4s
   * - 0x2000 to 0x23FF
     - clk_sys
     - histogram, bin b at 0x2000 + 4b

System registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x45440001
     - block identifier
   * - 0x004
     - IRQ_STATUS
     - 0 CAPTURE, 1 HISTOGRAM
     - W1C
     - 0
     - set by a finished capture and a frozen histogram
   * - 0x008
     - IRQ_ENABLE
     - 0 CAPTURE, 1 HISTOGRAM
     - RW
     - 0
     - irq = OR of IRQ_STATUS AND IRQ_ENABLE, registered
   * - 0x00C
     - CAPTURE_CONTROL
     - 0 START, 1 BUSY, 2 DONE
     - START W1 (reads 0), BUSY and DONE RO
     - 0
     - START arms a capture and clears DONE; BUSY is high from START until DONE
   * - 0x010
     - HISTOGRAM_CONTROL
     - 0 FREEZE_ARM, 1 FROZEN, 2 RELEASE
     - FREEZE_ARM W1S, FROZEN RO, RELEASE W1 (reads 0)
     - 0
     - FREEZE_ARM stays 1 until the histogram freezes
   * - 0x014
     - CHANNEL_STATUS
     - 0 READY
     - RO
     - 0
     - channel domain out of reset and its init sweep ended, as seen on clk_axi

Channel registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x100
     - CONTROL
     - 0 EQ_ADAPT, 1 LEVEL_ADAPT, 2 TABLE_ADAPT, 3 CORRECTION, 8 SWAP_REQUEST
     - RW; SWAP_REQUEST W1S, reads 1 while pending
     - 0
     - adaptation and correction enables
   * - 0x104
     - STATUS
     - 0 INIT_DONE, 1 ACTIVE_TABLE, 2 SWEEP_BUSY
     - RO
     - 0
     -
   * - 0x108
     - TRIM
     - 7:0 OFFSET (signed), 15:8 GAIN (64 = 1.0)
     - RW
     - 0x00004000
     -
   * - 0x10C
     - STEP
     - 2:0 EQ_STEP, 6:4 LEVEL_STEP, 10:8 TABLE_STEP
     - RW
     - 0x00000200
     - adaptation step sizes
   * - 0x110
     - FRAME_COUNT
     - 31:0
     - RO
     - 0
     - boundaries seen at the decision stage
   * - 0x114
     - SKIPPED_FRAMES
     - 15:0
     - RO
     - 0
     - boundaries that met a running sweep or init sweep

.. list-table:: Coefficients and levels
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x200 + 4i, i < LINEAR_TAPS
     - LINEAR[i]
     - RW
     - w_i, signed 10 bits, sign-extended on read; a write while EQ_ADAPT is 1 ends with SLVERR
   * - 0x280 + 4j, j < 6
     - QUAD[j]
     - RW
     - q_j, signed 8 bits; as LINEAR
   * - 0x2C0 + 4b, b < 16
     - LEVEL[b]
     - RW
     - L_b, signed 10 bits; a write while LEVEL_ADAPT is 1 ends with SLVERR

Coefficient and level writes use the low 10 bits of the data (8 for QUAD), and higher bits are ignored. Addresses in the channel regions that name no register (LINEAR beyond LINEAR_TAPS among them) end with SLVERR.

START written while BUSY is 1 abandons the capture in progress and arms a new one. RELEASE acts only while FROZEN is 1. FROZEN then falls, the histogram holds its contents, and counting restarts at the next frame-start word. FREEZE_ARM written while frozen, or before counting has restarted, freezes at the first frame-start word after counting has restarted, so a frozen histogram always holds one complete frame. FREEZE_ARM and RELEASE written together both act. An interrupt event in the same cycle as a W1C clear leaves the bit set.

Shadow table. A read returns the shadow row, and a write replaces it. Either ends with SLVERR while a sweep or the init sweep runs, and a write also while TABLE_ADAPT is 1.

Capture buffer. Sample s (0 to 1023) is row s/2 of u_capture_0 when s is even and of u_capture_1 when it is odd. Reads while CAPTURE_CONTROL.BUSY is 1 end with SLVERR, and writes always do.

Histogram. Bin b returns its count in the current histogram (0 if not yet counted in this frame), in bits 15:0, with bits 31:16 read as 0 because a frame holds at most 966 words. Writes end with SLVERR.

Accesses that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host table access and a sweep or the init sweep
     - the host access ends with SLVERR and changes nothing
   * - Host table write and the loop's read of the same row
     - cannot meet: the host writes only the shadow, and only with TABLE_ADAPT at 0
   * - Host swap request and a boundary
     - applied at the first boundary with TABLE_ADAPT at 0 at which no sweep or init sweep runs; it stays pending until then
   * - Host coefficient or level write and adaptation of it
     - the write ends with SLVERR while that adaptation is enabled
   * - Host capture read and capture writes
     - reads end with SLVERR while a capture runs
   * - Host histogram read and increments
     - while counting, the read returns a count that the bin held at some point during the read, and its order against increments in flight is free. When frozen, the read returns exactly the frozen count
   * - Write and read channels in the same cycle
     - the write is carried out first
   * - Any channel-region access while rst_ch_n is low, or before the init sweep ends
     - SLVERR, with read data 0, and nothing is written
   * - Any access while rst_sys_n is low
     - not accepted: the ready signals are low

Resets
------

There are two resets, each asserted asynchronously and released synchronously in every clock it feeds.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - rst_ch_n
     - the clk_ch domain, the FIFO write side and the bridge's channel side; the channel registers return to their reset values and the init sweep runs again after release
     - 37.5 ns (three clk_sys periods, the slowest clock that receives it through the flush synchronizer)
   * - rst_sys_n
     - the clk_sys and clk_axi domains, the FIFO read side and the bridge's host side; a request in flight in the bridge is dropped on the channel side
     - 75 ns (three clk_axi periods)

Each reset reaches the other side of the capture FIFO and of the register bridge through a plain two-stage synchronizer and flushes that side synchronously. The pointer and toggle synchronizers have three stages, so the flush arrives before any stale pointer or toggle. Data held in a crossing is not reset.

An access to a channel region in the first cycle after rst_ch_n rises ends with SLVERR until CHANNEL_STATUS.READY is 1. The bridge sees a channel reset through READY, which stays low until the init sweep ends, so the bridge sets no bound on the reset length. A channel access in flight when rst_sys_n falls is not answered, and if the channel side had already started it, it completes there.

Capture and histogram reads, START, FREEZE_ARM and RELEASE cross from clk_axi to clk_sys as toggles on timed paths. clk_sys copies each toggle at every edge, so it sees a change for exactly one cycle, whichever edge samples it first. A read is answered two clk_sys edges later by a data register and an acknowledge toggle that change together.
