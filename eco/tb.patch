Testbench for release 1.1: the AHB outputs follow the transfer in progress up to the first
fab_clk edge of a fabric reset, and reset_fab resets the slave in the middle of transfers.

--- a/tb/aucilla_tst_tb.sv
+++ b/tb/aucilla_tst_tb.sv
@@ -32,6 +32,7 @@
   localparam bit [7:0] ADDRESS_STATUS = 8'h08;
   localparam bit [7:0] ADDRESS_REJECT = 8'h10;
   localparam bit [7:0] ADDRESS_PARITY = 8'h18;
+  localparam bit [7:0] ADDRESS_CONFIG = 8'h20;
 
   // Commands
   localparam bit [7:0] COMMAND_END = 8'h00;
@@ -622,6 +623,18 @@
   int result_waits [int];
   longint result_core_cycle [int];
 
+  // Fabric reset started from a transfer's own phase
+  localparam int MID_RESET_CYCLES = 8;
+  bit trigger_armed;
+  bit trigger_data;
+  int trigger_tag;
+  int trigger_waits;
+  longint edge_zero_cycle;
+  bit release_pending;
+  transfer_t release_transfer;
+  bit trace_on;
+  logic [65:0] bus_trace [longint];
+
   // The other slave's ready changes only at the drive point, so the bus is stable across the edge
   assign ahb_hready = other_active ? other_ready : ahb_hreadyout;
 
@@ -629,6 +642,14 @@
     return data_busy && data_phase.selected && data_phase.trans[1];
   endfunction
 
+  function automatic bit reset_due();
+    if (!trigger_armed)
+      return 1'b0;
+    if (trigger_data)
+      return data_busy && data_phase.tag == trigger_tag && data_waits >= trigger_waits;
+    return address_busy && address_phase.tag == trigger_tag;
+  endfunction
+
   function automatic bit [1:0] reset_adjusted(bit [1:0] expected);
     if (!core_rst_n)
       return fab_edges_core_low >= 4 ? ERROR : ANY;
@@ -638,31 +659,45 @@
   endfunction
 
   always @(fab_drive) begin
-    if (fab_reset_left > 0) begin
-      fab_rst_n = 1'b0;
+    if (!fab_rst_n && fab_reset_left > 0) begin
       fab_reset_left--;
       abort_master();
-      ahb_hsel = 1'b1;
-      ahb_htrans = 2'd2;
-      ahb_hwrite = 1'b1;
-      ahb_haddr = ADDRESS_REQUEST;
-      ahb_hsize = 3'd3;
+      drive_probe_address();
       ahb_hwdata = reset_probe_data;
       other_active = 1'b0;
     end else begin
       if (!fab_rst_n) begin
         fab_rst_n = 1'b1;
         abort_master();
+        if (release_pending) begin
+          address_phase = release_transfer;
+          address_busy = 1'b1;
+          release_pending = 1'b0;
+        end
       end else if (!address_busy && master_queue.size() > 0) begin
         address_phase = master_queue.pop_front();
         address_busy = 1'b1;
       end
+
+      // Assert the reset here but keep the bus running up to edge 0
+      if (fab_rst_n && reset_due()) begin
+        fab_reset_left = MID_RESET_CYCLES;
+        trigger_armed = 1'b0;
+      end
+      if (fab_rst_n && fab_reset_left > 0) begin
+        fab_rst_n = 1'b0;
+        fab_reset_left--;
+        edge_zero_cycle = fab_cycle;
+      end
+
       if (address_busy) begin
         ahb_hsel = address_phase.selected;
         ahb_htrans = address_phase.trans;
         ahb_haddr = address_phase.address;
         ahb_hwrite = address_phase.write;
         ahb_hsize = address_phase.size;
+      end else if (!fab_rst_n) begin
+        drive_probe_address();
       end else begin
         ahb_hsel = 1'($urandom);
         ahb_htrans = 2'd0;
@@ -672,6 +707,8 @@
       end
       if (data_busy && data_phase.write && data_phase.trans[1])
         ahb_hwdata = data_phase.data;
+      else if (!fab_rst_n)
+        ahb_hwdata = reset_probe_data;
       else
         ahb_hwdata = {$urandom, $urandom};
       other_active = data_busy && data_phase.other;
@@ -681,6 +718,14 @@
     end
   end
 
