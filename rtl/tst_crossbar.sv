// Space-stage crossbar

module tst_crossbar (
  input  logic             clk,
  input  logic [63:0]      select_word,
  input  logic [7:0][63:0] in_data,
  input  logic [7:0]       in_valid,
  output logic [7:0][63:0] out_data,
  output logic [7:0]       out_valid
);

  logic [7:0][2:0]  select_q;
  logic [7:0][63:0] out_data_q;
  logic [7:0]       out_valid_q;

  // Register the input port of each output, lane o of the select word.
  // Nothing in the crossbar is reset. A lane that no branch has written
  // holds an unknown select, and the egress port reads the output only at
  // its own output enable, for which the lane is written.
  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      select_q[o] <= select_word[8*o +: 3];
    end
  end

  // Switch, one independent select per output
  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      out_data_q[o]  <= in_data[select_q[o]];
      out_valid_q[o] <= in_valid[select_q[o]];
    end
  end

  assign out_data  = out_data_q;
  assign out_valid = out_valid_q;

endmodule
