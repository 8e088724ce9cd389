// Request FIFO

module tst_req_fifo (
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        scan_mode,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic        write_ready,
  output logic        core_in_reset,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        read_pop,
  output logic        read_valid,
  output logic [63:0] read_data,

  output logic        fab_link_rst,
  output logic        core_link_rst
);

  // Fabric side state
  logic        link_request_q;
  logic [3:0]  write_pointer_q;
  logic [3:0]  write_gray_q;
  /* verilator lint_off MULTIDRIVEN */
  logic [7:0][63:0] entry_q;
  /* verilator lint_on MULTIDRIVEN */
  logic        core_reset_seen;
  logic        core_link_seen;
  logic [3:0]  read_gray_seen;

  // Core side state
  logic        core_link_rst_q;
  logic [3:0]  read_pointer_q;
  logic [3:0]  read_gray_q;
  logic        link_request_seen;
  logic [3:0]  write_gray_seen;

  // Carry each side's state across
  tst_sync u_core_reset_sync (
    .clk (fab_clk),
    .d   (core_rst),
    .q   (core_reset_seen)
  );

  tst_sync u_core_link_sync (
    .clk (fab_clk),
    .d   (core_link_rst_q),
    .q   (core_link_seen)
  );

  tst_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk (fab_clk),
    .d   (read_gray_q),
    .q   (read_gray_seen)
  );

  tst_sync u_link_request_sync (
    .clk (core_clk),
    .d   (link_request_q),
    .q   (link_request_seen)
  );

  tst_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray_q),
    .q   (write_gray_seen)
  );

  // Ask the core side for a link reset
  always_ff @(posedge fab_clk) begin
    link_request_q <= fab_rst || core_reset_seen;
  end

  // The fabric side clears its pointer only once the core side is seen in
  // reset, so the core side never sees the pointer move while it runs.
  assign fab_link_rst = core_link_seen;
  assign core_in_reset = core_reset_seen;

  // Write side
  logic [3:0]  write_pointer_next;
  logic        full;

  assign write_pointer_next = write_pointer_q + 4'd1;
  assign full = write_gray_q == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write_ready = !fab_link_rst && !full;

  always_ff @(posedge fab_clk) begin
    if (fab_link_rst) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else if (write) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Give each entry its own gate, open only for its own write or a link
  // reset, in place of a bank gate and a hold mux. The entries have no
  // reset, because the core side reads an entry only once the synchronized
  // write pointer has passed it.
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = write && write_pointer_q[2:0] == 3'(i);

    tst_clock_gate u_entry_gate (
      .clk         (fab_clk),
      .enable      (entry_write || fab_link_rst),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q[i] <= write_data;
    end
  end

  // Hold the core side while its domain is in reset or the fabric asks
  always_ff @(posedge core_clk) begin
    core_link_rst_q <= core_rst || link_request_seen;
  end

  assign core_link_rst = core_link_rst_q;

  // Read side
  logic [3:0]  read_pointer_next;

  assign read_pointer_next = read_pointer_q + 4'd1;

  always_ff @(posedge core_clk) begin
    if (core_link_rst_q) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
    end else if (read_pop) begin
      read_pointer_q <= read_pointer_next;
      read_gray_q <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Entries are read only behind the synchronized write pointer
  assign read_valid = !core_link_rst_q && read_gray_q != write_gray_seen;
  assign read_data = entry_q[read_pointer_q[2:0]];

endmodule
