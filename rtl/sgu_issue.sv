// Slot arbitration, bank credits, the first crossbar stage and return entry allocation.
module sgu_issue
  import sgu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  // HEAD VECTOR
  input  logic                                          head_valid,
  input  logic [1:0]                                    head_opcode,
  input  logic                                          head_saturate,
  input  logic [LANES*PARTITIONS-1:0]                   head_pending,
  input  logic [LANES*BANKS_PER_PARTITION-1:0]          head_bank,
  input  logic [LANES*ROW_BITS-1:0]                     head_row,
  input  logic [LANES*DATA_BITS-1:0]                    head_data,
  output logic                                          head_advance,
  output logic [LANES*PARTITIONS-1:0]                   issued_pending,

  // ISSUE REGISTERS, PARTITION p IN SLICE p
  output logic [PARTITIONS*SLOTS-1:0]                   issue_valid,
  output logic [PARTITIONS*SLOTS*3-1:0]                 issue_opcode,
  output logic [PARTITIONS*SLOTS*BANK_BITS-1:0]         issue_bank,
  output logic [PARTITIONS*SLOTS*ROW_BITS-1:0]          issue_row,
  output logic [PARTITIONS*SLOTS*DATA_BITS-1:0]         issue_data,
  output logic [PARTITIONS*SLOTS*LANE_IN_SLOT_BITS-1:0] issue_lane,
  output logic [PARTITIONS*SLOTS*TAG_BITS-1:0]          issue_tag,
  input  logic [BANKS-1:0]                              credit_return,

  // RETURN ENTRIES
  input  logic                                          retire,
  output logic                                          allocate_valid,
  output logic [TAG_BITS-1:0]                           allocate_tag,
  output logic [LANES-1:0]                              allocate_mask,

  // STATUS AND EVENTS
  output logic                                          credit_outstanding,
  output logic                                          entries_in_use,
  output logic                                          slot_conflict_event,
  output logic                                          vector_event,
  output logic [1:0]                                    vector_opcode
);

  localparam int LANES_PER_SLOT = LANES / SLOTS;
  localparam int CHECKED_COUNTS = SLOTS;   // credit > k flags for k = 0..3
  localparam int MOST_ISSUED = SLOTS;
  localparam int COMPARED = CHECKED_COUNTS + MOST_ISSUED;
  localparam logic [CREDIT_BITS-1:0] CREDIT_RESET = CREDIT_BITS'(BANK_QUEUE_DEPTH);
  localparam logic [4:0] ENTRY_LIMIT = 5'(RETURN_ENTRIES);

  // RETURN ENTRY ALLOCATION
  logic [LANES-1:0]     head_remaining;
  logic                 head_allocated;
  logic [TAG_BITS-1:0]  head_tag;
  logic [TAG_BITS-1:0]  allocate_pointer;
  logic [4:0]           entries_used;
  logic                 entry_free;
  logic                 head_gather;
  logic                 allocate_now;
  logic                 issue_enable;
  logic [TAG_BITS-1:0]  vector_tag;
  logic [4:0]           entries_used_next;
  logic                 retired;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_remaining[lane] = |head_pending[lane*PARTITIONS +: PARTITIONS];
    end
  end

  assign head_gather = head_opcode == OP_GATHER;
  assign allocate_now = head_valid & head_gather & !head_allocated & entry_free;
  assign issue_enable = head_valid & (!head_gather | head_allocated | entry_free);
  assign vector_tag = head_allocated ? head_tag : allocate_pointer;
  // A retirement frees its entry for the count one cycle late. retire follows ret_ready in the
  // same cycle, and the count and its limit compare would otherwise hang on the port.
  assign entries_used_next = entries_used + 5'(allocate_now) - 5'(retired);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_allocated <= 1'b0;
      head_tag <= '0;
      allocate_pointer <= '0;
      entries_used <= '0;
      entry_free <= 1'b1;
      allocate_valid <= 1'b0;
      retired <= 1'b0;
    end else begin
      retired <= retire;
      head_allocated <= !head_advance & (head_allocated | allocate_now);
      if (allocate_now) begin
        head_tag <= allocate_pointer;
      end
      if (allocate_now) begin
        allocate_pointer <= (allocate_pointer == TAG_BITS'(RETURN_ENTRIES - 1)) ? '0 : allocate_pointer + 1'b1;
      end
      entries_used <= entries_used_next;
      entry_free <= entries_used_next < ENTRY_LIMIT;
      allocate_valid <= allocate_now;
    end
  end

  // The mask goes out with the allocation so that the return buffer can clear the disabled lanes.
  always_ff @(posedge clk) begin
    allocate_tag <= allocate_pointer;
    allocate_mask <= head_remaining;
  end

  assign entries_in_use = entries_used != 5'd0;

  // CREDITS
  // One counter per bank with its "credit > k" flags. A returned credit, captured at the
  // partition pins, counts in the cycle after its capture by shifting the flags.
  logic [CREDIT_BITS-1:0]    credit_count [PARTITIONS][BANKS_PER_PARTITION];
  logic [CHECKED_COUNTS-1:0] credit_above [PARTITIONS][BANKS_PER_PARTITION];
  logic [CHECKED_COUNTS-1:0] credit_usable [PARTITIONS][BANKS_PER_PARTITION];
  logic [BANKS-1:0]          credit_captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_captured <= '0;
    end else begin
      credit_captured <= credit_return;
    end
  end

  always_comb begin
    for (int part = 0; part < PARTITIONS; part++) begin
      for (int bank = 0; bank < BANKS_PER_PARTITION; bank++) begin
        if (credit_captured[part*BANKS_PER_PARTITION+bank]) begin
          credit_usable[part][bank] = {credit_above[part][bank][CHECKED_COUNTS-2:0], 1'b1};
        end else begin
          credit_usable[part][bank] = credit_above[part][bank];
        end
      end
    end
  end

  // SLOT ARBITRATION AND CREDIT CHECK
  // Each slot takes its lowest remaining lane for the partition. A pick issues when its
  // bank has more credits than picks for that bank in lower slots of the same partition.
  logic [LANES_PER_SLOT-1:0]      candidate [PARTITIONS][SLOTS];
  logic [LANES_PER_SLOT-1:0]      pick [PARTITIONS][SLOTS];
  logic [BANKS_PER_PARTITION-1:0] pick_bank [PARTITIONS][SLOTS];
  logic [ROW_BITS-1:0]            pick_row [PARTITIONS][SLOTS];
  logic [DATA_BITS-1:0]           pick_data [PARTITIONS][SLOTS];
  logic                           issue [PARTITIONS][SLOTS];
  logic                           slot_conflict;
  logic                           taken;

  always_comb begin
    slot_conflict = 1'b0;
    for (int part = 0; part < PARTITIONS; part++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        taken = 1'b0;
        pick_bank[part][slot] = '0;
        pick_row[part][slot] = '0;
        pick_data[part][slot] = '0;
        for (int index = 0; index < LANES_PER_SLOT; index++) begin
          candidate[part][slot][index] = head_pending[(slot*LANES_PER_SLOT+index)*PARTITIONS+part];
          pick[part][slot][index] = candidate[part][slot][index] & !taken;
          taken = taken | candidate[part][slot][index];
          pick_bank[part][slot] = pick_bank[part][slot] | ({BANKS_PER_PARTITION{pick[part][slot][index]}} & head_bank[(slot*LANES_PER_SLOT+index)*BANKS_PER_PARTITION +: BANKS_PER_PARTITION]);
          pick_row[part][slot] = pick_row[part][slot] | ({ROW_BITS{pick[part][slot][index]}} & head_row[(slot*LANES_PER_SLOT+index)*ROW_BITS +: ROW_BITS]);
          pick_data[part][slot] = pick_data[part][slot] | ({DATA_BITS{pick[part][slot][index]}} & head_data[(slot*LANES_PER_SLOT+index)*DATA_BITS +: DATA_BITS]);
        end
        if (candidate[part][slot] != pick[part][slot]) begin
          slot_conflict = 1'b1;
        end
      end
    end
  end

  // The flags fall as k grows, so "credits above the rank" is checked as an AND over
  // "rank at least k implies credit > k" and no rank count is formed.
  logic [SLOTS-1:0] bank_column;
  logic             bank_ok;

  always_comb begin
    for (int part = 0; part < PARTITIONS; part++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        issue[part][slot] = 1'b0;
        for (int bank = 0; bank < BANKS_PER_PARTITION; bank++) begin
          bank_column = '0;
          for (int lower = 0; lower < slot; lower++) begin
            bank_column[lower] = pick_bank[part][lower][bank];
          end
          bank_ok = credit_usable[part][bank][0];
          for (int rank = 1; rank < CHECKED_COUNTS; rank++) begin
            bank_ok = bank_ok & (!at_least(bank_column, rank) | credit_usable[part][bank][rank]);
          end
          issue[part][slot] = issue[part][slot] | (pick_bank[part][slot][bank] & bank_ok);
        end
        issue[part][slot] = issue[part][slot] & issue_enable;
      end
    end
  end

  // At least count of the four bits are set, written as a sum of products.
  function automatic logic at_least(input logic [SLOTS-1:0] bits, input int count);
    case (count)
      0:       at_least = 1'b1;
      1:       at_least = |bits;
      2:       at_least = (bits[0] & (bits[1] | bits[2] | bits[3])) | (bits[1] & (bits[2] | bits[3])) | (bits[2] & bits[3]);
      3:       at_least = (bits[0] & bits[1] & (bits[2] | bits[3])) | (bits[2] & bits[3] & (bits[0] | bits[1]));
      default: at_least = &bits;
    endcase
  endfunction

  // ISSUED LANES
  always_comb begin
    issued_pending = '0;
    for (int part = 0; part < PARTITIONS; part++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int index = 0; index < LANES_PER_SLOT; index++) begin
          issued_pending[(slot*LANES_PER_SLOT+index)*PARTITIONS+part] = issue[part][slot] & pick[part][slot][index];
        end
      end
    end
  end

  // HEAD ADVANCE
  // The head leaves when no slot group holds a second candidate for a partition and
  // every bank has credits for all its candidates. With one candidate per group the
  // candidates are the picks, so this is formed from the candidates beside the per-slot
  // decision and skips the priority pick.
  logic                           single_candidates;
  logic                           credits_cover;
  logic [BANKS_PER_PARTITION-1:0] group_bank [PARTITIONS][SLOTS];
  logic [MOST_ISSUED-1:0]         bank_demand [PARTITIONS][BANKS_PER_PARTITION];   // more than k groups want the bank
  logic [SLOTS-1:0]               demand_column;

  always_comb begin
    single_candidates = 1'b1;
    credits_cover = 1'b1;
    for (int part = 0; part < PARTITIONS; part++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        group_bank[part][slot] = '0;
        for (int index = 0; index < LANES_PER_SLOT; index++) begin
          group_bank[part][slot] = group_bank[part][slot] | ({BANKS_PER_PARTITION{candidate[part][slot][index]}} & head_bank[(slot*LANES_PER_SLOT+index)*BANKS_PER_PARTITION +: BANKS_PER_PARTITION]);
        end
        if (candidate[part][slot] != pick[part][slot]) begin
          single_candidates = 1'b0;
        end
      end
      for (int bank = 0; bank < BANKS_PER_PARTITION; bank++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          demand_column[slot] = group_bank[part][slot][bank];
        end
        for (int rank = 0; rank < MOST_ISSUED; rank++) begin
          bank_demand[part][bank][rank] = at_least(demand_column, rank + 1);
        end
        for (int rank = 0; rank < MOST_ISSUED; rank++) begin
          if (bank_demand[part][bank][rank] && !credit_usable[part][bank][rank]) begin
            credits_cover = 1'b0;
          end
        end
      end
    end
  end

  assign head_advance = issue_enable & single_candidates & credits_cover;

  // CREDIT UPDATE
  // The issued count of a bank is formed as a thermometer straight from the picks and the
  // credit flags: the j-th pick for a bank issues exactly when the bank has more than j
  // credits. The next count and flags are prepared for every issued count beforehand,
  // so the late decision only selects among them.
  logic [CREDIT_BITS-1:0]    credit_available [PARTITIONS][BANKS_PER_PARTITION];
  logic [COMPARED-1:0]       available_above [PARTITIONS][BANKS_PER_PARTITION];
  logic [CREDIT_BITS-1:0]    count_after [PARTITIONS][BANKS_PER_PARTITION][MOST_ISSUED+1];
  logic [MOST_ISSUED-1:0]    bank_picks [PARTITIONS][BANKS_PER_PARTITION];   // more than k picks for the bank
  logic [MOST_ISSUED-1:0]    issued_above [PARTITIONS][BANKS_PER_PARTITION];
  logic [MOST_ISSUED:0]      issued_exactly [PARTITIONS][BANKS_PER_PARTITION];
  logic [CREDIT_BITS-1:0]    credit_next [PARTITIONS][BANKS_PER_PARTITION];
  logic [CHECKED_COUNTS-1:0] above_next [PARTITIONS][BANKS_PER_PARTITION];
  logic                      credit_busy;
  logic [SLOTS-1:0]          picked_column;

  always_comb begin
    credit_busy = 1'b0;
    for (int part = 0; part < PARTITIONS; part++) begin
      for (int bank = 0; bank < BANKS_PER_PARTITION; bank++) begin
        credit_available[part][bank] = credit_count[part][bank] + CREDIT_BITS'(credit_captured[part*BANKS_PER_PARTITION+bank]);
        for (int level = 0; level < COMPARED; level++) begin
          available_above[part][bank][level] = credit_available[part][bank] > CREDIT_BITS'(level);
        end
        for (int issued = 0; issued <= MOST_ISSUED; issued++) begin
          count_after[part][bank][issued] = credit_available[part][bank] - CREDIT_BITS'(issued);
        end
        if (credit_count[part][bank] != CREDIT_RESET) begin
          credit_busy = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int part = 0; part < PARTITIONS; part++) begin
      for (int bank = 0; bank < BANKS_PER_PARTITION; bank++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          picked_column[slot] = pick_bank[part][slot][bank];
        end
        for (int rank = 0; rank < MOST_ISSUED; rank++) begin
          bank_picks[part][bank][rank] = at_least(picked_column, rank + 1);
          issued_above[part][bank][rank] = issue_enable & bank_picks[part][bank][rank] & credit_usable[part][bank][rank];
        end
        issued_exactly[part][bank][0] = !issued_above[part][bank][0];
        for (int issued = 1; issued < MOST_ISSUED; issued++) begin
          issued_exactly[part][bank][issued] = issued_above[part][bank][issued-1] & !issued_above[part][bank][issued];
        end
        issued_exactly[part][bank][MOST_ISSUED] = issued_above[part][bank][MOST_ISSUED-1];
        credit_next[part][bank] = '0;
        above_next[part][bank] = '0;
        for (int issued = 0; issued <= MOST_ISSUED; issued++) begin
          credit_next[part][bank] = credit_next[part][bank] | ({CREDIT_BITS{issued_exactly[part][bank][issued]}} & count_after[part][bank][issued]);
          above_next[part][bank] = above_next[part][bank] | ({CHECKED_COUNTS{issued_exactly[part][bank][issued]}} & available_above[part][bank][issued +: CHECKED_COUNTS]);
        end
      end
    end
  end

  assign credit_outstanding = credit_busy | (|credit_captured);

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTITIONS; part++) begin
      for (int bank = 0; bank < BANKS_PER_PARTITION; bank++) begin
        if (!rst_n) begin
          credit_count[part][bank] <= CREDIT_RESET;
          for (int count = 0; count < CHECKED_COUNTS; count++) begin
            credit_above[part][bank][count] <= CREDIT_RESET > CREDIT_BITS'(count);
          end
        end else begin
          credit_count[part][bank] <= credit_next[part][bank];
          credit_above[part][bank] <= above_next[part][bank];
        end
      end
    end
  end

  // ISSUE REGISTERS
  logic [BANK_BITS-1:0] pick_bank_number [PARTITIONS][SLOTS];

  always_comb begin
    for (int part = 0; part < PARTITIONS; part++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        pick_bank_number[part][slot] = '0;
        for (int bank = 0; bank < BANKS_PER_PARTITION; bank++) begin
          pick_bank_number[part][slot] = pick_bank_number[part][slot] | ({BANK_BITS{pick_bank[part][slot][bank]}} & BANK_BITS'(bank));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTITIONS; part++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!rst_n) begin
          issue_valid[part*SLOTS+slot] <= 1'b0;
        end else begin
          issue_valid[part*SLOTS+slot] <= issue[part][slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTITIONS; part++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        issue_opcode[(part*SLOTS+slot)*3 +: 3] <= {head_saturate, head_opcode};
        issue_row[(part*SLOTS+slot)*ROW_BITS +: ROW_BITS] <= pick_row[part][slot];
        issue_data[(part*SLOTS+slot)*DATA_BITS +: DATA_BITS] <= pick_data[part][slot];
        issue_tag[(part*SLOTS+slot)*TAG_BITS +: TAG_BITS] <= vector_tag;
        issue_lane[(part*SLOTS+slot)*LANE_IN_SLOT_BITS] <= pick[part][slot][1] | pick[part][slot][3];
        issue_lane[(part*SLOTS+slot)*LANE_IN_SLOT_BITS+1] <= pick[part][slot][2] | pick[part][slot][3];
        issue_bank[(part*SLOTS+slot)*BANK_BITS +: BANK_BITS] <= pick_bank_number[part][slot];
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_conflict_event <= 1'b0;
      vector_event <= 1'b0;
      vector_opcode <= 2'd0;
    end else begin
      slot_conflict_event <= head_valid & slot_conflict;
      vector_event <= head_advance;
      vector_opcode <= head_opcode;
    end
  end

  // CHECKS
  // The checks start at the first reset, because a simulation may begin from a random state that
  // only a reset makes consistent. The flag drives no logic, so synthesis leaves it out.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_check
    for (genvar bank = 0; bank < BANKS_PER_PARTITION; bank++) begin : g_bank
      assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) credit_count[part][bank] <= CREDIT_RESET);
      assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) $onehot(issued_exactly[part][bank]));
    end
  end
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) entries_used <= ENTRY_LIMIT);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) head_advance == (issue_enable && (head_pending & ~issued_pending) == '0));

endmodule
