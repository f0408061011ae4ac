// Model of the fakeregfile_64x64 macro with bit 37 of word 21 stuck at zero, for the BIST check's bad case.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  localparam logic [5:0]  STUCK_WORD = 6'd21;
  localparam logic [63:0] STUCK_BIT  = 64'h20_0000_0000;

  logic [63:0] mem [64];
  logic [63:0] written;

  assign written = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (waddr_in == STUCK_WORD) ? (written & ~STUCK_BIT) : written;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
