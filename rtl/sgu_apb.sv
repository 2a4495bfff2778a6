// APB slave on pclk, reaching the core registers by a four-phase handshake.
module sgu_apb (
  input  logic        pclk,
  input  logic        rst_n,            // synchronized presetn
  input  logic        core_rst_n,       // synchronized core reset, clk domain

  // APB
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // HANDSHAKE WITH THE CORE SIDE
  output logic        access_request,
  output logic        access_write,
  output logic [3:0]  access_index,
  output logic [2:0]  access_wdata,      // CTRL is the only writable register
  input  logic        access_ack,       // clk domain
  input  logic [31:0] read_snapshot     // clk domain, stable while the acknowledge is high
);

  logic ack_sync;
  logic core_ready;
  logic start;
  logic mapped;
  logic pending;
  logic ready_register;
  logic unused_wdata;

  sgu_sync u_ack_sync (
    .clk      (pclk),
    .data_in  (access_ack),
    .data_out (ack_sync)
  );

  sgu_sync u_core_reset_sync (
    .clk      (pclk),
    .data_in  (core_rst_n),
    .data_out (core_ready)
  );

  // DECODE
  // An access starts in its setup cycle, or in its first access cycle when the setup
  // cycle fell in the last cycles of an APB reset.
  assign start = apb_sel & !pending & (!apb_enable | !ready_register);

  // Mapped words: ID, CTRL, STATUS and the counters from 0x010 to 0x028.
  always_comb begin
    mapped = 1'b0;
    if (apb_addr[1:0] == 2'd0 && apb_addr[11:6] == 6'd0) begin
      case (apb_addr[5:2])
        4'd0, 4'd1, 4'd2, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10: mapped = 1'b1;
        default: mapped = 1'b0;
      endcase
    end
  end

  // ACCESS CONTROL
  // An unmapped word, or a core seen in reset, ends the access in its first access
  // cycle with an error. Otherwise the request rises once the previous acknowledge has
  // fallen, and the access ends when the acknowledge is seen or the core enters reset.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      access_request <= 1'b0;
      ready_register <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      ready_register <= 1'b0;
      if (start) begin
        if (!mapped || !core_ready) begin
          ready_register <= 1'b1;
          apb_slverr <= 1'b1;
          apb_rdata <= '0;
        end else begin
          pending <= 1'b1;
          access_request <= !ack_sync;
        end
      end else if (pending) begin
        if (!core_ready) begin
          pending <= 1'b0;
          access_request <= 1'b0;
          ready_register <= 1'b1;
          apb_slverr <= 1'b1;
          apb_rdata <= '0;
        end else if (!access_request) begin
          access_request <= !ack_sync;
        end else if (ack_sync) begin
          pending <= 1'b0;
          access_request <= 1'b0;
          ready_register <= 1'b1;
          apb_slverr <= 1'b0;
          apb_rdata <= access_write ? 32'd0 : read_snapshot;
        end
      end
    end
  end

  // Held for the core side while the request is up. Only CTRL is writable, and it has three bits.
  assign unused_wdata = ^apb_wdata[31:3];

  always_ff @(posedge pclk) begin
    if (start) begin
      access_write <= apb_write;
      access_index <= apb_addr[5:2];
      access_wdata <= apb_wdata[2:0];
    end
  end

  assign apb_ready = ready_register & rst_n;

endmodule
