// Aucilla-TST switch slice

module aucilla_tst #(
  parameter int SLOTS = 64
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic [511:0] ing_data,
  input  logic [7:0]   ing_valid,
  input  logic [7:0]   ing_parity,
  input  logic         ing_sof,
  input  logic         ing_swap,
  output logic [511:0] egr_data,
  output logic [7:0]   egr_valid,
  output logic [7:0]   egr_parity,
  output logic         egr_sof,
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [63:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [63:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Resets
  logic core_rst;
  logic fab_rst;

  tst_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  assign fab_rst = ~fab_rst_n;

  // Fabric side and clock crossings
  logic         ahb_write;
  logic [63:0]  ahb_write_data;
  logic         write_ready;
  logic         core_in_reset;
  logic         request_valid;
  logic [63:0]  request_data;
  logic         request_pop;
  logic         fab_link_rst;
  logic         core_link_rst;
  logic [191:0] status_word;
  logic [191:0] fab_status;

  tst_ahb_slave #(
    .SLOTS (SLOTS)
  ) u_ahb_slave (
    .fab_clk       (fab_clk),
    .fab_rst       (fab_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_in_reset (core_in_reset),
    .write_ready   (write_ready),
    .status        (fab_status),
    .write         (ahb_write),
    .write_data    (ahb_write_data)
  );

  tst_req_fifo u_req_fifo (
    .fab_clk       (fab_clk),
    .fab_rst       (fab_rst),
    .scan_mode     (scan_mode),
    .write         (ahb_write),
    .write_data    (ahb_write_data),
    .write_ready   (write_ready),
    .core_in_reset (core_in_reset),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .read_pop      (request_pop),
    .read_valid    (request_valid),
    .read_data     (request_data),
    .fab_link_rst  (fab_link_rst),
    .core_link_rst (core_link_rst)
  );

  tst_status_sync u_status_sync (
    .core_clk      (core_clk),
    .core_link_rst (core_link_rst),
    .scan_mode     (scan_mode),
    .status_in     (status_word),
    .fab_clk       (fab_clk),
    .fab_link_rst  (fab_link_rst),
    .status_out    (fab_status)
  );

  // Frame timing
  logic       ingress_port_clk;
  logic       egress_port_clk;
  logic       read_clk;
  logic       crossbar_clk;
  logic       frame_start;
  logic       swap_request;
  logic       ingress_write;
  logic [5:0] ingress_slot;
  logic       ingress_page;
  logic [6:0] slot_t;
  logic [6:0] slot_t_next;
  logic       slot_jump;
  logic       frame_next;
  logic       ingress_read_page;
  logic       egress_write_page;
  logic       egress_read;
  logic [5:0] egress_slot;
  logic       egress_page;
  logic       read_open;
  logic       egress_open;
  logic       armed;
  logic       replay_busy;
  logic       active_nonempty;

  tst_frame_timer #(
    .SLOTS (SLOTS)
  ) u_frame (
    .clk               (core_clk),
    .ingress_port_clk  (ingress_port_clk),
    .egress_port_clk   (egress_port_clk),
    .rst               (core_rst),
    .ing_sof           (ing_sof),
    .ing_swap          (ing_swap),
    .armed             (armed),
    .replay_busy       (replay_busy),
    .active_nonempty   (active_nonempty),
    .frame_start       (frame_start),
    .swap_request      (swap_request),
    .ingress_write     (ingress_write),
    .ingress_slot      (ingress_slot),
    .ingress_page      (ingress_page),
    .slot_t            (slot_t),
    .slot_t_next       (slot_t_next),
    .slot_jump         (slot_jump),
    .frame_next        (frame_next),
    .ingress_read_page (ingress_read_page),
    .egress_write_page (egress_write_page),
    .egress_read       (egress_read),
    .egress_slot       (egress_slot),
    .egress_page       (egress_page),
    .read_open         (read_open),
    .egress_open       (egress_open),
    .egr_sof           (egr_sof)
  );

  // Path assignment and connection memory
  logic [7:0]   input_enable;
  logic [7:0]   output_enable;
  logic [6:0]   standby_addr;
  logic         standby_read;
  logic         standby_write;
  logic [63:0]  standby_wdata_ingress;
  logic [63:0]  standby_wdata_select;
  logic [63:0]  standby_wdata_egress;
  logic [63:0]  standby_rdata_ingress;
  logic [63:0]  standby_rdata_select;
  logic [63:0]  standby_rdata_egress;
  logic         swap_take;
  logic [127:0] replay_map;
  logic         replay_abort;
  logic [7:0]   parity_error;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  ingress_word;
  logic [63:0]  select_word;
  logic [63:0]  egress_word;
  /* verilator lint_on UNUSEDSIGNAL */

  tst_path_assign #(
    .SLOTS (SLOTS)
  ) u_path_assign (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .scan_mode             (scan_mode),
    .request_valid         (request_valid),
    .request_data          (request_data),
    .request_pop           (request_pop),
    .swap_request          (swap_request),
    .frame_next            (frame_next),
    .slot_t_next           (slot_t_next),
    .input_enable          (input_enable),
    .output_enable         (output_enable),
    .standby_addr          (standby_addr),
    .standby_read          (standby_read),
    .standby_write         (standby_write),
    .standby_wdata_ingress (standby_wdata_ingress),
    .standby_wdata_select  (standby_wdata_select),
    .standby_wdata_egress  (standby_wdata_egress),
    .standby_rdata_ingress (standby_rdata_ingress),
    .standby_rdata_select  (standby_rdata_select),
    .standby_rdata_egress  (standby_rdata_egress),
    .swap_take             (swap_take),
    .replay_map            (replay_map),
    .replay_abort          (replay_abort),
    .replay_busy           (replay_busy),
    .parity_error          (parity_error),
    .armed                 (armed),
    .active_nonempty       (active_nonempty),
    .status_word           (status_word)
  );

  tst_conn_mem #(
    .SLOTS (SLOTS)
  ) u_conn_mem (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .scan_mode             (scan_mode),
    .read_enable           (read_open),
    .slot_t                (slot_t),
    .slot_jump             (slot_jump),
    .standby_addr          (standby_addr),
    .standby_read          (standby_read),
    .standby_write         (standby_write),
    .standby_wdata_ingress (standby_wdata_ingress),
    .standby_wdata_select  (standby_wdata_select),
    .standby_wdata_egress  (standby_wdata_egress),
    .standby_rdata_ingress (standby_rdata_ingress),
    .standby_rdata_select  (standby_rdata_select),
    .standby_rdata_egress  (standby_rdata_egress),
    .swap_take             (swap_take),
    .replay_map            (replay_map),
    .replay_abort          (replay_abort),
    .replay_busy           (replay_busy),
    .ingress_word          (ingress_word),
    .select_word           (select_word),
    .egress_word           (egress_word)
  );

  // Clock gates near the root. The ingress wall also opens for ing_sof and
  // the cycle after it, so that the frame pulses are sampled and cleared
  // while every port is idle.
  logic [7:0] port_open;

  // Keep the pin terms apart from the register terms, so that synthesis gives the pins a shallow tree. The pins
  // arrive 410 ps into the cycle and the gate samples them early in the tree.
  (* keep *) logic ingress_pins_active;
  (* keep *) logic ingress_wall_held;

  assign ingress_pins_active = ing_sof | (|ing_valid);
  assign ingress_wall_held   = frame_start | (|port_open) | core_rst;

  tst_clock_gate u_gate_ingress_wall (
    .clk         (core_clk),
    .enable      (ingress_pins_active | ingress_wall_held),
    .test_enable (scan_mode),
    .gated_clk   (ingress_port_clk)
  );

  tst_clock_gate u_gate_read (
    .clk         (core_clk),
    .enable      (read_open | core_rst),
    .test_enable (scan_mode),
    .gated_clk   (read_clk)
  );

  tst_clock_gate u_gate_crossbar (
    .clk         (core_clk),
    .enable      (read_open | core_rst),
    .test_enable (scan_mode),
    .gated_clk   (crossbar_clk)
  );

  tst_clock_gate u_gate_egress_wall (
    .clk         (core_clk),
    .enable      (egress_open | core_rst),
    .test_enable (scan_mode),
    .gated_clk   (egress_port_clk)
  );

  // Datapath
  logic [7:0][63:0] read_data;
  logic [7:0]       read_valid;
  logic [7:0][63:0] switch_data;
  logic [7:0]       switch_valid;

  for (genvar p = 0; p < 8; p++) begin : g_port
    tst_ingress_port u_ingress (
      .clk          (core_clk),
      .port_clk     (ingress_port_clk),
      .read_clk     (read_clk),
      .rst          (core_rst),
      .scan_mode    (scan_mode),
      .ing_data     (ing_data[64*p +: 64]),
      .ing_valid    (ing_valid[p]),
      .ing_parity   (ing_parity[p]),
      .write        (ingress_write),
      .write_slot   (ingress_slot),
      .write_page   (ingress_page),
      .open         (port_open[p]),
      .parity_error (parity_error[p]),
      .read_enable  (input_enable[p]),
      .read_slot    (ingress_word[8*p +: 6]),
      .read_page    (ingress_read_page),
      .read_data    (read_data[p]),
      .read_valid   (read_valid[p])
    );

    tst_egress_port u_egress (
      .clk           (core_clk),
      .port_clk      (egress_port_clk),
      .rst           (core_rst),
      .scan_mode     (scan_mode),
      .open          (read_open),
      .output_enable (output_enable[p]),
      .write_slot    (egress_word[8*p +: 6]),
      .write_page    (egress_write_page),
      .write_data    (switch_data[p]),
      .write_valid   (switch_valid[p]),
      .read          (egress_read),
      .read_slot     (egress_slot),
      .read_page     (egress_page),
      .egr_data      (egr_data[64*p +: 64]),
      .egr_valid     (egr_valid[p]),
      .egr_parity    (egr_parity[p])
    );
  end

  tst_crossbar u_crossbar (
    .clk         (crossbar_clk),
    .select_word (select_word),
    .in_data     (read_data),
    .in_valid    (read_valid),
    .out_data    (switch_data),
    .out_valid   (switch_valid)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
