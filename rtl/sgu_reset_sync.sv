// Two-flop reset synchronizer with the raw pin selected in test mode.
module sgu_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // Both edges of the pin pass the two flops, so assertion is synchronous too.
  always_ff @(posedge clk) begin
    first_stage <= reset_pin_n;
    second_stage <= first_stage;
  end

  assign reset_n = test_mode ? reset_pin_n : second_stage;

endmodule
