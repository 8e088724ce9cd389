// Aucilla-TST testbench

`timescale 1ns/1ps

module aucilla_tst_tb;

  // Sizes
  localparam int PORTS = 8;
`ifdef TB_SLOTS48
  localparam int SLOTS = 48;
  localparam string CASES = "tests/cases/slots48/";
`else
  localparam int SLOTS = 64;
  localparam string CASES = "tests/cases/";
`endif
  localparam int FRAME = 2 * SLOTS;
  localparam int EGRESS_DELAY = 2 * FRAME + 5;
  localparam int RING = 8;
  localparam int SCRIPT_WORDS = 8192;
  localparam int TABLES = 32;
  localparam int VECTOR_IN = 3 * FRAME;
  localparam int VECTOR_OUT = 5 * FRAME + 5;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam int WRITE_SWEEP_CYCLES = 12;

  // Bus responses and registers
  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] ERROR = 2'd1;
  localparam bit [1:0] ANY = 2'd2;
  localparam bit [1:0] ABORTED = 2'd3;
  localparam bit [7:0] ADDRESS_REQUEST = 8'h00;
  localparam bit [7:0] ADDRESS_STATUS = 8'h08;
  localparam bit [7:0] ADDRESS_REJECT = 8'h10;
  localparam bit [7:0] ADDRESS_PARITY = 8'h18;
  localparam bit [7:0] ADDRESS_CONFIG = 8'h20;

  // Commands
  localparam bit [7:0] COMMAND_END = 8'h00;
  localparam bit [7:0] COMMAND_WRITE = 8'h01;
  localparam bit [7:0] COMMAND_WRITE_RETRY = 8'h02;
  localparam bit [7:0] COMMAND_TRANSFER = 8'h03;
  localparam bit [7:0] COMMAND_WAIT_DONE = 8'h04;
  localparam bit [7:0] COMMAND_WAIT_ARMED = 8'h05;
  localparam bit [7:0] COMMAND_SWAP_NEXT = 8'h06;
  localparam bit [7:0] COMMAND_SWAP_IGNORED = 8'h07;
  localparam bit [7:0] COMMAND_SWAP_AT_ARMING = 8'h08;
  localparam bit [7:0] COMMAND_TRAFFIC = 8'h09;
  localparam bit [7:0] COMMAND_WAIT_CYCLES = 8'h0A;
  localparam bit [7:0] COMMAND_WAIT_FRAMES = 8'h0B;
  localparam bit [7:0] COMMAND_DRAIN = 8'h0C;
  localparam bit [7:0] COMMAND_RESET_CORE = 8'h0D;
  localparam bit [7:0] COMMAND_RESET_FAB = 8'h0E;
  localparam bit [7:0] COMMAND_RESET_BOTH = 8'h0F;
  localparam bit [7:0] COMMAND_BLOCK = 8'h10;
  localparam bit [7:0] COMMAND_CHECK_PARITY = 8'h11;
  localparam bit [7:0] COMMAND_PARITY_INJECT = 8'h12;
  localparam bit [7:0] COMMAND_PARITY_ZERO = 8'h13;
  localparam bit [7:0] COMMAND_PHASE = 8'h14;
  localparam bit [7:0] COMMAND_MISS_SOF = 8'h15;
  localparam bit [7:0] COMMAND_MARK_REPROVISION = 8'h16;
  localparam bit [7:0] COMMAND_FIGURES = 8'h17;
  localparam bit [7:0] COMMAND_VECTORS = 8'h18;
  localparam bit [7:0] COMMAND_RESET_SWEEP = 8'h19;
  localparam bit [7:0] COMMAND_WAIT_SLOT = 8'h1A;
  localparam bit [7:0] COMMAND_SCAN_RESET = 8'h1B;
  localparam bit [7:0] COMMAND_ARMED_FULL = 8'h1C;
  localparam bit [7:0] COMMAND_HEADER = 8'hFE;
  localparam logic [63:0] END_WORD = 64'h0000_0000_0045_4e44;

  // Traffic modes
  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_FULL = 2;

  // Design ports
  logic core_clk;
  logic core_rst_n;
  logic fab_clk;
  logic fab_rst_n;
  logic [511:0] ing_data;
  logic [7:0] ing_valid;
  logic [7:0] ing_parity;
  logic ing_sof;
  logic ing_swap;
  logic [511:0] egr_data;
  logic [7:0] egr_valid;
  logic [7:0] egr_parity;
  logic egr_sof;
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [63:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [63:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

`ifdef TB_SLOTS48
  aucilla_tst #(.SLOTS(48)) dut (.*);
`else
  aucilla_tst dut (.*);
`endif

  // Run control
  string test_name;
  int errors;
  int watchdog_us;
  logic [63:0] script [SCRIPT_WORDS];
  logic [15:0] tables [TABLES * 512];
  logic [531:0] vector_in [VECTOR_IN];
  logic [531:0] vector_out [VECTOR_OUT];

  task automatic fail(string message);
    errors++;
    $display("ERROR core cycle %0d, fabric cycle %0d: %s", core_cycle, fab_cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish;
      wait (1'b0);
    end
  endtask

  // Clocks
  // Inputs change just after each rising edge and outputs are sampled just
  // before the next one, so the bench runs the same on zero-delay netlists.
  real core_period = 0.909;
  real core_high = 0.454;
  real core_low = 0.455;
  localparam real FAB_PERIOD = 2.5;
  localparam real DRIVE_DELAY = 0.05;
  localparam real SAMPLE_LEAD = 0.02;
  event core_drive;
  event core_sample;
  event fab_drive;
  event fab_sample;
  longint core_cycle;
  longint fab_cycle;
  bit clocks_go = 1'b0;

  initial begin
    core_clk = 1'b0;
    wait (clocks_go);
    #($urandom_range(900, 0) / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(DRIVE_DELAY);
      core_cycle++;
      ->core_drive;
      #(core_high - DRIVE_DELAY);
      core_clk = 1'b0;
      #(core_low - SAMPLE_LEAD);
      ->core_sample;
      #(SAMPLE_LEAD);
    end
  end

  initial begin
    fab_clk = 1'b0;
    wait (clocks_go);
    #($urandom_range(2400, 0) / 1000.0);
    forever begin
      fab_clk = 1'b1;
      #(DRIVE_DELAY);
      fab_cycle++;
      ->fab_drive;
      #(FAB_PERIOD / 2 - DRIVE_DELAY);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2 - SAMPLE_LEAD);
      ->fab_sample;
      #(SAMPLE_LEAD);
    end
  end

  // Reset bookkeeping at the clock edges
  int core_edges_in_reset;
  int core_edges_since_release;
  int fab_edges_core_low;
  int fab_edges_core_high;
  bit core_reset_seen;
  bit fab_low_at_edge;
  bit core_checks_on;
  bit fab_checks_on;
  bit scan_checks_off;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_edges_in_reset <= core_edges_in_reset + 1;
      core_edges_since_release <= 0;
      core_checks_on <= 1'b1;
    end else begin
      core_edges_in_reset <= 0;
      if (core_edges_since_release < 1000000)
        core_edges_since_release <= core_edges_since_release + 1;
    end
  end

  always @(posedge fab_clk) begin
    fab_low_at_edge <= !fab_rst_n;
    if (!fab_rst_n)
      fab_checks_on <= 1'b1;
    if (!core_rst_n) begin
      fab_edges_core_low <= fab_edges_core_low + 1;
      fab_edges_core_high <= 0;
      core_reset_seen <= 1'b1;
    end else begin
      fab_edges_core_low <= 0;
      if (fab_edges_core_high < 1000000)
        fab_edges_core_high <= fab_edges_core_high + 1;
    end
  end

  // Ingress frames and their configuration
  int frame_position;
  longint frame_number;
  longint frame_start [RING];
  int frame_table [RING];
  int frame_table_new [RING];
  bit frame_ambiguous [RING];
  bit frame_match_old [RING];
  bit frame_match_new [RING];
  logic [63:0] frame_data [RING][PORTS][64];
  bit frame_valid [RING][PORTS][64];
  int active_table;
  longint swap_frame;

  // Frame schedule requests from the scenario
  bit swap_next_sof;
  int swap_next_table;
  bit swap_ignored_sof;
  bit swap_mid_pulse;
  bit miss_next_sof;
  bit swap_at_miss;
  int phase_countdown;
  bit swap_every_sof;
  bit swap_window_open;
  int swap_window_table;
  bit swap_resolved_new;
  bit awaiting_align;
  longint sof_judge_from;
  longint content_judge_from;

  // Traffic
  int traffic_mode;
  bit [7:0] traffic_ports;
  int traffic_percent;
  int parity_inject [PORTS];
  bit parity_pause;
  int parity_count [PORTS];
  bit reset_bad_parity;
  logic [7:0] word_valid;
  logic [7:0] word_parity;

  // Vectors
  bit vector_request;
  int vector_table;
  bit vector_active;
  int vector_index;
  longint vector_out_start;

  task automatic begin_frame(bit sof, bit swap, bit phase_change);
    int index;
    frame_number++;
    index = int'(frame_number % RING);
    frame_start[index] = core_cycle;
    frame_ambiguous[index] = 1'b0;
    frame_match_old[index] = 1'b1;
    frame_match_new[index] = 1'b1;
    for (int port = 0; port < PORTS; port++)
      for (int slot = 0; slot < 64; slot++) begin
        frame_data[index][port][slot] = 64'd0;
        frame_valid[index][port][slot] = 1'b0;
      end
    if (sof && awaiting_align && core_rst_n && core_edges_since_release + 1 >= 3) begin
      awaiting_align = 1'b0;
      sof_judge_from = core_cycle + EGRESS_DELAY;
    end
    if (phase_change) begin
      sof_judge_from = core_cycle + EGRESS_DELAY;
      content_judge_from = core_cycle + 3 * FRAME + 5;
    end
    if (sof && swap && swap_next_sof && core_rst_n) begin
      active_table = swap_next_table;
      swap_next_sof = 1'b0;
      swap_frame = frame_number;
    end
    frame_table[index] = active_table;
    if (sof && swap && swap_every_sof && swap_window_open && core_rst_n) begin
      frame_ambiguous[index] = 1'b1;
      frame_table_new[index] = swap_window_table;
      swap_frame = frame_number;
    end
  endtask

  // Ingress driver
  always @(core_drive) begin
    bit start;
    bit sof;
    bit swap;
    bit phase_change;
    logic [531:0] line;

    frame_position++;
    start = 1'b0;
    sof = 1'b0;
    swap = 1'b0;
    phase_change = 1'b0;
    if (vector_request && frame_position == FRAME && phase_countdown == 0 && !miss_next_sof) begin
      vector_request = 1'b0;
      vector_active = 1'b1;
      vector_index = 0;
      vector_out_start = core_cycle;
      swap_next_sof = 1'b1;
      swap_next_table = vector_table;
    end
    if (phase_countdown > 0) begin
      phase_countdown--;
      if (phase_countdown == 0) begin
        start = 1'b1;
        sof = 1'b1;
        phase_change = frame_position != FRAME;
      end else if (frame_position == FRAME) begin
        start = 1'b1;
      end
    end else if (frame_position == FRAME) begin
      start = 1'b1;
      sof = !miss_next_sof;
      if (miss_next_sof) begin
        swap = swap_at_miss;
        miss_next_sof = 1'b0;
        swap_at_miss = 1'b0;
      end
    end
    if (start) begin
      frame_position = 0;
      if (sof)
        swap = swap_next_sof || swap_ignored_sof || swap_every_sof;
      if (sof)
        swap_ignored_sof = 1'b0;
      begin_frame(sof, swap, phase_change);
    end
    if (swap_mid_pulse && frame_position == FRAME / 2 + 3) begin
      swap = 1'b1;
      swap_mid_pulse = 1'b0;
    end

    if (vector_active) begin
      line = vector_in[vector_index];
      if (line[529] != sof)
        fail($sformatf("vector line %0d out of step with the frame", vector_index));
      ing_sof = line[529];
      ing_swap = line[528];
      ing_valid = line[527:520];
      ing_parity = line[519:512];
      ing_data = line[511:0];
      vector_index++;
      if (vector_index == VECTOR_IN)
        vector_active = 1'b0;
    end else begin
      ing_sof = sof;
      ing_swap = swap;
      if (frame_position % 2 == 0)
        drive_words();
      ing_valid = word_valid;
      ing_parity = word_parity;

      // Bad words around a core reset, which must not be counted
      if (ignored_cycle()) begin
        ing_valid = 8'hff;
        ing_parity = ~word_parity;
      end
    end
    record_words();
  end

  task automatic drive_words();
    for (int port = 0; port < PORTS; port++) begin
      logic [63:0] data;
      logic valid;
      logic bad;
      data = {$urandom, $urandom};
      valid = 1'b0;
      if (traffic_ports[port] && traffic_mode == TRAFFIC_FULL)
        valid = 1'b1;
      if (traffic_ports[port] && traffic_mode == TRAFFIC_RANDOM)
        valid = int'($urandom_range(99, 0)) < traffic_percent;
      if (traffic_mode == TRAFFIC_IDLE || !traffic_ports[port])
        data = 64'd0;
      bad = 1'b0;
      if (parity_inject[port] > 0 && !parity_pause && frame_position / 2 < SLOTS) begin
        valid = 1'b1;
        bad = 1'b1;
        parity_inject[port]--;
      end
      ing_data[64 * port +: 64] = data;
      word_valid[port] = valid;
      word_parity[port] = ^data ^ bad;
    end
  endtask

  function automatic bit ignored_cycle();
    return reset_bad_parity && (!core_rst_n || core_edges_since_release + 1 <= 2);
  endfunction

  // Record the sampled words and count parity errors
  task automatic record_words();
    int index;
    int slot;
    index = int'(frame_number % RING);
    slot = frame_position / 2;
    if (frame_number == 0 || frame_position % 2 != 0 || slot >= SLOTS)
      return;
    for (int port = 0; port < PORTS; port++) begin
      frame_data[index][port][slot] = ing_data[64 * port +: 64];
      frame_valid[index][port][slot] = ing_valid[port];
      if (ing_valid[port] && (^ing_data[64 * port +: 64]) != ing_parity[port] && core_rst_n
          && core_edges_since_release + 1 >= 3 && !ignored_cycle() && parity_count[port] < 255)
        parity_count[port]++;
    end
  endtask

  // Egress checks
  longint egress_frame;
  int latency_max;
  longint measure_first;
  longint measure_last;
  longint measure_words;

  function automatic logic [63:0] expected_word(int index, int table_number, int port, int slot,
                                                output logic valid);
    logic [15:0] entry;
    entry = tables[table_number * 512 + port * 64 + slot];
    valid = 1'b0;
    if (!entry[12])
      return 64'd0;
    valid = frame_valid[index][entry[10:8]][entry[5:0]];
    return valid ? frame_data[index][entry[10:8]][entry[5:0]] : 64'd0;
  endfunction

  always @(core_sample)
    check_egress();

  task automatic check_egress();
    longint cycle;
    longint offset;
    int index;
    int slot;
    bit in_frame;
    bit content;
    logic [531:0] line;

    cycle = core_cycle;
    if (!core_checks_on)
      return;
    if (!core_rst_n && core_edges_in_reset >= 1) begin
      if (egr_valid !== 8'd0 || egr_parity !== 8'd0 || egr_data !== 512'd0 || egr_sof !== 1'b0)
        fail($sformatf("egress not low in reset: valid %h parity %h sof %b", egr_valid, egr_parity, egr_sof));
      advance_egress(cycle);
      return;
    end

    // The cycle in which core_rst_n falls still shows the words before the reset
    if (!core_rst_n || scan_checks_off) begin
      advance_egress(cycle);
      return;
    end

    // Invalid words carry zero data, valid ones their parity
    for (int port = 0; port < PORTS; port++) begin
      if (egr_valid[port] === 1'b0 && (egr_data[64 * port +: 64] !== 64'd0 || egr_parity[port] !== 1'b0))
        fail($sformatf("port %0d sends an invalid word with data %h parity %b", port,
                       egr_data[64 * port +: 64], egr_parity[port]));
      if (egr_valid[port] === 1'b1 && egr_parity[port] !== ^egr_data[64 * port +: 64])
        fail($sformatf("port %0d parity %b does not match data %h", port, egr_parity[port],
                       egr_data[64 * port +: 64]));
      if ($isunknown(egr_valid[port]))
        fail($sformatf("port %0d egr_valid unknown", port));
    end

    advance_egress(cycle);
    in_frame = egress_frame > 0 && cycle >= frame_start[egress_frame % RING] + EGRESS_DELAY;
    offset = in_frame ? cycle - frame_start[egress_frame % RING] - EGRESS_DELAY : 0;
    index = int'(egress_frame % RING);
    slot = int'(offset / 2);
    if (in_frame && slot >= SLOTS)
      in_frame = 1'b0;

    // egr_sof
    if (cycle >= sof_judge_from && egr_sof !== (in_frame && offset == 0))
      fail($sformatf("egr_sof %b, expected %b", egr_sof, in_frame && offset == 0));

    // Vectors compare every pin
    if (vector_out_start >= 0 && cycle >= vector_out_start && cycle < vector_out_start + VECTOR_OUT) begin
      line = vector_out[cycle - vector_out_start];
      if (egr_sof !== line[529] || egr_valid !== line[527:520] || egr_parity !== line[519:512]
          || egr_data !== line[511:0])
        fail($sformatf("vector cycle %0d: egr_sof %b valid %h parity %h, expected %b %h %h",
                       cycle - vector_out_start, egr_sof, egr_valid, egr_parity, line[529], line[527:520],
                       line[519:512]));
    end

    content = cycle >= content_judge_from;
    if (!content)
      return;
    if (!in_frame) begin
      if (egr_valid !== 8'd0)
        fail($sformatf("egr_valid %h between egress frames", egr_valid));
      return;
    end
    if (frame_ambiguous[index])
      check_ambiguous(index, slot);
    else
      check_slot(index, frame_table[index], slot, offset);
    if (offset == FRAME - 1 && frame_ambiguous[index])
      resolve_ambiguous(index);
  endtask

  task automatic advance_egress(longint cycle);
    while (egress_frame < frame_number
           && cycle >= frame_start[(egress_frame + 1) % RING] + EGRESS_DELAY)
      egress_frame++;
  endtask

  task automatic check_slot(int index, int table_number, int slot, longint offset);
    for (int port = 0; port < PORTS; port++) begin
      logic valid;
      logic [63:0] data;
      data = expected_word(index, table_number, port, slot, valid);
      if (egr_valid[port] !== valid || egr_data[64 * port +: 64] !== data)
        fail($sformatf("frame %0d output port %0d slot %0d: valid %b data %h, expected %b %h (table %0d)",
                       frame_number_of(index), port, slot, egr_valid[port], egr_data[64 * port +: 64], valid,
                       data, table_number));
      if (valid && offset % 2 == 0) begin
        logic [15:0] entry;
        int latency;
        entry = tables[table_number * 512 + port * 64 + slot];
        latency = int'(core_cycle - (frame_start[index] + 2 * entry[5:0]));
        if (latency > latency_max)
          latency_max = latency;
        if (frame_number_of(index) >= measure_first && frame_number_of(index) <= measure_last)
          measure_words++;
      end
    end
  endtask

  function automatic longint frame_number_of(int index);
    return egress_frame - ((egress_frame - index) % RING);
  endfunction

  task automatic check_ambiguous(int index, int slot);
    bit old_match;
    bit new_match;
    old_match = 1'b1;
    new_match = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      logic valid_old;
      logic valid_new;
      logic [63:0] data_old;
      logic [63:0] data_new;
      data_old = expected_word(index, frame_table[index], port, slot, valid_old);
      data_new = expected_word(index, frame_table_new[index], port, slot, valid_new);
      if (egr_valid[port] !== valid_old || egr_data[64 * port +: 64] !== data_old)
        old_match = 1'b0;
      if (egr_valid[port] !== valid_new || egr_data[64 * port +: 64] !== data_new)
        new_match = 1'b0;
    end
    frame_match_old[index] &= old_match;
    frame_match_new[index] &= new_match;
    if (swap_resolved_new && !frame_match_new[index])
      fail($sformatf("slot %0d of a frame after the swap shows the old configuration", slot));
    else if (!frame_match_old[index] && !frame_match_new[index])
      fail($sformatf("slot %0d of the frame at the swap mixes the old and new configurations", slot));
  endtask

  task automatic resolve_ambiguous(int index);
    if (frame_match_new[index] && !frame_match_old[index]) begin
      if (!swap_resolved_new)
        $display("bench: swap took effect with frame %0d", frame_number_of(index));
      swap_resolved_new = 1'b1;
    end
  endtask

  // AHB master and monitor
  typedef struct {
    bit selected;
    bit other;
    bit [1:0] trans;
    bit write;
    bit [2:0] size;
    bit [7:0] address;
    logic [63:0] data;
    logic [63:0] mask;
    bit [1:0] response;
    int wait_limit;
    int other_waits;
    int tag;
  } transfer_t;

  transfer_t master_queue [$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit address_busy;
  bit data_busy;
  int data_waits;
  bit error_first;
  bit data_error;
  bit [1:0] data_expect;
  bit data_expect_reset;
  int data_wait_limit;
  int other_cycles;
  bit other_ready;
  bit other_active;
  int next_tag;
  int fab_reset_left;
  logic [63:0] reset_probe_data;
  bit [1:0] result_response [int];
  logic [63:0] result_data [int];
  int result_waits [int];
  longint result_core_cycle [int];

  // Fabric reset started from a transfer's own phase
  localparam int MID_RESET_CYCLES = 8;
  bit trigger_armed;
  bit trigger_data;
  int trigger_tag;
  int trigger_waits;
  longint edge_zero_cycle;
  bit release_pending;
  transfer_t release_transfer;
  bit trace_on;
  logic [65:0] bus_trace [longint];

  // The other slave's ready changes only at the drive point, so the bus is stable across the edge
  assign ahb_hready = other_active ? other_ready : ahb_hreadyout;

  function automatic bit dut_data_phase();
    return data_busy && data_phase.selected && data_phase.trans[1];
  endfunction

  function automatic bit reset_due();
    if (!trigger_armed)
      return 1'b0;
    if (trigger_data)
      return data_busy && data_phase.tag == trigger_tag && data_waits >= trigger_waits;
    return address_busy && address_phase.tag == trigger_tag;
  endfunction

  function automatic bit [1:0] reset_adjusted(bit [1:0] expected);
    if (!core_rst_n)
      return fab_edges_core_low >= 4 ? ERROR : ANY;
    if (core_reset_seen && fab_edges_core_high <= 8)
      return ANY;
    return expected;
  endfunction

  always @(fab_drive) begin
    if (!fab_rst_n && fab_reset_left > 0) begin
      fab_reset_left--;
      abort_master();
      drive_probe_address();
      ahb_hwdata = reset_probe_data;
      other_active = 1'b0;
    end else begin
      if (!fab_rst_n) begin
        fab_rst_n = 1'b1;
        abort_master();
        if (release_pending) begin
          address_phase = release_transfer;
          address_busy = 1'b1;
          release_pending = 1'b0;
        end
      end else if (!address_busy && master_queue.size() > 0) begin
        address_phase = master_queue.pop_front();
        address_busy = 1'b1;
      end

      // Assert the reset here but keep the bus running up to edge 0
      if (fab_rst_n && reset_due()) begin
        fab_reset_left = MID_RESET_CYCLES;
        trigger_armed = 1'b0;
      end
      if (fab_rst_n && fab_reset_left > 0) begin
        fab_rst_n = 1'b0;
        fab_reset_left--;
        edge_zero_cycle = fab_cycle;
      end

      if (address_busy) begin
        ahb_hsel = address_phase.selected;
        ahb_htrans = address_phase.trans;
        ahb_haddr = address_phase.address;
        ahb_hwrite = address_phase.write;
        ahb_hsize = address_phase.size;
      end else if (!fab_rst_n) begin
        drive_probe_address();
      end else begin
        ahb_hsel = 1'($urandom);
        ahb_htrans = 2'd0;
        ahb_haddr = 8'($urandom);
        ahb_hwrite = 1'($urandom);
        ahb_hsize = 3'($urandom);
      end
      if (data_busy && data_phase.write && data_phase.trans[1])
        ahb_hwdata = data_phase.data;
      else if (!fab_rst_n)
        ahb_hwdata = reset_probe_data;
      else
        ahb_hwdata = {$urandom, $urandom};
      other_active = data_busy && data_phase.other;
      if (other_active)
        other_cycles++;
      other_ready = other_cycles > data_phase.other_waits;
    end
  end

  task automatic drive_probe_address();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    ahb_haddr = ADDRESS_REQUEST;
    ahb_hsize = 3'd3;
  endtask

  task automatic abort_master();
    foreach (master_queue[i])
      result_response[master_queue[i].tag] = ABORTED;
    master_queue.delete();
    if (address_busy)
      result_response[address_phase.tag] = ABORTED;
    if (data_busy)
      result_response[data_phase.tag] = ABORTED;
    address_busy = 1'b0;
    data_busy = 1'b0;
    error_first = 1'b0;
    data_error = 1'b0;
    other_active = 1'b0;
    other_cycles = 0;
  endtask

  // The next edge still ends the data phase in progress when it is edge 0 of
  // a fabric reset, but it takes an address phase only if it samples fab_rst_n
  // high. From edge 0 on the master drops whatever is left.
  always @(fab_sample) begin
    bit ready;
    ready = ahb_hready;
    if (fab_checks_on && !scan_checks_off)
      monitor();
    if (trace_on)
      bus_trace[fab_cycle] = {ahb_hreadyout, ahb_hresp, ahb_hrdata};
    if (ready) begin
      if (data_busy && !fab_low_at_edge)
        complete_data_phase();
      data_busy = 1'b0;
      if (fab_rst_n) begin
        data_busy = address_busy;
        data_phase = address_phase;
        address_busy = 1'b0;
        data_waits = 0;
        error_first = 1'b0;
        data_error = 1'b0;
        if (data_busy) begin
          other_cycles = 0;
          data_expect = dut_data_phase() ? reset_adjusted(data_phase.response) : OKAY;
          data_expect_reset = dut_data_phase() && data_expect != data_phase.response;
          data_wait_limit = data_expect_reset ? 4095 : data_phase.wait_limit;
        end
      end
    end else if (!fab_low_at_edge) begin
      data_waits++;
    end
    if (!fab_rst_n)
      abort_master();
  end

  task automatic complete_data_phase();
    result_response[data_phase.tag] = data_error ? ERROR : OKAY;
    result_data[data_phase.tag] = ahb_hrdata;
    result_waits[data_phase.tag] = data_waits;
    result_core_cycle[data_phase.tag] = core_cycle;

    // Count a write that ends at edge 0 as aborted, because its requests are discarded
    if (!fab_rst_n && data_phase.write && !data_error)
      result_response[data_phase.tag] = ABORTED;
  endtask

  task automatic monitor();
    if (fab_low_at_edge) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 64'd0)
        fail($sformatf("in fabric reset: hreadyout %b hresp %b hrdata %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      return;
    end
    if (!dut_data_phase()) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("no transfer in data phase: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      if (ahb_hrdata !== 64'd0)
        fail($sformatf("hrdata %h outside a read", ahb_hrdata));
      return;
    end

    // Transfers that meet a core reset may end either way
    if (data_expect == OKAY && reset_adjusted(OKAY) != OKAY) begin
      data_expect = ANY;
      data_wait_limit = 4095;
    end
    if (data_expect == ERROR && data_expect_reset && core_rst_n) begin
      data_expect = ANY;
      data_wait_limit = 4095;
    end

    if (error_first) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
        fail($sformatf("second ERROR cycle: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      if (ahb_hrdata !== 64'd0)
        fail($sformatf("hrdata %h in an ERROR response", ahb_hrdata));
      return;
    end
    if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
      if (data_expect == OKAY)
        fail($sformatf("ERROR response to %s 0x%02h size %0d, expected OKAY", data_phase.write ? "write" : "read",
                       data_phase.address, data_phase.size));
      if (ahb_hrdata !== 64'd0)
        fail($sformatf("hrdata %h in an ERROR response", ahb_hrdata));
      error_first = 1'b1;
      data_error = 1'b1;
      return;
    end
    if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0) begin
      if (data_waits >= data_wait_limit)
        fail($sformatf("wait state %0d on %s 0x%02h, at most %0d allowed", data_waits + 1,
                       data_phase.write ? "write" : "read", data_phase.address, data_wait_limit));
      if (ahb_hrdata !== 64'd0)
        fail($sformatf("hrdata %h in a wait state", ahb_hrdata));
      return;
    end
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("bad response hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      return;
    end
    if (data_expect == ERROR)
      fail($sformatf("OKAY response to %s 0x%02h size %0d, expected ERROR", data_phase.write ? "write" : "read",
                     data_phase.address, data_phase.size));
    if (data_phase.write && ahb_hrdata !== 64'd0)
      fail($sformatf("hrdata %h in a write", ahb_hrdata));
    if (!data_phase.write && (ahb_hrdata & data_phase.mask) !== (data_phase.data & data_phase.mask))
      fail($sformatf("read 0x%02h returned %h, expected %h (mask %h)", data_phase.address, ahb_hrdata,
                     data_phase.data, data_phase.mask));
  endtask

  // Check that the AHB outputs move only with fab_clk
  // Both resets reach the fabric domain through synchronizers, so the outputs
  // change only at a fab_clk edge or with fab_rst_n, which the bench drives
  // just after it. A change later in the cycle means that an asynchronous
  // reset reaches them through logic.
  realtime fab_edge_time;

  always @(posedge fab_clk)
    fab_edge_time = $realtime;

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata) begin
    if (fab_checks_on && !scan_checks_off && $realtime - fab_edge_time > DRIVE_DELAY + 0.001)
      fail($sformatf("AHB outputs changed %.3f ns after the fab_clk edge: hreadyout %b hresp %b hrdata %h",
                     $realtime - fab_edge_time, ahb_hreadyout, ahb_hresp, ahb_hrdata));
  end

  // Scenario side of the bus
  task automatic push(transfer_t transfer, output int tag);
    next_tag++;
    transfer.tag = next_tag;
    tag = next_tag;
    master_queue.push_back(transfer);
  endtask

  function automatic transfer_t make_write(logic [63:0] data, bit [1:0] response, int wait_limit);
    transfer_t transfer;
    transfer.selected = 1'b1;
    transfer.other = 1'b0;
    transfer.trans = 2'd2;
    transfer.write = 1'b1;
    transfer.size = 3'd3;
    transfer.address = ADDRESS_REQUEST;
    transfer.data = data;
    transfer.mask = 64'd0;
    transfer.response = response;
    transfer.wait_limit = wait_limit;
    transfer.other_waits = 0;
    return transfer;
  endfunction

  function automatic transfer_t make_read(bit [7:0] address, logic [63:0] data, logic [63:0] mask);
    transfer_t transfer;
    transfer = make_write(data, OKAY, 0);
    transfer.write = 1'b0;
    transfer.address = address;
    transfer.mask = mask;
    return transfer;
  endfunction

  task automatic wait_result(int tag);
    int cycles;
    cycles = 0;
    while (!result_response.exists(tag)) begin
      @(fab_sample);
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("transfer %0d never completed", tag));
        return;
      end
    end
  endtask

  task automatic drain_bus();
    while (master_queue.size() > 0 || address_busy || data_busy)
      @(fab_sample);
  endtask

  task automatic read_register(bit [7:0] address, output logic [63:0] value, output bit [1:0] response);
    int tag;
    push(make_read(address, 64'd0, 64'd0), tag);
    wait_result(tag);
    value = result_data[tag];
    response = result_response[tag];
  endtask

  task automatic read_okay(bit [7:0] address, output logic [63:0] value);
    bit [1:0] response;
    read_register(address, value, response);
    if (response != OKAY)
      fail($sformatf("read of 0x%02h did not end OKAY", address));
  endtask

  task automatic write_retry(logic [63:0] data);
    int tag;
    for (int attempt = 0; attempt < 40; attempt++) begin
      push(make_write(data, ANY, 64), tag);
      wait_result(tag);
      if (result_response[tag] == OKAY)
        return;
    end
    fail("write never ended OKAY after the reset");
  endtask

  task automatic wait_core_seen();
    logic [63:0] value;
    bit [1:0] response;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_register(ADDRESS_STATUS, value, response);
      if (response == OKAY)
        return;
    end
    fail("STATUS reads never ended OKAY after the core reset");
  endtask

  // Status
  function automatic string status_text(logic [63:0] value);
    return $sformatf("armed %0d replay %0d busy %0d page %0d swaps %0d branches %0d executed %0d",
                     value[0], value[1], value[2], value[3], value[15:8], value[25:16], value[63:48]);
  endfunction

  longint poll_done_cycle;

  task automatic poll_status(logic [63:0] expected, logic [63:0] mask, int limit, output bit matched,
                             output logic [63:0] value);
    int start;
    matched = 1'b0;
    start = int'(fab_cycle);
    while (int'(fab_cycle) - start < limit) begin
      read_okay(ADDRESS_STATUS, value);
      if ((value & mask) == (expected & mask)) begin
        matched = 1'b1;
        poll_done_cycle = core_cycle;
        return;
      end
    end
  endtask

  task automatic wait_done(logic [63:0] status, logic [63:0] status_mask, logic [63:0] reject,
                           logic [63:0] reject_mask);
    bit matched;
    logic [63:0] value;
    drain_bus();
    poll_status(status, status_mask, 6000, matched, value);
    if (!matched) begin
      fail($sformatf("STATUS %s, expected %s", status_text(value), status_text(status)));
      return;
    end
    read_okay(ADDRESS_REJECT, value);
    if ((value & reject_mask) !== (reject & reject_mask))
      fail($sformatf("REJECT %h, expected %h (mask %h)", value, reject, reject_mask));
  endtask

  task automatic wait_idle_status(output logic [63:0] value);
    bit matched;
    poll_status(64'd0, 64'h7, 6000, matched, value);
    if (!matched)
      fail($sformatf("engine never idle: STATUS %s", status_text(value)));
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(core_sample);
  endtask

  task automatic wait_fab_cycles(int cycles);
    repeat (cycles) @(fab_sample);
  endtask

  task automatic check_parity_counts(logic [63:0] expected);
    logic [63:0] value;
    logic [63:0] counted;
    parity_pause = 1'b1;
    wait_core_cycles(64);
    for (int port = 0; port < PORTS; port++)
      counted[8 * port +: 8] = 8'(parity_count[port]);
    read_okay(ADDRESS_PARITY, value);
    if (value !== counted)
      fail($sformatf("PARITY %h, bench counted %h", value, counted));
    if (counted !== expected)
      fail($sformatf("bench counted parity errors %h, model expects %h", counted, expected));
    parity_pause = 1'b0;
  endtask

  // Resets
  task automatic core_reset_begin();
    core_rst_n = 1'b0;
    if (reset_ports[8])
      traffic_ports = reset_ports[7:0];
    reset_ports = 64'd0;
    active_table = 0;
    swap_next_sof = 1'b0;
    swap_every_sof = 1'b0;
    swap_window_open = 1'b0;
    awaiting_align = 1'b1;
    sof_judge_from = NEVER;
    for (int index = 0; index < RING; index++) begin
      frame_table[index] = 0;
      frame_ambiguous[index] = 1'b0;
    end
    for (int port = 0; port < PORTS; port++) begin
      parity_count[port] = 0;
      parity_inject[port] = 0;
    end
  endtask

  task automatic core_reset_pulse(int cycles, bit probe, logic [63:0] first_write);
    @(core_drive);
    #($urandom_range(400, 0) / 1000.0);
    core_reset_begin();
    reset_bad_parity = 1'b1;
    fork
      begin
        #(cycles * core_period);
        core_rst_n = 1'b1;
        repeat (4) @(core_sample);
        reset_bad_parity = 1'b0;
      end
    join_none
    while (!core_rst_n) begin
      @(fab_sample);
      if (probe && core_rst_n == 1'b0 && master_queue.size() == 0 && !address_busy) begin
        int tag;
        push(make_read(ADDRESS_STATUS, 64'd0, 64'd0), tag);
      end
    end
    if (first_write != 64'd0)
      write_retry(first_write);
    else
      wait_core_seen();
  endtask

  task automatic fab_reset_pulse(int cycles, logic [63:0] first_write, int first_wait_limit);
    int tag;
    @(fab_sample);
    reset_probe_data = {$urandom, $urandom};
    reset_probe_data[31:28] = 4'd1;
    reset_probe_data[63:60] = 4'd1;
    fab_reset_left = cycles;
    @(fab_sample);
    while (!fab_rst_n)
      @(fab_sample);
    if (first_write != 64'd0) begin
      push(make_write(first_write, OKAY, first_wait_limit), tag);
      wait_result(tag);
    end
  endtask

  task automatic both_reset_pulse(int core_cycles, int fab_cycles, logic [63:0] first_write);
    @(fab_drive);
    #($urandom_range(400, 0) / 1000.0);
    core_reset_begin();
    fab_reset_left = fab_cycles;
    fork
      begin
        #(core_cycles * core_period);
        core_rst_n = 1'b1;
      end
    join_none
    @(fab_sample);
    while (!core_rst_n || !fab_rst_n)
      @(fab_sample);
    if (first_write != 64'd0)
      write_retry(first_write);
    else
      wait_core_seen();
  endtask

  // Command interpreter
  int pc;
  longint reprovision_start;
  bit reprovision_marked;
  logic [63:0] reset_ports;
  bit reprovision_measuring;
  int reprovision_cycles;

  function automatic logic [63:0] next_word();
    pc++;
    return script[pc - 1];
  endfunction

  function automatic string command_name(bit [7:0] opcode);
    case (opcode)
      COMMAND_END: return "end";
      COMMAND_WRITE_RETRY: return "write until OKAY";
      COMMAND_WAIT_DONE: return "wait until the requests are done";
      COMMAND_WAIT_ARMED: return "wait until the swap is armed";
      COMMAND_SWAP_NEXT: return "swap with the next ing_sof";
      COMMAND_SWAP_IGNORED: return "ing_swap that must be ignored";
      COMMAND_SWAP_AT_ARMING: return "swap at arming";
      COMMAND_TRAFFIC: return "traffic";
      COMMAND_WAIT_CYCLES: return "wait cycles";
      COMMAND_WAIT_FRAMES: return "wait frames";
      COMMAND_DRAIN: return "drain the egress";
      COMMAND_RESET_CORE: return "core reset";
      COMMAND_RESET_FAB: return "fabric reset";
      COMMAND_RESET_BOTH: return "both resets";
      COMMAND_BLOCK: return "block of writes";
      COMMAND_CHECK_PARITY: return "check parity counts";
      COMMAND_PARITY_INJECT: return "parity errors";
      COMMAND_PARITY_ZERO: return "parity counts cleared";
      COMMAND_PHASE: return "ing_sof phase change";
      COMMAND_MISS_SOF: return "missing ing_sof";
      COMMAND_MARK_REPROVISION: return "reprovisioning starts";
      COMMAND_FIGURES: return "figures";
      COMMAND_VECTORS: return "vectors";
      COMMAND_RESET_SWEEP: return "reset sweep";
      COMMAND_WAIT_SLOT: return "wait for a slot";
      COMMAND_SCAN_RESET: return "reset in scan mode";
      COMMAND_ARMED_FULL: return "writes while armed and full";
      default: return $sformatf("command %0d", opcode);
    endcase
  endfunction

  task automatic run_script();
    logic [63:0] command;
    bit [7:0] opcode;
    bit [7:0] field_a;
    bit [15:0] field_b;
    bit [31:0] field_c;
    forever begin
      command = next_word();
      opcode = command[63:56];
      field_a = command[55:48];
      field_b = command[47:32];
      field_c = command[31:0];
      if (opcode != COMMAND_WRITE && opcode != COMMAND_TRANSFER && opcode != COMMAND_HEADER)
        $display("bench: core cycle %0d, %s", core_cycle, command_name(opcode));
      case (opcode)
        COMMAND_END: begin
          if (command !== END_WORD)
            fail($sformatf("script word %0d is %h, not a command", pc - 1, command));
          return;
        end
        COMMAND_HEADER: ;
        COMMAND_WRITE: command_write(field_c);
        COMMAND_WRITE_RETRY: write_retry(next_word());
        COMMAND_TRANSFER: command_transfer(field_a, field_b, field_c);
        COMMAND_WAIT_DONE: command_wait_done();
        COMMAND_WAIT_ARMED: command_wait_armed();
        COMMAND_SWAP_NEXT: command_swap_next(field_b, field_a[0]);
        COMMAND_SWAP_IGNORED: command_swap_ignored(field_a);
        COMMAND_SWAP_AT_ARMING: command_swap_at_arming(field_b, int'(signed'(field_c)));
        COMMAND_TRAFFIC: begin
          traffic_mode = field_a;
          traffic_ports = field_b[7:0];
          traffic_percent = field_c;
        end
        COMMAND_WAIT_CYCLES: wait_core_cycles(field_c);
        COMMAND_WAIT_FRAMES: wait_frames(field_c);
        COMMAND_DRAIN: drain_frames();
        COMMAND_RESET_CORE: begin
          logic [63:0] first;
          first = next_word();
          reset_ports = next_word();
          core_reset_pulse(field_c, field_a[0], first);
        end
        COMMAND_RESET_FAB: fab_reset_pulse(field_c, next_word(), 8);
        COMMAND_RESET_BOTH: begin
          logic [63:0] first;
          first = next_word();
          reset_ports = next_word();
          both_reset_pulse(field_c, field_b, first);
        end
        COMMAND_BLOCK: command_block(field_a, field_b, field_c);
        COMMAND_CHECK_PARITY: check_parity_counts(next_word());
        COMMAND_PARITY_INJECT: command_parity_inject(field_a, field_c);
        COMMAND_PARITY_ZERO: begin
          for (int port = 0; port < PORTS; port++)
            parity_count[port] = 0;
        end
        COMMAND_PHASE: begin
          @(core_sample);
          phase_countdown = field_c - frame_position;
          $display("bench: ing_sof moved to %0d cycles after the frame start", field_c);
        end
        COMMAND_MISS_SOF: begin
          miss_next_sof = 1'b1;
          swap_at_miss = field_a[0];
        end
        COMMAND_MARK_REPROVISION: reprovision_marked = 1'b1;
        COMMAND_FIGURES: command_figures(field_c);
        COMMAND_VECTORS: command_vectors(field_b);
        COMMAND_RESET_SWEEP: command_reset_sweep(field_a, field_b, field_c, next_word());
        COMMAND_WAIT_SLOT: begin
          @(core_sample);
          while (frame_position != 2 * field_c - 1)
            @(core_sample);
        end
        COMMAND_SCAN_RESET: command_scan_reset();
        COMMAND_ARMED_FULL: command_armed_full(field_b);
        default: fail($sformatf("unknown command %h", command));
      endcase
    end
  endtask

  task automatic command_write(bit [31:0] field_c);
    int tag;
    logic [63:0] data;
    data = next_word();
    push(make_write(data, field_c[1:0], int'(field_c[31:16])), tag);
    if (reprovision_marked) begin
      reprovision_marked = 1'b0;
      reprovision_measuring = 1'b1;
      wait_result(tag);
      reprovision_start = result_core_cycle[tag];
    end
  endtask

  task automatic command_transfer(bit [7:0] address, bit [15:0] flags, bit [31:0] field_c);
    transfer_t transfer;
    logic [63:0] options;
    int tag;
    transfer.address = address;
    transfer.trans = flags[1:0];
    transfer.size = flags[6:4];
    transfer.write = flags[8];
    transfer.selected = !flags[9];
    transfer.other = flags[9];
    transfer.response = field_c[1:0];
    transfer.data = next_word();
    transfer.mask = next_word();
    options = next_word();
    transfer.other_waits = int'(options[7:0]);
    transfer.wait_limit = int'(options[31:16]);
    push(transfer, tag);
  endtask

  task automatic command_wait_done();
    logic [63:0] status;
    logic [63:0] status_mask;
    logic [63:0] reject;
    logic [63:0] reject_mask;
    status = next_word();
    status_mask = next_word();
    reject = next_word();
    reject_mask = next_word();
    wait_done(status, status_mask, reject, reject_mask);
    if (reprovision_measuring) begin
      reprovision_measuring = 1'b0;
      reprovision_cycles = int'(poll_done_cycle - reprovision_start);
      $display("bench: reprovisioning done %0d core cycles after the CLEAR beat", reprovision_cycles);
    end
  endtask

  task automatic command_wait_armed();
    bit matched;
    logic [63:0] value;
    drain_bus();
    poll_status(64'h1, 64'h1, 6000, matched, value);
    if (!matched)
      fail($sformatf("swap never armed: STATUS %s", status_text(value)));
    else if (!value[2])
      fail($sformatf("armed swap not shown as busy: STATUS %s", status_text(value)));
  endtask

  task automatic command_swap_next(int table_number, bit replay_seen);
    longint start;
    logic [63:0] value;
    swap_next_table = table_number;
    swap_next_sof = 1'b1;
    while (swap_next_sof)
      @(core_sample);
    $display("bench: swap to table %0d with frame %0d", table_number, swap_frame);

    // The replay lasts a frame, longer than the age of a status copy
    if (replay_seen) begin
      start = core_cycle;
      value = 64'd0;
      while (!value[1] && core_cycle < start + 2 * FRAME + 64)
        read_okay(ADDRESS_STATUS, value);
      if (!value[1] || value[0] || !value[2])
        fail($sformatf("replay not shown after the swap: STATUS %s", status_text(value)));
    end
  endtask

  task automatic command_swap_ignored(bit [7:0] kind);
    if (kind == 0) begin
      swap_ignored_sof = 1'b1;
      while (swap_ignored_sof)
        @(core_sample);
    end else begin
      swap_mid_pulse = 1'b1;
      while (swap_mid_pulse)
        @(core_sample);
    end
  endtask

  task automatic command_swap_at_arming(int table_number, int before_sof);
    logic [63:0] data;
    logic [63:0] status;
    logic [63:0] value;
    bit matched;
    int tag;
    data = next_word();
    drain_bus();
    read_okay(ADDRESS_STATUS, status);
    @(core_sample);
    while (frame_position != FRAME - before_sof - 8)
      @(core_sample);
    swap_resolved_new = 1'b0;
    swap_window_table = table_number;
    swap_every_sof = 1'b1;
    push(make_write(data, OKAY, 0), tag);
    wait_result(tag);
    swap_window_open = 1'b1;
    $display("bench: SWAP beat %0d cycles before the ing_sof of frame %0d",
             FRAME - (result_core_cycle[tag] - frame_start[frame_number % RING]), frame_number + 1);
    poll_status({48'd0, status[15:8] + 8'd1, 8'd0}, 64'hff00, 6000, matched, value);
    if (!matched)
      fail($sformatf("swap never took effect: STATUS %s", status_text(value)));
    active_table = table_number;
    swap_window_open = 1'b0;
    swap_every_sof = 1'b0;
  endtask

  task automatic wait_frames(int frames);
    longint target;
    target = frame_number + frames;
    while (frame_number < target)
      @(core_sample);
  endtask

  task automatic drain_frames();
    longint target;
    target = frame_number;
    while (egress_frame < target || core_cycle < frame_start[target % RING] + EGRESS_DELAY + FRAME)
      @(core_sample);
  endtask

  task automatic command_parity_inject(bit [7:0] ports, int count);
    bit pending;
    for (int port = 0; port < PORTS; port++)
      if (ports[port])
        parity_inject[port] = count;
    do begin
      @(core_sample);
      pending = 1'b0;
      for (int port = 0; port < PORTS; port++)
        if (parity_inject[port] > 0)
          pending = 1'b1;
    end while (pending);
  endtask

  task automatic command_figures(int frames);
    real throughput;
    real occupancy;
    measure_first = swap_frame + 2;
    measure_last = swap_frame + 1 + frames;
    measure_words = 0;
    while (egress_frame <= measure_last)
      @(core_sample);
    throughput = real'(measure_words) * 64.0 / (real'(frames * FRAME) * core_period);
    occupancy = 100.0 * real'(measure_words) / real'(frames * PORTS * SLOTS);
    $display("bench: %0d valid words in egress frames %0d to %0d", measure_words, measure_first, measure_last);
    $display("FIGURE throughput_gbps %.1f", throughput);
    $display("FIGURE occupancy_pct %.1f", occupancy);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE reprovision_cycles %0d", reprovision_cycles);
  endtask

  task automatic command_vectors(int table_number);
    vector_table = table_number;
    vector_request = 1'b1;
    while (vector_request)
      @(core_sample);
    $display("bench: vectors start at core cycle %0d", vector_out_start);
    while (core_cycle < vector_out_start + VECTOR_OUT)
      @(core_sample);
  endtask

  task automatic command_block(bit [7:0] interrupt, int count, int delay);
    logic [63:0] executed_before;
    logic [63:0] first;
    logic [31:0] requests [$];
    int tag;
    executed_before = next_word();
    first = next_word();
    for (int index = 0; index < count; index++) begin
      logic [63:0] word;
      word = next_word();
      requests.push_back(word[31:0]);
      requests.push_back(word[63:32]);
      push(make_write(word, OKAY, 4095), tag);
    end
    if (interrupt == 0)
      return;
    wait_fab_cycles(delay);
    $display("bench: reset %0d after %0d fabric cycles of the block", interrupt, delay);
    if (interrupt == 1) begin
      master_queue.delete();
      core_reset_pulse(16, 1'b0, first);
    end else if (interrupt == 3) begin
      master_queue.delete();
      both_reset_pulse(16, 8, first);
    end else begin
      logic [63:0] status;
      int done;
      int skipped;
      fab_reset_pulse(8, first, 8);
      wait_fab_cycles(24);
      wait_idle_status(status);
      done = int'((status[63:48] - executed_before[15:0] - 16'(requests_in(first))) & 16'hffff);
      skipped = 0;
      while (done > 0 && skipped < requests.size()) begin
        if (requests[skipped][31:28] != 4'd0)
          done--;
        skipped++;
      end
      if (done != 0)
        fail($sformatf("executed count %0d does not fit the block", status[63:48]));
      $display("bench: %0d of %0d requests executed before the fabric reset", skipped, requests.size());
      while (skipped < requests.size()) begin
        logic [63:0] word;
        word[31:0] = requests[skipped];
        word[63:32] = skipped + 1 < requests.size() ? requests[skipped + 1] : 32'd0;
        skipped += 2;
        push(make_write(word, OKAY, 4095), tag);
      end
    end
  endtask

  function automatic int requests_in(logic [63:0] word);
    return (word[31:28] != 4'd0 ? 1 : 0) + (word[63:60] != 4'd0 ? 1 : 0);
  endfunction

  task automatic command_reset_sweep(bit [7:0] kind, int first, int last, logic [63:0] word);
    logic [63:0] status;
    int tag;
    for (int offset = first; offset <= last; offset++) begin
      drain_bus();
      if (kind == 0) begin
        push(make_write(word, OKAY, 16), tag);
        wait_result(tag);
        while (core_cycle < result_core_cycle[tag] + offset)
          @(core_sample);
        core_reset_pulse(16, 1'b0, 64'd0);
        check_after_core_reset(offset, word);
      end else begin
        logic [63:0] previous;
        int executed;
        wait_idle_status(previous);
        push(make_write(word, OKAY, 16), tag);
        wait_result(tag);
        wait_fab_cycles(offset);
        fab_reset_pulse(8, 64'd0, 0);
        wait_fab_cycles(24);
        wait_idle_status(status);
        executed = int'((status[63:48] - previous[63:48]) & 16'hffff);
        if (executed > 2 || status[25:16] != previous[25:16] + 10'(executed))
          fail($sformatf("fabric reset at offset %0d: STATUS %s after %s", offset, status_text(status),
                         status_text(previous)));
        write_retry({32'd0, 32'h3000_0000});
        wait_done(64'(status[63:48] + 16'd1) << 48, 64'hffff_0000_03ff_0007, 64'd0, {64{1'b1}});
      end
    end
    $display("bench: %s reset swept over offsets %0d to %0d", kind == 0 ? "core" : "fabric", first, last);

    // Start the core reset also in each core cycle of the write's own transfer
    if (kind == 0) begin
      for (int offset = 0; offset < WRITE_SWEEP_CYCLES; offset++) begin
        drain_bus();
        @(fab_sample);
        push(make_write(word, OKAY, 16), tag);
        wait_core_cycles(offset);
        core_reset_pulse(16, 1'b0, 64'd0);
        check_after_core_reset(offset, word);
      end
      $display("bench: core reset swept over %0d cycles from the write's request", WRITE_SWEEP_CYCLES);
    end
  endtask

  task automatic check_after_core_reset(int offset, logic [63:0] word);
    logic [63:0] value;
    wait_fab_cycles(24);
    read_okay(ADDRESS_STATUS, value);
    if (value !== 64'd0)
      fail($sformatf("core reset at offset %0d: STATUS %s, expected zero", offset, status_text(value)));
    read_okay(ADDRESS_REJECT, value);
    if (value !== 64'd0)
      fail($sformatf("core reset at offset %0d: REJECT %h, expected zero", offset, value));
    write_retry(word);
    wait_done((64'd2 << 48) | (64'd2 << 16), {64{1'b1}}, 64'd0, {64{1'b1}});
  endtask

  task automatic command_scan_reset();
    @(core_drive);
    scan_checks_off = 1'b1;
    scan_mode = 1'b1;
    @(core_drive);
    core_reset_begin();
    fab_reset_left = 8;
    wait_core_cycles(16);
    core_rst_n = 1'b1;
    wait_core_cycles(8);
    scan_mode = 1'b0;
    wait_core_cycles(4);
    both_reset_pulse(16, 8, 64'd0);
    wait_fab_cycles(12);
    scan_checks_off = 1'b0;
  endtask

  task automatic command_armed_full(int count);
    int tags [$];
    int tag;
    int errors_seen;
    int waited;
    logic [63:0] last;
    drain_bus();
    for (int index = 0; index < count; index++) begin
      push(make_write(next_word(), OKAY, 4095), tag);
      tags.push_back(tag);
    end
    for (int index = 0; index < 4; index++) begin
      push(make_write(64'd0, ANY, 4095), tag);
      tags.push_back(tag);
    end
    last = next_word();
    push(make_write(last, ERROR, 4095), tag);
    tags.push_back(tag);
    wait_result(tag);
    errors_seen = 0;
    waited = 0;
    for (int index = count; index < count + 4; index++) begin
      if (result_response[tags[index]] == ERROR) begin
        errors_seen++;
        if (result_waits[tags[index]] > 0)
          waited++;
      end else if (errors_seen > 0)
        fail("a write ended OKAY after an earlier one ended in ERROR while armed and full");
    end
    if (errors_seen == 0)
      fail("no write ended in ERROR while armed and full");
    $display("bench: armed and full, %0d of 4 filler writes ended in ERROR, %0d after waiting", errors_seen, waited);
  endtask

  // Reswap sequence
  // The swap run ends with this sequence, whose requests and tables the bench
  // writes itself. Each configuration is added in four rounds of one branch on
  // every input port, and first fit places round r at internal slot r on both
  // of its ports, so internal slots 4 and up stay empty. Its tables sit above
  // those of the swap script, which stay in use until the first swap here.
  localparam bit [31:0] REQUEST_NOP = 32'h0000_0000;
  localparam bit [31:0] REQUEST_CLEAR = 32'h3000_0000;
  localparam bit [31:0] REQUEST_SWAP = 32'h4000_0000;
  localparam bit [31:0] REQUEST_CLEAR_STATUS = 32'h5000_0000;
  localparam int RESWAP_EMPTY = TABLES - 4;
  localparam int RESWAP_WATCHDOG_US = 20;
  localparam bit [63:0] STATUS_MASK = 64'hffff_0000_03ff_ff0f;
  int expected_executed;
  int expected_branches;
  int expected_swaps;

  task automatic write_pair(logic [31:0] low, logic [31:0] high);
    int tag;
    push(make_write({high, low}, OKAY, 4095), tag);
    expected_executed += requests_in({high, low});
  endtask

  task automatic wait_requests_done();
    logic [63:0] status;
    status = 64'd0;
    status[63:48] = 16'(expected_executed);
    status[25:16] = 10'(expected_branches);
    status[15:8] = 8'(expected_swaps);
    status[3] = expected_swaps % 2 == 1;
    wait_done(status, STATUS_MASK, 64'd0, {64{1'b1}});
  endtask

  task automatic provision(int table_number, int variant);
    logic [31:0] requests [$];
    for (int index = 0; index < 512; index++)
      tables[table_number * 512 + index] = 16'd0;

    // Build the adds and the table they lead to
    for (int round = 0; round < 4; round++)
      for (int port = 0; port < PORTS; port++) begin
        int in_slot;
        int out_port;
        int out_slot;
        in_slot = (7 * port + 13 * round + 5 * variant) % SLOTS;
        out_port = (port + round + 3 * variant + 1) % PORTS;
        out_slot = (8 * round + port + 16 * variant) % SLOTS;
        requests.push_back({4'd1, 1'b0, 3'(port), 2'd0, 6'(in_slot), 5'd0, 3'(out_port), 2'd0, 6'(out_slot)});
        tables[table_number * 512 + out_port * 64 + out_slot] = {3'd0, 1'b1, 1'b0, 3'(port), 2'd0, 6'(in_slot)};
      end

    // Write them two to a beat
    $display("bench: core cycle %0d, %0d adds into table %0d", core_cycle, requests.size(), table_number);
    for (int index = 0; index < requests.size(); index += 2)
      write_pair(requests[index], requests[index + 1]);
    expected_branches += requests.size();
    wait_requests_done();
  endtask

  task automatic swap_checked(int table_number, bit clear_first);
    if (clear_first) begin
      write_pair(REQUEST_CLEAR, REQUEST_SWAP);
      expected_branches = 0;
    end else begin
      write_pair(REQUEST_SWAP, REQUEST_NOP);
    end
    command_wait_armed();
    command_swap_next(table_number, 1'b1);

    // Check that the first frame of the new table is judged
    if (frame_start[swap_frame % RING] + EGRESS_DELAY < content_judge_from)
      fail($sformatf("first egress frame of table %0d is not judged", table_number));
    expected_swaps++;
    wait_requests_done();
  endtask

  // Move ing_sof to FRAME - 4 cycles after the one that carries ing_swap, so
  // that the frame count restarts in the cycle that takes the swap, one cycle
  // before stage t reads slot 0. Steady frames never bring a restarted slot
  // count to a swap, and the next swap must not depend on it.
  task automatic swap_at_restart(int table_number);
    write_pair(REQUEST_CLEAR, REQUEST_SWAP);
    expected_branches = 0;
    command_wait_armed();
    swap_next_table = table_number;
    swap_next_sof = 1'b1;
    while (swap_next_sof)
      @(core_sample);
    phase_countdown = FRAME - 4 - frame_position;
    $display("bench: swap to table %0d with frame %0d, next ing_sof %0d cycles later", table_number, swap_frame,
             FRAME - 4);
    expected_swaps++;
    wait_requests_done();
  endtask

  task automatic run_reswap();
    logic [63:0] status;
    $display("bench: core cycle %0d, reswap sequence", core_cycle);
    for (int index = 0; index < 512; index++)
      tables[RESWAP_EMPTY * 512 + index] = 16'd0;
    traffic_mode = TRAFFIC_FULL;
    traffic_ports = 8'hff;
    traffic_percent = 100;

    // Take the counts that the swap script left
    drain_bus();
    wait_idle_status(status);
    expected_executed = int'(status[63:48]);
    expected_branches = int'(status[25:16]);
    expected_swaps = int'(status[15:8]);

    // Clear the reject record and swap in an empty configuration
    write_pair(REQUEST_CLEAR_STATUS, REQUEST_NOP);
    swap_checked(RESWAP_EMPTY, 1'b1);

    // Let the read side close, as after a reset
    wait_frames(6);

    // Swap in a configuration, then an empty one
    provision(RESWAP_EMPTY + 1, 0);
    swap_checked(RESWAP_EMPTY + 1, 1'b0);
    wait_frames(2);
    swap_checked(RESWAP_EMPTY, 1'b1);

    // Let the read side close, then swap in a new configuration
    wait_frames(6);
    provision(RESWAP_EMPTY + 2, 1);
    swap_checked(RESWAP_EMPTY + 2, 1'b0);
    wait_frames(2);

    // Empty it at a phase change, then swap in another at the new phase
    swap_at_restart(RESWAP_EMPTY);
    wait_frames(6);
    provision(RESWAP_EMPTY + 3, 2);
    swap_checked(RESWAP_EMPTY + 3, 1'b0);
    wait_frames(2);
  endtask

  // Fabric reset in mid-transfer
  localparam logic [65:0] BUS_IDLE = {2'b10, 64'd0};
  localparam logic [65:0] BUS_WAIT = {2'b00, 64'd0};
  localparam logic [65:0] BUS_ERROR_FIRST = {2'b01, 64'd0};
  localparam logic [63:0] CONFIG_VALUE = 64'(SLOTS) | (64'(PORTS) << 8);
  localparam int HELD_FILLERS = 12;
  localparam int MID_RESET_WATCHDOG_US = 6;

  function automatic logic [31:0] request_add(int in_port, int in_slot, int out_port, int out_slot);
    return {4'd1, 1'b0, 3'(in_port), 2'd0, 6'(in_slot), 5'd0, 3'(out_port), 2'd0, 6'(out_slot)};
  endfunction

  function automatic logic [31:0] request_remove(int out_port, int out_slot);
    return {4'd2, 17'd0, 3'(out_port), 2'd0, 6'(out_slot)};
  endfunction

  function automatic string edge_name(int index);
    if (index < 0)
      return "the edge before edge 0";
    if (index == 0)
      return "edge 0";
    if (index < MID_RESET_CYCLES)
      return $sformatf("reset edge %0d", index);
    if (index == MID_RESET_CYCLES)
      return "the release edge";
    return $sformatf("edge %0d of the write after release", index - MID_RESET_CYCLES);
  endfunction

  task automatic check_bus_at(string label, int index, logic [65:0] expected);
    logic [65:0] seen;
    seen = 'x;
    if (bus_trace.exists(edge_zero_cycle + index))
      seen = bus_trace[edge_zero_cycle + index];
    if (seen !== expected)
      fail($sformatf("fabric reset %s: %s sampled hreadyout %b hresp %b hrdata %h, expected %b %b %h", label,
                     edge_name(index), seen[65], seen[64], seen[63:0], expected[65], expected[64],
                     expected[63:0]));
  endtask

  // Set the reset point and the write that the release edge takes
  task automatic arm_mid_reset(int tag, bit in_data, int waits, logic [31:0] first_request);
    release_transfer = make_write({REQUEST_NOP, first_request}, OKAY, 8);
    next_tag++;
    release_transfer.tag = next_tag;
    release_pending = 1'b1;
    trigger_tag = tag;
    trigger_data = in_data;
    trigger_waits = waits;
    bus_trace.delete();
    trace_on = 1'b1;
    trigger_armed = 1'b1;
  endtask

  task automatic check_mid_reset(string label, logic [65:0] previous, logic [65:0] at_edge_zero);
    int cycles;
    int waits;
    int index;

    // Wait for the reset point
    cycles = 0;
    while (trigger_armed && !result_response.exists(trigger_tag) && cycles < 2000) begin
      @(fab_sample);
      cycles++;
    end
    if (trigger_armed) begin
      fail($sformatf("fabric reset %s: transfer %0d ended before its reset point", label, trigger_tag));
      trigger_armed = 1'b0;
      release_pending = 1'b0;
      trace_on = 1'b0;
      return;
    end
    $display("bench: fabric reset %s, fab_rst_n low from fabric cycle %0d", label, edge_zero_cycle);
    wait_result(release_transfer.tag);
    trace_on = 1'b0;

    // Check the edges up to release
    check_bus_at(label, -1, previous);
    check_bus_at(label, 0, at_edge_zero);
    for (index = 1; index <= MID_RESET_CYCLES; index++)
      check_bus_at(label, index, BUS_IDLE);

    // Check the write taken at the release edge
    waits = 0;
    index = MID_RESET_CYCLES + 1;
    while (waits < 8 && bus_trace.exists(edge_zero_cycle + index)
           && bus_trace[edge_zero_cycle + index] === BUS_WAIT) begin
      waits++;
      index++;
    end
    check_bus_at(label, index, BUS_IDLE);
    if (result_response[release_transfer.tag] != OKAY)
      fail($sformatf("fabric reset %s: write taken at the release edge did not end OKAY", label));
    $display("bench: fabric reset %s, write after release ended after %0d wait states", label, waits);
  endtask

  task automatic check_counts(string label, logic [63:0] previous, int executed, int branches);
    logic [63:0] value;
    wait_fab_cycles(24);
    wait_idle_status(value);
    if (value[63:48] != previous[63:48] + 16'(executed) || value[25:16] != previous[25:16] + 10'(branches))
      fail($sformatf("fabric reset %s: STATUS %s after %s, expected %0d more executed and %0d more branches",
                     label, status_text(value), status_text(previous), executed, branches));
  endtask

  task automatic run_mid_reset();
    logic [63:0] status;
    logic [63:0] value;
    transfer_t transfer;
    int fillers [$];
    int tag;
    int written;
    int removed;
    string label;
    $display("bench: core cycle %0d, fabric resets in mid-transfer", core_cycle);

    // Fill output port 0 from input port 1
    // After the CLEAR first fit puts output slot k at internal slot k, so the
    // removes of the highest slots below search longest and keep the FIFO full.
    drain_bus();
    wait_idle_status(status);
    write_pair(REQUEST_CLEAR, request_add(1, 0, 0, 0));
    for (int slot = 1; slot < SLOTS; slot += 2)
      write_pair(request_add(1, slot, 0, slot),
                 slot + 1 < SLOTS ? request_add(1, slot + 1, 0, slot + 1) : REQUEST_NOP);
    wait_done({status[63:48] + 16'(SLOTS + 1), 22'd0, 10'(SLOTS), 16'd0}, 64'hffff_0000_03ff_0007, 64'd0, 64'd0);

    // Address phase at edge 0 behind a write that ends there
    label = "in the address phase of a CONFIG read";
    wait_idle_status(status);
    push(make_write({request_add(2, 2, 1, 2), request_add(2, 1, 1, 1)}, OKAY, 0), tag);
    push(make_read(ADDRESS_CONFIG, 64'd0, 64'd0), tag);
    arm_mid_reset(tag, 1'b0, 0, request_add(4, 0, 3, 0));
    check_mid_reset(label, BUS_IDLE, BUS_IDLE);
    check_counts(label, status, 1, 1);

    // Held write at edge 0
    label = "in a held write";
    wait_idle_status(status);
    for (int index = 0; index < HELD_FILLERS; index++) begin
      push(make_write({request_remove(0, SLOTS - 2 - 2 * index), request_remove(0, SLOTS - 1 - 2 * index)}, OKAY,
                      4095), tag);
      fillers.push_back(tag);
    end
    push(make_write({request_add(5, 1, 4, 1), request_add(5, 0, 4, 0)}, OKAY, 4095), tag);
    arm_mid_reset(tag, 1'b1, 2, request_add(4, 1, 3, 1));
    check_mid_reset(label, BUS_WAIT, BUS_WAIT);

    // Only removes from writes that ended OKAY may run, and at most eight writes are unread
    written = 0;
    foreach (fillers[index])
      if (result_response[fillers[index]] == OKAY)
        written++;
    wait_fab_cycles(24);
    wait_idle_status(value);
    removed = int'(16'(value[63:48] - status[63:48] - 16'd1));
    $display("bench: fabric reset %s, %0d removes of %0d written ran", label, removed, 2 * written);
    if (removed < 2 * (written - 8) || removed > 2 * written
        || value[25:16] != status[25:16] - 10'(removed) + 10'd1)
      fail($sformatf("fabric reset %s: STATUS %s after %s with %0d remove writes ended OKAY", label,
                     status_text(value), status_text(status), written));

    // Data phase of a read at edge 0
    label = "in the data phase of a CONFIG read";
    wait_idle_status(status);
    push(make_read(ADDRESS_CONFIG, CONFIG_VALUE, {64{1'b1}}), tag);
    arm_mid_reset(tag, 1'b1, 0, request_add(4, 2, 3, 2));
    check_mid_reset(label, BUS_IDLE, {2'b10, CONFIG_VALUE});
    if (result_response[tag] != OKAY || result_data[tag] !== CONFIG_VALUE)
      fail($sformatf("fabric reset %s: read ended with %h, expected OKAY with %h", label, result_data[tag],
                     CONFIG_VALUE));
    check_counts(label, status, 1, 1);

    // First ERROR cycle at edge 0
    label = "in the first cycle of an ERROR response";
    wait_idle_status(status);
    transfer = make_write({request_add(6, 1, 5, 1), request_add(6, 0, 5, 0)}, ERROR, 0);
    transfer.address = ADDRESS_STATUS;
    push(transfer, tag);
    arm_mid_reset(tag, 1'b1, 0, request_add(4, 3, 3, 3));
    check_mid_reset(label, BUS_IDLE, BUS_ERROR_FIRST);
    check_counts(label, status, 1, 1);
  endtask

  // Replay across a phase change
  // The swap run closes with this sequence, whose requests and tables the
  // bench writes itself. ing_sof moves to a new phase in the cycle that
  // takes a swap, and later half a frame into the replay of another. A swap
  // with no change must then still show that configuration at every slot,
  // because the replay must copy every changed slot however the frame count
  // restarts. The tables sit below those of the reswap sequence.
  localparam int REPLAY_TABLE = TABLES - 7;
  localparam int REPLAY_WATCHDOG_US = 14;

  // Give the source of each output slot in the three configurations
  // Variants 0 and 1 give every output slot a source, the second shifted by
  // one port and one slot. Variant 2 gives each of input ports 7 to 4 two
  // whole output ports, so first fit fills every internal slot.
  function automatic logic [15:0] replay_source(int variant, int out_port, int out_slot);
    int in_port;
    int in_slot;
    if (variant < 2) begin
      in_port = (out_port + out_slot + variant) % PORTS;
      in_slot = out_slot == SLOTS - 1 ? variant : (7 * out_slot + out_port + variant) % SLOTS;
    end else begin
      in_port = PORTS - 1 - out_port / 2;
      in_slot = (5 * out_slot + out_port) % SLOTS;
    end
    return {3'd0, 1'b1, 1'b0, 3'(in_port), 2'd0, 6'(in_slot)};
  endfunction

  task automatic provision_every_slot(int table_number, int variant);
    logic [31:0] requests [$];
    for (int index = 0; index < 512; index++)
      tables[table_number * 512 + index] = 16'd0;

    // Build the adds and the table they lead to
    requests.push_back(REQUEST_CLEAR);
    for (int out_port = 0; out_port < PORTS; out_port++)
      for (int out_slot = 0; out_slot < SLOTS; out_slot++) begin
        logic [15:0] entry;
        entry = replay_source(variant, out_port, out_slot);
        tables[table_number * 512 + out_port * 64 + out_slot] = entry;
        requests.push_back(request_add(int'(entry[10:8]), int'(entry[5:0]), out_port, out_slot));
      end
    if (requests.size() % 2 == 1)
      requests.push_back(REQUEST_NOP);

    // Write them two to a beat
    $display("bench: core cycle %0d, CLEAR and %0d adds into table %0d", core_cycle, PORTS * SLOTS, table_number);
    for (int index = 0; index < requests.size(); index += 2)
      write_pair(requests[index], requests[index + 1]);
    expected_branches = PORTS * SLOTS;
    wait_requests_done();
  endtask

  // Swap and move ing_sof to the given cycle after the one that carries ing_swap
  task automatic swap_phase_moved(int table_number, int offset);
    write_pair(REQUEST_SWAP, REQUEST_NOP);
    command_wait_armed();
    swap_next_table = table_number;
    swap_next_sof = 1'b1;
    while (swap_next_sof)
      @(core_sample);
    phase_countdown = offset - frame_position;
    $display("bench: swap to table %0d with frame %0d, ing_sof moved to %0d cycles later", table_number,
             swap_frame, offset);
    expected_swaps++;
    wait_requests_done();
  endtask

  task automatic run_replay_phase();
    $display("bench: core cycle %0d, replay across a phase change", core_cycle);

    // Swap in a full configuration at the regular phase
    provision_every_slot(REPLAY_TABLE, 0);
    swap_checked(REPLAY_TABLE, 1'b0);
    wait_frames(1);

    // Swap in the shifted one and move ing_sof to the cycle that takes it
    provision_every_slot(REPLAY_TABLE + 1, 1);
    swap_phase_moved(REPLAY_TABLE + 1, FRAME - 2);
    wait_frames(4);

    // Swap with no change
    $display("bench: core cycle %0d, swap with no change after the take at the new phase", core_cycle);
    swap_checked(REPLAY_TABLE + 1, 1'b0);
    wait_frames(2);

    // Fill every internal slot and move ing_sof half a frame after the take
    provision_every_slot(REPLAY_TABLE + 2, 2);
    swap_phase_moved(REPLAY_TABLE + 2, FRAME - 2 + FRAME / 2);
    wait_frames(4);

    // Swap with no change
    $display("bench: core cycle %0d, swap with no change after the move in mid-replay", core_cycle);
    swap_checked(REPLAY_TABLE + 2, 1'b0);
    wait_frames(2);
  endtask

  // Parity at a phase change
  // The frame run closes with this sequence. A new ing_sof comes in an odd
  // cycle of the old count with a bad parity word on port 0 in slot 0 of the
  // new frame, then another in an even cycle with one on port 1. Slot 0 is
  // sampled in the ing_sof cycle whatever the old count, so PARITY must count
  // both.
  localparam int PHASE_PARITY_WATCHDOG_US = 3;

  task automatic phase_bad_parity(int port, int position);
    // Wait for a frame start and move ing_sof to the given cycle of that frame
    @(core_sample);
    while (frame_position != 0)
      @(core_sample);
    phase_countdown = position;
    while (phase_countdown != 1)
      @(core_sample);

    // Set the bad word for the cycle that brings ing_sof
    parity_inject[port] = 1;
    @(core_sample);
    if (parity_inject[port] != 0 || frame_position != 0)
      fail($sformatf("bad parity word on port %0d not driven in slot 0 of the new frame", port));
    $display("bench: core cycle %0d, ing_sof moved to cycle %0d of the frame, bad parity on port %0d in slot 0",
             core_cycle, position, port);
  endtask

  task automatic run_phase_parity();
    logic [63:0] status;
    $display("bench: core cycle %0d, parity at a phase change", core_cycle);

    // Clear the parity counts
    drain_bus();
    wait_idle_status(status);
    write_pair(REQUEST_CLEAR_STATUS, REQUEST_NOP);
    wait_done(64'(status[63:48] + 16'd1) << 48, 64'hffff_0000_0000_0007, 64'd0, {64{1'b1}});
    for (int port = 0; port < PORTS; port++)
      parity_count[port] = 0;

    // Move ing_sof to an odd cycle, then to an even one
    phase_bad_parity(0, FRAME - 17);
    wait_frames(1);
    phase_bad_parity(1, FRAME / 2 + 16);
    wait_frames(1);
    check_parity_counts(64'h0101);
    $display("bench: core cycle %0d, PARITY read after both phase changes", core_cycle);

    // Let the egress be judged again at the new phase
    wait_frames(4);
  endtask

  // First fit past another port's slots
  // The status run closes with this sequence, whose requests and tables the
  // bench writes itself. For each port p, input port p + 1 feeds each of its
  // input slots to output ports p + 1 and p + 2, which is beyond the
  // provisioning rule but leaves a free slot for every add, so first fit
  // places add k at internal slot k and fills every internal slot of that
  // input port. An add from input port p to output port p then finds both of
  // its own maps empty and must be placed at internal slot 0. A map of port p
  // that also took the other port's slots would leave it none (reason 2).
  localparam int BEYOND_RULE_TABLE = 1;
  localparam int BEYOND_RULE_WATCHDOG_US = 12;

  task automatic fill_next_port(int table_number, int port);
    logic [31:0] requests [$];
    int next_port;
    next_port = (port + 1) % PORTS;
    for (int index = 0; index < 512; index++)
      tables[table_number * 512 + index] = 16'd0;

    // Build the adds and the table they lead to
    requests.push_back(REQUEST_CLEAR);
    for (int slot = 0; slot < SLOTS; slot++)
      for (int offset = 1; offset <= 2; offset++) begin
        int out_port;
        out_port = (port + offset) % PORTS;
        requests.push_back(request_add(next_port, slot, out_port, slot));
        tables[table_number * 512 + out_port * 64 + slot] = {3'd0, 1'b1, 1'b0, 3'(next_port), 2'd0, 6'(slot)};
      end
    requests.push_back(REQUEST_NOP);

    // Write them two to a beat behind a clear of the reject record
    $display("bench: core cycle %0d, CLEAR and %0d adds from input port %0d to output ports %0d and %0d", core_cycle,
             FRAME, next_port, (port + 1) % PORTS, (port + 2) % PORTS);
    write_pair(REQUEST_CLEAR_STATUS, REQUEST_NOP);
    for (int index = 0; index < requests.size(); index += 2)
      write_pair(requests[index], requests[index + 1]);
    expected_branches = FRAME;
    wait_requests_done();
    for (int index = 0; index < PORTS; index++)
      parity_count[index] = 0;
  endtask

  task automatic add_own_slot(int table_number, int port);
    logic [31:0] request;
    logic [63:0] status;
    logic [63:0] reject;
    bit matched;
    request = request_add(port, 0, port, 0);
    tables[table_number * 512 + port * 64] = {3'd0, 1'b1, 1'b0, 3'(port), 2'd0, 6'd0};

    // Add the branch and wait until it has been executed
    write_pair(request, REQUEST_NOP);
    expected_branches++;
    drain_bus();
    poll_status(64'(expected_executed) << 48, 64'hffff_0000_0000_0004, 6000, matched, status);
    if (!matched) begin
      fail($sformatf("port %0d: ADD (%0d, 0) to (%0d, 0) never executed: STATUS %s", port, port, port,
                     status_text(status)));
      return;
    end

    // Check that it was placed with no reject
    read_okay(ADDRESS_REJECT, reject);
    if (reject !== 64'd0) begin
      string seen;
      seen = $sformatf("REJECT count %0d, reason %0d, held %b, first request %h", reject[63:48], reject[34:32],
                       reject[35], reject[31:0]);
      fail($sformatf("port %0d: ADD (%0d, 0) to (%0d, 0) behind %0d adds from input port %0d not placed: %s", port,
                     port, port, FRAME, (port + 1) % PORTS, seen));
    end
    if (status[25:16] != 10'(expected_branches))
      fail($sformatf("port %0d: %0d branches after ADD (%0d, 0) to (%0d, 0), expected %0d", port, status[25:16],
                     port, port, expected_branches));
    expected_branches = int'(status[25:16]);
    $display("bench: core cycle %0d, ADD (%0d, 0) to (%0d, 0) done, REJECT %h", core_cycle, port, port, reject);
  endtask

  // Check output port p slot 0 in the next egress frame of the new table
  task automatic check_own_slot(int table_number, int port);
    longint frame;
    int index;
    logic [63:0] data;
    frame = egress_frame + 1 > swap_frame ? egress_frame + 1 : swap_frame;
    index = int'(frame % RING);
    @(core_sample);
    while (frame_number < frame || core_cycle < frame_start[index] + EGRESS_DELAY)
      @(core_sample);
    if (frame_table[index] != table_number || frame_ambiguous[index] || !frame_valid[index][port][0]) begin
      fail($sformatf("port %0d: frame %0d is not a frame of table %0d with a valid word in slot 0", port, frame,
                     table_number));
      return;
    end
    data = frame_data[index][port][0];
    if (egr_valid[port] !== 1'b1 || egr_data[64 * port +: 64] !== data || egr_parity[port] !== ^data)
      fail($sformatf("port %0d: frame %0d output slot 0 valid %b data %h parity %b, expected 1 %h %b", port,
                     frame, egr_valid[port], egr_data[64 * port +: 64], egr_parity[port], data, ^data));
    else
      $display("bench: core cycle %0d, output port %0d slot 0 carries input port %0d slot 0 of frame %0d", core_cycle,
               port, port, frame);
  endtask

  task automatic run_beyond_rule();
    logic [63:0] status;
    $display("bench: core cycle %0d, first fit past another port's slots", core_cycle);
    traffic_mode = TRAFFIC_FULL;
    traffic_ports = 8'hff;
    traffic_percent = 100;

    // Take the counts that the status script left
    drain_bus();
    wait_idle_status(status);
    expected_executed = int'(status[63:48]);
    expected_branches = int'(status[25:16]);
    expected_swaps = int'(status[15:8]);

    // Fill the next port, add the own branch and swap, for every port
    for (int port = 0; port < PORTS; port++) begin
      fill_next_port(BEYOND_RULE_TABLE + port, port);
      add_own_slot(BEYOND_RULE_TABLE + port, port);
      swap_checked(BEYOND_RULE_TABLE + port, 1'b0);
      check_own_slot(BEYOND_RULE_TABLE + port, port);
    end
  endtask

  // Main
  initial begin
    logic [63:0] header;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b0;
    ing_data = '0;
    ing_valid = '0;
    ing_parity = '0;
    ing_sof = 1'b0;
    ing_swap = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = '0;
    ahb_hwdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    core_cycle = 0;
    fab_cycle = 0;
    core_edges_in_reset = 0;
    core_edges_since_release = 0;
    fab_edges_core_low = 0;
    fab_edges_core_high = 0;
    core_reset_seen = 1'b0;
    fab_low_at_edge = 1'b0;
    core_checks_on = 1'b0;
    fab_checks_on = 1'b0;
    scan_checks_off = 1'b0;
    frame_position = int'($urandom_range(FRAME - 1, 0));
    frame_number = 0;
    active_table = 0;
    swap_frame = 0;
    swap_next_sof = 1'b0;
    swap_ignored_sof = 1'b0;
    swap_mid_pulse = 1'b0;
    miss_next_sof = 1'b0;
    swap_at_miss = 1'b0;
    phase_countdown = 0;
    swap_every_sof = 1'b0;
    swap_window_open = 1'b0;
    swap_resolved_new = 1'b0;
    awaiting_align = 1'b1;
    sof_judge_from = NEVER;
    content_judge_from = 0;
    traffic_mode = TRAFFIC_IDLE;
    traffic_ports = 8'hff;
    traffic_percent = 0;
    parity_pause = 1'b0;
    reset_bad_parity = 1'b0;
    word_valid = 8'd0;
    word_parity = 8'd0;
    data_expect_reset = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      parity_inject[port] = 0;
      parity_count[port] = 0;
    end
    vector_request = 1'b0;
    vector_active = 1'b0;
    vector_index = 0;
    vector_out_start = -1;
    egress_frame = 0;
    latency_max = 0;
    measure_first = NEVER;
    measure_last = NEVER;
    measure_words = 0;
    master_queue.delete();
    address_busy = 1'b0;
    data_busy = 1'b0;
    data_waits = 0;
    error_first = 1'b0;
    data_error = 1'b0;
    data_expect = OKAY;
    data_wait_limit = 0;
    other_cycles = 0;
    other_active = 1'b0;
    next_tag = 0;
    fab_reset_left = 0;
    reset_probe_data = 64'd0;
    trigger_armed = 1'b0;
    trigger_data = 1'b0;
    trigger_tag = 0;
    trigger_waits = 0;
    edge_zero_cycle = 0;
    release_pending = 1'b0;
    trace_on = 1'b0;
    pc = 0;
    reprovision_marked = 1'b0;
    reset_ports = 64'd0;
    reprovision_measuring = 1'b0;
    reprovision_cycles = 0;
    poll_done_cycle = 0;
    for (int index = 0; index < RING; index++) begin
      frame_start[index] = 0;
      frame_table[index] = 0;
      frame_table_new[index] = 0;
      frame_ambiguous[index] = 1'b0;
    end
    for (int index = 0; index < TABLES * 512; index++)
      tables[index] = 16'd0;
    for (int index = 0; index < SCRIPT_WORDS; index++)
      script[index] = 64'd0;

    // Load the run
    core_period = 0.909;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.909;
    core_high = real'(int'(core_period * 500.0)) / 1000.0;
    core_low = core_period - core_high;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    $readmemh({CASES, test_name, ".hex"}, script);
    $readmemh({CASES, test_name, "_tables.hex"}, tables);
    if (test_name == "multicast") begin
      $readmemh({CASES, "multicast_ingress.hex"}, vector_in);
      $readmemh({CASES, "multicast_egress.hex"}, vector_out);
    end
    header = script[0];
    if ($isunknown(header) || header[63:56] != COMMAND_HEADER || header[47:32] != 16'(SLOTS)) begin
      $display("BENCH FAIL %s: no script for SLOTS = %0d in %s", test_name, SLOTS, CASES);
      $finish;
      wait (1'b0);
    end
    watchdog_us = int'(header[31:0]);

    // Extend the watchdog over the sequences that follow the script
    if (test_name == "swap")
      watchdog_us += RESWAP_WATCHDOG_US;
    if (test_name == "reset_fab")
      watchdog_us += MID_RESET_WATCHDOG_US;
    if (test_name == "swap")
      watchdog_us += REPLAY_WATCHDOG_US;
    if (test_name == "frame")
      watchdog_us += PHASE_PARITY_WATCHDOG_US;
    if (test_name == "status")
      watchdog_us += BEYOND_RULE_WATCHDOG_US;
    $display("bench: run %s, SLOTS %0d, core period %.3f ns, fabric period %.1f ns", test_name, SLOTS,
             core_period, FAB_PERIOD);

    // Reset both domains, the core with an edge so that its synchronizer sets at once
    #0.01;
    core_rst_n = 1'b0;
    fab_reset_left = test_name == "reset_both" ? 7 : 12;
    clocks_go = 1'b1;
    repeat (test_name == "reset_both" ? 16 : 32) @(posedge core_clk);
    #(core_period / 2);
    core_rst_n = 1'b1;
    while (!fab_rst_n)
      @(fab_sample);
    wait_fab_cycles(12);
    $display("bench: out of reset at core cycle %0d", core_cycle);

    run_script();
    if (test_name == "swap")
      run_reswap();
    if (test_name == "reset_fab")
      run_mid_reset();
    if (test_name == "swap")
      run_replay_phase();
    if (test_name == "frame")
      run_phase_parity();
    if (test_name == "status")
      run_beyond_rule();
    drain_frames();
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("bench: run %s done in %0d core cycles", test_name, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    wait (clocks_go);
    #(real'(watchdog_us) * 1000.0);
    $display("BENCH FAIL %s: watchdog after %0d us at core cycle %0d", test_name, watchdog_us, core_cycle);
    $finish;
  end

endmodule
