// Packer of the owner: eight open blocks, one per size class, in the open-block buffer and tail flops.
module cdf_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [24:0]  region_size,
  input  logic         region_moved,

  input  logic         line_valid,
  input  logic [2:0]   line_class,
  input  logic [6:0]   line_size,
  input  logic [511:0] line_bytes,
  output logic         done_valid,
  input  logic         done_ready,
  output logic         done_nospace,
  output logic [35:0]  done_ptr,

  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [1:0]   fetch_id,
  input  logic [35:0]  fetch_ptr,
  output logic         fetch_rsp_valid,
  input  logic         fetch_rsp_ready,
  output logic [1:0]   fetch_rsp_id,
  output logic         fetch_rsp_closed,
  output logic         fetch_rsp_high,
  output logic         fetch_rsp_last,
  output logic [255:0] fetch_rsp_data,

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

  input  logic         flush_start,
  output logic         flush_closed,

  input  logic         epoch_change,
  input  logic         write_marked,
  output logic         blocks_old,

  output logic         stat_stored,
  output logic [24:0]  alloc_next,

  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail
);

  import cdf_pkg::*;

  // OPEN-BLOCK BUFFER
  logic         buffer_ce;
  logic         buffer_we;
  logic [5:0]   buffer_addr;
  logic [255:0] buffer_wdata;
  logic [255:0] buffer_rdata;

  cdf_sram_64x256 u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (buffer_ce),
    .we        (buffer_we),
    .addr      (buffer_addr),
    .wdata     (buffer_wdata),
    .rdata     (buffer_rdata),
    .bist_start(bist_start),
    .bist_busy (bist_busy),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // CLASS STATE
  logic [7:0]        class_open;
  logic [7:0][24:0]  class_block;
  logic [7:0][8:0]   class_fill;
  logic [7:0][255:0] tail;

  typedef enum logic [3:0] {
    IDLE,
    FETCH_CLOSED,
    FETCH_LOW,
    FETCH_HIGH,
    CLOSE_TAIL,
    CLOSE_FIRST,
    CLOSE_BEAT,
    PLACE_FIRST,
    PLACE_SECOND,
    NOSPACE,
    LIMIT_BEAT
  } state_t;

  state_t      state;
  logic [2:0]  current_class;
  logic [1:0]  current_id;
  logic [2:0]  current_entry;
  logic        current_low_buffer;
  logic        current_high_buffer;
  logic        current_need_high;
  logic [7:0]  current_offset;
  logic [6:0]  current_size;
  logic [3:0]  current_shift;        // in 16-bit units, since every class offset is even
  logic [1:0]  current_entries;      // full entries that the line completes
  logic        current_fresh;        // the line opens its block, so the stale tail is ignored
  logic [2:0]  beat;

  logic [7:0]  flush_flags;
  logic        flush_active;
  logic [7:0]  class_old;            // the open block existed when the current epoch started
  logic [7:0]  late_flags;           // marked blocks to write out and keep open
  logic        closing_keep;         // the block being written out stays open

  // FETCH DECISION
  logic [2:0]  fetch_class;
  logic [7:0]  fetch_offset;
  logic [2:0]  fetch_entry;
  logic        fetch_open;
  logic [3:0]  fetch_full;
  logic        fetch_low_buffer;
  logic        fetch_high_buffer;
  logic        fetch_need_high;

  always_comb begin
    fetch_class = ptr_class(fetch_ptr);
    fetch_offset = ptr_offset(fetch_ptr);
    fetch_entry = fetch_offset[7:5];
    fetch_open = class_open[fetch_class] && (class_block[fetch_class] == ptr_block(fetch_ptr));
    fetch_full = class_fill[fetch_class][8:5];
    fetch_low_buffer = {1'b0, fetch_entry} < fetch_full;
    fetch_high_buffer = ({1'b0, fetch_entry} + 4'd1) < fetch_full;
    fetch_need_high = ({2'b0, fetch_offset[4:0]} + class_size(fetch_class)) > 7'd32;
  end

  // FLUSH PICK
  logic [7:0] flush_open;
  logic [7:0] close_open;
  logic [2:0] flush_class;

  always_comb begin
    flush_open = flush_flags & class_open;
    close_open = (flush_flags | late_flags) & class_open;
    flush_class = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (close_open[c]) begin
        flush_class = 3'(c);
      end
    end
  end

  // ALLOCATION LIMIT
  // Block 0 of the region holds the limit in beat 0, bits [24:0]. No block at or above the limit has been
  // used, so after a reset the allocation resumes there. The limit is moved in steps of 128 blocks, at
  // least one step ahead of the counter, and a block is allocated only below a limit that media has taken.
  typedef enum logic [1:0] {
    LIMIT_UNKNOWN,
    LIMIT_ASK,
    LIMIT_READ,
    LIMIT_KNOWN
  } limit_state_t;

  limit_state_t limit_state;
  logic [24:0]  limit;
  logic [24:0]  limit_target;
  logic         limit_pending;       // written, not yet acknowledged
  logic         limit_room;
  logic         limit_low;
  logic [18:0]  limit_step;
  logic [24:0]  limit_next;
  logic [24:0]  limit_resume;

  assign limit_step   = {1'b0, alloc_next[24:7]} + 19'd2;
  assign limit_next   = limit_step[18] ? '1 : {limit_step[17:0], 7'd0};
  assign limit_resume = (limit_rsp_value == 25'd0) ? 25'd1 : limit_rsp_value;

  // Both flags lag the counter by a cycle, which only delays a decision: the counter and the limit move only
  // in cycles after which the packer is not in IDLE or the flag is still clear. A move of the region clears
  // them at once, because the counter restarts in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || region_moved) begin
      limit_room <= 1'b0;
      limit_low <= 1'b0;
    end else begin
      limit_room <= (limit_state == LIMIT_KNOWN) && (alloc_next < limit);
      limit_low <= (limit_state == LIMIT_KNOWN) && !limit_pending && (limit < region_size)
                   && ({1'b0, limit[24:7]} < limit_step);
    end
  end

  // LINE DECISION
  logic [8:0]  line_fill;
  logic        line_fits;
  logic        region_full;
  logic [1:0]  line_entries;

  // The limit flag is registered. An allocation is always followed by a place cycle, so the flag has caught
  // up with the counter before the next line decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_full <= 1'b1;
    end else begin
      region_full <= (alloc_next >= region_size);
    end
  end

  always_comb begin
    line_fill = class_fill[line_class];
    line_fits = class_open[line_class] && ((line_fill + {2'b0, line_size}) <= 9'd256);
    line_entries = line_fits ? 2'(({2'b0, line_fill[4:0]} + line_size) >> 5) : line_size[6:5];
  end

  // CLOSE PARAMETERS
  // The last filled entry is registered in CLOSE_TAIL, since the class and its fill stay put until the
  // write-out ends, so the write-out beats' mask starts from flops
  logic [8:0] close_fill;
  logic       close_tail_needed;
  logic [2:0] close_last;

  always_comb begin
    close_fill = class_fill[current_class];
    close_tail_needed = (close_fill[4:0] != 5'd0);
  end

  always_ff @(posedge clk) begin
    if (state == CLOSE_TAIL) begin
      close_last <= 3'((close_fill - 9'd1) >> 5);
    end
  end

  // CLASS COPIES
  // The class register selects one of eight tails of 256 bits for the fetch windows, the buffer's write
  // data and the tail flops, so each of its bits would fan out to over a thousand gates across the
  // owner. Each group of 8 tail bits takes its select from a copy of its own, which placement puts
  // beside the group. The copies load what the class register loads, in the same cycles. The kit cells
  // are instantiated because synthesis would merge the copies into the class register.
  localparam int CLASS_COPIES = 32;
  localparam int COPY_BITS = 256 / CLASS_COPIES;

  logic [2:0] class_next;
  logic [CLASS_COPIES-1:0][2:0] class_copy_n;

  always_comb begin
    if (state != IDLE) begin
      class_next = current_class;
    end else if (fetch_valid) begin
      class_next = fetch_class;
    end else if (|close_open) begin
      class_next = flush_class;
    end else begin
      class_next = line_class;
    end
  end

  for (genvar k = 0; k < CLASS_COPIES; k++) begin : g_class_copy
    for (genvar b = 0; b < 3; b++) begin : g_bit
      DFFHQNx1_ASAP7_75t_L u_copy (
        .CLK(clk),
        .D  (class_next[b]),
        .QN (class_copy_n[k][b])
      );
    end
  end

  // MERGE
  // The line is shifted in two four-way steps, which keeps the bytes to two select levels between the
  // held source and the tails
  logic [255:0] current_tail;
  logic [767:0] shift_low;
  logic [767:0] shifted;
  logic [767:0] combined;

  always_comb begin
    for (int k = 0; k < CLASS_COPIES; k++) begin
      current_tail[k*COPY_BITS +: COPY_BITS] = tail[~class_copy_n[k]][k*COPY_BITS +: COPY_BITS];
    end
    case (current_shift[1:0])
      2'd0:    shift_low = {256'd0, line_bytes};
      2'd1:    shift_low = {240'd0, line_bytes, 16'd0};
      2'd2:    shift_low = {224'd0, line_bytes, 32'd0};
      default: shift_low = {208'd0, line_bytes, 48'd0};
    endcase
    case (current_shift[3:2])
      2'd0:    shifted = shift_low;
      2'd1:    shifted = {shift_low[703:0], 64'd0};
      2'd2:    shifted = {shift_low[639:0], 128'd0};
      default: shifted = {shift_low[575:0], 192'd0};
    endcase
    combined = shifted | {512'd0, current_tail & {256{!current_fresh}}};
  end

  // HANDSHAKES
  logic idle_fetch;
  logic idle_limit;
  logic idle_flush;
  logic idle_line;
  logic idle_allocate;
  logic place_commit;
  logic beat_taken;

  always_comb begin
    idle_fetch = (state == IDLE) && fetch_valid;
    idle_limit = (state == IDLE) && !fetch_valid && limit_low;
    idle_flush = (state == IDLE) && !fetch_valid && !limit_low && (|close_open);
    idle_line = (state == IDLE) && !fetch_valid && !limit_low && !(|close_open) && line_valid;
    idle_allocate = idle_line && !class_open[line_class] && !region_full && limit_room;
    place_commit = done_valid && done_ready && !done_nospace;
    beat_taken = (state == CLOSE_BEAT) && wo_ready;
  end

  assign fetch_ready = (state == IDLE);

  assign done_valid = ((state == PLACE_FIRST) && (current_entries != 2'd2)) || (state == PLACE_SECOND) || (state == NOSPACE);
  assign done_nospace = (state == NOSPACE);
  assign done_ptr = make_ptr(class_block[current_class], current_offset, current_class);

  assign fetch_rsp_valid = (state == FETCH_CLOSED) || (state == FETCH_LOW) || (state == FETCH_HIGH);
  assign fetch_rsp_id = current_id;
  assign fetch_rsp_closed = (state == FETCH_CLOSED);
  assign fetch_rsp_high = (state == FETCH_HIGH);
  assign fetch_rsp_last = (state != FETCH_LOW) || !current_need_high;

  always_comb begin
    if (state == FETCH_HIGH) begin
      fetch_rsp_data = current_high_buffer ? buffer_rdata : current_tail;
    end else begin
      fetch_rsp_data = current_low_buffer ? buffer_rdata : current_tail;
    end
  end

  // The beats after the last filled entry hold stale rows of an earlier block, so they leave as zero
  logic beat_used;

  // wo_valid is a flop of its own, set on entering either beat state and cleared with the last beat, because
  // its decode from the state reached the metadata cache's fill request through the sequencer's arbitration
  // too late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wo_valid <= 1'b0;
    end else if (idle_limit || (state == CLOSE_FIRST) || ((state == CLOSE_TAIL) && !close_tail_needed)) begin
      wo_valid <= 1'b1;
    end else if (wo_ready && (beat == 3'd7)) begin
      wo_valid <= 1'b0;
    end
  end

  assign wo_limit = (state == LIMIT_BEAT);
  assign wo_block = wo_limit ? 25'd0 : class_block[current_class];
  assign wo_beat = beat;
  assign beat_used = (beat <= close_last);
  assign wo_data = wo_limit ? {231'd0, limit_target & {25{beat == 3'd0}}} : (buffer_rdata & {256{beat_used}});

  // BUFFER PORT
  always_comb begin
    buffer_ce = 1'b0;
    buffer_we = 1'b0;
    buffer_addr = {current_class, current_entry};
    buffer_wdata = combined[255:0];
    case (state)
      IDLE: begin
        buffer_ce = idle_fetch && fetch_open && fetch_low_buffer;
        buffer_addr = {fetch_class, fetch_entry};
      end
      FETCH_LOW: begin
        buffer_ce = fetch_rsp_ready && current_need_high && current_high_buffer;
        buffer_addr = {current_class, current_entry + 3'd1};
      end
      CLOSE_TAIL: begin
        buffer_ce = 1'b1;
        buffer_we = close_tail_needed;
        buffer_addr = close_tail_needed ? {current_class, close_fill[7:5]} : {current_class, 3'd0};
        buffer_wdata = current_tail;
      end
      CLOSE_FIRST: begin
        buffer_ce = 1'b1;
        buffer_addr = {current_class, 3'd0};
      end
      CLOSE_BEAT: begin
        buffer_ce = wo_ready && (beat != 3'd7) && ((beat + 3'd1) <= close_last);
        buffer_addr = {current_class, beat + 3'd1};
      end
      PLACE_FIRST: begin
        buffer_ce = (current_entries == 2'd2) || ((current_entries == 2'd1) && done_ready);
        buffer_we = 1'b1;
      end
      PLACE_SECOND: begin
        buffer_ce = done_ready;
        buffer_we = 1'b1;
        buffer_addr = {current_class, current_entry + 3'd1};
        buffer_wdata = combined[511:256];
      end
      default: begin
      end
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      class_open <= '0;
      alloc_next <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (idle_fetch) begin
            state <= fetch_open ? FETCH_LOW : FETCH_CLOSED;
          end else if (idle_limit) begin
            state <= LIMIT_BEAT;
          end else if (idle_flush) begin
            state <= CLOSE_TAIL;
          end else if (idle_line) begin
            if (line_fits) begin
              state <= PLACE_FIRST;
            end else if (region_full) begin
              state <= NOSPACE;
            end else if (class_open[line_class]) begin
              state <= CLOSE_TAIL;
            end else if (limit_room) begin
              state <= PLACE_FIRST;
              class_open[line_class] <= 1'b1;
              alloc_next <= alloc_next + 25'd1;
            end
          end
        end
        FETCH_CLOSED: begin
          if (fetch_rsp_ready) begin
            state <= IDLE;
          end
        end
        FETCH_LOW: begin
          if (fetch_rsp_ready) begin
            state <= current_need_high ? FETCH_HIGH : IDLE;
          end
        end
        FETCH_HIGH: begin
          if (fetch_rsp_ready) begin
            state <= IDLE;
          end
        end
        CLOSE_TAIL: begin
          state <= close_tail_needed ? CLOSE_FIRST : CLOSE_BEAT;
        end
        CLOSE_FIRST: begin
          state <= CLOSE_BEAT;
        end
        CLOSE_BEAT: begin
          if (beat_taken && (beat == 3'd7)) begin
            state <= IDLE;
            class_open[current_class] <= closing_keep;
          end
        end
        LIMIT_BEAT: begin
          if (wo_ready && (beat == 3'd7)) begin
            state <= IDLE;
          end
        end
        PLACE_FIRST: begin
          if (current_entries == 2'd2) begin
            state <= PLACE_SECOND;
          end else if (done_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          if (done_ready) begin
            state <= IDLE;
          end
        end
      endcase
      if (region_moved) begin
        alloc_next <= '0;
      end else if (limit_rsp_valid && (limit_state == LIMIT_READ)) begin
        alloc_next <= limit_resume;
      end
    end
  end

  // LIMIT RECORD
  // The record is read when the first line after a reset or a move of the region needs a block, because
  // the region base is programmed only after the reset. A move is allowed only with no block open and no
  // record write outstanding.
  assign limit_rd_valid = (limit_state == LIMIT_ASK);

  always_ff @(posedge clk) begin
    if (!rst_n || region_moved) begin
      limit_state <= LIMIT_UNKNOWN;
      limit_pending <= 1'b0;
    end else begin
      case (limit_state)
        LIMIT_UNKNOWN: begin
          if (idle_line && !class_open[line_class] && !region_full) begin
            limit_state <= LIMIT_ASK;
          end
        end
        LIMIT_ASK: begin
          if (limit_rd_ready) begin
            limit_state <= LIMIT_READ;
          end
        end
        LIMIT_READ: begin
          if (limit_rsp_valid) begin
            limit_state <= LIMIT_KNOWN;
          end
        end
        default: begin
        end
      endcase
      if (idle_limit) begin
        limit_pending <= 1'b1;
      end else if (limit_acked) begin
        limit_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((limit_state == LIMIT_READ) && limit_rsp_valid) begin
      limit <= limit_rsp_value;
    end else if (limit_acked && limit_pending) begin
      limit <= limit_target;
    end
  end

  always_ff @(posedge clk) begin
    if (idle_limit) begin
      limit_target <= limit_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if ((state == CLOSE_TAIL) || (state == CLOSE_FIRST) || idle_limit) begin
      beat <= '0;
    end else if (beat_taken || ((state == LIMIT_BEAT) && wo_ready)) begin
      beat <= beat + 3'd1;
    end
  end

  // OPERATION REGISTERS
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      if (fetch_valid) begin
        current_class <= fetch_class;
        current_id <= fetch_id;
        current_entry <= fetch_entry;
        current_low_buffer <= fetch_low_buffer;
        current_high_buffer <= fetch_high_buffer;
        current_need_high <= fetch_need_high;
      end else if (|close_open) begin
        current_class <= flush_class;
      end else begin
        current_class <= line_class;
        current_size <= line_size;
        current_offset <= line_fits ? line_fill[7:0] : 8'd0;
        current_shift <= line_fits ? line_fill[4:1] : 4'd0;
        current_entry <= line_fits ? line_fill[7:5] : 3'd0;
        current_entries <= line_entries;
        current_fresh <= !line_fits;
      end
    end
  end

  // BLOCK INDEX AND FILL
  logic [8:0] fill_after;

  assign fill_after = class_fill[current_class] + {2'b0, current_size};

  always_ff @(posedge clk) begin
    if (idle_allocate) begin
      class_block[line_class] <= alloc_next;
      class_fill[line_class] <= 9'd0;
    end else if (place_commit) begin
      class_fill[current_class] <= fill_after;
    end
  end

  // TAIL FLOPS
  logic [255:0] tail_next;

  always_comb begin
    if (state == PLACE_SECOND) begin
      tail_next = combined[767:512];
    end else if (current_entries == 2'd1) begin
      tail_next = combined[511:256];
    end else begin
      tail_next = combined[255:0];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_tail
    logic tail_clock;
    logic tail_load;

    assign tail_load = place_commit && (current_class == 3'(c));

    cdf_clock_gate u_tail_gate (
      .clk      (clk),
      .enable   (tail_load),
      .scan_en  (scan_en),
      .gated_clk(tail_clock)
    );

    logic [255:0] stored;

    always_ff @(posedge tail_clock) begin
      stored <= tail_next;
    end

    assign tail[c] = stored;
  end

  // EPOCH MARKS
  // A block's mark passes to the sequencer with its last beat, whether the block closes or stays open
  logic block_leaves;

  assign block_leaves = beat_taken && (beat == 3'd7);
  assign blocks_old   = |class_old;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_old <= '0;
    end else begin
      if (epoch_change) begin
        class_old <= class_open;
      end
      if (block_leaves) begin
        class_old[current_class] <= 1'b0;
      end
    end
  end

  // LATE WRITE-OUT
  // While write_marked is high, every marked block is written out as a FLUSH would write it, but it stays
  // open, so the lines after it still fill the block and the allocation goes on as without epochs. The bytes
  // written out never change, and the block's last write-out carries them again with the rest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_flags <= '0;
    end else begin
      if (write_marked) begin
        late_flags <= late_flags | class_old;
      end
      if (block_leaves) begin
        late_flags[current_class] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (idle_flush) begin
      closing_keep <= !flush_flags[flush_class];
    end else if (state == IDLE) begin
      closing_keep <= 1'b0;
    end
  end

  // FLUSH
  // A FLUSH that meets a late write-out of a block closes the block after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_flags <= '0;
      flush_active <= 1'b0;
      flush_closed <= 1'b0;
    end else if (flush_start) begin
      flush_flags <= flush_flags | class_open;
      flush_active <= 1'b1;
      flush_closed <= 1'b0;
    end else begin
      if (block_leaves && !closing_keep) begin
        flush_flags[current_class] <= 1'b0;
      end
      if (flush_active && !(|flush_open) && (state != CLOSE_TAIL) && (state != CLOSE_FIRST) && (state != CLOSE_BEAT)
          && (state != LIMIT_BEAT)) begin
        flush_active <= 1'b0;
        flush_closed <= 1'b1;
      end
    end
  end

  assign stat_stored = place_commit;

endmodule
