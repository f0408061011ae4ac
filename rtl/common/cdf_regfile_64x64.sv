// Two-clock 64x64 register file wrapper around fakeregfile_64x64.
module cdf_regfile_64x64 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_64x64 u_macro (
    .wclk     (wclk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rclk     (rclk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata)
  );

endmodule
