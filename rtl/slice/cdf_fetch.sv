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
  logic [3:0][255:0]  window_low;
  logic [3:0][255:0]  window_high;

  // REQUEST FIELDS
  logic [3:0][3:0] first_entry;
  logic [3:0]      need_high;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      first_entry[n] = {1'b0, request_ptr[n][10:8]};
      need_high[n] = ({2'b0, request_ptr[n][7:3]} + class_size(ptr_class(request_ptr[n]))) > 7'd32;
      idle[n] = (state[n] == FREE);
    end
  end

  // PACKER REQUEST
  logic [3:0] asking;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      asking[n] = (state[n] == ASK);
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
  logic [255:0] capture_data;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      media_low[n] = rd_rsp_valid && (rd_rsp_id == 2'(n)) && (state[n] == READ_WAIT)
                     && ({1'b0, rd_rsp_beat} == first_entry[n]);
      media_high[n] = rd_rsp_valid && (rd_rsp_id == 2'(n)) && (state[n] == READ_WAIT) && need_high[n]
                      && ({1'b0, rd_rsp_beat} == (first_entry[n] + 4'd1));
    end
    media_capture = |(media_low | media_high);
    for (int n = 0; n < 4; n++) begin
      packer_low[n] = packer_rsp_valid && !media_capture && (packer_rsp_id == 2'(n)) && !packer_rsp_closed
                      && !packer_rsp_high;
      packer_high[n] = packer_rsp_valid && !media_capture && (packer_rsp_id == 2'(n)) && !packer_rsp_closed
                       && packer_rsp_high;
    end
    capture_data = media_capture ? rd_rsp_data : packer_rsp_data;
  end

  assign packer_rsp_ready = !media_capture;

  for (genvar n = 0; n < 4; n++) begin : g_window
    logic low_clock;
    logic high_clock;

    cdf_clock_gate u_low_gate (
      .clk      (clk),
      .enable   (media_low[n] || packer_low[n]),
      .scan_en  (scan_en),
      .gated_clk(low_clock)
    );

    cdf_clock_gate u_high_gate (
      .clk      (clk),
      .enable   (media_high[n] || packer_high[n]),
      .scan_en  (scan_en),
      .gated_clk(high_clock)
    );

    logic [255:0] stored_low;
    logic [255:0] stored_high;

    always_ff @(posedge low_clock) begin
      stored_low <= capture_data;
    end

    always_ff @(posedge high_clock) begin
      stored_high <= capture_data;
    end

    assign window_low[n] = stored_low;
    assign window_high[n] = stored_high;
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

  cdf_line_extract u_extract (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .hold     (extract_hold),
    .in_valid (issue),
    .in_window({256'd0, window_high[issue_id], window_low[issue_id]}),
    .in_shift (request_ptr[issue_id][7:3]),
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
            if (packer_ready && (packer_id == 2'(n))) begin
              state[n] <= PACKER;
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
