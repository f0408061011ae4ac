module cdf_slice (clk, in_valid, in_opcode, ret_valid, ret_status);
  input clk;
  input in_valid;
  input [1:0] in_opcode;
  output ret_valid;
  output [1:0] ret_status;
  wire [5:0] n;
  INVx2_ASAP7_75t_SL u_inv_0 (.A(in_valid), .Y(n[0]));
  NAND2xp5_ASAP7_75t_SL u_nand_0 (.A(n[0]), .B(in_opcode[0]), .Y(n[1]));
  NOR2x1_ASAP7_75t_SL u_nor_0 (.A(n[1]), .B(in_opcode[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_L u_buf_0 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_L u_inv_1 (.A(in_opcode[0]), .Y(n[4]));
  INVx1_ASAP7_75t_L u_inv_2 (.A(in_opcode[1]), .Y(n[5]));
  DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(clk), .D(n[3]), .QN(ret_valid));
  DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(clk), .D(n[4]), .QN(ret_status[0]));
  DFFHQNx1_ASAP7_75t_L u_flop_2 (.CLK(clk), .D(n[5]), .QN(ret_status[1]));
  TAPCELL_ASAP7_75t_R u_tap_0 ();
endmodule
