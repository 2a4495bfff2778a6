// Request queue: staging register, even and odd SRAM sets and their head buffers.
module sgu_request_queue
  import sgu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // VECTORS FROM ADDRESS GENERATION
  input  logic                                  address_valid,
  input  logic [1:0]                            address_opcode,
  input  logic                                  address_saturate,
  input  logic [LANES-1:0]                      address_mask,
  input  logic [LANES*ADDR_BITS-1:0]            address_word,
  input  logic [LANES*DATA_BITS-1:0]            address_data,

  // HEAD VECTOR
  input  logic                                  head_advance,
  input  logic [LANES*PARTITIONS-1:0]           issued_pending,
  output logic                                  head_valid,
  output logic [1:0]                            head_opcode,
  output logic                                  head_saturate,
  output logic [LANES*PARTITIONS-1:0]           head_pending,      // per lane, one-hot partition while not issued
  output logic [LANES*BANKS_PER_PARTITION-1:0]  head_bank,
  output logic [LANES*ROW_BITS-1:0]             head_row,
  output logic [LANES*DATA_BITS-1:0]            head_data
);

  // Entry layout, the same in both sets, three macros side by side:
  //   [207:0]    word address, lane k in [13k+12:13k]
  //   [719:208]  lane data, lane k in [208+32k+31:208+32k]
  //   [735:720]  lane enables after the same-word mask
  //   [737:736]  opcode
  //   [738]      saturating mode
  //   [767:739]  not used, written as zero
  localparam int DATA_LSB      = LANES * ADDR_BITS;
  localparam int MASK_LSB      = DATA_LSB + LANES * DATA_BITS;
  localparam int OPCODE_LSB    = MASK_LSB + LANES;
  localparam int SATURATE_BIT  = OPCODE_LSB + 2;
  localparam int ENTRY_BITS    = SATURATE_BIT + 1;
  localparam int RAM_WIDTH     = 256;
  localparam int SET_WIDTH     = 3 * RAM_WIDTH;
  localparam int SET_ADDRESS_BITS = 6;
  localparam int BUFFER_ENTRIES = 4;   // two per set, entry = set * 2 + slot

  // STAGING REGISTER (A2)
  logic                   stage_valid;
  logic                   stage_set;
  logic [ENTRY_BITS-1:0]  stage_entry;
  logic                   tail_set;
  logic                   stage_clk;

  sgu_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (address_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_set <= tail_set;
    stage_entry <= {address_saturate, address_opcode, address_mask, address_data, address_word};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      tail_set <= 1'b0;
    end else begin
      stage_valid <= address_valid;
      tail_set <= tail_set ^ address_valid;
    end
  end

  // SET CONTROL
  logic [SET_ADDRESS_BITS:0]   write_pointer [2];
  logic [SET_ADDRESS_BITS:0]   read_pointer [2];
  logic                        read_pending [2];
  logic [1:0]                  buffer_count [2];
  logic                        buffer_write_slot [2];
  logic                        buffer_read_slot [2];
  logic                        head_set;
  logic [BUFFER_ENTRIES-1:0]   head_select;

  logic                        stage_here [2];
  logic                        ram_empty [2];
  logic                        bypass [2];
  logic                        ram_write [2];
  logic [1:0]                  occupancy [2];
  logic                        pop [2];
  logic                        read_fire [2];
  logic                        buffer_load [2];
  logic [1:0]                  count_loaded [2];
  logic [1:0]                  count_popped [2];
  logic                        chip_enable [2];
  logic [SET_ADDRESS_BITS-1:0] ram_address [2];
  logic [SET_WIDTH-1:0]        ram_read_data [2];
  logic [SET_WIDTH-1:0]        ram_write_data;

  // A set reads ahead whenever it is not written and its head buffer plus the read in
  // flight hold fewer than two vectors. A set is never written in two cycles running, so
  // a read that a write holds back goes out one cycle later, still in time for the next
  // turn of the set at the head. The late head advance therefore stays out of the reads.
  always_comb begin
    for (int set = 0; set < 2; set++) begin
      stage_here[set] = stage_valid & (stage_set == 1'(set));
      ram_empty[set] = write_pointer[set] == read_pointer[set];
      bypass[set] = stage_here[set] & ram_empty[set] & !read_pending[set] & (buffer_count[set] != 2'd2);
      ram_write[set] = stage_here[set] & !bypass[set];
      occupancy[set] = buffer_count[set] + 2'(read_pending[set]);
      pop[set] = head_advance & (head_set == 1'(set));
      read_fire[set] = !ram_write[set] & !ram_empty[set] & (occupancy[set] < 2'd2);
      chip_enable[set] = ram_write[set] | read_fire[set];
      ram_address[set] = ram_write[set] ? write_pointer[set][SET_ADDRESS_BITS-1:0] : read_pointer[set][SET_ADDRESS_BITS-1:0];
      buffer_load[set] = read_pending[set] | bypass[set];
      count_loaded[set] = buffer_count[set] + 2'(buffer_load[set]);
      count_popped[set] = count_loaded[set] - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < 2; set++) begin
        write_pointer[set] <= '0;
        read_pointer[set] <= '0;
        read_pending[set] <= 1'b0;
        buffer_count[set] <= 2'd0;
        buffer_write_slot[set] <= 1'b0;
        buffer_read_slot[set] <= 1'b0;
      end
    end else begin
      for (int set = 0; set < 2; set++) begin
        write_pointer[set] <= write_pointer[set] + (SET_ADDRESS_BITS+1)'(ram_write[set]);
        read_pointer[set] <= read_pointer[set] + (SET_ADDRESS_BITS+1)'(read_fire[set]);
        read_pending[set] <= read_fire[set];
        buffer_count[set] <= pop[set] ? count_popped[set] : count_loaded[set];
        buffer_write_slot[set] <= buffer_write_slot[set] ^ buffer_load[set];
        buffer_read_slot[set] <= buffer_read_slot[set] ^ pop[set];
      end
    end
  end

  // MACROS
  assign ram_write_data = {(SET_WIDTH-ENTRY_BITS)'(0), stage_entry};

  sgu_queue_ram u_queue_even0 (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (ram_write[0]),
    .address      (ram_address[0]),
    .write_data   (ram_write_data[0*RAM_WIDTH +: RAM_WIDTH]),
    .read_data    (ram_read_data[0][0*RAM_WIDTH +: RAM_WIDTH])
  );

  sgu_queue_ram u_queue_even1 (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (ram_write[0]),
    .address      (ram_address[0]),
    .write_data   (ram_write_data[1*RAM_WIDTH +: RAM_WIDTH]),
    .read_data    (ram_read_data[0][1*RAM_WIDTH +: RAM_WIDTH])
  );

  sgu_queue_ram u_queue_even2 (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (ram_write[0]),
    .address      (ram_address[0]),
    .write_data   (ram_write_data[2*RAM_WIDTH +: RAM_WIDTH]),
    .read_data    (ram_read_data[0][2*RAM_WIDTH +: RAM_WIDTH])
  );

  sgu_queue_ram u_queue_odd0 (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (ram_write[1]),
    .address      (ram_address[1]),
    .write_data   (ram_write_data[0*RAM_WIDTH +: RAM_WIDTH]),
    .read_data    (ram_read_data[1][0*RAM_WIDTH +: RAM_WIDTH])
  );

  sgu_queue_ram u_queue_odd1 (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (ram_write[1]),
    .address      (ram_address[1]),
    .write_data   (ram_write_data[1*RAM_WIDTH +: RAM_WIDTH]),
    .read_data    (ram_read_data[1][1*RAM_WIDTH +: RAM_WIDTH])
  );

  sgu_queue_ram u_queue_odd2 (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (ram_write[1]),
    .address      (ram_address[1]),
    .write_data   (ram_write_data[2*RAM_WIDTH +: RAM_WIDTH]),
    .read_data    (ram_read_data[1][2*RAM_WIDTH +: RAM_WIDTH])
  );

  // HEAD BUFFER LOAD
  // Partition, bank and row are decoded on the way in, so the head cycle starts from one-hot fields.
  // A lane's partition bits carry its enable and are cleared in place once the lane has issued.
  logic [ENTRY_BITS-1:0]                   incoming [2];
  logic [LANES*PARTITIONS-1:0]             incoming_partition [2];
  logic [LANES*BANKS_PER_PARTITION-1:0]    incoming_bank [2];
  logic [LANES*ROW_BITS-1:0]               incoming_row [2];
  logic [ADDR_BITS-1:0]                    incoming_word;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      incoming[set] = read_pending[set] ? ram_read_data[set][ENTRY_BITS-1:0] : stage_entry;
      for (int lane = 0; lane < LANES; lane++) begin
        incoming_word = incoming[set][lane*ADDR_BITS +: ADDR_BITS];
        for (int part = 0; part < PARTITIONS; part++) begin
          incoming_partition[set][lane*PARTITIONS+part] = incoming[set][MASK_LSB+lane] & (incoming_word[1:0] == 2'(part));
        end
        for (int bank = 0; bank < BANKS_PER_PARTITION; bank++) begin
          incoming_bank[set][lane*BANKS_PER_PARTITION+bank] = incoming_word[4:2] == 3'(bank);
        end
        incoming_row[set][lane*ROW_BITS +: ROW_BITS] = incoming_word[ADDR_BITS-1:ADDR_BITS-ROW_BITS];
      end
    end
  end

  // HEAD BUFFER ENTRIES
  logic [LANES*BANKS_PER_PARTITION-1:0]  entry_bank [BUFFER_ENTRIES];
  logic [LANES*ROW_BITS-1:0]             entry_row [BUFFER_ENTRIES];
  logic [LANES*DATA_BITS-1:0]            entry_data [BUFFER_ENTRIES];
  logic [1:0]                            entry_opcode [BUFFER_ENTRIES];
  logic                                  entry_saturate [BUFFER_ENTRIES];
  logic [LANES*PARTITIONS-1:0]           entry_pending [BUFFER_ENTRIES];
  logic [BUFFER_ENTRIES-1:0]             entry_load;

  for (genvar entry = 0; entry < BUFFER_ENTRIES; entry++) begin : g_entry
    localparam int SET = entry / 2;
    localparam int SLOT = entry % 2;
    logic                                  entry_clk;
    logic [LANES*BANKS_PER_PARTITION-1:0]  bank_q;
    logic [LANES*ROW_BITS-1:0]             row_q;
    logic [LANES*DATA_BITS-1:0]            data_q;
    logic [1:0]                            opcode_q;
    logic                                  saturate_q;

    assign entry_load[entry] = buffer_load[SET] & (buffer_write_slot[SET] == 1'(SLOT));

    sgu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bank_q <= incoming_bank[SET];
      row_q <= incoming_row[SET];
      data_q <= incoming[SET][DATA_LSB +: LANES*DATA_BITS];
      opcode_q <= incoming[SET][OPCODE_LSB +: 2];
      saturate_q <= incoming[SET][SATURATE_BIT];
    end

    assign entry_bank[entry] = bank_q;
    assign entry_row[entry] = row_q;
    assign entry_data[entry] = data_q;
    assign entry_opcode[entry] = opcode_q;
    assign entry_saturate[entry] = saturate_q;

    // Lanes left to issue, cleared in place while the entry is at the head.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_pending[entry] <= '0;
      end else if (entry_load[entry]) begin
        entry_pending[entry] <= incoming_partition[SET];
      end else if (head_select[entry]) begin
        entry_pending[entry] <= entry_pending[entry] & ~issued_pending;
      end
    end
  end

  // HEAD SELECT
  // The head alternates between the sets in sequence order. The next select is
  // prepared from registered state, and the late head advance only picks it.
  logic [BUFFER_ENTRIES-1:0] other_select;
  logic                      other_valid_next;
  logic                      same_valid_next;

  always_comb begin
    other_select = '0;
    other_select[{!head_set, buffer_read_slot[!head_set]}] = 1'b1;
    other_valid_next = count_loaded[!head_set] != 2'd0;
    same_valid_next = count_loaded[head_set] != 2'd0;
  end

  // The select is held in copies: one for each slot group's decision fields and one for
  // row and data, so that no copy drives more than a few dozen multiplexer inputs.
  localparam int LANES_PER_SLOT = LANES / SLOTS;

  logic [BUFFER_ENTRIES-1:0] group_select [SLOTS];
  logic [BUFFER_ENTRIES-1:0] data_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_set <= 1'b0;
      head_valid <= 1'b0;
      head_select <= BUFFER_ENTRIES'(1);
      data_select <= BUFFER_ENTRIES'(1);
      for (int slot = 0; slot < SLOTS; slot++) begin
        group_select[slot] <= BUFFER_ENTRIES'(1);
      end
    end else begin
      head_set <= head_set ^ head_advance;
      head_valid <= head_advance ? other_valid_next : same_valid_next;
      head_select <= head_advance ? other_select : head_select;
      data_select <= head_advance ? other_select : data_select;
      for (int slot = 0; slot < SLOTS; slot++) begin
        group_select[slot] <= head_advance ? other_select : group_select[slot];
      end
    end
  end

  // HEAD OUTPUT
  always_comb begin
    head_pending = '0;
    head_bank = '0;
    head_opcode = '0;
    head_row = '0;
    head_data = '0;
    head_saturate = 1'b0;
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        head_pending[lane*PARTITIONS +: PARTITIONS] = head_pending[lane*PARTITIONS +: PARTITIONS]
          | ({PARTITIONS{group_select[lane/LANES_PER_SLOT][entry]}} & entry_pending[entry][lane*PARTITIONS +: PARTITIONS]);
        head_bank[lane*BANKS_PER_PARTITION +: BANKS_PER_PARTITION] = head_bank[lane*BANKS_PER_PARTITION +: BANKS_PER_PARTITION]
          | ({BANKS_PER_PARTITION{group_select[lane/LANES_PER_SLOT][entry]}} & entry_bank[entry][lane*BANKS_PER_PARTITION +: BANKS_PER_PARTITION]);
      end
      head_opcode = head_opcode | ({2{head_select[entry]}} & entry_opcode[entry]);
      head_row = head_row | ({(LANES*ROW_BITS){data_select[entry]}} & entry_row[entry]);
      head_data = head_data | ({(LANES*DATA_BITS){data_select[entry]}} & entry_data[entry]);
      head_saturate = head_saturate | (data_select[entry] & entry_saturate[entry]);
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

  for (genvar set = 0; set < 2; set++) begin : g_check
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) buffer_count[set] <= 2'd2);
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (write_pointer[set] - read_pointer[set]) <= 7'(QUEUE_ENTRIES / 2));
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(buffer_load[set] && buffer_count[set] == 2'd2));
  end
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) data_select == head_select);
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_check_slot
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) group_select[slot] == head_select);
  end
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check_lane
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) $onehot0(head_pending[lane*PARTITIONS +: PARTITIONS]));
  end

endmodule
