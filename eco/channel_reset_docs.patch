diff --git a/doc/interface.rst b/doc/interface.rst
index c86bfb9..8c5e0f1 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -146,6 +146,8 @@ The slave takes one write and one read at a time. A write needs both AWVALID and
 
 A write whose address and data have both been accepted is carried out before a read waiting at the same time, so a read accepted in the same cycle as the last of them returns the written value. A read accepted before the write data is carried out first.
 
+BRESP, RRESP and RDATA are registers of the slave. They are loaded at the clk_axi edge at which BVALID or RVALID rises and hold until the handshake on B or R. An access is finished at that edge. The slave can then start a read while BVALID waits for BREADY, or a write while RVALID waits for RREADY, but the next write waits until BVALID has fallen and the next read until RVALID has fallen.
+
 While rst_sys_n is low, or its synchronized release has not yet reached clk_axi, AWREADY, WREADY and ARREADY are low, and BVALID and RVALID are low. No transfer is accepted while the logic behind the port is in reset. The ready outputs are low in the first clk_axi cycle after the release reaches clk_axi and high from the second, and an access presented from the first cycle is accepted then.
 
 Register map
@@ -402,8 +404,10 @@ Accesses that meet
      - SLVERR, with read data 0, and nothing is written
    * - Write and read channels in the same cycle
      - the write is carried out first
-   * - Any channel-region access while rst_ch_n is low, or before the init sweep ends
+   * - Any channel-region access whose first cycle finds CHANNEL_STATUS.READY at 0, which is from F (the second or third clk_axi edge after rst_ch_n falls) until the init sweep has ended
      - SLVERR, with read data 0, and nothing is written
+   * - Channel-region access in progress when rst_ch_n falls
+     - the channel side's answer if BVALID or RVALID rises at F or earlier, and SLVERR at F+1 otherwise (see Resets)
    * - Any access while rst_sys_n is low
      - not accepted: the ready signals are low
 
@@ -425,8 +429,45 @@ There are two resets, each asserted asynchronously and released synchronously in
      - the clk_sys and clk_axi domains, the FIFO read side and the bridge's host side; a request in flight in the bridge is dropped on the channel side
      - 75 ns (three clk_axi periods)
 
-Each reset reaches the other side of the capture FIFO and of the register bridge through a plain two-stage synchronizer and flushes that side synchronously. The pointer and toggle synchronizers have three stages, so the flush arrives before any stale pointer or toggle. Data held in a crossing is not reset.
+Each reset reaches the other side of the capture FIFO through a plain two-stage synchronizer and flushes that side synchronously, and rst_sys_n reaches the bridge's channel side the same way. The pointer and toggle synchronizers have three stages, so the flush arrives before any stale pointer or toggle. Data held in a crossing is not reset.
+
+The bridge's host side has no flush of its own for rst_ch_n. It sees a channel reset only as the fall of READY (CHANNEL_STATUS.READY), which ends a waiting channel access with SLVERR and clears no register, toggle or response on the clk_axi side. READY stays low until the init sweep ends, so the bridge sets no bound on the reset length.
 
-An access to a channel region in the first cycle after rst_ch_n rises ends with SLVERR until CHANNEL_STATUS.READY is 1. The bridge sees a channel reset through READY, which stays low until the init sweep ends, so the bridge sets no bound on the reset length. A channel access in flight when rst_sys_n falls is not answered, and if the channel side had already started it, it completes there.
+A channel access in flight when rst_sys_n falls is not answered, and if the channel side had already started it, it completes there.
 
 Capture and histogram reads, system test accesses, START, FREEZE_ARM and RELEASE cross from clk_axi to clk_sys as toggles on timed paths, and the system MEMORY_TEST.ENABLE as a level. clk_sys copies each toggle at every edge, so it sees a change for exactly one cycle, whichever edge samples it first. A read or test access is answered two clk_sys edges later by a data register and an acknowledge toggle that change together.
