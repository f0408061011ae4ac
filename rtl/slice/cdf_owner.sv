// Owner side of a slice: deduplication, compression, packing and read service of the lines it owns.
module cdf_owner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  logic [24:0]  region_size,
  input  logic         region_moved,
  input  logic         scan_en,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [4:0]   wr_rid,
  input  logic [39:0]  wr_addr,
  input  logic [2:0]   wr_home,
  input  logic [31:0]  wr_crc,
  input  logic [511:0] wr_data,

  input  logic         rel_valid,
  output logic         rel_ready,
  input  logic [7:0]   rel_set,
  input  logic [1:0]   rel_way,
  input  logic [35:0]  rel_ptr,

  input  logic         fwd_valid,
  output logic         fwd_ready,
  input  logic [4:0]   fwd_rid,
  input  logic [35:0]  fwd_ptr,

  input  logic         flush_start,
  output logic         flush_closed,

  input  logic         epoch_change,
  input  logic         write_marked,
  output logic         blocks_old,

  output logic         upd_valid,
  input  logic         upd_ready,
  output logic [2:0]   upd_dst,
  output logic [4:0]   upd_rid,
  output logic [39:0]  upd_addr,
  output logic [63:0]  upd_entry,

  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [4:0]   ret_rid,
  output logic [1:0]   ret_status,
  output logic [511:0] ret_data,

  output logic         wo_valid,
  input  logic         wo_ready,
  output logic [24:0]  wo_block,
  output logic [2:0]   wo_beat,
  output logic [255:0] wo_data,
  output logic         wo_limit,
  input  logic         limit_acked,

  output logic         limit_rd_valid,
  input  logic         limit_rd_ready,
  input  logic         limit_rsp_valid,
  input  logic [24:0]  limit_rsp_value,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [24:0]  rd_block,
  output logic [1:0]   rd_id,
  input  logic         rd_rsp_valid,
  input  logic [1:0]   rd_rsp_id,
  input  logic [2:0]   rd_rsp_beat,
  input  logic [255:0] rd_rsp_data,

  output logic         stat_stored,
  output logic         stat_dedup,
  output logic         stat_mismatch,
  output logic         stat_release,
  output logic         stat_rel_zero,
  output logic         stat_stale,
  output logic [24:0]  alloc_next,

  input  logic         bist_start,
  output logic         bist_done,
  output logic [4:0]   bist_fail
);

  import cdf_pkg::*;

  localparam logic [1:0] SOURCE_PACK_STAGE = 2'd0;

  // PACKER RESULT
  logic        done_valid;
  logic        done_nospace;
  logic [35:0] done_ptr;
  logic        pack_done;
  logic        nospace_valid;
  logic        nospace_ready;

  // INTAKE
  // A zero line takes no table entry, so its lookup result is never used
  logic       lookup_ready;
  logic       accept;
  logic       wr_zero;
  logic [1:0] meta_count;
  logic       compress_hold;
  logic       compress_ready;
  logic       packer_bist_busy;
  logic       outcome_room;

  assign wr_zero = (wr_data == '0);
  assign wr_ready = lookup_ready && (meta_count != 2'd2) && !compress_hold && compress_ready && !packer_bist_busy
                    && outcome_room;
  assign accept = wr_valid && wr_ready;

  // FINGERPRINT TABLE
  logic             result_valid;
  logic             result_hit;
  logic             result_insert;
  logic [1:0]       result_way;
  logic [1:0]       result_index;
  logic [3:0]       entry_ptr_known;
  logic [3:0]       entry_claim_failed;
  logic [3:0][35:0] entry_ptr;
  logic             place_valid;
  logic [1:0]       place_index;
  logic             commit_valid;
  logic [1:0]       commit_index;
  logic [3:0]       release_mask;
  logic [3:0]       confirm_release;
  logic             table_bist_done;
  logic [3:0]       table_bist_fail;

  cdf_fp_table u_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lookup_valid      (wr_valid),
    .lookup_accept     (accept && !wr_zero),
    .lookup_set        (crc_set(wr_crc)),
    .lookup_pfp        (crc_pfp(wr_crc)),
    .lookup_ready      (lookup_ready),
    .result_valid      (result_valid),
    .result_hit        (result_hit),
    .result_insert     (result_insert),
    .result_way        (result_way),
    .result_index      (result_index),
    .entry_ptr_known   (entry_ptr_known),
    .entry_claim_failed(entry_claim_failed),
    .entry_ptr         (entry_ptr),
    .place_valid       (place_valid),
    .place_index       (place_index),
    .place_ptr         (done_ptr),
    .commit_valid      (commit_valid),
    .commit_index      (commit_index),
    .release_mask      (release_mask),
    .rel_valid         (rel_valid),
    .rel_ready         (rel_ready),
    .rel_set           (rel_set),
    .rel_way           (rel_way),
    .rel_ptr           (rel_ptr),
    .stat_release      (stat_release),
    .stat_rel_zero     (stat_rel_zero),
    .stat_stale        (stat_stale),
    .bist_start        (bist_start),
    .bist_done         (table_bist_done),
    .bist_fail         (table_bist_fail)
  );

  // COMPRESSOR
  logic         s3_valid;
  logic         s3_zero;
  logic [2:0]   s3_class;
  logic [6:0]   s3_size;
  logic [511:0] s3_bytes;

  cdf_compressor u_compressor (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .hold     (compress_hold),
    .in_offer (wr_valid),
    .in_valid (accept),
    .in_ready (compress_ready),
    .in_line  (wr_data),
    .out_valid(s3_valid),
    .out_zero (s3_zero),
    .out_class(s3_class),
    .out_size (s3_size),
    .out_bytes(s3_bytes)
  );

  // LINE FIFO
  // The compressor may hold while the lookup runs on, so line fields wait here in order until S3
  logic            meta_write;
  logic            meta_read;
  logic            slot_s1;
  logic            slot_s2;
  logic [1:0][4:0]  meta_rid;
  logic [1:0][39:0] meta_addr;
  logic [1:0][2:0]  meta_home;
  logic [1:0][7:0]  meta_set;
  logic [1:0]       meta_hit;
  logic [1:0]       meta_insert;
  logic [1:0][1:0]  meta_way;
  logic [1:0][1:0]  meta_index;
  logic             s3_take;



  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_write <= 1'b0;
      meta_read <= 1'b0;
      meta_count <= '0;
    end else begin
      if (accept) begin
        meta_write <= !meta_write;
      end
      if (s3_take) begin
        meta_read <= !meta_read;
      end
      meta_count <= meta_count + 2'(accept) - 2'(s3_take);
    end
  end

  always_ff @(posedge clk) begin
    slot_s1 <= meta_write;
    slot_s2 <= slot_s1;
  end

  // The free slot takes every offered write's fields, taken or not, so its clock gate does not wait for
  // wr_ready. A slot is free while fewer than two lines are held.
  for (genvar m = 0; m < 2; m++) begin : g_meta
    logic meta_clock;

    cdf_clock_gate u_meta_gate (
      .clk      (clk),
      .enable   (wr_valid && (meta_count != 2'd2) && (meta_write == 1'(m))),
      .scan_en  (scan_en),
      .gated_clk(meta_clock)
    );

    logic [4:0]  stored_rid;
    logic [39:0] stored_addr;
    logic [2:0]  stored_home;
    logic [7:0]  stored_set;

    always_ff @(posedge meta_clock) begin
      stored_rid <= wr_rid;
      stored_addr <= wr_addr;
      stored_home <= wr_home;
      stored_set <= crc_set(wr_crc);
    end

    assign meta_rid[m] = stored_rid;
    assign meta_addr[m] = stored_addr;
    assign meta_home[m] = stored_home;
    assign meta_set[m] = stored_set;

    always_ff @(posedge clk) begin
      if (result_valid && (slot_s2 == 1'(m))) begin
        meta_hit[m] <= result_hit;
        meta_insert[m] <= result_insert;
        meta_way[m] <= result_way;
        meta_index[m] <= result_index;
      end
    end
  end

  logic       head_hit;
  logic       head_insert;
  logic [1:0] head_index;

  assign head_hit = meta_hit[meta_read];
  assign head_insert = meta_insert[meta_read];
  assign head_index = meta_index[meta_read];

  // S3 DISPATCH
  logic s3_to_confirm;
  logic s3_to_packer;
  logic zero_request;
  logic confirm_ready;
  logic zero_grant;
  logic stage_free;
  logic stage_load;

  assign s3_to_confirm = s3_valid && !s3_zero && head_hit;
  assign s3_to_packer = s3_valid && !s3_zero && !head_hit;
  assign zero_request = s3_valid && s3_zero;
  assign stage_load = s3_to_packer && stage_free;
  assign s3_take = (s3_to_confirm && confirm_ready) || (zero_request && zero_grant) || stage_load;
  assign compress_hold = s3_valid && !s3_take;

  // PACK STAGE
  // A miss leaves S3 at once, so the compressor does not hold while the packer looks up its class
  logic         stage_valid;
  logic         stage_done;
  logic         stage_insert;
  logic [1:0]   stage_index;
  logic [2:0]   stage_class;
  logic [6:0]   stage_size;
  logic [511:0] stage_bytes;
  logic [4:0]   stage_rid;
  logic [39:0]  stage_addr;
  logic [2:0]   stage_home;
  logic [7:0]   stage_set;
  logic [1:0]   stage_way;
  logic         stage_clock;

  assign stage_free = !stage_valid || stage_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= stage_load;
    end
  end

  cdf_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (stage_load),
    .scan_en  (scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_insert <= head_insert;
    stage_index <= head_index;
    stage_class <= s3_class;
    stage_size <= s3_size;
    stage_bytes <= s3_bytes;
    stage_rid <= meta_rid[meta_read];
    stage_addr <= meta_addr[meta_read];
    stage_home <= meta_home[meta_read];
    stage_set <= meta_set[meta_read];
    stage_way <= meta_way[meta_read];
  end

  // CONFIRMATION
  logic [1:0]        confirm_fetch_start;
  logic [1:0][35:0]  confirm_fetch_ptr;
  logic [3:0]        fetch_idle;
  logic              fetch_out_valid;
  logic [1:0]        fetch_out_id;
  logic [2:0]        fetch_out_class;
  logic [511:0]      fetch_out_bytes;
  logic              confirm_upd_request;
  logic              confirm_upd_grant;
  logic [4:0]        confirm_upd_rid;
  logic [39:0]       confirm_upd_addr;
  logic [2:0]        confirm_upd_home;
  logic [7:0]        confirm_upd_set;
  logic [1:0]        confirm_upd_way;
  logic [35:0]       confirm_upd_ptr;
  logic [1:0]        confirm_pack_request;
  logic [1:0]        confirm_pack_done;
  logic [1:0][4:0]   confirm_rid;
  logic [1:0][39:0]  confirm_addr;
  logic [1:0][2:0]   confirm_home;
  logic [1:0][7:0]   confirm_set;
  logic [1:0][1:0]   confirm_way;
  logic [1:0][2:0]   confirm_class;
  logic [1:0][6:0]   confirm_size;
  logic [1:0][511:0] confirm_bytes;

  cdf_confirm u_confirm (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .load_valid        (s3_to_confirm),
    .load_ready        (confirm_ready),
    .load_rid          (meta_rid[meta_read]),
    .load_addr         (meta_addr[meta_read]),
    .load_home         (meta_home[meta_read]),
    .load_set          (meta_set[meta_read]),
    .load_way          (meta_way[meta_read]),
    .load_index        (head_index),
    .load_class        (s3_class),
    .load_size         (s3_size),
    .load_bytes        (s3_bytes),
    .entry_ptr_known   (entry_ptr_known),
    .entry_claim_failed(entry_claim_failed),
    .entry_ptr         (entry_ptr),
    .release_mask      (confirm_release),
    .fetch_start       (confirm_fetch_start),
    .fetch_ptr         (confirm_fetch_ptr),
    .fetch_idle        (fetch_idle[1:0]),
    .fetch_out_valid   (fetch_out_valid),
    .fetch_out_id      (fetch_out_id),
    .fetch_out_bytes   (fetch_out_bytes),
    .upd_request       (confirm_upd_request),
    .upd_grant         (confirm_upd_grant),
    .upd_rid           (confirm_upd_rid),
    .upd_addr          (confirm_upd_addr),
    .upd_home          (confirm_upd_home),
    .upd_set           (confirm_upd_set),
    .upd_way           (confirm_upd_way),
    .upd_ptr           (confirm_upd_ptr),
    .commit_valid      (commit_valid),
    .commit_index      (commit_index),
    .pack_request      (confirm_pack_request),
    .pack_done         (confirm_pack_done),
    .line_rid          (confirm_rid),
    .line_addr         (confirm_addr),
    .line_home         (confirm_home),
    .line_set          (confirm_set),
    .line_way          (confirm_way),
    .line_class        (confirm_class),
    .line_size         (confirm_size),
    .line_bytes        (confirm_bytes),
    .stat_mismatch     (stat_mismatch)
  );

  // PACKER SOURCE
  // A source stays selected from the packer's first look at the line until its result is taken
  logic         pack_busy;
  logic [1:0]   pack_source_held;
  logic [1:0]   pack_source;
  logic         pack_valid;
  logic [2:0]   pack_class;
  logic [6:0]   pack_size;
  logic [511:0] pack_bytes;
  logic [4:0]   pack_rid;
  logic [39:0]  pack_addr;
  logic [2:0]   pack_home;
  logic [7:0]   pack_set;
  logic [1:0]   pack_way;

  always_comb begin
    if (pack_busy) begin
      pack_source = pack_source_held;
    end else if (confirm_pack_request[0]) begin
      pack_source = 2'd1;
    end else if (confirm_pack_request[1]) begin
      pack_source = 2'd2;
    end else begin
      pack_source = SOURCE_PACK_STAGE;
    end
    pack_valid = pack_busy || (|confirm_pack_request) || stage_valid;

    if (pack_source == SOURCE_PACK_STAGE) begin
      pack_class = stage_class;
      pack_size = stage_size;
      pack_rid = stage_rid;
      pack_addr = stage_addr;
      pack_home = stage_home;
      pack_set = stage_set;
      pack_way = stage_way;
    end else begin
      pack_class = confirm_class[pack_source[1]];
      pack_size = confirm_size[pack_source[1]];
      pack_rid = confirm_rid[pack_source[1]];
      pack_addr = confirm_addr[pack_source[1]];
      pack_home = confirm_home[pack_source[1]];
      pack_set = confirm_set[pack_source[1]];
      pack_way = confirm_way[pack_source[1]];
    end
  end

  // The packer reads a line's bytes only while it places the line (its PLACE_FIRST and PLACE_SECOND
  // states), which it enters from its first look at the line, so the source is held by then. The
  // bytes are therefore selected by the held source alone, and the 512 bits of that select no longer
  // hang behind the confirm stage's request logic.
  // Each group of 32 bits takes the held source from a copy of its own, which placement puts beside the
  // group, because one register steering all 512 bits grew a buffer tree that routing made too slow. The
  // kit cells are instantiated because synthesis would merge the copies into the held source.
  localparam int SOURCE_COPIES = 16;
  localparam int SOURCE_BITS = 512 / SOURCE_COPIES;

  logic [1:0]                    source_next;
  logic [SOURCE_COPIES-1:0][1:0] source_copy_n;

  assign source_next = rst_n ? pack_source : SOURCE_PACK_STAGE;

  for (genvar k = 0; k < SOURCE_COPIES; k++) begin : g_source_copy
    for (genvar b = 0; b < 2; b++) begin : g_bit
      DFFHQNx1_ASAP7_75t_L u_copy (
        .CLK(clk),
        .D  (source_next[b]),
        .QN (source_copy_n[k][b])
      );
    end
  end

  always_comb begin
    for (int k = 0; k < SOURCE_COPIES; k++) begin
      if (source_copy_n[k] == ~SOURCE_PACK_STAGE) begin
        pack_bytes[k*SOURCE_BITS +: SOURCE_BITS] = stage_bytes[k*SOURCE_BITS +: SOURCE_BITS];
      end else begin
        pack_bytes[k*SOURCE_BITS +: SOURCE_BITS] = confirm_bytes[!source_copy_n[k][1]][k*SOURCE_BITS +: SOURCE_BITS];
      end
    end
  end

  assign pack_done = done_valid;
  assign stage_done = pack_done && (pack_source == SOURCE_PACK_STAGE);
  assign confirm_pack_done[0] = pack_done && (pack_source == 2'd1);
  assign confirm_pack_done[1] = pack_done && (pack_source == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_busy <= 1'b0;
      pack_source_held <= SOURCE_PACK_STAGE;
    end else begin
      pack_busy <= pack_valid && !pack_done;
      pack_source_held <= pack_source;
    end
  end

  // PACKER
  logic             packer_fetch_valid;
  logic             packer_fetch_ready;
  logic [1:0]       packer_fetch_id;
  logic [35:0]      packer_fetch_ptr;
  logic             packer_rsp_valid;
  logic             packer_rsp_ready;
  logic [1:0]       packer_rsp_id;
  logic             packer_rsp_closed;
  logic             packer_rsp_high;
  logic             packer_rsp_last;
  logic [255:0]     packer_rsp_data;
  logic             packer_bist_done;
  logic             packer_bist_fail;

  cdf_packer u_packer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .region_size     (region_size),
    .region_moved    (region_moved),
    .line_valid      (pack_valid),
    .line_class      (pack_class),
    .line_size       (pack_size),
    .line_bytes      (pack_bytes),
    .done_valid      (done_valid),
    .done_ready      (1'b1),
    .done_nospace    (done_nospace),
    .done_ptr        (done_ptr),
    .fetch_valid     (packer_fetch_valid),
    .fetch_ready     (packer_fetch_ready),
    .fetch_id        (packer_fetch_id),
    .fetch_ptr       (packer_fetch_ptr),
    .fetch_rsp_valid (packer_rsp_valid),
    .fetch_rsp_ready (packer_rsp_ready),
    .fetch_rsp_id    (packer_rsp_id),
    .fetch_rsp_closed(packer_rsp_closed),
    .fetch_rsp_high  (packer_rsp_high),
    .fetch_rsp_last  (packer_rsp_last),
    .fetch_rsp_data  (packer_rsp_data),
    .wo_valid        (wo_valid),
    .wo_ready        (wo_ready),
    .wo_block        (wo_block),
    .wo_beat         (wo_beat),
    .wo_data         (wo_data),
    .wo_limit        (wo_limit),
    .limit_acked     (limit_acked),
    .limit_rd_valid  (limit_rd_valid),
    .limit_rd_ready  (limit_rd_ready),
    .limit_rsp_valid (limit_rsp_valid),
    .limit_rsp_value (limit_rsp_value),
    .flush_start     (flush_start),
    .flush_closed    (flush_closed),
    .epoch_change    (epoch_change),
    .write_marked    (write_marked),
    .blocks_old      (blocks_old),
    .stat_stored     (stat_stored),
    .alloc_next      (alloc_next),
    .bist_start      (bist_start),
    .bist_busy       (packer_bist_busy),
    .bist_done       (packer_bist_done),
    .bist_fail       (packer_bist_fail)
  );

  // TABLE EVENTS
  logic [3:0] nospace_release;

  always_comb begin
    nospace_release = '0;
    nospace_release[stage_index] = stage_done && done_nospace && stage_insert;
  end

  assign place_valid = stage_done && !done_nospace && stage_insert;
  assign place_index = stage_index;
  assign release_mask = confirm_release | nospace_release;

  // FETCH
  logic [1:0]       service_fetch_start;
  logic [1:0][35:0] service_fetch_ptr;
  logic             service_read_ready;

  cdf_fetch u_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           ({service_fetch_start, confirm_fetch_start}),
    .request_ptr     ({service_fetch_ptr, confirm_fetch_ptr}),
    .idle            (fetch_idle),
    .packer_valid    (packer_fetch_valid),
    .packer_ready    (packer_fetch_ready),
    .packer_id       (packer_fetch_id),
    .packer_ptr      (packer_fetch_ptr),
    .packer_rsp_valid(packer_rsp_valid),
    .packer_rsp_ready(packer_rsp_ready),
    .packer_rsp_id   (packer_rsp_id),
    .packer_rsp_closed(packer_rsp_closed),
    .packer_rsp_high (packer_rsp_high),
    .packer_rsp_last (packer_rsp_last),
    .packer_rsp_data (packer_rsp_data),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_block        (rd_block),
    .rd_id           (rd_id),
    .rd_rsp_valid    (rd_rsp_valid),
    .rd_rsp_id       (rd_rsp_id),
    .rd_rsp_beat     (rd_rsp_beat),
    .rd_rsp_data     (rd_rsp_data),
    .out_valid       (fetch_out_valid),
    .out_id          (fetch_out_id),
    .out_class       (fetch_out_class),
    .out_bytes       (fetch_out_bytes),
    .read_ready      (service_read_ready)
  );

  // READ SERVICE AND RETURNS
  cdf_read_service u_read_service (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fwd_valid      (fwd_valid),
    .fwd_ready      (fwd_ready),
    .fwd_rid        (fwd_rid),
    .fwd_ptr        (fwd_ptr),
    .fetch_start    (service_fetch_start),
    .fetch_ptr      (service_fetch_ptr),
    .fetch_idle     (fetch_idle[3:2]),
    .fetch_out_valid(fetch_out_valid),
    .fetch_out_id   (fetch_out_id),
    .fetch_out_class(fetch_out_class),
    .fetch_out_bytes(fetch_out_bytes),
    .read_ready     (service_read_ready),
    .nospace_valid  (nospace_valid),
    .nospace_ready  (nospace_ready),
    .nospace_rid    (upd_rid),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_rid        (ret_rid),
    .ret_status     (ret_status),
    .ret_data       (ret_data)
  );

  // OUTCOME QUEUE
  // Every accepted write owns a place here until its update or NOSPACE return leaves, so a decided line
  // writes its way and clears its in-flight entry without waiting for an update credit. Releases would
  // otherwise deadlock against the home, which stops taking updates while its release output is full.
  localparam int OUTCOME_DEPTH = 4;
  localparam int OUTCOME_W = 96;   // nospace, zero, dst, rid, addr, ptr, set, way

  logic                 outcome_push;
  logic                 outcome_pop;
  logic                 outcome_empty;
  logic                 outcome_full;
  logic [2:0]           outcome_owed;
  logic [OUTCOME_W-1:0] outcome_next;
  logic [OUTCOME_W-1:0] outcome_head;
  logic                 head_nospace;
  logic                 head_zero;
  logic [35:0]          head_ptr;
  logic [7:0]           head_set;
  logic [1:0]           head_way;

  assign confirm_upd_grant = !done_valid && confirm_upd_request;
  assign zero_grant = !done_valid && !confirm_upd_request;
  assign outcome_push = done_valid || confirm_upd_request || zero_request;
  assign stat_dedup = confirm_upd_grant;

  // packer first, then duplicates, then zero lines
  always_comb begin
    if (done_valid) begin
      outcome_next = {done_nospace, 1'b0, pack_home, pack_rid, pack_addr, done_ptr, pack_set, pack_way};
    end else if (confirm_upd_request) begin
      outcome_next = {2'b00, confirm_upd_home, confirm_upd_rid, confirm_upd_addr, confirm_upd_ptr,
                      confirm_upd_set, confirm_upd_way};
    end else begin
      outcome_next = {2'b01, meta_home[meta_read], meta_rid[meta_read], meta_addr[meta_read], 46'd0};
    end
  end

  cdf_fifo #(
    .WIDTH(OUTCOME_W),
    .DEPTH(OUTCOME_DEPTH)
  ) u_outcome (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (outcome_push),
    .push_data(outcome_next),
    .pop      (outcome_pop),
    .head_data(outcome_head),
    .empty    (outcome_empty),
    .full     (outcome_full)
  );

  assign {head_nospace, head_zero, upd_dst, upd_rid, upd_addr, head_ptr, head_set, head_way} = outcome_head;
  assign upd_valid = !outcome_empty && !head_nospace;
  assign upd_entry = make_map_entry(head_zero ? MAP_ZERO : MAP_STORED, slice_id, head_ptr, head_set, head_way);
  assign nospace_valid = !outcome_empty && head_nospace;
  assign outcome_pop = (upd_valid && upd_ready) || (nospace_valid && nospace_ready);

  // Count from the accept, because lines still in the pipeline push without looking at the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_owed <= '0;
    end else begin
      outcome_owed <= outcome_owed + 3'(accept) - 3'(outcome_pop);
    end
  end

  assign outcome_room = (outcome_owed != 3'(OUTCOME_DEPTH));

  // BIST
  assign bist_done = table_bist_done && packer_bist_done;
  assign bist_fail = {packer_bist_fail, table_bist_fail};

  logic unused_outcome;

  assign unused_outcome = outcome_full;

endmodule
