// Base-delta line compressor that keeps the smallest valid encoding.
module cdf_compressor
  import cdf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold,
  input  logic         in_offer,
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
  // Every difference is taken in 16-bit pieces, each piece of an element minus the same piece of element 0,
  // so no subtractor is wider than 16 bits. The borrows between pieces are registered and applied in S2.
  function automatic logic [16:0] piece_diff(logic [15:0] minuend, logic [15:0] subtrahend);
    return {1'b0, minuend} - {1'b0, subtrahend};
  endfunction

  logic [16:0] diff2      [1:31];   // 2-byte element k minus element 0, with its borrow
  logic [16:0] diff4_high [1:15];   // piece 1 of 4-byte element j minus piece 1 of element 0
  logic [16:0] diff8_mid  [1:7];    // piece 2 of 8-byte element i minus piece 2 of element 0
  logic [15:0] diff8_top  [1:7];    // piece 3 of 8-byte element i minus piece 3 of element 0

  always_comb begin
    for (int k = 1; k < 32; k++) begin
      diff2[k] = piece_diff(in_line[16*k +: 16], in_line[15:0]);
    end

    for (int j = 1; j < 16; j++) begin
      diff4_high[j] = piece_diff(in_line[32*j+16 +: 16], in_line[31:16]);
    end

    for (int i = 1; i < 8; i++) begin
      diff8_mid[i] = piece_diff(in_line[64*i+32 +: 16], in_line[47:32]);
      diff8_top[i] = 16'(piece_diff(in_line[64*i+48 +: 16], in_line[63:48]));
    end
  end

  logic [511:0] s1_line;
  logic [15:0]  s1_diff2      [1:31];
  logic [15:0]  s1_diff4_high [1:15];
  logic [15:0]  s1_diff8_mid  [1:7];
  logic [15:0]  s1_diff8_top  [1:7];
  logic [15:1]  s1_borrow2;            // borrow out of piece 0 of 4-byte element j
  logic [7:1]   s1_borrow4;            // borrow out of piece 1 of 8-byte element i
  logic [7:1]   s1_borrow8;            // borrow out of piece 2 of 8-byte element i
  logic [495:0] diff2_bits;
  logic [239:0] diff4_bits;
  logic [223:0] diff8_bits;
  logic [28:0]  borrow_bits;
  logic [495:0] s1_diff2_bits;
  logic [239:0] s1_diff4_bits;
  logic [223:0] s1_diff8_bits;
  logic [28:0]  s1_borrow_bits;

  always_comb begin
    for (int k = 1; k < 32; k++) begin
      diff2_bits[16*(k-1) +: 16] = diff2[k][15:0];
      s1_diff2[k] = s1_diff2_bits[16*(k-1) +: 16];
    end

    for (int j = 1; j < 16; j++) begin
      diff4_bits[16*(j-1) +: 16] = diff4_high[j][15:0];
      s1_diff4_high[j] = s1_diff4_bits[16*(j-1) +: 16];
      borrow_bits[j-1] = diff2[2*j][16];
      s1_borrow2[j] = s1_borrow_bits[j-1];
    end

    for (int i = 1; i < 8; i++) begin
      diff8_bits[32*(i-1) +: 32] = {diff8_top[i], diff8_mid[i][15:0]};
      {s1_diff8_top[i], s1_diff8_mid[i]} = s1_diff8_bits[32*(i-1) +: 32];
      borrow_bits[14+i] = diff4_high[2*i][16];
      borrow_bits[21+i] = diff8_mid[i][16];
      s1_borrow4[i] = s1_borrow_bits[14+i];
      s1_borrow8[i] = s1_borrow_bits[21+i];
    end
  end

  // S1 loads an offered line while it is free, whether or not the line is taken, so its clock gates do not
  // wait for the owner's ready. Only s1_valid follows the take. A held S2 still reads the S1 bank, so the
  // bank loads only without hold.
  cdf_load_register #(
    .WIDTH(1501)
  ) u_s1 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (!hold && !s1_valid && in_offer),
    .d      ({in_line, diff2_bits, diff4_bits, diff8_bits, borrow_bits}),
    .q      ({s1_line, s1_diff2_bits, s1_diff4_bits, s1_diff8_bits, s1_borrow_bits})
  );

  // S2 RANGE CHECKS
  // A piece less its borrow in is zero when the piece is zero, or one with a borrow, and all ones when
  // the piece is all ones, or zero with a borrow.
  function automatic logic zero_after(logic [15:0] piece, logic borrow);
    return borrow ? (piece == 16'd1) : (piece == 16'd0);
  endfunction

  function automatic logic ones_after(logic [15:0] piece, logic borrow);
    return borrow ? (piece == 16'd0) : (piece == 16'hFFFF);
  endfunction

  function automatic logic sign_after(logic [15:0] piece, logic borrow);
    return piece[15] ^ (borrow && (piece[14:0] == 15'd0));
  endfunction

  logic zero2_top [1:31];           // bits 15:7 of a 2-byte difference
  logic ones2_top [1:31];
  logic zero4_top [1:15];           // bits 31:16 of a 4-byte difference
  logic ones4_top [1:15];
  logic zero8_top [1:7];            // bits 63:32 of an 8-byte difference
  logic ones8_top [1:7];
  logic sign4_even [1:7];           // bit 31 of the difference of 4-byte element 2i
  logic borrow8_mid [1:7];          // borrow into piece 2 of 8-byte element i
  logic borrow8_top [1:7];          // borrow into piece 3

  always_comb begin
    for (int k = 1; k < 32; k++) begin
      zero2_top[k] = ~|s1_diff2[k][15:7];
      ones2_top[k] = &s1_diff2[k][15:7];
    end

    for (int j = 1; j < 16; j++) begin
      zero4_top[j] = zero_after(s1_diff4_high[j], s1_borrow2[j]);
      ones4_top[j] = ones_after(s1_diff4_high[j], s1_borrow2[j]);
    end

    for (int i = 1; i < 8; i++) begin
      sign4_even[i]  = sign_after(s1_diff4_high[2*i], s1_borrow2[2*i]);
      borrow8_mid[i] = s1_borrow4[i] || ((s1_diff4_high[2*i] == 16'd0) && s1_borrow2[2*i]);
      borrow8_top[i] = s1_borrow8[i] || ((s1_diff8_mid[i] == 16'd0) && borrow8_mid[i]);
      zero8_top[i]   = zero_after(s1_diff8_mid[i], borrow8_mid[i]) && zero_after(s1_diff8_top[i], borrow8_top[i]);
      ones8_top[i]   = ones_after(s1_diff8_mid[i], borrow8_mid[i]) && ones_after(s1_diff8_top[i], borrow8_top[i]);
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
      element_repeat[i]       = zero8_top[i] & zero4_top[2*i] & ~|s1_diff2[4*i];
      element_base8_delta1[i] = (zero8_top[i] & zero4_top[2*i] & zero2_top[4*i])
                              | (ones8_top[i] & ones4_top[2*i] & ones2_top[4*i]);
      element_base8_delta2[i] = (zero8_top[i] & zero4_top[2*i] & ~s1_diff2[4*i][15])
                              | (ones8_top[i] & ones4_top[2*i] & s1_diff2[4*i][15]);
      element_base8_delta4[i] = (zero8_top[i] & ~sign4_even[i])
                              | (ones8_top[i] & sign4_even[i]);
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
      candidate[6][8*(8+4*i) +: 32] = {s1_diff4_high[2*i] - 16'(s1_borrow2[2*i]), s1_diff2[4*i]};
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
