// Base-delta line decompressor, the inverse of every compressor class.
module cdf_decompressor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold,
  input  logic         in_valid,
  input  logic [2:0]   in_class,
  input  logic [511:0] in_bytes,
  output logic         out_valid,
  output logic [511:0] out_line
);

  // VALID PIPELINE
  logic s1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      out_valid <= 1'b0;
    end else if (!hold) begin
      s1_valid  <= in_valid;
      out_valid <= s1_valid;
    end
  end

  // CLASS DECODE
  logic [7:0] select;
  logic       element8;
  logic       element4;
  logic       raw;

  assign select   = 8'(1 << in_class);
  assign element8 = select[0] | select[1] | select[3] | select[6];
  assign element4 = select[2] | select[5];
  assign raw      = select[7];

  // BASE OPERAND
  // The raw class rides through the adders as the base with zero deltas.
  logic [511:0] base_operand;

  always_comb begin
    if (raw) begin
      base_operand = in_bytes;
    end else if (element8) begin
      base_operand = {8{in_bytes[63:0]}};
    end else if (element4) begin
      base_operand = {16{in_bytes[31:0]}};
    end else begin
      base_operand = {32{in_bytes[15:0]}};
    end
  end

  // DELTA OPERAND
  // Element 0 adds nothing, because its stored delta is always zero.
  logic [511:0] delta [1:6];
  logic [511:0] delta_operand;

  always_comb begin
    delta = '{default: '0};

    for (int i = 1; i < 8; i++) begin
      delta[1][64*i +: 64] = {{56{in_bytes[8*(8+i)+7]}}, in_bytes[8*(8+i) +: 8]};
      delta[3][64*i +: 64] = {{48{in_bytes[8*(8+2*i)+15]}}, in_bytes[8*(8+2*i) +: 16]};
      delta[6][64*i +: 64] = {{32{in_bytes[8*(8+4*i)+31]}}, in_bytes[8*(8+4*i) +: 32]};
    end

    for (int j = 1; j < 16; j++) begin
      delta[2][32*j +: 32] = {{24{in_bytes[8*(4+j)+7]}}, in_bytes[8*(4+j) +: 8]};
      delta[5][32*j +: 32] = {{16{in_bytes[8*(4+2*j)+15]}}, in_bytes[8*(4+2*j) +: 16]};
    end

    for (int k = 1; k < 32; k++) begin
      delta[4][16*k +: 16] = {{8{in_bytes[8*(2+k)+7]}}, in_bytes[8*(2+k) +: 8]};
    end
  end

  always_comb begin
    delta_operand = '0;
    for (int c = 1; c < 7; c++) begin
      delta_operand |= delta[c] & {512{select[c]}};
    end
  end

  // S1 SEGMENT SUMS
  // Each 16-bit segment is added on its own and keeps its carry. Carries between segments of one element
  // are applied in S2 as an increment, which splits the 64-bit add evenly over the two stages.
  logic [15:0] segment_sum   [32];
  logic        segment_carry [32];

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      {segment_carry[s], segment_sum[s]} = {1'b0, base_operand[16*s +: 16]} + {1'b0, delta_operand[16*s +: 16]};
    end
  end

  logic [15:0] s1_sum   [32];
  logic        s1_carry [32];
  logic [511:0] sum_bits;
  logic [31:0]  carry_bits;
  logic [511:0] s1_sum_bits;
  logic [31:0]  s1_carry_bits;
  logic        s1_join16;            // carries cross the 16-bit boundary inside each 32-bit half
  logic        s1_join32;            // carries cross the 32-bit boundary inside each 64-bit element

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      sum_bits[16*s +: 16] = segment_sum[s];
      carry_bits[s] = segment_carry[s];
      s1_sum[s] = s1_sum_bits[16*s +: 16];
      s1_carry[s] = s1_carry_bits[s];
    end
  end

  cdf_load_register #(
    .WIDTH(544)
  ) u_s1 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (!hold && in_valid),
    .d      ({sum_bits, carry_bits}),
    .q      ({s1_sum_bits, s1_carry_bits})
  );

  always_ff @(posedge clk) begin
    if (!hold && in_valid) begin
      s1_join16 <= element8 | element4;
      s1_join32 <= element8;
    end
  end

  // S2 CARRY RESOLUTION
  // A segment passes an incoming carry on when its sum is all ones.
  logic carry_in [32];
  logic [511:0] line;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      carry_in[4*lane]   = 1'b0;
      carry_in[4*lane+1] = s1_join16 & s1_carry[4*lane];
      carry_in[4*lane+2] = s1_join32 & (s1_carry[4*lane+1] | (&s1_sum[4*lane+1] & carry_in[4*lane+1]));
      carry_in[4*lane+3] = s1_join16 & (s1_carry[4*lane+2] | (&s1_sum[4*lane+2] & carry_in[4*lane+2]));
    end

    for (int s = 0; s < 32; s++) begin
      line[16*s +: 16] = s1_sum[s] + {15'd0, carry_in[s]};
    end
  end

  cdf_load_register #(
    .WIDTH(512)
  ) u_out_line (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (!hold && s1_valid),
    .d      (line),
    .q      (out_line)
  );

endmodule
