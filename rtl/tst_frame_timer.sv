// Frame timer

module tst_frame_timer #(
  parameter int SLOTS = 64
) (
  input  logic       clk,
  input  logic       ingress_port_clk,
  input  logic       egress_port_clk,
  input  logic       rst,
  input  logic       ing_sof,
  input  logic       ing_swap,
  input  logic       armed,
  input  logic       replay_busy,
  input  logic       active_nonempty,
  output logic       frame_start,
  output logic       swap_request,
  output logic       ingress_write,
  output logic [5:0] ingress_slot,
  output logic       ingress_page,
  output logic [6:0] slot_t,
  output logic [6:0] slot_t_next,
  output logic       slot_jump,
  output logic       frame_next,
  output logic       ingress_read_page,
  output logic       egress_write_page,
  output logic       egress_read,
  output logic [5:0] egress_slot,
  output logic       egress_page,
  output logic       read_open,
  output logic       egress_open,
  output logic       egr_sof
);

  localparam int N = 2 * SLOTS;
  localparam logic [6:0] LAST = 7'(N - 1);
  localparam logic [2:0] DRAIN_FRAMES = 3'd4;

  logic       sof_q;
  logic       swap_q;
  logic [6:0] cycle_q;
  logic [6:0] slot_q;
  logic [6:0] egress_q;
  logic       page_q;
  logic       frame_next_q;
  logic       internal_page_q;
  logic [5:1] page_delay_q;
  logic       egress_page_q;
  logic [2:0] drain_q;
  logic       egr_sof_q;

  logic [6:0] cycle_next;
  logic [6:0] slot_next;
  logic [6:0] egress_next;
  logic       next_page;
  logic       busy;

  // Sample the frame pulses
  always_ff @(posedge ingress_port_clk) begin
    if (rst) begin
      sof_q  <= 1'b0;
      swap_q <= 1'b0;
    end else begin
      sof_q  <= ing_sof;
      swap_q <= ing_sof & ing_swap;
    end
  end

  // Restart every count at the cycle after a sampled ing_sof. The counts
  // then hold cycle 2 of the ingress frame, and stage t reads slot 4.
  always_comb begin
    cycle_next  = (cycle_q == LAST) ? 7'd0 : cycle_q + 7'd1;
    slot_next   = (slot_q == LAST) ? 7'd0 : slot_q + 7'd1;
    egress_next = (egress_q == LAST) ? 7'd0 : egress_q + 7'd1;
    if (sof_q) begin
      cycle_next  = 7'd2;
      slot_next   = 7'd4;
      egress_next = LAST;
    end
  end

  // Count the frame
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_q      <= 7'd0;
      slot_q       <= 7'd2;
      egress_q     <= 7'(N - 3);
      page_q       <= 1'b0;
      frame_next_q <= 1'b0;
    end else begin
      cycle_q      <= cycle_next;
      slot_q       <= slot_next;
      egress_q     <= egress_next;
      page_q       <= page_q ^ (cycle_q == LAST);
      frame_next_q <= slot_next == LAST;
    end
  end

  // Carry the page of the internal frame down the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      internal_page_q <= 1'b0;
      page_delay_q    <= '0;
      egress_page_q   <= 1'b0;
    end else begin
      if (frame_next_q) begin
        internal_page_q <= page_q;
      end
      page_delay_q <= {page_delay_q[4:1], internal_page_q};
      if (egress_q == LAST) begin
        egress_page_q <= page_q;
      end
    end
  end

  // Hold the read side open for four frames after the last branch, swap
  // or replay, so that a frame of invalid words reaches the pins.
  assign busy = armed | replay_busy | active_nonempty;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_q <= 3'd0;
    end else if (busy) begin
      drain_q <= DRAIN_FRAMES;
    end else if (frame_next_q && drain_q != 3'd0) begin
      drain_q <= drain_q - 3'd1;
    end
  end

  assign read_open = busy | (drain_q != 3'd0);

  // Open the egress wall for the two edges of egr_sof even while the
  // egress is idle, so that the pulse never stops.
  always_ff @(posedge egress_port_clk) begin
    if (rst) begin
      egr_sof_q <= 1'b0;
    end else begin
      egr_sof_q <= egress_q == 7'd1;
    end
  end

  assign egress_open = read_open | (egress_q == 7'd1) | egr_sof_q;

  // Write slot 0 of a new frame in the cycle after its ing_sof, which at a
  // phase change still holds the old count. The frame takes the page that
  // the count moves to at the next edge.
  assign next_page = page_q ^ (cycle_q == LAST);

  // Outputs
  assign frame_start       = sof_q;
  assign swap_request      = swap_q;
  assign ingress_write     = sof_q | cycle_q[0];
  assign ingress_slot      = sof_q ? 6'd0 : cycle_q[6:1];
  assign ingress_page      = sof_q ? next_page : page_q;
  assign slot_t            = slot_q;
  assign slot_t_next       = slot_next;
  assign slot_jump         = sof_q & (slot_q != 7'd3);
  assign frame_next        = frame_next_q;
  assign ingress_read_page = page_delay_q[2];
  assign egress_write_page = page_delay_q[5];
  assign egress_read       = ~egress_q[0];
  assign egress_slot       = egress_q[6:1];
  assign egress_page       = egress_page_q;
  assign egr_sof           = egr_sof_q;

endmodule
