// Media request sequencer: write-out buffer, ordered issue log, replay and response routing.
module cdf_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slice_id,
  input  logic [39:0]  region_base,

  input  logic         wo_valid,
  output logic         wo_ready,
  input  logic [24:0]  wo_block,
  input  logic [2:0]   wo_beat,
  input  logic [255:0] wo_data,
  input  logic         wo_limit,
  output logic         limit_acked,

  input  logic         limit_rd_valid,
  output logic         limit_rd_ready,
  output logic         limit_rsp_valid,

  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [24:0]  rd_block,
  input  logic [1:0]   rd_id,
  output logic         rd_rsp_valid,
  output logic [1:0]   rd_rsp_id,
  output logic [2:0]   rd_rsp_beat,
  output logic [255:0] rd_rsp_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [39:0]  fill_addr,
  input  logic [3:0]   fill_slot,
  output logic         fill_rsp_valid,
  input  logic         fill_rsp_ready,
  output logic [3:0]   fill_rsp_slot,
  output logic [2:0]   fill_rsp_beat,
  output logic [255:0] fill_rsp_data,

  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [39:0]  wb_addr,
  input  logic [2:0]   wb_beat,
  input  logic [255:0] wb_data,
  output logic         wb_acked,
  output logic [39:0]  wb_acked_addr,

  output logic         mreq_valid,
  input  logic         mreq_ready,
  output logic         mreq_write,
  output logic [39:0]  mreq_addr,
  output logic [7:0]   mreq_tag,
  output logic [255:0] mreq_data,
  output logic         mreq_last,
  input  logic         mrsp_valid,
  output logic         mrsp_ready,
  input  logic [7:0]   mrsp_tag,
  input  logic [255:0] mrsp_data,
  input  logic         mrsp_last,
  input  logic         mack_valid,
  input  logic [4:0]   mack_id,
  input  logic         media_replay,

  input  logic         epoch_change,
  input  logic         blocks_old,
  output logic         writes_old,

  output logic         writes_idle,
  output logic         stat_replay
);

  // Read index: owner read ids 0..3, fill slots 0..15, then the limit record
  localparam int READS = 21;
  localparam logic [4:0] LIMIT_INDEX = 5'd20;
  localparam logic [4:0] LIMIT_TAG = 5'd6;

  function automatic logic [4:0] read_tag(logic [4:0] index);
    if (index == LIMIT_INDEX) begin
      return LIMIT_TAG;
    end
    return (index < 5'd4) ? index + 5'd2 : index + 5'd12;
  endfunction

  // WRITE-OUT BUFFER STATE
  logic [1:0]   entry_busy;
  logic [1:0]   entry_meta;                  // holds a metadata write-back
  logic [1:0]   entry_limit;                 // holds the allocation limit record
  logic [1:0]   entry_loaded;                // all eight beats in
  logic [1:0]   entry_pushed;                // entered the issue log
  logic [1:0]   entry_acked;
  logic [1:0]   entry_old;                   // a data block that existed when the current epoch started
  logic [4:0]   entry_pos [2];
  logic [39:0]  entry_addr [2];
  logic [255:0] entry_front [2];             // the beat in front of the ring
  logic [255:0] entry_send [2];              // the beat that the next send takes
  logic [2:0]   entry_turn [2];              // ring steps since beat 0 was in front
  logic [1:0]   entry_realign;               // rotate back to beat 0 after a replay cut a burst

  logic wo_active;
  logic wo_entry;
  logic wb_active;
  logic wb_entry;

  // READ STATE
  logic [READS-1:0] read_busy;
  logic [4:0]       read_pos [READS];
  logic [1:0]       read_wait [READS];       // earlier writes of the same block not yet acked
  logic [2:0]       read_beat [READS];
  logic [39:0]      read_addr [READS];

  // ISSUE LOG
  logic [31:0] log_live;
  logic [31:0] log_write;
  logic [4:0]  log_index [32];
  logic [5:0]  head_ptr;
  logic [5:0]  issue_ptr;
  logic [5:0]  tail_ptr;

  // REQUEST STAGES
  logic        stage1_valid;
  logic        stage1_write;
  logic        stage1_base;                  // add the region base
  logic [4:0]  stage1_index;
  logic [39:0] stage1_addr;
  logic        stage2_valid;
  logic        stage2_write;
  logic [4:0]  stage2_index;
  logic [39:0] stage2_addr;
  logic        log_full;
  logic        stage2_push;
  logic        stage1_move;
  logic        stage1_open;

  assign log_full    = (tail_ptr[5] != head_ptr[5]) && (tail_ptr[4:0] == head_ptr[4:0]);
  assign stage2_push = stage2_valid && !log_full;
  assign stage1_move = stage1_valid && (!stage2_valid || stage2_push);
  assign stage1_open = !stage1_valid || stage1_move;

  // REQUEST ARBITRATION
  logic       free_any;
  logic       free_entry;
  logic [4:0] rd_index;
  logic [4:0] fill_index;
  logic [3:0] request;
  logic [3:0] grant;
  logic       grant_limit;
  logic [1:0] turn;

  assign free_any   = !(entry_busy[0] && entry_busy[1]);
  assign free_entry = entry_busy[0];
  assign rd_index   = {3'd0, rd_id};
  assign fill_index = {1'b0, fill_slot} + 5'd4;

  // Both entries share one load path. A write-back beat waits in a cycle that loads a write-out beat,
  // so the packer never waits for the metadata cache. A grant only claims the entry, and the first beat
  // loads in the next cycle, so the ring's load enable starts from flops.
  logic wo_loading;

  assign wo_loading = wo_valid && wo_active;

  assign request[0] = wo_valid && !wo_active && (wo_beat == 3'd0) && free_any;
  assign request[1] = wb_valid && !wb_active && (wb_beat == 3'd0) && free_any;
  assign request[2] = rd_valid && !read_busy[rd_index];
  assign request[3] = fill_valid && !read_busy[fill_index];

  // The limit read is asked for only while the packer waits for it after a reset, so it goes first
  assign grant_limit = stage1_open && limit_rd_valid && !read_busy[LIMIT_INDEX];

  always_comb begin
    grant = '0;
    if (stage1_open && !grant_limit) begin
      for (int k = 3; k >= 0; k--) begin
        if (request[2'(turn + 2'(k))]) begin
          grant = 4'b0001 << (turn + 2'(k));
        end
      end
    end
  end

  assign wo_ready   = wo_active;
  assign wb_ready   = wb_active && !wo_loading;
  assign rd_ready   = grant[2];
  assign fill_ready = grant[3];
  assign limit_rd_ready = grant_limit;

  // BEAT LOADING
  logic wo_fire;
  logic wb_fire;

  assign wo_fire = wo_valid && wo_ready;
  assign wb_fire = wb_valid && wb_ready;

  // Each entry is a ring of eight beats. A beat is loaded at the back, a beat leaves from the front, and
  // either step rotates the ring, so after eight steps beat 0 is in front again for a replay. This keeps
  // the media data select to one of two entries.
  localparam int STAGED_W = 51;           // write, last, addr, tag, entry

  logic [1:0]          send_step;
  logic [1:0]          send_step_q;
  logic [1:0]          realign_step;
  logic                staged_out;
  logic [STAGED_W-1:0] staged_head;
  logic [255:0]        load_data;

  assign load_data = wo_fire ? wo_data : wb_data;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic            load_here;
    logic            step;
    logic [255:0]    back_in;
    logic [2047:0]   ring;
    logic [2047:0]   ring_next;

    assign load_here = (wo_fire && (wo_entry == 1'(e))) || (wb_fire && (wb_entry == 1'(e)));
    assign back_in   = load_here ? load_data : entry_front[e];
    assign step      = load_here || send_step_q[e] || realign_step[e];
    assign ring_next = {back_in, ring[2047:256]};

    cdf_load_register #(
      .WIDTH(2048)
    ) u_ring (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (step),
      .d      (ring_next),
      .q      (ring)
    );

    assign entry_front[e] = ring[255:0];
    assign entry_send[e]  = send_step_q[e] ? ring[511:256] : ring[255:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_turn[e] <= '0;
      end else if (step) begin
        entry_turn[e] <= entry_turn[e] + 3'd1;
      end
    end
  end

  // A ring steps in the cycle after its beat leaves, so the ring's clock gates do not wait for mreq_ready.
  // Until the step, the beat behind the front is the next to leave. No load or realignment of an entry
  // meets a pending step, because an entry sends only once it is loaded and aligned.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_step_q <= '0;
    end else begin
      send_step_q <= send_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
      wo_active <= 1'b0;
      wo_entry <= 1'b0;
      wb_active <= 1'b0;
      wb_entry <= 1'b0;
    end else begin
      if (|grant) begin
        turn <= turn + 2'd1;
      end
      if (grant[0]) begin
        wo_active <= 1'b1;
        wo_entry <= free_entry;
      end else if (wo_fire && (wo_beat == 3'd7)) begin
        wo_active <= 1'b0;
      end
      if (grant[1]) begin
        wb_active <= 1'b1;
        wb_entry <= free_entry;
      end else if (wb_fire && (wb_beat == 3'd7)) begin
        wb_active <= 1'b0;
      end
    end
  end

  // STAGE 1
  logic        next_write;
  logic        next_base;
  logic [4:0]  next_index;
  logic [39:0] next_addr;

  always_comb begin
    next_write = grant[0] || grant[1];
    next_base  = grant[0] || grant[2] || grant_limit;
    next_index = {4'd0, free_entry};
    next_addr  = wb_addr;
    if (grant_limit) begin
      next_index = LIMIT_INDEX;
      next_addr  = 40'd0;
    end else if (grant[0]) begin
      next_addr = {15'd0, wo_block};
    end else if (grant[2]) begin
      next_index = rd_index;
      next_addr  = {15'd0, rd_block};
    end else if (grant[3]) begin
      next_index = fill_index;
      next_addr  = fill_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if ((|grant) || grant_limit) begin
      stage1_valid <= 1'b1;
    end else if (stage1_move) begin
      stage1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((|grant) || grant_limit) begin
      stage1_write <= next_write;
      stage1_base <= next_base;
      stage1_index <= next_index;
    end
  end

  cdf_load_register #(
    .WIDTH(40)
  ) u_stage1_addr (
    .clk    (clk),
    .scan_en(scan_en),
    .load   ((|grant) || grant_limit),
    .d      (next_addr),
    .q      (stage1_addr)
  );

  // STAGE 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (stage1_move) begin
      stage2_valid <= 1'b1;
    end else if (stage2_push) begin
      stage2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_move) begin
      stage2_write <= stage1_write;
      stage2_index <= stage1_index;
    end
  end

  cdf_load_register #(
    .WIDTH(40)
  ) u_stage2_addr (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (stage1_move),
    .d      (stage1_base ? region_base + stage1_addr : stage1_addr),
    .q      (stage2_addr)
  );

  // ACKNOWLEDGES
  logic [1:0] ack_now;
  logic [1:0] release_now;
  logic       burst_active;
  logic       burst_entry;
  logic [2:0] burst_beat;

  for (genvar e = 0; e < 2; e++) begin : g_ack
    assign ack_now[e] = mack_valid && (mack_id == 5'(e)) && entry_busy[e] && entry_pushed[e] && !entry_acked[e];
    assign release_now[e] = entry_busy[e] && entry_acked[e] && !(burst_active && (burst_entry == 1'(e)));
  end

  assign wb_acked      = |(ack_now & entry_meta);
  assign limit_acked   = |(ack_now & entry_limit);
  assign wb_acked_addr = entry_addr[mack_id[0]];
  assign writes_idle   = !(|entry_busy);

  // Hazard check against writes already in the log; a write acked in this cycle no longer counts
  logic [1:0] write_match;

  for (genvar e = 0; e < 2; e++) begin : g_match
    assign write_match[e] = entry_busy[e] && entry_pushed[e] && !entry_acked[e] && !ack_now[e]
                            && (entry_addr[e] == stage2_addr);
  end

  // EPOCH MARKS
  // A block that arrives while an open block of the owner is still marked is marked as well. Which block
  // is closing is not known here, and a mark too many only waits for an acknowledge that always comes.
  assign writes_old = |entry_old;

  for (genvar e = 0; e < 2; e++) begin : g_entry_old
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_old[e] <= 1'b0;
      end else if (grant[0] && (free_entry == 1'(e))) begin
        entry_old[e] <= !wo_limit && (blocks_old || epoch_change);
      end else if (grant[1] && (free_entry == 1'(e))) begin
        entry_old[e] <= 1'b0;
      end else if (ack_now[e]) begin
        entry_old[e] <= 1'b0;
      end else if (epoch_change && entry_busy[e] && !entry_meta[e] && !entry_limit[e] && !entry_acked[e]) begin
        entry_old[e] <= 1'b1;
      end
    end
  end

  // WRITE ENTRY STATE
  for (genvar e = 0; e < 2; e++) begin : g_entry_state
    logic pushed_here;

    assign send_step[e] = staged_out && staged_head[50] && (staged_head[0] == 1'(e));
    assign realign_step[e] = entry_realign[e] && (entry_turn[e] != 3'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_realign[e] <= 1'b0;
      end else if (media_replay) begin
        entry_realign[e] <= entry_busy[e] && entry_loaded[e];
      end else if (entry_turn[e] == 3'd0) begin
        entry_realign[e] <= 1'b0;
      end
    end

    assign pushed_here = stage2_push && stage2_write && (stage2_index[0] == 1'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_busy[e] <= 1'b0;
        entry_meta[e] <= 1'b0;
        entry_limit[e] <= 1'b0;
        entry_loaded[e] <= 1'b0;
        entry_pushed[e] <= 1'b0;
        entry_acked[e] <= 1'b0;
      end else begin
        if ((grant[0] || grant[1]) && (free_entry == 1'(e))) begin
          entry_busy[e] <= 1'b1;
          entry_meta[e] <= grant[1];
          entry_limit[e] <= grant[0] && wo_limit;
          entry_loaded[e] <= 1'b0;
          entry_pushed[e] <= 1'b0;
          entry_acked[e] <= 1'b0;
        end else if (release_now[e]) begin
          entry_busy[e] <= 1'b0;
        end
        if ((wo_fire && (wo_entry == 1'(e)) && (wo_beat == 3'd7))
            || (wb_fire && (wb_entry == 1'(e)) && (wb_beat == 3'd7))) begin
          entry_loaded[e] <= 1'b1;
        end
        if (pushed_here) begin
          entry_pushed[e] <= 1'b1;
        end
        if (ack_now[e]) begin
          entry_acked[e] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pushed_here) begin
        entry_pos[e] <= tail_ptr[4:0];
      end
    end

    cdf_load_register #(
      .WIDTH(40)
    ) u_addr (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (pushed_here),
      .d      (stage2_addr),
      .q      (entry_addr[e])
    );
  end

  // RESPONSE DECODE
  logic [4:0] resp_id;
  logic       resp_owner;
  logic       resp_fill;
  logic [4:0] resp_index;
  logic       resp_live;
  logic       resp_done;
  logic [2:0] resp_beat;

  assign resp_id    = mrsp_tag[4:0];
  logic       resp_limit;

  assign resp_owner = (resp_id >= 5'd2) && (resp_id <= 5'd5);
  assign resp_fill  = resp_id[4];
  assign resp_limit = (resp_id == LIMIT_TAG);
  assign resp_index = resp_fill ? {1'b0, resp_id[3:0]} + 5'd4 : (resp_limit ? LIMIT_INDEX : resp_id - 5'd2);
  assign resp_live  = mrsp_valid && (resp_owner || resp_fill || resp_limit) && read_busy[resp_index];
  assign resp_done  = resp_live && mrsp_last;
  assign resp_beat  = read_beat[resp_index];

  assign rd_rsp_valid = resp_live && resp_owner;
  assign rd_rsp_id    = resp_index[1:0];
  assign rd_rsp_beat  = resp_beat;
  assign rd_rsp_data  = mrsp_data;

  assign limit_rsp_valid = resp_live && resp_limit && (resp_beat == 3'd0);

  // READ STATE UPDATE
  for (genvar r = 0; r < READS; r++) begin : g_read
    logic pushed_here;
    logic granted_here;
    logic answered_here;

    assign pushed_here   = stage2_push && !stage2_write && (stage2_index == 5'(r));
    assign granted_here  = (grant[2] && (rd_index == 5'(r))) || (grant[3] && (fill_index == 5'(r)))
                           || (grant_limit && (LIMIT_INDEX == 5'(r)));
    assign answered_here = resp_live && (resp_index == 5'(r));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_busy[r] <= 1'b0;
        read_wait[r] <= 2'b00;
        read_beat[r] <= 3'd0;
      end else begin
        if (granted_here) begin
          read_busy[r] <= 1'b1;
        end else if (answered_here && mrsp_last) begin
          read_busy[r] <= 1'b0;
        end
        if (pushed_here) begin
          read_wait[r] <= write_match;
        end else begin
          read_wait[r] <= read_wait[r] & ~ack_now;
        end
        if (media_replay) begin
          read_beat[r] <= 3'd0;
        end else if (answered_here) begin
          read_beat[r] <= mrsp_last ? 3'd0 : read_beat[r] + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pushed_here) begin
        read_pos[r] <= tail_ptr[4:0];
      end
    end

    cdf_load_register #(
      .WIDTH(40)
    ) u_addr (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (pushed_here),
      .d      (stage2_addr),
      .q      (read_addr[r])
    );
  end

  // ISSUE
  logic [4:0] issue_slot;
  logic       issue_pending;
  logic       issue_live;
  logic       issue_is_write;
  logic [4:0] issue_index;
  logic       out_room;
  logic       issue_skip;
  logic       start_write;
  logic       start_read;
  logic       next_beat;
  logic       head_retire;

  assign issue_slot     = issue_ptr[4:0];
  assign issue_pending  = (issue_ptr != tail_ptr) && !burst_active && !media_replay;
  assign issue_live     = log_live[issue_slot];

  // The kind and index of the entry at the issue pointer are kept in flops, loaded from the entry the
  // pointer moves to, so the issue decision starts from registers rather than from the log
  logic [5:0] issue_next_ptr;
  logic [5:0] issue_entry_next;

  assign issue_next_ptr = issue_ptr + 6'd1;

  always_comb begin
    if (media_replay) begin
      issue_entry_next = (stage2_push && (tail_ptr == head_ptr)) ? {stage2_write, stage2_index}
                                                                 : {log_write[head_ptr[4:0]], log_index[head_ptr[4:0]]};
    end else if (issue_skip || start_write || start_read) begin
      issue_entry_next = (stage2_push && (tail_ptr == issue_next_ptr)) ? {stage2_write, stage2_index}
                                                                       : {log_write[issue_next_ptr[4:0]],
                                                                          log_index[issue_next_ptr[4:0]]};
    end else begin
      issue_entry_next = (stage2_push && (tail_ptr == issue_ptr)) ? {stage2_write, stage2_index}
                                                                  : {issue_is_write, issue_index};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_is_write <= 1'b0;
      issue_index <= '0;
    end else begin
      {issue_is_write, issue_index} <= issue_entry_next;
    end
  end
  assign issue_skip     = issue_pending && !issue_live;
  assign start_write    = issue_pending && issue_live && issue_is_write && entry_loaded[issue_index[0]]
                          && !entry_realign[issue_index[0]];
  assign start_read     = issue_pending && issue_live && !issue_is_write && (read_wait[issue_index] == 2'b00)
                          && out_room;
  assign next_beat      = burst_active && out_room && !media_replay;
  assign head_retire    = (head_ptr != issue_ptr) && !log_live[head_ptr[4:0]] && !media_replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= '0;
      issue_ptr <= '0;
      tail_ptr <= '0;
    end else begin
      if (stage2_push) begin
        tail_ptr <= tail_ptr + 6'd1;
      end
      if (media_replay) begin
        issue_ptr <= head_ptr;
      end else if (issue_skip || start_write || start_read) begin
        issue_ptr <= issue_next_ptr;
      end
      if (head_retire) begin
        head_ptr <= head_ptr + 6'd1;
      end
    end
  end

  // Log entries leave on their write's acknowledge or their read's last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_live <= '0;
    end else begin
      for (int k = 0; k < 32; k++) begin
        if (stage2_push && (tail_ptr[4:0] == 5'(k))) begin
          log_live[k] <= 1'b1;
        end else if ((ack_now[0] && (entry_pos[0] == 5'(k))) || (ack_now[1] && (entry_pos[1] == 5'(k)))
                     || (resp_done && (read_pos[resp_index] == 5'(k)))) begin
          log_live[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_push) begin
      log_write[tail_ptr[4:0]] <= stage2_write;
      log_index[tail_ptr[4:0]] <= stage2_index;
    end
  end

  // BURST STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_entry <= 1'b0;
      burst_beat <= 3'd0;
    end else if (media_replay) begin
      burst_active <= 1'b0;
    end else if (start_write) begin
      burst_active <= 1'b1;
      burst_entry <= issue_index[0];
      burst_beat <= 3'd0;
    end else if (next_beat) begin
      burst_active <= (burst_beat != 3'd7);
      burst_beat <= burst_beat + 3'd1;
    end
  end

  // OUTPUT STAGE
  // Requests wait in two staging slots ahead of the port register. A slot is filled only while one is free
  // without counting this cycle's transfer, so mreq_ready reaches only the port register and the slot count,
  // and the issue logic sees the transfer one cycle later through that count.
  logic [STAGED_W-1:0] staged [2];
  logic [STAGED_W-1:0] staged_next;
  logic [1:0]          staged_count;
  logic                staged_in;
  logic                stage_write_ptr;
  logic                stage_read_ptr;
  logic                port_open;

  assign staged_next = burst_active ? {1'b1, burst_beat == 3'd7, entry_addr[burst_entry], slice_id, 4'd0, burst_entry,
                                       burst_entry}
                                    : {1'b0, 1'b1, read_addr[issue_index], slice_id, read_tag(issue_index), 1'b0};

  logic                staged_ready;

  assign out_room     = (staged_count != 2'd2);
  assign staged_in    = start_read || next_beat;
  assign staged_ready = (staged_count != 2'd0) && !media_replay;
  assign port_open    = !mreq_valid || mreq_ready;
  assign staged_head  = staged[stage_read_ptr];

  // mreq_ready arrives 450 ps into the cycle and must still reach every bit of the data register through
  // its buffer tree, so the transfer decision is one kit gate from the pin. The gate is instantiated
  // because synthesis would otherwise fold the pin into the deeper logic of the register's load.
  OA22x2_ASAP7_75t_L u_staged_out (
    .A1(mreq_ready),
    .A2(!mreq_valid),
    .B1(staged_ready),
    .B2(staged_ready),
    .Y (staged_out)
  );

  for (genvar k = 0; k < 2; k++) begin : g_staged
    cdf_load_register #(
      .WIDTH(STAGED_W)
    ) u_slot (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (staged_in && (stage_write_ptr == 1'(k))),
      .d      (staged_next),
      .q      (staged[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_count <= 2'd0;
      stage_write_ptr <= 1'b0;
      stage_read_ptr <= 1'b0;
    end else if (media_replay) begin
      staged_count <= 2'd0;
      stage_write_ptr <= 1'b0;
      stage_read_ptr <= 1'b0;
    end else begin
      staged_count <= staged_count + 2'(staged_in) - 2'(staged_out);
      if (staged_in) begin
        stage_write_ptr <= !stage_write_ptr;
      end
      if (staged_out) begin
        stage_read_ptr <= !stage_read_ptr;
      end
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_valid <= 1'b0;
    end else if (media_replay) begin
      mreq_valid <= 1'b0;
    end else if (port_open) begin
      mreq_valid <= (staged_count != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_write <= 1'b0;
      mreq_last <= 1'b0;
    end else if (staged_out) begin
      mreq_write <= staged_head[50];
      mreq_last <= staged_head[49];
    end
  end

  cdf_load_register #(
    .WIDTH(48)
  ) u_header (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (staged_out),
    .d      (staged_head[48:1]),
    .q      ({mreq_addr, mreq_tag})
  );

  // The data register's clock gate opens for a staged write beat, and the transfer decision then selects
  // the new beat or the held one. An enable from mreq_ready would see the port's input budget against the
  // gate's early clock. The new beat is chosen from registers, and each group of 32 bits takes the decision
  // from a copy of the kit gate of its own, so that placement can put each copy beside its group and the
  // pin's tree reaches eight gates instead of 256 selects.
  localparam int TAKE_COPIES = 8;
  localparam int TAKE_BITS = 256 / TAKE_COPIES;

  logic                   data_gate;
  logic [TAKE_COPIES-1:0] data_take;
  logic [255:0]           data_offer;
  logic [255:0]           data_next;

  assign data_gate  = (staged_count != 2'd0) && staged_head[50];
  assign data_offer = staged_head[0] ? entry_send[1] : entry_send[0];

  for (genvar k = 0; k < TAKE_COPIES; k++) begin : g_data_take
    OA22x2_ASAP7_75t_L u_take (
      .A1(mreq_ready),
      .A2(!mreq_valid),
      .B1(staged_ready),
      .B2(staged_ready),
      .Y (data_take[k])
    );

    assign data_next[k*TAKE_BITS +: TAKE_BITS] = data_take[k] ? data_offer[k*TAKE_BITS +: TAKE_BITS]
                                                              : mreq_data[k*TAKE_BITS +: TAKE_BITS];
  end

  cdf_load_register #(
    .WIDTH(256)
  ) u_data (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (data_gate),
    .d      (data_next),
    .q      (mreq_data)
  );

  // FILL RESPONSES
  // A fill beat that the home cannot take waits here. The home takes a beat only in the cycle after it is
  // offered, so every beat passes through this queue.
  logic         fill_beat_in;
  logic         fill_queue_empty;
  logic         fill_queue_full;
  logic         fill_queue_push;
  logic         fill_queue_pop;
  logic [262:0] fill_queue_head;
  logic [1:0]   fill_held;                  // beats in the queue
  logic [1:0]   fill_held_next;

  assign fill_beat_in    = resp_live && resp_fill;
  assign fill_queue_pop  = !fill_queue_empty && fill_rsp_ready;
  assign fill_queue_push = fill_beat_in && !(fill_queue_empty && fill_rsp_ready);

  cdf_fifo #(
    .WIDTH(263),
    .DEPTH(2)
  ) u_fill_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (fill_queue_push),
    .push_data({resp_id[3:0], resp_beat, mrsp_data}),
    .pop      (fill_queue_pop),
    .head_data(fill_queue_head),
    .empty    (fill_queue_empty),
    .full     (fill_queue_full)
  );

  assign fill_rsp_valid = !fill_queue_empty || fill_beat_in;
  assign fill_rsp_slot  = fill_queue_empty ? resp_id[3:0] : fill_queue_head[262:259];
  assign fill_rsp_beat  = fill_queue_empty ? resp_beat : fill_queue_head[258:256];
  assign fill_rsp_data  = fill_queue_empty ? mrsp_data : fill_queue_head[255:0];

  // Ready is registered, so a beat may still arrive in the cycle in which it falls. Ready is raised only
  // while the beats held after this cycle and the one that may arrive in it leave room for one more, which
  // bounds the queue at two beats.
  assign fill_held_next = fill_held + 2'(fill_queue_push) - 2'(fill_queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_held <= 2'd0;
      mrsp_ready <= 1'b0;
    end else begin
      fill_held <= fill_held_next;
      mrsp_ready <= (fill_held_next == 2'd0) || ((fill_held_next == 2'd1) && !mrsp_ready);
    end
  end

  assign stat_replay = media_replay;

  logic unused_inputs;

  assign unused_inputs = fill_queue_full ^ (^mrsp_tag[7:5]);

endmodule
