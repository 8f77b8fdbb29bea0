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
     - shift enable; acts only on a domain whose controller has selected scan_clk, and has no effect in functional mode
     - input 20 ns, shift mode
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

The slave takes one write and one read at a time. A write needs both AWVALID and WVALID, in either order, and answers on B. WSTRB, AWPROT, ARPROT and address bits 1:0 are ignored, so every access is a full word. Responses are OKAY (00) or SLVERR (10), and every read that ends with SLVERR returns 0. A read of an unmapped address ends with SLVERR, and a write there is dropped with SLVERR. A write to a read-only register or field is ignored and ends with OKAY.

A write whose address and data have both been accepted is carried out before a read waiting at the same time, so a read accepted in the same cycle as the last of them returns the written value. A read accepted before the write data is carried out first.

BRESP, RRESP and RDATA are registers of the slave. They are loaded at the clk_axi edge at which BVALID or RVALID rises and hold until the handshake on B or R. An access is finished at that edge. The slave can then start a read while BVALID waits for BREADY, or a write while RVALID waits for RREADY, but AWREADY and WREADY stay low from their handshakes until the B handshake, and ARREADY from its handshake until the R handshake, so the next write is taken only after BVALID has fallen and the next read only after RVALID has fallen.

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
   * - 0x018
     - MEMORY_TEST
     - 0 ENABLE
     - RW
     - 0
     - system memory test: capture and histogram counting stop, and the system macros serve the host alone
   * - 0x01C
     - MEMORY_ADDRESS
     - 8:0 ROW, 17:16 MACRO
     - RW
     - 0
     - macro and row of the next test access: MACRO 0 u_capture_0, 1 u_capture_1, 2 u_histogram (ROW bit 8 ignored), 3 none
   * - 0x020
     - MEMORY_RW_DATA
     - 31:0
     - RW
     -
     - a write stores the word in the addressed row through the RW port; a read returns the row through the RW port
   * - 0x024
     - MEMORY_R_DATA
     - 31:0
     - RO
     -
     - a read returns the addressed row through the R port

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
     - 0 INIT_DONE, 1 ACTIVE_TABLE, 2 SWEEP_BUSY, 3 COPY_BUSY
     - RO
     - 0
     - COPY_BUSY is 1 while a copy runs, after a host swap or at the end of channel memory test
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
     - boundaries skipped because a sweep or a copy was running, counted modulo 2^16
   * - 0x118
     - MEMORY_TEST
     - 0 ENABLE
     - RW
     - 0
     - channel memory test: table reads of the loop, accumulation, sweeps, copies and swaps stop, and the channel macros serve the host alone
   * - 0x11C
     - MEMORY_ADDRESS
     - 8:0 ROW, 17:16 MACRO
     - RW
     - 0
     - macro and row of the next test access: MACRO 0 u_corr_table_0, 1 u_corr_table_1, 2 u_error_acc_0, 3 u_error_acc_1
   * - 0x120
     - MEMORY_RW_DATA
     - 31:0
     - RW
     -
     - as the system register of the same name
   * - 0x124
     - MEMORY_R_DATA
     - 31:0
     - RO
     -
     - as the system register of the same name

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

Shadow table. A read returns the shadow row, and a write replaces it. Either ends with SLVERR while a sweep, a copy or the init sweep runs, while the channel side is in memory test, and when a boundary applies a host swap. A write also ends with SLVERR while TABLE_ADAPT is 1. These conditions and the choice of the shadow table are all taken in the clk_ch cycle in which the access makes its port request, two cycles after the channel side takes it, and the row is that of the table that is shadow after any boundary in that cycle. After a host swap the copy writes the new active table into the new shadow table, and COPY_BUSY is 1 for the 1,040 clk_ch cycles that it takes.

Capture buffer. Sample s (0 to 1023) is row s/2 of u_capture_0 when s is even and of u_capture_1 when it is odd. Reads while CAPTURE_CONTROL.BUSY is 1 or while the system side is in memory test end with SLVERR, and writes always do.

Histogram. Bin b returns its count in the current histogram (0 if not yet counted in this frame), in bits 15:0, with bits 31:16 read as 0 because a frame holds at most 966 words. Reads while the system side is in memory test end with SLVERR, and writes always do. A read takes the R port of u_histogram only in a clk_sys cycle in which no word is counted. When no other access is in progress, RVALID rises at the fourth clk_axi edge after the AR handshake, and while the histogram counts it can rise up to two edges later.

Memory test
-----------

