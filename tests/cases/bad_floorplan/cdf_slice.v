module cdf_slice (clk, scan_en, scan_in, scan_out, in_valid, ret_valid);
  input clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input in_valid;
  output ret_valid;
  wire [2:0] q;
  wire [63:0] rd;
  DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(clk), .D(in_valid), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(clk), .D(q[0]), .QN(q[1]));
  SDFHx1_ASAP7_75t_L u_flop_2 (.CLK(clk), .D(q[1]), .SE(scan_en), .SI(scan_in[0]), .QN(ret_valid));
  TIELOx1_ASAP7_75t_L u_tie (.L(scan_out[0]));
  fakeram_256x64 u_way (.clk(clk), .ce_in(q[1]), .we_in(q[0]), .addr_in(8'd0), .wd_in(64'd0), .rd_out(rd));
endmodule
