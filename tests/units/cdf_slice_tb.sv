// Self-checking smoke testbench of one cdf_slice with its messages looped back and a behavioural media.
module cdf_slice_tb;
  import cdf_pkg::*;

  localparam logic [39:0] META_BASE   = 40'h00_0000_1000;
  localparam logic [39:0] REGION_BASE = 40'h00_0010_0000;
  localparam logic [24:0] REGION_SIZE = 25'd8192;
  localparam int          MAP_BLOCKS  = 40;           // wider than the 16 metadata slots
  localparam int          HOT_LINES   = 48;           // overwritten again and again
  localparam int          IDLE_LIMIT  = 20000;        // cycles without a return while requests wait

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   now = 0;
  int   errors = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    now <= now + 1;
  end

  function automatic void fail(string text);
    $display("FAIL at %0d: %s", now, text);
    errors++;
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endfunction

  // DUT
  logic         in_valid = 1'b0;
  logic [2:0]   in_opcode = '0;
  logic [4:0]   in_rid = '0;
  logic [39:0]  in_addr = '0;
  logic [31:0]  in_crc = '0;
  logic [511:0] in_data = '0;
  logic         in_credit;
  logic         msg_out_valid;
  logic [1:0]   msg_out_class;
  logic [2:0]   msg_out_dst;
  logic [111:0] msg_out_data;
  logic [2:0]   msg_out_credit = '0;
  logic         msg_in_valid = 1'b0;
  logic [1:0]   msg_in_class = '0;
  logic [111:0] msg_in_data = '0;
  logic [2:0]   msg_in_credit;
  logic         ret_valid;
  logic [4:0]   ret_rid;
  logic [1:0]   ret_status;
  logic [511:0] ret_data;
  logic         ret_credit = 1'b0;
  logic         mreq_valid;
  logic         mreq_ready = 1'b0;
  logic         mreq_write;
  logic [39:0]  mreq_addr;
  logic [7:0]   mreq_tag;
  logic [255:0] mreq_data;
  logic         mreq_last;
  logic         mrsp_valid = 1'b0;
  logic         mrsp_ready;
  logic [7:0]   mrsp_tag = '0;
  logic [255:0] mrsp_data = '0;
  logic         mrsp_last = 1'b0;
  logic         mack_valid = 1'b0;
  logic [4:0]   mack_id = '0;
  logic [3:0]   scan_out;
  logic         bist_done;
  logic [6:0]   bist_fail;
  logic [4:0]   epoch_t4 = '0;              // E, C and epoch_late after the two broadcast stages
  logic [1:0]   epoch_cleared;
  logic         epoch_want;

  cdf_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .slice_id      (3'd0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .in_valid      (in_valid),
    .in_opcode     (in_opcode),
    .in_rid        (in_rid),
    .in_addr       (in_addr),
    .in_owner      (3'd0),
    .in_home       (3'd0),
    .in_crc        (in_crc),
    .in_data       (in_data),
    .in_credit     (in_credit),
    .msg_out_valid (msg_out_valid),
    .msg_out_class (msg_out_class),
    .msg_out_dst   (msg_out_dst),
    .msg_out_data  (msg_out_data),
    .msg_out_credit(msg_out_credit),
    .msg_in_valid  (msg_in_valid),
    .msg_in_class  (msg_in_class),
    .msg_in_data   (msg_in_data),
    .msg_in_credit (msg_in_credit),
    .ret_valid     (ret_valid),
    .ret_rid       (ret_rid),
    .ret_status    (ret_status),
    .ret_data      (ret_data),
    .ret_credit    (ret_credit),
    .mreq_valid    (mreq_valid),
    .mreq_ready    (mreq_ready),
    .mreq_write    (mreq_write),
    .mreq_addr     (mreq_addr),
    .mreq_tag      (mreq_tag),
    .mreq_data     (mreq_data),
    .mreq_last     (mreq_last),
    .mrsp_valid    (mrsp_valid),
    .mrsp_ready    (mrsp_ready),
    .mrsp_tag      (mrsp_tag),
    .mrsp_data     (mrsp_data),
    .mrsp_last     (mrsp_last),
    .mack_valid    (mack_valid),
    .mack_id       (mack_id),
    .media_replay  (1'b0),
    .epoch_started (epoch_t4[4:3]),
    .epoch_completed(epoch_t4[2:1]),
    .epoch_late    (epoch_t4[0]),
    .epoch_cleared (epoch_cleared),
    .epoch_want    (epoch_want)
  );

  // EPOCH COUNTERS
  // The top's counters for a single slice, with the same register stages on the way out and back
  logic [1:0] top_started = '0;
  logic [1:0] top_completed = '0;
  logic       top_late = 1'b0;
  int         top_timer = 0;
  logic [4:0] epoch_t3 = '0;
  logic [1:0] cleared_q = '0;
  logic       want_q = 1'b0;
  int         epochs_started = 0;
  int         epochs_late = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      top_started <= '0;
      top_completed <= '0;
      top_late <= 1'b0;
      top_timer = 0;
      epoch_t3 <= '0;
      epoch_t4 <= '0;
      cleared_q <= '0;
      want_q <= 1'b0;
    end else begin
      cleared_q <= epoch_cleared;
      want_q <= epoch_want;
      epoch_t3 <= {top_started, top_completed, top_late};
      epoch_t4 <= epoch_t3;
      if (top_started == top_completed) begin
        if (top_timer < 16) begin
          top_timer++;
        end else if (want_q) begin
          top_started <= top_started + 2'd1;
          top_timer = 0;
          epochs_started++;
        end
      end else if (cleared_q == top_started) begin
        top_completed <= top_started;
        top_late <= 1'b0;
        top_timer = 0;
      end else begin
        top_timer++;
        if (top_timer == 1024) begin
          top_late <= 1'b1;
          epochs_late++;
        end
      end
    end
  end

`ifdef CDF_EPOCHS
  cdf_epoch_check u_epoch_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .meta_base      (META_BASE),
    .region_base    (REGION_BASE),
    .region_size    (REGION_SIZE),
    .epoch_started  (epoch_t4[4:3]),
    .epoch_completed(epoch_t4[2:1]),
    .epoch_late     (epoch_t4[0]),
    .epoch_cleared  (epoch_cleared),
    .epoch_want     (epoch_want),
    .msg_out_valid  (msg_out_valid),
    .msg_out_class  (msg_out_class),
    .msg_out_data   (msg_out_data),
    .msg_in_valid   (msg_in_valid),
    .msg_in_class   (msg_in_class),
    .msg_in_data    (msg_in_data),
    .mreq_valid     (mreq_valid),
    .mreq_ready     (mreq_ready),
    .mreq_write     (mreq_write),
    .mreq_addr      (mreq_addr),
    .mreq_tag       (mreq_tag),
    .mreq_data      (mreq_data),
    .mreq_last      (mreq_last),
    .mack_valid     (mack_valid),
    .mack_id        (mack_id)
  );
`endif

  // LINES
  function automatic logic [31:0] crc32(logic [511:0] line);
    logic [31:0] crc;
    crc = 32'hffff_ffff;
    for (int i = 0; i < 512; i++) begin
      crc = (crc >> 1) ^ (((crc[0] ^ line[i]) != 1'b0) ? 32'hedb8_8320 : 32'd0);
    end
    return ~crc;
  endfunction

  // A random line of a chosen shape, so that every size class turns up
  function automatic logic [511:0] make_line(int shape);
    logic [511:0] line;
    logic [63:0]  base;
    base = {$urandom, $urandom};
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = $urandom;
    end
    case (shape)
      0: for (int i = 0; i < 8; i++) line[64*i +: 64] = base;
      1: for (int i = 0; i < 8; i++) line[64*i +: 64] = base + 64'(signed'(8'($urandom)));
      2: for (int i = 0; i < 16; i++) line[32*i +: 32] = base[31:0] + 32'(signed'(8'($urandom)));
      3: for (int i = 0; i < 8; i++) line[64*i +: 64] = base + 64'(signed'(16'($urandom)));
      4: for (int i = 0; i < 32; i++) line[16*i +: 16] = base[15:0] + 16'(signed'(8'($urandom)));
      5: for (int i = 0; i < 16; i++) line[32*i +: 32] = base[31:0] + 32'(signed'(16'($urandom)));
      6: for (int i = 0; i < 8; i++) line[64*i +: 64] = base + 64'(signed'(32'($urandom)));
      default: ;
    endcase
    return line;
  endfunction

  // REQUEST PORT
  typedef struct {
    logic [2:0]   opcode;
    logic [4:0]   rid;
    logic [39:0]  addr;
    logic [511:0] data;
  } request_t;

  request_t request_queue [$];
  int       in_credits = 4;
  int       send_rate = 100;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_credits = 4;
    end else begin
      in_credits += int'(in_credit);
      in_valid <= 1'b0;
      if ((request_queue.size() > 0) && (in_credits > 0) && (($urandom % 100) < send_rate)) begin
        request_t request;
        request = request_queue.pop_front();
        in_valid <= 1'b1;
        in_opcode <= request.opcode;
        in_rid <= request.rid;
        in_addr <= request.addr;
        in_crc <= crc32(request.data);
        in_data <= request.data;
        in_credits--;
      end
    end
  end

  // MESSAGE LOOPBACK
  // Stands in for the crossbar: two ingress places per class, then the slice's own two input places
  logic [113:0] ingress [$];          // class, payload
  int           ingress_count [3];
  int           msg_in_credits [3];
  int           msg_rate = 100;
  int           msg_count [3];

  always @(posedge clk) begin
    if (!rst_n) begin
      msg_in_valid <= 1'b0;
      msg_out_credit <= '0;
      ingress.delete();
      for (int c = 0; c < 3; c++) begin
        ingress_count[c] = 0;
        msg_in_credits[c] = 2;
        msg_count[c] = 0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        msg_in_credits[c] += int'(msg_in_credit[c]);
        if (msg_in_credits[c] > 2) begin
          fail($sformatf("message class %0d: more input credits than places", c));
        end
      end

      if (msg_out_valid) begin
        if (msg_out_class > MSG_FWD) begin
          fail($sformatf("message of class %0d", msg_out_class));
        end else if (msg_out_dst != 3'd0) begin
          fail($sformatf("message to slice %0d", msg_out_dst));
        end else if (ingress_count[msg_out_class] >= 2) begin
          fail($sformatf("message class %0d sent without a credit", msg_out_class));
        end else begin
          ingress.push_back({msg_out_class, msg_out_data});
          ingress_count[msg_out_class]++;
          msg_count[msg_out_class]++;
        end
      end

      msg_in_valid <= 1'b0;
      msg_out_credit <= '0;
      if (($urandom % 100) < msg_rate) begin
        int first;
        bit sent;
        logic [111:0] message;
        first = int'($urandom % 3);
        sent = 1'b0;
        for (int k = 0; k < 3; k++) begin
          int c;
          c = (first + k) % 3;
          if (!sent && (ingress_count[c] > 0) && (msg_in_credits[c] > 0)) begin
            int position;
            position = 0;
            while (int'(ingress[position][113:112]) != c) begin
              position++;
            end
            message = ingress[position][111:0];
            ingress.delete(position);
            ingress_count[c]--;
            msg_in_valid <= 1'b1;
            msg_in_class <= 2'(c);
            msg_in_data <= message;
            msg_out_credit[c] <= 1'b1;
            msg_in_credits[c]--;
            sent = 1'b1;
          end
        end
      end
    end
  end

  // RETURN SINK
  int ret_places = 2;
  int ret_wait [$];
  int ret_rate = 100;

  always @(posedge clk) begin
    if (!rst_n) begin
      ret_credit <= 1'b0;
      ret_places = 2;
      ret_wait.delete();
    end else begin
      ret_credit <= 1'b0;
      if ((ret_wait.size() > 0) && (ret_wait[0] <= now) && (($urandom % 100) < ret_rate)) begin
        void'(ret_wait.pop_front());
        ret_credit <= 1'b1;
        ret_places++;
      end
      if (ret_valid) begin
        if (ret_places == 0) begin
          fail("return sent without a credit");
        end
        ret_places--;
        ret_wait.push_back(now + int'($urandom % 4));
        check_ret(ret_rid, ret_status, ret_data);
      end
    end
  end

  // MEDIA
  logic [2047:0] media [logic [39:0]];
  logic [2047:0] write_block;
  int            write_beat = 0;
  logic [39:0]   write_addr;
  logic [7:0]    write_tag;
  int            ack_id [$];
  int            ack_due [$];
  int            ack_last_due = 0;
  logic [2047:0] read_block [$];
  logic [7:0]    read_tag [$];
  int            read_due [$];
  int            read_next [$];
  int            media_latency = 30;
  int            mreq_rate = 80;
  int            media_writes = 0;
  int            media_reads = 0;

  function automatic logic [2047:0] media_block(logic [39:0] addr);
    return media.exists(addr) ? media[addr] : '0;
  endfunction

  // WRITE-BACK ORDER
  // Every data block that a mapping block names must have had a write taken by the media port before the
  // first beat of that mapping block's write-back. A block written again while open keeps its first time,
  // so this check does not tell which of its writes held the line.
  int          accepted_at [logic [39:0]];
  int          write_start = 0;
  int          order_checked = 0;

  function automatic void check_order(logic [39:0] addr, logic [2047:0] block);
    if ((addr < META_BASE) || (addr >= REGION_BASE)) begin
      return;
    end
    for (int j = 0; j < 32; j++) begin
      logic [63:0] entry;
      logic [39:0] data_addr;
      entry = block[64*j +: 64];
      if (map_state(entry) == MAP_STORED) begin
        data_addr = REGION_BASE + {15'd0, ptr_block(map_ptr(entry))};
        order_checked++;
        if (!accepted_at.exists(data_addr) || (accepted_at[data_addr] >= write_start)) begin
          fail($sformatf("mapping block %h names data block %h before media took it", addr, data_addr));
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      mreq_ready <= 1'b0;
      mrsp_valid <= 1'b0;
      mack_valid <= 1'b0;
    end else begin
      // requests
      if (mreq_valid && mreq_ready) begin
        if (mreq_tag[7:5] != 3'd0) begin
          fail($sformatf("media tag %h of another slice", mreq_tag));
        end
        if (mreq_write) begin
          if (write_beat == 0) begin
            write_addr = mreq_addr;
            write_tag = mreq_tag;
            write_start = now;
          end else if ((mreq_addr != write_addr) || (mreq_tag != write_tag)) begin
            fail("write burst header changed between beats");
          end
          write_block[256*write_beat +: 256] = mreq_data;
          if (mreq_last != (write_beat == 7)) begin
            fail($sformatf("write beat %0d with last %0d", write_beat, mreq_last));
          end
          write_beat = (write_beat + 1) % 8;
          if (write_beat == 0) begin
            check_order(write_addr, write_block);
            if (!accepted_at.exists(write_addr)) begin
              accepted_at[write_addr] = now;
            end
            media[write_addr] = write_block;
            media_writes++;
            ack_last_due = (ack_last_due > now) ? ack_last_due + 1 : now + 1 + int'($urandom % media_latency);
            ack_id.push_back(int'(write_tag[4:0]));
            ack_due.push_back(ack_last_due);
          end
        end else begin
          if (write_beat != 0) begin
            fail("read inside a write burst");
          end
          if (!mreq_last) begin
            fail("read without last");
          end
          read_block.push_back(media_block(mreq_addr));
          read_tag.push_back(mreq_tag);
          read_due.push_back(now + 2 + int'($urandom % media_latency));
          read_next.push_back(0);
          media_reads++;
        end
      end
      mreq_ready <= (($urandom % 100) < mreq_rate);

      // acknowledges
      mack_valid <= 1'b0;
      if ((ack_due.size() > 0) && (ack_due[0] <= now)) begin
        int id;
        id = ack_id.pop_front();
        mack_valid <= 1'b1;
        mack_id <= 5'(id);
        void'(ack_due.pop_front());
      end

      // response beats, two reads may interleave
      if (!mrsp_valid || mrsp_ready) begin
        int pick;
        pick = -1;
        for (int q = 0; (q < read_due.size()) && (q < 2); q++) begin
          if ((read_due[q] <= now) && ((pick < 0) || ($urandom % 2 == 0))) begin
            pick = q;
          end
        end
        mrsp_valid <= 1'b0;
        if ((pick >= 0) && (($urandom % 100) < 80)) begin
          mrsp_valid <= 1'b1;
          mrsp_tag <= read_tag[pick];
          mrsp_data <= read_block[pick][256*read_next[pick] +: 256];
          mrsp_last <= (read_next[pick] == 7);
          read_next[pick]++;
          if (read_next[pick] == 8) begin
            read_block.delete(pick);
            read_tag.delete(pick);
            read_due.delete(pick);
            read_next.delete(pick);
          end
        end
      end
    end
  end

  // SCOREBOARD
  logic [511:0] memory [logic [39:0]];
  int           writing [logic [39:0]];
  int           reading [logic [39:0]];
  bit           rid_busy [32];
  logic [2:0]   rid_opcode [32];
  logic [39:0]  rid_addr [32];
  logic [511:0] rid_data [32];
  int           outstanding = 0;
  int           last_return = 0;
  int           returns = 0;
  int           writes_done = 0;
  int           reads_done = 0;
  int           zero_writes = 0;
  int           duplicate_writes = 0;
  int           overwrites = 0;
  int           peak_outstanding = 0;
  logic [63:0]  status_value;

  task automatic check_ret(logic [4:0] rid, logic [1:0] status, logic [511:0] data);
    if (!rid_busy[rid]) begin
      fail($sformatf("return for idle request %0d", rid));
      return;
    end
    case (rid_opcode[rid])
      OP_WRITE: begin
        if ((status != ST_OK) || (data != '0)) begin
          fail($sformatf("write %0d to %h returned status %0d", rid, rid_addr[rid], status));
        end
        memory[rid_addr[rid]] = rid_data[rid];
        writing[rid_addr[rid]]--;
        writes_done++;
      end
      OP_READ: begin
        if ((status != ST_OK) || (data != rid_data[rid])) begin
          fail($sformatf("read %0d of %h returned status %0d and %s data", rid, rid_addr[rid], status,
                         (data == rid_data[rid]) ? "right" : "wrong"));
          $display("  got %h", data);
          $display("  exp %h", rid_data[rid]);
        end
        reading[rid_addr[rid]]--;
        reads_done++;
      end
      OP_CFG_READ: begin
        if (status != ST_OK) begin
          fail($sformatf("status register read %0d returned status %0d", rid, status));
        end
        status_value = data[63:0];
      end
      default: begin
        if (status != ST_OK) begin
          fail($sformatf("opcode %0d returned status %0d", rid_opcode[rid], status));
        end
      end
    endcase
    rid_busy[rid] = 1'b0;
    outstanding--;
    returns++;
    last_return = now;
  endtask

  function automatic int free_rid();
    int first;
    first = int'($urandom % 32);
    for (int k = 0; k < 32; k++) begin
      if (!rid_busy[(first + k) % 32]) begin
        return (first + k) % 32;
      end
    end
    return -1;
  endfunction

  function automatic void issue(logic [2:0] opcode, int rid, logic [39:0] addr, logic [511:0] data);
    request_t request;
    if (outstanding == 0) begin
      last_return = now;
    end
    rid_busy[rid] = 1'b1;
    rid_opcode[rid] = opcode;
    rid_addr[rid] = addr;
    rid_data[rid] = data;
    outstanding++;
    if (outstanding > peak_outstanding) begin
      peak_outstanding = outstanding;
    end
    request.opcode = opcode;
    request.rid = 5'(rid);
    request.addr = addr;
    request.data = data;
    request_queue.push_back(request);
  endfunction

  // broadcast, completed by the top alone
  function automatic void config_write(logic [15:0] register, logic [63:0] value);
    request_t request;
    request.opcode = OP_CFG_WRITE;
    request.rid = '0;
    request.addr = {24'd0, register};
    request.data = {448'd0, value};
    request_queue.push_back(request);
  endfunction

  // META_BASE reaches the slices with the DROP of its barrier
  task automatic meta_base_write(logic [39:0] value);
    wait_for(1);
    issue(OP_DROP, free_rid(), 40'h0010, {472'd0, value});
    wait_for(1);
  endtask

  task automatic wait_for(int limit);
    while (outstanding >= limit) begin
      @(posedge clk);
      if ((outstanding > 0) && (now - last_return > IDLE_LIMIT)) begin
        $display("FAIL: no return for %0d cycles with %0d requests outstanding", IDLE_LIMIT, outstanding);
        $display("  messages queued: upd %0d rel %0d fwd %0d", ingress_count[0], ingress_count[1],
                 ingress_count[2]);
        $display("  owner release %0d/%0d update %0d/%0d, home update in %0d/%0d release out %0d/%0d",
                 dut.owner_rel_valid, dut.owner_rel_ready, dut.owner_upd_valid, dut.owner_upd_ready,
                 dut.meta_upd_valid, dut.meta_upd_ready, dut.meta_rel_valid, dut.meta_rel_ready);
        $finish;
      end
    end
  endtask

  task automatic single(logic [2:0] opcode, logic [39:0] addr);
    wait_for(1);
    issue(opcode, free_rid(), addr, '0);
    wait_for(1);
  endtask

  // TRAFFIC
  logic [39:0]  hot_addr [HOT_LINES];
  logic [511:0] data_pool [$];
  int           set_limit = 256;

  function automatic logic [39:0] pick_addr();
    if ($urandom % 2 == 0) begin
      return hot_addr[$urandom % HOT_LINES];
    end
    return {5'd0, 30'($urandom % MAP_BLOCKS), 5'($urandom)};
  endfunction

  function automatic logic [511:0] pick_data();
    int choice;
    logic [511:0] line;
    choice = int'($urandom % 100);
    if (choice < 12) begin
      zero_writes++;
      return '0;
    end
    if ((choice < 45) && (data_pool.size() > 0)) begin
      duplicate_writes++;
      return data_pool[$urandom % data_pool.size()];
    end
    // new lines in a few fingerprint sets make releases meet in-flight entries of their set
    do begin
      line = make_line(int'($urandom % 8));
    end while (int'(crc32(line) >> 5) % 256 >= set_limit);
    if (data_pool.size() < 64) begin
      data_pool.push_back(line);
    end else begin
      data_pool[$urandom % 64] = line;
    end
    return line;
  endfunction

  // Same-address rule of the top: a write waits for every request to its line, a read for writes to it
  task automatic run_traffic(int count, int limit, int read_percent);
    int issued;
    issued = 0;
    while (issued < count) begin
      logic [39:0] addr;
      bit          is_read;
      bit          found;
      wait_for(limit);
      found = 1'b0;
      is_read = (($urandom % 100) < read_percent) && (memory.num() > 0);
      for (int attempt = 0; (attempt < 16) && !found; attempt++) begin
        addr = pick_addr();
        if (is_read) begin
          found = !writing.exists(addr) || (writing[addr] == 0);
        end else begin
          found = (!writing.exists(addr) || (writing[addr] == 0)) && (!reading.exists(addr) || (reading[addr] == 0));
        end
      end
      if (!found) begin
        @(posedge clk);
        continue;
      end
      if (is_read) begin
        reading[addr] = reading.exists(addr) ? reading[addr] + 1 : 1;
        issue(OP_READ, free_rid(), addr, memory.exists(addr) ? memory[addr] : '0);
      end else begin
        if (memory.exists(addr)) begin
          overwrites++;
        end
        writing[addr] = writing.exists(addr) ? writing[addr] + 1 : 1;
        issue(OP_WRITE, free_rid(), addr, pick_data());
      end
      issued++;
    end
    wait_for(1);
  endtask

  // every line written so far, read back
  task automatic read_all(int limit);
    foreach (memory[addr]) begin
      wait_for(limit);
      reading[addr] = reading.exists(addr) ? reading[addr] + 1 : 1;
      issue(OP_READ, free_rid(), addr, memory[addr]);
    end
    wait_for(1);
  endtask

  task automatic phase_done(string name, int start);
    $display("%s: done at %0d after %0d cycles, %0d returns, %0d writes, %0d reads, messages %0d %0d %0d",
             name, now, now - start, returns, writes_done, reads_done, msg_count[0], msg_count[1], msg_count[2]);
  endtask

  // TESTS
  int stats [8];

  initial begin
    int seed;
    int start;

    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));

    for (int k = 0; k < HOT_LINES; k++) begin
      hot_addr[k] = {5'd0, 30'($urandom % MAP_BLOCKS), 5'($urandom)};
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // the fingerprint ways clear for 256 cycles after reset
    repeat (300) @(posedge clk);
    meta_base_write(META_BASE);
    config_write(16'h0300, 64'(REGION_BASE));
    config_write(16'h0380, 64'(REGION_SIZE));
    repeat (20) @(posedge clk);

    start = now;
    run_traffic(100, 1, 30);
    phase_done("one outstanding", start);

    start = now;
    run_traffic(300, 4, 30);
    phase_done("four outstanding", start);

    start = now;
    run_traffic(800, 16, 30);
    phase_done("sixteen outstanding", start);

    // slow message and return paths keep the queues full
    start = now;
    msg_rate = 40;
    ret_rate = 50;
    send_rate = 70;
    media_latency = 60;
    run_traffic(400, 32, 30);
    msg_rate = 100;
    ret_rate = 100;
    send_rate = 100;
    media_latency = 30;
    phase_done("thirty-two outstanding, slow links", start);

    start = now;
    run_traffic(1200, 32, 35);
    phase_done("thirty-two outstanding", start);

    start = now;
    set_limit = 8;
    msg_rate = 50;
    run_traffic(500, 16, 20);
    phase_done("sixteen outstanding, eight fingerprint sets", start);

    start = now;
    run_traffic(500, 32, 20);
    msg_rate = 100;
    set_limit = 256;
    phase_done("thirty-two outstanding, eight fingerprint sets", start);

    // flush, drop the metadata, and read everything back from media
    start = now;
    single(OP_FLUSH, '0);
    single(OP_DROP, '0);
    read_all(32);
    phase_done("read back after drop", start);

    for (int k = 0; k < 8; k++) begin
      single(OP_CFG_READ, 40'(16'h1000 + 16'(8 * k)));
      stats[k] = int'(status_value[31:0]);
    end
    $display("stored %0d, dedup %0d, mismatch %0d, releases %0d, to zero %0d, stale %0d, alloc %0d, replays %0d",
             stats[0], stats[1], stats[2], stats[3], stats[4], stats[5], stats[6], stats[7]);
    $display("zero writes %0d, duplicates %0d, overwrites %0d, peak outstanding %0d, media writes %0d reads %0d",
             zero_writes, duplicate_writes, overwrites, peak_outstanding, media_writes, media_reads);
    if ((stats[1] == 0) || (stats[3] == 0) || (stats[4] == 0)) begin
      fail("no duplicate, release or release to zero seen");
    end
    if (peak_outstanding < 32) begin
      fail($sformatf("only %0d requests outstanding at most", peak_outstanding));
    end
    $display("write-back order: %0d epochs, %0d late, %0d stored entries checked", epochs_started, epochs_late,
             order_checked);
    if ((epochs_started == 0) || (order_checked == 0)) begin
      fail("no epoch or no written-back entry to check");
    end
    // nothing may come back after the last expected return
    repeat (500) @(posedge clk);
    if ((request_queue.size() != 0) || (outstanding != 0)) begin
      fail("requests left unsent or unanswered");
    end

`ifdef CDF_EPOCHS
    errors += u_epoch_check.report();
`endif
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #8000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
