// Bank request queue with up to four pushes a cycle in slot order and one pop.
module sgu_bank_queue
  import sgu_pkg::*;
#(
  parameter int DEPTH = BANK_QUEUE_DEPTH,
  parameter int WIDTH = 51
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [SLOTS-1:0]       push,
  input  logic [SLOTS*WIDTH-1:0] push_entry,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_entry   // oldest entry, or the first push when empty
);

  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0]            read_pointer;    // one-hot, oldest entry
  logic [DEPTH-1:0]            write_pointer;   // one-hot, first free entry
  logic [DEPTH-1:0]            next_read_pointer;
  logic [DEPTH-1:0]            next_write_pointer;
  logic [2:0]                  push_offset [SLOTS];
  logic [2:0]                  push_count;
  logic [DEPTH-1:0]            write_enable;
  logic [DEPTH-1:0][WIDTH-1:0] write_entry;
  logic [DEPTH-1:0][WIDTH-1:0] stored_entry;
  logic                        stored_valid;
  logic [WIDTH-1:0]            stored_head;
  logic [WIDTH-1:0]            bypass_entry;

  // WRITE POSITIONS
  always_comb begin
    push_count = 3'd0;
    for (int p = 0; p < SLOTS; p++) begin
      push_offset[p] = push_count;
      push_count = push_count + {2'b00, push[p]};
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_enable[i] = 1'b0;
      write_entry[i] = '0;
      for (int p = 0; p < SLOTS; p++) begin
        for (int k = 0; k <= p; k++) begin
          if (push[p] && push_offset[p] == 3'(k) && write_pointer[(i + DEPTH - k) % DEPTH]) begin
            write_enable[i] = 1'b1;
            write_entry[i] = write_entry[i] | push_entry[p*WIDTH +: WIDTH];
          end
        end
      end
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    sgu_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_entry[i];
    end

    assign stored_entry[i] = entry;
  end

  // HEAD AND BYPASS
  always_comb begin
    stored_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_head = stored_head | (stored_entry[i] & {WIDTH{read_pointer[i]}});
    end
  end

  always_comb begin
    bypass_entry = '0;
    for (int p = SLOTS - 1; p >= 0; p--) begin
      if (push[p]) begin
        bypass_entry = push_entry[p*WIDTH +: WIDTH];
      end
    end
  end

  assign stored_valid = |(entry_valid & read_pointer);
  assign head_valid   = stored_valid || (|push);
  assign head_entry   = stored_valid ? stored_head : bypass_entry;

  // POINTERS
  // Every push is written, also the one that bypasses. It lands on the read pointer of the
  // empty queue and the pop in the same cycle clears it again.
  assign next_read_pointer = pop ? {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]} : read_pointer;

  always_comb begin
    next_write_pointer = write_pointer;
    for (int k = 1; k <= SLOTS; k++) begin
      if (push_count == 3'(k)) begin
        for (int i = 0; i < DEPTH; i++) begin
          next_write_pointer[i] = write_pointer[(i + 2 * DEPTH - k) % DEPTH];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      read_pointer <= {{(DEPTH - 1){1'b0}}, 1'b1};
      write_pointer <= {{(DEPTH - 1){1'b0}}, 1'b1};
    end else begin
      entry_valid <= (entry_valid | write_enable) & ~(read_pointer & {DEPTH{pop}});
      read_pointer <= next_read_pointer;
      write_pointer <= next_write_pointer;
    end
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

  // Credits bound the requests in flight to the depth, so a push never meets a full queue.
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(|(write_enable & entry_valid)));
      assert (!pop || head_valid);
    end
  end

endmodule
