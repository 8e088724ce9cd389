// Reset synchronizer

module tst_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic meta_q;
  logic sync_q;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b1;
      sync_q <= 1'b1;
    end else begin
      meta_q <= 1'b0;
      sync_q <= meta_q;
    end
  end

  // Hand the reset pin to the tester in scan mode
  assign rst = scan_mode ? !rst_n : sync_q;

endmodule
