// Aucilla-TST four-state reset check

`timescale 1ns/1ps

module four_state_tb;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic [511:0] ing_data = '0;
  logic [7:0] ing_valid = '0;
  logic [7:0] ing_parity = '0;
  logic ing_sof = 1'b0;
  logic ing_swap = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd3;
  logic [63:0] ahb_hwdata = '0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [511:0] egr_data;
  wire [7:0] egr_valid;
  wire [7:0] egr_parity;
  wire egr_sof;
  wire ahb_hreadyout;
  wire [63:0] ahb_hrdata;
  wire ahb_hresp;
  wire [15:0] scan_out;
  wire ahb_hready = ahb_hreadyout;

  aucilla_tst dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .fab_clk(fab_clk), .fab_rst_n(fab_rst_n),
    .ing_data(ing_data), .ing_valid(ing_valid), .ing_parity(ing_parity), .ing_sof(ing_sof), .ing_swap(ing_swap),
    .egr_data(egr_data), .egr_valid(egr_valid), .egr_parity(egr_parity), .egr_sof(egr_sof),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready), .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Register addresses and request opcodes
  localparam logic [7:0] REQUEST = 8'h00;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] REJECT = 8'h10;
  localparam logic [7:0] PARITY = 8'h18;
  localparam logic [7:0] CONFIG = 8'h20;
  localparam logic [31:0] NOP = 32'h0000_0000;
  localparam logic [31:0] CLEAR = 32'h3000_0000;
  localparam logic [31:0] SWAP = 32'h4000_0000;

  // Minimum reset lengths and the frame
  localparam integer CORE_RESET_CYCLES = 16;
  localparam integer FAB_RESET_CYCLES = 8;
  localparam integer FRAME = 128;
  localparam integer POLL_LIMIT = 300;

  // Clocks at the functional periods
  always #0.4545 core_clk = ~core_clk;
  always #1.25 fab_clk = ~fab_clk;

  integer core_cycle = 0;
  integer failures = 0;
  integer core_checked = 0;
  integer fab_checked = 0;
  integer egress_words = 0;
  integer executed = 0;
  integer swaps = 0;
  integer position = 0;
  bit core_checks_on = 1'b0;
  bit fab_checks_on = 1'b0;
  bit core_low_at_edge = 1'b0;
  bit fab_low_at_edge = 1'b0;
  bit read_data_phase = 1'b0;
  bit swap_wanted = 1'b0;

  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 12)
      $display("four_state: %0s at core cycle %0d", message, core_cycle);
  endtask

  integer memory_seed = 7;

  // Reset-keeping registers, generated from the RTL
  `include "reset_registers.svh"

  logic [RESET_REGISTERS:0] register_reported = '0;
  integer registers_unknown = 0;

  function automatic integer count_unknown(input logic [RESET_WIDTH-1:0] value);
    count_unknown = 0;
    for (int i = 0; i < RESET_WIDTH; i++)
      if (value[i] === 1'bx || value[i] === 1'bz)
        count_unknown = count_unknown + 1;
  endfunction

  // Report each register once, so that one missing reset does not hide another
  task automatic report_register(input integer index, input string name, input logic [RESET_WIDTH-1:0] value);
    if (!register_reported[index]) begin
      register_reported[index] = 1'b1;
      registers_unknown = registers_unknown + 1;
      fail($sformatf("register %0s holds %0d unknown bits after its reset", name, count_unknown(value)));
    end
  endtask

  // Sample the resets at each edge
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_low_at_edge <= !core_rst_n;
    if (!core_rst_n)
      core_checks_on <= 1'b1;
  end

  always @(posedge fab_clk) begin
    fab_low_at_edge <= !fab_rst_n;
    if (!fab_rst_n)
      fab_checks_on <= 1'b1;
  end

  // Check the core outputs between edges
  always @(negedge core_clk) begin
    if (core_checks_on) begin
      core_checked = core_checked + 1;
      if (^egr_valid === 1'bx) fail("egr_valid unknown");
      if (^egr_parity === 1'bx) fail("egr_parity unknown");
      if (^egr_data === 1'bx) fail("egr_data unknown");
      if (^egr_sof === 1'bx) fail("egr_sof unknown");
      if (scan_out !== 16'd0) fail("scan_out not low");
      if (core_low_at_edge && {egr_data, egr_valid, egr_parity} !== '0)
        fail("egress outputs not low in core reset");
      // Count each port's valid cycles, two to a word
      if (core_rst_n)
        for (int p = 0; p < 8; p++)
          if (egr_valid[p] === 1'b1)
            egress_words = egress_words + 1;
    end
    check_reset_registers();
  end

  // Check the AHB outputs between edges
  always @(negedge fab_clk) begin
    if (fab_checks_on) begin
      fab_checked = fab_checked + 1;
      if (^ahb_hreadyout === 1'bx) fail("ahb_hreadyout unknown");
      if (^ahb_hresp === 1'bx) fail("ahb_hresp unknown");
      if (read_data_phase && ^ahb_hrdata === 1'bx) fail("ahb_hrdata unknown in a read data phase");
      if (fab_low_at_edge && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 64'd0))
        fail("AHB response not idle in fabric reset");
    end
    check_reset_registers();
  end

  // Drive valid words with even parity, one slot every two cycles, and the frame pulses
  always @(negedge core_clk) begin
    logic [511:0] words;
    position = (position + 1) % FRAME;
    ing_sof <= position == 0;
    ing_swap <= position == 0 && swap_wanted;
    if (position % 2 == 0) begin
      for (int p = 0; p < 16; p++)
        words[32*p +: 32] = $random;
      ing_data <= words;
      ing_valid <= 8'hff;
      for (int p = 0; p < 8; p++)
        ing_parity[p] <= ^words[64*p +: 64];
    end
  end

  // AHB-Lite master, one transfer at a time. The caller is at a falling edge of fab_clk.
  task automatic ahb_from_here(input bit write, input logic [7:0] address, input logic [63:0] data,
                               output logic [63:0] read_value, output bit error);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd3;
    @(posedge fab_clk);
    while (ahb_hreadyout !== 1'b1)
      @(posedge fab_clk);
    read_data_phase = !write;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = write ? data : '0;
    @(posedge fab_clk);
    while (ahb_hreadyout !== 1'b1 && fab_rst_n)
      @(posedge fab_clk);
    read_value = ahb_hrdata;
    error = ahb_hresp;
    read_data_phase = 1'b0;
  endtask

  task automatic ahb(input bit write, input logic [7:0] address, input logic [63:0] data,
                     output logic [63:0] read_value, output bit error);
    @(negedge fab_clk);
    ahb_from_here(write, address, data, read_value, error);
  endtask

  // Retry while the fabric still sees the core in reset
  task automatic read_okay(input logic [7:0] address, output logic [63:0] value);
    bit error;
    int tries = 0;
    do begin
      ahb(1'b0, address, '0, value, error);
      tries++;
    end while (error && tries < POLL_LIMIT);
    if (error) fail($sformatf("read of 0x%02h never ended OKAY", address));
  endtask

  task automatic write_requests(input logic [31:0] first, input logic [31:0] second);
    logic [63:0] unused;
    bit error;
    int tries = 0;
    do begin
      ahb(1'b1, REQUEST, {second, first}, unused, error);
      tries++;
    end while (error && tries < POLL_LIMIT);
    if (error) fail("write to REQUEST never ended OKAY");
    executed = executed + (first != NOP) + (second != NOP);
  endtask

  function automatic logic [31:0] add(input int in_port, input int in_slot, input int out_port, input int out_slot);
    add = {4'd1, 1'b0, 3'(in_port), 2'b0, 6'(in_slot), 5'b0, 3'(out_port), 2'b0, 6'(out_slot)};
  endfunction

  // Poll STATUS until the engine has executed every request and is in the given state
  task automatic wait_status(input bit armed, input string what);
    logic [63:0] status;
    int polls = 0;
    do begin
      read_okay(STATUS, status);
      polls++;
    end while (!(status[63:48] == 16'(executed) && status[15:8] == 8'(swaps) && status[0] == armed
                 && (armed || !status[2])) && polls < POLL_LIMIT);
    if (polls >= POLL_LIMIT) fail($sformatf("STATUS %h never showed %0s", status, what));
  endtask

  // Place unicast and multicast branches, swap, and wait for the words at egress. Without the clear the
  // adds rely on the core reset to empty the standby configuration.
  task automatic provision(input int seed, input bit clear);
    logic [63:0] value;
    int words_before;

    write_requests(clear ? CLEAR : NOP, add(seed % 8, 5, (seed + 1) % 8, 11));
    for (int p = 0; p < 8; p++)
      write_requests(add(p, (3 * p + seed) % 64, (p + 3) % 8, 63 - p), add(p, 40 + p, p, 2 * p));
    write_requests(add(2, 7, 3, 20), add(2, 7, 4, 20));
    write_requests(add(2, 7, 5, 21), add(0, 0, 6, 0));
    write_requests(SWAP, NOP);
    wait_status(1'b1, "the swap armed");

    swap_wanted = 1'b1;
    swaps = swaps + 1;
    wait_status(1'b0, "the swap taken");
    swap_wanted = 1'b0;

    read_okay(REJECT, value);
    if (value[63:48] != 0) fail($sformatf("REJECT %h counts rejects", value));
    read_okay(PARITY, value);
    if (value != 0) fail($sformatf("PARITY %h counts errors on words with good parity", value));
    read_okay(CONFIG, value);
    if (value[15:0] != 16'h0840) fail($sformatf("CONFIG %h", value));

    words_before = egress_words;
    repeat (3 * FRAME) @(posedge core_clk);
    $display("four_state: %0d valid words at egress in three frames", (egress_words - words_before) / 2);
    if (egress_words == words_before) fail("no valid word reached egress");
  endtask

  task automatic core_reset();
    #0.3 core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
  endtask

  // Hold a probe write on the bus through the reset, then read STATUS in the first cycle after it
  task automatic fabric_reset();
    logic [63:0] value;
    bit error;
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = REQUEST;
    ahb_hwrite = 1'b1;
    ahb_hwdata = {CLEAR, CLEAR};
    repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    ahb_from_here(1'b0, STATUS, '0, value, error);
  endtask

  initial begin
    logic [63:0] value;

    $display("four_state: checking %0d registers with a reset, %0d bits, %0d reset conditions, %0d macros filled",
             RESET_REGISTERS, RESET_BITS, RESET_GROUPS, RESET_MACROS);
    if (RESET_BITS == 0) fail("no reset-keeping register to check");

    // Power-up: both resets together at their minimum lengths
    $display("four_state: both resets from power-up");
    fork
      core_reset();
      fabric_reset();
    join
    read_okay(CONFIG, value);
    provision(1, 1'b0);

    $display("four_state: fabric reset alone in traffic");
    fabric_reset();
    provision(2, 1'b1);

    $display("four_state: core reset alone in traffic");
    executed = 0;
    swaps = 0;
    fork
      core_reset();
      begin
        bit error;
        repeat (4) @(negedge fab_clk);
        ahb(1'b0, STATUS, '0, value, error);
      end
    join
    read_okay(STATUS, value);
    provision(3, 1'b0);

    $display("four_state: both resets in traffic");
    executed = 0;
    swaps = 0;
    fork
      core_reset();
      fabric_reset();
    join
    read_okay(STATUS, value);
    provision(4, 1'b0);

    // A register whose reset was never sampled was never checked
    for (int group = 0; group < RESET_GROUPS; group++)
      if (!reset_taken[group])
        fail($sformatf("reset condition %0s was never sampled", reset_condition(group)));

    $display("four_state: %0d core and %0d fabric cycles checked, %0d registers unknown, %0d failures",
             core_checked, fab_checked, registers_unknown, failures);
    if (failures == 0 && core_checked > 4 * 3 * FRAME)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
