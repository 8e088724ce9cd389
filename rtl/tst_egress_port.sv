// Egress time-stage port

module tst_egress_port (
  input  logic        clk,
  input  logic        port_clk,
  input  logic        rst,
  input  logic        scan_mode,
  input  logic        open,
  input  logic        output_enable,
  input  logic [5:0]  write_slot,
  input  logic        write_page,
  input  logic [63:0] write_data,
  input  logic        write_valid,
  input  logic        read,
  input  logic [5:0]  read_slot,
  input  logic        read_page,
  output logic [63:0] egr_data,
  output logic        egr_valid,
  output logic        egr_parity
);

  logic [3:0]   enable_q;
  logic [5:0]   write_slot_q;
  logic [127:0] valid_array_q;
  logic         read_valid_q;
  logic [63:0]  egr_data_q;
  logic         egr_valid_q;
  logic         egr_parity_q;

  logic         port_gated_clk;
  logic         write_enable;
  logic [63:0]  ram_read_data;

  tst_clock_gate u_gate (
    .clk         (clk),
    .enable      (open | rst),
    .test_enable (scan_mode),
    .gated_clk   (port_gated_clk)
  );

  // Delay the output enable from t+1 to the write at t+5
  always_ff @(posedge port_gated_clk) begin
    if (rst) begin
      enable_q     <= '0;
      write_slot_q <= '0;
    end else begin
      enable_q     <= {enable_q[2:0], output_enable};
      write_slot_q <= write_slot;
    end
  end

  assign write_enable = enable_q[3];

  // Set valid bits as written and clear them as read. A write wins over a
  // clear of the same entry, which only a frame phase change can cause.
  always_ff @(posedge port_gated_clk) begin
    if (rst) begin
      valid_array_q <= '0;
      read_valid_q  <= 1'b0;
    end else begin
      read_valid_q <= valid_array_q[{read_page, read_slot}];
      if (read) begin
        valid_array_q[{read_page, read_slot}] <= 1'b0;
      end
      if (write_enable) begin
        valid_array_q[{write_page, write_slot_q}] <= write_valid;
      end
    end
  end

  // Frame memory
  tst_ram_1r1w u_ram (
    .clk        (port_gated_clk),
    .write      (write_enable & write_valid),
    .write_addr ({write_page, write_slot_q}),
    .write_data (write_data),
    .read       (read),
    .read_addr  ({read_page, read_slot}),
    .read_data  (ram_read_data)
  );

  // Output register, loaded in the cycle after each read
  always_ff @(posedge port_clk) begin
    if (rst) begin
      egr_data_q   <= '0;
      egr_valid_q  <= 1'b0;
      egr_parity_q <= 1'b0;
    end else if (!read) begin
      egr_data_q   <= read_valid_q ? ram_read_data : '0;
      egr_valid_q  <= read_valid_q;
      egr_parity_q <= read_valid_q & (^ram_read_data);
    end
  end

  assign egr_data   = egr_data_q;
  assign egr_valid  = egr_valid_q;
  assign egr_parity = egr_parity_q;

endmodule