+
+Channel access and rst_ch_n
+~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The slave checks READY in the first cycle of an access, and a channel-region access that finds it at 0 ends with SLVERR. When no other access is in progress, the first cycle begins at the clk_axi edge after the request's handshake (for a write, the later of the AW and W handshakes).
+
+For an access whose first cycle finds READY at 1, F is the clk_axi edge at which READY next falls. When rst_ch_n falls while READY is 1, F is the second or third clk_axi edge after the fall. The second edge is certain when rst_ch_n falls before a clk_axi edge by more than the delay from the rst_ch_n pin to the channel side's ready flag plus the setup time of the synchronizer's first stage. In RTL simulation that delay is zero, so F is the second edge whenever the fall lies between two edges. F is not visible at the ports, because a read of CHANNEL_STATUS waits behind the channel access, and a testbench takes it from READY at clk_axi (u_host_interface.u_register_bridge.host_ready).
+
+.. list-table::
+   :header-rows: 1
+   :widths: 35 35 30
+
+   * - Access
+     - Response
+     - Channel side
+   * - first cycle finds READY at 0
+     - SLVERR at the end of the first cycle, read data 0
+     - not reached
+   * - first cycle finds READY at 1, and BVALID or RVALID rises at F or earlier
+     - the channel side's answer, as without the reset
+     - answered before the reset
+   * - first cycle finds READY at 1, and no response has risen by F
+     - SLVERR, with BVALID or RVALID rising at F+1, read data 0
+     - a write is carried out before the reset or not at all
+   * - first cycle begins at the edge at which READY rises again, or later
+     - as usual
+     - carried out
+
+An answer whose response rises at F or earlier is the one the channel side gave before the reset, so a read answered with OKAY returns the value from before the reset. A request that the channel side has not started when rst_ch_n falls is dropped there and never acts after the reset. Once READY is 1 again every channel register holds its reset value and every table row is 0, whatever an access in flight wrote.
+
+A write answered with OKAY shortly before a channel reset is therefore erased by it. Software that can meet a channel reset waits for READY and reads back the channel registers that it programmed before it relies on them.
+
+A reset while READY is already 0, during the init sweep, restarts the sweep and changes nothing at clk_axi. A reset in the clk_ch cycle in which the ready flag rises can raise READY for one clk_axi cycle or not at all. An access whose first cycle sees that pulse has F at the edge where READY falls again and ends with SLVERR at F+1.
+
+These outcomes differ from release 1.1 as the specification lists (Changes against release 1.1). No other access changes.
diff --git a/doc/specification.rst b/doc/specification.rst
index bc9cc8e..5b177d8 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -749,7 +749,7 @@ In test mode the synchronizer is bypassed and its output follows the port. Scan
 Minimum length
 ~~~~~~~~~~~~~~
 
-Asynchronous assertion and the synchronizers need no more than the flip-flops' reset pulse width. The length is set by the capture FIFO when one side is reset alone. After rst_ch_n falls, the read side sees the write side stop within three clk_sys edges and clears its pointer at the fourth. That pointer must be settled before the write side's pointer synchronizer first samples it, which is more than two clk_ch periods after rst_ch_n rises, since that synchronizer is held by rst_ch_sync_n. With about 1 ns for clock-to-output and setup, rst_ch_n must stay low for at least 4 x 12.5 - 2 x 12.195 + 1 = 26.6 ns. The same reasoning with the sides swapped gives 4 x 12.195 - 2 x 12.5 + 1 = 24.8 ns for rst_sys_n. The register bridge sets no bound. After rst_sys_n its clk_axi side first samples the channel side more than 50 ns after the port rises, when the channel side has long cleared its toggles, and after rst_ch_n the channel side realigns its toggles with the host side's before its ready flag rises at the end of the init sweep.
+Asynchronous assertion and the synchronizers need no more than the flip-flops' reset pulse width. The length is set by the capture FIFO when one side is reset alone. After rst_ch_n falls, the read side sees the write side stop within three clk_sys edges and clears its pointer at the fourth. That pointer must be settled before the write side's pointer synchronizer first samples it, which is more than two clk_ch periods after rst_ch_n rises, since that synchronizer is held by rst_ch_sync_n. With about 1 ns for clock-to-output and setup, rst_ch_n must stay low for at least 4 x 12.5 - 2 x 12.195 + 1 = 26.6 ns. The same reasoning with the sides swapped gives 4 x 12.195 - 2 x 12.5 + 1 = 24.8 ns for rst_sys_n. The register bridge sets no bound. After rst_sys_n its clk_axi side first samples the channel side more than 50 ns after the port rises, when the channel side has long cleared its toggles, and after rst_ch_n the channel side realigns its toggles with the host side's more than 500 cycles before its ready flag rises (see Channel reset during an access).
 
 We specify three periods of the slowest clock that takes each reset directly or through a flush synchronizer in the capture FIFO, which leaves at least 10 ns over the bound.
 
@@ -766,6 +766,37 @@ We specify three periods of the slowest clock that takes each reset directly or
      - 24.8 ns
      - 75 ns (three clk_axi periods)
 
