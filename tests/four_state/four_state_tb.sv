// Aucilla-TST four-state reset check

`timescale 1ns/1ps

module four_state_tb;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b0;
  logic [511:0] ing_data = '0;
  logic [7:0] ing_valid = '0;
  logic [7:0] ing_parity = '0;
  logic ing_sof = 1'b0;
  logic ing_swap = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd3;
  logic [63:0] ahb_hwdata = '0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [511:0] egr_data;
  wire [7:0] egr_valid;
  wire [7:0] egr_parity;
  wire egr_sof;
  wire ahb_hreadyout;
  wire [63:0] ahb_hrdata;
  wire ahb_hresp;
  wire [15:0] scan_out;
  wire ahb_hready = ahb_hreadyout;

  aucilla_tst dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .fab_clk(fab_clk), .fab_rst_n(fab_rst_n),
    .ing_data(ing_data), .ing_valid(ing_valid), .ing_parity(ing_parity), .ing_sof(ing_sof), .ing_swap(ing_swap),
    .egr_data(egr_data), .egr_valid(egr_valid), .egr_parity(egr_parity), .egr_sof(egr_sof),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready), .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Clocks at the functional periods
  always #0.4545 core_clk = ~core_clk;
  always #1.25 fab_clk = ~fab_clk;

  integer core_cycle = 0;
  integer core_edges_in_reset = 0;
  integer fab_edges_in_reset = 0;
  integer unknown = 0;
  integer checked = 0;
  integer position = 0;

  task report_unknown(input [8*16-1:0] name, input integer bits);
    begin
      unknown = unknown + 1;
      if (unknown <= 10)
        $display("four_state: %0s has %0d unknown bits at core cycle %0d", name, bits, core_cycle);
    end
  endtask

  function integer count_unknown(input [511:0] value);
    integer i;
    begin
      count_unknown = 0;
      for (i = 0; i < 512; i = i + 1)
        if (value[i] === 1'bx || value[i] === 1'bz)
          count_unknown = count_unknown + 1;
    end
  endfunction

  // Core outputs from the first edge of the core reset on
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (!core_rst_n)
      core_edges_in_reset <= core_edges_in_reset + 1;
  end

  always @(negedge core_clk) begin
    if (core_edges_in_reset >= 1) begin
      checked = checked + 1;
      if (count_unknown({504'd0, egr_valid}) != 0) report_unknown("egr_valid", count_unknown({504'd0, egr_valid}));
      if (count_unknown({504'd0, egr_parity}) != 0) report_unknown("egr_parity", count_unknown({504'd0, egr_parity}));
      if (count_unknown({511'd0, egr_sof}) != 0) report_unknown("egr_sof", 1);
      if (count_unknown(egr_data) != 0) report_unknown("egr_data", count_unknown(egr_data));
      if (count_unknown({496'd0, scan_out}) != 0) report_unknown("scan_out", count_unknown({496'd0, scan_out}));
    end
  end

  // Fabric outputs from the first edge of the fabric reset on
  always @(posedge fab_clk)
    if (!fab_rst_n)
      fab_edges_in_reset <= fab_edges_in_reset + 1;

  always @(negedge fab_clk) begin
    if (fab_edges_in_reset >= 1) begin
      if (count_unknown({511'd0, ahb_hreadyout}) != 0) report_unknown("ahb_hreadyout", 1);
      if (count_unknown({511'd0, ahb_hresp}) != 0) report_unknown("ahb_hresp", 1);
      if (count_unknown({448'd0, ahb_hrdata}) != 0) report_unknown("ahb_hrdata", count_unknown({448'd0, ahb_hrdata}));
    end
  end

  // Valid ingress words and frame pulses after the reset
  always @(negedge core_clk) begin
    if (core_rst_n) begin
      position = (position + 1) % 128;
      ing_sof <= position == 0;
      if (position % 2 == 0) begin
        ing_data <= {16{$random}};
        ing_valid <= 8'hff;
        ing_parity <= 8'h00;
      end
    end
  end

  initial begin
    $display("four_state: both resets at their minimum length, then three frames");

    // Assert the core reset with an edge, so that its synchronizer sets at once
    #0.1 core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    wait (fab_edges_in_reset >= 8);
    @(negedge fab_clk) fab_rst_n = 1'b1;

    // Read STATUS and CONFIG once the fabric sees the core out of reset
    repeat (12) @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = 8'h08;
    @(negedge fab_clk) ahb_haddr = 8'h20;
    @(negedge fab_clk) ahb_htrans = 2'd0;
    ahb_hsel = 1'b0;
    repeat (3 * 128) @(posedge core_clk);
    $display("four_state: %0d core cycles checked, %0d with unknown outputs", checked, unknown);
    if (unknown == 0 && checked > 300)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
