`timescale 1ns/1ps

module cdf_tb_bad;

  cdf_tb bench ();

  initial begin
    if ($test$plusargs("force_scan_en")) begin
      repeat (600) @(posedge bench.clk);
      force bench.scan_en = 1'b1;
    end
  end

  // The bench forgets every data block that media takes, so the first mapping block that names one must
  // fail the write-order check, whatever order the design keeps
  always @(posedge bench.media_clk) begin
    if ($test$plusargs("forget_data_blocks")) begin
      bench.data_held.delete();
    end
  end

endmodule
