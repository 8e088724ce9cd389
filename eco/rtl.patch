AHB-Lite outputs from registers: the raw fab_rst_n pin no longer reaches ahb_hreadyout,
ahb_hresp or ahb_hrdata, and the request FIFO write is closed by the reset in the slave.

--- a/rtl/tst_ahb_slave.sv
+++ b/rtl/tst_ahb_slave.sv
@@ -86,7 +86,8 @@
   assign accept = write_phase_q && write_ready && !core_in_reset;
   assign refuse = write_phase_q && !accept && (core_in_reset || armed);
 
-  assign write = accept;
+  // Keep the FIFO closed from the first cycle of the reset
+  assign write = accept && !fab_rst;
   assign write_data = ahb_hwdata;
 
   always_ff @(posedge fab_clk) begin
@@ -103,9 +104,11 @@
     end
   end
 
-  // Drive the data phase response, idle from the first cycle of the reset
-  assign ahb_hreadyout = fab_rst || (!error_first_q && !(write_phase_q && !accept));
-  assign ahb_hresp = !fab_rst && (error_first_q || error_second_q || refuse);
-  assign ahb_hrdata = fab_rst ? '0 : hrdata_q;
+  // Drive the data phase response from the registers
+  // The raw reset reaches no output. The registers clear on the first fab_clk edge of the reset, and that gives
+  // the idle response, so the chip times no reset path into its AHB interconnect.
+  assign ahb_hreadyout = !error_first_q && !(write_phase_q && !accept);
+  assign ahb_hresp = error_first_q || error_second_q || refuse;
+  assign ahb_hrdata = hrdata_q;
 
 endmodule
--- a/rtl/tst_req_fifo.sv
+++ b/rtl/tst_req_fifo.sv
@@ -82,7 +82,7 @@
 
   assign write_pointer_next = write_pointer_q + 4'd1;
   assign full = write_gray_q == {~read_gray_seen[3:2], read_gray_seen[1:0]};
-  assign write_ready = !fab_rst && !fab_link_rst && !full;
+  assign write_ready = !fab_link_rst && !full;
 
   always_ff @(posedge fab_clk) begin
     if (fab_link_rst) begin