Each domain has a memory test: the channel registers at 0x118 to 0x124 for u_corr_table_0, u_corr_table_1, u_error_acc_0 and u_error_acc_1, and the system registers at 0x018 to 0x024 for u_capture_0, u_capture_1 and u_histogram. A domain is in memory test while its MEMORY_TEST.ENABLE is 1. What stops in each domain, and how normal use resumes, is given in the specification (Memory test).

- A write of MEMORY_RW_DATA writes all 32 bits to row ROW of macro MACRO through its RW port. A read of MEMORY_RW_DATA returns that row read through the RW port, and a read of MEMORY_R_DATA returns it read through the R port. Each access makes one request on one port and leaves every other row and macro as it was.
- A read or write of MEMORY_RW_DATA, or a read of MEMORY_R_DATA, while ENABLE is 0 ends with SLVERR, returns 0 and writes nothing. So does such an access on the system side while MACRO is 3. A write of MEMORY_R_DATA is ignored and ends with OKAY whatever ENABLE and MACRO hold, as for any read-only register.
- MEMORY_ADDRESS can be written and read at any time. It is not changed by a test access.
- A write that sets ENABLE ends with SLVERR and changes nothing when, on the channel side, a sweep or a copy is running or starts at a boundary in the cycle in which the channel side takes the write, and, on the system side, when CAPTURE_CONTROL.BUSY is 1. A write that clears ENABLE always ends with OKAY.
- While the system side is in memory test, a write of CAPTURE_CONTROL with START at 1 ends with SLVERR and arms nothing. FREEZE_ARM and RELEASE act as usual.
- Leaving memory test leaves the memories as the host wrote them. The host needs to restore nothing. On the channel side the loop reads the active table as the host left it, so the host leaves a usable table there or keeps CORRECTION at 0, and a copy of the active table into the shadow table runs for 1,040 clk_ch cycles with COPY_BUSY at 1. The first two boundaries after memory test that switch the accumulators start clear-only sweeps (the specification, Boundaries). On the system side a histogram that is not frozen restarts counting at the next frame-start word with every bin cleared, as after RELEASE.

A channel test access takes as long as a shadow table access: the channel side answers five clk_ch cycles after it takes the request. A system test access takes as long as a capture buffer read: when no other access is in progress, RVALID or BVALID rises at the fourth clk_axi edge after the edge that completes the request's handshake (for a write, the later of the AW and W handshakes). Its request toggle turns at the second clk_axi edge after that handshake. The clk_sys side makes no test request in the first four clk_sys cycles after the edge that sets ENABLE, and a request that arrives earlier waits. No access accepted with or after the ENABLE write arrives that early, so the wait never lengthens an access.

Accesses that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host table access and a sweep, a copy or the init sweep
     - the host access ends with SLVERR and changes nothing
   * - Host table access and a boundary that applies a host swap, in the access's port request cycle
     - the host access ends with SLVERR and changes nothing
   * - Host table write and the loop's read of the same row
     - cannot meet: the host writes only the shadow, and only with TABLE_ADAPT at 0
   * - Host swap request and a boundary
     - applied at the first boundary with TABLE_ADAPT at 0, outside memory test, at which no sweep, copy or init sweep runs; it stays pending until then, and a copy of 1,040 clk_ch cycles follows it
   * - Copy and the loop's read of the active table
     - both only read the active table; the copy writes only the shadow table
   * - Host coefficient or level write and adaptation of it
     - the write ends with SLVERR while that adaptation is enabled
   * - Host capture read and capture writes
     - reads end with SLVERR while a capture runs
   * - Host histogram read and increments
     - while counting, the read returns a count that the bin held at some point during the read, and its order against increments in flight is free. When frozen, the read returns exactly the frozen count
   * - Setting the channel MEMORY_TEST.ENABLE and a sweep or copy that runs or starts in the same clk_ch cycle
     - the write ends with SLVERR and changes nothing
   * - Setting the system MEMORY_TEST.ENABLE while CAPTURE_CONTROL.BUSY is 1, or START while the system side is in memory test
     - the write ends with SLVERR and changes nothing
   * - Test access and the domain's own use of the macro
     - cannot meet: that use stops in memory test, and the accumulator writes and histogram increments in flight when ENABLE is set land before the first test access reaches the macro
   * - Shadow table, capture buffer or histogram access while its domain is in memory test
     - SLVERR, with read data 0, and nothing is written
   * - Write and read channels in the same cycle
     - the write is carried out first
   * - Any channel-region access whose first cycle finds CHANNEL_STATUS.READY at 0, which is from F (the second or third clk_axi edge after rst_ch_n falls) until the init sweep has ended
     - SLVERR, with read data 0, and nothing is written
   * - Channel-region access in progress when rst_ch_n falls
     - the channel side's answer if BVALID or RVALID rises at F or earlier, and SLVERR at F+1 otherwise (see Resets)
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
     - the clk_ch control state and the pipeline state that the specification lists (Resets), the FIFO write side and the bridge's channel side; the channel registers return to their reset values and the init sweep runs again after release
     - 37.5 ns (three clk_sys periods, the slowest clock that receives it through the flush synchronizer)
   * - rst_sys_n
     - the clk_sys and clk_axi domains, the FIFO read side and the bridge's host side; a request in flight in the bridge is dropped on the channel side
     - 75 ns (three clk_axi periods)

