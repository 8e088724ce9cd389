// Busy-map write checks

module tst_map_writes (
  input logic             clk,
  input logic             rst,
  input logic             clear_now,
  input logic             place_valid,
  input logic [2:0]       place_input_port,
  input logic [2:0]       place_output_port,
  input logic             remove_match,
  input logic [2:0]       match_input,
  input logic [2:0]       remove_port,
  input logic [127:0]     input_busy_map [8],
  input logic [127:0]     output_busy_map [8],
  input logic [63:0]      output_slot_map [8]
);

  logic [127:0]      input_before [8];
  logic [127:0]      output_before [8];
  logic [63:0]       slot_before [8];
  logic [7:0]        input_written;
  logic [7:0]        output_written;
  logic              started = 1'b0;

  // Sample between edges, so that the gated map clocks have settled
  // A port's maps may change only on an add or remove of that port, a clear or
  // a reset, because each port's gate opens on those terms alone. The core
  // reset asserts without waiting for an edge, so a cycle that ends in reset
  // is not judged.
  always @(negedge clk) begin
    if (started && !rst) begin
      for (int p = 0; p < 8; p++) begin
        assert (input_busy_map[p] === input_before[p] || input_written[p])
          else $error("tst_map_writes: input busy map %0d changed without a write of its port", p);
        assert ((output_busy_map[p] === output_before[p] && output_slot_map[p] === slot_before[p]) ||
                output_written[p])
          else $error("tst_map_writes: output maps %0d changed without a write of their port", p);
      end
    end

    for (int p = 0; p < 8; p++) begin
      input_written[p] = rst || clear_now || (place_valid && place_input_port == 3'(p)) ||
                         (remove_match && match_input == 3'(p));
      output_written[p] = rst || clear_now || (place_valid && place_output_port == 3'(p)) ||
                          (remove_match && remove_port == 3'(p));
    end
    input_before = input_busy_map;
    output_before = output_busy_map;
    slot_before = output_slot_map;
    started = 1'b1;
  end

endmodule

bind tst_path_assign tst_map_writes u_map_writes (
  .clk               (clk),
  .rst               (rst),
  .clear_now         (clear_now),
  .place_valid       (place_valid_q),
  .place_input_port  (place_input_port_q),
  .place_output_port (place_output_port_q),
  .remove_match      (remove_match_q),
  .match_input       (match_input_q),
  .remove_port       (remove_port_q),
  .input_busy_map    (input_busy_map),
  .output_busy_map   (output_busy_map),
  .output_slot_map   (output_slot_map)
);
