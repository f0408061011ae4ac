// Takes one compressed line out of three consecutive block entries.
module cdf_line_extract
  import cdf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold,
  input  logic         in_valid,
  input  logic [767:0] in_window,
  input  logic [4:0]   in_shift,
  input  logic [2:0]   in_class,
  output logic         out_valid,
  output logic [511:0] out_bytes
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!hold) begin
      out_valid <= in_valid;
    end
  end

  // BYTE SHIFT
  logic [511:0] shifted;

  assign shifted = 512'(in_window >> {in_shift, 3'b000});

  // SIZE MASK
  // Each byte compares against the eight constant sizes, which keeps the class decode to one level.
  logic [511:0] keep;

  always_comb begin
    keep = '0;
    for (int k = 0; k < 64; k++) begin
      for (int c = 0; c < 8; c++) begin
        if (k < int'(class_size(3'(c))) && in_class == 3'(c)) begin
          keep[8*k +: 8] = 8'hFF;
        end
      end
    end
  end

  cdf_load_register #(
    .WIDTH(512)
  ) u_out_bytes (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (!hold && in_valid),
    .d      (shifted & keep),
    .q      (out_bytes)
  );

endmodule