Records of samples that were in the channel pipeline at a channel reset reach the decision stage with gate and frame at 0 and with undefined y, err and md, since their data registers have no reset. Their FIFO words carry these values to the histogram if it is counting and to a capture that is running.

Each reset reaches the other side of the capture FIFO through a plain two-stage synchronizer and flushes that side synchronously, and rst_sys_n reaches the bridge's channel side the same way. The pointer and toggle synchronizers have three stages, so the flush arrives before any stale pointer or toggle. Data held in a crossing is not reset.

The bridge's host side has no flush of its own for rst_ch_n. It sees a channel reset only as the fall of READY (CHANNEL_STATUS.READY), which ends a waiting channel access with SLVERR and clears no register, toggle or response on the clk_axi side. READY stays low until the init sweep ends, so the bridge sets no bound on the reset length.

A channel access in flight when rst_sys_n falls is not answered, and if the channel side had already started it, it completes there.

Capture and histogram reads, system test accesses, START, FREEZE_ARM and RELEASE cross from clk_axi to clk_sys as toggles on timed paths, and the system MEMORY_TEST.ENABLE as a level. clk_sys takes each change of a toggle exactly once, whichever edge samples it first. A capture read or a test access is answered two clk_sys edges after the start of the cycle in which clk_sys takes it, by a data register and an acknowledge toggle that change together. A histogram read is answered in the same way three edges after the start of the cycle in which it takes the R port.

Channel access and rst_ch_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave checks READY in the first cycle of an access, and a channel-region access that finds it at 0 ends with SLVERR. When no other access is in progress, the first cycle begins at the clk_axi edge after the request's handshake (for a write, the later of the AW and W handshakes).

For an access whose first cycle finds READY at 1, F is the clk_axi edge at which READY next falls. When rst_ch_n falls while READY is 1, F is the second or third clk_axi edge after the fall. The second edge is certain when rst_ch_n falls before a clk_axi edge by more than the delay from the rst_ch_n pin to the channel side's ready flag plus the setup time of the synchronizer's first stage. In RTL simulation that delay is zero, so F is the second edge whenever the fall lies between two edges. F is not visible at the ports, because a read of CHANNEL_STATUS waits behind the channel access. A testbench that works at the ports places the fall between two clk_axi edges and takes F as the second, and one that probes takes it from READY at clk_axi (u_host_interface.u_register_bridge.host_ready).

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Access
     - Response
     - Channel side
   * - first cycle finds READY at 0
     - SLVERR at the end of the first cycle, read data 0
     - not reached
   * - first cycle finds READY at 1, and BVALID or RVALID rises at F or earlier
     - the channel side's answer, as without the reset
     - answered before the reset
   * - first cycle finds READY at 1, and no response has risen by F
     - SLVERR, with BVALID or RVALID rising at F+1, read data 0
     - a write is carried out before the reset or not at all
   * - first cycle begins at the edge at which READY rises again, or later
     - as usual
     - carried out

An answer whose response rises at F or earlier is the one the channel side gave before the reset, so a read answered with OKAY returns the value from before the reset. A request that the channel side has not started when rst_ch_n falls is dropped there and never acts after the reset. Once READY is 1 again every channel register holds its reset value and every table row is 0, whatever an access in flight wrote.

A write answered with OKAY shortly before a channel reset is therefore erased by it. Software that can meet a channel reset waits for READY and reads back the channel registers that it programmed before it relies on them.

A reset while READY is already 0, during the init sweep, restarts the sweep and changes nothing at clk_axi. A reset in the clk_ch cycle that begins at the edge where the ready flag rises (cycle 521 of the specification's count) can raise READY for one clk_axi cycle or not at all. An access whose first cycle sees that pulse has F at the edge where READY falls again and ends with SLVERR at F+1.

These outcomes differ from release 1.1 as the specification lists (Changes against release 1.1). No other access changes.
