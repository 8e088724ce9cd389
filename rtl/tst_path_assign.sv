// Path assignment engine

module tst_path_assign #(
  parameter int SLOTS = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  input  logic         request_valid,
  input  logic [63:0]  request_data,
  output logic         request_pop,

  input  logic         swap_request,
  input  logic         frame_next,
  input  logic [6:0]   slot_t_next,
  output logic [7:0]   input_enable,
  output logic [7:0]   output_enable,

  output logic [6:0]   standby_addr,
  output logic         standby_read,
  output logic         standby_write,
  output logic [63:0]  standby_wdata_ingress,
  output logic [63:0]  standby_wdata_select,
  output logic [63:0]  standby_wdata_egress,
  input  logic [63:0]  standby_rdata_ingress,
  input  logic [63:0]  standby_rdata_select,
  input  logic [63:0]  standby_rdata_egress,

  output logic         swap_take,
  output logic [127:0] replay_map,
  output logic         replay_abort,
  input  logic         replay_busy,

  input  logic [7:0]   parity_error,
  output logic         armed,
  output logic         active_nonempty,
  output logic [191:0] status_word
);

  localparam int N = 2 * SLOTS;
  localparam logic [127:0] LIVE_SLOTS = {128{1'b1}} >> (128 - N);

  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_ADD = 4'd1;
  localparam logic [3:0] OP_REMOVE = 4'd2;
  localparam logic [3:0] OP_CLEAR = 4'd3;
  localparam logic [3:0] OP_SWAP = 4'd4;
  localparam logic [3:0] OP_CLEAR_STATUS = 4'd5;

  localparam logic [2:0] REASON_NONE = 3'd0;
  localparam logic [2:0] REASON_SLOT_USED = 3'd1;
  localparam logic [2:0] REASON_NO_SLOT = 3'd2;
  localparam logic [2:0] REASON_RANGE = 3'd3;
  localparam logic [2:0] REASON_NOT_FOUND = 3'd4;
  localparam logic [2:0] REASON_OPCODE = 3'd5;

  // Lowest set bit as {found, index}, a seven-level tree
  function automatic logic [7:0] lowest_set(input logic [127:0] bits);
    logic [127:0] valid;
    logic [6:0]   index [128];
    valid = bits;
    for (int i = 0; i < 128; i++) begin
      index[i] = 7'(i);
    end
    for (int step = 1; step < 128; step = step * 2) begin
      for (int i = 0; i < 128; i = i + 2 * step) begin
        if (!valid[i]) begin
          index[i] = index[i + step];
        end
        valid[i] = valid[i] | valid[i + step];
      end
    end
    return {valid[0], index[0]};
  endfunction

  // Engine state
  logic         half_q;
  logic         decode_valid_q;
  logic [31:0]  decode_q;

  logic [127:0] candidate_q;

  logic         find_valid_q;
  logic [31:0]  find_request_q;
  logic         find_range_q;
  logic         find_used_q;

  logic         place_valid_q;
  logic [2:0]   place_input_port_q;
  logic [5:0]   place_input_slot_q;
  logic [2:0]   place_output_port_q;
  logic [5:0]   place_output_slot_q;

  logic [6:0]   standby_addr_q;
  logic         standby_read_q;
  logic         standby_write_q;

  logic         remove_busy_q;
  logic [2:0]   remove_port_q;
  logic [5:0]   remove_slot_q;
  logic         compare_valid_q;
  logic [6:0]   compare_slot_q;
  logic         remove_match_q;
  logic [6:0]   match_slot_q;
  logic [2:0]   match_input_q;

  logic         armed_q;
  logic         swap_pending_q;
  logic         swap_take_q;
  logic         replay_q;
  logic         replay_abort_q;
  logic         page_q;
  logic         active_nonempty_q;

  // Standby configuration and active enables
  logic [127:0] input_busy_map [8];
  logic [127:0] output_busy_map [8];
  logic [63:0]  output_slot_map [8];
  logic [127:0] dirty_q;
  logic [7:0][127:0] enable_input_q;
  logic [7:0][127:0] enable_output_q;
  logic [7:0]   input_enable_q;
  logic [7:0]   output_enable_q;

  // Status counts
  logic [15:0]  executed_q;
  logic [7:0]   swaps_q;
  logic [9:0]   branches_q;
  logic         busy_q;
  logic [15:0]  reject_count_q;
  logic [31:0]  reject_request_q;
  logic [2:0]   reject_reason_q;
  logic         reject_held_q;
  logic [7:0][7:0] parity_count_q;

  // Take request halves from the head entry
  logic [31:0]  head_request;
  logic         head_nop;
  logic         take_head;
  logic         issue;

  assign head_request = half_q ? request_data[63:32] : request_data[31:0];
  assign head_nop = head_request[31:28] == OP_NOP;
  assign take_head = request_valid && (!decode_valid_q || issue);
  assign request_pop = take_head && half_q;

  // The request and status registers take a clock edge only while a request
  // is waiting or in flight, a remove runs, or a parity error counts, so
  // that an idle slice stops their clock. The enable holds every condition on
  // which one of them loads. The gate is open in scan mode.
  logic         request_clock_enable;
  logic         request_clk;

  // A remove's match or exhaustion comes while remove_busy_q is still set.
  assign request_clock_enable = rst || request_valid || decode_valid_q || find_valid_q
                                || remove_busy_q || (|parity_error);

  tst_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (request_clk)
  );

  // An entry that vanishes without a pop was flushed by a link reset, so the
  // next entry starts again at its low half.
  always_ff @(posedge clk) begin
    if (rst || !request_valid) begin
      half_q <= 1'b0;
    end else if (take_head) begin
      half_q <= !half_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid_q <= 1'b0;
    end else if (take_head) begin
      decode_valid_q <= !head_nop;
    end else if (issue) begin
      decode_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge request_clk) begin
    if (take_head) begin
      decode_q <= head_request;
    end
  end

  // Decode fields
  logic [3:0]   opcode;
  logic [2:0]   input_port;
  logic [5:0]   input_slot;
  logic [2:0]   output_port;
  logic [5:0]   output_slot;
  logic         is_add;
  logic         is_remove;
  logic         is_clear;
  logic         is_swap;
  logic         is_clear_status;
  logic         is_invalid;

  assign opcode = decode_q[31:28];
  assign input_port = decode_q[26:24];
  assign input_slot = decode_q[21:16];
  assign output_port = decode_q[10:8];
  assign output_slot = decode_q[5:0];
  assign is_add = opcode == OP_ADD;
  assign is_remove = opcode == OP_REMOVE;
  assign is_clear = opcode == OP_CLEAR;
  assign is_swap = opcode == OP_SWAP;
  assign is_clear_status = opcode == OP_CLEAR_STATUS;
  assign is_invalid = opcode > OP_CLEAR_STATUS;

  // Issue in order
  logic         engine_free;
  logic         pipeline_empty;
  logic         issue_add;
  logic         issue_other;
  logic         issue_remove;
  logic         clear_now;
  logic         clear_status_now;
  logic         arm_now;

  // A CLEAR may end a replay. The next add reads the standby words two
  // cycles after it issues, by when the connection memory has stopped its
  // replay writes and every stage has flipped its page.
  assign engine_free = !armed_q && !remove_busy_q;
  assign pipeline_empty = !find_valid_q && !place_valid_q && !standby_write_q;
  assign issue_add = decode_valid_q && is_add && engine_free && !replay_q && !find_valid_q;
  assign issue_other = decode_valid_q && !is_add && engine_free && pipeline_empty && (!replay_q || is_clear);
  assign issue = issue_add || issue_other;

  assign clear_now = issue_other && is_clear;
  assign clear_status_now = issue_other && is_clear_status;
  assign arm_now = issue_other && is_swap;

  // Select the busy maps
  logic [127:0] input_map;
  logic [127:0] output_map;
  logic [127:0] placed_slot;
  logic         shares_port;
  logic [127:0] free_slots;
  logic         slot_used;
  logic         add_out_of_range;
  logic         remove_out_of_range;

  assign input_map = input_busy_map[input_port];
  assign output_map = output_busy_map[output_port];

  // The add ahead of this one updates the maps at the end of this cycle, so
  // its slot and output slot are forwarded here. The slot is selected by
  // place_valid_q, not shifted by it, because standby_addr_q has no reset and
  // a shift by an unknown address would make every candidate unknown.
  assign placed_slot = place_valid_q ? {127'd0, 1'b1} << standby_addr_q : '0;
  assign shares_port = place_input_port_q == input_port || place_output_port_q == output_port;
  assign free_slots = ~(input_map | output_map | (shares_port ? placed_slot : '0)) & LIVE_SLOTS;
  assign slot_used = output_slot_map[output_port][output_slot]
                     || (place_valid_q && place_output_port_q == output_port && place_output_slot_q == output_slot);

  assign add_out_of_range = 7'(input_slot) >= 7'(SLOTS) || 7'(output_slot) >= 7'(SLOTS);
  assign remove_out_of_range = 7'(output_slot) >= 7'(SLOTS);
  assign issue_remove = issue_other && is_remove && !remove_out_of_range && slot_used;

  // Find the lowest candidate slot
  logic         found;
  logic [6:0]   lowest_slot;
  logic [2:0]   add_reason;
  logic         add_placed;
  logic         hit;
  logic         search_active;
  logic         remove_exhausted;
  logic         remove_done;

  assign {found, lowest_slot} = lowest_set(candidate_q);

  assign add_reason = find_range_q ? REASON_RANGE
                    : find_used_q ? REASON_SLOT_USED
                    : !found ? REASON_NO_SLOT
                    : REASON_NONE;
  assign add_placed = find_valid_q && add_reason == REASON_NONE;

  assign hit = compare_valid_q && remove_busy_q && !remove_match_q
               && standby_rdata_egress[8 * remove_port_q +: 6] == remove_slot_q;
  assign search_active = remove_busy_q && !remove_match_q && !hit;
  // A search that runs out of busy slots ends the remove with no change.
  // Only a corrupted standby word can lead there.
  assign remove_exhausted = remove_busy_q && !remove_match_q && !found && !standby_read_q && !compare_valid_q;
  assign remove_done = remove_match_q || remove_exhausted;

  always_ff @(posedge request_clk) begin
    if (issue_add) begin
      candidate_q <= free_slots;
    end else if (issue_remove) begin
      candidate_q <= output_map;
    end else if (search_active) begin
      candidate_q <= candidate_q & ~({127'd0, found} << lowest_slot);
    end
  end

  // Add pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      find_valid_q <= 1'b0;
    end else begin
      find_valid_q <= issue_add;
    end
  end

  always_ff @(posedge request_clk) begin
    if (issue_add) begin
      find_request_q <= decode_q;
      find_range_q <= add_out_of_range;
      find_used_q <= slot_used;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid_q <= 1'b0;
    end else begin
      place_valid_q <= add_placed;
    end
  end

  always_ff @(posedge request_clk) begin
    if (find_valid_q) begin
      place_input_port_q <= find_request_q[26:24];
      place_input_slot_q <= find_request_q[21:16];
      place_output_port_q <= find_request_q[10:8];
      place_output_slot_q <= find_request_q[5:0];
    end
  end

  // Standby port
  always_ff @(posedge clk) begin
    if (rst) begin
      standby_read_q <= 1'b0;
      standby_write_q <= 1'b0;
    end else begin
      standby_read_q <= add_placed || (search_active && found);
      standby_write_q <= place_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (add_placed || search_active) begin
      standby_addr_q <= lowest_slot;
    end
  end

  assign standby_addr = standby_addr_q;
  assign standby_read = standby_read_q;
  assign standby_write = standby_write_q;

  // The macro has no write mask, so the words read in the cycle before are
  // written back whole with the branch's lanes merged in. Each lane is
  // selected by a constant index, because Yosys turns a lane write at a
  // variable offset into a shift by a negative amount, which Verilator
  // simulates as no shift at all.
  always_comb begin
    standby_wdata_ingress = standby_rdata_ingress;
    standby_wdata_select = standby_rdata_select;
    standby_wdata_egress = standby_rdata_egress;
    for (int lane = 0; lane < 8; lane++) begin
      if (place_input_port_q == 3'(lane)) begin
        standby_wdata_ingress[8 * lane +: 8] = {2'b00, place_input_slot_q};
      end
      if (place_output_port_q == 3'(lane)) begin
        standby_wdata_select[8 * lane +: 8] = {5'b00000, place_input_port_q};
        standby_wdata_egress[8 * lane +: 8] = {2'b00, place_output_slot_q};
      end
    end
  end

  // Remove search
  always_ff @(posedge clk) begin
    if (rst) begin
      remove_busy_q <= 1'b0;
      compare_valid_q <= 1'b0;
      remove_match_q <= 1'b0;
    end else begin
      if (issue_remove) begin
        remove_busy_q <= 1'b1;
      end else if (remove_done) begin
        remove_busy_q <= 1'b0;
      end

      compare_valid_q <= standby_read_q && remove_busy_q;
      remove_match_q <= hit;
    end
  end

  // Keep the search data on the request clock. It is open while a remove is
  // decoded and for as long as it searches.
  always_ff @(posedge request_clk) begin
    if (issue_remove) begin
      remove_port_q <= output_port;
      remove_slot_q <= output_slot;
    end

    compare_slot_q <= standby_addr_q;
    if (hit) begin
      match_slot_q <= compare_slot_q;
      match_input_q <= standby_rdata_select[8 * remove_port_q +: 3];
    end
  end

  // Gate the map clocks
  logic         map_clock_enable;
  logic         map_clk;
  logic         swap_load;
  logic         enable_clock_enable;
  logic         enable_clk;

  assign swap_load = frame_next && swap_pending_q;
  assign map_clock_enable = rst || place_valid_q || remove_match_q || clear_now || swap_take_q;
  assign enable_clock_enable = rst || swap_load;

  tst_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (map_clk)
  );

  tst_clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (enable_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (enable_clk)
  );

  // Update the dirty map
  always_ff @(posedge map_clk) begin
    if (rst || clear_now) begin
      dirty_q <= '0;
    end else begin
      if (place_valid_q) begin
        dirty_q[standby_addr_q] <= 1'b1;
      end

      if (swap_take_q) begin
        dirty_q <= '0;
      end
    end
  end

  // An add sets one bit in one input and one output map, and a remove clears
  // them, so each port's maps get a gate of their own. Each gate opens on
  // exactly the terms that write its maps, all of which also open the map
  // gate, so the port gates sit beside it on the free clock.
  logic [7:0]   input_set;
  logic [7:0]   input_clear;
  logic [7:0]   output_set;
  logic [7:0]   output_clear;
  logic [7:0]   input_map_enable;
  logic [7:0]   output_map_enable;
  logic [7:0]   input_map_clk;
  logic [7:0]   output_map_clk;

  for (genvar p = 0; p < 8; p++) begin : g_port_map
    logic [127:0] input_busy_q;
    logic [127:0] output_busy_q;
    logic [63:0]  output_slot_q;

    assign input_set[p] = place_valid_q && place_input_port_q == 3'(p);
    assign input_clear[p] = remove_match_q && match_input_q == 3'(p);
    assign output_set[p] = place_valid_q && place_output_port_q == 3'(p);
    assign output_clear[p] = remove_match_q && remove_port_q == 3'(p);
    assign input_map_enable[p] = rst || clear_now || input_set[p] || input_clear[p];
    assign output_map_enable[p] = rst || clear_now || output_set[p] || output_clear[p];

    tst_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (input_map_enable[p]),
      .test_enable (scan_mode),
      .gated_clk   (input_map_clk[p])
    );

    tst_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_map_enable[p]),
      .test_enable (scan_mode),
      .gated_clk   (output_map_clk[p])
    );

    // Update the input port's busy map
    always_ff @(posedge input_map_clk[p]) begin
      if (rst || clear_now) begin
        input_busy_q <= '0;
      end else begin
        if (input_set[p]) begin
          input_busy_q[standby_addr_q] <= 1'b1;
        end

        if (input_clear[p]) begin
          input_busy_q[match_slot_q] <= 1'b0;
        end
      end
    end

    // Update the output port's busy map and output-slot map
    always_ff @(posedge output_map_clk[p]) begin
      if (rst || clear_now) begin
        output_busy_q <= '0;
        output_slot_q <= '0;
      end else begin
        if (output_set[p]) begin
          output_busy_q[standby_addr_q] <= 1'b1;
          output_slot_q[place_output_slot_q] <= 1'b1;
        end

        if (output_clear[p]) begin
          output_busy_q[match_slot_q] <= 1'b0;
          output_slot_q[remove_slot_q] <= 1'b0;
        end
      end
    end

    assign input_busy_map[p] = input_busy_q;
    assign output_busy_map[p] = output_busy_q;
    assign output_slot_map[p] = output_slot_q;
  end

  // Copy the busy maps at the swap. Their gate opens only in reset and at
  // the swap, so the flip-flops need no hold path of their own. They need no
  // reset term either: the busy maps clear on the first edge of a reset, and
  // the second edge copies them, so the enables are zero from then on.
  always_ff @(posedge enable_clk) begin
    for (int p = 0; p < 8; p++) begin
      enable_input_q[p] <= input_busy_map[p];
      enable_output_q[p] <= output_busy_map[p];
    end
  end

  // Read the active enables at a slot of their own. It follows the frame's
  // slot t while the active configuration holds a branch, and stands still
  // while it holds none: the maps are then all zero, whatever the slot, and
  // the select lines, which fan out to about 2,000 multiplexer inputs, stop
  // toggling in an idle slice. It loads the next slot on the cycle before
  // active_nonempty_q is set, so it equals slot t whenever that is set.
  logic       map_slot_open;
  logic [6:0] map_slot_q;
  logic [7:0] input_enable_next;
  logic [7:0] output_enable_next;

  assign map_slot_open = swap_load ? branches_q != '0 : active_nonempty_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_slot_q <= '0;
    end else if (map_slot_open) begin
      map_slot_q <= slot_t_next;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_enable_read
    assign input_enable_next[p] = enable_input_q[p][map_slot_q];
    assign output_enable_next[p] = enable_output_q[p][map_slot_q];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_enable_q <= '0;
      output_enable_q <= '0;
    end else begin
      input_enable_q <= input_enable_next;
      output_enable_q <= output_enable_next;
    end
  end

  assign input_enable = input_enable_q;
  assign output_enable = output_enable_q;

  // Swap control
  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q <= 1'b0;
      swap_pending_q <= 1'b0;
      swap_take_q <= 1'b0;
      replay_q <= 1'b0;
      replay_abort_q <= 1'b0;
      page_q <= 1'b0;
      swaps_q <= '0;
      active_nonempty_q <= 1'b0;
    end else begin
      swap_take_q <= swap_load;
      replay_abort_q <= clear_now && replay_q;

      if (swap_load) begin
        armed_q <= 1'b0;
        swap_pending_q <= 1'b0;
        replay_q <= 1'b1;
        page_q <= !page_q;
        swaps_q <= swaps_q + 8'd1;
        active_nonempty_q <= branches_q != '0;
      end else begin
        if (arm_now) begin
          armed_q <= 1'b1;
        end

        if (swap_request && armed_q) begin
          swap_pending_q <= 1'b1;
        end

        // The connection memory raises replay_busy one cycle after
        // swap_take at the latest, so the take cycle itself is not read.
        if (clear_now || (!replay_busy && !swap_take_q)) begin
          replay_q <= 1'b0;
        end
      end
    end
  end

  assign swap_take = swap_take_q;
  assign replay_map = dirty_q;
  assign replay_abort = replay_abort_q;
  assign armed = armed_q;
  assign active_nonempty = active_nonempty_q;

  // Count executed requests and branches
  logic         executed_event;

  assign executed_event = find_valid_q || (issue_other && !issue_remove) || remove_done;

  always_ff @(posedge request_clk) begin
    if (rst) begin
      executed_q <= '0;
    end else if (executed_event) begin
      executed_q <= executed_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      branches_q <= '0;
      busy_q <= 1'b0;
    end else begin
      if (clear_now) begin
        branches_q <= '0;
      end else if (place_valid_q) begin
        branches_q <= branches_q + 10'd1;
      end else if (remove_match_q) begin
        branches_q <= branches_q - 10'd1;
      end

      busy_q <= request_valid || decode_valid_q || !pipeline_empty || remove_busy_q || armed_q || replay_q;
    end
  end

  // Record rejects
  logic         add_reject;
  logic         other_reject;
  logic         reject_event;
  logic [31:0]  reject_request;
  logic [2:0]   reject_reason;

  assign add_reject = find_valid_q && add_reason != REASON_NONE;
  assign other_reject = issue_other && (is_invalid || (is_remove && !issue_remove));
  assign reject_event = add_reject || other_reject;
  assign reject_request = add_reject ? find_request_q : decode_q;
  assign reject_reason = add_reject ? add_reason
                       : is_invalid ? REASON_OPCODE
                       : remove_out_of_range ? REASON_RANGE
                       : REASON_NOT_FOUND;

  always_ff @(posedge request_clk) begin
    if (rst || clear_status_now) begin
      reject_count_q <= '0;
      reject_request_q <= '0;
      reject_reason_q <= '0;
      reject_held_q <= 1'b0;
    end else if (reject_event) begin
      if (reject_count_q != 16'hffff) begin
        reject_count_q <= reject_count_q + 16'd1;
      end

      if (!reject_held_q) begin
        reject_request_q <= reject_request;
        reject_reason_q <= reject_reason;
        reject_held_q <= 1'b1;
      end
    end
  end

  // Count parity errors per port
  always_ff @(posedge request_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (rst || clear_status_now) begin
        parity_count_q[p] <= '0;
      end else if (parity_error[p] && parity_count_q[p] != 8'hff) begin
        parity_count_q[p] <= parity_count_q[p] + 8'd1;
      end
    end
  end

  // Assemble the status registers
  logic [63:0]  status_register;
  logic [63:0]  reject_register;
  logic [63:0]  parity_register;

  assign status_register = {executed_q, 22'd0, branches_q, swaps_q, 4'd0, page_q, busy_q, replay_q, armed_q};
  assign reject_register = {reject_count_q, 12'd0, reject_held_q, reject_reason_q, reject_request_q};

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      parity_register[8 * p +: 8] = parity_count_q[p];
    end
  end

  assign status_word = {parity_register, reject_register, status_register};

endmodule
