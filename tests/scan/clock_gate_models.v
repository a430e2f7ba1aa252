// Behavioural models of the kit's integrated clock gates, which the models read from Liberty leave out.
module wfvbc_icg_model (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

module ICGx1_ASAP7_75t_L (input ENA, input SE, input CLK, output GCLK);
  wfvbc_icg_model gate (.ENA(ENA), .SE(SE), .CLK(CLK), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_R (input ENA, input SE, input CLK, output GCLK);
  wfvbc_icg_model gate (.ENA(ENA), .SE(SE), .CLK(CLK), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_SL (input ENA, input SE, input CLK, output GCLK);
  wfvbc_icg_model gate (.ENA(ENA), .SE(SE), .CLK(CLK), .GCLK(GCLK));
endmodule
