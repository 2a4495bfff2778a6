// Return input registers, return buffer with completion tracking, and the return port.
module sgu_return
  import sgu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // PARTITION RESPONSES, PARTITION p IN SLICE p
  input  logic [PARTITIONS*SLOTS-1:0]                   response_valid,
  input  logic [PARTITIONS*SLOTS*DATA_BITS-1:0]         response_data,
  input  logic [PARTITIONS*SLOTS*LANE_IN_SLOT_BITS-1:0] response_lane,
  input  logic [PARTITIONS*SLOTS*TAG_BITS-1:0]          response_tag,

  // ALLOCATION
  input  logic                                          allocate_valid,
  input  logic [TAG_BITS-1:0]                           allocate_tag,
  input  logic [LANES-1:0]                              allocate_mask,
  output logic                                          retire,

  // RETURN PORT
  output logic                                          ret_valid,
  input  logic                                          ret_ready,
  output logic [LANES*DATA_BITS-1:0]                    ret_data
);

  localparam int LANES_PER_SLOT = LANES / SLOTS;
  localparam int RESPONSES = PARTITIONS * SLOTS;

  // RETURN INPUT REGISTERS
  logic [RESPONSES-1:0]                   input_valid;
  logic [RESPONSES*DATA_BITS-1:0]         input_data;
  logic [RESPONSES*LANE_IN_SLOT_BITS-1:0] input_lane;
  logic [RESPONSES*TAG_BITS-1:0]          input_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= response_data;
    input_lane <= response_lane;
    input_tag <= response_tag;
  end

  // WRITE SELECT
  // A lane can come back from any partition, and results of different entries may
  // reach one lane in the same cycle, so every entry lane selects among the four partitions.
  logic [PARTITIONS-1:0] write_select [RETURN_ENTRIES][LANES];
  logic                  write_hit [RETURN_ENTRIES][LANES];
  logic [DATA_BITS-1:0]  write_data [RETURN_ENTRIES][LANES];
  logic                  clear_lane [RETURN_ENTRIES][LANES];

  always_comb begin
    for (int entry = 0; entry < RETURN_ENTRIES; entry++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_data[entry][lane] = '0;
        for (int part = 0; part < PARTITIONS; part++) begin
          write_select[entry][lane][part] = input_valid[part*SLOTS+lane/LANES_PER_SLOT]
            & (input_tag[(part*SLOTS+lane/LANES_PER_SLOT)*TAG_BITS +: TAG_BITS] == TAG_BITS'(entry))
            & (input_lane[(part*SLOTS+lane/LANES_PER_SLOT)*LANE_IN_SLOT_BITS +: LANE_IN_SLOT_BITS] == LANE_IN_SLOT_BITS'(lane % LANES_PER_SLOT));
          write_data[entry][lane] = write_data[entry][lane] | ({DATA_BITS{write_select[entry][lane][part]}} & input_data[(part*SLOTS+lane/LANES_PER_SLOT)*DATA_BITS +: DATA_BITS]);
        end
        write_hit[entry][lane] = |write_select[entry][lane];
        clear_lane[entry][lane] = allocate_valid & (allocate_tag == TAG_BITS'(entry)) & !allocate_mask[lane];
      end
    end
  end

  // ENTRY DATA
  // A disabled lane is loaded with zero at allocation, when no response selects it.
  logic [DATA_BITS-1:0] entry_data [RETURN_ENTRIES][LANES];

  for (genvar entry = 0; entry < RETURN_ENTRIES; entry++) begin : g_entry
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic                 lane_clk;
      logic [DATA_BITS-1:0] data_q;

      sgu_clock_gate u_lane_gate (
        .clk       (clk),
        .enable    (write_hit[entry][lane] | clear_lane[entry][lane]),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        data_q <= write_data[entry][lane];
      end

      assign entry_data[entry][lane] = data_q;
    end
  end

  // COMPLETION
  logic [LANES-1:0]          lane_done [RETURN_ENTRIES];
  logic [RETURN_ENTRIES-1:0] allocated;
  logic [RETURN_ENTRIES-1:0] complete;
  logic [RETURN_ENTRIES-1:0] retire_select;
  logic                      head_complete;
  logic                      output_load;
  logic                      valid_register;

  always_comb begin
    for (int entry = 0; entry < RETURN_ENTRIES; entry++) begin
      complete[entry] = allocated[entry] & (&lane_done[entry]);
    end
  end

  assign head_complete = |(retire_select & complete);
  assign output_load = !valid_register | ret_ready;
  assign retire = head_complete & output_load;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RETURN_ENTRIES; entry++) begin
      if (!rst_n) begin
        lane_done[entry] <= '1;
        allocated[entry] <= 1'b0;
      end else begin
        if (allocate_valid && allocate_tag == TAG_BITS'(entry)) begin
          lane_done[entry] <= ~allocate_mask;
        end else begin
          for (int lane = 0; lane < LANES; lane++) begin
            lane_done[entry][lane] <= lane_done[entry][lane] | write_hit[entry][lane];
          end
        end
        if (allocate_valid && allocate_tag == TAG_BITS'(entry)) begin
          allocated[entry] <= 1'b1;
        end else if (retire && retire_select[entry]) begin
          allocated[entry] <= 1'b0;
        end
      end
    end
  end

  // RETIREMENT IN ALLOCATION ORDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_select <= RETURN_ENTRIES'(1);
    end else if (retire) begin
      retire_select <= {retire_select[RETURN_ENTRIES-2:0], retire_select[RETURN_ENTRIES-1]};
    end
  end

  // RETURN PORT
  // ret_ready reaches the output gate enable in the same cycle, as a valid/ready port needs.
  logic [LANES*DATA_BITS-1:0] retire_data;
  logic                       output_clk;

  always_comb begin
    retire_data = '0;
    for (int entry = 0; entry < RETURN_ENTRIES; entry++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        retire_data[lane*DATA_BITS +: DATA_BITS] = retire_data[lane*DATA_BITS +: DATA_BITS] | ({DATA_BITS{retire_select[entry]}} & entry_data[entry][lane]);
      end
    end
  end

  sgu_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (retire),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ret_data <= retire_data;
  end

  // The port is low in every cycle of the synchronized reset, as req_ready is, so that no vector
  // is taken at the edge that clears the register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_register <= 1'b0;
    end else begin
      valid_register <= retire | (valid_register & !ret_ready);
    end
  end

  assign ret_valid = valid_register & rst_n;

  // CHECKS
  // The checks start at the first reset, because a simulation may begin from a random state that
  // only a reset makes consistent. The flag drives no logic, so synthesis leaves it out.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar entry = 0; entry < RETURN_ENTRIES; entry++) begin : g_check
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) write_hit[entry][lane] |-> (allocated[entry] && !lane_done[entry][lane]));
      assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) $onehot0(write_select[entry][lane]));
    end
  end

endmodule
