module cdf_top (clk, media_clk, tck, rst_n, media_rst_n, trst_n, scan_en, test_mode, host_req_valid,
  host_rsp_valid, media0_req_valid, scan_in, scan_out);
  input clk;
  input media_clk;
  input tck;
  input rst_n;
  input media_rst_n;
  input trst_n;
  input scan_en;
  input test_mode;
  input host_req_valid;
  output host_rsp_valid;
  output media0_req_valid;
  input [11:0] scan_in;
  output [11:0] scan_out;
  wire low;
  wire ret0, ret1;
  wire gated_clk, media_gated_clk;
  wire si8, q80, q81, q82, q90, q91, q100, n100, q110, q111, q112;
  TIELOx1_ASAP7_75t_L u_low (.L(low));
  cdf_slice \g_slice[0].u_slice (.clk(clk), .scan_en(scan_en), .in_valid(host_req_valid),
    .scan_in({scan_in[3], scan_in[2], scan_in[1], scan_in[0]}),
    .scan_out({scan_out[3], scan_out[2], scan_out[1], scan_out[0]}), .ret_valid(ret0));
  cdf_slice \g_slice[1].u_slice (.clk(clk), .scan_en(scan_en), .in_valid(host_req_valid),
    .scan_in({scan_in[7], scan_in[6], scan_in[5], scan_in[4]}),
    .scan_out({scan_out[6], scan_out[7], scan_out[5], scan_out[4]}), .ret_valid(ret1));
  BUFx2_ASAP7_75t_L u_in8 (.A(scan_in[8]), .Y(si8));
  SDFHx1_ASAP7_75t_L u_f80 (.CLK(clk), .D(ret0), .SE(scan_en), .SI(si8), .QN(q80));
  SDFHx1_ASAP7_75t_L u_f81 (.CLK(clk), .D(ret1), .SE(scan_en), .SI(q80), .QN(q81));
  SDFHx1_ASAP7_75t_L u_f82 (.CLK(clk), .D(q81), .SE(scan_en), .SI(q81), .QN(q82));
  BUFx2_ASAP7_75t_L u_out8 (.A(q82), .Y(scan_out[8]));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L u_f90 (.CLK(gated_clk), .D(q80), .SE(scan_en), .SI(scan_in[9]), .QN(q90));
  SDFHx1_ASAP7_75t_L u_f91 (.CLK(gated_clk), .D(q90), .SE(scan_en), .SI(q90), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_L u_f100 (.CLK(clk), .D(ret1), .SE(scan_en), .SI(scan_in[10]), .QN(q100));
  BUFx2_ASAP7_75t_L u_rsp (.A(q100), .Y(host_rsp_valid));
  INVx1_ASAP7_75t_L u_n100 (.A(q100), .Y(n100));
  SDFHx1_ASAP7_75t_L u_f101 (.CLK(clk), .D(n100), .SE(scan_en), .SI(n100), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_L u_f110 (.CLK(media_clk), .D(q82), .SE(scan_en), .SI(scan_in[11]), .QN(q110));
  ICGx1_ASAP7_75t_R u_media_gate (.CLK(media_clk), .ENA(low), .SE(low), .GCLK(media_gated_clk));
  SDFHx1_ASAP7_75t_L u_f111 (.CLK(media_gated_clk), .D(q110), .SE(scan_en), .SI(q110), .QN(q111));
  SDFHx1_ASAP7_75t_L u_f112 (.CLK(media_gated_clk), .D(q111), .SE(scan_en), .SI(q111), .QN(q112));
  BUFx2_ASAP7_75t_L u_out11 (.A(q112), .Y(scan_out[11]));
  BUFx2_ASAP7_75t_L u_media (.A(q112), .Y(media0_req_valid));
endmodule