+  task automatic drive_probe_address();
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'd2;
+    ahb_hwrite = 1'b1;
+    ahb_haddr = ADDRESS_REQUEST;
+    ahb_hsize = 3'd3;
+  endtask
+
   task automatic abort_master();
     foreach (master_queue[i])
       result_response[master_queue[i].tag] = ABORTED;
@@ -697,15 +742,21 @@
     other_cycles = 0;
   endtask
 
+  // The next edge still ends the data phase in progress when it is edge 0 of
+  // a fabric reset, but it takes an address phase only if it samples fab_rst_n
+  // high. From edge 0 on the master drops whatever is left.
   always @(fab_sample) begin
     bit ready;
     ready = ahb_hready;
     if (fab_checks_on && !scan_checks_off)
       monitor();
-    if (fab_rst_n && !fab_low_at_edge) begin
-      if (ready) begin
-        if (data_busy)
-          complete_data_phase();
+    if (trace_on)
+      bus_trace[fab_cycle] = {ahb_hreadyout, ahb_hresp, ahb_hrdata};
+    if (ready) begin
+      if (data_busy && !fab_low_at_edge)
+        complete_data_phase();
+      data_busy = 1'b0;
+      if (fab_rst_n) begin
         data_busy = address_busy;
         data_phase = address_phase;
         address_busy = 1'b0;
@@ -718,10 +769,12 @@
           data_expect_reset = dut_data_phase() && data_expect != data_phase.response;
           data_wait_limit = data_expect_reset ? 4095 : data_phase.wait_limit;
         end
-      end else begin
-        data_waits++;
       end
+    end else if (!fab_low_at_edge) begin
+      data_waits++;
     end
+    if (!fab_rst_n)
+      abort_master();
   end
 
   task automatic complete_data_phase();
@@ -729,6 +782,10 @@
     result_data[data_phase.tag] = ahb_hrdata;
     result_waits[data_phase.tag] = data_waits;
     result_core_cycle[data_phase.tag] = core_cycle;
+
+    // Count a write that ends at edge 0 as aborted, because its requests are discarded
+    if (!fab_rst_n && data_phase.write && !data_error)
+      result_response[data_phase.tag] = ABORTED;
   endtask
 
   task automatic monitor();
@@ -1656,6 +1713,189 @@
     wait_frames(2);
   endtask
 
