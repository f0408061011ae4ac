// Two-clock store of 64 beats of 256 bits in four register files, with the test pattern checker.
module cdf_media_fifo (
  input  logic         wclk,
  input  logic         wen,
  input  logic [5:0]   waddr,
  input  logic [255:0] wdata,
  input  logic         test_write,
  input  logic [5:0]   test_waddr,
  input  logic         test_winvert,
  input  logic         rclk,
  input  logic         rrst_n,
  input  logic         ren,
  input  logic [5:0]   raddr,
  output logic [255:0] rdata,
  input  logic         test_read,
  input  logic [5:0]   test_raddr,
  input  logic         test_rinvert,
  input  logic         test_clear,
  output logic [3:0]   test_fail
);

  // Every word holds its own address, so a decoder fault reads back another word's pattern
  function automatic logic [63:0] pattern(logic [5:0] addr, logic invert);
    return {8{addr, 2'b01}} ^ {64{invert}};
  endfunction

  // REGISTER FILES
  logic        column_wen;
  logic [5:0]  column_waddr;
  logic [63:0] test_wdata;
  logic        column_ren;
  logic [5:0]  column_raddr;

  assign column_wen   = wen || test_write;
  assign column_waddr = test_write ? test_waddr : waddr;
  assign test_wdata   = pattern(test_waddr, test_winvert);
  assign column_ren   = ren || test_read;
  assign column_raddr = test_read ? test_raddr : raddr;

  for (genvar c = 0; c < 4; c++) begin : g_column
    cdf_regfile_64x64 u_regfile (
      .wclk (wclk),
      .wen  (column_wen),
      .waddr(column_waddr),
      .wdata(test_write ? test_wdata : wdata[64*c +: 64]),
      .rclk (rclk),
      .ren  (column_ren),
      .raddr(column_raddr),
      .rdata(rdata[64*c +: 64])
    );
  end

  // CHECK
  logic        check;
  logic [5:0]  check_addr;
  logic        check_invert;
  logic [7:0]  expected;            // pattern of every byte

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      check <= 1'b0;
    end else begin
      check <= test_read;
    end
  end

  always_ff @(posedge rclk) begin
    check_addr <= test_raddr;
    check_invert <= test_rinvert;
  end

  assign expected = {check_addr, 2'b01} ^ {8{check_invert}};

  // Every byte of a word holds the same pattern, so each bit position is checked across the eight
  // bytes at once: all ones where the pattern has a one, all zeros where it has a zero.
  for (genvar c = 0; c < 4; c++) begin : g_fail
    logic [7:0] position_wrong;

    for (genvar k = 0; k < 8; k++) begin : g_position
      logic [7:0] column_bits;

      for (genvar j = 0; j < 8; j++) begin : g_byte
        assign column_bits[j] = rdata[64*c + 8*j + k];
      end

      assign position_wrong[k] = expected[k] ? !(&column_bits) : (|column_bits);
    end

    always_ff @(posedge rclk) begin
      if (!rrst_n || test_clear) begin
        test_fail[c] <= 1'b0;
      end else if (check && (|position_wrong)) begin
        test_fail[c] <= 1'b1;
      end
    end
  end

endmodule
