`timescale 1ns / 1ps

module scan_shift_top_tb;

  localparam int CHAINS = 61;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both clocks at 10 ns and in phase, so chain 60 on pclk shifts with the others.
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Shift mode with the reset bypass selected and both resets inactive
  sgu_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .req_valid  (1'b0),
    .req_ready  (),
    .req_opcode ('0),
    .req_mask   ('0),
    .req_base   ('0),
    .req_index  ('0),
    .req_data   ('0),
    .ret_valid  (),
    .ret_ready  (1'b0),
    .ret_data   (),
    .pclk       (pclk),
    .presetn    (1'b1),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_addr   ('0),
    .apb_wdata  ('0),
    .apb_rdata  (),
    .apb_ready  (),
    .apb_slverr (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_checker #(.CHAINS(CHAINS)) scan_check (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
