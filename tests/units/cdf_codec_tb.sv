// Round-trip unit bench of the compressor, line extract and decompressor.

module cdf_codec_tb;
  import cdf_pkg::*;

  localparam int RANDOM_LINES = 4000;

  typedef struct {
    logic [511:0] line;
    bit           known;             // class and bytes come from the vector file
    bit           zero;
    logic [2:0]   size_class;
    logic [6:0]   size;
    logic [511:0] encoded;
    logic [4:0]   shift;
  } item_t;

  item_t stimulus [$];
  item_t at_compressor [$];
  item_t at_extract [$];
  item_t at_decompressor [$];

  int errors = 0;
  int checked = 0;
  int vectors = 0;
  int cycle = 0;
  int dropped = 0;
  int class_seen [8];

  // DEVICES
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hold = 1'b0;
  logic         comp_in_offer = 1'b0;
  logic         comp_in_valid = 1'b0;
  logic         comp_in_ready;
  logic [511:0] comp_in_line = '0;
  logic         comp_out_valid;
  logic         comp_out_zero;
  logic [2:0]   comp_out_class;
  logic [6:0]   comp_out_size;
  logic [511:0] comp_out_bytes;
  logic [767:0] window = '0;
  logic [4:0]   shift = '0;
  logic [2:0]   extract_class = '0;
  logic         extract_out_valid;
  logic [511:0] extract_out_bytes;
  logic [2:0]   decomp_class = '0;
  logic         decomp_out_valid;
  logic [511:0] decomp_out_line;

  always #5 clk = ~clk;

  cdf_compressor u_compressor (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .hold     (hold),
    .in_offer (comp_in_offer),
    .in_valid (comp_in_valid),
    .in_ready (comp_in_ready),
    .in_line  (comp_in_line),
    .out_valid(comp_out_valid),
    .out_zero (comp_out_zero),
    .out_class(comp_out_class),
    .out_size (comp_out_size),
    .out_bytes(comp_out_bytes)
  );

  cdf_line_extract u_extract (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .hold     (hold),
    .in_valid (comp_out_valid),
    .in_window(window),
    .in_shift (shift),
    .in_class (extract_class),
    .out_valid(extract_out_valid),
    .out_bytes(extract_out_bytes)
  );

  cdf_decompressor u_decompressor (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .hold     (hold),
    .in_valid (extract_out_valid),
    .in_class (decomp_class),
    .in_bytes (extract_out_bytes),
    .out_valid(decomp_out_valid),
    .out_line (decomp_out_line)
  );

  // VECTOR FILE
  task automatic load_vectors(string path);
    int    file;
    string text;
    item_t item;
    int    zero;
    int    size_class;
    int    size;
    int    item_shift;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() < 8 || text.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(text, "%h %h %h %h %h %h", item.line, zero, size_class, size, item.encoded, item_shift) != 6) begin
        $fatal(1, "bad vector line: %s", text);
      end
      item.known      = 1'b1;
      item.zero       = zero[0];
      item.size_class = size_class[2:0];
      item.size       = size[6:0];
      item.shift      = item_shift[4:0];
      stimulus.push_back(item);
      vectors++;
    end
    $fclose(file);
  endtask

  // RANDOM LINES
  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] random_delta(int delta_bytes);
    logic [63:0] value;
    int          pick;

    pick = $urandom_range(9);
    if (pick == 0) begin
      value = 64'(1) << (8 * delta_bytes - 1);
      value = value - 1;
    end else if (pick == 1) begin
      value = ~64'(0) << (8 * delta_bytes - 1);
    end else if (pick == 2) begin
      value = '0;
    end else begin
      value = random64();
      value = value & ((64'(1) << (8 * delta_bytes)) - 1);
      if (value[8*delta_bytes-1]) begin
        value = value | (~64'(0) << (8 * delta_bytes));
      end
    end
    return value;
  endfunction

  // Kinds 0 to 6 follow the class widths, 7 is random and 8 is all zero.
  function automatic logic [511:0] random_line(int kind);
    int           element_bytes [7] = '{8, 8, 4, 8, 2, 4, 8};
    int           delta_bytes   [7] = '{0, 1, 1, 2, 1, 2, 4};
    logic [511:0] line;
    logic [63:0]  base;
    logic [63:0]  value;
    int           width;
    int           pick;

    if (kind == 8) begin
      return '0;
    end
    if (kind == 7) begin
      for (int q = 0; q < 16; q++) begin
        line[32*q +: 32] = $urandom();
      end
      return line;
    end

    // Bases near all ones or all zeros send carries and borrows through several bytes of an element
    width = element_bytes[kind];
    base  = random64();
    pick  = $urandom_range(3);
    if (pick == 0) begin
      base = ~64'($urandom_range(255));
    end else if (pick == 1) begin
      base = 64'($urandom_range(255));
    end
    line  = '0;
    for (int i = 0; i < 64 / width; i++) begin
      value = base;
      if (i > 0 && delta_bytes[kind] > 0) begin
        value = base + random_delta(delta_bytes[kind]);
      end
      for (int b = 0; b < width; b++) begin
        line[8*(width*i+b) +: 8] = value[8*b +: 8];
      end
    end
    return line;
  endfunction

  // GLUE BETWEEN UNITS
  // The stored line sits at its shift inside a window of nonzero filler, so the extract must drop the filler.
  function automatic logic [767:0] build_window(logic [511:0] encoded, logic [2:0] size_class, logic [4:0] line_shift);
    logic [767:0] result;
    int           size;

    size = int'(class_size(size_class));
    for (int k = 0; k < 96; k++) begin
      result[8*k +: 8] = 8'hC3 ^ 8'(k);
    end
    for (int m = 0; m < size; m++) begin
      result[8*(int'(line_shift)+m) +: 8] = encoded[8*m +: 8];
    end
    return result;
  endfunction

  function automatic logic [511:0] size_mask(int size);
    logic [511:0] mask;

    for (int k = 0; k < 64; k++) begin
      mask[8*k +: 8] = (k < size) ? 8'hFF : 8'h00;
    end
    return mask;
  endfunction

  task automatic fail(string what, item_t item);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %s: line %h", what, item.line);
    end
  endtask

  // CHECKS
  // Expected valid pipelines, advanced whenever hold is low.
  logic [2:0] expect_comp;
  logic       expect_extract;
  logic       expect_decomp;

  task automatic check_compressor(item_t item);
    logic [2:0] decided;

    if (item.known) begin
      if (comp_out_zero !== item.zero) begin
        fail("zero flag", item);
      end else if (!item.zero && comp_out_class !== item.size_class) begin
        fail($sformatf("class %0d, expected %0d", comp_out_class, item.size_class), item);
      end else if (comp_out_size !== item.size || comp_out_bytes !== item.encoded) begin
        fail("size or bytes", item);
      end
    end else begin
      if (comp_out_zero !== (item.line == '0)) begin
        fail("zero flag", item);
      end
      if (comp_out_size !== (comp_out_zero ? 7'd0 : class_size(comp_out_class))) begin
        fail("size", item);
      end
      if ((comp_out_bytes & ~size_mask(int'(comp_out_size))) != '0) begin
        fail("bytes beyond the size", item);
      end
    end

    decided = comp_out_zero ? 3'd0 : comp_out_class;
    if (!comp_out_zero) begin
      class_seen[decided]++;
    end
    item.size_class = decided;
    item.encoded    = comp_out_bytes;
    at_extract.push_back(item);
  endtask

  initial begin
    string path;
    int    kind;
    item_t item;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/codec_vectors.hex";
    end
    load_vectors(path);
    for (int n = 0; n < RANDOM_LINES; n++) begin
      kind            = n % 9;
      item.line       = random_line(kind);
      item.known      = 1'b0;
      item.zero       = 1'b0;
      item.size_class = '0;
      item.size       = '0;
      item.encoded    = '0;
      item.shift      = 5'($urandom_range(31));
      stimulus.push_back(item);
    end

    // Reset with random inputs, during which no valid may come out.
    expect_comp    = '0;
    expect_extract = 1'b0;
    expect_decomp  = 1'b0;
    for (int cycle = 0; cycle < 6; cycle++) begin
      @(negedge clk);
      hold          = 1'($urandom_range(1));
      comp_in_valid = 1'($urandom_range(1));
      comp_in_offer = 1'($urandom_range(1)) || comp_in_valid;
      comp_in_line  = random_line(7);
      if (cycle > 1 && (comp_out_valid || extract_out_valid || decomp_out_valid)) begin
        errors++;
        $display("ERROR valid during reset");
      end
    end

    @(negedge clk);
    rst_n         = 1'b1;
    hold          = 1'b0;
    comp_in_valid = 1'b0;
    comp_in_offer = 1'b0;

    while (stimulus.size() > 0 || at_compressor.size() > 0 || at_extract.size() > 0 || at_decompressor.size() > 0) begin
      @(negedge clk);

      if (comp_out_valid !== expect_comp[2] || extract_out_valid !== expect_extract || decomp_out_valid !== expect_decomp) begin
        errors++;
        $display("ERROR valid pipeline at %0t", $time);
      end
      if (comp_in_ready !== !expect_comp[0]) begin
        errors++;
        $display("ERROR compressor ready at %0t", $time);
      end

      // Reset once in mid-traffic. Lines in flight are lost and every valid must drop.
      cycle++;
      rst_n = 1'b1;
      if (cycle == 2000) begin
        rst_n          = 1'b0;
        hold           = 1'($urandom_range(1));
        comp_in_valid  = 1'b1;
        comp_in_offer  = 1'b1;
        dropped        = at_compressor.size() + at_extract.size() + at_decompressor.size();
        expect_comp    = '0;
        expect_extract = 1'b0;
        expect_decomp  = 1'b0;
        at_compressor.delete();
        at_extract.delete();
        at_decompressor.delete();
        continue;
      end

      hold          = ($urandom_range(99) < 15);
      comp_in_valid = stimulus.size() > 0 && comp_in_ready && ($urandom_range(99) < 80);
      comp_in_line  = comp_in_valid ? stimulus[0].line : random_line(7);

      // A line that is offered and not taken loads S1 but must not reach the output
      comp_in_offer = comp_in_valid || ($urandom_range(99) < 60);

      // glue for the item at each unit output
      if (comp_out_valid) begin
        window        = build_window(comp_out_bytes, comp_out_zero ? 3'd0 : comp_out_class, at_compressor[0].shift);
        shift         = at_compressor[0].shift;
        extract_class = comp_out_zero ? 3'd0 : comp_out_class;
      end
      if (extract_out_valid) begin
        decomp_class = at_extract[0].size_class;
      end

      // consumption happens at the next edge unless hold is high
      if (!hold) begin
        if (decomp_out_valid) begin
          item = at_decompressor.pop_front();
          checked++;
          if (decomp_out_line !== item.line) begin
            fail("round trip", item);
          end
        end
        if (extract_out_valid) begin
          item = at_extract.pop_front();
          if (extract_out_bytes !== item.encoded) begin
            fail("extract", item);
          end
          at_decompressor.push_back(item);
        end
        if (comp_out_valid) begin
          check_compressor(at_compressor.pop_front());
        end
        if (comp_in_valid) begin
          at_compressor.push_back(stimulus.pop_front());
        end

        expect_decomp  = expect_extract;
        expect_extract = expect_comp[2];
        expect_comp    = {expect_comp[1:0], comp_in_valid};
      end
    end

    for (int c = 0; c < 8; c++) begin
      if (class_seen[c] == 0) begin
        errors++;
        $display("ERROR class %0d never selected", c);
      end
    end

    $display("codec bench: %0d vectors, %0d lines through the round trip, %0d dropped by the reset", vectors, checked, dropped);
    for (int c = 0; c < 8; c++) begin
      $display("  class %0d selected %0d times", c, class_seen[c]);
    end
    if (errors > 0) begin
      $fatal(1, "FAIL with %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
