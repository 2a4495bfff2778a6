// Per-slot round-robin return select into the slot output registers.
module sgu_response_arbiter
  import sgu_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             reset_n,
  input  logic [BANKS_PER_PARTITION-1:0]                   bank_valid,
  input  logic [BANKS_PER_PARTITION*2-1:0]                 bank_slot,
  input  logic [BANKS_PER_PARTITION*DATA_BITS-1:0]         bank_data,
  input  logic [BANKS_PER_PARTITION*LANE_IN_SLOT_BITS-1:0] bank_lane,
  input  logic [BANKS_PER_PARTITION*TAG_BITS-1:0]          bank_tag,
  output logic [BANKS_PER_PARTITION-1:0]                   bank_taken,
  output logic [SLOTS-1:0]                                 slot_rsp_valid,
  output logic [SLOTS*DATA_BITS-1:0]                       slot_rsp_data,
  output logic [SLOTS*LANE_IN_SLOT_BITS-1:0]               slot_rsp_lane,
  output logic [SLOTS*TAG_BITS-1:0]                        slot_rsp_tag
);

  logic [BANKS_PER_PARTITION-1:0]     request [SLOTS];
  logic [BANKS_PER_PARTITION-1:0]     eligible [SLOTS];
  logic [BANKS_PER_PARTITION-1:0]     grant [SLOTS];
  logic [BANKS_PER_PARTITION-1:1]     priority_mask [SLOTS];   // banks after the last winner
  logic [BANKS_PER_PARTITION-1:1]     next_mask [SLOTS];
  logic [SLOTS*DATA_BITS-1:0]         selected_data;
  logic [SLOTS*LANE_IN_SLOT_BITS-1:0] selected_lane;
  logic [SLOTS*TAG_BITS-1:0]          selected_tag;

  // GRANTS
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < BANKS_PER_PARTITION; b++) begin
        request[s][b] = bank_valid[b] && bank_slot[b*2 +: 2] == 2'(s);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [BANKS_PER_PARTITION-1:0] masked;
      logic                           granted;
      masked = request[s] & {priority_mask[s], 1'b0};
      eligible[s] = (|masked) ? masked : request[s];
      granted = 1'b0;
      for (int b = 0; b < BANKS_PER_PARTITION; b++) begin
        grant[s][b] = eligible[s][b] && !granted;
        granted = granted || eligible[s][b];
      end
      next_mask[s][1] = grant[s][0];
      for (int b = 2; b < BANKS_PER_PARTITION; b++) begin
        next_mask[s][b] = next_mask[s][b-1] || grant[s][b-1];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS_PER_PARTITION; b++) begin
      bank_taken[b] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        bank_taken[b] = bank_taken[b] || grant[s][b];
      end
    end
  end

  // SELECT
  always_comb begin
    selected_data = '0;
    selected_lane = '0;
    selected_tag = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < BANKS_PER_PARTITION; b++) begin
        selected_data[s*DATA_BITS +: DATA_BITS] = selected_data[s*DATA_BITS +: DATA_BITS]
                                                | (bank_data[b*DATA_BITS +: DATA_BITS] & {DATA_BITS{grant[s][b]}});
        selected_lane[s*LANE_IN_SLOT_BITS +: LANE_IN_SLOT_BITS] = selected_lane[s*LANE_IN_SLOT_BITS +: LANE_IN_SLOT_BITS]
                                                                | (bank_lane[b*LANE_IN_SLOT_BITS +: LANE_IN_SLOT_BITS]
                                                                   & {LANE_IN_SLOT_BITS{grant[s][b]}});
        selected_tag[s*TAG_BITS +: TAG_BITS] = selected_tag[s*TAG_BITS +: TAG_BITS]
                                             | (bank_tag[b*TAG_BITS +: TAG_BITS] & {TAG_BITS{grant[s][b]}});
      end
    end
  end

  // OUTPUT REGISTERS
  // Data, lane and tag load every cycle and read zero when the slot is idle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_rsp_valid <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        priority_mask[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_rsp_valid[s] <= |grant[s];
        if (|grant[s]) begin
          priority_mask[s] <= next_mask[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_rsp_data <= selected_data;
    slot_rsp_lane <= selected_lane;
    slot_rsp_tag <= selected_tag;
  end

endmodule
