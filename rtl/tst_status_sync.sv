// Status handshake

module tst_status_sync (
  input  logic         core_clk,
  input  logic         core_link_rst,
  input  logic         scan_mode,
  input  logic [191:0] status_in,

  input  logic         fab_clk,
  input  logic         fab_link_rst,
  output logic [191:0] status_out
);

  logic [191:0] snapshot_q;
  logic         request_q;
  logic         acknowledge_seen;

  logic [191:0] status_out_q;
  logic         acknowledge_q;
  logic         request_seen;

  tst_sync u_acknowledge_sync (
    .clk (core_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_seen)
  );

  tst_sync u_request_sync (
    .clk (fab_clk),
    .d   (request_q),
    .q   (request_seen)
  );

  // Take a new snapshot once the last one is acknowledged
  logic         snapshot_free;

  assign snapshot_free = acknowledge_seen == request_q;

  always_ff @(posedge core_clk) begin
    if (core_link_rst) begin
      request_q <= 1'b0;
    end else if (snapshot_free) begin
      request_q <= !request_q;
    end
  end

  // The snapshot has no reset. The fabric side may be capturing it when the
  // core side enters reset, so it must stay still until the next request.
  // It takes a clock edge only when it loads, so that it costs no clock
  // power between snapshots. The gate is open in scan mode.
  logic         snapshot_clock_enable;
  logic         snapshot_clk;

  assign snapshot_clock_enable = !core_link_rst && snapshot_free;

  tst_clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (snapshot_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!core_link_rst && snapshot_free) begin
      snapshot_q <= status_in;
    end
  end

  // Capture the snapshot behind the synchronized request. The capture
  // registers take a clock edge only on a request or a link reset.
  logic         capture_clock_enable;
  logic         capture_clk;

  assign capture_clock_enable = fab_link_rst || request_seen != acknowledge_q;

  tst_clock_gate u_capture_gate (
    .clk         (fab_clk),
    .enable      (capture_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (fab_link_rst) begin
      acknowledge_q <= 1'b0;
      status_out_q <= '0;
    end else if (request_seen != acknowledge_q) begin
      acknowledge_q <= request_seen;
      status_out_q <= snapshot_q;
    end
  end

  assign status_out = status_out_q;

endmodule
