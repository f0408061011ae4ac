// Fingerprint table of the owner: four ways, in-flight table, replacement and releases.
module cdf_fp_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             lookup_valid,
  input  logic             lookup_accept,
  input  logic [7:0]       lookup_set,
  input  logic [18:0]      lookup_pfp,
  output logic             lookup_ready,

  output logic             result_valid,
  output logic             result_hit,
  output logic             result_insert,
  output logic [1:0]       result_way,
  output logic [1:0]       result_index,

  output logic [3:0]       entry_ptr_known,
  output logic [3:0]       entry_claim_failed,
  output logic [3:0][35:0] entry_ptr,

  input  logic             place_valid,
  input  logic [1:0]       place_index,
  input  logic [35:0]      place_ptr,
  input  logic             commit_valid,
  input  logic [1:0]       commit_index,
  input  logic [3:0]       release_mask,

  input  logic             rel_valid,
  output logic             rel_ready,
  input  logic [7:0]       rel_set,
  input  logic [1:0]       rel_way,
  input  logic [35:0]      rel_ptr,
  output logic             stat_release,
  output logic             stat_rel_zero,
  output logic             stat_stale,

  input  logic             bist_start,
  output logic             bist_done,
  output logic [3:0]       bist_fail
);

  // WAY MACROS
  logic [3:0]       way_ce;
  logic [3:0]       way_we;
  logic [7:0]       way_addr;
  logic [63:0]      way_wdata;
  logic [3:0][63:0] way_rdata;
  logic [3:0]       way_bist_busy;
  logic [3:0]       way_bist_done;
  logic             bist_busy;

  for (genvar w = 0; w < 4; w++) begin : g_way
    cdf_sram_256x64 u_way (
      .clk       (clk),
      .rst_n     (rst_n),
      .ce        (way_ce[w]),
      .we        (way_we[w]),
      .addr      (way_addr),
      .wdata     (way_wdata),
      .rdata     (way_rdata[w]),
      .bist_start(bist_start),
      .bist_busy (way_bist_busy[w]),
      .bist_done (way_bist_done[w]),
      .bist_fail (bist_fail[w])
    );
  end

  assign bist_busy = |way_bist_busy;
  assign bist_done = &way_bist_done;

  // SLOT AND CLEARING
  // The ways hold random contents at power-up, so every set is written to zero after reset before the
  // first lookup. Lookups use slot 0 of each two-cycle window, writes and release reads use slot 1.
  logic       write_slot;
  logic       clearing;
  logic [7:0] clear_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      clearing <= 1'b1;
      clear_set <= '0;
    end else begin
      write_slot <= !write_slot;
      if (clearing) begin
        clear_set <= clear_set + 8'd1;
        if (clear_set == 8'hff) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  // IN-FLIGHT TABLE
  logic [3:0]       entry_valid;
  logic [3:0]       entry_confirming;
  logic [3:0]       entry_write;         // insert or count update waits for a write slot
  logic [3:0]       entry_claimed;       // a later line hit this pending insert
  logic [3:0]       entry_written;
  logic [3:0]       entry_cancelled;
  logic [3:0]       entry_has_claim;
  logic [3:0][7:0]  entry_set;
  logic [3:0][18:0] entry_pfp;
  logic [3:0][1:0]  entry_way;
  logic [3:0][1:0]  entry_claim;
  logic [3:0][7:0]  entry_count;
  logic [3:0]       entry_last;          // a release left the way invalid and this update holds the only count
  logic [3:0]       entry_live;

  assign entry_live = entry_valid & ~entry_written & ~entry_cancelled;

  // RELEASE STATE
  typedef enum logic [1:0] {
    RELEASE_IDLE,
    RELEASE_WAIT,
    RELEASE_CHECK,
    RELEASE_WRITE
  } release_state_t;

  release_state_t release_state;
  logic [3:0]     release_same;        // in-flight count update of the released entry
  logic [7:0]     release_set;
  logic [1:0]     release_way;
  logic [35:0]    release_ptr;
  logic [18:0]    release_pfp;
  logic [7:0]     release_count;

  // S0 LOOKUP CHECKS
  logic [3:0]  lookup_same;
  logic        lookup_wait;
  logic        lookup_release_block;
  logic [3:0]  lookup_pending;
  logic        free_any;
  logic [1:0]  free_index;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      lookup_same[n] = (entry_set[n] == lookup_set) && (entry_pfp[n] == lookup_pfp);
    end
    lookup_wait = |(lookup_same & entry_live & entry_confirming);
    lookup_pending = lookup_same & entry_live & ~entry_confirming;
    lookup_release_block = (release_state != RELEASE_IDLE) && (release_set == lookup_set);
    free_any = !(&entry_valid);
    free_index = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (!entry_valid[n]) begin
        free_index = 2'(n);
      end
    end
  end

  assign lookup_ready = !clearing && !write_slot && !bist_busy && free_any && !lookup_wait && !lookup_release_block;

  // S1 COMPARE
  logic        s1_valid;
  logic [1:0]  s1_index;
  logic [7:0]  s1_set;
  logic [18:0] s1_pfp;
  logic [3:0]  s1_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= lookup_accept;
    end
  end

  always_ff @(posedge clk) begin
    s1_index <= free_index;
    s1_set <= lookup_set;
    s1_pfp <= lookup_pfp;
    s1_pending <= lookup_pending;
  end

  logic [3:0] way_match;
  logic [3:0] way_full;
  logic [3:0] way_hit;
  logic [3:0] way_saturated;
  logic [3:0] way_empty;
  logic [3:0] way_unused;
  logic [3:0] pending_hit;
  logic [3:0] replacing;
  logic       s1_hit;

  // A way chosen by a pending insert of the set still shows its old entry, which must not be hit
  always_comb begin
    replacing = '0;
    for (int n = 0; n < 4; n++) begin
      if (entry_live[n] && !entry_confirming[n] && (entry_set[n] == s1_set)) begin
        replacing[entry_way[n]] = 1'b1;
      end
    end
  end

  // Keep S1 to compare and decision, because the SRAM clock-to-output leaves no room for the way mux
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_match[w] = way_rdata[w][63] && (way_rdata[w][62:44] == s1_pfp) && !replacing[w];
      way_full[w] = (way_rdata[w][43:36] == 8'hff);
      way_hit[w] = way_match[w] && !way_full[w];
      way_saturated[w] = way_match[w] && way_full[w];
      way_unused[w] = !way_rdata[w][63];
      way_empty[w] = way_rdata[w][63] && (way_rdata[w][43:36] == 8'd0);
    end
    pending_hit = s1_pending & entry_live & ~entry_confirming;
    s1_hit = (|way_hit) || (|pending_hit);
  end

  // S2 RESULT
  logic       s2_valid;
  logic [1:0] s2_index;
  logic [7:0] s2_set;
  logic [3:0] s2_way_hit;
  logic [3:0] s2_way_saturated;
  logic [3:0] s2_way_unused;
  logic [3:0] s2_way_empty;
  logic [3:0] s2_pending_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_index <= s1_index;
    s2_set <= s1_set;
    s2_way_hit <= way_hit;
    s2_way_saturated <= way_saturated;
    s2_way_unused <= way_unused;
    s2_way_empty <= way_empty;
    s2_pending_hit <= pending_hit;
  end

  logic       pending_any;
  logic [1:0] pending_index;
  logic       way_hit_any;
  logic [1:0] hit_way;
  logic       saturated_any;
  logic [1:0] saturated_way;
  logic [3:0] busy_way;
  logic [3:0] unused_free;
  logic [3:0] empty_free;
  logic [1:0] insert_way;
  logic [1:0] rotate_way;
  logic       rotate_used;
  logic [1:0] replace_next;
  logic [43:0] hit_entry;

  always_comb begin
    pending_any = |s2_pending_hit;
    way_hit_any = |s2_way_hit;
    saturated_any = |s2_way_saturated;
    pending_index = 2'd0;
    hit_way = 2'd0;
    saturated_way = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (s2_pending_hit[n]) begin
        pending_index = 2'(n);
      end
      if (s2_way_hit[n]) begin
        hit_way = 2'(n);
      end
      if (s2_way_saturated[n]) begin
        saturated_way = 2'(n);
      end
    end

    // skip ways of other in-flight entries
    busy_way = '0;
    for (int n = 0; n < 4; n++) begin
      if (entry_valid[n] && (2'(n) != s2_index) && (entry_set[n] == s2_set)) begin
        busy_way[entry_way[n]] = 1'b1;
      end
    end
    unused_free = s2_way_unused & ~busy_way;
    empty_free = s2_way_empty & ~busy_way;

    rotate_way = replace_next;
    for (int r = 3; r >= 0; r--) begin
      if (!busy_way[2'(replace_next + 2'(r))]) begin
        rotate_way = replace_next + 2'(r);
      end
    end

    insert_way = rotate_way;
    rotate_used = 1'b0;
    if (|unused_free) begin
      for (int n = 3; n >= 0; n--) begin
        if (unused_free[n]) begin
          insert_way = 2'(n);
        end
      end
    end else if (|empty_free) begin
      for (int n = 3; n >= 0; n--) begin
        if (empty_free[n]) begin
          insert_way = 2'(n);
        end
      end
    end else begin
      rotate_used = 1'b1;
    end

    // The macro still holds the lookup's read data in S2, because no release read is issued in S1
    hit_entry = way_rdata[hit_way][43:0];
  end

  assign result_valid = s2_valid;
  assign result_hit = pending_any || way_hit_any;
  assign result_insert = !result_hit && !saturated_any;
  assign result_index = s2_index;

  always_comb begin
    if (pending_any) begin
      result_way = entry_way[pending_index];
    end else if (way_hit_any) begin
      result_way = hit_way;
    end else if (saturated_any) begin
      result_way = saturated_way;
    end else begin
      result_way = insert_way;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace_next <= 2'd0;
    end else if (s2_valid && result_insert && rotate_used) begin
      replace_next <= insert_way + 2'd1;
    end
  end

  // WAY PORT SCHEDULE
  logic [3:0] write_candidates;
  logic [1:0] write_pick;
  logic       release_write_now;
  logic       entry_write_now;
  logic       release_read_now;

  always_comb begin
    write_candidates = entry_valid & entry_write & ~entry_cancelled;
    write_pick = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (write_candidates[n]) begin
        write_pick = 2'(n);
      end
    end
  end

  // A release read would replace the read data that S2 still uses, so none is issued while S1 holds a line
  assign release_write_now = !clearing && write_slot && (release_state == RELEASE_WRITE);
  assign entry_write_now = !clearing && write_slot && !release_write_now && (|write_candidates);
  assign release_read_now = !clearing && write_slot && !release_write_now && !(|write_candidates)
                            && (release_state == RELEASE_WAIT) && !s1_valid;

  always_comb begin
    way_ce = '0;
    way_we = '0;
    way_addr = lookup_set;
    way_wdata = {1'b1, entry_pfp[write_pick], entry_count[write_pick], entry_ptr[write_pick]};
    if (clearing) begin
      way_ce = '1;
      way_we = '1;
      way_addr = clear_set;
      way_wdata = '0;
    end else if (!write_slot) begin
      way_ce = {4{lookup_valid}};
    end else if (release_write_now) begin
      way_ce[release_way] = 1'b1;
      way_we[release_way] = 1'b1;
      way_addr = release_set;
      way_wdata = (release_count == 8'd0) ? 64'd0 : {1'b1, release_pfp, release_count, release_ptr};
    end else if (entry_write_now) begin
      way_ce[entry_way[write_pick]] = 1'b1;
      way_we[entry_way[write_pick]] = 1'b1;
      way_addr = entry_set[write_pick];
    end else if (release_read_now) begin
      way_ce[release_way] = 1'b1;
      way_addr = release_set;
    end
  end

  // ENTRY EVENTS
  logic [3:0] allocate;
  logic [3:0] setup;
  logic [3:0] claim_now;
  logic [3:0] placed;
  logic [3:0] committed;
  logic [3:0] wrote;
  logic [3:0] resolve;
  logic [3:0] resolve_failed;
  logic [3:0] unclaim;
  logic [3:0] cleanup;
  logic [3:0] s1_same;
  logic [3:0] release_take;
  logic [3:0] ptr_load;
  logic [3:0][43:0] ptr_next;

  always_comb begin
    unclaim = '0;
    for (int n = 0; n < 4; n++) begin
      // An entry written while S1 compares its set stays one more cycle, because that lookup read the set
      // before the write and its way choice in S2 must still see the way as taken
      s1_same[n] = s1_valid && (s1_set == entry_set[n]);
      allocate[n] = s1_valid && (s1_index == 2'(n));
      setup[n] = s2_valid && (s2_index == 2'(n));
      claim_now[n] = s2_valid && pending_any && (pending_index == 2'(n));
      placed[n] = place_valid && (place_index == 2'(n));
      committed[n] = commit_valid && (commit_index == 2'(n));
      wrote[n] = entry_write_now && (write_pick == 2'(n));
      resolve[n] = entry_valid[n] && entry_has_claim[n] && !release_mask[n]
                   && (entry_written[entry_claim[n]] || entry_cancelled[entry_claim[n]]);
      resolve_failed[n] = entry_cancelled[entry_claim[n]];
      cleanup[n] = entry_valid[n] && !entry_claimed[n] && !claim_now[n]
                   && (entry_written[n] || entry_cancelled[n] || (wrote[n] && !s1_same[n]));
    end
    for (int n = 0; n < 4; n++) begin
      if (resolve[n] || (release_mask[n] && entry_has_claim[n])) begin
        unclaim[entry_claim[n]] = 1'b1;
      end
    end
    for (int n = 0; n < 4; n++) begin
      release_take[n] = release_write_now && release_same[n] && entry_live[n];
      ptr_load[n] = (setup[n] && way_hit_any && !pending_any) || placed[n] || (resolve[n] && !resolve_failed[n])
                    || release_take[n];
      if (placed[n]) begin
        ptr_next[n] = {8'd1, place_ptr};
      end else if (resolve[n]) begin
        ptr_next[n] = {8'd2, entry_ptr[entry_claim[n]]};
      end else if (release_take[n]) begin
        ptr_next[n] = {entry_count[n] - 8'd1, entry_ptr[n]};
      end else begin
        ptr_next[n] = {hit_entry[43:36] + 8'd1, hit_entry[35:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_confirming <= '0;
      entry_write <= '0;
      entry_claimed <= '0;
      entry_written <= '0;
      entry_cancelled <= '0;
      entry_has_claim <= '0;
      entry_claim_failed <= '0;
      entry_ptr_known <= '0;
      entry_last <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (allocate[n]) begin
          entry_valid[n] <= 1'b1;
          entry_confirming[n] <= s1_hit;
          entry_write[n] <= 1'b0;
          entry_claimed[n] <= 1'b0;
          entry_written[n] <= 1'b0;
          entry_cancelled[n] <= 1'b0;
          entry_has_claim[n] <= 1'b0;
          entry_claim_failed[n] <= 1'b0;
          entry_ptr_known[n] <= 1'b0;
          entry_last[n] <= 1'b0;
        end else begin
          if (cleanup[n]) begin
            entry_valid[n] <= 1'b0;
          end
          if (setup[n]) begin
            if (pending_any) begin
              entry_has_claim[n] <= 1'b1;
            end else if (way_hit_any) begin
              entry_ptr_known[n] <= 1'b1;
            end else if (saturated_any) begin
              entry_cancelled[n] <= 1'b1;
            end
          end
          if (claim_now[n]) begin
            entry_claimed[n] <= 1'b1;
          end else if (unclaim[n]) begin
            entry_claimed[n] <= 1'b0;
          end
          if (placed[n]) begin
            entry_ptr_known[n] <= 1'b1;
            entry_write[n] <= 1'b1;
          end
          if (committed[n]) begin
            entry_write[n] <= 1'b1;
          end
          if (resolve[n]) begin
            entry_has_claim[n] <= 1'b0;
            if (resolve_failed[n]) begin
              entry_claim_failed[n] <= 1'b1;
            end else begin
              entry_ptr_known[n] <= 1'b1;
            end
          end
          if (wrote[n]) begin
            entry_write[n] <= 1'b0;
            entry_written[n] <= 1'b1;
          end
          if (release_mask[n]) begin
            entry_cancelled[n] <= 1'b1;
            entry_has_claim[n] <= 1'b0;
          end
          if (release_take[n] && (release_count == 8'd0)) begin
            entry_last[n] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (allocate[n]) begin
        entry_set[n] <= s1_set;
        entry_pfp[n] <= s1_pfp;
      end
      if (setup[n]) begin
        entry_way[n] <= result_way;
        entry_claim[n] <= pending_index;
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_entry_ptr
    logic        ptr_clock;
    logic [43:0] stored;

    cdf_clock_gate u_ptr_gate (
      .clk      (clk),
      .enable   (ptr_load[n]),
      .scan_en  (scan_en),
      .gated_clk(ptr_clock)
    );

    always_ff @(posedge ptr_clock) begin
      stored <= ptr_next[n];
    end

    assign entry_count[n] = stored[43:36];
    assign entry_ptr[n] = stored[35:0];
  end

  // RELEASES
  logic [63:0] release_entry;
  logic        release_match;
  logic [7:0]  release_left;

  assign rel_ready = (release_state == RELEASE_IDLE) && !clearing;
  assign release_entry = way_rdata[release_way];
  assign release_match = release_entry[63] && (release_entry[35:0] == release_ptr);
  assign release_left = (release_entry[43:36] == 8'd0) ? 8'd0 : release_entry[43:36] - 8'd1;

  logic release_clock;

  cdf_clock_gate u_release_gate (
    .clk      (clk),
    .enable   (rel_valid && rel_ready),
    .scan_en  (scan_en),
    .gated_clk(release_clock)
  );

  always_ff @(posedge release_clock) begin
    release_set <= rel_set;
    release_way <= rel_way;
    release_ptr <= rel_ptr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_state <= RELEASE_IDLE;
    end else begin
      case (release_state)
        RELEASE_IDLE: begin
          if (rel_valid && rel_ready) begin
            release_state <= RELEASE_WAIT;
          end
        end
        RELEASE_WAIT: begin
          if (release_read_now) begin
            release_state <= RELEASE_CHECK;
          end
        end
        RELEASE_CHECK: begin
          release_state <= release_match ? RELEASE_WRITE : RELEASE_IDLE;
        end
        default: begin
          if (release_write_now) begin
            release_state <= RELEASE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (release_state == RELEASE_CHECK) begin
      release_pfp <= release_entry[62:44];
      release_count <= release_left;
    end
  end

  // A release does not wait for the in-flight entries of its set, because the home can hold back the
  // media data they wait for. A count update of the released entry takes the decrement as well, so its
  // later write keeps it. No entry write falls between the release read and the release write.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      release_same[n] <= entry_live[n] && entry_ptr_known[n] && (entry_set[n] == release_set)
                         && (entry_way[n] == release_way) && (entry_ptr[n] == release_ptr);
    end
  end

  assign stat_release = (release_state == RELEASE_CHECK);
  assign stat_stale = (release_state == RELEASE_CHECK) && !release_match;

  // RELEASES TO ZERO
  // A count reaches zero when the release write finds no in-flight update holding the entry, or when a
  // held entry that such a release left as the only reference is dropped by a failed confirmation. The
  // update that takes the decrement writes the way back as valid, so the release is not counted then.
  // Both events can fall in one cycle, so they are counted here and sent one a cycle.
  logic [2:0] zero_events;
  logic [2:0] zero_owed;

  always_comb begin
    zero_events = 3'(release_write_now && (release_count == 8'd0) && !(|release_take));
    for (int n = 0; n < 4; n++) begin
      zero_events = zero_events + 3'(release_mask[n] && entry_live[n]
                                     && (entry_last[n] || (release_take[n] && (release_count == 8'd0))));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_owed <= '0;
    end else begin
      zero_owed <= zero_owed + zero_events - 3'(zero_owed != 3'd0);
    end
  end

  assign stat_rel_zero = (zero_owed != 3'd0);

endmodule