+Channel reset during an access
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The clk_axi side learns of a channel reset only from the fall of READY, which is the channel side's ready flag (u_register_bridge.channel_ready) after the two-stage u_ready_sync. This is the host side's only flush for rst_ch_n. It ends a waiting channel access with SLVERR and clears no host register or toggle. Until READY falls, the slave ends a channel access only on the channel side's acknowledge.
+
+The answer to an access is the error flag and read data of u_channel_registers. Both are loaded at the clk_ch edge at which done rises, one cycle before the bridge turns the acknowledge toggle, and both hold until the channel side answers its next request. Neither has a reset, so rst_ch_n cannot change an answer while the slave takes it. A reset at the edge that loads an answer can corrupt it, but the acknowledge toggle then never turns for that answer. The reset clears the acknowledge toggle at the same time as the ready flag, and the toggle's three synchronizer stages bring that change to clk_axi no earlier than READY's fall, where it ends the access with SLVERR. An answer that reaches the slave before READY falls is therefore the one that the channel side gave before the reset.
+
+From the fall of rst_ch_n until the init sweep has ended, the channel side starts no access. With cycle 0 the first cycle after reset, the bridge's channel side runs as follows:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Cycles
+     - Bridge channel side
+   * - while rst_ch_n is low
+     - ready flag, request record (request_seen) and acknowledge toggle at 0, request synchronizer held
+   * - 0 and 1
+     - request record and acknowledge toggle stay at 0 until host_alive rises
+   * - 2 to 519
+     - request record and acknowledge toggle copy the synchronized request toggle in every cycle, so a request that arrives is dropped without an access
+   * - end of 519
+     - init_done rises, and requests are served from cycle 520
+   * - end of 520
+     - the ready flag rises
+
+The host turns its last request toggle at F at the latest, where F is the edge at which READY falls, less than 75 ns after rst_ch_n falls. With rst_ch_n at its minimum length the request synchronizer delivers that toggle by cycle 6, even with a metastable first stage, so the acknowledge toggle takes its final value by the end of cycle 6. That is more than 500 cycles (6 us) before the ready flag rises, and READY rises at clk_axi two or three edges after the flag. The host side's synchronized acknowledge then already matches its request toggle, so the first access after READY rises ends only on its own answer. A longer reset only moves the last toggle earlier against cycle 0.
+
+A reset while READY is 0 restarts the init sweep and changes nothing at clk_axi. A reset in the cycle in which the ready flag rises can raise READY for a single clk_axi cycle. An access that sees it in its first cycle turns its toggle at the edge where READY falls again, and that toggle is dropped as above.
+
+Every clk_axi edge at which a channel access can end thus has one outcome, which the interface notes (Resets, Channel access and rst_ch_n) list. Whatever a write in flight did on the channel side, the reset returns the channel registers to their reset values and the init sweep clears the tables.
+
 Four-state simulation
 ~~~~~~~~~~~~~~~~~~~~~
 
@@ -823,6 +854,37 @@ The changes below are made against the freeze. None of them moves the outline or
      - Design review finding: a host load reached one table only, and the next adaptive swap made the stale table active again.
      - Table adaptation (Boundaries, Copy, Host access to the tables)
 
+Changes against release 1.1
+~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The block was released as release 1.1. Its RTL and scripts stay as they are, and the change below is made as an ECO on its routed database. The error flag of u_channel_registers loses its asynchronous set and is loaded and held with the read data. No cycle count changes, and an access that does not meet a channel reset ends as in release 1.1.
+
+The reason is a weakness listed in the design review (Known weaknesses). In release 1.1 the slave sampled that flag directly, and rst_ch_n set it asynchronously, so a response registered just after the fall could be either answer and its register could go metastable.
+
+The outcomes of a channel access whose first cycle finds READY at 1 and which meets rst_ch_n are as follows, with e0 the last clk_axi edge before rst_ch_n falls, e1, e2 and e3 the three edges after it, and F (e2 or e3) the edge at which READY falls:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 35 35
+
+   * - BVALID or RVALID rises at
+     - Release 1.1
+     - With the ECO
+   * - e0 or earlier
+     - the channel side's answer
+     - the channel side's answer
+   * - e1
+     - the channel side's answer, or SLVERR with read data 0 when the reset sets the flag before e1, and the response register can go metastable
+     - the channel side's answer
+   * - e2 up to F
+     - SLVERR, read data 0
+     - the channel side's answer
+   * - F+1
+     - SLVERR, read data 0
+     - SLVERR, read data 0
+
+Accesses whose first cycle finds READY at 0 end with SLVERR in both. Whether F is e2 or e3 is still set by the first stage of u_ready_sync, so a response that would rise at e3 is the answer or SLVERR at random unless rst_ch_n falls early enough in its clk_axi cycle (interface notes, Resets). The ECO removes the metastable response register and the SLVERR for answers given before the reset, not that choice.
+
 Memories
 --------
 
