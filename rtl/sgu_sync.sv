// Two-flop synchronizer for a level signal.
module sgu_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  // No reset: the flops follow the source while either domain is in reset.
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end

endmodule
