// AHB-Lite slave

module tst_ahb_slave #(
  parameter int SLOTS = 64
) (
  input  logic         fab_clk,
  input  logic         fab_rst,

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [63:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [63:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         core_in_reset,
  input  logic         write_ready,
  input  logic [191:0] status,
  output logic         write,
  output logic [63:0]  write_data
);

  localparam logic [7:0] ADDR_REQUEST = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_REJECT = 8'h10;
  localparam logic [7:0] ADDR_PARITY = 8'h18;
  localparam logic [7:0] ADDR_CONFIG = 8'h20;

  localparam logic [63:0] CONFIG = {48'd0, 8'd8, 8'(SLOTS)};

  logic        write_phase_q;
  logic        error_first_q;
  logic        error_second_q;
  logic [63:0] hrdata_q;

  // Decode the address phase
  logic        transfer;
  logic        aligned;
  logic        readable;
  logic        request_write;
  logic        read_ok;
  logic        error_now;
  logic [63:0] read_value;
  logic [63:0] status_register;
  logic [63:0] reject_register;
  logic [63:0] parity_register;

  assign status_register = status[63:0];
  assign reject_register = status[127:64];
  assign parity_register = status[191:128];

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign aligned = ahb_hsize == 3'd3 && ahb_haddr[2:0] == 3'd0;

  always_comb begin
    readable = 1'b1;
    read_value = '0;
    case (ahb_haddr)
      ADDR_REQUEST: read_value = '0;
      ADDR_STATUS:  read_value = status_register;
      ADDR_REJECT:  read_value = reject_register;
      ADDR_PARITY:  read_value = parity_register;
      ADDR_CONFIG:  read_value = CONFIG;
      default:      readable = 1'b0;
    endcase
  end

  assign request_write = transfer && ahb_hwrite && aligned && ahb_haddr == ADDR_REQUEST && !core_in_reset;
  assign read_ok = transfer && !ahb_hwrite && aligned && readable && !core_in_reset;
  assign error_now = transfer && !request_write && !read_ok;

  // Finish a request write in its data phase
  logic        accept;
  logic        refuse;
  logic        armed;

  // A full FIFO while a swap is armed cannot drain before ing_swap, so the
  // write is refused to keep the bus free.
  assign armed = status_register[0];
  assign accept = write_phase_q && write_ready && !core_in_reset;
  assign refuse = write_phase_q && !accept && (core_in_reset || armed);

  // Keep the FIFO closed from the first cycle of the reset
  assign write = accept && !fab_rst;
  assign write_data = ahb_hwdata;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      write_phase_q <= 1'b0;
      error_first_q <= 1'b0;
      error_second_q <= 1'b0;
      hrdata_q <= '0;
    end else begin
      write_phase_q <= request_write || (write_phase_q && !accept && !refuse);
      error_first_q <= error_now;
      error_second_q <= error_first_q || refuse;
      hrdata_q <= read_ok ? read_value : '0;
    end
  end

  // Drive the data phase response from the registers
  // The raw reset reaches no output. The registers clear on the first fab_clk edge of the reset, and that gives
  // the idle response, so the chip times no reset path into its AHB interconnect.
  assign ahb_hreadyout = !error_first_q && !(write_phase_q && !accept);
  assign ahb_hresp = error_first_q || error_second_q || refuse;
  assign ahb_hrdata = hrdata_q;

endmodule
