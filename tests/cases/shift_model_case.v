// ----------------------------------------------------------------------
// shift_model_case.v  Gated scan register at a chain end
// ----------------------------------------------------------------------

module shift_model_case (clk, enable, scan_en, data, scan_in, scan_out);
  input  clk;
  input  enable;
  input  scan_en;
  input  data;
  input  scan_in;
  output scan_out;

  wire gated_clk;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R register (.CLK(gated_clk), .D(data), .SE(scan_en), .SI(scan_in), .QN(scan_out));
endmodule
