// West-edge request registers, the ready register and the queue level.
module sgu_request_port
  import sgu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // REQUEST PORT
  input  logic                           req_valid,
  output logic                           req_ready,
  input  logic [1:0]                     req_opcode,
  input  logic [LANES-1:0]               req_mask,
  input  logic [31:0]                    req_base,
  input  logic [LANES*INDEX_BITS-1:0]    req_index,
  input  logic [LANES*DATA_BITS-1:0]     req_data,

  input  logic                           config_saturate,
  input  logic                           head_advance,

  // PORT REGISTERS
  output logic                           port_valid,
  output logic [1:0]                     port_opcode,
  output logic                           port_saturate,
  output logic [LANES-1:0]               port_mask,
  output logic [31:0]                    port_base,
  output logic [LANES*INDEX_BITS-1:0]    port_index,
  output logic [LANES*DATA_BITS-1:0]     port_data,

  output logic [7:0]                     queue_level
);

  localparam logic [7:0] LEVEL_LIMIT = 8'(QUEUE_ENTRIES);

  logic ready_register;
  logic handshake;
  logic port_clk;
  logic below_limit_less_one;
  logic below_limit;
  logic below_limit_plus_one;
  logic ready_next;
  logic [7:0] level_after_accept;
  logic [7:0] level_after_issue;

  assign req_ready = ready_register & rst_n;
  assign handshake = req_valid & req_ready;

  // PORT REGISTERS
  // req_valid reaches the gate enable directly, so the registers load in the handshake cycle.
  sgu_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (handshake),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_opcode <= req_opcode;
    port_saturate <= config_saturate;
    port_mask <= req_mask;
    port_base <= req_base;
    port_index <= req_index;
    port_data <= req_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= handshake;
    end
  end

  // LEVEL AND READY
  // Vectors accepted and not yet completely issued. The compares are taken on the
  // registered level so that the late head advance only selects among them.
  assign below_limit_less_one = queue_level < (LEVEL_LIMIT - 8'd1);
  assign below_limit = queue_level < LEVEL_LIMIT;
  assign below_limit_plus_one = queue_level < (LEVEL_LIMIT + 8'd1);

  assign level_after_accept = queue_level + 8'(handshake);
  assign level_after_issue = level_after_accept - 8'd1;

  always_comb begin
    case ({handshake, head_advance})
      2'b10:   ready_next = below_limit_less_one;
      2'b01:   ready_next = below_limit_plus_one;
      default: ready_next = below_limit;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_level <= 8'd0;
      ready_register <= 1'b1;
    end else begin
      queue_level <= head_advance ? level_after_issue : level_after_accept;
      ready_register <= ready_next;
    end
  end

endmodule
