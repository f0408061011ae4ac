`timescale 1ns/1ps

module cdf_tb_scan_en;

  cdf_tb bench ();

  initial begin
    if ($test$plusargs("force_scan_en")) begin
      repeat (600) @(posedge bench.clk);
      force bench.scan_en = 1'b1;
    end
  end

endmodule
