// Home metadata cache: sixteen mapping-block slots held in the even and odd entry macros.
module cdf_meta_cache
  import cdf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  logic         scan_en,
  input  logic [39:0]  meta_base,
  input  logic [1:0]   epoch_started,
  input  logic [1:0]   epoch_completed,
  output logic         epoch_want,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [4:0]   upd_rid,
  input  logic [39:0]  upd_addr,
  input  logic [63:0]  upd_entry,

  input  logic         rdq_valid,
  output logic         rdq_ready,
  input  logic [4:0]   rdq_rid,
  input  logic [39:0]  rdq_addr,

  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [2:0]   rel_dst,
  output logic [7:0]   rel_set,
  output logic [1:0]   rel_way,
  output logic [35:0]  rel_ptr,

  output logic         fwd_valid,
  input  logic         fwd_ready,
  output logic [2:0]   fwd_dst,
  output logic [4:0]   fwd_rid,
  output logic [39:0]  fwd_addr,
  output logic [63:0]  fwd_entry,

  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [4:0]   ret_rid,
  output logic [1:0]   ret_status,
  output logic         ret_zero_line,

  input  logic         wb_all_start,
  input  logic         drop,
  output logic         wb_all_done,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [39:0]  fill_addr,
  output logic [3:0]   fill_slot,
  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [3:0]   fill_rsp_slot,
  input  logic [2:0]   fill_rsp_beat,
  input  logic [255:0] fill_rsp_data,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [39:0]  wb_addr,
  output logic [2:0]   wb_beat,
  output logic [255:0] wb_data,
  input  logic         wb_acked,
  input  logic [39:0]  wb_acked_addr,

  input  logic         bist_start,
  output logic         bist_done,
  output logic [1:0]   bist_fail
);

  localparam int SLOTS     = 16;
  localparam int REL_DEPTH = 4;
  localparam int FWD_DEPTH = 2;
  localparam int RET_DEPTH = 4;

  function automatic logic [3:0] first_one(logic [15:0] vector);
    logic [3:0] index;
    index = '0;
    for (int k = 15; k >= 0; k--) begin
      if (vector[k]) begin
        index = 4'(k);
      end
    end
    return index;
  endfunction

  function automatic logic [48:0] release_of(logic [63:0] entry);
    return {map_owner(entry), map_set(entry), map_way(entry), map_ptr(entry)};
  endfunction

  // SLOT STATE
  logic [SLOTS-1:0] slot_valid;
  logic [34:0]      slot_tag [SLOTS];
  logic [SLOTS-1:0] slot_dirty;
  logic [SLOTS-1:0] slot_filling;            // fill read outstanding or being merged
  logic [SLOTS-1:0] slot_fill_request;       // fill not yet handed to the sequencer
  logic [SLOTS-1:0] slot_wb_pending;         // write-back not yet acked
  logic [31:0]      slot_present [SLOTS];    // entry holds its current value in the macro
  logic [SLOTS-1:0] slot_cleared;            // allocated last cycle, present bits cleared now
  logic [3:0]       slot_next_beat [SLOTS];  // next fill beat to merge
  logic [1:0]       slot_epoch [SLOTS];      // R, the epoch that must complete before a write-back
  logic [SLOTS-1:0] slot_epoch_cleared;      // epoch R has completed since the last update

  // MACRO PORTS
  logic        even_ce;
  logic        even_we;
  logic [7:0]  even_addr;
  logic [63:0] even_wdata;
  logic [63:0] even_rdata;
  logic        odd_ce;
  logic        odd_we;
  logic [7:0]  odd_addr;
  logic [63:0] odd_wdata;
  logic [63:0] odd_rdata;

  // STAGE A (two ops between lookup and macro access, entry 0 is the head)
  logic [1:0]  a_valid;
  logic [1:0]  a_present;               // entry present in the macro, tracked while waiting
  logic [1:0]  a_read;
  logic [4:0]  a_rid [2];
  logic [3:0]  a_slot [2];
  logic [39:0] a_addr [2];
  logic [63:0] a_entry [2];

  // STAGE B (macro access)
  logic        b_valid;
  logic        b_read_op;
  logic        b_sram_read;             // the op reads the macro, otherwise its old entry is unwritten
  logic        b_parity;
  logic [7:0]  b_row;
  logic [3:0]  b_slot;
  logic [4:0]  b_rid;
  logic [39:0] b_addr;
  logic [63:0] b_entry;
  logic        b_write;

  assign b_write = b_valid && !b_read_op && b_sram_read;

  // STAGE C (macro result)
  logic        c_valid;
  logic        c_read_op;
  logic        c_sram_read;
  logic        c_write;
  logic        c_parity;
  logic [3:0]  c_slot;
  logic [4:0]  c_rid;
  logic [39:0] c_addr;
  logic [63:0] c_old;

  assign c_old = !c_sram_read ? 64'd0 : (c_parity ? odd_rdata : even_rdata);

  // WAITING READS
  logic [3:0] wait_valid;
  logic [4:0] wait_rid [4];
  logic [3:0] wait_slot [4];
  logic [4:0] wait_index [4];
  logic [3:0] wait_filling;                // slot still filling, one cycle late
  logic [3:0] wait_present;                // the fill wrote the entry into the macro
  logic [2:0] read_count;                  // READs in stage A or waiting

  // WRITE-BACK ENGINE
  typedef enum logic [2:0] {
    WB_IDLE,
    WB_CHECK,
    WB_SELECT,
    WB_ADDRESS,
    WB_GATHER,
    WB_OFFER
  } wb_state_t;

  wb_state_t   wb_state;
  logic [3:0]  wb_slot;
  logic [2:0]  wb_beat_count;
  logic [34:0] wb_tag;
  logic [31:0] wb_present;               // entries to read, taken when the write-back starts
  logic [3:0]  wb_need;                  // entries of the beat still to be read
  logic        wb_start;
  logic        engine_even_read;
  logic        engine_odd_read;
  logic        even_upper;               // the even read takes entry 2 of the beat, else entry 0
  logic        odd_upper;                // entry 3, else entry 1

  // FILL MERGE
  logic         merge_valid;
  logic [3:0]   merge_slot;
  logic [2:0]   merge_beat;
  logic         merge_half;
  logic [255:0] merge_data;
  logic [4:0]   merge_even_index;
  logic [4:0]   merge_odd_index;
  logic [3:0]   merge_present;           // present bits of the beat's four entries
  logic         merge_even_write;
  logic         merge_odd_write;
  logic         merge_go;
  logic         merge_drop;
  logic [15:0]  slot_refetch;            // a beat was dropped, so the fill is read again

  // SWEEP (FLUSH and DROP)
  logic             sweep_active;
  logic             sweep_drop;
  logic [SLOTS-1:0] sweep_need;
  logic [SLOTS-1:0] sweep_wait;
  logic             sweep_finish;

  // OUTPUT QUEUE LEVELS
  logic [2:0] rel_count;
  logic [1:0] fwd_count;
  logic [2:0] ret_count;
  logic [2:0] rel_level;
  logic [2:0] fwd_level;
  logic [2:0] ret_level;

  // LOOKUP
  logic        prefer_read;
  logic        pick_read;
  logic        lookup_valid;
  logic [39:0] lookup_addr;
  logic [15:0] lookup_match;
  logic        lookup_hit;
  logic [3:0]  lookup_slot;
  logic        lookup_accept;
  logic        allocate;
  logic [3:0]  target_slot;
  logic        need_space;
  logic        victim_valid;
  logic [3:0]  victim_slot;
  logic [3:0]  victim_turn;
  logic        victim_ok;
  logic [15:0] slot_busy;
  logic [15:0] slot_free;
  logic [15:0] slot_clean;

  assign pick_read    = rdq_valid && (read_count < 3'd4) && (!upd_valid || prefer_read);
  assign lookup_valid = (pick_read || upd_valid) && !(sweep_active && sweep_drop);
  assign lookup_addr  = pick_read ? rdq_addr : upd_addr;

  // Both inputs are compared against the tags at once, so the choice between them does not lead the compare
  logic [15:0] upd_match;
  logic [15:0] rdq_match;
  logic [34:0] allocated_block;
  logic        allocated_to_tail;        // the allocating lookup went to the second entry of stage A

  // A new slot's tag is written in the cycle after its allocation, from the allocating op in stage A, so
  // the tag clock gates are enabled from a flop. A lookup of that block in that cycle misses and, since no
  // slot is allocated in the cycle after an allocation, waits one cycle.
  for (genvar s = 0; s < SLOTS; s++) begin : g_lookup
    assign upd_match[s] = slot_valid[s] && !slot_cleared[s] && (slot_tag[s] == upd_addr[39:5]);
    assign rdq_match[s] = slot_valid[s] && !slot_cleared[s] && (slot_tag[s] == rdq_addr[39:5]);
  end

  // The choice is written as AND-OR because synthesis shares one comparator behind a select of two
  // compares, which puts pick_read back in front of the tag compare
  assign lookup_match = ({SLOTS{pick_read}} & rdq_match) | ({SLOTS{!pick_read}} & upd_match);

  assign lookup_hit    = |lookup_match;
  assign lookup_slot   = first_one(lookup_match);
  assign victim_ok     = victim_valid && (slot_free[victim_slot] || slot_clean[victim_slot]);
  assign lookup_accept = lookup_valid && !(a_valid[0] && a_valid[1]) && (lookup_hit || victim_ok);
  assign allocate      = lookup_accept && !lookup_hit;
  assign target_slot   = lookup_hit ? lookup_slot : victim_slot;
  assign upd_ready     = lookup_accept && !pick_read;
  assign rdq_ready     = lookup_accept && pick_read;

  // VICTIM CHOICE
  // Registered one cycle ahead and checked again when used, since the slot may have been taken meanwhile
  logic [15:0] merge_on;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_use
    logic in_stage_a;
    logic in_wait;

    assign in_stage_a = (a_valid[0] && (a_slot[0] == 4'(s))) || (a_valid[1] && (a_slot[1] == 4'(s)));
    assign in_wait    = (wait_valid[0] && (wait_slot[0] == 4'(s))) || (wait_valid[1] && (wait_slot[1] == 4'(s)))
                        || (wait_valid[2] && (wait_slot[2] == 4'(s))) || (wait_valid[3] && (wait_slot[3] == 4'(s)));
    assign merge_on[s]  = merge_valid && (merge_slot == 4'(s));
    assign slot_busy[s] = in_stage_a || in_wait || merge_on[s] || (b_valid && (b_slot == 4'(s)))
                          || (c_write && (c_slot == 4'(s)))
                          || ((wb_state != WB_IDLE) && (wb_slot == 4'(s)));
    assign slot_free[s]  = !slot_valid[s] && !slot_busy[s];
    assign slot_clean[s] = slot_valid[s] && !slot_dirty[s] && !slot_filling[s] && !slot_wb_pending[s]
                           && !slot_busy[s];
  end

  // The choice skips the cycle after an allocation, because it was made before that slot was taken
  logic [15:0] free_choice;
  logic [15:0] clean_choice;
  logic [15:0] clean_after_turn;

  assign free_choice      = slot_free;
  assign clean_choice     = slot_clean;
  assign clean_after_turn = clean_choice & (16'hFFFF << victim_turn);

  // Fewer than three slots ready for reuse starts a write-back ahead of need, so a run of updates to fresh
  // mapping blocks finds its slots at once. The count is taken from a registered copy and is one cycle late.
  logic [15:0] spare;
  logic [15:0] spare_fewer;
  logic        spare_low;

  assign spare_fewer = spare & (spare - 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
      victim_slot <= '0;
      victim_turn <= '0;
      need_space <= 1'b0;
      prefer_read <= 1'b0;
      spare <= '0;
      spare_low <= 1'b0;
    end else begin
      spare <= free_choice | clean_choice;
      spare_low <= ((spare_fewer & (spare_fewer - 16'd1)) == 16'd0);
      victim_valid <= |(free_choice | clean_choice) && !allocate;
      if (|free_choice) begin
        victim_slot <= first_one(free_choice);
      end else if (|clean_after_turn) begin
        victim_slot <= first_one(clean_after_turn);
      end else begin
        victim_slot <= first_one(clean_choice);
      end
      if (allocate) begin
        victim_turn <= victim_slot + 4'd1;
      end
      if (allocate) begin
        need_space <= 1'b0;
      end else if (lookup_valid && !lookup_hit && !victim_ok && !(|slot_cleared)) begin
        need_space <= 1'b1;
      end
      if (lookup_accept) begin
        prefer_read <= !pick_read;
      end
    end
  end

  // STAGE A QUEUE
  logic        head_valid;
  logic        head_read;
  logic [4:0]  head_rid;
  logic [3:0]  head_slot;
  logic [39:0] head_addr;
  logic [63:0] head_entry;
  logic [4:0]  head_index;
  logic        head_parity;
  logic [7:0]  head_row;
  logic        head_present;
  logic        head_blocked;
  logic        head_held;
  logic        head_to_table;
  logic        a_go;
  logic        a_pop;

  assign head_valid    = a_valid[0];
  assign head_read     = a_read[0];
  assign head_rid      = a_rid[0];
  assign head_slot     = a_slot[0];
  assign head_addr     = a_addr[0];
  assign head_entry    = a_entry[0];
  assign head_index    = head_addr[4:0];
  assign head_parity   = head_index[0];
  assign head_row      = {head_slot, head_index[4:1]};
  assign head_present  = a_present[0];
  assign head_to_table = head_valid && head_read && !head_present && slot_filling[head_slot];

  // An update waits behind every READ of its entry that is still waiting for the fill. It also waits
  // while the fill beat of its entry is being merged, so the releases that the beat owes stay as counted.
  always_comb begin
    head_blocked = !head_read && !head_present && merge_valid && (merge_slot == head_slot)
                   && (merge_beat == head_index[4:2]);
    for (int k = 0; k < 4; k++) begin
      if (wait_valid[k] && (wait_slot[k] == head_slot) && (wait_index[k] == head_index)) begin
        head_blocked = head_blocked || !head_read;
      end
    end
  end

  // An update of the slot being written back waits until the read-out has ended, so that every beat holds
  // only entries whose data blocks media had accepted when the write-back was chosen
  assign head_held = !head_read && (wb_state != WB_IDLE) && (head_slot == wb_slot);

  assign a_pop = a_go || head_to_table;

  // Present bits are looked up with the tag and kept up to date in stage A, so the issue decision does not
  // wait for a 512-bit select; a bit set in the same cycle by a direct update or a merge is caught here
  logic [15:0] present_column;
  logic [15:0] present_set_now;
  logic        lookup_present;
  logic        upd_direct;

  for (genvar s = 0; s < SLOTS; s++) begin : g_present_lookup
    assign present_column[s]  = slot_present[s][lookup_addr[4:0]] && !slot_cleared[s];
    assign present_set_now[s] = (upd_direct && (head_slot == 4'(s)) && (head_index == lookup_addr[4:0]))
                                || (merge_go && (merge_slot == 4'(s))
                                    && ((merge_even_write && (merge_even_index == lookup_addr[4:0]))
                                        || (merge_odd_write && (merge_odd_index == lookup_addr[4:0]))));
  end

  assign lookup_present = |(lookup_match & (present_column | present_set_now));

  // The head refills from the second entry or straight from the lookup, and a_pop drives only load enables
  logic head_open;
  logic lookup_to_head;
  logic lookup_to_tail;
  logic [1:0] set_here;

  assign head_open      = a_pop || !a_valid[0];
  assign lookup_to_head = lookup_accept && head_open && !a_valid[1];
  assign lookup_to_tail = lookup_accept && !lookup_to_head;

  always_ff @(posedge clk) begin
    allocated_to_tail <= lookup_to_tail;
  end

  assign allocated_block = allocated_to_tail ? a_addr[1][39:5] : a_addr[0][39:5];

  for (genvar k = 0; k < 2; k++) begin : g_stage_a_set
    assign set_here[k] = (upd_direct && (head_slot == a_slot[k]) && (head_index == a_addr[k][4:0]))
                         || (merge_go && (merge_slot == a_slot[k])
                             && ((merge_even_write && (merge_even_index == a_addr[k][4:0]))
                                 || (merge_odd_write && (merge_odd_index == a_addr[k][4:0]))));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= '0;
    end else begin
      if (head_open) begin
        a_valid[0] <= a_valid[1] || lookup_accept;
      end
      if (lookup_to_tail) begin
        a_valid[1] <= 1'b1;
      end else if (head_open) begin
        a_valid[1] <= 1'b0;
      end
    end
  end

  // head
  always_ff @(posedge clk) begin
    if (head_open) begin
      a_present[0] <= a_valid[1] ? (a_present[1] || set_here[1]) : lookup_present;
      a_read[0] <= a_valid[1] ? a_read[1] : pick_read;
      a_rid[0] <= a_valid[1] ? a_rid[1] : (pick_read ? rdq_rid : upd_rid);
      a_slot[0] <= a_valid[1] ? a_slot[1] : target_slot;
    end else begin
      a_present[0] <= a_present[0] || set_here[0];
    end
  end

  cdf_load_register #(
    .WIDTH(104)
  ) u_head_payload (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (head_open),
    .d      (a_valid[1] ? {a_addr[1], a_entry[1]} : {lookup_addr, upd_entry}),
    .q      ({a_addr[0], a_entry[0]})
  );

  // second entry
  always_ff @(posedge clk) begin
    if (lookup_to_tail) begin
      a_present[1] <= lookup_present;
      a_read[1] <= pick_read;
      a_rid[1] <= pick_read ? rdq_rid : upd_rid;
      a_slot[1] <= target_slot;
    end else begin
      a_present[1] <= a_present[1] || set_here[1];
    end
  end

  // The second entry is only ever filled while it is empty, so it takes the lookup whenever it is empty
  cdf_load_register #(
    .WIDTH(104)
  ) u_tail_payload (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (!a_valid[1]),
    .d      ({lookup_addr, upd_entry}),
    .q      ({a_addr[1], a_entry[1]})
  );

  // MACRO ARBITRATION
  // Order: pending update write, fill merge, waiting READ, stage A, write-back engine
  logic [63:0] merge_even_value;
  logic [63:0] merge_odd_value;
  logic        merge_even_release;
  logic        merge_odd_release;
  logic [3:0]  merge_owed;                // entries written before the fill whose fill value is stored
  logic [2:0]  merge_owed_left;
  logic        merge_room;
  logic [2:0]  merge_wait;
  logic        even_taken;
  logic        odd_taken;

  assign merge_even_index = {merge_beat, merge_half, 1'b0};
  assign merge_odd_index  = {merge_beat, merge_half, 1'b1};
  assign merge_even_value = merge_half ? merge_data[191:128] : merge_data[63:0];
  assign merge_odd_value  = merge_half ? merge_data[255:192] : merge_data[127:64];

  // Unwritten fill values stay out of the macro. An entry that is not present in a filled slot is unwritten,
  // which keeps fills of fresh mapping blocks off the macro ports.
  assign merge_even_write   = !merge_present[{merge_half, 1'b0}] && (map_state(merge_even_value) != MAP_UNWRITTEN);
  assign merge_odd_write    = !merge_present[{merge_half, 1'b1}] && (map_state(merge_odd_value) != MAP_UNWRITTEN);
  assign merge_even_release = merge_owed[{merge_half, 1'b0}];
  assign merge_odd_release  = merge_owed[{merge_half, 1'b1}];
  assign merge_owed_left    = !merge_valid ? 3'd0
                            : merge_half ? 3'(merge_owed[2]) + 3'(merge_owed[3])
                            : 3'(merge_owed[0]) + 3'(merge_owed[1]) + 3'(merge_owed[2]) + 3'(merge_owed[3]);

  // Stages B and C both push into the output queues after the choice and are counted here
  assign rel_level = rel_count + 3'(b_write) + 3'(c_write);
  assign fwd_level = 3'(fwd_count) + 3'(b_valid && b_read_op) + 3'(c_valid && c_read_op);
  assign ret_level = ret_count + 3'(b_valid) + 3'(c_valid);

  // A beat starts only with room for every release it owes, and stage A leaves that room to it. A beat
  // that finds no room for eight cycles is dropped and its fill read again, so fill beats are never held
  // back by the release output.
  assign merge_room = (4'(rel_level) + 4'(merge_owed_left)) <= 4'(REL_DEPTH);
  assign merge_go   = merge_valid && (merge_half || merge_room)
                      && !(merge_even_write && b_write && !b_parity)
                      && !(merge_odd_write && b_write && b_parity);
  assign merge_drop = merge_valid && !merge_half && !merge_room && (merge_wait == 3'd7);

  assign even_taken = (b_write && !b_parity) || (merge_go && merge_even_write);
  assign odd_taken  = (b_write && b_parity) || (merge_go && merge_odd_write);

  // Waiting READs become eligible once their slot's fill has been merged
  logic [3:0] wait_eligible;
  logic [1:0] wait_pick;
  logic       wait_any;
  logic       wait_parity;
  logic       wait_go;

  always_comb begin
    wait_pick = '0;
    for (int k = 3; k >= 0; k--) begin
      wait_eligible[k] = wait_valid[k] && !wait_filling[k];
      if (wait_eligible[k]) begin
        wait_pick = 2'(k);
      end
    end
  end

  assign wait_any    = |wait_eligible;
  assign wait_parity = wait_index[wait_pick][0];
  assign wait_go     = wait_any && !(wait_parity ? odd_taken : even_taken)
                       && (fwd_level < 3'(FWD_DEPTH)) && (ret_level < 3'(RET_DEPTH));

  // Stage A yields to any eligible waiting READ, even one that cannot go in this cycle
  logic head_rel_room;

  assign head_rel_room = (4'(rel_level) + 4'(merge_owed_left) + 4'd1) <= 4'(REL_DEPTH);
  assign a_go = head_valid && !head_to_table && !head_blocked && !head_held && !wait_any
                && !(head_parity ? odd_taken : even_taken)
                && (ret_level < 3'(RET_DEPTH))
                && (head_read ? (fwd_level < 3'(FWD_DEPTH)) : (!head_present || head_rel_room));

  // MACRO PORTS
  logic       engine_even_want;
  logic       engine_odd_want;
  logic [7:0] engine_even_row;
  logic [7:0] engine_odd_row;

  assign engine_even_want = (wb_state == WB_GATHER) && (wb_need[0] || wb_need[2]);
  assign engine_odd_want  = (wb_state == WB_GATHER) && (wb_need[1] || wb_need[3]);
  assign engine_even_row  = {wb_slot, wb_beat_count, even_upper};
  assign engine_odd_row   = {wb_slot, wb_beat_count, odd_upper};

  always_comb begin
    even_ce = 1'b0;
    even_we = 1'b0;
    even_addr = head_row;
    even_wdata = head_entry;
    engine_even_read = 1'b0;
    odd_ce = 1'b0;
    odd_we = 1'b0;
    odd_addr = head_row;
    odd_wdata = head_entry;
    engine_odd_read = 1'b0;

    if (b_write && !b_parity) begin
      even_ce = 1'b1;
      even_we = 1'b1;
      even_addr = b_row;
      even_wdata = b_entry;
    end else if (merge_go && merge_even_write) begin
      even_ce = 1'b1;
      even_we = 1'b1;
      even_addr = {merge_slot, merge_beat, merge_half};
      even_wdata = merge_even_value;
    end else if (wait_go && !wait_parity) begin
      even_ce = wait_present[wait_pick];
      even_addr = {wait_slot[wait_pick], wait_index[wait_pick][4:1]};
    end else if (a_go && !head_parity) begin
      even_ce = !head_read || head_present;
      even_we = !head_read && !head_present;
    end else if (engine_even_want) begin
      even_ce = 1'b1;
      even_addr = engine_even_row;
      engine_even_read = 1'b1;
    end

    if (b_write && b_parity) begin
      odd_ce = 1'b1;
      odd_we = 1'b1;
      odd_addr = b_row;
      odd_wdata = b_entry;
    end else if (merge_go && merge_odd_write) begin
      odd_ce = 1'b1;
      odd_we = 1'b1;
      odd_addr = {merge_slot, merge_beat, merge_half};
      odd_wdata = merge_odd_value;
    end else if (wait_go && wait_parity) begin
      odd_ce = wait_present[wait_pick];
      odd_addr = {wait_slot[wait_pick], wait_index[wait_pick][4:1]};
    end else if (a_go && head_parity) begin
      odd_ce = !head_read || head_present;
      odd_we = !head_read && !head_present;
    end else if (engine_odd_want) begin
      odd_ce = 1'b1;
      odd_addr = engine_odd_row;
      engine_odd_read = 1'b1;
    end
  end

  logic even_bist_busy;
  logic even_bist_done;
  logic odd_bist_busy;
  logic odd_bist_done;

  // MACRO REQUEST REGISTER
  // The port choice is registered before it reaches the macros, and read data arrives two cycles after the
  // choice. Requests keep their order, which lets a read chosen after a write see the written value.
  logic        even_ce_q;
  logic        even_we_q;
  logic [7:0]  even_addr_q;
  logic [63:0] even_wdata_q;
  logic        odd_ce_q;
  logic        odd_we_q;
  logic [7:0]  odd_addr_q;
  logic [63:0] odd_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_ce_q <= 1'b0;
      even_we_q <= 1'b0;
      odd_ce_q <= 1'b0;
      odd_we_q <= 1'b0;
    end else begin
      even_ce_q <= even_ce;
      even_we_q <= even_we;
      odd_ce_q <= odd_ce;
      odd_we_q <= odd_we;
    end
  end

  // The address and data banks load whenever a user might take the port, a superset of ce made of flops
  // alone, because ce itself is too late for a clock gate. The macro reads them only with ce.
  logic even_may_use;
  logic odd_may_use;

  assign even_may_use = b_write || merge_valid || wait_any || head_valid || engine_even_want;
  assign odd_may_use  = b_write || merge_valid || wait_any || head_valid || engine_odd_want;

  cdf_load_register #(
    .WIDTH(72)
  ) u_even_request (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (even_may_use),
    .d      ({even_addr, even_wdata}),
    .q      ({even_addr_q, even_wdata_q})
  );

  cdf_load_register #(
    .WIDTH(72)
  ) u_odd_request (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (odd_may_use),
    .d      ({odd_addr, odd_wdata}),
    .q      ({odd_addr_q, odd_wdata_q})
  );

  cdf_sram_256x64 u_meta_even (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (even_ce_q),
    .we        (even_we_q),
    .addr      (even_addr_q),
    .wdata     (even_wdata_q),
    .rdata     (even_rdata),
    .bist_start(bist_start),
    .bist_busy (even_bist_busy),
    .bist_done (even_bist_done),
    .bist_fail (bist_fail[0])
  );

  cdf_sram_256x64 u_meta_odd (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (odd_ce_q),
    .we        (odd_we_q),
    .addr      (odd_addr_q),
    .wdata     (odd_wdata_q),
    .rdata     (odd_rdata),
    .bist_start(bist_start),
    .bist_busy (odd_bist_busy),
    .bist_done (odd_bist_done),
    .bist_fail (bist_fail[1])
  );

  assign bist_done = even_bist_done && odd_bist_done;

  // STAGE B
  logic        b_load;
  logic [39:0] b_addr_next;

  assign b_load      = wait_go || a_go;
  assign b_addr_next = wait_go ? {slot_tag[wait_slot[wait_pick]], wait_index[wait_pick]} : head_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= b_load;
    end
  end

  always_ff @(posedge clk) begin
    if (b_load) begin
      b_read_op <= wait_go || head_read;
      b_sram_read <= wait_go ? wait_present[wait_pick] : head_present;
      b_parity <= wait_go ? wait_parity : head_parity;
      b_row <= wait_go ? {wait_slot[wait_pick], wait_index[wait_pick][4:1]} : head_row;
      b_slot <= wait_go ? wait_slot[wait_pick] : head_slot;
      b_rid <= wait_go ? wait_rid[wait_pick] : head_rid;
    end
  end

  cdf_load_register #(
    .WIDTH(104)
  ) u_b_payload (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (wait_any || head_valid),
    .d      ({b_addr_next, head_entry}),
    .q      ({b_addr, b_entry})
  );

  // STAGE C
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_write <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_write <= b_write;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_read_op <= b_read_op;
      c_sram_read <= b_sram_read;
      c_parity <= b_parity;
      c_slot <= b_slot;
      c_rid <= b_rid;
    end
  end

  cdf_load_register #(
    .WIDTH(40)
  ) u_c_addr (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (b_valid),
    .d      (b_addr),
    .q      (c_addr)
  );

  // WAITING READ TABLE
  logic [1:0] wait_free;

  always_comb begin
    wait_free = '0;
    for (int k = 3; k >= 0; k--) begin
      if (!wait_valid[k]) begin
        wait_free = 2'(k);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_wait
    logic insert;

    assign insert = head_to_table && (wait_free == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_valid[k] <= 1'b0;
      end else if (insert) begin
        wait_valid[k] <= 1'b1;
      end else if (wait_go && (wait_pick == 2'(k))) begin
        wait_valid[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (insert) begin
        wait_rid[k] <= head_rid;
        wait_slot[k] <= head_slot;
        wait_index[k] <= head_index;
      end
    end

    // A slot never starts filling again while a READ waits on it. The late copy can only delay the READ.
    always_ff @(posedge clk) begin
      wait_filling[k] <= insert || slot_filling[wait_slot[k]];
    end

    // The merge can write the entry in the very cycle that the READ enters the table
    logic [3:0] watch_slot;
    logic [4:0] watch_index;
    logic       merged_now;

    assign watch_slot  = insert ? head_slot : wait_slot[k];
    assign watch_index = insert ? head_index : wait_index[k];
    assign merged_now  = merge_go && (merge_slot == watch_slot)
                         && ((merge_even_write && (merge_even_index == watch_index))
                             || (merge_odd_write && (merge_odd_index == watch_index)));

    always_ff @(posedge clk) begin
      if (insert) begin
        wait_present[k] <= merged_now;
      end else if (merged_now) begin
        wait_present[k] <= 1'b1;
      end
    end
  end

  // A READ leaving for the macro frees its place one cycle late, which keeps the issue decision off the count
  logic read_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
      read_left <= 1'b0;
    end else begin
      read_left <= wait_go || (a_go && head_read);
      read_count <= read_count + 3'(lookup_accept && pick_read) - 3'(read_left);
    end
  end

  // FILL MERGE
  // The home takes a fill beat one cycle after it is offered, so the slot compares start from a registered
  // copy of the beat's slot and number. The sequencer holds the beat meanwhile.
  logic       fill_take;
  logic       offer_seen;                  // the beat offered now was offered last cycle
  logic [3:0] offer_slot;
  logic [2:0] offer_beat;

  assign fill_rsp_ready = offer_seen && !merge_valid;
  assign fill_take      = fill_rsp_ready && slot_filling[offer_slot]
                          && ({1'b0, offer_beat} == slot_next_beat[offer_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_seen <= 1'b0;
    end else begin
      offer_seen <= fill_rsp_valid && !fill_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    offer_slot <= fill_rsp_slot;
    offer_beat <= fill_rsp_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_half <= 1'b0;
      merge_wait <= '0;
    end else if (fill_take) begin
      merge_valid <= 1'b1;
      merge_half <= 1'b0;
      merge_wait <= '0;
    end else if (merge_drop) begin
      merge_valid <= 1'b0;
    end else if (merge_go) begin
      merge_valid <= !merge_half;
      merge_half <= !merge_half;
    end else if (merge_valid && !merge_half && (merge_wait != 3'd7)) begin
      merge_wait <= merge_wait + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_rsp_ready) begin
      merge_slot <= offer_slot;
      merge_beat <= offer_beat;
    end
  end

  // The beat's present bits are picked up with the beat, which keeps the 512-bit present select off the
  // merge decision. No direct update reaches the beat's entries while it is merged.
  for (genvar j = 0; j < 4; j++) begin : g_merge_present
    logic set_at_take;
    logic present_at_take;

    assign set_at_take     = upd_direct && (head_slot == offer_slot) && (head_index == {offer_beat, 2'(j)});
    assign present_at_take = slot_present[offer_slot][{offer_beat, 2'(j)}] || set_at_take;

    always_ff @(posedge clk) begin
      if (fill_take) begin
        merge_present[j] <= present_at_take;
        merge_owed[j] <= present_at_take && (map_state(fill_rsp_data[64*j +: 64]) == MAP_STORED);
      end
    end
  end

  // The last beat of a read that carried a dropped beat asks for the fill again. The request is made one
  // cycle after the beat passes, which keeps the beat compare off the slot flags.
  logic       fill_pass_last;
  logic       pass_last_q;
  logic [3:0] pass_slot_q;

  assign fill_pass_last = fill_rsp_ready && !fill_take && (offer_beat == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_last_q <= 1'b0;
    end else begin
      pass_last_q <= fill_pass_last;
    end
  end

  always_ff @(posedge clk) begin
    pass_slot_q <= offer_slot;
  end

  // The data bank loads with every beat that the home takes or passes, so its clock gate needs no compare
  cdf_load_register #(
    .WIDTH(256)
  ) u_merge_data (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (fill_rsp_ready),
    .d      (fill_rsp_data),
    .q      (merge_data)
  );

  // FILL REQUESTS
  logic        pick_valid;
  logic [3:0]  pick_slot;
  logic [34:0] pick_tag;
  logic        pick_move;
  logic        pick_load;
  logic        fill_high_due;            // the carry into the high half is added in this cycle
  logic        fill_carry;

  // The fill address is summed in two 20-bit halves, and the carry between them is added in the next cycle.
  // The pick moves on only once the fill register is empty, a cycle after the sequencer takes a fill, because
  // fill_ready comes through the sequencer's arbitration, which reads the fill slot, and the loop back into
  // the pick and the fill address did not fit in a cycle.
  assign pick_move = pick_valid && !fill_high_due && !fill_valid;
  assign pick_load = (!pick_valid || pick_move) && (|slot_fill_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      fill_high_due <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      if (pick_load) begin
        pick_valid <= 1'b1;
      end else if (pick_move) begin
        pick_valid <= 1'b0;
      end
      fill_high_due <= pick_move;
      if (fill_high_due) begin
        fill_valid <= 1'b1;
      end else if (fill_ready) begin
        fill_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_slot <= first_one(slot_fill_request);
    end
    if (pick_move) begin
      fill_slot <= pick_slot;
    end
  end

  cdf_load_register #(
    .WIDTH(35)
  ) u_pick_tag (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (pick_load),
    .d      (slot_tag[first_one(slot_fill_request)]),
    .q      (pick_tag)
  );

  always_ff @(posedge clk) begin
    if (pick_move) begin
      {fill_carry, fill_addr[19:0]} <= {1'b0, meta_base[19:0]} + {1'b0, pick_tag[19:0]};
      fill_addr[39:20] <= meta_base[39:20] + {5'd0, pick_tag[34:20]};
    end else if (fill_high_due) begin
      fill_addr[39:20] <= fill_addr[39:20] + 20'(fill_carry);
    end
  end

  // WRITE-BACK CHOICE
  // A sweep takes every slot dirty at its start. Otherwise the oldest dirty slot after the last allocation
  // is written back whenever fewer than three slots are ready for reuse.
  logic [15:0] wb_base;
  logic [15:0] wb_after_turn;
  logic [15:0] wb_choice;
  logic        wb_sweeping;

  assign wb_base       = slot_valid & slot_dirty & ~slot_filling & ~slot_wb_pending & slot_epoch_cleared;
  assign wb_after_turn = wb_base & (16'hFFFF << victim_turn);
  assign wb_sweeping   = |(sweep_need & wb_base);

  always_comb begin
    if (wb_sweeping) begin
      wb_choice = sweep_need & wb_base;
    end else if (!(need_space || spare_low)) begin
      wb_choice = 16'd0;
    end else if (|wb_after_turn) begin
      wb_choice = wb_after_turn;
    end else begin
      wb_choice = wb_base;
    end
  end

  // WRITE-BACK ENGINE
  // Rows are read only in cycles that the other users leave free, and only for entries present in the
  // macro. The rest of the beat is unwritten and goes out as zero.
  logic       wb_next_beat;
  logic [1:0] even_pending;               // engine reads in the request register and the macro
  logic [1:0] odd_pending;
  logic [1:0] even_upper_q;
  logic [1:0] odd_upper_q;
  logic       gather_done;

  assign wb_start     = (wb_state == WB_SELECT);
  assign wb_next_beat = (wb_state == WB_OFFER) && wb_ready && (wb_beat_count != 3'd7);
  assign gather_done  = (wb_state == WB_GATHER) && (wb_need == 4'd0) && !even_pending[0] && !odd_pending[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_state <= WB_IDLE;
      wb_slot <= '0;
      wb_beat_count <= '0;
      wb_need <= '0;
      even_pending <= '0;
      odd_pending <= '0;
    end else begin
      even_pending <= {even_pending[0], engine_even_read};
      odd_pending <= {odd_pending[0], engine_odd_read};
      case (wb_state)
        WB_IDLE: begin
          if (|wb_choice) begin
            wb_slot <= first_one(wb_choice);
            wb_state <= WB_CHECK;
          end
        end
        // An update may have landed in the slot in the cycle of the choice. The slot then waits for its
        // next epoch, and updates of it are held from here on.
        WB_CHECK: begin
          wb_state <= slot_epoch_cleared[wb_slot] ? WB_SELECT : WB_IDLE;
        end
        WB_SELECT: begin
          wb_state <= WB_ADDRESS;
        end
        WB_ADDRESS: begin
          wb_beat_count <= 3'd0;
          wb_need <= wb_present[3:0];
          wb_state <= WB_GATHER;
        end
        WB_GATHER: begin
          if (engine_even_read) begin
            wb_need[even_upper ? 2 : 0] <= 1'b0;
          end
          if (engine_odd_read) begin
            wb_need[odd_upper ? 3 : 1] <= 1'b0;
          end
          if (gather_done) begin
            wb_state <= WB_OFFER;
          end
        end
        WB_OFFER: begin
          if (wb_ready) begin
            if (wb_beat_count == 3'd7) begin
              wb_state <= WB_IDLE;
            end else begin
              wb_beat_count <= wb_beat_count + 3'd1;
              wb_need <= wb_present[4*(wb_beat_count + 3'd1) +: 4];
              wb_state <= WB_GATHER;
            end
          end
        end
        default: begin
          wb_state <= WB_IDLE;
        end
      endcase
    end
  end

  assign even_upper = !wb_need[0];
  assign odd_upper  = !wb_need[1];

  always_ff @(posedge clk) begin
    even_upper_q <= {even_upper_q[0], even_upper};
    odd_upper_q <= {odd_upper_q[0], odd_upper};
  end

  always_ff @(posedge clk) begin
    if (wb_start) begin
      wb_present <= slot_present[wb_slot];
    end
  end

  cdf_load_register #(
    .WIDTH(35)
  ) u_wb_tag (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (wb_start),
    .d      (slot_tag[wb_slot]),
    .q      (wb_tag)
  );

  // The address is summed in two 20-bit halves, in WB_ADDRESS and in the first gather cycle, with the
  // carry registered. It is first used when beat 0 is offered, at least one cycle later.
  logic wb_high_due;
  logic wb_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_high_due <= 1'b0;
    end else begin
      wb_high_due <= (wb_state == WB_ADDRESS);
    end
  end

  always_ff @(posedge clk) begin
    if (wb_state == WB_ADDRESS) begin
      {wb_carry, wb_addr[19:0]} <= {1'b0, meta_base[19:0]} + {1'b0, wb_tag[19:0]};
    end
    if (wb_high_due) begin
      wb_addr[39:20] <= meta_base[39:20] + {5'd0, wb_tag[34:20]} + 20'(wb_carry);
    end
  end

  // beat assembly
  // The registers of a taken beat are cleared in the next cycle, which is early enough because no read of
  // the next beat returns before its second gather cycle. Their clock gates then need no wb_ready.
  logic beat_clear;
  logic beat_taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_taken_q <= 1'b0;
    end else begin
      beat_taken_q <= wb_next_beat;
    end
  end

  assign beat_clear = (wb_state == WB_ADDRESS) || beat_taken_q;

  for (genvar j = 0; j < 4; j++) begin : g_beat
    logic capture;

    if (j % 2 == 0) begin : g_even
      assign capture = even_pending[1] && (even_upper_q[1] == (j == 2));
    end else begin : g_odd
      assign capture = odd_pending[1] && (odd_upper_q[1] == (j == 3));
    end

    cdf_load_register #(
      .WIDTH(64)
    ) u_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (beat_clear || capture),
      .d      (!capture ? 64'd0 : ((j % 2 == 0) ? even_rdata : odd_rdata)),
      .q      (wb_data[64*j +: 64])
    );
  end

  assign wb_valid = (wb_state == WB_OFFER);
  assign wb_beat  = wb_beat_count;

  // WRITE-BACK RECORDS
  // At most two write-backs hold write-out buffer entries, so two records match every acknowledge
  logic [1:0]  record_valid;
  logic [3:0]  record_slot [2];
  logic [39:0] record_addr [2];
  logic [1:0]  record_hit;
  logic        record_free;
  logic        record_take;
  logic        record_offer;

  // The address is copied into a free record while beat 0 is offered, taken or not, so the copy does not
  // wait for wb_ready
  assign record_free  = record_valid[0];
  assign record_offer = (wb_state == WB_OFFER) && (wb_beat_count == 3'd0);
  assign record_take  = record_offer && wb_ready;

  for (genvar k = 0; k < 2; k++) begin : g_record
    assign record_hit[k] = wb_acked && record_valid[k] && (record_addr[k] == wb_acked_addr);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_valid[k] <= 1'b0;
      end else if (record_take && (record_free == 1'(k))) begin
        record_valid[k] <= 1'b1;
      end else if (record_hit[k]) begin
        record_valid[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (record_offer && (record_free == 1'(k)) && !record_valid[k]) begin
        record_slot[k] <= wb_slot;
      end
    end

    cdf_load_register #(
      .WIDTH(40)
    ) u_record_addr (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (record_offer && (record_free == 1'(k)) && !record_valid[k]),
      .d      (wb_addr),
      .q      (record_addr[k])
    );
  end

  // SWEEP CONTROL
  logic quiet;

  assign quiet = !(|a_valid) && !b_valid && !c_valid && !(|wait_valid) && !offer_seen && !merge_valid
                 && (wb_state == WB_IDLE)
                 && !(|slot_filling) && !(|slot_dirty) && !(|slot_wb_pending);
  assign sweep_finish = sweep_active && !(|sweep_need) && !(|sweep_wait) && (!sweep_drop || quiet);
  assign wb_all_done  = !sweep_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_drop <= 1'b0;
    end else if (wb_all_start) begin
      sweep_active <= 1'b1;
      sweep_drop <= drop;
    end else if (sweep_finish) begin
      sweep_active <= 1'b0;
    end
  end

  // SLOT STATE UPDATE
  logic update_commit;

  assign upd_direct    = a_go && !head_read && !head_present;
  assign update_commit = a_go && !head_read;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic allocated_here;
    logic acked_here;
    logic refetch_now;

    assign allocated_here = allocate && (victim_slot == 4'(s));
    assign refetch_now    = (merge_drop && (merge_slot == 4'(s)) && (merge_beat == 3'd7))
                            || (slot_refetch[s] && pass_last_q && (pass_slot_q == 4'(s)));
    assign acked_here     = (record_hit[0] && (record_slot[0] == 4'(s))) || (record_hit[1] && (record_slot[1] == 4'(s)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
        slot_dirty[s] <= 1'b0;
        slot_filling[s] <= 1'b0;
        slot_fill_request[s] <= 1'b0;
        slot_wb_pending[s] <= 1'b0;
        slot_present[s] <= '0;
        slot_cleared[s] <= 1'b0;
        slot_next_beat[s] <= '0;
        slot_refetch[s] <= 1'b0;
        slot_epoch[s] <= '0;
        slot_epoch_cleared[s] <= 1'b1;
        sweep_need[s] <= 1'b0;
        sweep_wait[s] <= 1'b0;
      end else begin
        // write-back order
        if (update_commit && (head_slot == 4'(s))) begin
          slot_epoch[s] <= epoch_started + 2'd1;
          slot_epoch_cleared[s] <= 1'b0;
        end else if (epoch_completed == slot_epoch[s]) begin
          slot_epoch_cleared[s] <= 1'b1;
        end

        // allocation
        // The fill is requested once the tag has been written
        if (allocated_here) begin
          slot_valid[s] <= 1'b1;
          slot_filling[s] <= 1'b1;
          slot_next_beat[s] <= '0;
        end else if (sweep_finish && sweep_drop) begin
          slot_valid[s] <= 1'b0;
        end else if (refetch_now || slot_cleared[s]) begin
          slot_fill_request[s] <= 1'b1;
        end else if (pick_load && (first_one(slot_fill_request) == 4'(s))) begin
          slot_fill_request[s] <= 1'b0;
        end

        // fill read again after a dropped beat
        if (refetch_now || allocated_here) begin
          slot_refetch[s] <= 1'b0;
        end else if (merge_drop && (merge_slot == 4'(s))) begin
          slot_refetch[s] <= 1'b1;
        end else if (fill_take && (offer_slot == 4'(s))) begin
          slot_refetch[s] <= 1'b0;
        end

        // entries present
        // The present bits of a new slot are cleared one cycle after the allocation to keep the tag compare
        // off 512 flops. Only the lookup reads them in that cycle, and it masks them with slot_cleared.
        slot_cleared[s] <= allocated_here;
        if (slot_cleared[s]) begin
          slot_present[s] <= '0;
        end
        if (upd_direct && (head_slot == 4'(s))) begin
          slot_present[s][head_index] <= 1'b1;
        end
        if (merge_go && merge_even_write && (merge_slot == 4'(s))) begin
          slot_present[s][merge_even_index] <= 1'b1;
        end
        if (merge_go && merge_odd_write && (merge_slot == 4'(s))) begin
          slot_present[s][merge_odd_index] <= 1'b1;
        end

        // fill progress
        if (merge_go && merge_half && (merge_slot == 4'(s))) begin
          slot_next_beat[s] <= {1'b0, merge_beat} + 4'd1;
          if (merge_beat == 3'd7) begin
            slot_filling[s] <= 1'b0;
          end
        end

        // dirty
        // The allocation leaves this bit alone because a victim is free or clean, never dirty
        if ((upd_direct && (head_slot == 4'(s))) || (b_write && (b_slot == 4'(s)))) begin
          slot_dirty[s] <= 1'b1;
        end else if (wb_start && (wb_slot == 4'(s))) begin
          slot_dirty[s] <= 1'b0;
        end

        // write-back outstanding
        if (wb_start && (wb_slot == 4'(s))) begin
          slot_wb_pending[s] <= 1'b1;
        end else if (acked_here) begin
          slot_wb_pending[s] <= 1'b0;
        end

        // sweep bookkeeping
        // A write-back that starts or is acked in the start cycle itself must not be counted twice
        if (wb_all_start) begin
          sweep_need[s] <= slot_valid[s] && slot_dirty[s] && !(wb_start && (wb_slot == 4'(s)));
          sweep_wait[s] <= (slot_wb_pending[s] && !acked_here) || (wb_start && (wb_slot == 4'(s)));
        end else begin
          if (wb_start && (wb_slot == 4'(s))) begin
            sweep_need[s] <= 1'b0;
            sweep_wait[s] <= sweep_active;
          end else if (acked_here) begin
            sweep_wait[s] <= 1'b0;
          end
        end
      end
    end

    cdf_load_register #(
      .WIDTH(35)
    ) u_tag (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (slot_cleared[s]),
      .d      (allocated_block),
      .q      (slot_tag[s])
    );
  end

  // EPOCH REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_want <= 1'b0;
    end else begin
      epoch_want <= |(slot_valid & slot_dirty & ~slot_epoch_cleared);
    end
  end

  // RELEASE QUEUE
  // Up to three releases enter in one cycle: the update's old entry, then the two merged entries
  logic [2:0]  rel_push;
  logic [48:0] rel_push_data [3];
  logic [1:0]  rel_read;
  logic [1:0]  rel_write;
  logic [48:0] rel_entry [REL_DEPTH];
  logic        rel_pop;

  assign rel_push[0] = c_write && (map_state(c_old) == MAP_STORED);
  assign rel_push[1] = merge_go && merge_even_release;
  assign rel_push[2] = merge_go && merge_odd_release;
  assign rel_push_data[0] = release_of(c_old);
  assign rel_push_data[1] = release_of(merge_even_value);
  assign rel_push_data[2] = release_of(merge_odd_value);
  assign rel_pop = rel_valid && rel_ready;

  for (genvar k = 0; k < REL_DEPTH; k++) begin : g_rel
    logic [1:0]  offset;
    logic        load;
    logic [48:0] data;

    assign offset = 2'(k) - rel_write;

    always_comb begin
      load = 1'b0;
      data = rel_push_data[2];
      if (rel_push[0] && (offset == 2'd0)) begin
        load = 1'b1;
        data = rel_push_data[0];
      end else if (rel_push[1] && (offset == 2'(rel_push[0]))) begin
        load = 1'b1;
        data = rel_push_data[1];
      end else if (rel_push[2] && (offset == 2'(rel_push[0]) + 2'(rel_push[1]))) begin
        load = 1'b1;
      end
    end

    cdf_load_register #(
      .WIDTH(49)
    ) u_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (load),
      .d      (data),
      .q      (rel_entry[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_read <= '0;
      rel_write <= '0;
      rel_count <= '0;
    end else begin
      rel_write <= rel_write + 2'(rel_push[0]) + 2'(rel_push[1]) + 2'(rel_push[2]);
      rel_read <= rel_read + 2'(rel_pop);
      rel_count <= rel_count + 3'(rel_push[0]) + 3'(rel_push[1]) + 3'(rel_push[2]) - 3'(rel_pop);
    end
  end

  assign rel_valid = (rel_count != 3'd0);
  assign {rel_dst, rel_set, rel_way, rel_ptr} = rel_entry[rel_read];

  // FORWARD AND RETURN QUEUES
  logic         c_stored;
  logic         fwd_push;
  logic         fwd_pop;
  logic         fwd_empty;
  logic         fwd_full;
  logic [111:0] fwd_head;
  logic         ret_push;
  logic         ret_pop;
  logic         ret_empty;
  logic         ret_full;
  logic [5:0]   ret_head;

  assign c_stored = map_state(c_old) == MAP_STORED;
  assign fwd_push = c_valid && c_read_op && c_stored;
  assign ret_push = c_valid && !(c_read_op && c_stored);
  assign fwd_pop  = fwd_valid && fwd_ready;
  assign ret_pop  = ret_valid && ret_ready;

  cdf_fifo #(
    .WIDTH(112),
    .DEPTH(FWD_DEPTH)
  ) u_fwd_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (fwd_push),
    .push_data({map_owner(c_old), c_rid, c_addr, c_old}),
    .pop      (fwd_pop),
    .head_data(fwd_head),
    .empty    (fwd_empty),
    .full     (fwd_full)
  );

  cdf_fifo #(
    .WIDTH(6),
    .DEPTH(RET_DEPTH)
  ) u_ret_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (ret_push),
    .push_data({c_rid, c_read_op}),
    .pop      (ret_pop),
    .head_data(ret_head),
    .empty    (ret_empty),
    .full     (ret_full)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_count <= '0;
      ret_count <= '0;
    end else begin
      fwd_count <= fwd_count + 2'(fwd_push) - 2'(fwd_pop);
      ret_count <= ret_count + 3'(ret_push) - 3'(ret_pop);
    end
  end

  assign fwd_valid = !fwd_empty;
  assign {fwd_dst, fwd_rid, fwd_addr, fwd_entry} = fwd_head;
  assign ret_valid     = !ret_empty;
  assign ret_rid       = ret_head[5:1];
  assign ret_zero_line = ret_head[0];
  assign ret_status    = ST_OK;

  logic unused_signals;

  assign unused_signals = ^{slice_id, even_bist_busy, odd_bist_busy, fwd_full, ret_full};

endmodule