+  // Fabric reset in mid-transfer
+  localparam logic [65:0] BUS_IDLE = {2'b10, 64'd0};
+  localparam logic [65:0] BUS_WAIT = {2'b00, 64'd0};
+  localparam logic [65:0] BUS_ERROR_FIRST = {2'b01, 64'd0};
+  localparam logic [63:0] CONFIG_VALUE = 64'(SLOTS) | (64'(PORTS) << 8);
+  localparam int HELD_FILLERS = 12;
+  localparam int MID_RESET_WATCHDOG_US = 6;
+
+  function automatic logic [31:0] request_add(int in_port, int in_slot, int out_port, int out_slot);
+    return {4'd1, 1'b0, 3'(in_port), 2'd0, 6'(in_slot), 5'd0, 3'(out_port), 2'd0, 6'(out_slot)};
+  endfunction
+
+  function automatic logic [31:0] request_remove(int out_port, int out_slot);
+    return {4'd2, 17'd0, 3'(out_port), 2'd0, 6'(out_slot)};
+  endfunction
+
+  function automatic string edge_name(int index);
+    if (index < 0)
+      return "the edge before edge 0";
+    if (index == 0)
+      return "edge 0";
+    if (index < MID_RESET_CYCLES)
+      return $sformatf("reset edge %0d", index);
+    if (index == MID_RESET_CYCLES)
+      return "the release edge";
+    return $sformatf("edge %0d of the write after release", index - MID_RESET_CYCLES);
+  endfunction
+
+  task automatic check_bus_at(string label, int index, logic [65:0] expected);
+    logic [65:0] seen;
+    seen = 'x;
+    if (bus_trace.exists(edge_zero_cycle + index))
+      seen = bus_trace[edge_zero_cycle + index];
+    if (seen !== expected)
+      fail($sformatf("fabric reset %s: %s sampled hreadyout %b hresp %b hrdata %h, expected %b %b %h", label,
+                     edge_name(index), seen[65], seen[64], seen[63:0], expected[65], expected[64],
+                     expected[63:0]));
+  endtask
+
+  // Set the reset point and the write that the release edge takes
+  task automatic arm_mid_reset(int tag, bit in_data, int waits, logic [31:0] first_request);
+    release_transfer = make_write({REQUEST_NOP, first_request}, OKAY, 8);
+    next_tag++;
+    release_transfer.tag = next_tag;
+    release_pending = 1'b1;
+    trigger_tag = tag;
+    trigger_data = in_data;
+    trigger_waits = waits;
+    bus_trace.delete();
+    trace_on = 1'b1;
+    trigger_armed = 1'b1;
+  endtask
+
+  task automatic check_mid_reset(string label, logic [65:0] previous, logic [65:0] at_edge_zero);
+    int cycles;
+    int waits;
+    int index;
+
+    // Wait for the reset point
+    cycles = 0;
+    while (trigger_armed && !result_response.exists(trigger_tag) && cycles < 2000) begin
+      @(fab_sample);
+      cycles++;
+    end
+    if (trigger_armed) begin
+      fail($sformatf("fabric reset %s: transfer %0d ended before its reset point", label, trigger_tag));
+      trigger_armed = 1'b0;
+      release_pending = 1'b0;
+      trace_on = 1'b0;
+      return;
+    end
+    $display("bench: fabric reset %s, fab_rst_n low from fabric cycle %0d", label, edge_zero_cycle);
+    wait_result(release_transfer.tag);
+    trace_on = 1'b0;
+
+    // Check the edges up to release
+    check_bus_at(label, -1, previous);
+    check_bus_at(label, 0, at_edge_zero);
+    for (index = 1; index <= MID_RESET_CYCLES; index++)
+      check_bus_at(label, index, BUS_IDLE);
+
+    // Check the write taken at the release edge
+    waits = 0;
+    index = MID_RESET_CYCLES + 1;
+    while (waits < 8 && bus_trace.exists(edge_zero_cycle + index)
+           && bus_trace[edge_zero_cycle + index] === BUS_WAIT) begin
+      waits++;
+      index++;
+    end
+    check_bus_at(label, index, BUS_IDLE);
+    if (result_response[release_transfer.tag] != OKAY)
+      fail($sformatf("fabric reset %s: write taken at the release edge did not end OKAY", label));
+    $display("bench: fabric reset %s, write after release ended after %0d wait states", label, waits);
+  endtask
+
+  task automatic check_counts(string label, logic [63:0] previous, int executed, int branches);
+    logic [63:0] value;
+    wait_fab_cycles(24);
+    wait_idle_status(value);
+    if (value[63:48] != previous[63:48] + 16'(executed) || value[25:16] != previous[25:16] + 10'(branches))
+      fail($sformatf("fabric reset %s: STATUS %s after %s, expected %0d more executed and %0d more branches",
+                     label, status_text(value), status_text(previous), executed, branches));
+  endtask
+
+  task automatic run_mid_reset();
+    logic [63:0] status;
+    logic [63:0] value;
+    transfer_t transfer;
+    int fillers [$];
+    int tag;
+    int written;
+    int removed;
+    string label;
+    $display("bench: core cycle %0d, fabric resets in mid-transfer", core_cycle);
+
+    // Fill output port 0 from input port 1
+    // After the CLEAR first fit puts output slot k at internal slot k, so the
+    // removes of the highest slots below search longest and keep the FIFO full.
+    drain_bus();
+    wait_idle_status(status);
+    write_pair(REQUEST_CLEAR, request_add(1, 0, 0, 0));
+    for (int slot = 1; slot < SLOTS; slot += 2)
+      write_pair(request_add(1, slot, 0, slot),
+                 slot + 1 < SLOTS ? request_add(1, slot + 1, 0, slot + 1) : REQUEST_NOP);
+    wait_done({status[63:48] + 16'(SLOTS + 1), 22'd0, 10'(SLOTS), 16'd0}, 64'hffff_0000_03ff_0007, 64'd0, 64'd0);
+
+    // Address phase at edge 0 behind a write that ends there
+    label = "in the address phase of a CONFIG read";
+    wait_idle_status(status);
+    push(make_write({request_add(2, 2, 1, 2), request_add(2, 1, 1, 1)}, OKAY, 0), tag);
+    push(make_read(ADDRESS_CONFIG, 64'd0, 64'd0), tag);
+    arm_mid_reset(tag, 1'b0, 0, request_add(4, 0, 3, 0));
+    check_mid_reset(label, BUS_IDLE, BUS_IDLE);
+    check_counts(label, status, 1, 1);
+
+    // Held write at edge 0
+    label = "in a held write";
+    wait_idle_status(status);
+    for (int index = 0; index < HELD_FILLERS; index++) begin
+      push(make_write({request_remove(0, SLOTS - 2 - 2 * index), request_remove(0, SLOTS - 1 - 2 * index)}, OKAY,
+                      4095), tag);
+      fillers.push_back(tag);
+    end
+    push(make_write({request_add(5, 1, 4, 1), request_add(5, 0, 4, 0)}, OKAY, 4095), tag);
+    arm_mid_reset(tag, 1'b1, 2, request_add(4, 1, 3, 1));
+    check_mid_reset(label, BUS_WAIT, BUS_WAIT);
+
+    // Only removes from writes that ended OKAY may run, and at most eight writes are unread
+    written = 0;
+    foreach (fillers[index])
+      if (result_response[fillers[index]] == OKAY)
+        written++;
+    wait_fab_cycles(24);
+    wait_idle_status(value);
+    removed = int'(16'(value[63:48] - status[63:48] - 16'd1));
+    $display("bench: fabric reset %s, %0d removes of %0d written ran", label, removed, 2 * written);
+    if (removed < 2 * (written - 8) || removed > 2 * written
+        || value[25:16] != status[25:16] - 10'(removed) + 10'd1)
+      fail($sformatf("fabric reset %s: STATUS %s after %s with %0d remove writes ended OKAY", label,
+                     status_text(value), status_text(status), written));
+
+    // Data phase of a read at edge 0
+    label = "in the data phase of a CONFIG read";
+    wait_idle_status(status);
+    push(make_read(ADDRESS_CONFIG, CONFIG_VALUE, {64{1'b1}}), tag);
+    arm_mid_reset(tag, 1'b1, 0, request_add(4, 2, 3, 2));
+    check_mid_reset(label, BUS_IDLE, {2'b10, CONFIG_VALUE});
+    if (result_response[tag] != OKAY || result_data[tag] !== CONFIG_VALUE)
+      fail($sformatf("fabric reset %s: read ended with %h, expected OKAY with %h", label, result_data[tag],
+                     CONFIG_VALUE));
+    check_counts(label, status, 1, 1);
+
+    // First ERROR cycle at edge 0
+    label = "in the first cycle of an ERROR response";
+    wait_idle_status(status);
+    transfer = make_write({request_add(6, 1, 5, 1), request_add(6, 0, 5, 0)}, ERROR, 0);
+    transfer.address = ADDRESS_STATUS;
+    push(transfer, tag);
+    arm_mid_reset(tag, 1'b1, 0, request_add(4, 3, 3, 3));
+    check_mid_reset(label, BUS_IDLE, BUS_ERROR_FIRST);
+    check_counts(label, status, 1, 1);
+  endtask
+
   // Main
   initial begin
     logic [63:0] header;
@@ -1737,6 +1977,13 @@
     next_tag = 0;
     fab_reset_left = 0;
     reset_probe_data = 64'd0;
+    trigger_armed = 1'b0;
+    trigger_data = 1'b0;
+    trigger_tag = 0;
+    trigger_waits = 0;
+    edge_zero_cycle = 0;
+    release_pending = 1'b0;
+    trace_on = 1'b0;
     pc = 0;
     reprovision_marked = 1'b0;
     reset_ports = 64'd0;
@@ -1777,9 +2024,11 @@
     end
     watchdog_us = int'(header[31:0]);
 
-    // Extend the watchdog over the reswap sequence
+    // Extend the watchdog over the sequences that follow the script
     if (test_name == "swap")
       watchdog_us += RESWAP_WATCHDOG_US;
+    if (test_name == "reset_fab")
+      watchdog_us += MID_RESET_WATCHDOG_US;
     $display("bench: run %s, SLOTS %0d, core period %.3f ns, fabric period %.1f ns", test_name, SLOTS,
              core_period, FAB_PERIOD);
 
@@ -1799,6 +2048,8 @@
     run_script();
     if (test_name == "swap")
       run_reswap();
+    if (test_name == "reset_fab")
+      run_mid_reset();
     drain_frames();
     $display("FIGURE cycles %0d", core_cycle);
     if (errors == 0) begin
