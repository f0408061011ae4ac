// Base-delta line compressor that keeps the smallest valid encoding.
module cdf_compressor
  import cdf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_line,
  output logic         out_valid,
  output logic         out_zero,
  output logic [2:0]   out_class,
  output logic [6:0]   out_size,
  output logic [511:0] out_bytes
);

  // VALID PIPELINE
  logic s1_valid;
  logic s2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s2_valid  <= 1'b0;
      out_valid <= 1'b0;
    end else if (!hold) begin
      s1_valid  <= in_valid;
      s2_valid  <= s1_valid;
      out_valid <= s2_valid;
    end
  end

  // S3 builds its bytes from the S1 registers, so a new line may enter only once S1 has passed its line to S2
  assign in_ready = !s1_valid;

  // S1 DIFFERENCES
  // Only the upper halves of the 4- and 8-byte differences are registered. Their lower halves equal the
  // narrower difference of the even element.
  logic [15:0] diff2      [1:31];   // 2-byte element k minus element 0
  logic [15:0] diff4_high [1:15];   // bits 31:16 of 4-byte element j minus element 0
  logic [31:0] diff8_high [1:7];    // bits 63:32 of 8-byte element i minus element 0

  always_comb begin
    for (int k = 1; k < 32; k++) begin
      diff2[k] = in_line[16*k +: 16] - in_line[15:0];
    end

    for (int j = 1; j < 16; j++) begin
      diff4_high[j] = 16'((in_line[32*j +: 32] - in_line[31:0]) >> 16);
    end

    for (int i = 1; i < 8; i++) begin
      diff8_high[i] = 32'((in_line[64*i +: 64] - in_line[63:0]) >> 32);
    end
  end

  logic [511:0] s1_line;
  logic [15:0]  s1_diff2      [1:31];
  logic [15:0]  s1_diff4_high [1:15];
  logic [31:0]  s1_diff8_high [1:7];
  logic [495:0] diff2_bits;
  logic [239:0] diff4_bits;
  logic [223:0] diff8_bits;
  logic [495:0] s1_diff2_bits;
  logic [239:0] s1_diff4_bits;
  logic [223:0] s1_diff8_bits;

  always_comb begin
    for (int k = 1; k < 32; k++) begin
      diff2_bits[16*(k-1) +: 16] = diff2[k];
      s1_diff2[k] = s1_diff2_bits[16*(k-1) +: 16];
    end

    for (int j = 1; j < 16; j++) begin
      diff4_bits[16*(j-1) +: 16] = diff4_high[j];
      s1_diff4_high[j] = s1_diff4_bits[16*(j-1) +: 16];
    end

    for (int i = 1; i < 8; i++) begin
      diff8_bits[32*(i-1) +: 32] = diff8_high[i];
      s1_diff8_high[i] = s1_diff8_bits[32*(i-1) +: 32];
    end
  end

  cdf_load_register #(
    .WIDTH(1472)
  ) u_s1 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (!hold && in_valid),
    .d      ({in_line, diff2_bits, diff4_bits, diff8_bits}),
    .q      ({s1_line, s1_diff2_bits, s1_diff4_bits, s1_diff8_bits})
  );

  // S2 RANGE CHECKS
  // Each piece of a difference is tested for all zeros and all ones once, and the encodings share the flags.
  logic zero2_top [1:31];           // bits 15:7 of a 2-byte difference
  logic ones2_top [1:31];
  logic zero4_top [1:15];           // bits 31:16 of a 4-byte difference
  logic ones4_top [1:15];
  logic zero8_top [1:7];            // bits 63:32 of an 8-byte difference
  logic ones8_top [1:7];

  always_comb begin
    for (int k = 1; k < 32; k++) begin
      zero2_top[k] = ~|s1_diff2[k][15:7];
      ones2_top[k] = &s1_diff2[k][15:7];
    end

    for (int j = 1; j < 16; j++) begin
      zero4_top[j] = ~|s1_diff4_high[j];
      ones4_top[j] = &s1_diff4_high[j];
    end

    for (int i = 1; i < 8; i++) begin
      zero8_top[i] = ~|s1_diff8_high[i];
      ones8_top[i] = &s1_diff8_high[i];
    end
  end

  // per-element fits
  logic [7:1]  element_repeat;
  logic [7:1]  element_base8_delta1;
  logic [7:1]  element_base8_delta2;
  logic [7:1]  element_base8_delta4;
  logic [15:1] element_base4_delta1;
  logic [15:1] element_base4_delta2;
  logic [31:1] element_base2_delta1;

  always_comb begin
    for (int i = 1; i < 8; i++) begin
      element_repeat[i]       = zero8_top[i] & ~|s1_diff4_high[2*i] & ~|s1_diff2[4*i];
      element_base8_delta1[i] = (zero8_top[i] & zero4_top[2*i] & zero2_top[4*i])
                              | (ones8_top[i] & ones4_top[2*i] & ones2_top[4*i]);
      element_base8_delta2[i] = (zero8_top[i] & zero4_top[2*i] & ~s1_diff2[4*i][15])
                              | (ones8_top[i] & ones4_top[2*i] & s1_diff2[4*i][15]);
      element_base8_delta4[i] = (zero8_top[i] & ~s1_diff4_high[2*i][15])
                              | (ones8_top[i] & s1_diff4_high[2*i][15]);
    end

    for (int j = 1; j < 16; j++) begin
      element_base4_delta1[j] = (zero4_top[j] & zero2_top[2*j])
                              | (ones4_top[j] & ones2_top[2*j]);
      element_base4_delta2[j] = (zero4_top[j] & ~s1_diff2[2*j][15])
                              | (ones4_top[j] & s1_diff2[2*j][15]);
    end

    for (int k = 1; k < 32; k++) begin
      element_base2_delta1[k] = zero2_top[k] | ones2_top[k];
    end
  end

  // S2 CLASS SELECTION
  // The class codes are numbered by stored size, so the lowest fitting code is the smallest result.
  logic [7:0] fits;
  logic [7:0] first_fit;
  logic [2:0] best_class;
  logic       zero_line;

  assign fits = {1'b1, &element_base8_delta4, &element_base4_delta2, &element_base2_delta1,
                 &element_base8_delta2, &element_base4_delta1, &element_base8_delta1, &element_repeat};

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      first_fit[c] = fits[c] & ~|(fits & 8'((1 << c) - 1));
    end
  end

  always_comb begin
    best_class = '0;
    for (int c = 0; c < 8; c++) begin
      best_class |= first_fit[c] ? 3'(c) : 3'd0;
    end
  end

  assign zero_line = fits[0] & ~|s1_line[63:0];

  logic [7:0] s2_select;             // one-hot class, empty for a zero line
  logic [2:0] s2_class;
  logic       s2_zero;

  always_ff @(posedge clk) begin
    if (!hold && s1_valid) begin
      s2_select <= zero_line ? 8'd0 : first_fit;
      s2_class  <= zero_line ? 3'd0 : best_class;
      s2_zero   <= zero_line;
    end
  end

  // S3 ASSEMBLY
  // Every candidate is built with zero bytes beyond its size, so the one-hot merge needs no mask. The line and
  // its differences are still in the S1 registers, because no line enters while S1 is occupied.
  logic [511:0] candidate [8];
  logic [511:0] assembled;

  always_comb begin
    candidate = '{default: '0};

    candidate[0][63:0] = s1_line[63:0];

    candidate[1][63:0] = s1_line[63:0];
    candidate[3][63:0] = s1_line[63:0];
    candidate[6][63:0] = s1_line[63:0];
    for (int i = 1; i < 8; i++) begin
      candidate[1][8*(8+i) +: 8]    = s1_diff2[4*i][7:0];
      candidate[3][8*(8+2*i) +: 16] = s1_diff2[4*i];
      candidate[6][8*(8+4*i) +: 32] = {s1_diff4_high[2*i], s1_diff2[4*i]};
    end

    candidate[2][31:0] = s1_line[31:0];
    candidate[5][31:0] = s1_line[31:0];
    for (int j = 1; j < 16; j++) begin
      candidate[2][8*(4+j) +: 8]    = s1_diff2[2*j][7:0];
      candidate[5][8*(4+2*j) +: 16] = s1_diff2[2*j];
    end

    candidate[4][15:0] = s1_line[15:0];
    for (int k = 1; k < 32; k++) begin
      candidate[4][8*(2+k) +: 8] = s1_diff2[k][7:0];
    end

    candidate[7] = s1_line;
  end

  always_comb begin
    assembled = '0;
    for (int c = 0; c < 8; c++) begin
      assembled |= candidate[c] & {512{s2_select[c]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && s2_valid) begin
      out_class <= s2_class;
      out_size  <= s2_zero ? 7'd0 : class_size(s2_class);
      out_zero  <= s2_zero;
    end
  end

  cdf_load_register #(
    .WIDTH(512)
  ) u_out_bytes (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (!hold && s2_valid),
    .d      (assembled),
    .q      (out_bytes)
  );

endmodule
