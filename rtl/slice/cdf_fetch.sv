// Stored-bytes fetch shared by confirmation and read service, from the open-block buffer or from media.
module cdf_fetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       start,
  input  logic [3:0][35:0] request_ptr,       // held by the requester until its result is out
  output logic [3:0]       idle,

  output logic             packer_valid,
  input  logic             packer_ready,
  output logic [1:0]       packer_id,
  output logic [35:0]      packer_ptr,
  input  logic             packer_rsp_valid,
  output logic             packer_rsp_ready,
  input  logic [1:0]       packer_rsp_id,
  input  logic             packer_rsp_closed,
  input  logic             packer_rsp_high,
  input  logic             packer_rsp_last,
  input  logic [255:0]     packer_rsp_data,

  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [24:0]      rd_block,
  output logic [1:0]       rd_id,
  input  logic             rd_rsp_valid,
  input  logic [1:0]       rd_rsp_id,
  input  logic [2:0]       rd_rsp_beat,
  input  logic [255:0]     rd_rsp_data,

  output logic             out_valid,
  output logic [1:0]       out_id,
  output logic [2:0]       out_class,
  output logic [511:0]     out_bytes,
  input  logic             read_ready
);

  import cdf_pkg::*;

  typedef enum logic [2:0] {
    FREE,
    ASK,
    PACKER,
    READ_REQUEST,
    READ_WAIT,
    READY,
    EXTRACT,
    DRAIN
  } state_t;

  state_t [3:0]       state;
  logic [3:0]         media_busy;        // response beats of this id still to come
  logic [3:0]         got_low;
  logic [3:0]         got_high;
  logic [3:0]         holding;           // owns a window from its packer request to its extract
  logic [3:0]         window_of;
  logic [1:0][255:0]  window_low;
  logic [1:0][255:0]  window_high;

  // REQUEST FIELDS
  // The fields that the captures use are copied while the id asks the packer, so that no capture waits
  // for the requester's pointer select. Every capture comes after the ask.
  logic [3:0][3:0] first_entry;
  logic [3:0][3:0] second_entry;
  logic [3:0]      need_high;
  logic [3:0][4:0] shift_of;            // the line's offset in its first entry, in bytes

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (state[n] == ASK) begin
        first_entry[n] <= {1'b0, request_ptr[n][10:8]};
        second_entry[n] <= {1'b0, request_ptr[n][10:8]} + 4'd1;
        need_high[n] <= ({2'b0, request_ptr[n][7:3]} + class_size(ptr_class(request_ptr[n]))) > 7'd32;
        shift_of[n] <= request_ptr[n][7:3];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      idle[n] = (state[n] == FREE);
    end
  end

  // WINDOW POOL
  // Two windows serve the four ids. An id asks the packer only once it can take a free window, and it
  // keeps that window through a media read until its bytes enter the extract.
  logic [1:0] window_used;
  logic       window_free;
  logic       free_window;

  always_comb begin
    window_used = '0;
    for (int n = 0; n < 4; n++) begin
      if (holding[n]) begin
        window_used[window_of[n]] = 1'b1;
      end
    end
    window_free = !(&window_used);
    free_window = window_used[0];
  end

  // PACKER REQUEST
  logic [3:0] asking;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      asking[n] = (state[n] == ASK) && window_free;
    end
    packer_id = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (asking[n]) begin
        packer_id = 2'(n);
      end
    end
  end

  assign packer_valid = |asking;
  assign packer_ptr = request_ptr[packer_id];

  // MEDIA REQUEST
  logic [3:0] reading;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      reading[n] = (state[n] == READ_REQUEST);
    end
    rd_id = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (reading[n]) begin
        rd_id = 2'(n);
      end
    end
  end

  assign rd_valid = |reading;
  assign rd_block = ptr_block(request_ptr[rd_id]);

  // WINDOW CAPTURE
  // Media beats cannot wait, so the packer response is held off in a cycle that takes a media beat
  logic [3:0]   media_low;
  logic [3:0]   media_high;
  logic [3:0]   packer_low;
  logic [3:0]   packer_high;
  logic         media_capture;
  logic [255:0] media_aligned;
  logic [255:0] packer_aligned;
  logic [255:0] capture_aligned;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      media_low[n] = rd_rsp_valid && (rd_rsp_id == 2'(n)) && (state[n] == READ_WAIT)
                     && ({1'b0, rd_rsp_beat} == first_entry[n]);
      media_high[n] = rd_rsp_valid && (rd_rsp_id == 2'(n)) && (state[n] == READ_WAIT) && need_high[n]
                      && ({1'b0, rd_rsp_beat} == second_entry[n]);
    end
    media_capture = |(media_low | media_high);
    for (int n = 0; n < 4; n++) begin
      packer_low[n] = packer_rsp_valid && !media_capture && (packer_rsp_id == 2'(n)) && !packer_rsp_closed
                      && !packer_rsp_high;
      packer_high[n] = packer_rsp_valid && !media_capture && (packer_rsp_id == 2'(n)) && !packer_rsp_closed
                       && packer_rsp_high;
    end
  end

  // Both entries are rotated by the line's offset as they arrive, so line byte j sits at byte j of the
  // first entry (j below 32 - shift) or of the second, and the extract needs no shifter. The media beat and
  // the packer response are rotated apart, each by the offset of its own id, so the capture decision
  // reaches only the last select in front of the windows. Four-way steps keep the rotation to three levels.
  function automatic logic [255:0] rotate_bytes(logic [255:0] data, logic [4:0] shift);
    logic [255:0] by_bytes;
    logic [255:0] by_words;
    case (shift[1:0])
      2'd0:    by_bytes = data;
      2'd1:    by_bytes = {data[7:0], data[255:8]};
      2'd2:    by_bytes = {data[15:0], data[255:16]};
      default: by_bytes = {data[23:0], data[255:24]};
    endcase
    case (shift[3:2])
      2'd0:    by_words = by_bytes;
      2'd1:    by_words = {by_bytes[31:0], by_bytes[255:32]};
      2'd2:    by_words = {by_bytes[63:0], by_bytes[255:64]};
      default: by_words = {by_bytes[95:0], by_bytes[255:96]};
    endcase
    return shift[4] ? {by_words[127:0], by_words[255:128]} : by_words;
  endfunction

  assign media_aligned = rotate_bytes(rd_rsp_data, shift_of[rd_rsp_id]);
  assign packer_aligned = rotate_bytes(packer_rsp_data, shift_of[packer_rsp_id]);
  assign capture_aligned = media_capture ? media_aligned : packer_aligned;

  assign packer_rsp_ready = !media_capture;

  logic [1:0] load_low;
  logic [1:0] load_high;

  always_comb begin
    load_low = '0;
    load_high = '0;
    for (int n = 0; n < 4; n++) begin
      if (media_low[n] || packer_low[n]) begin
        load_low[window_of[n]] = 1'b1;
      end
      if (media_high[n] || packer_high[n]) begin
        load_high[window_of[n]] = 1'b1;
      end
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_window
    logic low_clock;
    logic high_clock;

    cdf_clock_gate u_low_gate (
      .clk      (clk),
      .enable   (load_low[w]),
      .scan_en  (scan_en),
      .gated_clk(low_clock)
    );

    cdf_clock_gate u_high_gate (
      .clk      (clk),
      .enable   (load_high[w]),
      .scan_en  (scan_en),
      .gated_clk(high_clock)
    );

    logic [255:0] stored_low;
    logic [255:0] stored_high;

    always_ff @(posedge low_clock) begin
      stored_low <= capture_aligned;
    end

    always_ff @(posedge high_clock) begin
      stored_high <= capture_aligned;
    end

    assign window_low[w] = stored_low;
    assign window_high[w] = stored_high;
  end

  // EXTRACT ISSUE
  logic [3:0]   ready_mask;
  logic [1:0]   issue_id;
  logic         issue;
  logic         extract_hold;
  logic         extract_out_valid;
  logic [1:0]   extract_id;
  logic [2:0]   extract_class;
  logic         out_taken;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      ready_mask[n] = (state[n] == READY);
    end
    issue_id = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (ready_mask[n]) begin
        issue_id = 2'(n);
      end
    end
  end

  assign extract_hold = extract_out_valid && extract_id[1] && !read_ready;
  assign issue = (|ready_mask) && !extract_hold;
  assign out_taken = extract_out_valid && !extract_hold;

  // LINE ASSEMBLY
  logic [255:0] issue_low;
  logic [255:0] issue_high;
  logic [4:0]   issue_shift;
  logic [511:0] issue_line;

  always_comb begin
    issue_low = window_low[window_of[issue_id]];
    issue_high = window_high[window_of[issue_id]];
    issue_shift = request_ptr[issue_id][7:3];
    issue_line[511:256] = issue_high;
    for (int j = 0; j < 32; j++) begin
      issue_line[8*j +: 8] = (j < 32 - int'(issue_shift)) ? issue_low[8*j +: 8] : issue_high[8*j +: 8];
    end
  end

  // The line arrives aligned, so the extract only masks it to its size and registers it
  cdf_line_extract u_extract (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .hold     (extract_hold),
    .in_valid (issue),
    .in_window({256'd0, issue_line}),
    .in_shift (5'd0),
    .in_class (ptr_class(request_ptr[issue_id])),
    .out_valid(extract_out_valid),
    .out_bytes(out_bytes)
  );

  always_ff @(posedge clk) begin
    if (!extract_hold) begin
      extract_id <= issue_id;
      extract_class <= ptr_class(request_ptr[issue_id]);
    end
  end

  assign out_valid = extract_out_valid;
  assign out_id = extract_id;
  assign out_class = extract_class;

  // PER-ID SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        state[n] <= FREE;
      end
      media_busy <= '0;
      got_low <= '0;
      got_high <= '0;
      holding <= '0;
      window_of <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (rd_rsp_valid && (rd_rsp_id == 2'(n)) && (rd_rsp_beat == 3'd7)) begin
          media_busy[n] <= 1'b0;
        end
        case (state[n])
          FREE: begin
            if (start[n]) begin
              state[n] <= ASK;
            end
          end
          ASK: begin
            if (packer_valid && packer_ready && (packer_id == 2'(n))) begin
              state[n] <= PACKER;
              holding[n] <= 1'b1;
              window_of[n] <= free_window;
            end
          end
          PACKER: begin
            if (packer_rsp_valid && !media_capture && (packer_rsp_id == 2'(n))) begin
              if (packer_rsp_closed) begin
                state[n] <= READ_REQUEST;
              end else if (packer_rsp_last) begin
                state[n] <= READY;
              end
            end
          end
          READ_REQUEST: begin
            if (rd_ready && (rd_id == 2'(n))) begin
              state[n] <= READ_WAIT;
              media_busy[n] <= 1'b1;
              got_low[n] <= 1'b0;
              got_high[n] <= !need_high[n];
            end
          end
          READ_WAIT: begin
            if (media_low[n]) begin
              got_low[n] <= 1'b1;
            end
            if (media_high[n]) begin
              got_high[n] <= 1'b1;
            end
            if ((got_low[n] || media_low[n]) && (got_high[n] || media_high[n])) begin
              state[n] <= READY;
            end
          end
          READY: begin
            if (issue && (issue_id == 2'(n))) begin
              state[n] <= EXTRACT;
              holding[n] <= 1'b0;
            end
          end
          EXTRACT: begin
            if (out_taken && (extract_id == 2'(n))) begin
              state[n] <= (media_busy[n] && !(rd_rsp_valid && (rd_rsp_id == 2'(n)) && (rd_rsp_beat == 3'd7))) ? DRAIN : FREE;
            end
          end
          default: begin
            if (!media_busy[n]) begin
              state[n] <= FREE;
            end
          end
        endcase
      end
    end
  end

endmodule
