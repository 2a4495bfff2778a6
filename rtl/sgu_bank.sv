// One bank: request queue, read-modify-write pipeline and result buffer.
module sgu_bank
  import sgu_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,
  input  logic [SLOTS-1:0]                   push,            // slot requests for this bank
  input  logic [SLOTS*3-1:0]                 slot_opcode,     // saturate, operation
  input  logic [SLOTS*ROW_BITS-1:0]          slot_row,
  input  logic [SLOTS*DATA_BITS-1:0]         slot_data,
  input  logic [SLOTS*LANE_IN_SLOT_BITS-1:0] slot_lane,
  input  logic [SLOTS*TAG_BITS-1:0]          slot_tag,
  output logic                               response_valid,
  output logic [1:0]                         response_slot,
  output logic [DATA_BITS-1:0]               response_data,
  output logic [LANE_IN_SLOT_BITS-1:0]       response_lane,
  output logic [TAG_BITS-1:0]                response_tag,
  input  logic                               response_taken,
  output logic                               credit_return,
  output logic                               stall
);

  localparam int SLOT_BITS   = 2;
  localparam int ENTRY_BITS  = 3 + ROW_BITS + DATA_BITS + SLOT_BITS + LANE_IN_SLOT_BITS + TAG_BITS;
  localparam int RESULT_BITS = SLOT_BITS + LANE_IN_SLOT_BITS + TAG_BITS + DATA_BITS;

  // QUEUE
  logic [SLOTS*ENTRY_BITS-1:0] push_entry;
  logic                        candidate_valid;
  logic [ENTRY_BITS-1:0]       candidate_entry;
  logic                        enter;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      push_entry[s*ENTRY_BITS +: ENTRY_BITS] = {slot_opcode[s*3 +: 3],
                                                slot_row[s*ROW_BITS +: ROW_BITS],
                                                slot_data[s*DATA_BITS +: DATA_BITS],
                                                SLOT_BITS'(s),
                                                slot_lane[s*LANE_IN_SLOT_BITS +: LANE_IN_SLOT_BITS],
                                                slot_tag[s*TAG_BITS +: TAG_BITS]};
    end
  end

  sgu_bank_queue #(
    .DEPTH (BANK_QUEUE_DEPTH),
    .WIDTH (ENTRY_BITS)
  ) u_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_entry (push_entry),
    .pop        (enter),
    .head_valid (candidate_valid),
    .head_entry (candidate_entry)
  );

  // ISSUE
  logic                         candidate_saturate;
  logic [1:0]                   candidate_operation;
  logic [ROW_BITS-1:0]          candidate_row;
  logic [DATA_BITS-1:0]         candidate_data;
  logic [SLOT_BITS-1:0]         candidate_slot;
  logic [LANE_IN_SLOT_BITS-1:0] candidate_lane;
  logic [TAG_BITS-1:0]          candidate_tag;
  logic                         candidate_gather;
  logic                         candidate_scatter;
  logic                         match_read;        // newest modifying request, now in the read stage
  logic                         match_data;        // the one before it, now in the data stage
  logic                         needs_read;
  logic                         results_full;
  logic                         result_room;
  logic [2:0]                   select;            // memory, previous, pending

  logic                         read_valid;
  logic                         read_modifies;
  logic                         read_gather;
  logic [ROW_BITS-1:0]          read_row;
  logic                         data_valid;
  logic                         data_modifies;
  logic                         data_gather;
  logic [ROW_BITS-1:0]          data_row;
  logic                         pending_valid;
  logic [ROW_BITS-1:0]          pending_row;
  logic [DATA_BITS-1:0]         pending_value;
  logic [DATA_BITS-1:0]         previous_value;
  logic [1:0]                   result_valid;

  assign {candidate_saturate,
          candidate_operation,
          candidate_row,
          candidate_data,
          candidate_slot,
          candidate_lane,
          candidate_tag} = candidate_entry;

  assign candidate_gather  = candidate_operation == OP_GATHER;
  assign candidate_scatter = candidate_operation == OP_SCATTER;

  // The pipeline behind the issue stage never stalls, so a match found here is exactly the
  // pending or previous-pending register that holds the word when this request is combined.
  assign match_read = read_valid && read_modifies && read_row == candidate_row;
  assign match_data = data_valid && data_modifies && data_row == candidate_row;
  assign needs_read = !candidate_scatter && !match_read && !match_data;

  assign select[0] = !candidate_scatter && match_read;
  assign select[1] = !candidate_scatter && !match_read && match_data;
  assign select[2] = needs_read;

  // A gather enters only if the gathers in the read and data stages and in the result buffer,
  // less one taken now, leave it a place. The two-entry buffer then never overflows, whatever
  // the return select does, and back-to-back gathers still enter every cycle.
  assign results_full = result_valid[1]
                      || (result_valid[0] && (read_gather || data_gather))
                      || (read_gather && data_gather);
  assign result_room  = !candidate_gather || !results_full || response_taken;
  assign enter        = candidate_valid && !(needs_read && pending_valid) && result_room;
  assign stall        = candidate_valid && !enter;

  // The credit register equals read_valid. It is kept apart so that the wire to the partition
  // pin does not load the issue compare, which read_valid feeds.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= enter;
    end
  end

  // MEMORY PORT
  // The write-back owns the port. A read starts for any waiting candidate that needs one, also
  // when it then stalls for result room, so the macro pins do not wait for the return select.
  logic                 ram_enable;
  logic [ROW_BITS-1:0]  ram_address;
  logic [DATA_BITS-1:0] ram_read_data;

  assign ram_enable  = pending_valid || (candidate_valid && needs_read);
  assign ram_address = pending_valid ? pending_row : candidate_row;

  sgu_bank_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (pending_valid),
    .address    (ram_address),
    .write_data (pending_value),
    .read_data  (ram_read_data)
  );

  // READ STAGE
  logic                         read_clk;
  logic                         read_saturate;
  logic [1:0]                   read_operation;
  logic [DATA_BITS-1:0]         read_operand;
  logic [SLOT_BITS-1:0]         read_slot;
  logic [LANE_IN_SLOT_BITS-1:0] read_lane;
  logic [TAG_BITS-1:0]          read_tag;
  logic [2:0]                   read_select;
  logic [DATA_BITS-1:0]         read_addend;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= enter;
    end
  end

  sgu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (candidate_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_saturate <= candidate_saturate;
    read_operation <= candidate_operation;
    read_row <= candidate_row;
    read_operand <= candidate_data;
    read_slot <= candidate_slot;
    read_lane <= candidate_lane;
    read_tag <= candidate_tag;
    read_select <= select;
  end

  assign read_modifies = read_operation != OP_GATHER;
  assign read_gather   = read_valid && read_operation == OP_GATHER;
  assign read_addend   = read_operation == OP_HISTOGRAM ? DATA_BITS'(1) : read_operand;

  // DATA STAGE
  logic                         data_clk;
  logic                         data_saturate;
  logic                         data_is_gather;
  logic [DATA_BITS-1:0]         data_addend;
  logic [2:0]                   data_select;
  logic [SLOT_BITS-1:0]         data_slot;
  logic [LANE_IN_SLOT_BITS-1:0] data_lane;
  logic [TAG_BITS-1:0]          data_tag;
  logic [DATA_BITS-1:0]         memory_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  sgu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_saturate <= read_saturate;
    data_is_gather <= read_operation == OP_GATHER;
    data_row <= read_row;
    data_addend <= read_addend;
    data_select <= read_select;
    data_slot <= read_slot;
    data_lane <= read_lane;
    data_tag <= read_tag;
    memory_data <= ram_read_data;
  end

  assign data_modifies = !data_is_gather;
  assign data_gather   = data_valid && data_is_gather;

  // COMBINE
  // A plain scatter selects no source, so the adder passes its data through unchanged.
  logic [DATA_BITS-1:0] current_value;
  logic [DATA_BITS-1:0] sum_value;
  logic                 sum_carry;
  logic [DATA_BITS-1:0] new_value;

  assign current_value = (pending_value & {DATA_BITS{data_select[0]}})
                       | (previous_value & {DATA_BITS{data_select[1]}})
                       | (memory_data & {DATA_BITS{data_select[2]}});
  assign {sum_carry, sum_value} = {1'b0, current_value} + {1'b0, data_addend};
  assign new_value = sum_value | {DATA_BITS{data_saturate && sum_carry}};

  // WRITE-BACK
  logic data_update;
  logic pending_clk;

  assign data_update = data_valid && data_modifies;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= data_update;
    end
  end

  sgu_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (data_update || pending_valid),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_row <= data_row;
    pending_value <= new_value;
    previous_value <= pending_value;
  end

  // RESULT BUFFER
  // Entry 0 is the oldest result and is offered before the data stage.
  logic [RESULT_BITS-1:0] data_result;
  logic [RESULT_BITS-1:0] response_entry;
  logic [RESULT_BITS-1:0] result_first;
  logic [RESULT_BITS-1:0] result_second;
  logic [1:0]             result_load;
  logic [1:0]             result_clk;

  assign data_result    = {data_slot, data_lane, data_tag, current_value};
  assign response_valid = result_valid[0] || data_gather;
  assign response_entry = result_valid[0] ? result_first : data_result;

  assign {response_slot,
          response_lane,
          response_tag,
          response_data} = response_entry;

  assign result_load[0] = result_valid[0] ? response_taken && (result_valid[1] || data_gather)
                                          : data_gather && !response_taken;
  assign result_load[1] = data_gather && (result_valid[1] ? response_taken : result_valid[0] && !response_taken);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 2'b00;
    end else begin
      result_valid[0] <= result_valid[0] ? !response_taken || result_valid[1] || data_gather
                                         : data_gather && !response_taken;
      result_valid[1] <= result_valid[1] ? !response_taken || data_gather
                                         : result_valid[0] && !response_taken && data_gather;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_result
    sgu_clock_gate u_gate (
      .clk       (clk),
      .enable    (result_load[i]),
      .scan_en   (scan_en),
      .gated_clk (result_clk[i])
    );
  end

  always_ff @(posedge result_clk[0]) begin
    result_first <= result_valid[1] ? result_second : data_result;
  end

  always_ff @(posedge result_clk[1]) begin
    result_second <= data_result;
  end

  // CHECKS
  // The checks start at the first reset, because a simulation may begin from a random state that
  // only a reset makes consistent. The flag drives no logic, so synthesis leaves it out.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(result_valid[1] && data_gather && !response_taken));
      assert (!response_taken || response_valid);
      assert (!(data_valid && data_select[0]) || (pending_valid && pending_row == data_row));
    end
  end

endmodule
