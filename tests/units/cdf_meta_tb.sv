// Self-checking unit testbench of cdf_meta_cache and cdf_sequencer against a behavioural media model.
`timescale 1ns / 1ps

module cdf_meta_tb;
  import cdf_pkg::*;

  // The low 20 bits of the base make blocks 32 and above carry into the upper half of the address sums
  localparam logic [39:0] META_BASE   = 40'h00_010F_FFE0;
  localparam logic [39:0] REGION_BASE = 40'h20_0000_0000;
  localparam logic [2:0]  SLICE       = 3'd5;
  localparam int          POOL        = 40;          // mapping blocks used by the random phase

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   now = 0;
  int   errors = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    now <= now + 1;
  end

  // DUT SIGNALS
  logic         upd_valid = 1'b0;
  logic         upd_ready;
  logic [4:0]   upd_rid = '0;
  logic [39:0]  upd_addr = '0;
  logic [63:0]  upd_entry = '0;
  logic         rdq_valid = 1'b0;
  logic         rdq_ready;
  logic [4:0]   rdq_rid = '0;
  logic [39:0]  rdq_addr = '0;
  logic         rel_valid;
  logic         rel_ready = 1'b0;
  logic [2:0]   rel_dst;
  logic [7:0]   rel_set;
  logic [1:0]   rel_way;
  logic [35:0]  rel_ptr;
  logic         fwd_valid;
  logic         fwd_ready = 1'b0;
  logic [2:0]   fwd_dst;
  logic [4:0]   fwd_rid;
  logic [39:0]  fwd_addr;
  logic [63:0]  fwd_entry;
  logic         ret_valid;
  logic         ret_ready = 1'b0;
  logic [4:0]   ret_rid;
  logic [1:0]   ret_status;
  logic         ret_zero_line;
  logic         wb_all_start = 1'b0;
  logic         drop = 1'b0;
  logic         wb_all_done;
  logic         fill_valid;
  logic         fill_ready;
  logic [39:0]  fill_addr;
  logic [3:0]   fill_slot;
  logic         fill_rsp_valid;
  logic         fill_rsp_ready;
  logic [3:0]   fill_rsp_slot;
  logic [2:0]   fill_rsp_beat;
  logic [255:0] fill_rsp_data;
  logic         wb_valid;
  logic         wb_ready;
  logic [39:0]  wb_addr;
  logic [2:0]   wb_beat;
  logic [255:0] wb_data;
  logic         wb_acked;
  logic [39:0]  wb_acked_addr;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic [1:0]   bist_fail;

  logic         wo_valid = 1'b0;
  logic         wo_ready;
  logic [24:0]  wo_block = '0;
  logic [2:0]   wo_beat = '0;
  logic [255:0] wo_data = '0;
  logic         rd_valid = 1'b0;
  logic         rd_ready;
  logic [24:0]  rd_block = '0;
  logic [1:0]   rd_id = '0;
  logic         rd_rsp_valid;
  logic [1:0]   rd_rsp_id;
  logic [2:0]   rd_rsp_beat;
  logic [255:0] rd_rsp_data;

  logic         mreq_valid;
  logic         mreq_ready = 1'b0;
  logic         mreq_write;
  logic [39:0]  mreq_addr;
  logic [7:0]   mreq_tag;
  logic [255:0] mreq_data;
  logic         mreq_last;
  logic         edge_rsp_valid = 1'b0;         // slice edge register copies
  logic         mrsp_ready;
  logic [7:0]   edge_rsp_tag = '0;
  logic [255:0] edge_rsp_data = '0;
  logic         edge_rsp_last = 1'b0;
  logic         mack_valid = 1'b0;
  logic [4:0]   mack_id = '0;
  logic         media_replay = 1'b0;
  logic         writes_idle;
  logic         stat_replay;
  logic [1:0]   epoch_started;
  logic [1:0]   epoch_completed;
  logic         epoch_want;
  logic         epoch_change;
  logic         writes_old;

  cdf_meta_cache u_meta (
    .clk           (clk),
    .rst_n         (rst_n),
    .slice_id      (SLICE),
    .scan_en       (1'b0),
    .meta_base     (META_BASE),
    .epoch_started (epoch_started),
    .epoch_completed(epoch_completed),
    .epoch_want    (epoch_want),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_rid       (upd_rid),
    .upd_addr      (upd_addr),
    .upd_entry     (upd_entry),
    .rdq_valid     (rdq_valid),
    .rdq_ready     (rdq_ready),
    .rdq_rid       (rdq_rid),
    .rdq_addr      (rdq_addr),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_dst       (rel_dst),
    .rel_set       (rel_set),
    .rel_way       (rel_way),
    .rel_ptr       (rel_ptr),
    .fwd_valid     (fwd_valid),
    .fwd_ready     (fwd_ready),
    .fwd_dst       (fwd_dst),
    .fwd_rid       (fwd_rid),
    .fwd_addr      (fwd_addr),
    .fwd_entry     (fwd_entry),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_rid       (ret_rid),
    .ret_status    (ret_status),
    .ret_zero_line (ret_zero_line),
    .wb_all_start  (wb_all_start),
    .drop          (drop),
    .wb_all_done   (wb_all_done),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_addr     (fill_addr),
    .fill_slot     (fill_slot),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_ready(fill_rsp_ready),
    .fill_rsp_slot (fill_rsp_slot),
    .fill_rsp_beat (fill_rsp_beat),
    .fill_rsp_data (fill_rsp_data),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_addr       (wb_addr),
    .wb_beat       (wb_beat),
    .wb_data       (wb_data),
    .wb_acked      (wb_acked),
    .wb_acked_addr (wb_acked_addr),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  cdf_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .slice_id      (SLICE),
    .region_base   (REGION_BASE),
    .wo_valid      (wo_valid),
    .wo_ready      (wo_ready),
    .wo_block      (wo_block),
    .wo_beat       (wo_beat),
    .wo_data       (wo_data),
    .wo_limit      (1'b0),
    .limit_acked   (),
    .limit_rd_valid(1'b0),
    .limit_rd_ready(),
    .limit_rsp_valid(),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_block      (rd_block),
    .rd_id         (rd_id),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_id     (rd_rsp_id),
    .rd_rsp_beat   (rd_rsp_beat),
    .rd_rsp_data   (rd_rsp_data),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_addr     (fill_addr),
    .fill_slot     (fill_slot),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_ready(fill_rsp_ready),
    .fill_rsp_slot (fill_rsp_slot),
    .fill_rsp_beat (fill_rsp_beat),
    .fill_rsp_data (fill_rsp_data),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_addr       (wb_addr),
    .wb_beat       (wb_beat),
    .wb_data       (wb_data),
    .wb_acked      (wb_acked),
    .wb_acked_addr (wb_acked_addr),
    .mreq_valid    (mreq_valid),
    .mreq_ready    (mreq_ready),
    .mreq_write    (mreq_write),
    .mreq_addr     (mreq_addr),
    .mreq_tag      (mreq_tag),
    .mreq_data     (mreq_data),
    .mreq_last     (mreq_last),
    .mrsp_valid    (edge_rsp_valid),
    .mrsp_ready    (mrsp_ready),
    .mrsp_tag      (edge_rsp_tag),
    .mrsp_data     (edge_rsp_data),
    .mrsp_last     (edge_rsp_last),
    .mack_valid    (mack_valid),
    .mack_id       (mack_id),
    .media_replay  (media_replay),
    .epoch_change  (epoch_change),
    .blocks_old    (1'b0),
    .writes_old    (writes_old),
    .writes_idle   (writes_idle),
    .stat_replay   (stat_replay)
  );

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", now, message);
  endtask

  // EPOCH DRIVER
  // Stands in for the top and the owners. An epoch starts while the home asks for one, 16 cycles after the
  // last one completed, and completes after a random delay unless held. E and C reach the home through
  // three registers, as the broadcast and the slice edge give them.
  logic [1:0] top_started = '0;
  logic [1:0] top_completed = '0;
  logic [1:0] started_pipe [3];
  logic [1:0] completed_pipe [3];
  logic       want_seen = 1'b0;
  int         epoch_wait = 0;
  int         epoch_settle = 0;
  int         epoch_hold = 0;
  int         epochs_done = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      top_started <= '0;
      top_completed <= '0;
      want_seen <= 1'b0;
      epoch_settle = 0;
      for (int k = 0; k < 3; k++) begin
        started_pipe[k] <= '0;
        completed_pipe[k] <= '0;
      end
    end else begin
      want_seen <= epoch_want;
      started_pipe[0] <= top_started;
      completed_pipe[0] <= top_completed;
      for (int k = 1; k < 3; k++) begin
        started_pipe[k] <= started_pipe[k - 1];
        completed_pipe[k] <= completed_pipe[k - 1];
      end
      if (top_started == top_completed) begin
        if (epoch_settle < 16) begin
          epoch_settle++;
        end else if (want_seen) begin
          top_started <= top_started + 2'd1;
          epoch_wait = $urandom_range(10, 150);
        end
      end else if (epoch_hold == 0) begin
        if (epoch_wait > 0) begin
          epoch_wait--;
        end else begin
          top_completed <= top_started;
          epoch_settle = 0;
          epochs_done++;
        end
      end
    end
  end

  assign epoch_started   = started_pipe[2];
  assign epoch_completed = completed_pipe[2];

  logic [1:0] started_before = '0;

  always @(posedge clk) begin
    started_before <= epoch_started;
  end

  assign epoch_change = (epoch_started != started_before);

  // WRITE-BACK ORDER CHECK
  // A stored entry may leave in a write-back only once the epoch after its update has completed, taking
  // the E that the home saw when it accepted the update
  logic [103:0] order_pending_key [$];
  logic [1:0]   order_pending_epoch [$];
  bit           order_passed [logic [103:0]];
  int           order_checked = 0;
  int           held_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = order_pending_key.size() - 1; k >= 0; k--) begin
        if (order_pending_epoch[k] == epoch_completed) begin
          order_passed[order_pending_key[k]] = 1'b1;
          order_pending_key.delete(k);
          order_pending_epoch.delete(k);
        end
      end
      if (upd_valid && upd_ready) begin
        order_pending_key.push_back({upd_addr, upd_entry});
        order_pending_epoch.push_back(epoch_started + 2'd1);
      end
      if (wb_valid && wb_ready) begin
        for (int j = 0; j < 4; j++) begin
          logic [63:0] entry;
          logic [39:0] line;
          entry = wb_data[64*j +: 64];
          line = {35'(wb_addr - META_BASE), wb_beat, 2'(j)};
          if (map_state(entry) == MAP_STORED) begin
            order_checked++;
            if (!order_passed.exists({line, entry})) begin
              fail($sformatf("write-back of line %h carries %h before the epoch of its update completed", line,
                             entry));
            end
          end
        end
      end
      if (u_meta.head_valid && u_meta.head_held) begin
        held_cycles++;
      end
    end
  end

  // RANDOM VALUES
  function automatic logic [63:0] stored_entry();
    return make_map_entry(MAP_STORED, 3'($urandom), {25'($urandom), 8'($urandom), 3'($urandom)},
                          8'($urandom), 2'($urandom));
  endfunction

  function automatic logic [63:0] update_entry();
    return ($urandom_range(0, 3) == 0) ? {MAP_ZERO, 62'd0} : stored_entry();
  endfunction

  function automatic logic [2047:0] random_block();
    logic [2047:0] value;
    for (int k = 0; k < 64; k++) begin
      value[32*k +: 32] = $urandom;
    end
    return value;
  endfunction

  // MEDIA MODEL
  // Writes commit and are acked in order after a random delay; reads return eight beats after a slow,
  // random delay, and up to two reads interleave their beats as the two media ports would.
  typedef struct packed {
    logic [39:0]   addr;
    logic [4:0]    id;
    logic [2047:0] data;
    int            due;
  } media_write_t;

  typedef struct packed {
    logic [39:0]   addr;
    logic [7:0]    tag;
    logic [2047:0] data;
    int            due;
    int            beat;
  } media_read_t;

  logic [2047:0] media [logic [39:0]];
  media_write_t  write_queue [$];
  media_read_t   read_queue [$];
  logic [39:0]   burst_addr;
  logic [7:0]    burst_tag;
  logic [2047:0] burst_data;
  int            burst_count = 0;
  logic          rsp_valid = 1'b0;
  logic [7:0]    rsp_tag = '0;
  logic [255:0]  rsp_data = '0;
  logic          rsp_last = 1'b0;
  int            rsp_index = 0;
  int            ready_percent = 70;
  int            media_down = 0;           // cycles left in a media reset
  logic          reset_request = 1'b0;
  int            media_resets = 0;
  int            fills_seen = 0;
  int            writebacks_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      mreq_ready <= 1'b0;
      rsp_valid <= 1'b0;
      mack_valid <= 1'b0;
      media_replay <= 1'b0;
      burst_count = 0;
    end else begin
      media_replay <= 1'b0;
      mack_valid <= 1'b0;

      if (reset_request && (media_down == 0)) begin
        // A media reset empties everything in flight; a write may or may not have reached the media
        media_down = $urandom_range(4, 30);
        media_resets++;
        foreach (write_queue[k]) begin
          if ($urandom_range(0, 1) == 1) begin
            media[write_queue[k].addr] = write_queue[k].data;
          end
        end
        write_queue.delete();
        read_queue.delete();
        burst_count = 0;
        rsp_valid <= 1'b0;
        mreq_ready <= 1'b0;
      end else if (media_down > 0) begin
        media_down--;
        mreq_ready <= 1'b0;
        rsp_valid <= 1'b0;
        if (media_down == 1) begin
          media_replay <= 1'b1;
        end
      end else begin
        mreq_ready <= ($urandom_range(0, 99) < ready_percent);

        // requests
        if (mreq_valid && mreq_ready) begin
          if (mreq_write) begin
            if (burst_count == 0) begin
              burst_addr = mreq_addr;
              burst_tag = mreq_tag;
            end else if ((mreq_addr != burst_addr) || (mreq_tag != burst_tag)) begin
              fail("write header changed inside a burst");
            end
            if (mreq_last != (burst_count == 7)) begin
              fail("write last flag on the wrong beat");
            end
            burst_data[256*burst_count +: 256] = mreq_data;
            burst_count++;
            if (burst_count == 8) begin
              write_queue.push_back('{burst_addr, burst_tag[4:0], burst_data, now + $urandom_range(4, 40)});
              burst_count = 0;
            end
          end else begin
            if (burst_count != 0) begin
              fail("read inside a write burst");
            end
            if (!mreq_last) begin
              fail("read without last");
            end
            foreach (write_queue[k]) begin
              if (write_queue[k].addr == mreq_addr) begin
                fail($sformatf("read of %h before its earlier write was acked", mreq_addr));
              end
            end
            read_queue.push_back('{mreq_addr, mreq_tag, media.exists(mreq_addr) ? media[mreq_addr] : '0,
                                   now + $urandom_range(20, 90), 0});
          end
          if (mreq_tag[7:5] != SLICE) begin
            fail("request tag carries the wrong slice");
          end
        end

        // acknowledges, one a cycle, in order
        if ((write_queue.size() != 0) && (write_queue[0].due <= now)) begin
          media[write_queue[0].addr] = write_queue[0].data;
          mack_valid <= 1'b1;
          mack_id <= write_queue[0].id;
          write_queue.pop_front();
        end

        // response beats
        if (rsp_valid && mrsp_ready) begin
          read_queue[rsp_index].beat++;
          if (read_queue[rsp_index].beat == 8) begin
            read_queue.delete(rsp_index);
          end
        end
        if (!rsp_valid || mrsp_ready) begin
          int candidates;
          candidates = 0;
          foreach (read_queue[k]) begin
            if ((read_queue[k].due <= now) && (candidates < 2)) begin
              candidates++;
            end
          end
          if (candidates == 0) begin
            rsp_valid <= 1'b0;
          end else begin
            int pick;
            int seen;
            pick = $urandom_range(0, candidates - 1);
            seen = 0;
            foreach (read_queue[k]) begin
              if (read_queue[k].due <= now) begin
                if (seen == pick) begin
                  rsp_index = k;
                end
                seen++;
              end
            end
            rsp_valid <= ($urandom_range(0, 9) < 8);
            rsp_tag <= read_queue[rsp_index].tag;
            rsp_data <= read_queue[rsp_index].data[256*read_queue[rsp_index].beat +: 256];
            rsp_last <= (read_queue[rsp_index].beat == 7);
          end
        end
      end
    end
  end

  // Slice edge register in front of the sequencer
  always @(posedge clk) begin
    edge_rsp_valid <= rsp_valid && mrsp_ready && (media_down == 0);
    edge_rsp_tag <= rsp_tag;
    edge_rsp_data <= rsp_data;
    edge_rsp_last <= rsp_last;
  end

  // Fill beats must keep moving whatever the release output does
  int fill_stall = 0;
  int fill_stall_max = 0;

  always @(posedge clk) begin
    if (rst_n && fill_rsp_valid && !fill_rsp_ready) begin
      fill_stall++;
      fill_stall_max = (fill_stall > fill_stall_max) ? fill_stall : fill_stall_max;
    end else begin
      fill_stall = 0;
    end
  end

  always @(posedge clk) begin
    if (fill_valid && fill_ready) begin
      fills_seen++;
      if (fill_addr < META_BASE) begin
        fail("fill address below the metadata base");
      end
    end
    if (wb_valid && wb_ready && (wb_beat == 3'd0)) begin
      writebacks_seen++;
    end
  end

  // REFERENCE MODEL
  logic [63:0] mapping [logic [39:0]];
  int          rid_busy [32];
  logic        expect_ret [32];
  logic        expect_zero [32];
  logic        expect_fwd [32];
  logic [111:0] expect_fwd_value [32];
  int          release_count [logic [48:0]];
  int          releases_open = 0;
  int          releases_seen = 0;
  int          forwards_seen = 0;
  int          returns_seen = 0;
  int          read_accept_time = 0;
  int          update_accept_time = 0;

  function automatic logic [63:0] current(logic [39:0] line);
    return mapping.exists(line) ? mapping[line] : 64'd0;
  endfunction

  function automatic logic [48:0] release_key(logic [63:0] entry);
    return {map_owner(entry), map_set(entry), map_way(entry), map_ptr(entry)};
  endfunction

  // REQUEST DRIVERS
  typedef struct packed {
    logic [4:0]  rid;
    logic [39:0] line;
    logic [63:0] entry;
  } request_t;

  request_t update_queue [$];
  request_t read_queue_in [$];
  int       rid_next = 0;

  task automatic take_rid(output logic [4:0] rid);
    while (1) begin
      for (int k = 0; k < 32; k++) begin
        int candidate;
        candidate = (rid_next + k) % 32;
        if (rid_busy[candidate] == 0) begin
          rid_busy[candidate] = 1;
          rid_next = candidate + 1;
          rid = 5'(candidate);
          return;
        end
      end
      @(posedge clk);
    end
  endtask

  task automatic send_update(logic [39:0] line, logic [63:0] entry);
    logic [4:0] rid;
    take_rid(rid);
    update_queue.push_back('{rid, line, entry});
  endtask

  task automatic send_read(logic [39:0] line);
    logic [4:0] rid;
    take_rid(rid);
    read_queue_in.push_back('{rid, line, 64'd0});
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (upd_valid && upd_ready) begin
        logic [63:0] old;
        old = current(upd_addr);
        if (map_state(old) == MAP_STORED) begin
          release_count[release_key(old)] = release_count.exists(release_key(old))
                                             ? release_count[release_key(old)] + 1 : 1;
          releases_open++;
        end
        mapping[upd_addr] = upd_entry;
        expect_ret[upd_rid] = 1'b1;
        expect_zero[upd_rid] = 1'b0;
        update_accept_time = now;
        void'(update_queue.pop_front());
      end
      if (rdq_valid && rdq_ready) begin
        logic [63:0] value;
        value = current(rdq_addr);
        if (map_state(value) == MAP_STORED) begin
          expect_fwd[rdq_rid] = 1'b1;
          expect_fwd_value[rdq_rid] = {map_owner(value), rdq_rid, rdq_addr, value};
        end else begin
          expect_ret[rdq_rid] = 1'b1;
          expect_zero[rdq_rid] = 1'b1;
        end
        read_accept_time = now;
        void'(read_queue_in.pop_front());
      end
    end
    upd_valid <= 1'b0;
    rdq_valid <= 1'b0;
    if (update_queue.size() > 0) begin
      upd_valid <= 1'b1;
      upd_rid <= update_queue[0].rid;
      upd_addr <= update_queue[0].line;
      upd_entry <= update_queue[0].entry;
    end
    if (read_queue_in.size() > 0) begin
      rdq_valid <= 1'b1;
      rdq_rid <= read_queue_in[0].rid;
      rdq_addr <= read_queue_in[0].line;
    end
  end

  // OUTPUT CHECKS
  int output_percent = 80;
  int release_percent = 80;

  always @(posedge clk) begin
    rel_ready <= ($urandom_range(0, 99) < release_percent);
    fwd_ready <= ($urandom_range(0, 99) < output_percent);
    ret_ready <= ($urandom_range(0, 99) < output_percent);
    if (rst_n) begin
      if (ret_valid && ret_ready) begin
        if (!expect_ret[ret_rid]) begin
          fail($sformatf("unexpected return for rid %0d (forward expected %0d)", ret_rid, expect_fwd[ret_rid]));
        end else if ((ret_zero_line != expect_zero[ret_rid]) || (ret_status != ST_OK)) begin
          fail($sformatf("wrong return for rid %0d", ret_rid));
        end
        expect_ret[ret_rid] = 1'b0;
        rid_busy[ret_rid] = 0;
        returns_seen++;
      end
      if (fwd_valid && fwd_ready) begin
        if (!expect_fwd[fwd_rid]) begin
          fail($sformatf("unexpected forward for rid %0d", fwd_rid));
        end else if ({fwd_dst, fwd_rid, fwd_addr, fwd_entry} != expect_fwd_value[fwd_rid]) begin
          fail($sformatf("forward for rid %0d carries %h, expected %h", fwd_rid, {fwd_dst, fwd_rid, fwd_addr, fwd_entry},
                         expect_fwd_value[fwd_rid]));
        end
        expect_fwd[fwd_rid] = 1'b0;
        rid_busy[fwd_rid] = 0;
        forwards_seen++;
      end
      if (rel_valid && rel_ready) begin
        logic [48:0] key;
        key = {rel_dst, rel_set, rel_way, rel_ptr};
        if (!release_count.exists(key) || (release_count[key] == 0)) begin
          fail($sformatf("unexpected release %h", key));
        end else begin
          release_count[key] = release_count[key] - 1;
          releases_open--;
          releases_seen++;
        end
      end
    end
  end

  // OWNER TRAFFIC
  // Each job writes a fresh data block and reads it straight back, so the read must wait for the write's
  // acknowledge. Blocks are never rewritten, as in the slice, because a replay may reorder a write ahead of
  // an earlier read of the same block.
  typedef struct packed {
    logic [24:0]   block;
    logic [2047:0] data;
  } owner_job_t;

  owner_job_t    owner_queue [$];
  logic [2047:0] owner_expect [4];
  logic [3:0]    owner_read_busy = '0;
  int            owner_beat = 0;
  int            owner_phase = 0;         // 0 idle, 1 writing, 2 reading
  int            owner_jobs_done = 0;
  logic [2047:0] owner_collect [4];

  always @(posedge clk) begin
    if (!rst_n) begin
      wo_valid <= 1'b0;
      rd_valid <= 1'b0;
      owner_phase = 0;
    end else begin
      if (wo_valid && wo_ready) begin
        owner_beat++;
        if (owner_beat == 8) begin
          owner_phase = 2;
        end
      end
      if (rd_valid && rd_ready) begin
        owner_read_busy[rd_id] = 1'b1;
        owner_expect[rd_id] = owner_queue[0].data;
        void'(owner_queue.pop_front());
        owner_phase = 0;
      end
      if ((owner_phase == 0) && (owner_queue.size() != 0) && !owner_read_busy[rd_id + 2'd1]) begin
        owner_phase = 1;
        owner_beat = 0;
      end
      wo_valid <= (owner_phase == 1) && ($urandom_range(0, 3) != 0);
      rd_valid <= (owner_phase == 2);
      if (owner_phase == 1) begin
        wo_block <= owner_queue[0].block;
        wo_beat <= 3'(owner_beat);
        wo_data <= owner_queue[0].data[256*owner_beat +: 256];
      end
      if (owner_phase == 2) begin
        rd_block <= owner_queue[0].block;
        if (!(rd_valid && !rd_ready)) begin
          rd_id <= rd_id + 2'd1;
        end
      end
      if (rd_rsp_valid) begin
        if (!owner_read_busy[rd_rsp_id]) begin
          fail("owner read response without a request");
        end
        owner_collect[rd_rsp_id][256*rd_rsp_beat +: 256] = rd_rsp_data;
        if (rd_rsp_beat == 3'd7) begin
          if (owner_collect[rd_rsp_id] != owner_expect[rd_rsp_id]) begin
            fail($sformatf("owner read %0d returned the wrong block", rd_rsp_id));
          end
          owner_read_busy[rd_rsp_id] = 1'b0;
          owner_jobs_done++;
        end
      end
    end
  end

  // SCENARIO HELPERS
  function automatic logic [39:0] line_of(int block, int index);
    return {35'(block), 5'(index)};
  endfunction

  task automatic preload(int block, int stored_percent);
    logic [2047:0] value;
    value = '0;
    for (int j = 0; j < 32; j++) begin
      logic [63:0] entry;
      int kind;
      kind = $urandom_range(0, 99);
      entry = (kind < stored_percent) ? stored_entry() : ((kind < stored_percent + 10) ? {MAP_ZERO, 62'd0} : 64'd0);
      value[64*j +: 64] = entry;
      if (entry != 64'd0) begin
        mapping[line_of(block, j)] = entry;
        order_passed[{line_of(block, j), entry}] = 1'b1;
      end
    end
    media[META_BASE + 40'(block)] = value;
  endtask

  function automatic int busy_rids();
    int count;
    count = 0;
    for (int k = 0; k < 32; k++) begin
      count += rid_busy[k];
    end
    return count;
  endfunction

  task automatic wait_quiet(int limit);
    int start;
    start = now;
    while ((update_queue.size() != 0) || (read_queue_in.size() != 0) || (busy_rids() != 0) || (releases_open != 0)
           || (owner_queue.size() != 0) || (owner_read_busy != 0) || (owner_phase != 0)) begin
      @(posedge clk);
      if (now - start > limit) begin
        fail($sformatf("no progress: %0d updates, %0d reads, %0d rids, %0d releases open", update_queue.size(),
                       read_queue_in.size(), busy_rids(), releases_open));
        $finish;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic sweep(logic with_drop);
    @(posedge clk);
    wb_all_start <= 1'b1;
    drop <= with_drop;
    @(posedge clk);
    wb_all_start <= 1'b0;
    drop <= 1'b0;
    repeat (2) @(posedge clk);
    for (int k = 0; !(wb_all_done && writes_idle); k++) begin
      @(posedge clk);
      if (k > 20000) begin
        fail("sweep never finished");
        $finish;
      end
    end
  endtask

  // Every mapping entry the reference holds must now be in media
  task automatic check_media(string label);
    int mismatches;
    mismatches = 0;
    foreach (mapping[line]) begin
      logic [39:0] address;
      logic [63:0] stored;
      address = META_BASE + {5'd0, line[39:5]};
      stored = media.exists(address) ? media[address][64*line[4:0] +: 64] : 64'd0;
      if (stored != mapping[line]) begin
        mismatches++;
        if (mismatches < 5) begin
          fail($sformatf("%s: line %h holds %h in media, expected %h", label, line, stored, mapping[line]));
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d entries differ", label, mismatches));
    end
  endtask

  // SCENARIOS
  int seed = 1;
  int owner_block_next = 0;
  int replay_mode = 0;

  always @(posedge clk) begin
    reset_request <= (replay_mode != 0) && (media_down == 0) && ($urandom_range(0, 999) < 3);
  end

  initial begin
    int fills_before;
    int writebacks_before;
    logic [39:0] line;
    logic [63:0] entry;

    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    for (int k = 0; k < 32; k++) begin
      rid_busy[k] = 0;
      expect_ret[k] = 1'b0;
      expect_fwd[k] = 1'b0;
    end

    for (int block = 0; block < POOL; block += 2) begin
      preload(block, 60);
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // memory BIST of both macros before traffic
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    repeat (3) @(posedge clk);
    while (!bist_done) @(posedge clk);
    if (bist_fail != 2'b00) begin
      fail("BIST reported a failure on fault-free models");
    end

    // read then write on a cold mapping block: the write waits, the read sees the old entry
    line = line_of(2, 7);
    mapping[line] = stored_entry();
    media[META_BASE + 40'd2][64*7 +: 64] = mapping[line];
    order_passed[{line, mapping[line]}] = 1'b1;
    send_read(line);
    @(posedge clk);
    send_update(line, stored_entry());
    wait_quiet(5000);
    if (read_accept_time >= update_accept_time) begin
      fail("read was not taken ahead of the update");
    end
    $display("cold read then write done at cycle %0d", now);

    // overwrite of a stored entry in a warm slot
    for (int k = 0; k < 8; k++) begin
      send_update(line_of(2, k), stored_entry());
    end
    wait_quiet(5000);
    for (int k = 0; k < 8; k++) begin
      send_update(line_of(2, k), update_entry());
      send_read(line_of(2, k));
    end
    wait_quiet(5000);
    $display("warm overwrite done at cycle %0d", now);

    // ascending updates to fresh blocks stream at one a cycle
    begin
      int first_update;
      output_percent = 100;
      first_update = now;
      for (int k = 0; k < 64; k++) begin
        send_update(line_of(100 + k / 32, k % 32), update_entry());
      end
      wait_quiet(5000);
      $display("64 ascending updates accepted in %0d cycles", update_accept_time - first_update);
      if (update_accept_time - first_update > 80) begin
        fail("ascending updates did not stream");
      end
      output_percent = 80;
    end

    // updates ahead of the fill on a preloaded block: the fill releases the entries they replaced
    for (int k = 0; k < 32; k++) begin
      send_update(line_of(4, k), update_entry());
    end
    wait_quiet(5000);
    $display("fill merge done at cycle %0d", now);

    // fills of a block whose entries were all rewritten while no release leaves: beats are still taken
    begin
      preload(200, 100);
      fills_before = fills_seen;
      fill_stall_max = 0;
      release_percent = 0;
      for (int k = 0; k < 32; k++) begin
        send_update(line_of(200, k), update_entry());
      end
      repeat (800) @(posedge clk);
      if (fill_stall_max > 12) begin
        fail($sformatf("fill beats held back for %0d cycles while releases were blocked", fill_stall_max));
      end
      if (fills_seen - fills_before < 2) begin
        fail("no fill was read again while releases were blocked");
      end
      release_percent = 80;
      wait_quiet(20000);
      $display("blocked releases done at cycle %0d, %0d fill reads, longest fill stall %0d cycles", now,
               fills_seen - fills_before, fill_stall_max);
    end

    // every slot dirty, then bursts of 32 ascending updates to fresh blocks keep one update a cycle
    begin
      int first_update;
      for (int block = 300; block < 316; block++) begin
        send_update(line_of(block, 0), update_entry());
      end
      wait_quiet(20000);
      repeat (400) @(posedge clk);
      output_percent = 100;
      release_percent = 100;
      first_update = now;
      for (int k = 0; k < 256; k++) begin
        send_update(line_of(400 + k / 32, k % 32), update_entry());
      end
      wait_quiet(20000);
      $display("256 ascending updates over dirty slots accepted in %0d cycles", update_accept_time - first_update);
      if (update_accept_time - first_update > 264) begin
        fail("ascending updates over dirty slots did not stream");
      end
      output_percent = 80;
      release_percent = 80;
    end

    // more dirty blocks than slots: reuse writes slots back
    writebacks_before = writebacks_seen;
    for (int block = 6; block < 30; block++) begin
      for (int k = 0; k < 4; k++) begin
        send_update(line_of(block, $urandom_range(0, 31)), update_entry());
      end
    end
    wait_quiet(20000);
    if (writebacks_seen == writebacks_before) begin
      fail("slot reuse wrote nothing back");
    end
    for (int block = 6; block < 12; block++) begin
      for (int k = 0; k < 32; k += 5) begin
        send_read(line_of(block, k));
      end
    end
    wait_quiet(20000);
    $display("reuse write-back done at cycle %0d, %0d write-backs", now, writebacks_seen);

    // flush writes every dirty slot back
    sweep(1'b0);
    check_media("flush");
    $display("flush done at cycle %0d", now);

    // a flush waits until the epoch after its slots' updates has completed, and asks for it
    epoch_hold = 1;
    for (int k = 0; k < 8; k++) begin
      send_update(line_of(500, k), stored_entry());
    end
    wait_quiet(5000);
    @(posedge clk);
    wb_all_start <= 1'b1;
    @(posedge clk);
    wb_all_start <= 1'b0;
    repeat (300) @(posedge clk);
    if (wb_all_done) begin
      fail("flush finished before the epoch of its updates completed");
    end
    if (!epoch_want) begin
      fail("no epoch asked for while a dirty slot waits");
    end
    if (top_started == top_completed) begin
      fail("no epoch started for a waiting slot");
    end
    epoch_hold = 0;
    for (int k = 0; !(wb_all_done && writes_idle); k++) begin
      @(posedge clk);
      if (k > 5000) begin
        fail("flush never finished after its epoch");
        $finish;
      end
    end
    check_media("flush after the epoch");
    if (epoch_want) begin
      fail("epoch still asked for with every slot written back");
    end
    $display("flush behind an epoch done at cycle %0d", now);

    // random traffic with owner blocks and media resets
    replay_mode = 1;
    for (int step = 0; step < 1500; step++) begin
      line = line_of($urandom_range(0, POOL - 1), $urandom_range(0, 31));
      case ($urandom_range(0, 9))
        0, 1, 2, 3, 4: send_update(line, update_entry());
        5, 6, 7, 8: send_read(line);
        default: begin
          if (owner_queue.size() < 2) begin
            owner_queue.push_back('{25'(owner_block_next), random_block()});
            owner_block_next++;
          end
        end
      endcase
      if ($urandom_range(0, 3) == 0) begin
        @(posedge clk);
      end
    end
    wait_quiet(50000);
    replay_mode = 0;
    repeat (40) @(posedge clk);
    $display("random traffic done at cycle %0d, %0d media resets, %0d owner blocks", now, media_resets,
             owner_jobs_done);
    if (media_resets == 0) begin
      fail("no media reset happened");
    end
    if (held_cycles == 0) begin
      fail("no update met its slot's write-back");
    end

    // drop writes back and empties every slot, so later reads fill again
    sweep(1'b1);
    check_media("drop");
    fills_before = fills_seen;
    for (int block = 0; block < 16; block++) begin
      send_read(line_of(block, $urandom_range(0, 31)));
    end
    wait_quiet(20000);
    if (fills_seen - fills_before != 16) begin
      fail($sformatf("%0d fills after the drop, expected 16", fills_seen - fills_before));
    end
    $display("drop done at cycle %0d", now);

    sweep(1'b0);
    check_media("final flush");

    if (order_checked == 0) begin
      fail("no stored entry was written back");
    end
    if (errors == 0) begin
      $display("PASS cdf_meta_tb: %0d cycles, %0d returns, %0d forwards, %0d releases, %0d fills, %0d write-backs, %0d media resets",
               now, returns_seen, forwards_seen, releases_seen, fills_seen, writebacks_seen, media_resets);
      $display("write-back order: %0d epochs, %0d stored entries checked, %0d cycles an update waited for a read-out",
               epochs_done, order_checked, held_cycles);
    end else begin
      $display("FAIL cdf_meta_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL cdf_meta_tb: timeout");
    $finish;
  end

endmodule
