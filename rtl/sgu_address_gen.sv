// Word addresses, wrap flags and the same-word mask of plain scatters.
module sgu_address_gen
  import sgu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           port_valid,
  input  logic [1:0]                     port_opcode,
  input  logic                           port_saturate,
  input  logic [LANES-1:0]               port_mask,
  input  logic [31:0]                    port_base,
  input  logic [LANES*INDEX_BITS-1:0]    port_index,
  input  logic [LANES*DATA_BITS-1:0]     port_data,

  output logic                           address_valid,
  output logic [1:0]                     address_opcode,
  output logic                           address_saturate,
  output logic [LANES-1:0]               address_mask,
  output logic [LANES*ADDR_BITS-1:0]     address_word,
  output logic [LANES*DATA_BITS-1:0]     address_data,
  output logic [LANES-1:0]               wrapped_lanes
);

  logic [ADDR_BITS:0]          lane_sum [LANES];
  logic [LANES*ADDR_BITS-1:0]  word;
  logic [LANES-1:0]            wrapped;
  logic [LANES-1:0]            shadowed;
  logic [LANES-1:0]            stage_mask;
  logic                        base_high;
  logic                        stage_clk;

  // ADDERS
  // The 33-bit sum passes 8191 when the low 13-bit add carries or any higher bit of base or index is set.
  assign base_high = |port_base[31:ADDR_BITS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum[lane] = {1'b0, port_base[ADDR_BITS-1:0]} + {1'b0, port_index[lane*INDEX_BITS +: ADDR_BITS]};
      word[lane*ADDR_BITS +: ADDR_BITS] = lane_sum[lane][ADDR_BITS-1:0];
      wrapped[lane] = lane_sum[lane][ADDR_BITS] | base_high | (|port_index[lane*INDEX_BITS+ADDR_BITS +: INDEX_BITS-ADDR_BITS]);
    end
  end

  // STAGE REGISTERS
  sgu_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (port_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    address_opcode <= port_opcode;
    address_saturate <= port_saturate;
    address_word <= word;
    address_data <= port_data;
    stage_mask <= port_mask;
  end

  // SAME-WORD MASK
  // The 120 compares work on the registered words in the next cycle, where they sit in
  // front of the queue staging register and away from the adders.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      shadowed[lane] = 1'b0;
      for (int higher = lane + 1; higher < LANES; higher++) begin
        if (stage_mask[higher] && (address_word[lane*ADDR_BITS +: ADDR_BITS] == address_word[higher*ADDR_BITS +: ADDR_BITS])) begin
          shadowed[lane] = 1'b1;
        end
      end
    end
  end

  assign address_mask = (address_opcode == OP_SCATTER) ? (stage_mask & ~shadowed) : stage_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      wrapped_lanes <= '0;
    end else begin
      address_valid <= port_valid;
      wrapped_lanes <= port_valid ? (wrapped & port_mask) : '0;
    end
  end

endmodule
