// Revision number held by tie cells, so that metal alone can change it.
module sgu_revision #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  // Each bit keeps its own tie cell through synthesis. The layout places a tie of the other
  // polarity beside it, and a revision change moves the read multiplexer's input to that tie.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    if (REVISION[bit_index]) begin : g_high
      (* dont_touch = "true" *)
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (revision[bit_index])
      );
    end else begin : g_low
      (* dont_touch = "true" *)
      TIELOx1_ASAP7_75t_R u_tie (
        .L (revision[bit_index])
      );
    end
  end

endmodule
