// Idle power testbench

`timescale 1ns / 1ps

module idle_tb;

  localparam int FRAME = 128;
  localparam int RESET_CYCLES = 64;

  // Core clock halves of 455 and 454 ps give exactly 909 ps at 1 ps resolution.
  localparam realtime CORE_HIGH = 0.455;
  localparam realtime CORE_LOW = 0.454;
  localparam realtime FAB_HALF = 1.25;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic ing_sof = 1'b0;
  longint core_cycle = 0;

  aucilla_tst dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ing_data      (512'd0),
    .ing_valid     (8'd0),
    .ing_parity    (8'd0),
    .ing_sof       (ing_sof),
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
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      ()
  );

  // Clocks
  // Start the fabric clock 0.3 ns late, so that its first edges do not meet core edges.
  initial begin
    forever begin
      #(CORE_LOW) core_clk = 1'b1;
      #(CORE_HIGH) core_clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #(FAB_HALF) fab_clk = 1'b1;
      #(FAB_HALF) fab_clk = 1'b0;
    end
  end

  // Frame marker, one core cycle in every frame
  always @(negedge core_clk) begin
    ing_sof <= (core_cycle % FRAME) == 0;
    core_cycle <= core_cycle + 1;
  end

  initial begin
    int settle_frames;
    int window_frames;
    string vcd;
    realtime start;

    if (!$value$plusargs("settle_frames=%d", settle_frames)) settle_frames = 10;
    if (!$value$plusargs("window_frames=%d", window_frames)) window_frames = 4;
    if (!$value$plusargs("vcd=%s", vcd)) begin
      $fatal(1, "idle_tb: no +vcd=FILE given");
    end

    // Hold both resets, then release each on its own clock
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge fab_clk) fab_rst_n = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    $display("idle_tb: resets released at %0.3f ns", $realtime);

    // Let every gate close, then start the window on a frame boundary
    wait (core_cycle >= RESET_CYCLES + settle_frames * FRAME);
    wait (core_cycle % FRAME == 1);
    @(posedge core_clk);
    start = $realtime;
    $dumpfile(vcd);
    $dumpvars(0, dut);
    $display("idle_tb: window of %0d frames from %0.3f ns", window_frames, start);

    // End on a core edge, so that the last time in the dump closes the window
    repeat (window_frames * FRAME) @(posedge core_clk);
    #0.001;
    $dumpflush;
    $display("idle_tb: window ends at %0.3f ns, %0d core cycles", $realtime - 0.001, window_frames * FRAME);
    $display("idle_tb: done");
    $finish;
  end

endmodule
