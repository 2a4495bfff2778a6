`timescale 1ps / 1ps

module four_state_partition_tb;

  import sgu_pkg::*;

  localparam int HALF_PERIOD = 471;  // 943 ps clock, low phase 472
  localparam int IDLE_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [SLOTS-1:0]     slot_req_valid = '0;
  logic [SLOTS*3-1:0]   slot_req_opcode = '0;
  logic [SLOTS*3-1:0]   slot_req_bank = '0;
  logic [SLOTS*8-1:0]   slot_req_row = '0;
  logic [SLOTS*32-1:0]  slot_req_data = '0;
  logic [SLOTS*2-1:0]   slot_req_lane = '0;
  logic [SLOTS*4-1:0]   slot_req_tag = '0;
  logic [SLOTS-1:0]     slot_rsp_valid;
  logic [SLOTS*32-1:0]  slot_rsp_data;
  logic [SLOTS*2-1:0]   slot_rsp_lane;
  logic [SLOTS*4-1:0]   slot_rsp_tag;
  logic [BANKS_PER_PARTITION-1:0] credit_return;
  logic event_bank_stall;

  always begin
    #HALF_PERIOD clk = 1'b1;
    #(HALF_PERIOD + 1) clk = 1'b0;
  end

  sgu_partition dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (),
    .slot_req_valid  (slot_req_valid),
    .slot_req_opcode (slot_req_opcode),
    .slot_req_bank   (slot_req_bank),
    .slot_req_row    (slot_req_row),
    .slot_req_data   (slot_req_data),
    .slot_req_lane   (slot_req_lane),
    .slot_req_tag    (slot_req_tag),
    .slot_rsp_valid  (slot_rsp_valid),
    .slot_rsp_data   (slot_rsp_data),
    .slot_rsp_lane   (slot_rsp_lane),
    .slot_rsp_tag    (slot_rsp_tag),
    .credit_return   (credit_return),
    .event_bank_stall(event_bank_stall)
  );

  // STIMULUS AND CHECK
  // After idle cycles, random requests within the bank credits, as the top issues them.
  int credit [BANKS_PER_PARTITION];
  int cycles;
  int unknown;
  int responses;
  int returns;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 600;
    foreach (credit[bank]) credit[bank] = BANK_QUEUE_DEPTH;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if ($isunknown({slot_rsp_valid, credit_return, event_bank_stall})) begin
        if (unknown < 10)
          $display("unknown control output %0d cycles after reset: slot_rsp_valid %b credit_return %b event_bank_stall %b",
                   cycle, slot_rsp_valid, credit_return, event_bank_stall);
        unknown++;
      end
      foreach (credit[bank]) if (credit_return[bank] === 1'b1) begin
        credit[bank]++;
        returns++;
      end
      foreach (slot_rsp_valid[slot]) if (slot_rsp_valid[slot] === 1'b1) responses++;

      slot_req_valid = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        int bank = $urandom_range(BANKS_PER_PARTITION - 1);
        slot_req_bank[slot*3 +: 3] = 3'(bank);
        slot_req_opcode[slot*3 +: 3] = 3'($urandom);
        slot_req_row[slot*8 +: 8] = 8'($urandom);
        slot_req_data[slot*32 +: 32] = $urandom;
        slot_req_lane[slot*2 +: 2] = 2'($urandom);
        slot_req_tag[slot*4 +: 4] = 4'($urandom);
        if (cycle >= IDLE_CYCLES && $urandom_range(1) == 1 && credit[bank] > 0) begin
          slot_req_valid[slot] = 1'b1;
          credit[bank]--;
        end
      end
    end

    if (unknown != 0) $error("FOUR STATE FAIL: control outputs unknown in %0d of %0d cycles", unknown, cycles);
    else $display("FOUR STATE PASS: %0d cycles after reset, %0d idle, %0d credits returned, %0d responses, no unknown control output",
                  cycles, IDLE_CYCLES, returns, responses);
    $finish;
  end

endmodule
