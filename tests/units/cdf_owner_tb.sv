// Self-checking unit testbench of cdf_owner against a behavioural model of deduplication and packing.
module cdf_owner_tb;

  import cdf_pkg::*;

  localparam int MAX_LINES = 8192;
  localparam logic [2:0] SLICE = 3'd5;

  localparam int KIND_ZERO = 0;
  localparam int KIND_HIT = 1;
  localparam int KIND_INSERT = 2;
  localparam int KIND_NO_INSERT = 3;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // DUT PORTS
  logic [24:0]  region_size;
  logic         region_moved = 1'b0;
  logic         wr_valid;
  logic         wr_ready;
  logic [4:0]   wr_rid;
  logic [39:0]  wr_addr;
  logic [2:0]   wr_home;
  logic [31:0]  wr_crc;
  logic [511:0] wr_data;
  logic         rel_valid;
  logic         rel_ready;
  logic [7:0]   rel_set;
  logic [1:0]   rel_way;
  logic [35:0]  rel_ptr;
  logic         fwd_valid;
  logic         fwd_ready;
  logic [4:0]   fwd_rid;
  logic [35:0]  fwd_ptr;
  logic         flush_start;
  logic         flush_closed;
  logic         epoch_change;
  logic         write_marked;
  logic         blocks_old;
  logic         upd_valid;
  logic         upd_ready;
  logic [2:0]   upd_dst;
  logic [4:0]   upd_rid;
  logic [39:0]  upd_addr;
  logic [63:0]  upd_entry;
  logic         ret_valid;
  logic         ret_ready;
  logic [4:0]   ret_rid;
  logic [1:0]   ret_status;
  logic [511:0] ret_data;
  logic         wo_valid;
  logic         wo_ready;
  logic [24:0]  wo_block;
  logic [2:0]   wo_beat;
  logic [255:0] wo_data;
  logic         wo_limit;
  logic         limit_acked;
  logic         limit_rd_valid;
  logic         limit_rd_ready;
  logic         limit_rsp_valid;
  logic [24:0]  limit_rsp_value;
  logic         rd_valid;
  logic         rd_ready;
  logic [24:0]  rd_block;
  logic [1:0]   rd_id;
  logic         rd_rsp_valid;
  logic [1:0]   rd_rsp_id;
  logic [2:0]   rd_rsp_beat;
  logic [255:0] rd_rsp_data;
  logic         stat_stored;
  logic         stat_dedup;
  logic         stat_mismatch;
  logic         stat_release;
  logic         stat_rel_zero;
  logic         stat_stale;
  logic [24:0]  alloc_next;
  logic         bist_start;
  logic         bist_done;
  logic [4:0]   bist_fail;

  cdf_owner dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .slice_id     (SLICE),
    .region_size  (region_size),
    .region_moved (region_moved),
    .scan_en      (1'b0),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_rid       (wr_rid),
    .wr_addr      (wr_addr),
    .wr_home      (wr_home),
    .wr_crc       (wr_crc),
    .wr_data      (wr_data),
    .rel_valid    (rel_valid),
    .rel_ready    (rel_ready),
    .rel_set      (rel_set),
    .rel_way      (rel_way),
    .rel_ptr      (rel_ptr),
    .fwd_valid    (fwd_valid),
    .fwd_ready    (fwd_ready),
    .fwd_rid      (fwd_rid),
    .fwd_ptr      (fwd_ptr),
    .flush_start  (flush_start),
    .flush_closed (flush_closed),
    .epoch_change (epoch_change),
    .write_marked (write_marked),
    .blocks_old   (blocks_old),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_dst      (upd_dst),
    .upd_rid      (upd_rid),
    .upd_addr     (upd_addr),
    .upd_entry    (upd_entry),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_rid      (ret_rid),
    .ret_status   (ret_status),
    .ret_data     (ret_data),
    .wo_valid     (wo_valid),
    .wo_ready     (wo_ready),
    .wo_block     (wo_block),
    .wo_beat      (wo_beat),
    .wo_data      (wo_data),
    .wo_limit     (wo_limit),
    .limit_acked  (limit_acked),
    .limit_rd_valid(limit_rd_valid),
    .limit_rd_ready(limit_rd_ready),
    .limit_rsp_valid(limit_rsp_valid),
    .limit_rsp_value(limit_rsp_value),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_block     (rd_block),
    .rd_id        (rd_id),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_id    (rd_rsp_id),
    .rd_rsp_beat  (rd_rsp_beat),
    .rd_rsp_data  (rd_rsp_data),
    .stat_stored  (stat_stored),
    .stat_dedup   (stat_dedup),
    .stat_mismatch(stat_mismatch),
    .stat_release (stat_release),
    .stat_rel_zero(stat_rel_zero),
    .stat_stale   (stat_stale),
    .alloc_next   (alloc_next),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endfunction

  // REFERENCE ENCODER
  function automatic logic range_ok(logic [63:0] delta, int width, int delta_width);
    logic [63:0] top;
    logic [63:0] ones;
    top = 64'd0;
    ones = 64'd0;
    for (int b = 0; b < 64; b++) begin
      if (b >= 8 * delta_width - 1 && b < 8 * width) begin
        top[b] = delta[b];
        ones[b] = 1'b1;
      end
    end
    return (top == 64'd0) || (top == ones);
  endfunction

  function automatic logic base_delta(logic [511:0] line, int width, int delta_width, output logic [511:0] bytes);
    logic [63:0] base;
    logic [63:0] element;
    logic [63:0] delta;
    logic [63:0] mask;
    logic ok;
    mask = (width == 8) ? 64'hffff_ffff_ffff_ffff : ((64'd1 << (8 * width)) - 64'd1);
    base = 64'd0;
    bytes = '0;
    for (int b = 0; b < width; b++) begin
      base[8*b +: 8] = line[8*b +: 8];
      bytes[8*b +: 8] = line[8*b +: 8];
    end
    ok = 1'b1;
    for (int i = 0; i < 64 / width; i++) begin
      element = 64'd0;
      for (int b = 0; b < width; b++) begin
        element[8*b +: 8] = line[8*(i*width+b) +: 8];
      end
      delta = (element - base) & mask;
      if (!range_ok(delta, width, delta_width)) begin
        ok = 1'b0;
      end
      for (int b = 0; b < delta_width; b++) begin
        bytes[8*(width + i*delta_width + b) +: 8] = delta[8*b +: 8];
      end
    end
    return ok;
  endfunction

  function automatic void encode(logic [511:0] line, output logic zero, output logic [2:0] size_class,
                                 output logic [511:0] bytes);
    logic repeated;
    zero = (line == '0);
    size_class = 3'd7;
    bytes = line;
    repeated = 1'b1;
    for (int i = 1; i < 8; i++) begin
      if (line[64*i +: 64] != line[63:0]) begin
        repeated = 1'b0;
      end
    end
    if (zero) begin
      size_class = 3'd0;
      bytes = '0;
    end else if (repeated) begin
      size_class = 3'd0;
      bytes = {448'd0, line[63:0]};
    end else if (base_delta(line, 8, 1, bytes)) begin
      size_class = 3'd1;
    end else if (base_delta(line, 4, 1, bytes)) begin
      size_class = 3'd2;
    end else if (base_delta(line, 8, 2, bytes)) begin
      size_class = 3'd3;
    end else if (base_delta(line, 2, 1, bytes)) begin
      size_class = 3'd4;
    end else if (base_delta(line, 4, 2, bytes)) begin
      size_class = 3'd5;
    end else if (base_delta(line, 8, 4, bytes)) begin
      size_class = 3'd6;
    end else begin
      size_class = 3'd7;
      bytes = line;
    end
  endfunction

  function automatic logic [31:0] crc32(logic [511:0] line);
    logic [31:0] value;
    value = 32'hffff_ffff;
    for (int i = 0; i < 64; i++) begin
      value = value ^ {24'd0, line[8*i +: 8]};
      for (int b = 0; b < 8; b++) begin
        value = value[0] ? ((value >> 1) ^ 32'hedb8_8320) : (value >> 1);
      end
    end
    return ~value;
  endfunction

  // LINE GENERATOR
  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] small_delta(int delta_width);
    logic [63:0] value;
    value = random64();
    if (delta_width == 1) begin
      return {{57{value[6]}}, value[6:0]};
    end else if (delta_width == 2) begin
      return {{49{value[14]}}, value[14:0]};
    end
    return {{33{value[30]}}, value[30:0]};
  endfunction

  function automatic logic [511:0] candidate(int size_class);
    logic [511:0] line;
    logic [63:0] base;
    int width;
    int delta_width;
    line = '0;
    base = random64();
    case (size_class)
      0: return {8{base}};
      1: begin width = 8; delta_width = 1; end
      2: begin width = 4; delta_width = 1; end
      3: begin width = 8; delta_width = 2; end
      4: begin width = 2; delta_width = 1; end
      5: begin width = 4; delta_width = 2; end
      6: begin width = 8; delta_width = 4; end
      default: begin
        for (int i = 0; i < 8; i++) begin
          line[64*i +: 64] = random64();
        end
        return line;
      end
    endcase
    for (int i = 0; i < 64 / width; i++) begin
      logic [63:0] element;
      element = base + small_delta(delta_width);
      if (i == 0) begin
        element = base;
      end
      for (int b = 0; b < width; b++) begin
        line[8*(i*width+b) +: 8] = element[8*b +: 8];
      end
    end
    return line;
  endfunction

  function automatic logic [511:0] make_line(int size_class);
    logic [511:0] line;
    logic zero;
    logic [2:0] found;
    logic [511:0] bytes;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      line = candidate(size_class);
      encode(line, zero, found, bytes);
      if (!zero && (int'(found) == size_class)) begin
        return line;
      end
    end
    $display("ERROR: no line of class %0d", size_class);
    $finish;
    return '0;
  endfunction

  // MODEL STATE
  logic [511:0] line_data  [MAX_LINES];
  logic [511:0] line_enc   [MAX_LINES];
  logic [2:0]   line_class [MAX_LINES];
  logic [31:0]  line_crc   [MAX_LINES];
  logic [39:0]  line_addr  [MAX_LINES];
  logic [2:0]   line_home  [MAX_LINES];
  int           line_kind  [MAX_LINES];
  int           line_ref   [MAX_LINES];
  logic [1:0]   line_way   [MAX_LINES];
  logic [35:0]  line_ptr   [MAX_LINES];
  bit           line_placed [MAX_LINES];
  bit           line_zero  [MAX_LINES];
  int           line_count = 0;

  bit           way_valid [256][4];
  logic [18:0]  way_pfp   [256][4];
  int           way_count [256][4];
  int           way_line  [256][4];
  int           replace_next = 0;

  bit           class_open  [8];
  int           class_block [8];
  int           class_fill  [8];
  int           alloc_model = 1;       // block 0 holds the allocation limit

  localparam int MAX_BLOCKS = 2048;

  logic [2047:0] shadow [MAX_BLOCKS];
  logic [2047:0] media [MAX_BLOCKS];
  bit            media_written [MAX_BLOCKS];

  int expect_stored = 0;
  int expect_dedup = 0;
  int expect_mismatch = 0;
  int expect_release = 0;
  int expect_rel_zero = 0;
  int expect_stale = 0;
  int seen_stored = 0;
  int seen_dedup = 0;
  int seen_mismatch = 0;
  int seen_release = 0;
  int seen_rel_zero = 0;
  int seen_stale = 0;

  int reads_open = 0;
  int reads_closed = 0;
  int media_reads [4];
  int nospace_count = 0;
  int blocks_checked = 0;

  // REQUEST IDS
  bit           rid_busy [32];
  bit           rid_read [32];
  int           rid_line [32];
  logic [511:0] rid_expect [32];
  int           outstanding = 0;

  function automatic int take_rid();
    for (int r = 0; r < 32; r++) begin
      if (!rid_busy[r]) begin
        rid_busy[r] = 1'b1;
        outstanding++;
        return r;
      end
    end
    return -1;
  endfunction

  function automatic bit rid_free();
    for (int r = 0; r < 32; r++) begin
      if (!rid_busy[r]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // LINE CREATION
  function automatic int new_line(logic [511:0] data);
    int n;
    logic zero;
    logic [2:0] size_class;
    logic [511:0] bytes;
    n = line_count;
    line_count++;
    encode(data, zero, size_class, bytes);
    line_data[n] = data;
    line_enc[n] = bytes;
    line_class[n] = size_class;
    line_zero[n] = zero;
    line_crc[n] = crc32(data);
    line_addr[n] = 40'({$urandom, $urandom});
    line_home[n] = 3'($urandom);
    line_placed[n] = 1'b0;
    return n;
  endfunction

  // QUEUES
  int           write_queue [$];
  int           lookup_order [$];
  logic [35:0]  read_queue_ptr [$];
  logic [511:0] read_queue_line [$];
  logic [7:0]   rel_queue_set [$];
  logic [1:0]   rel_queue_way [$];
  logic [35:0]  rel_queue_ptr [$];

  int write_rate = 100;
  int upd_rate = 100;
  int ret_rate = 100;
  int wo_rate = 100;
  int rd_rate = 100;
  int media_delay = 20;

  // MODEL: LOOKUP IN ACCEPT ORDER
  task automatic model_accept(int n);
    logic [7:0] set;
    logic [18:0] pfp;
    int found;
    set = line_crc[n][12:5];
    pfp = line_crc[n][31:13];
    if (line_zero[n]) begin
      line_kind[n] = KIND_ZERO;
      return;
    end
    found = -1;
    for (int w = 3; w >= 0; w--) begin
      if (way_valid[set][w] && (way_pfp[set][w] == pfp)) begin
        found = w;
      end
    end
    if ((found >= 0) && (way_count[set][found] < 255)) begin
      int original;
      original = way_line[set][found];
      line_way[n] = 2'(found);
      if ((line_class[original] == line_class[n]) && (line_enc[original] == line_enc[n])) begin
        line_kind[n] = KIND_HIT;
        line_ref[n] = original;
        way_count[set][found]++;
        expect_dedup++;
      end else begin
        line_kind[n] = KIND_NO_INSERT;
        expect_mismatch++;
      end
    end else if (found >= 0) begin
      line_kind[n] = KIND_NO_INSERT;
      line_way[n] = 2'(found);
    end else begin
      line_kind[n] = KIND_INSERT;
    end
  endtask

  // The way of an insert is chosen in S2, two cycles after the lookup, from the ways that no other
  // in-flight line holds. That set depends on timing, so it is taken from the table.
  task automatic model_choose(int n, logic [3:0] busy);
    logic [7:0] set;
    int way;
    set = line_crc[n][12:5];
    way = -1;
    for (int w = 3; w >= 0; w--) begin
      if (!way_valid[set][w] && !busy[w]) begin
        way = w;
      end
    end
    if (way < 0) begin
      for (int r = 3; r >= 0; r--) begin
        if (!busy[(replace_next + r) % 4]) begin
          way = (replace_next + r) % 4;
        end
      end
      replace_next = (way + 1) % 4;
    end
    line_way[n] = 2'(way);
    way_valid[set][way] = 1'b1;
    way_pfp[set][way] = line_crc[n][31:13];
    way_count[set][way] = 1;
    way_line[set][way] = n;
  endtask

  // MODEL: PACKER IN RESULT ORDER
  function automatic void model_close(int size_class);
    int block;
    block = class_block[size_class];
    if (!media_written[block]) begin
      fail($sformatf("block %0d of class %0d closed but not written out", block, size_class));
    end else if (media[block] != shadow[block]) begin
      fail($sformatf("block %0d written out with wrong bytes", block));
      for (int b = 0; b < 8; b++) begin
        $display("  beat %0d got %h", b, media[block][256*b +: 256]);
        $display("  beat %0d exp %h", b, shadow[block][256*b +: 256]);
      end
    end else begin
      blocks_checked++;
    end
    class_open[size_class] = 1'b0;
  endfunction

  // Returns 1 with the pointer for a placement, 0 for NOSPACE
  function automatic bit model_place(int size_class, output logic [35:0] ptr);
    int size;
    size = int'(class_size(3'(size_class)));
    if (class_open[size_class] && (class_fill[size_class] + size <= 256)) begin
      ptr = make_ptr(25'(class_block[size_class]), 8'(class_fill[size_class]), 3'(size_class));
      class_fill[size_class] += size;
      return 1'b1;
    end
    if (alloc_model >= int'(region_size)) begin
      ptr = '0;
      return 1'b0;
    end
    if (class_open[size_class]) begin
      model_close(size_class);
    end
    class_open[size_class] = 1'b1;
    class_block[size_class] = alloc_model;
    class_fill[size_class] = size;
    shadow[alloc_model] = '0;
    alloc_model++;
    ptr = make_ptr(25'(class_block[size_class]), 8'd0, 3'(size_class));
    return 1'b1;
  endfunction

  task automatic model_flush();
    for (int c = 0; c < 8; c++) begin
      if (class_open[c]) begin
        model_close(c);
      end
    end
  endtask

  // RESULT CHECKS
  task automatic check_upd(logic [4:0] rid, logic [2:0] dst, logic [39:0] addr, logic [63:0] entry);
    int n;
    logic [35:0] ptr;
    logic [63:0] expect_entry;
    if (!rid_busy[rid] || rid_read[rid]) begin
      fail($sformatf("update for idle request %0d", rid));
      return;
    end
    n = rid_line[rid];
    if ((dst != line_home[n]) || (addr != line_addr[n])) begin
      fail($sformatf("update %0d has wrong home or address", rid));
    end
    case (line_kind[n])
      KIND_ZERO: begin
        expect_entry = make_map_entry(MAP_ZERO, SLICE, '0, '0, '0);
      end
      KIND_HIT: begin
        if (!line_placed[line_ref[n]]) begin
          fail($sformatf("duplicate %0d confirmed before its original %0d was stored", n, line_ref[n]));
        end
        ptr = line_ptr[line_ref[n]];
        line_ptr[n] = ptr;
        expect_entry = make_map_entry(MAP_STORED, SLICE, ptr, line_crc[n][12:5], line_way[n]);
      end
      default: begin
        if (!model_place(int'(line_class[n]), ptr)) begin
          fail($sformatf("line %0d stored where NOSPACE was expected", n));
        end
        line_ptr[n] = ptr;
        line_placed[n] = 1'b1;
        expect_stored++;
        for (int b = 0; b < int'(class_size(line_class[n])); b++) begin
          shadow[int'(ptr_block(ptr))][8*(int'(ptr_offset(ptr)) + b) +: 8] = line_enc[n][8*b +: 8];
        end
        expect_entry = make_map_entry(MAP_STORED, SLICE, ptr, line_crc[n][12:5], line_way[n]);
      end
    endcase
    if (entry != expect_entry) begin
      fail($sformatf("line %0d kind %0d: update entry %h, expected %h", n, line_kind[n], entry, expect_entry));
    end
    rid_busy[rid] = 1'b0;
    outstanding--;
  endtask

  task automatic check_ret(logic [4:0] rid, logic [1:0] status, logic [511:0] data);
    int n;
    logic [35:0] ptr;
    if (!rid_busy[rid]) begin
      fail($sformatf("return for idle request %0d", rid));
      return;
    end
    if (rid_read[rid]) begin
      if ((status != ST_OK) || (data != rid_expect[rid])) begin
        fail($sformatf("read %0d returned status %0d and wrong data", rid, status));
      end
    end else begin
      n = rid_line[rid];
      if (status != ST_NOSPACE || data != '0) begin
        fail($sformatf("write %0d returned status %0d", rid, status));
      end
      if ((line_kind[n] != KIND_INSERT) && (line_kind[n] != KIND_NO_INSERT)) begin
        fail($sformatf("line %0d of kind %0d got NOSPACE", n, line_kind[n]));
      end
      if (model_place(int'(line_class[n]), ptr)) begin
        fail($sformatf("line %0d got NOSPACE where a place was free", n));
      end
      if (line_kind[n] == KIND_INSERT) begin
        way_valid[line_crc[n][12:5]][line_way[n]] = 1'b0;
      end
      nospace_count++;
    end
    rid_busy[rid] = 1'b0;
    outstanding--;
  endtask

  // DRIVERS AND MONITORS
  bit           write_active = 1'b0;
  int           write_line = 0;
  bit           read_active = 1'b0;
  bit           rel_active = 1'b0;
  bit           upd_seen = 1'b0;
  bit           ret_seen = 1'b0;
  int           wo_expect_beat = 0;
  logic [24:0]  wo_current;
  logic [2047:0] wo_collect;

  // ALLOCATION LIMIT MODEL
  // The record in block 0 is durable from its last beat, and the acknowledge follows after a delay
  int           limit_durable = 0;
  int           limit_written = 0;
  int           limit_ack_wait [$];
  int           limit_ack_value [$];
  int           limit_read_wait = -1;
  int           limit_ack_delay = 30;
  int           limit_reads = 0;
  int           limit_writes = 0;
  int           limit_waits = 0;
  bit           flush_closed_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      limit_acked <= 1'b0;
      limit_rd_ready <= 1'b0;
      limit_rsp_valid <= 1'b0;
      limit_ack_wait.delete();
      limit_ack_value.delete();
      limit_read_wait = -1;
    end else begin
      if (wo_valid && wo_ready && wo_limit) begin
        if (wo_block != 25'd0) begin
          fail($sformatf("limit record written to block %0d", wo_block));
        end
        if (wo_beat == 3'd0) begin
          limit_written = int'(wo_data[24:0]);
          if ((limit_written % 128 != 0) || (limit_written <= limit_durable) || (wo_data[255:25] != '0)) begin
            fail($sformatf("limit record %h after limit %0d", wo_data, limit_durable));
          end
        end else if (wo_data != '0) begin
          fail($sformatf("limit record beat %0d not zero", wo_beat));
        end
        if (wo_beat == 3'd7) begin
          limit_ack_wait.push_back(limit_ack_delay + int'($urandom % 20));
          limit_ack_value.push_back(limit_written);
          limit_writes++;
        end
      end
      limit_acked <= 1'b0;
      if (limit_ack_wait.size() > 0) begin
        if (limit_ack_wait[0] == 0) begin
          limit_acked <= 1'b1;
          limit_durable = limit_ack_value.pop_front();
          void'(limit_ack_wait.pop_front());
        end else begin
          limit_ack_wait[0]--;
        end
      end

      limit_rsp_valid <= 1'b0;
      if (limit_rd_valid && limit_rd_ready) begin
        limit_read_wait = media_delay + int'($urandom % 8);
        limit_reads++;
      end else if (limit_read_wait == 0) begin
        limit_rsp_valid <= 1'b1;
        limit_rsp_value <= 25'(limit_durable);
        limit_read_wait = -1;
      end else if (limit_read_wait > 0) begin
        limit_read_wait--;
      end
      limit_rd_ready <= ($urandom % 100) < 50;

      if (flush_closed && !flush_closed_seen && wo_valid && wo_limit) begin
        fail("flush closed while a limit record is still being sent");
      end
      flush_closed_seen = flush_closed;
      if (dut.u_packer.idle_allocate && (int'(alloc_next) >= limit_durable)) begin
        fail($sformatf("block %0d allocated with the limit at %0d", alloc_next, limit_durable));
      end
      if ((dut.u_packer.state == 0) && dut.u_packer.idle_line && !dut.u_packer.class_open[dut.u_packer.line_class]
          && !dut.u_packer.region_full && !dut.u_packer.limit_room) begin
        limit_waits++;
      end
    end
  end

  int           media_block [$];
  int           media_id [$];
  int           media_wait [$];
  int           media_next [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      fwd_valid <= 1'b0;
      rel_valid <= 1'b0;
      upd_ready <= 1'b0;
      ret_ready <= 1'b0;
      wo_ready <= 1'b0;
      rd_ready <= 1'b0;
      rd_rsp_valid <= 1'b0;
    end else begin
      // statistics
      seen_stored += int'(stat_stored);
      seen_dedup += int'(stat_dedup);
      seen_mismatch += int'(stat_mismatch);
      seen_release += int'(stat_release);
      seen_rel_zero += int'(stat_rel_zero);
      seen_stale += int'(stat_stale);

      // write-out beats
      if (wo_valid && wo_ready) begin
        if (int'(wo_beat) != wo_expect_beat) begin
          fail($sformatf("write-out beat %0d, expected %0d", wo_beat, wo_expect_beat));
        end
        if (int'(wo_block) >= MAX_BLOCKS) begin
          fail("write-out block beyond the bench memory");
        end
        if (wo_beat == 3'd0) begin
          wo_current = wo_block;
        end else if (wo_block != wo_current) begin
          fail("write-out block changed inside a burst");
        end
        wo_collect[256*wo_beat +: 256] = wo_data;
        if (wo_beat == 3'd7) begin
          if (!wo_limit) begin
            media[int'(wo_block)] = wo_collect;
            media_written[int'(wo_block)] = 1'b1;
          end
          wo_expect_beat = 0;
        end else begin
          wo_expect_beat++;
        end
      end

      // returns before updates: both cannot carry a new packer result in one cycle
      if (ret_valid && !ret_seen) begin
        check_ret(ret_rid, ret_status, ret_data);
        ret_seen = 1'b1;
      end
      if (ret_valid && ret_ready) begin
        ret_seen = 1'b0;
      end
      if (upd_valid && !upd_seen) begin
        check_upd(upd_rid, upd_dst, upd_addr, upd_entry);
        upd_seen = 1'b1;
      end
      if (upd_valid && upd_ready) begin
        upd_seen = 1'b0;
      end

      // way choice of the line in S2, ahead of the next lookup
      if (dut.u_table.s2_valid) begin
        int looked;
        looked = lookup_order.pop_front();
        if (line_kind[looked] == KIND_INSERT) begin
          model_choose(looked, dut.u_table.busy_way);
        end
      end

      // writes
      if (write_active && wr_ready) begin
        model_accept(write_line);
        if (!line_zero[write_line]) begin
          lookup_order.push_back(write_line);
        end
        write_active = 1'b0;
      end
      if (!write_active && (write_queue.size() > 0) && rid_free() && (($urandom % 100) < write_rate)) begin
        int rid;
        write_line = write_queue.pop_front();
        rid = take_rid();
        rid_read[rid] = 1'b0;
        rid_line[rid] = write_line;
        wr_rid <= 5'(rid);
        wr_addr <= line_addr[write_line];
        wr_home <= line_home[write_line];
        wr_crc <= line_crc[write_line];
        wr_data <= line_data[write_line];
        write_active = 1'b1;
      end
      wr_valid <= write_active;

      // forwarded reads
      if (read_active && fwd_ready) begin
        read_active = 1'b0;
      end
      if (!read_active && (read_queue_ptr.size() > 0) && rid_free()) begin
        int rid;
        logic [35:0] ptr;
        ptr = read_queue_ptr.pop_front();
        rid = take_rid();
        rid_read[rid] = 1'b1;
        rid_expect[rid] = read_queue_line.pop_front();
        if (class_open[ptr_class(ptr)] && (class_block[ptr_class(ptr)] == int'(ptr_block(ptr)))) begin
          reads_open++;
        end else begin
          reads_closed++;
        end
        fwd_rid <= 5'(rid);
        fwd_ptr <= ptr;
        read_active = 1'b1;
      end
      fwd_valid <= read_active;

      // releases
      if (rel_active && rel_ready) begin
        rel_active = 1'b0;
      end
      if (!rel_active && (rel_queue_set.size() > 0)) begin
        rel_set <= rel_queue_set.pop_front();
        rel_way <= rel_queue_way.pop_front();
        rel_ptr <= rel_queue_ptr.pop_front();
        rel_active = 1'b1;
      end
      rel_valid <= rel_active;

      // media reads: accept, wait, then eight beats, two reads interleaved
      if (rd_valid && rd_ready) begin
        if (!media_written[int'(rd_block)]) begin
          fail($sformatf("media read of block %0d before its write-out", rd_block));
        end
        media_block.push_back(int'(rd_block));
        media_id.push_back(int'(rd_id));
        media_wait.push_back(media_delay + int'($urandom % 8));
        media_next.push_back(0);
        media_reads[rd_id]++;
      end
      rd_rsp_valid <= 1'b0;
      begin
        int pick;
        pick = -1;
        for (int q = 0; q < media_block.size() && q < 2; q++) begin
          if (media_wait[q] > 0) begin
            media_wait[q]--;
          end else if ((pick < 0) || ($urandom % 2 == 0)) begin
            pick = q;
          end
        end
        if ((pick >= 0) && ($urandom % 100 < rd_rate)) begin
          rd_rsp_valid <= 1'b1;
          rd_rsp_id <= 2'(media_id[pick]);
          rd_rsp_beat <= 3'(media_next[pick]);
          rd_rsp_data <= media[media_block[pick]][256*media_next[pick] +: 256];
          media_next[pick]++;
          if (media_next[pick] == 8) begin
            media_block.delete(pick);
            media_id.delete(pick);
            media_wait.delete(pick);
            media_next.delete(pick);
          end
        end
      end

      upd_ready <= ($urandom % 100) < upd_rate;
      ret_ready <= ($urandom % 100) < ret_rate;
      wo_ready <= ($urandom % 100) < wo_rate;
      rd_ready <= ($urandom % 100) < 70;
    end
  end

  // HELPERS
  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if ((write_queue.size() == 0) && (read_queue_ptr.size() == 0) && (rel_queue_set.size() == 0) && !write_active
          && !read_active && !rel_active && (outstanding == 0) && (media_block.size() == 0)
          && (limit_ack_wait.size() == 0)) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic check_counts(string phase);
    if ((seen_stored != expect_stored) || (seen_dedup != expect_dedup) || (seen_mismatch != expect_mismatch)
        || (seen_release != expect_release) || (seen_rel_zero != expect_rel_zero) || (seen_stale != expect_stale)) begin
      fail($sformatf("%s: counts stored %0d/%0d dedup %0d/%0d mismatch %0d/%0d release %0d/%0d zero %0d/%0d stale %0d/%0d",
                     phase, seen_stored, expect_stored, seen_dedup, expect_dedup, seen_mismatch, expect_mismatch,
                     seen_release, expect_release, seen_rel_zero, expect_rel_zero, seen_stale, expect_stale));
    end
    if (int'(alloc_next) != alloc_model) begin
      fail($sformatf("%s: alloc_next %0d, expected %0d", phase, alloc_next, alloc_model));
    end
    $display("%s: done at %0t, %0d lines, %0d blocks checked", phase, $time, line_count, blocks_checked);
  endtask

  task automatic write_new(int size_class);
    write_queue.push_back(new_line(make_line(size_class)));
  endtask

  task automatic write_again(int n);
    int copy;
    copy = new_line(line_data[n]);
    line_crc[copy] = line_crc[n];
    write_queue.push_back(copy);
  endtask

  task automatic read_line(int n);
    read_queue_ptr.push_back(line_ptr[n]);
    read_queue_line.push_back(line_data[n]);
  endtask

  task automatic release_line(int n, bit stale);
    logic [7:0] set;
    logic [35:0] ptr;
    set = line_crc[n][12:5];
    ptr = stale ? (line_ptr[n] ^ 36'h800) : line_ptr[n];
    expect_release++;
    if (way_valid[set][line_way[n]] && (line_ptr[way_line[set][line_way[n]]] == ptr)) begin
      way_count[set][line_way[n]]--;
      if (way_count[set][line_way[n]] == 0) begin
        way_valid[set][line_way[n]] = 1'b0;
        expect_rel_zero++;
      end
    end else begin
      expect_stale++;
    end
    rel_queue_set.push_back(set);
    rel_queue_way.push_back(line_way[n]);
    rel_queue_ptr.push_back(ptr);
  endtask

  // TESTS
  int first_of_class [8];
  int stored_lines [$];

  initial begin
    int n;
    int original;
    int seed;

    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));

    region_size = 25'd100000;
    flush_start = 1'b0;
    epoch_change = 1'b0;
    write_marked = 1'b0;
    bist_start = 1'b0;
    for (int r = 0; r < 32; r++) begin
      rid_busy[r] = 1'b0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // memory test first: it leaves every way cleared
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    @(posedge clk);
    while (!bist_done) begin
      @(posedge clk);
    end
    if (bist_fail != 5'd0) begin
      fail($sformatf("BIST fail bits %b", bist_fail));
    end
    $display("bist: done at %0t", $time);

    // intake rate of unique lines per class
    for (int c = 0; c < 8; c++) begin
      int first_accept;
      int accepted;
      accepted = 0;
      first_accept = 0;
      for (int k = 0; k < 24; k++) begin
        write_new(c);
      end
      while (accepted < 24) begin
        @(posedge clk);
        if (wr_valid && wr_ready) begin
          if (accepted == 0) begin
            first_accept = int'($time);
          end
          accepted++;
        end
      end
      $display("class %0d: 23 intervals in %0d cycles", c, (int'($time) - first_accept) / 2);
      wait_idle();
    end
    check_counts("rate");

    // unique lines of every class and zero lines
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 3; k++) begin
        n = new_line(make_line(c));
        if (k == 0) begin
          first_of_class[c] = n;
        end
        write_queue.push_back(n);
      end
      write_queue.push_back(new_line('0));
    end
    wait_idle();
    check_counts("unique");

    // back-to-back duplicates of every class while the original is still in the tail flops
    for (int c = 0; c < 8; c++) begin
      n = new_line(make_line(c));
      write_queue.push_back(n);
      write_again(n);
      write_again(n);
    end
    for (int c = 0; c < 8; c++) begin
      n = new_line(make_line(c));
      original = new_line(make_line((c + 3) % 8));
      write_queue.push_back(n);
      write_queue.push_back(original);
      write_again(n);
      write_again(original);
    end
    wait_idle();
    check_counts("back-to-back duplicates");

    // reads of lines in open blocks
    for (int c = 0; c < 8; c++) begin
      n = new_line(make_line(c));
      write_queue.push_back(n);
      wait_idle();
      read_line(n);
      read_line(first_of_class[c]);
    end
    wait_idle();
    if (reads_open < 8) begin
      fail($sformatf("only %0d reads of open blocks", reads_open));
    end
    check_counts("open-block reads");

    // fill blocks so that every class closes at least once
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 33; k++) begin
        write_new(c);
      end
    end
    wait_idle();
    check_counts("block close");

    // duplicates and reads of lines whose blocks are written out
    for (int c = 0; c < 8; c++) begin
      write_again(first_of_class[c]);
      read_line(first_of_class[c]);
    end
    wait_idle();
    if ((media_reads[0] + media_reads[1] == 0) || (media_reads[2] + media_reads[3] == 0)) begin
      fail($sformatf("media read path unused: %0d %0d %0d %0d", media_reads[0], media_reads[1], media_reads[2],
                     media_reads[3]));
    end
    check_counts("written-out blocks");

    // partial fingerprint match with different bytes
    for (int c = 0; c < 8; c++) begin
      n = new_line(make_line(c));
      original = new_line(make_line(7 - c));
      line_crc[original] = line_crc[n];
      write_queue.push_back(n);
      write_queue.push_back(original);
      write_again(original);
    end
    wait_idle();
    check_counts("mismatch");

    // releases: count down, stale pointer, then to zero and a miss after it
    n = new_line(make_line(2));
    write_queue.push_back(n);
    write_again(n);
    write_again(n);
    wait_idle();
    release_line(n, 1'b0);
    release_line(n, 1'b1);
    wait_idle();
    release_line(n, 1'b0);
    release_line(n, 1'b0);
    wait_idle();
    write_again(n);
    wait_idle();

    // a release that meets a duplicate of its own line in the pipeline: either order leaves two references
    write_again(n);
    wait_idle();
    release_line(n, 1'b0);
    write_again(n);
    wait_idle();
    check_counts("releases");

    // saturated count: the 256th copy is stored without an entry
    n = new_line(make_line(0));
    write_queue.push_back(n);
    for (int k = 0; k < 256; k++) begin
      write_again(n);
    end
    wait_idle();
    check_counts("saturation");

    // replacement in a full set
    n = new_line(make_line(5));
    write_queue.push_back(n);
    wait_idle();
    for (int k = 0; k < 5; k++) begin
      original = new_line(make_line(k));
      line_crc[original] = {13'(k + 1000), line_crc[n][18:0]} ^ 32'h8000_0000;
      line_crc[original][12:5] = line_crc[n][12:5];
      write_queue.push_back(original);
      wait_idle();
    end
    write_again(n);
    wait_idle();
    check_counts("replacement");

    // random traffic with back-pressure on every port
    write_rate = 70;
    upd_rate = 60;
    ret_rate = 60;
    wo_rate = 50;
    rd_rate = 70;
    media_delay = 5;
    for (int k = 0; k < 1500; k++) begin
      int choice;
      choice = int'($urandom % 100);
      if (choice < 10) begin
        write_queue.push_back(new_line('0));
      end else if ((choice < 40) && (stored_lines.size() > 0)) begin
        write_again(stored_lines[$urandom % stored_lines.size()]);
      end else if ((choice < 55) && (stored_lines.size() > 0)) begin
        original = stored_lines[$urandom % stored_lines.size()];
        if (line_placed[original]) begin
          read_line(original);
        end
      end else begin
        n = new_line(make_line(int'($urandom % 8)));
        write_queue.push_back(n);
        stored_lines.push_back(n);
      end
      if (write_queue.size() > 6) begin
        while (write_queue.size() > 2) begin
          @(posedge clk);
        end
      end
    end
    wait_idle();
    check_counts("random");

    // flush closes every open block
    write_rate = 100;
    wo_rate = 100;
    @(negedge clk);
    flush_start = 1'b1;
    @(negedge clk);
    flush_start = 1'b0;
    @(posedge clk);
    @(posedge clk);
    while (!flush_closed) begin
      @(posedge clk);
    end
    wait_idle();
    model_flush();
    check_counts("flush");

    // epoch marks: the blocks open when an epoch starts are marked, a block opened later is not, and
    // write_marked writes out the marked blocks alone and leaves them open
    for (int c = 0; c < 4; c++) begin
      write_new(c);
    end
    wait_idle();
    if (blocks_old) begin
      fail("a block is marked before any epoch started");
    end
    @(negedge clk);
    epoch_change = 1'b1;
    @(negedge clk);
    epoch_change = 1'b0;
    if (!blocks_old || (dut.u_packer.class_old != 8'h0F)) begin
      fail($sformatf("marks %b after the epoch started, expected 00001111", dut.u_packer.class_old));
    end
    write_new(5);
    wait_idle();
    repeat (200) @(posedge clk);
    if (dut.u_packer.class_old != 8'h0F) begin
      fail($sformatf("marks %b changed without epoch_late", dut.u_packer.class_old));
    end
    @(negedge clk);
    write_marked = 1'b1;
    for (int c = 0; c < 4; c++) begin
      media_written[class_block[c]] = 1'b0;
    end
    for (int k = 0; blocks_old; k++) begin
      @(posedge clk);
      if (k > 500) begin
        fail("write_marked left a marked block unwritten");
        break;
      end
    end
    @(negedge clk);
    write_marked = 1'b0;
    wait_idle();
    for (int c = 0; c < 4; c++) begin
      model_close(c);
      class_open[c] = 1'b1;
    end
    if (media_written[class_block[5]]) begin
      fail("write_marked wrote out a block opened after the epoch started");
    end
    if (dut.u_packer.class_open != 8'h2F) begin
      fail($sformatf("open classes %b after the late write-out, expected 00101111", dut.u_packer.class_open));
    end
    for (int c = 0; c < 4; c++) begin
      write_new(c);
    end
    wait_idle();
    check_counts("late write-out");

    // region full: a few more blocks, then NOSPACE without an update
    region_size = 25'(alloc_model + 2);
    for (int k = 0; k < 12; k++) begin
      write_new(7);
    end
    write_queue.push_back(new_line('0));
    write_again(first_of_class[7]);
    wait_idle();
    if (nospace_count < 3) begin
      fail($sformatf("only %0d NOSPACE returns", nospace_count));
    end
    check_counts("region full");

    // core reset: the table and open blocks are lost, and allocation resumes at the durable limit
    region_size = 25'd100000;
    wait_idle();
    original = limit_durable;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    for (int set = 0; set < 256; set++) begin
      for (int w = 0; w < 4; w++) begin
        way_valid[set][w] = 1'b0;
      end
    end
    replace_next = 0;
    for (int c = 0; c < 8; c++) begin
      class_open[c] = 1'b0;
    end
    alloc_model = original;
    seen_stored = 0;
    seen_dedup = 0;
    seen_mismatch = 0;
    seen_release = 0;
    seen_rel_zero = 0;
    seen_stale = 0;
    expect_stored = 0;
    expect_dedup = 0;
    expect_mismatch = 0;
    expect_release = 0;
    expect_rel_zero = 0;
    expect_stale = 0;
    limit_ack_delay = 200;
    for (int c = 0; c < 8; c++) begin
      n = new_line(make_line(c));
      write_queue.push_back(n);
      write_again(n);
    end
    wait_idle();
    if (int'(alloc_next) != original + 8) begin
      fail($sformatf("after the reset alloc_next is %0d, expected %0d above the limit read", alloc_next, original));
    end
    check_counts("core reset");

    // move of the region: with no block open, the next allocation reads the record again and resumes at it
    write_queue.push_back(new_line('0));
    @(negedge clk);
    flush_start = 1'b1;
    @(negedge clk);
    flush_start = 1'b0;
    @(posedge clk);
    @(posedge clk);
    while (!flush_closed) begin
      @(posedge clk);
    end
    wait_idle();
    model_flush();
    original = limit_durable;
    @(negedge clk);
    region_moved = 1'b1;
    @(negedge clk);
    region_moved = 1'b0;
    if (alloc_next != 25'd0) begin
      fail($sformatf("alloc_next %0d after the region moved", alloc_next));
    end
    for (int c = 0; c < 8; c++) begin
      class_open[c] = 1'b0;
    end
    alloc_model = original;
    write_new(3);
    wait_idle();
    check_counts("region move");

    if (window_waits == 0) begin
      fail("no fetch waited for a window");
    end
    if ((limit_reads != 3) || (limit_writes < 3) || (limit_waits == 0)) begin
      fail($sformatf("limit reads %0d, writes %0d, cycles waiting for the limit %0d", limit_reads, limit_writes,
                     limit_waits));
    end
    $display("limit reads %0d, writes %0d, cycles waiting for the limit %0d, last limit %0d", limit_reads,
             limit_writes, limit_waits, limit_durable);

    $display("reads of open blocks %0d, of closed blocks %0d, media reads %0d %0d %0d %0d, NOSPACE %0d",
             reads_open, reads_closed, media_reads[0], media_reads[1], media_reads[2], media_reads[3], nospace_count);
    $display("fetch cycles waiting for a window %0d", window_waits);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WINDOW CONTENTION
  // The fetch has two windows for four ids, so the run must see an id held back for a window
  int window_waits = 0;

  always @(posedge clk) begin
    if (rst_n && !dut.u_fetch.window_free) begin
      for (int n = 0; n < 4; n++) begin
        if (3'(dut.u_fetch.state[n]) == 3'd1) begin
          window_waits++;
        end
      end
    end
  end

  // WATCHDOG
  initial begin
    #4000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
