// Memory partition: slot input registers, crossbar, eight banks and the return select.
module sgu_partition
  import sgu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [PART_SCAN_CHAINS-1:0]        scan_in,
  output logic [PART_SCAN_CHAINS-1:0]        scan_out,
  input  logic [SLOTS-1:0]                   slot_req_valid,
  input  logic [SLOTS*3-1:0]                 slot_req_opcode,   // saturate, operation
  input  logic [SLOTS*BANK_BITS-1:0]         slot_req_bank,
  input  logic [SLOTS*ROW_BITS-1:0]          slot_req_row,
  input  logic [SLOTS*DATA_BITS-1:0]         slot_req_data,
  input  logic [SLOTS*LANE_IN_SLOT_BITS-1:0] slot_req_lane,
  input  logic [SLOTS*TAG_BITS-1:0]          slot_req_tag,
  output logic [SLOTS-1:0]                   slot_rsp_valid,
  output logic [SLOTS*DATA_BITS-1:0]         slot_rsp_data,
  output logic [SLOTS*LANE_IN_SLOT_BITS-1:0] slot_rsp_lane,
  output logic [SLOTS*TAG_BITS-1:0]          slot_rsp_tag,
  output logic [BANKS_PER_PARTITION-1:0]     credit_return,
  output logic                               event_bank_stall
);

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // SCAN
  // Chains are stitched after placement, so the RTL ties the outputs and leaves the inputs open.
  logic unused_scan_in;

  assign scan_out       = '0;
  assign unused_scan_in = ^scan_in;

  // SLOT INPUT REGISTERS
  logic [SLOTS-1:0]                   slot_valid;
  logic [SLOTS*3-1:0]                 slot_opcode;
  logic [SLOTS*BANK_BITS-1:0]         slot_bank;
  logic [SLOTS*ROW_BITS-1:0]          slot_row;
  logic [SLOTS*DATA_BITS-1:0]         slot_data;
  logic [SLOTS*LANE_IN_SLOT_BITS-1:0] slot_lane;
  logic [SLOTS*TAG_BITS-1:0]          slot_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_opcode <= slot_req_opcode;
    slot_bank <= slot_req_bank;
    slot_row <= slot_req_row;
    slot_data <= slot_req_data;
    slot_lane <= slot_req_lane;
    slot_tag <= slot_req_tag;
  end

  // CROSSBAR
  logic [SLOTS-1:0] bank_push [BANKS_PER_PARTITION];

  always_comb begin
    for (int b = 0; b < BANKS_PER_PARTITION; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        bank_push[b][s] = slot_valid[s] && slot_bank[s*BANK_BITS +: BANK_BITS] == BANK_BITS'(b);
      end
    end
  end

  // BANKS
  logic [BANKS_PER_PARTITION-1:0]                   response_valid;
  logic [BANKS_PER_PARTITION*2-1:0]                 response_slot;
  logic [BANKS_PER_PARTITION*DATA_BITS-1:0]         response_data;
  logic [BANKS_PER_PARTITION*LANE_IN_SLOT_BITS-1:0] response_lane;
  logic [BANKS_PER_PARTITION*TAG_BITS-1:0]          response_tag;
  logic [BANKS_PER_PARTITION-1:0]                   response_taken;
  logic [BANKS_PER_PARTITION-1:0]                   bank_stall;

  sgu_bank u_bank0 (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .push           (bank_push[0]),
    .slot_opcode    (slot_opcode),
    .slot_row       (slot_row),
    .slot_data      (slot_data),
    .slot_lane      (slot_lane),
    .slot_tag       (slot_tag),
    .response_valid (response_valid[0]),
    .response_slot  (response_slot[0*2 +: 2]),
    .response_data  (response_data[0*DATA_BITS +: DATA_BITS]),
    .response_lane  (response_lane[0*LANE_IN_SLOT_BITS +: LANE_IN_SLOT_BITS]),
    .response_tag   (response_tag[0*TAG_BITS +: TAG_BITS]),
    .response_taken (response_taken[0]),
    .credit_return  (credit_return[0]),
    .stall          (bank_stall[0])
  );

  sgu_bank u_bank1 (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .push           (bank_push[1]),
    .slot_opcode    (slot_opcode),
    .slot_row       (slot_row),
    .slot_data      (slot_data),
    .slot_lane      (slot_lane),
    .slot_tag       (slot_tag),
    .response_valid (response_valid[1]),
    .response_slot  (response_slot[1*2 +: 2]),
    .response_data  (response_data[1*DATA_BITS +: DATA_BITS]),
    .response_lane  (response_lane[1*LANE_IN_SLOT_BITS +: LANE_IN_SLOT_BITS]),
    .response_tag   (response_tag[1*TAG_BITS +: TAG_BITS]),
    .response_taken (response_taken[1]),
    .credit_return  (credit_return[1]),
    .stall          (bank_stall[1])
  );

  sgu_bank u_bank2 (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .push           (bank_push[2]),
    .slot_opcode    (slot_opcode),
    .slot_row       (slot_row),
    .slot_data      (slot_data),
    .slot_lane      (slot_lane),
    .slot_tag       (slot_tag),
    .response_valid (response_valid[2]),
    .response_slot  (response_slot[2*2 +: 2]),
    .response_data  (response_data[2*DATA_BITS +: DATA_BITS]),
    .response_lane  (response_lane[2*LANE_IN_SLOT_BITS +: LANE_IN_SLOT_BITS]),
    .response_tag   (response_tag[2*TAG_BITS +: TAG_BITS]),
    .response_taken (response_taken[2]),
    .credit_return  (credit_return[2]),
    .stall          (bank_stall[2])
  );

  sgu_bank u_bank3 (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .push           (bank_push[3]),
    .slot_opcode    (slot_opcode),
    .slot_row       (slot_row),
    .slot_data      (slot_data),
    .slot_lane      (slot_lane),
    .slot_tag       (slot_tag),
    .response_valid (response_valid[3]),
    .response_slot  (response_slot[3*2 +: 2]),
    .response_data  (response_data[3*DATA_BITS +: DATA_BITS]),
    .response_lane  (response_lane[3*LANE_IN_SLOT_BITS +: LANE_IN_SLOT_BITS]),
    .response_tag   (response_tag[3*TAG_BITS +: TAG_BITS]),
    .response_taken (response_taken[3]),
    .credit_return  (credit_return[3]),
    .stall          (bank_stall[3])
  );

  sgu_bank u_bank4 (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .push           (bank_push[4]),
    .slot_opcode    (slot_opcode),
    .slot_row       (slot_row),
    .slot_data      (slot_data),
    .slot_lane      (slot_lane),
    .slot_tag       (slot_tag),
    .response_valid (response_valid[4]),
    .response_slot  (response_slot[4*2 +: 2]),
    .response_data  (response_data[4*DATA_BITS +: DATA_BITS]),
    .response_lane  (response_lane[4*LANE_IN_SLOT_BITS +: LANE_IN_SLOT_BITS]),
    .response_tag   (response_tag[4*TAG_BITS +: TAG_BITS]),
    .response_taken (response_taken[4]),
    .credit_return  (credit_return[4]),
    .stall          (bank_stall[4])
  );

  sgu_bank u_bank5 (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .push           (bank_push[5]),
    .slot_opcode    (slot_opcode),
    .slot_row       (slot_row),
    .slot_data      (slot_data),
    .slot_lane      (slot_lane),
    .slot_tag       (slot_tag),
    .response_valid (response_valid[5]),
    .response_slot  (response_slot[5*2 +: 2]),
    .response_data  (response_data[5*DATA_BITS +: DATA_BITS]),
    .response_lane  (response_lane[5*LANE_IN_SLOT_BITS +: LANE_IN_SLOT_BITS]),
    .response_tag   (response_tag[5*TAG_BITS +: TAG_BITS]),
    .response_taken (response_taken[5]),
    .credit_return  (credit_return[5]),
    .stall          (bank_stall[5])
  );

  sgu_bank u_bank6 (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .push           (bank_push[6]),
    .slot_opcode    (slot_opcode),
    .slot_row       (slot_row),
    .slot_data      (slot_data),
    .slot_lane      (slot_lane),
    .slot_tag       (slot_tag),
    .response_valid (response_valid[6]),
    .response_slot  (response_slot[6*2 +: 2]),
    .response_data  (response_data[6*DATA_BITS +: DATA_BITS]),
    .response_lane  (response_lane[6*LANE_IN_SLOT_BITS +: LANE_IN_SLOT_BITS]),
    .response_tag   (response_tag[6*TAG_BITS +: TAG_BITS]),
    .response_taken (response_taken[6]),
    .credit_return  (credit_return[6]),
    .stall          (bank_stall[6])
  );

  sgu_bank u_bank7 (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .push           (bank_push[7]),
    .slot_opcode    (slot_opcode),
    .slot_row       (slot_row),
    .slot_data      (slot_data),
    .slot_lane      (slot_lane),
    .slot_tag       (slot_tag),
    .response_valid (response_valid[7]),
    .response_slot  (response_slot[7*2 +: 2]),
    .response_data  (response_data[7*DATA_BITS +: DATA_BITS]),
    .response_lane  (response_lane[7*LANE_IN_SLOT_BITS +: LANE_IN_SLOT_BITS]),
    .response_tag   (response_tag[7*TAG_BITS +: TAG_BITS]),
    .response_taken (response_taken[7]),
    .credit_return  (credit_return[7]),
    .stall          (bank_stall[7])
  );

  // RETURN
  sgu_response_arbiter u_response_arbiter (
    .clk            (clk),
    .reset_n        (reset_n),
    .bank_valid     (response_valid),
    .bank_slot      (response_slot),
    .bank_data      (response_data),
    .bank_lane      (response_lane),
    .bank_tag       (response_tag),
    .bank_taken     (response_taken),
    .slot_rsp_valid (slot_rsp_valid),
    .slot_rsp_data  (slot_rsp_data),
    .slot_rsp_lane  (slot_rsp_lane),
    .slot_rsp_tag   (slot_rsp_tag)
  );

  // EVENTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_bank_stall <= 1'b0;
    end else begin
      event_bank_stall <= |bank_stall;
    end
  end

endmodule
