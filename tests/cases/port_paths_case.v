// ----------------------------------------------------------------------
// port_paths_case.v   Input reaching an SRAM through one gate
// ----------------------------------------------------------------------

module port_paths_case (clk, data_in, enable_in, data_out);
  input  clk;
  input  data_in;
  input  enable_in;
  output data_out;

  wire        write_enable;
  wire        captured;
  wire [31:0] read_data;

  // Unregistered port to the write enable of the macro
  AND2x2_ASAP7_75t_R gate (.A(data_in), .B(enable_in), .Y(write_enable));

  fakeram7_256x32 memory (
    .clk(clk), .ce_in(1'b1), .we_in(write_enable),
    .addr_in(8'h00), .wd_in(32'h00000000), .rd_out(read_data));

  // Registered output for the arrivals
  DFFHQNx1_ASAP7_75t_R register (.CLK(clk), .D(data_in), .QN(captured));
  BUFx2_ASAP7_75t_R driver (.A(captured), .Y(data_out));
endmodule
