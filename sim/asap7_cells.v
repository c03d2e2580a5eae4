// Behavioural models of the kit cells that the RTL instantiates, for the
// project's own simulations. Sign-off builds its models from Liberty.
module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(*) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// The flow swaps the clock gates to SLVT (flow/cts.tcl); same function.
module ICGx2_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx2_ASAP7_75t_L u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule
