// Single-port 256-bit SRAM wrapper around fakeram7_64x256, with its own March C- engine.
module cdf_sram_64x256 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ce,
  input  logic          we,
  input  logic [5:0]  addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic          bist_start,
  output logic          bist_busy,
  output logic          bist_done,
  output logic          bist_fail
);

  logic          bist_ce;
  logic          bist_we;
  logic [5:0]  bist_addr;
  logic [255:0] bist_wdata;

  cdf_march #(
    .ADDR_W(6),
    .DATA_W(256)
  ) u_march (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (bist_start),
    .busy     (bist_busy),
    .done     (bist_done),
    .fail     (bist_fail),
    .mem_ce   (bist_ce),
    .mem_we   (bist_we),
    .mem_addr (bist_addr),
    .mem_wdata(bist_wdata),
    .mem_rdata(rdata)
  );

  fakeram7_64x256 u_macro (
    .clk    (clk),
    .ce_in  (bist_busy ? bist_ce : ce),
    .we_in  (bist_busy ? bist_we : we),
    .addr_in(bist_busy ? bist_addr : addr),
    .wd_in  (bist_busy ? bist_wdata : wdata),
    .rd_out (rdata)
  );

endmodule
