// Ingress time-stage port

module tst_ingress_port (
  input  logic        clk,
  input  logic        port_clk,
  input  logic        read_clk,
  input  logic        rst,
  input  logic        scan_mode,
  input  logic [63:0] ing_data,
  input  logic        ing_valid,
  input  logic        ing_parity,
  input  logic        write,
  input  logic [5:0]  write_slot,
  input  logic        write_page,
  output logic        open,
  output logic        parity_error,
  input  logic        read_enable,
  input  logic [5:0]  read_slot,
  input  logic        read_page,
  output logic [63:0] read_data,
  output logic        read_valid
);

  localparam int PART_SIZE = 16;
  localparam int PARTS = 128 / PART_SIZE;

  logic [63:0]  data_q;
  logic         valid_q;
  logic         parity_q;
  logic         parity_error_q;
  logic         any_valid_q;
  logic         read_enable_q;
  logic [5:0]   read_slot_q;
  logic         lookup_valid_q;
  logic         read_valid_q;
  logic [63:0]  read_data_q;

  logic [127:0] valid_array;
  logic         port_gated_clk;
  logic [63:0]  ram_read_data;

  // Sample every cycle. Each word is held for two cycles, so the write
  // cycle always sees the word sampled in the cycle before. Only the valid
  // bit is reset, because data and parity are used only behind it.
  always_ff @(posedge port_clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= ing_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    data_q   <= ing_data;
    parity_q <= ing_parity;
  end

  // Check parity once per word. No reset is needed, because valid_q holds
  // the result low from the second edge of a reset.
  always_ff @(posedge port_clk) begin
    parity_error_q <= write & valid_q & (^{data_q, parity_q});
  end

  // Keep the port's gate open while a valid word arrives or either page still
  // holds one. A count of invalid writes does not serve, because a phase
  // change of ing_sof leaves some slots of a page unwritten.
  always_ff @(posedge port_gated_clk) begin
    if (rst) begin
      any_valid_q <= 1'b0;
    end else begin
      any_valid_q <= |valid_array;
    end
  end

  assign open = valid_q | any_valid_q;

  tst_clock_gate u_gate (
    .clk         (clk),
    .enable      (open | rst),
    .test_enable (scan_mode),
    .gated_clk   (port_gated_clk)
  );

  // Write the valid bit of every slot. Each part of 16 slots has its own
  // gate, open only for a write into the part, so that a write clocks 16
  // flip-flops and not 128. The part gates take the port gate's enable into
  // their own and sit beside it on the free clock, because a gate below a
  // gate left the tree builder balancing two levels of gates, and hold repair
  // paid for it.
  for (genvar k = 0; k < PARTS; k++) begin : g_part
    logic [PART_SIZE-1:0] valid_array_q;
    logic                 part_write;
    logic                 part_clk;

    assign part_write = write && {write_page, write_slot[5:4]} == 3'(k);

    tst_clock_gate u_gate_part (
      .clk         (clk),
      .enable      ((open & part_write) | rst),
      .test_enable (scan_mode),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      if (rst) begin
        valid_array_q <= '0;
      end else if (part_write) begin
        valid_array_q[write_slot[3:0]] <= valid_q;
      end
    end

    assign valid_array[PART_SIZE*k +: PART_SIZE] = valid_array_q;
  end

  // Frame memory, written only with valid words
  tst_ram_1r1w u_ram (
    .clk        (port_gated_clk),
    .write      (write & valid_q),
    .write_addr ({write_page, write_slot}),
    .write_data (data_q),
    .read       (read_enable_q),
    .read_addr  ({read_page, read_slot_q}),
    .read_data  (ram_read_data)
  );

  // Read pipeline, stages t+1 to t+3. The slot and the data are used only
  // behind the enable and valid bits, so they have no reset.
  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_enable_q  <= 1'b0;
      lookup_valid_q <= 1'b0;
      read_valid_q   <= 1'b0;
    end else begin
      read_enable_q  <= read_enable;
      lookup_valid_q <= read_enable_q & valid_array[{read_page, read_slot_q}];
      read_valid_q   <= lookup_valid_q;
    end
  end

  always_ff @(posedge read_clk) begin
    read_slot_q <= read_slot;
    read_data_q <= ram_read_data;
  end

  assign parity_error = parity_error_q;
  assign read_data    = read_data_q;
  assign read_valid   = read_valid_q;

endmodule
