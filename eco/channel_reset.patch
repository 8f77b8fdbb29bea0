The error flag of channel_registers loses its reset and is held with the read data, so rst_ch_n no longer changes a channel answer that the AXI slave is taking.

--- a/rtl/channel_registers.sv
+++ b/rtl/channel_registers.sv
@@ -164,28 +164,24 @@
   end
 
   // RESPONSE
-  // error resets to 1, so an access answered before init_done reads as SLVERR.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       done          <= 1'b0;
-      error         <= 1'b1;
       table_request <= 1'b0;
     end else begin
       done          <= (request & ~table_path) | table_done;
       table_request <= request & table_path;
-      if (request & ~table_path) begin
-        error <= register_error;
-      end else if (table_done) begin
-        error <= table_error;
-      end
     end
   end
 
+  // The answer has no reset, because clk_axi may be taking it when rst_ch_n falls.
   always_ff @(posedge clk) begin
     if (request & ~table_path) begin
       rdata <= register_value;
+      error <= register_error;
     end else if (table_done) begin
       rdata <= table_rdata;
+      error <= table_error;
     end
   end
 
--- a/rtl/register_bridge.sv
+++ b/rtl/register_bridge.sv
@@ -97,8 +97,8 @@
 
   // While the host side is in reset both toggles return to 0 with it, and an
   // access still running is finished without an answer. Before init_done a
-  // request is answered at once without an access, and the error flag of
-  // channel_registers still holds its reset value of 1, so the host sees SLVERR.
+  // request is answered at once without an access. The host side has already
+  // ended it with SLVERR, since host_ready is 0 until after init_done.
   always_ff @(posedge clk_ch or negedge rst_ch_n) begin
     if (!rst_ch_n) begin
       channel_ready   <= 1'b0;
