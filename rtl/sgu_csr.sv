// Core-side registers: configuration, status, event counters and the read snapshot.
module sgu_csr
  import sgu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ACCESS FROM THE APB SIDE
  input  logic        access_request,    // pclk domain, four-phase
  input  logic        access_write,      // held by the APB side while the request is high
  input  logic [3:0]  access_index,
  input  logic [2:0]  access_wdata,      // CTRL bits
  output logic        access_ack,
  output logic [31:0] read_snapshot,

  // CONFIGURATION
  output logic        config_saturate,

  // STATUS
  input  logic [7:0]  queue_level,
  input  logic        busy,

  // EVENTS
  input  logic        slot_conflict_event,
  input  logic [PARTITIONS-1:0] event_bank_stall,
  input  logic        vector_event,
  input  logic [1:0]  vector_opcode,
  input  logic [LANES-1:0] wrapped_lanes
);

  localparam logic [23:0] IDENTIFIER = 24'h53_4755;
  localparam int COUNTERS = 7;
  localparam int INDEX_ID = 0;
  localparam int INDEX_CTRL = 1;
  localparam int INDEX_STATUS = 2;
  localparam int INDEX_FIRST_COUNTER = 4;

  // Counter order: slot-conflict cycles, bank-stall cycles, gather, scatter,
  // scatter-add and histogram vectors, wrapped lanes.
  localparam int COUNT_SLOT_CONFLICT = 0;
  localparam int COUNT_BANK_STALL = 1;
  localparam int COUNT_GATHER = 2;
  localparam int COUNT_WRAPPED = 6;

  logic request_sync;
  logic perform;
  logic counter_enable;
  logic clear_counters;
  logic [PARTITIONS-1:0] bank_stall_captured;
  logic [31:0] counter [COUNTERS];
  logic [4:0] increment [COUNTERS];
  logic [31:0] read_value;
  logic [7:0]  revision;

  sgu_sync u_request_sync (
    .clk      (clk),
    .data_in  (access_request),
    .data_out (request_sync)
  );

  sgu_revision #(
    .REVISION (8'h01)
  ) u_revision (
    .revision (revision)
  );

  // HANDSHAKE AND CONFIGURATION
  // Address, data and direction are stable while the synchronized request is high. Nothing is
  // performed in reset, because the acknowledge is held low there and a snapshot that the APB
  // side has already been told of would otherwise be overwritten with reset values.
  assign perform = rst_n & request_sync & !access_ack;
  assign clear_counters = perform & access_write & (access_index == 4'(INDEX_CTRL)) & access_wdata[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
      counter_enable <= 1'b1;
      config_saturate <= 1'b0;
    end else begin
      access_ack <= request_sync;
      if (perform && access_write && access_index == 4'(INDEX_CTRL)) begin
        counter_enable <= access_wdata[0];
        config_saturate <= access_wdata[1];
      end
    end
  end

  // READ SNAPSHOT
  always_comb begin
    read_value = '0;
    case (access_index)
      4'(INDEX_ID):     read_value = {IDENTIFIER, revision};
      4'(INDEX_CTRL):   read_value = {30'd0, config_saturate, counter_enable};
      4'(INDEX_STATUS): read_value = {16'd0, queue_level, 7'd0, busy};
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (access_index == 4'(INDEX_FIRST_COUNTER + index)) begin
            read_value = counter[index];
          end
        end
      end
    endcase
  end

  // No reset: the APB side only samples it after the acknowledge, which a reset clears.
  always_ff @(posedge clk) begin
    if (perform && !access_write) begin
      read_snapshot <= read_value;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_stall_captured <= '0;
    end else begin
      bank_stall_captured <= event_bank_stall;
    end
  end

  always_comb begin
    increment[COUNT_SLOT_CONFLICT] = 5'(slot_conflict_event);
    increment[COUNT_BANK_STALL] = 5'(|bank_stall_captured);
    for (int opcode = 0; opcode < 4; opcode++) begin
      increment[COUNT_GATHER+opcode] = 5'(vector_event & (vector_opcode == 2'(opcode)));
    end
    increment[COUNT_WRAPPED] = 5'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      increment[COUNT_WRAPPED] = increment[COUNT_WRAPPED] + 5'(wrapped_lanes[lane]);
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count_q;
    logic [32:0] count_sum;   // carry out marks a sum past the top

    sgu_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (!rst_n | clear_counters | (counter_enable & (increment[index] != 5'd0))),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    assign count_sum = {1'b0, count_q} + 33'(increment[index]);

    // A sum past 0xFFFF_FFFF holds the counter there until a clear or reset.
    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear_counters) begin
        count_q <= '0;
      end else if (count_sum[32]) begin
        count_q <= '1;
      end else begin
        count_q <= count_sum[31:0];
      end
    end

    assign counter[index] = count_q;
  end

endmodule
