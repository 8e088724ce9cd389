// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MOST_BITS = 16384;

  logic              core_clk = 1'b0;
  logic              fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  aucilla_tst dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .ing_data      (512'd0),
    .ing_valid     (8'd0),
    .ing_parity    (8'd0),
    .ing_sof       (1'b0),
    .ing_swap      (1'b0),
    .egr_data      (),
    .egr_valid     (),
    .egr_parity    (),
    .egr_sof       (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (8'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (64'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks at 100 MHz
  // The fabric clock runs 2 ns behind the core clock, so that no edge of one
  // domain lines up with the other.
  always #5 core_clk = ~core_clk;

  initial begin
    #2;
    forever #5 fab_clk = ~fab_clk;
  end

  // Chain table and results
  int          clock_of [CHAINS];
  int          length [CHAINS];
  bit          parity [CHAINS];
  int unsigned state [CHAINS];
  bit          sent [CHAINS][MOST_BITS];
  int          sent_count [CHAINS];
  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          first_wrong [CHAINS];
  int          cycles [2];
  int          pattern_length;
  int          run_length;
  bit          ready;

  // Check the bit that went in one chain length ago, then send the next
  task automatic shift(input int domain);
    if (!ready) begin
      return;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int age;
      if (clock_of[chain] != domain) begin
        continue;
      end
      age = cycles[domain] - length[chain];
      if (age >= 0 && age < pattern_length) begin
        checked[chain]++;
        if (scan_out[chain] !== (sent[chain][age] ^ parity[chain])) begin
          if (wrong[chain] == 0) begin
            first_wrong[chain] = cycles[domain];
          end
          wrong[chain]++;
        end
      end
      // Step the chain's xorshift generator
      state[chain] ^= state[chain] << 13;
      state[chain] ^= state[chain] >> 17;
      state[chain] ^= state[chain] << 5;
      if (sent_count[chain] < pattern_length) begin
        sent[chain][sent_count[chain]] = state[chain][31];
        sent_count[chain]++;
      end
      scan_in[chain] = state[chain][31];
    end
    cycles[domain]++;
  endtask

  // Drive and sample each chain at the falling edge of its own clock
  always @(negedge core_clk) shift(0);
  always @(negedge fab_clk) shift(1);

  initial begin
    string path;
    int    file;
    int    fields;
    int    chain;
    int    clock;
    int    flops;
    int    inverted;
    int    longest;

    // Read the traced chains
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift_tb: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s", path);
    end
    longest = 0;
    for (int line = 0; line < CHAINS; line++) begin
      fields = $fscanf(file, "%d %d %d %d\n", chain, clock, flops, inverted);
      if (fields != 4 || chain != line) begin
        $fatal(1, "scan_shift_tb: line %0d of %s is not a chain entry", line + 1, path);
      end
      clock_of[chain] = clock;
      length[chain] = flops;
      parity[chain] = inverted[0];
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
      first_wrong[chain] = -1;
      if (flops > longest) begin
        longest = flops;
      end
    end
    $fclose(file);

    // Shift twice the longest chain, then flush it out
    pattern_length = 2 * longest + 64;
    if (pattern_length > MOST_BITS) begin
      $fatal(1, "scan_shift_tb: chains of %0d flops need more than %0d pattern bits", longest, MOST_BITS);
    end
    run_length = pattern_length + longest + 1;
    $display("scan_shift_tb: %0d-bit pattern, %0d cycles on each clock", pattern_length, run_length);
    ready = 1'b1;
    wait (cycles[0] >= run_length && cycles[1] >= run_length);

    // Report each traced chain
    for (int index = 0; index < CHAINS; index++) begin
      if (clock_of[index] >= 0) begin
        $display("scan_shift_tb: chain %0d sent %0d checked %0d wrong %0d first %0d",
                 index, sent_count[index], checked[index], wrong[index], first_wrong[index]);
      end
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
