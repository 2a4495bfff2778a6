`timescale 1ns / 1ps

module scan_shift_partition_tb;

  localparam int CHAINS = 10;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // Shift mode, every functional input held at 0
  sgu_partition dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .slot_req_valid  ('0),
    .slot_req_opcode ('0),
    .slot_req_bank   ('0),
    .slot_req_row    ('0),
    .slot_req_data   ('0),
    .slot_req_lane   ('0),
    .slot_req_tag    ('0),
    .slot_rsp_valid  (),
    .slot_rsp_data   (),
    .slot_rsp_lane   (),
    .slot_rsp_tag    (),
    .credit_return   (),
    .event_bank_stall()
  );

  scan_shift_checker #(.CHAINS(CHAINS)) scan_check (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
