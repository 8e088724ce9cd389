// Connection memory

module tst_conn_mem #(
  parameter int SLOTS = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic         read_enable,
  input  logic [6:0]   slot_t,
  input  logic         slot_jump,
  input  logic [6:0]   standby_addr,
  input  logic         standby_read,
  input  logic         standby_write,
  input  logic [63:0]  standby_wdata_ingress,
  input  logic [63:0]  standby_wdata_select,
  input  logic [63:0]  standby_wdata_egress,
  output logic [63:0]  standby_rdata_ingress,
  output logic [63:0]  standby_rdata_select,
  output logic [63:0]  standby_rdata_egress,
  input  logic         swap_take,
  input  logic [127:0] replay_map,
  input  logic         replay_abort,
  output logic         replay_busy,
  output logic [63:0]  ingress_word,
  output logic [63:0]  select_word,
  output logic [63:0]  egress_word
);

  localparam int N = 2 * SLOTS;
  localparam int INGRESS = 0;
  localparam int SELECT = 1;
  localparam int EGRESS = 2;
  localparam logic [7:0] REPLAY_CYCLES = 8'(N + 3);
  localparam logic [7:0] RESTART_CYCLES = 8'(N + 4);

  logic            page_q;
  logic [4:1]      page_delay_q;
  logic [4:1][6:0] slot_delay_q;
  logic [4:1]      replay_q;
  logic [7:0]      replay_count_q;
  logic [127:0]    replay_map_q;

  logic            read_clk;
  logic            replay_clk;
  logic            ingress_page;
  logic            replay_hit;
  logic            replay_restart;
  logic            standby_access;

  logic [2:0]       read_page;
  logic [2:0]       data_page;
  logic [2:0][6:0]  read_slot;
  logic [2:0]       replay_write;
  logic [2:0][6:0]  replay_slot;
  logic [2:0][63:0] standby_wdata;
  logic [2:0]       enable_a;
  logic [2:0]       enable_b;
  logic [2:0]       write_a;
  logic [2:0]       write_b;
  logic [2:0][6:0]  addr_a;
  logic [2:0][6:0]  addr_b;
  logic [2:0][63:0] wdata_a;
  logic [2:0][63:0] wdata_b;
  logic [2:0][63:0] rdata_a;
  logic [2:0][63:0] rdata_b;

  // Gate the read pipeline. It is always open at swap_take, because the
  // read side opens as soon as a swap is armed.
  tst_clock_gate u_gate (
    .clk         (clk),
    .enable      (read_enable | rst),
    .test_enable (scan_mode),
    .gated_clk   (read_clk)
  );

  tst_clock_gate u_gate_replay (
    .clk         (clk),
    .enable      (swap_take | rst),
    .test_enable (scan_mode),
    .gated_clk   (replay_clk)
  );

  // Flip the ingress-address page with swap_take itself, then the select
  // page two cycles and the egress-address page three cycles later
  assign ingress_page = page_q ^ swap_take;

  always_ff @(posedge read_clk) begin
    if (rst) begin
      page_q       <= 1'b0;
      page_delay_q <= '0;
    end else begin
      page_q       <= ingress_page;
      page_delay_q <= {page_delay_q[3:1], ingress_page};
    end
  end

  // The slot delay has no reset. Its gate is open in reset, so the four
  // stages hold copies of slot_t long before the reset ends.
  always_ff @(posedge read_clk) begin
    slot_delay_q <= {slot_delay_q[3:1], slot_t};
  end

  // Capture the dirty slots at the swap. The capture has no reset, because
  // it is read only while the replay count runs, and the count starts with
  // the swap that loads it.
  always_ff @(posedge replay_clk) begin
    replay_map_q <= replay_map;
  end

  // Mark each replay-map slot as stage t reads it in the first frame after
  // the swap. The count covers that frame and the four cycles until the
  // egress-address pair has written its last slot.
  assign replay_hit = swap_take ? replay_map[slot_t] : (replay_count_q >= 8'd5) & replay_map_q[slot_t];

  // Start the count again for a whole frame when a phase change of ing_sof
  // moves slot t before every slot has been read. Slots read twice are
  // copied twice, which is harmless, because the active page holds still.
  assign replay_restart = slot_jump & (swap_take | (replay_count_q > 8'd5));

  always_ff @(posedge read_clk) begin
    if (rst || replay_abort) begin
      replay_q       <= '0;
      replay_count_q <= 8'd0;
    end else begin
      replay_q <= {replay_q[3:1], replay_hit};
      if (replay_restart) begin
        replay_count_q <= RESTART_CYCLES;
      end else if (swap_take) begin
        replay_count_q <= REPLAY_CYCLES;
      end else if (replay_count_q != 8'd0) begin
        replay_count_q <= replay_count_q - 8'd1;
      end
    end
  end

  assign replay_busy = replay_count_q != 8'd0;

  // Line up the three pairs by stage
  assign read_page     = {page_delay_q[3], page_delay_q[2], ingress_page};
  assign data_page     = {page_delay_q[4], page_delay_q[3], page_delay_q[1]};
  assign read_slot     = {slot_delay_q[3], slot_delay_q[2], slot_t};
  assign replay_write  = {replay_q[4], replay_q[3], replay_q[1]};
  assign replay_slot   = {slot_delay_q[4], slot_delay_q[3], slot_delay_q[1]};
  assign standby_wdata = {standby_wdata_egress, standby_wdata_select, standby_wdata_ingress};

  assign standby_access = standby_read | standby_write;

  // Give the active macro of each pair to the datapath read and the other
  // to the replay write or, failing that, the standby port. The replay
  // copies the word that the active macro read in the previous cycle.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (read_page[k]) begin
        enable_a[k] = replay_write[k] | standby_access;
        write_a[k]  = replay_write[k] | standby_write;
        addr_a[k]   = replay_write[k] ? replay_slot[k] : standby_addr;
        enable_b[k] = read_enable;
        write_b[k]  = 1'b0;
        addr_b[k]   = read_slot[k];
      end else begin
        enable_a[k] = read_enable;
        write_a[k]  = 1'b0;
        addr_a[k]   = read_slot[k];
        enable_b[k] = replay_write[k] | standby_access;
        write_b[k]  = replay_write[k] | standby_write;
        addr_b[k]   = replay_write[k] ? replay_slot[k] : standby_addr;
      end
      wdata_a[k] = replay_write[k] ? rdata_b[k] : standby_wdata[k];
      wdata_b[k] = replay_write[k] ? rdata_a[k] : standby_wdata[k];
    end
  end

  // Ingress-address pair
  tst_ram_1p u_ingress_addr_a (
    .clk        (clk),
    .enable     (enable_a[INGRESS]),
    .write      (write_a[INGRESS]),
    .addr       (addr_a[INGRESS]),
    .write_data (wdata_a[INGRESS]),
    .read_data  (rdata_a[INGRESS])
  );

  tst_ram_1p u_ingress_addr_b (
    .clk        (clk),
    .enable     (enable_b[INGRESS]),
    .write      (write_b[INGRESS]),
    .addr       (addr_b[INGRESS]),
    .write_data (wdata_b[INGRESS]),
    .read_data  (rdata_b[INGRESS])
  );

  // Crossbar-select pair
  tst_ram_1p u_select_a (
    .clk        (clk),
    .enable     (enable_a[SELECT]),
    .write      (write_a[SELECT]),
    .addr       (addr_a[SELECT]),
    .write_data (wdata_a[SELECT]),
    .read_data  (rdata_a[SELECT])
  );

  tst_ram_1p u_select_b (
    .clk        (clk),
    .enable     (enable_b[SELECT]),
    .write      (write_b[SELECT]),
    .addr       (addr_b[SELECT]),
    .write_data (wdata_b[SELECT]),
    .read_data  (rdata_b[SELECT])
  );

  // Egress-address pair
  tst_ram_1p u_egress_addr_a (
    .clk        (clk),
    .enable     (enable_a[EGRESS]),
    .write      (write_a[EGRESS]),
    .addr       (addr_a[EGRESS]),
    .write_data (wdata_a[EGRESS]),
    .read_data  (rdata_a[EGRESS])
  );

  tst_ram_1p u_egress_addr_b (
    .clk        (clk),
    .enable     (enable_b[EGRESS]),
    .write      (write_b[EGRESS]),
    .addr       (addr_b[EGRESS]),
    .write_data (wdata_b[EGRESS]),
    .read_data  (rdata_b[EGRESS])
  );

  // Active words to the datapath, standby words to the engine
  assign ingress_word = data_page[INGRESS] ? rdata_b[INGRESS] : rdata_a[INGRESS];
  assign select_word  = data_page[SELECT] ? rdata_b[SELECT] : rdata_a[SELECT];
  assign egress_word  = data_page[EGRESS] ? rdata_b[EGRESS] : rdata_a[EGRESS];

  assign standby_rdata_ingress = data_page[INGRESS] ? rdata_a[INGRESS] : rdata_b[INGRESS];
  assign standby_rdata_select  = data_page[SELECT] ? rdata_a[SELECT] : rdata_b[SELECT];
  assign standby_rdata_egress  = data_page[EGRESS] ? rdata_a[EGRESS] : rdata_b[EGRESS];

endmodule
