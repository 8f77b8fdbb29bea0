--- a/tb/eq_detector_tb.sv
+++ b/tb/eq_detector_tb.sv
@@ -1,5 +1,11 @@
 `timescale 1ns/1ps
 
+// Reads that the SRAM models below answer with inverted data, because the R port
+// took the row in the cycle in which the RW port wrote it.
+package memory_collisions;
+  int unsigned reads = 0;
+endpackage
+
 module eq_detector_tb;
 
   // DESIGN CONSTANTS
@@ -238,6 +244,7 @@
       $display("FIGURE latency_cycles %0d", measured_latency);
     if (errors == 0 && checks_done < 10)
       fail($sformatf("only %0d checks ran", checks_done));
+    $display("R-port reads of a row written in the same cycle: %0d", memory_collisions::reads);
     $display("checks passed: %0d, errors: %0d, decisions judged: %0d bits, %0d gates", checks_done, errors, bits_judged, gates_judged);
     if (errors != 0)
       $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
@@ -256,7 +263,7 @@
   initial begin
     #1;
     read_options();
-    if (test_name == "collisions")
+    if (test_name == "collisions" || test_name == "resets_bridge")
       watchdog_ns = 3_000_000.0;
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
     #(watchdog_ns);
@@ -825,6 +832,7 @@
     real         request_time;   // address handshake
     real         response_time;  // response handshake
     int          request_edge;   // clk_axi edge of the address handshake
+    int          response_edge;  // clk_axi edge at which the response valid rose, with ready already high
     int          cycles;
   } access_t;
 
@@ -909,6 +917,7 @@
     write_outcome.request_time = -1.0;
     write_outcome.response_time = -1.0;
     write_outcome.request_edge = -1;
+    write_outcome.response_edge = -1;
     if (!write_from_edge)
       axi_drive_point();
     forever begin
@@ -942,6 +951,7 @@
         response_done = 1'b1;
         write_outcome.response = s_axi_bresp;
         write_outcome.response_time = $realtime + AXI_PERIOD / 2.0;
+        write_outcome.response_edge = axi_edge;
       end
       axi_drive_point();
       cycle++;
@@ -979,6 +989,7 @@
     read_outcome.request_time = -1.0;
     read_outcome.response_time = -1.0;
     read_outcome.request_edge = -1;
+    read_outcome.response_edge = -1;
     if (!read_from_edge)
       axi_drive_point();
     forever begin
@@ -1007,6 +1018,7 @@
         read_outcome.response = s_axi_rresp;
         read_outcome.data = s_axi_rdata;
         read_outcome.response_time = $realtime + AXI_PERIOD / 2.0;
+        read_outcome.response_edge = axi_edge;
       end
       axi_drive_point();
       cycle++;
@@ -2123,17 +2135,17 @@
   logic [31:0] table_shadow [512];
   logic [31:0] step_value = STEP_RESET;
 
-  task automatic bridge_reset_point(input int kind, input int operation, input real offset, input string what);
+  task automatic bridge_reset_point(input int operation, input real offset, input string what);
     int          row = random_range(0, 511);
     logic [15:0] address = (operation < 2) ? STEP_ADDRESS : TABLE_BASE + 16'(4 * row);
     logic [31:0] old = (operation < 2) ? step_value : table_shadow[row];
-    logic [31:0] reset_value = (operation < 2) ? STEP_RESET : 32'h0;
     logic [31:0] value = (operation < 2) ? (random32() & 32'h777) : random32();
     bit          writing = (operation % 2 == 0);
     access_t     result;
     access_t     after;
     access_t     again;
-    real         length = (kind == 0) ? CH_RESET_MIN + random_real(0.0, 8.0) : SYS_RESET_MIN + random_real(0.0, 8.0);
+    logic [31:0] expected_low = old;
+    logic [31:0] expected_high = old;
     fork
       begin
         if (writing)
@@ -2144,10 +2156,7 @@
       begin
         axi_drive_point();
         #(offset);
-        if (kind == 0)
-          pulse_channel_reset(length);
-        else
-          pulse_system_reset(length);
+        pulse_system_reset(SYS_RESET_MIN + random_real(0.0, 8.0));
       end
     join
 
@@ -2156,71 +2165,665 @@
       return;
     end
 
-    if (kind == 0) begin
-      real init_end = ch_release_time + real'(INIT_CYCLES) * ch_period;
-      bit  within_reset = result.request_time >= ch_fall_time + 2.0 * AXI_PERIOD && result.request_time < init_end - 20.0 * ch_period;
-      if (result.status != ACCESS_DONE)
-        fail($sformatf("%s: the access did not complete", what));
-      else if (within_reset && result.response !== SLVERR)
-        fail($sformatf("%s: access accepted %0.1f ns after rst_ch_n fell answered %s, expected SLVERR", what,
-                       result.request_time - ch_fall_time, response_name(result.response)));
-      else if (!writing && result.response === SLVERR && result.data !== 32'h0)
-        fail($sformatf("%s: SLVERR read returned 0x%08h, expected 0", what, result.data));
-      else if (!writing && result.response === OKAY && result.data !== old && result.data !== reset_value)
-        fail($sformatf("%s: OKAY read returned 0x%08h, expected 0x%08h or the reset value", what, result.data, old));
-      else if (result.response !== OKAY && result.response !== SLVERR)
-        fail($sformatf("%s: response %s", what, response_name(result.response)));
-      else
-        pass();
-      wait_channel_ready(what);
-      read_expect(address, reset_value, 32'hFFFF_FFFF, OKAY, {what, ": value after the channel reset"});
-      step_value = STEP_RESET;
-      foreach (table_shadow[i])
-        table_shadow[i] = 32'h0;
+    first_cycle_read(address, after);
+    if (after.status != ACCESS_DONE || after.response !== OKAY || after.cycles > 4) begin
+      fail($sformatf("%s: read after rst_sys_n answered %s after waiting %0d cycles", what, response_name(after.response),
+                     after.cycles));
+      return;
+    end
+    if (writing && result.status == ACCESS_DONE) begin
+      if (result.response !== OKAY)
+        fail($sformatf("%s: write completed before rst_sys_n with %s", what, response_name(result.response)));
+      expected_low = value;
+      expected_high = value;
+    end else if (writing) begin
+      expected_high = value;
+    end else if (result.status == ACCESS_DONE && (result.response !== OKAY || result.data !== old)) begin
+      fail($sformatf("%s: read completed before rst_sys_n with %s and 0x%08h, expected OKAY and 0x%08h", what,
+                     response_name(result.response), result.data, old));
+    end
+    if (after.data !== expected_low && after.data !== expected_high)
+      fail($sformatf("%s: 0x%04h reads 0x%08h after rst_sys_n, expected 0x%08h%s", what, address, after.data, expected_low,
+                     expected_low != expected_high ? $sformatf(" or 0x%08h", expected_high) : ""));
+    else
+      pass();
+    wait_axi_cycles(30);
+    axi_read_access(address, 0, 0, again);
+    if (again.status != ACCESS_DONE || again.response !== OKAY || again.data !== after.data)
+      fail($sformatf("%s: 0x%04h reads 0x%08h, then 0x%08h 30 cycles later", what, address, after.data, again.data));
+    if (operation < 2)
+      step_value = after.data;
+    else
+      table_shadow[row] = after.data;
+    write_expect(address, value ^ 32'h5, OKAY, {what, ": write after the system reset"});
+    read_expect(address, value ^ 32'h5, 32'hFFFF_FFFF, OKAY, {what, ": read after the system reset"});
+    if (operation < 2)
+      step_value = value ^ 32'h5;
+    else
+      table_shadow[row] = value ^ 32'h5;
+  endtask
+
+  // CHANNEL RESET DURING A CHANNEL ACCESS
+  // Each try repeats a reference access 20 clk_axi cycles later, which is 41 clk_ch cycles less 5 ps, so
+  // without the reset the tried access would answer at the reference's edge. Starts are taken only where
+  // no clk_ch edge comes within 50 ps of a clk_axi edge, so that the 5 ps cannot move a crossing.
+  localparam int  PHASE_REPEAT = 20;
+  localparam real PHASE_MARGIN = 0.05;
+
+  // 2,439 clk_axi cycles are exactly 5,000 clk_ch cycles
+  localparam int  ALIGNED_CYCLES = 2439;
+
+  // An edge named by its offset from edge H, F, R, U or A
+  function automatic string relative_edge(input string name, input int offset);
+    if (offset > 0)
+      return $sformatf("%s+%0d", name, offset);
+    if (offset < 0)
+      return $sformatf("%s-%0d", name, -offset);
+    return name;
+  endfunction
+
+  function automatic string access_name(input bit writing, input bit table_access, input int row);
+    string operation = "read";
+    if (writing)
+      operation = "write";
+    if (table_access && row < 0)
+      return {operation, " of a table row"};
+    if (table_access)
+      return $sformatf("%s of table row %0d", operation, row);
+    return {operation, " of STEP"};
+  endfunction
+
+  function automatic real axi_edge_time(input int n);
+    return SYS_PERIOD / 2.0 + real'(n - 1) * AXI_PERIOD;
+  endfunction
+
+  // Nearest distance between a rising edge of clk_ch and one of clk_axi within the given span
+  function automatic real edge_clearance(input real start, input real stop);
+    real nearest = AXI_PERIOD;
+    for (int e = edge_at(start); edge_time(e) <= stop; e++) begin
+      real offset = edge_time(e) - SYS_PERIOD / 2.0;
+      real distance = offset - AXI_PERIOD * $floor(offset / AXI_PERIOD);
+      if (distance > AXI_PERIOD / 2.0)
+        distance = AXI_PERIOD - distance;
+      if (distance < nearest)
+        nearest = distance;
+    end
+    return nearest;
+  endfunction
+
+  // A time in the middle of the clk_axi cycle that begins at edge n, at least 2 ns from a clk_ch edge.
+  // READY's synchronizer then takes the fall at edge n + 1, so READY falls at edge F = n + 2.
+  function automatic real fall_time_in(input int n);
+    real t = axi_edge_time(n) + AXI_PERIOD / 2.0;
+    real since = t - edge_time(edge_at(t));
+    if (since < 2.0)
+      t = t + 3.0;
+    else if (ch_period - since < 2.0)
+      t = t - 3.0;
+    return t;
+  endfunction
+
+  task automatic start_access(input bit writing, input logic [15:0] address, input logic [31:0] value, output access_t result);
+    if (writing)
+      axi_write_access(address, value, 0, 0, 0, result, 1'b1);
+    else
+      axi_read_access(address, 0, 0, result, 1'b1);
+  endtask
+
+  // rst_ch_n falls in the cycle that begins at edge H + offset, where H is the edge of the handshake.
+  // The access's first cycle begins at H + 1, and R is the edge at which the reference answered.
+  task automatic channel_reset_in_flight(input bit writing, input bit table_access, input int offset, output int latency);
+    int          row = random_range(0, 511);
+    logic [15:0] address = table_access ? TABLE_BASE + 16'(4 * row) : STEP_ADDRESS;
+    logic [31:0] reset_value = table_access ? 32'h0 : STEP_RESET;
+    logic [31:0] old = table_access ? random32() : (random32() & 32'h777);
+    logic [31:0] value = table_access ? random32() : (random32() & 32'h777);
+    string       what = $sformatf("rst_ch_n in cycle %s of a %s", relative_edge("H", offset), access_name(writing, table_access, row));
+    access_t     reference;
+    access_t     result;
+    int          start;
+    int          handshake;
+    int          first;
+    int          ready_fall;
+    int          answer;
+    int          expected_edge;
+    logic [1:0]  expected_response;
+    logic [31:0] expected_data;
+    string       rule;
+
+    write_okay(address, old);
+
+    // Reference access
+    do
+      axi_drive_point();
+    while (edge_clearance(axi_edge_time(axi_edge), axi_edge_time(axi_edge + 2 * PHASE_REPEAT)) < PHASE_MARGIN);
+    start = axi_edge;
+    start_access(writing, address, writing ? old : 32'h0, reference);
+    latency = reference.response_edge - reference.request_edge;
+    if (reference.status != ACCESS_DONE || reference.response !== OKAY || (!writing && reference.data !== old)) begin
+      fail($sformatf("%s: reference access answered %s with 0x%08h, expected OKAY%s", what, response_name(reference.response),
+                     reference.data, writing ? "" : $sformatf(" with 0x%08h", old)));
+      return;
+    end
+
+    // Tried access
+    while (axi_edge < start + PHASE_REPEAT)
+      @(posedge clk_axi);
+    #1;
+    handshake = reference.request_edge + PHASE_REPEAT;
+    fork
+      start_access(writing, address, value, result);
+      begin
+        #(fall_time_in(handshake + offset) - $realtime);
+        pulse_channel_reset(CH_RESET_MIN + random_real(0.0, 8.0));
+      end
+    join
+
+    // Expected outcome
+    first = handshake + 1;
+    ready_fall = handshake + offset + 2;
+    answer = handshake + latency;
+    if (first >= ready_fall) begin
+      rule = "first cycle at F or later";
+      expected_response = SLVERR;
+      expected_data = 32'h0;
+      expected_edge = first + 1;
+    end else if (answer <= ready_fall) begin
+      rule = "answer by F";
+      expected_response = OKAY;
+      expected_data = writing ? 32'h0 : old;
+      expected_edge = answer;
     end else begin
-      logic [31:0] expected_low = old;
-      logic [31:0] expected_high = old;
-      first_cycle_read(address, after);
-      if (after.status != ACCESS_DONE || after.response !== OKAY || after.cycles > 4) begin
-        fail($sformatf("%s: read after rst_sys_n answered %s after waiting %0d cycles", what, response_name(after.response),
-                       after.cycles));
-        return;
+      rule = "no answer by F";
+      expected_response = SLVERR;
+      expected_data = 32'h0;
+      expected_edge = ready_fall + 1;
+    end
+
+    if (result.status != ACCESS_DONE)
+      fail($sformatf("%s: the access %s", what, result.status == ACCESS_HUNG ? "hung" : "was cut"));
+    else if (result.request_edge != handshake)
+      fail($sformatf("%s: handshake at %s, not at the reference's phase", what, relative_edge("H", result.request_edge - handshake)));
+    else if (result.response !== expected_response || (!writing && result.data !== expected_data)
+             || result.response_edge != expected_edge)
+      fail($sformatf("%s, F = %s, R = %s (%s): answered %s%s at %s, expected %s%s at %s", what, relative_edge("H", offset + 2),
+                     relative_edge("H", latency), rule, response_name(result.response),
+                     writing ? "" : $sformatf(" with 0x%08h", result.data), relative_edge("H", result.response_edge - handshake),
+                     response_name(expected_response), writing ? "" : $sformatf(" with 0x%08h", expected_data),
+                     relative_edge("H", expected_edge - handshake)));
+    else
+      pass();
+
+    wait_channel_ready(what);
+    read_expect(address, reset_value, 32'hFFFF_FFFF, OKAY, {what, ": value after the channel reset"});
+  endtask
+
+  // Every cycle from the one in which the request is presented to the one in which the response is taken
+  task automatic channel_reset_sweep(input bit writing, input bit table_access);
+    int latency = 0;
+    int offset = -1;
+    do begin
+      channel_reset_in_flight(writing, table_access, offset, latency);
+      offset++;
+    end while (offset <= latency && offset < 40);
+    $display("rst_ch_n in every cycle from H-1 to %s of a %s", relative_edge("H", latency), access_name(writing, table_access, -1));
+  endtask
+
+  // FIRST ACCESS AFTER READY RISES
+  // Every channel reset here falls a whole number of ALIGNED_CYCLES after the first, so READY rises at the
+  // same edge U after each of them. CHANNEL_STATUS reads at every first-cycle edge around it find U, taking
+  // READY in the first cycle of the read as a channel access does.
+  int ready_base_edge;
+  int ready_resets;
+  int ready_rise;
+  real ready_fall_offset;
+  real ready_reset_length;
+
+  task automatic aligned_channel_reset();
+    int edge_number = ready_base_edge + ready_resets * ALIGNED_CYCLES;
+    ready_resets++;
+    if (axi_edge >= edge_number) begin
+      fail($sformatf("aligned channel reset %0d: edge %0d already passed", ready_resets, edge_number));
+      return;
+    end
+    while (axi_edge < edge_number)
+      @(posedge clk_axi);
+    #(ready_fall_offset);
+    pulse_channel_reset(ready_reset_length);
+  endtask
+
+  // Presents an access so that its first cycle begins at the given edge after the last aligned reset
+  task automatic access_from(input int first, input bit writing, input logic [15:0] address, input logic [31:0] value,
+                             output access_t result);
+    int edge_number = ready_base_edge + (ready_resets - 1) * ALIGNED_CYCLES + first - 2;
+    if (axi_edge > edge_number) begin
+      fail($sformatf("access at %s: edge %0d already passed", relative_edge("U", first - ready_rise), edge_number));
+      result.status = ACCESS_ABORTED;
+      return;
+    end
+    while (axi_edge < edge_number)
+      @(posedge clk_axi);
+    if ($realtime < axi_edge_time(edge_number) + 1.0)
+      #(axi_edge_time(edge_number) + 1.0 - $realtime);
+    start_access(writing, address, value, result);
+    if (result.request_edge != edge_number + 1)
+      fail($sformatf("access at %s: handshake %0d cycles late", relative_edge("U", first - ready_rise),
+                     result.request_edge - edge_number - 1));
+  endtask
+
+  task automatic find_ready_rise();
+    int      last_low = -1;
+    int      first_high = 1 << 30;
+    int      predicted;
+    access_t result;
+    for (int phase = 0; phase < 4; phase++) begin
+      aligned_channel_reset();
+      predicted = axi_edge - (ready_base_edge + (ready_resets - 1) * ALIGNED_CYCLES)
+                  + int'(real'(INIT_CYCLES) * ch_period / AXI_PERIOD);
+      for (int first = predicted - 24 + phase; first < predicted + 60; first += 4) begin
+        access_from(first, 1'b0, CHANNEL_STATUS_ADDRESS, 32'h0, result);
+        if (result.status != ACCESS_DONE || result.response !== OKAY) begin
+          fail($sformatf("CHANNEL_STATUS read %0d cycles after the aligned reset answered %s", first, response_name(result.response)));
+          break;
+        end
+        if (result.data[0] && first < first_high)
+          first_high = first;
+        if (!result.data[0] && first > last_low)
+          last_low = first;
+        if (result.data[0])
+          break;
       end
-      if (writing && result.status == ACCESS_DONE) begin
-        if (result.response !== OKAY)
-          fail($sformatf("%s: write completed before rst_sys_n with %s", what, response_name(result.response)));
-        expected_low = value;
-        expected_high = value;
-      end else if (writing) begin
-        expected_high = value;
-      end else if (result.status == ACCESS_DONE && (result.response !== OKAY || result.data !== old)) begin
-        fail($sformatf("%s: read completed before rst_sys_n with %s and 0x%08h, expected OKAY and 0x%08h", what,
-                       response_name(result.response), result.data, old));
-      end
-      if (after.data !== expected_low && after.data !== expected_high)
-        fail($sformatf("%s: 0x%04h reads 0x%08h after rst_sys_n, expected 0x%08h%s", what, address, after.data, expected_low,
-                       expected_low != expected_high ? $sformatf(" or 0x%08h", expected_high) : ""));
+      wait_channel_ready("aligned channel reset");
+    end
+    ready_rise = first_high;
+    $display("READY rises at edge U, %0d clk_axi edges after the aligned reset falls", ready_rise);
+    check(last_low >= 0 && last_low == first_high - 1,
+          $sformatf("CHANNEL_STATUS reads after aligned resets: READY 0 up to edge %0d and 1 from edge %0d", last_low, first_high));
+  endtask
+
+  // One access with its first cycle at U - 1 and one at U, each after its own aligned reset
+  task automatic access_at_ready_rise(input bit writing, input bit table_access);
+    int          row = random_range(0, 511);
+    logic [15:0] address = table_access ? TABLE_BASE + 16'(4 * row) : STEP_ADDRESS;
+    logic [31:0] reset_value = table_access ? 32'h0 : STEP_RESET;
+    string       kind = access_name(writing, table_access, row);
+    access_t     result;
+    for (int early = 1; early >= 0; early--) begin
+      logic [31:0] value = table_access ? random32() : (random32() & 32'h777);
+      string       what = $sformatf("%s with its first cycle at %s", kind, relative_edge("U", -early));
+      logic [1:0]  expected_response = early ? SLVERR : OKAY;
+      logic [31:0] expected_data = early ? 32'h0 : reset_value;
+      aligned_channel_reset();
+      access_from(ready_rise - early, writing, address, value, result);
+      if (result.status != ACCESS_DONE || result.response !== expected_response || (!writing && result.data !== expected_data))
+        fail($sformatf("%s: answered %s%s, expected %s%s", what, response_name(result.response),
+                       writing ? "" : $sformatf(" with 0x%08h", result.data), response_name(expected_response),
+                       writing ? "" : $sformatf(" with 0x%08h", expected_data)));
       else
         pass();
-      wait_axi_cycles(30);
-      axi_read_access(address, 0, 0, again);
-      if (again.status != ACCESS_DONE || again.response !== OKAY || again.data !== after.data)
-        fail($sformatf("%s: 0x%04h reads 0x%08h, then 0x%08h 30 cycles later", what, address, after.data, again.data));
-      if (operation < 2)
-        step_value = after.data;
-      else
-        table_shadow[row] = after.data;
-      write_expect(address, value ^ 32'h5, OKAY, {what, ": write after the system reset"});
-      read_expect(address, value ^ 32'h5, 32'hFFFF_FFFF, OKAY, {what, ": read after the system reset"});
-      if (operation < 2)
-        step_value = value ^ 32'h5;
+      wait_channel_ready(what);
+      read_expect(address, (writing && !early) ? value : reset_value, 32'hFFFF_FFFF, OKAY, {what, ": value read back"});
+    end
+  endtask
+
+  task automatic channel_reset_at_ready_rise();
+    axi_drive_point();
+    ready_base_edge = axi_edge + 8;
+    ready_resets = 0;
+    ready_fall_offset = fall_time_in(ready_base_edge) - axi_edge_time(ready_base_edge);
+    ready_reset_length = CH_RESET_MIN + random_real(0.0, 8.0);
+    begin
+      real rise = axi_edge_time(ready_base_edge) + ready_fall_offset + ready_reset_length;
+      real since = rise - edge_time(edge_at(rise));
+      if (since < 2.0 || ch_period - since < 2.0)
+        ready_reset_length = ready_reset_length + 4.0;
+    end
+    find_ready_rise();
+    for (int operation = 0; operation < 4; operation++)
+      access_at_ready_rise(operation % 2 == 0, operation >= 2);
+  endtask
+
+  // FALL TIMES CLEAR OF BOTH CLOCKS
+  function automatic real channel_clearance(input real t);
+    real since = t - edge_time(edge_at(t));
+    return (since < ch_period - since) ? since : ch_period - since;
+  endfunction
+
+  // A fall in the clk_axi cycle that begins at edge n, at least 3 ns from its clk_axi edges, with the
+  // fall and the rise of a reset of the given length at least 2 ns from any clk_ch edge
+  function automatic real clear_fall_time(input int n, input real length);
+    for (int step = 0; step <= 38; step++) begin
+      real t = axi_edge_time(n) + 3.0 + 0.5 * real'(step);
+      if (channel_clearance(t) >= 2.0 && channel_clearance(t + length) >= 2.0)
+        return t;
+    end
+    return -1.0;
+  endfunction
+
+  // CONTROL WRITE AROUND F
+  // rst_ch_n falls for exactly its minimum length so that the write's first cycle is F - early. Its
+  // request toggle then reaches the channel side during the reset or just after it, where it must be
+  // dropped, so CONTROL reads its reset value once READY is back. Each first cycle is tried twice, with an
+  // odd number of channel accesses that find READY at 1 between the two writes, so that the host's request
+  // toggle is left at each level once.
+  localparam logic [31:0] CONTROL_ENABLES = EQ_ADAPT | LEVEL_ADAPT | TABLE_ADAPT | CORRECTION;
+
+  task automatic control_write_near_fall(input int early, input int attempt);
+    string   what = $sformatf("CONTROL write %0d with its first cycle at %s and rst_ch_n low for %0.1f ns",
+                              attempt, relative_edge("F", -early), CH_RESET_MIN);
+    access_t result;
+    int      handshake;
+    int      ready_fall;
+    real     fall;
+
+    axi_drive_point();
+    handshake = axi_edge + 1;
+    ready_fall = handshake + 1 + early;
+    fall = clear_fall_time(ready_fall - 2, CH_RESET_MIN);
+    if (fall < 0.0) begin
+      fail($sformatf("%s: no fall time clear of both clocks", what));
+      return;
+    end
+    fork
+      start_access(1'b1, CONTROL_ADDRESS, CONTROL_ENABLES, result);
+      begin
+        #(fall - $realtime);
+        pulse_channel_reset(CH_RESET_MIN);
+      end
+    join
+
+    if (result.status != ACCESS_DONE)
+      fail($sformatf("%s: the access %s", what, result.status == ACCESS_HUNG ? string'("hung") : string'("was cut")));
+    else if (result.request_edge != handshake)
+      fail($sformatf("%s: handshake at %s, expected at H", what, relative_edge("H", result.request_edge - handshake)));
+    else if (result.response !== SLVERR || result.response_edge != ready_fall + 1)
+      fail($sformatf("%s: answered %s at %s, expected SLVERR at F+1", what, response_name(result.response),
+                     relative_edge("F", result.response_edge - ready_fall)));
+    else
+      pass();
+
+    wait_channel_ready(what);
+    read_expect(CONTROL_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": CONTROL after READY"});
+  endtask
+
+  // HELD RESPONSES
+  // The first access is answered and waits with its ready low. A channel access of the other direction
+  // follows while it waits and is held the same way, and rst_ch_n falls either after both answers or in
+  // the follower's first cycle. Both responses must keep the values with which their valid rose.
+  localparam int HOLD_FIRST    = 64;   // clk_axi cycles from the first access's start to its ready
+  localparam int HOLD_FOLLOWER = 40;   // the same for the follower
+
+  typedef struct {
+    bit          valid_seen;
+    int          valid_edge;    // clk_axi edge at which valid rose
+    logic [1:0]  response;
+    logic [31:0] data;
+    bit          held;
+    bit          taken;
+  } held_response_t;
+
+  held_response_t held_write;
+  held_response_t held_read;
+  int             follower_handshake;
+  bit             follower_address_done;
+  bit             follower_data_done;
+
+  function automatic void watch_response(inout held_response_t watched, input logic valid, input logic ready,
+                                         input logic [1:0] response, input logic [31:0] data);
+    if (watched.taken)
+      return;
+    if (!watched.valid_seen && valid) begin
+      watched.valid_seen = 1'b1;
+      watched.valid_edge = axi_edge;
+      watched.response = response;
+      watched.data = data;
+    end else if (watched.valid_seen && (!valid || response !== watched.response || data !== watched.data)) begin
+      watched.held = 1'b0;
+    end
+    if (valid && ready)
+      watched.taken = 1'b1;
+  endfunction
+
+  task automatic watch_held_responses(input bit write_first);
+    int cycles = 0;
+    held_write = '{valid_seen: 1'b0, valid_edge: -1, response: 2'bxx, data: 32'h0, held: 1'b1, taken: 1'b0};
+    held_read = '{valid_seen: 1'b0, valid_edge: -1, response: 2'bxx, data: 32'h0, held: 1'b1, taken: 1'b0};
+    follower_handshake = -1;
+    follower_address_done = 1'b0;
+    follower_data_done = 1'b0;
+    while (!(held_write.taken && held_read.taken) && cycles < HOLD_FIRST + 2 * AXI_TIMEOUT) begin
+      @(negedge clk_axi);
+      cycles++;
+      watch_response(held_write, s_axi_bvalid, s_axi_bready, s_axi_bresp, 32'h0);
+      watch_response(held_read, s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata);
+
+      // Follower handshake
+      if (follower_handshake < 0 && write_first && s_axi_arvalid && s_axi_arready)
+        follower_handshake = axi_edge + 1;
+      if (follower_handshake < 0 && !write_first) begin
+        if (s_axi_awvalid && s_axi_awready)
+          follower_address_done = 1'b1;
+        if (s_axi_wvalid && s_axi_wready)
+          follower_data_done = 1'b1;
+        if (follower_address_done && follower_data_done)
+          follower_handshake = axi_edge + 1;
+      end
+    end
+  endtask
+
+  task automatic check_held_response(input string what, input held_response_t watched, input bit writing,
+                                     input logic [1:0] expected_response, input logic [31:0] expected_data,
+                                     input int expected_edge);
+    string name = writing ? string'("BVALID") : string'("RVALID");
+    if (!watched.valid_seen || !watched.taken)
+      fail($sformatf("%s: %s never %s", what, name, watched.valid_seen ? string'("taken") : string'("rose")));
+    else if (!watched.held)
+      fail($sformatf("%s: %s or its %s changed while it waited", what, name,
+                     writing ? string'("BRESP") : string'("RRESP and RDATA")));
+    else if (watched.response !== expected_response || (!writing && watched.data !== expected_data))
+      fail($sformatf("%s: %s rose with %s%s, expected %s%s", what, name, response_name(watched.response),
+                     writing ? "" : $sformatf(" and 0x%08h", watched.data), response_name(expected_response),
+                     writing ? "" : $sformatf(" and 0x%08h", expected_data)));
+    else if (expected_edge >= 0 && watched.valid_edge != expected_edge)
+      fail($sformatf("%s: %s rose at %s, expected at %s", what, name, relative_edge("H", watched.valid_edge - follower_handshake),
+                     relative_edge("H", expected_edge - follower_handshake)));
+    else
+      pass();
+  endtask
+
+  task automatic held_responses(input bit write_first, input bit reset_in_follower);
+    logic [31:0] step_old = random32() & 32'h777;
+    logic [31:0] step_new = random32() & 32'h777;
+    logic [31:0] trim_new = {16'h0, 8'(random_range(48, 80)), 8'(random_range(-6, 6))};
+    string       first_name = write_first ? string'("STEP write") : string'("STEP read");
+    string       follower_name = write_first ? string'("STEP read") : string'("TRIM write");
+    string       fall_name = reset_in_follower ? string'("in the follower's first cycle") : string'("after both answers");
+    string       what = $sformatf("%s answered and held, %s follows, rst_ch_n %s", first_name, follower_name, fall_name);
+    access_t     first;
+    access_t     follower;
+    bit          waiting;
+    int          ready_fall = -1;
+    logic [1:0]  follower_response = reset_in_follower ? SLVERR : OKAY;
+    logic [31:0] follower_data = reset_in_follower ? 32'h0 : step_new;
+
+    write_okay(STEP_ADDRESS, step_old);
+    write_okay(TRIM_ADDRESS, TRIM_RESET);
+    axi_drive_point();
+    fork
+      watch_held_responses(write_first);
+
+      // First access
+      if (write_first)
+        axi_write_access(STEP_ADDRESS, step_new, 0, 0, HOLD_FIRST, first, 1'b1);
       else
-        table_shadow[row] = value ^ 32'h5;
+        axi_read_access(STEP_ADDRESS, 0, HOLD_FIRST, first, 1'b1);
+
+      // Follower, presented at the first drive point after the first access's valid rose
+      begin
+        wait (write_first ? held_write.valid_seen : held_read.valid_seen);
+        axi_drive_point();
+        if (write_first)
+          axi_read_access(STEP_ADDRESS, 0, HOLD_FOLLOWER, follower, 1'b1);
+        else
+          axi_write_access(TRIM_ADDRESS, trim_new, 0, 0, HOLD_FOLLOWER, follower, 1'b1);
+      end
+
+      // Channel reset
+      begin
+        real fall;
+        int  fall_cycle;
+        if (reset_in_follower) begin
+          wait (follower_handshake >= 0);
+          fall_cycle = follower_handshake + 1;
+        end else begin
+          wait (write_first ? held_read.valid_seen : held_write.valid_seen);
+          fall_cycle = axi_edge + 2;
+        end
+        ready_fall = fall_cycle + 2;
+        fall = clear_fall_time(fall_cycle, CH_RESET_MIN + 4.0);
+        while (axi_edge < fall_cycle)
+          @(posedge clk_axi);
+        #(fall - $realtime);
+        if (write_first)
+          waiting = s_axi_bvalid && !s_axi_bready && (reset_in_follower || (s_axi_rvalid && !s_axi_rready));
+        else
+          waiting = s_axi_rvalid && !s_axi_rready && (reset_in_follower || (s_axi_bvalid && !s_axi_bready));
+        pulse_channel_reset(CH_RESET_MIN + 4.0);
+      end
+    join
+
+    check(waiting, $sformatf("%s: the responses were not waiting when rst_ch_n fell", what));
+    if (write_first) begin
+      check_held_response({what, ": write"}, held_write, 1'b1, OKAY, 32'h0, -1);
+      check_held_response({what, ": read"}, held_read, 1'b0, follower_response, follower_data,
+                          reset_in_follower ? ready_fall + 1 : -1);
+    end else begin
+      check_held_response({what, ": read"}, held_read, 1'b0, OKAY, step_old, -1);
+      check_held_response({what, ": write"}, held_write, 1'b1, follower_response, 32'h0,
+                          reset_in_follower ? ready_fall + 1 : -1);
     end
+    check(first.status == ACCESS_DONE && follower.status == ACCESS_DONE, $sformatf("%s: an access did not complete", what));
+
+    wait_channel_ready(what);
+    read_expect(STEP_ADDRESS, STEP_RESET, 32'hFFFF_FFFF, OKAY, {what, ": STEP after READY"});
+    read_expect(TRIM_ADDRESS, TRIM_RESET, 32'hFFFF_FFFF, OKAY, {what, ": TRIM after READY"});
+  endtask
+
+  // SECOND CHANNEL RESET AROUND THE END OF INIT
+  // Cycle 0 begins at the second clk_ch edge after rst_ch_n rises, so the ready flag rises READY_FLAG_EDGE
+  // clk_ch edges after the last edge before that rise. In RTL simulation READY then rises at the second
+  // clk_axi edge after the flag. The first reset is placed so that the flag's edge lies 5 to 7.5 ns before
+  // a clk_axi edge A, and a probe access has its first cycle at A + 1, the first cycle in which READY could
+  // be 1. The second reset falls in init cycle 300, in cycle 520 before the flag rises, or in cycle 521
+  // before or after A. Only the last raises READY, for the probe's first cycle alone.
+  // Resets that are not tied to the flag's edge move a quarter clk_ch period off a rising edge, because
+  // the decision monitor samples at the falling edge and a reset there races it.
+  localparam int READY_FLAG_EDGE = 2 + INIT_CYCLES + 1;
+
+  function automatic string second_reset_name(input int kind);
+    case (kind)
+      0:       return "in init cycle 300";
+      1:       return "in cycle 520, before the ready flag rises";
+      2:       return "as the ready flag rises, before the next clk_axi edge";
+      default: return "as the ready flag rises, after the next clk_axi edge";
+    endcase
+  endfunction
+
+  task automatic second_channel_reset(input int kind, input bit writing);
+    string       probe_name = writing ? string'("CONTROL write") : string'("STEP read");
+    string       what = $sformatf("second rst_ch_n %s, probe %s", second_reset_name(kind), probe_name);
+    real         first_length = CH_RESET_MIN + random_real(0.0, 8.0);
+    real         second_length = CH_RESET_MIN + random_real(0.0, 8.0);
+    real         flag_time;
+    real         gap;
+    real         second_fall;
+    int          release_edge;
+    int          probe_edge;
+    int          expected_edge;
+    logic [31:0] value = random32() & 32'h777;
+    access_t     result;
+
+    // First reset
+    axi_drive_point();
+    release_edge = ch_edge + 8;
+    forever begin
+      flag_time = edge_time(release_edge + READY_FLAG_EDGE);
+      probe_edge = int'($floor((flag_time - SYS_PERIOD / 2.0) / AXI_PERIOD)) + 2;
+      gap = axi_edge_time(probe_edge) - flag_time;
+      if (gap >= 5.0 && gap <= 7.5)
+        break;
+      release_edge++;
+    end
+    #(edge_time(release_edge) + ch_period / 4.0 - first_length - $realtime);
+    pulse_channel_reset(first_length);
+    check(ch_release_edge == release_edge, $sformatf("%s: rst_ch_n rose after clk_ch edge %0d, planned %0d", what,
+                                                     ch_release_edge, release_edge));
+
+    // Second reset and probe
+    case (kind)
+      0:       second_fall = edge_time(release_edge + 2 + 300) + ch_period / 4.0;
+      1:       second_fall = flag_time - ch_period / 4.0;
+      2:       second_fall = flag_time + gap / 2.0;
+      default: second_fall = axi_edge_time(probe_edge) + (ch_period - gap) / 2.0;
+    endcase
+    fork
+      begin
+        while (axi_edge < probe_edge - 1)
+          @(posedge clk_axi);
+        #1;
+        start_access(writing, writing ? CONTROL_ADDRESS : STEP_ADDRESS, writing ? CONTROL_ENABLES : 32'h0, result);
+      end
+      begin
+        #(second_fall - $realtime);
+        pulse_channel_reset(second_length);
+      end
+    join
+
+    // READY found at 0 ends the probe at A + 2, and the one-cycle pulse at A + 3, which is F + 1
+    expected_edge = (kind == 3) ? probe_edge + 3 : probe_edge + 2;
+    if (result.status != ACCESS_DONE)
+      fail($sformatf("%s: the probe %s", what, result.status == ACCESS_HUNG ? string'("hung") : string'("was cut")));
+    else if (result.request_edge != probe_edge)
+      fail($sformatf("%s: probe handshake at %s, expected at A", what, relative_edge("A", result.request_edge - probe_edge)));
+    else if (result.response !== SLVERR || (!writing && result.data !== 32'h0) || result.response_edge != expected_edge)
+      fail($sformatf("%s: probe answered %s%s at %s, expected SLVERR%s at %s", what, response_name(result.response),
+                     writing ? "" : $sformatf(" with 0x%08h", result.data), relative_edge("A", result.response_edge - probe_edge),
+                     writing ? "" : $sformatf(" with 0"), relative_edge("A", expected_edge - probe_edge)));
+    else
+      pass();
+
+    // State after READY
+    wait_channel_ready(what);
+    read_expect(CONTROL_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": CONTROL after READY"});
+    read_expect(STEP_ADDRESS, STEP_RESET, 32'hFFFF_FFFF, OKAY, {what, ": STEP after READY"});
+    write_okay(STEP_ADDRESS, value);
+    read_expect(STEP_ADDRESS, value, 32'hFFFF_FFFF, OKAY, {what, ": STEP written after READY"});
+    write_okay(STEP_ADDRESS, STEP_RESET);
+  endtask
+
+  task automatic channel_reset_edges();
+    // A write at F finds READY at 0 and turns no toggle, so a read between the two keeps the count odd.
+    for (int early = 3; early >= 0; early--) begin
+      control_write_near_fall(early, 1);
+      if (early == 0)
+        read_expect(STEP_ADDRESS, STEP_RESET, 32'hFFFF_FFFF, OKAY, "STEP between the CONTROL writes at F");
+      control_write_near_fall(early, 2);
+    end
+    $display("CONTROL writes with their first cycle at F-3 to F, rst_ch_n low for %0.1f ns", CH_RESET_MIN);
+
+    for (int order = 0; order < 4; order++)
+      held_responses(order % 2 == 1, order >= 2);
+    $display("responses held with RREADY and BREADY low across a following access and rst_ch_n");
+
+    for (int kind = 0; kind < 4; kind++)
+      for (int writing = 1; writing >= 0; writing--)
+        second_channel_reset(kind, writing[0]);
+    $display("second rst_ch_n around the end of the init sweep");
   endtask
 
   task automatic test_resets_bridge();
     access_t result;
+    int      collisions_before;
     int      write_cycles;
     int      read_cycles;
     int      points = (sweep_points > 0) ? sweep_points : 16;
@@ -2235,17 +2838,35 @@
     read_cycles = result.cycles;
     $display("bridge: a channel write takes %0d clk_axi cycles and a read %0d", write_cycles, read_cycles);
     span = real'((write_cycles > read_cycles ? write_cycles : read_cycles) + 5) * AXI_PERIOD;
-    for (int kind = 0; kind < 2; kind++)
-      for (int operation = 0; operation < 4; operation++)
-        for (int i = 0; i < points; i++) begin
-          real offset = (real'(i) + random_real(0.0, 1.0)) * span / real'(points);
-          bridge_reset_point(kind, operation, offset,
-                             $sformatf("%s during a %s of %s, %0.1f ns in", kind == 0 ? "rst_ch_n" : "rst_sys_n",
-                                       operation % 2 == 0 ? "write" : "read", operation < 2 ? "STEP" : "a table row", offset));
-        end
+    for (int operation = 0; operation < 4; operation++)
+      for (int i = 0; i < points; i++) begin
+        real offset = (real'(i) + random_real(0.0, 1.0)) * span / real'(points);
+        bridge_reset_point(operation, offset,
+                           $sformatf("rst_sys_n during a %s of %s, %0.1f ns in", operation % 2 == 0 ? "write" : "read",
+                                     operation < 2 ? "STEP" : "a table row", offset));
+      end
+
+    for (int operation = 0; operation < 4; operation++)
+      channel_reset_sweep(operation % 2 == 0, operation >= 2);
+    channel_reset_at_ready_rise();
+    channel_reset_edges();
+
+    step_value = STEP_RESET;
+    foreach (table_shadow[i])
+      table_shadow[i] = 32'h0;
     write_okay(STEP_ADDRESS, STEP_RESET);
     check_channel_defaults("after the bridge sweep", 1'b0);
     measure_latency("after the bridge sweep");
+
+    // The models invert a histogram count read in the cycle in which its row is written,
+    // so a frame read back exactly shows that no such read was counted.
+    collisions_before = memory_collisions::reads;
+    histogram_check("after the bridge sweep", FRAME_LENGTH, 1'b1, 4);
+    if (memory_collisions::reads == collisions_before)
+      fail("bench: after the bridge sweep: no histogram read met a write of its row while the frame was counted");
+    else
+      $display("after the bridge sweep: %0d reads met a write of their row while the frame was counted",
+               memory_collisions::reads - collisions_before);
   endtask
 
   // RESETS ACROSS FIFO TRAFFIC
@@ -3999,3 +4620,121 @@
   end
 
 endmodule
+
+// SRAM MACRO MODELS
+// These stand in for the kit's models of the two macros, with the same port timing: requests are
+// registered at the rising edge, a write lands at the falling edge, and read data follows the
+// falling edge by 3 ns. The macro leaves undefined an R-port read of the row that the RW port
+// writes in the same cycle, so the model returns that word inverted and counts the read.
+module sram_1rw1r_model #(
+  parameter int ADDRESS_BITS = 9
+) (
+  input  logic                    clk0,
+  input  logic                    csb0,
+  input  logic                    web0,
+  input  logic [3:0]              wmask0,
+  input  logic [ADDRESS_BITS-1:0] addr0,
+  input  logic [31:0]             din0,
+  output logic [31:0]             dout0,
+  input  logic                    clk1,
+  input  logic                    csb1,
+  input  logic [ADDRESS_BITS-1:0] addr1,
+  output logic [31:0]             dout1
+);
+
+  localparam real READ_DELAY = 3.0;
+  localparam real HOLD       = 1.0;
+
+  logic [31:0]             memory [1 << ADDRESS_BITS];
+  logic                    csb0_reg;
+  logic                    web0_reg;
+  logic [3:0]              wmask0_reg;
+  logic [ADDRESS_BITS-1:0] addr0_reg;
+  logic [31:0]             din0_reg;
+  logic                    csb1_reg;
+  logic [ADDRESS_BITS-1:0] addr1_reg;
+  logic                    collision;
+
+  // RW PORT
+  always @(posedge clk0) begin
+    csb0_reg = csb0;
+    web0_reg = web0;
+    wmask0_reg = wmask0;
+    addr0_reg = addr0;
+    din0_reg = din0;
+    #(HOLD) dout0 = 'x;
+  end
+
+  always @(negedge clk0) begin
+    if (!csb0_reg && !web0_reg)
+      for (int b = 0; b < 4; b++)
+        if (wmask0_reg[b])
+          memory[addr0_reg][8 * b +: 8] = din0_reg[8 * b +: 8];
+  end
+
+  always @(negedge clk0) begin
+    if (!csb0_reg && web0_reg)
+      dout0 <= #(READ_DELAY) memory[addr0_reg];
+  end
+
+  // R PORT
+  // The pins are compared at the edge that registers both requests.
+  always @(posedge clk1) begin
+    csb1_reg = csb1;
+    addr1_reg = addr1;
+    collision = !csb0 && !web0 && !csb1 && addr0 == addr1;
+    if (collision)
+      memory_collisions::reads++;
+    #(HOLD) dout1 = 'x;
+  end
+
+  always @(negedge clk1) begin
+    if (!csb1_reg)
+      dout1 <= #(READ_DELAY) (collision ? ~memory[addr1_reg] : memory[addr1_reg]);
+  end
+
+endmodule
+
+module sky130_sram_2kbyte_1rw1r_32x512_8 (
+`ifdef USE_POWER_PINS
+  inout  wire         vccd1,
+  inout  wire         vssd1,
+`endif
+  input  logic        clk0,
+  input  logic        csb0,
+  input  logic        web0,
+  input  logic [3:0]  wmask0,
+  input  logic [8:0]  addr0,
+  input  logic [31:0] din0,
+  output logic [31:0] dout0,
+  input  logic        clk1,
+  input  logic        csb1,
+  input  logic [8:0]  addr1,
+  output logic [31:0] dout1
+);
+
+  sram_1rw1r_model #(.ADDRESS_BITS(9)) u_model (.*);
+
+endmodule
+
+module sky130_sram_1kbyte_1rw1r_32x256_8 (
+`ifdef USE_POWER_PINS
+  inout  wire         vccd1,
+  inout  wire         vssd1,
+`endif
+  input  logic        clk0,
+  input  logic        csb0,
+  input  logic        web0,
+  input  logic [3:0]  wmask0,
+  input  logic [7:0]  addr0,
+  input  logic [31:0] din0,
+  output logic [31:0] dout0,
+  input  logic        clk1,
+  input  logic        csb1,
+  input  logic [7:0]  addr1,
+  output logic [31:0] dout1
+);
+
+  sram_1rw1r_model #(.ADDRESS_BITS(8)) u_model (.*);
+
+endmodule
