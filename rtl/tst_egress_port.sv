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

  localparam int PART_SIZE = 16;
  localparam int PARTS = 128 / PART_SIZE;

  logic [3:0]   enable_q;
  logic [5:0]   write_slot_q;
  logic         read_valid_q;
  logic [63:0]  egr_data_q;
  logic         egr_valid_q;
  logic         egr_parity_q;

  logic [127:0] valid_array;
  logic         port_gated_clk;
  logic         write_enable;
  logic [63:0]  ram_read_data;

  tst_clock_gate u_gate (
    .clk         (clk),
    .enable      (open | rst),
    .test_enable (scan_mode),
    .gated_clk   (port_gated_clk)
  );

  // Delay the output enable from t+1 to the write at t+5. The slot is used
  // only behind the enable, so it has no reset.
  always_ff @(posedge port_gated_clk) begin
    if (rst) begin
      enable_q <= '0;
    end else begin
      enable_q <= {enable_q[2:0], output_enable};
    end
  end

  always_ff @(posedge port_gated_clk) begin
    write_slot_q <= write_slot;
  end

  assign write_enable = enable_q[3];

  always_ff @(posedge port_gated_clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= valid_array[{read_page, read_slot}];
    end
  end

  // Set valid bits as written and clear them as read. A write wins over a
  // clear of the same entry, which only a frame phase change can cause.
  // Each part of 16 slots has its own gate, open only for a write or a
  // clear in the part. It takes the port gate's enable into its own and
  // sits beside the port gate on the free clock.
  for (genvar k = 0; k < PARTS; k++) begin : g_part
    logic [PART_SIZE-1:0] valid_array_q;
    logic                 part_clear;
    logic                 part_write;
    logic                 part_clk;

    assign part_clear = read && {read_page, read_slot[5:4]} == 3'(k);
    assign part_write = write_enable && {write_page, write_slot_q[5:4]} == 3'(k);

    tst_clock_gate u_gate_part (
      .clk         (clk),
      .enable      ((open & (part_clear | part_write)) | rst),
      .test_enable (scan_mode),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      if (rst) begin
        valid_array_q <= '0;
      end else begin
        if (part_clear) begin
          valid_array_q[read_slot[3:0]] <= 1'b0;
        end
        if (part_write) begin
          valid_array_q[write_slot_q[3:0]] <= write_valid;
        end
      end
    end

    assign valid_array[PART_SIZE*k +: PART_SIZE] = valid_array_q;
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
