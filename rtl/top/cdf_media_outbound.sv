// Request path of one media port, from the slice merge through its two-clock FIFO to the media-side burst issue.
module cdf_media_outbound #(
  parameter int NUM_SLICES = 8,
  parameter bit PORT = 1'b0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         core_run,       // partial bursts may be dropped
  input  logic                         core_issue,     // new bursts may be granted and stored
  input  logic                         core_clear,
  output logic                         discarding,

  input  logic [NUM_SLICES-1:0]        s_mreq_valid,
  input  logic [NUM_SLICES-1:0]        s_mreq_ready,
  input  logic [NUM_SLICES-1:0]        s_mreq_write,
  input  logic [NUM_SLICES-1:0][39:0]  s_mreq_addr,
  input  logic [NUM_SLICES-1:0][7:0]   s_mreq_tag,
  input  logic [NUM_SLICES-1:0][255:0] s_mreq_data,
  input  logic [NUM_SLICES-1:0]        s_mreq_last,
  output logic [NUM_SLICES-1:0]        ready_next,

  output logic                         ack_valid,
  output logic [7:0]                   ack_tag,
  input  logic                         ack_taken,

  input  logic                         media_clk,
  input  logic                         media_rst_n,
  input  logic                         media_run,
  input  logic                         media_clear,
  output logic                         media_busy,
  output logic                         read_issued,
  output logic                         req_valid,
  input  logic                         req_ready,
  output logic                         req_write,
  output logic [39:0]                  req_addr,
  output logic [7:0]                   req_tag,
  output logic [255:0]                 req_data,
  output logic                         req_last,

  input  logic                         test_write,
  input  logic [5:0]                   test_waddr,
  input  logic                         test_winvert,
  input  logic                         test_read,
  input  logic [5:0]                   test_raddr,
  input  logic                         test_rinvert,
  input  logic                         test_clear,
  output logic [3:0]                   test_fail
);

  function automatic logic [6:0] to_gray(logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  // Pointers stay within 64 of each other, so the sign of the 7-bit difference orders them
  function automatic logic behind(logic [6:0] pointer, logic [6:0] mark);
    return 1'((pointer - mark) >> 6);
  endfunction

  function automatic logic [6:0] from_gray(logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // POINTERS CROSSING THE CLOCKS
  logic [6:0] write_gray;
  logic [6:0] taken_gray;

  // CORE SIDE ARBITRATION
  logic [NUM_SLICES-1:0] owner;        // one-hot, zero when no burst is granted
  logic                  started;
  logic                  discard;
  logic [NUM_SLICES-1:0] priority_mask;
  logic [NUM_SLICES-1:0] candidate;
  logic [NUM_SLICES-1:0] masked;
  logic [NUM_SLICES-1:0] pick;
  logic                  header_room;
  logic                  room;
  logic                  grant;
  logic                  take;
  logic                  take_last;

  logic                  selected_write;
  logic [39:0]           selected_addr;
  logic [7:0]            selected_tag;
  logic [255:0]          selected_data;
  logic                  selected_last;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      candidate[s] = s_mreq_valid[s] && (s_mreq_addr[s][0] == PORT);
    end
  end

  assign masked = candidate & priority_mask;
  assign pick   = (|masked) ? (masked & (~masked + 1'b1)) : (candidate & (~candidate + 1'b1));
  assign grant  = !(|owner) && core_issue && header_room && (|candidate);

  always_comb begin
    selected_write = 1'b0;
    selected_addr = '0;
    selected_tag = '0;
    selected_data = '0;
    selected_last = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      selected_write |= owner[s] & s_mreq_write[s];
      selected_addr |= {40{owner[s]}} & s_mreq_addr[s];
      selected_tag |= {8{owner[s]}} & s_mreq_tag[s];
      selected_data |= {256{owner[s]}} & s_mreq_data[s];
      selected_last |= owner[s] & s_mreq_last[s];
    end
  end

  assign take      = |(owner & s_mreq_valid & s_mreq_ready);
  assign take_last = take && selected_last;

  // A clear gives up a burst that is granted but not started, and takes a started one to its end and drops it
  logic [NUM_SLICES-1:0] owner_kept;
  logic [NUM_SLICES-1:0] owner_next;
  logic                  started_next;
  logic                  discard_next;

  always_comb begin
    owner_next = owner;
    started_next = started;
    discard_next = discard;
    if (take_last) begin
      owner_next = '0;
      started_next = 1'b0;
      discard_next = 1'b0;
    end else begin
      if (take) begin
        started_next = 1'b1;
      end
      if (core_clear) begin
        discard_next = started_next;
        if (!started_next) begin
          owner_next = '0;
        end
      end
    end
    owner_kept = owner_next;
    if (grant) begin
      owner_next = pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= '0;
      started <= 1'b0;
      discard <= 1'b0;
      priority_mask <= '1;
    end else begin
      owner <= owner_next;
      started <= started_next;
      discard <= discard_next;
      if (grant) begin
        priority_mask <= ~(pick | (pick - 1'b1));
      end
    end
  end

  // Ready for a new owner follows one cycle after its grant, which keeps the arbiter off the ready path
  assign ready_next = owner_kept & {NUM_SLICES{discard_next ? core_run : (core_issue && room)}};
  assign discarding = discard;

  // CORE SIDE STAGE
  logic         stage_valid;
  logic         stage_first;
  logic         stage_last;
  logic         stage_write;
  logic [39:0]  stage_addr;
  logic [7:0]   stage_tag;
  logic [255:0] stage_data;
  logic         stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= take && !discard && !core_clear;
    end
  end

  cdf_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_first <= !started;
    stage_last <= selected_last;
    stage_write <= selected_write;
    stage_addr <= selected_addr;
    stage_tag <= selected_tag;
    stage_data <= selected_data;
  end

  // CORE SIDE POINTERS
  logic [6:0] accepted;
  logic [6:0] write_pointer;
  logic [6:0] taken_gray_sync;
  logic [6:0] taken_converted;
  logic [6:0] taken_delayed;
  logic [6:0] taken;

  always_ff @(posedge clk) begin
    if (!rst_n || core_clear) begin
      accepted <= '0;
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      if (take && !discard) begin
        accepted <= accepted + 7'd1;
      end
      if (stage_valid) begin
        write_pointer <= write_pointer + 7'd1;
        write_gray <= to_gray(write_pointer + 7'd1);
      end
    end
  end

  cdf_sync #(.WIDTH(7)) u_taken_sync (
    .clk(clk),
    .d  (taken_gray),
    .q  (taken_gray_sync)
  );

  // A media reset throws the pointer back in one step, and the synchronizer may then pass a mix of
  // old and new bits. Two extra stages make sure the core has seen the media state change and
  // stopped retiring before such a value arrives.
  always_ff @(posedge clk) begin
    taken_converted <= from_gray(taken_gray_sync);
    taken_delayed <= taken_converted;
    taken <= taken_delayed;
  end

  // The count lags by up to three beats (registered room, this beat and the next), so four places stay free
  always_ff @(posedge clk) begin
    room <= (accepted - taken) < 7'd60;
  end

  // CORE SIDE HEADERS AND ACKNOWLEDGEMENTS
  logic [7:0]       header_write_flag;
  logic [7:0][39:0] header_addr;
  logic [7:0][7:0]  header_tag;
  logic [7:0][6:0]  end_pointer;
  logic [7:0]       end_valid;
  logic [3:0]       header_write;
  logic [3:0]       header_retire;
  logic [3:0]       header_count;
  logic [2:0]       end_index;
  logic [2:0]       retire_index;
  logic             retire_ready;
  logic             retire;

  assign header_count = header_write - header_retire;
  assign header_room  = header_count <= 4'd6;       // one more header may still sit in the stage
  assign end_index    = stage_first ? header_write[2:0] : header_write[2:0] - 3'd1;

  for (genvar k = 0; k < 8; k++) begin : g_header
    logic        header_clk;
    logic        entry_write;
    logic [39:0] entry_addr_n;       // inverted, as the ASAP7 flops have a QN output only
    logic [7:0]  entry_tag_n;

    cdf_clock_gate u_header_gate (
      .clk      (clk),
      .enable   (stage_valid && stage_first && (header_write[2:0] == k)),
      .scan_en  (scan_en),
      .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk) begin
      entry_write <= stage_write;
      entry_addr_n <= ~stage_addr;
      entry_tag_n <= ~stage_tag;
    end

    assign header_write_flag[k] = entry_write;
    assign header_addr[k] = ~entry_addr_n;
    assign header_tag[k] = ~entry_tag_n;
  end

  always_ff @(posedge clk) begin
    if (stage_valid && stage_last) begin
      end_pointer[end_index] <= write_pointer + 7'd1;
    end
  end

  assign retire_index    = header_retire[2:0];
  assign retire_ready    = core_run && end_valid[retire_index] && !behind(taken, end_pointer[retire_index]);
  assign ack_valid       = retire_ready && header_write_flag[retire_index];
  assign ack_tag         = header_tag[retire_index];
  assign retire          = retire_ready && (!header_write_flag[retire_index] || ack_taken);

  always_ff @(posedge clk) begin
    if (!rst_n || core_clear) begin
      header_write <= '0;
      header_retire <= '0;
      end_valid <= '0;
    end else begin
      if (stage_valid && stage_first) begin
        header_write <= header_write + 4'd1;
      end
      if (retire) begin
        header_retire <= header_retire + 4'd1;
        end_valid[retire_index] <= 1'b0;
      end
      if (stage_valid && stage_last) begin
        end_valid[end_index] <= 1'b1;
      end
    end
  end

  // FIFO
  logic         load;
  logic [6:0]   read_pointer;

  cdf_media_fifo u_fifo (
    .wclk        (clk),
    .wen         (stage_valid),
    .waddr       (write_pointer[5:0]),
    .wdata       (stage_data),
    .test_write  (test_write),
    .test_waddr  (test_waddr),
    .test_winvert(test_winvert),
    .rclk        (media_clk),
    .rrst_n      (media_rst_n),
    .ren         (load),
    .raddr       (read_pointer[5:0]),
    .rdata       (req_data),
    .test_read   (test_read),
    .test_raddr  (test_raddr),
    .test_rinvert(test_rinvert),
    .test_clear  (test_clear),
    .test_fail   (test_fail)
  );

  // MEDIA SIDE BURST ISSUE
  logic [6:0] write_gray_sync;
  logic [6:0] filled_converted;
  logic [6:0] filled_delayed;
  logic [6:0] filled;
  logic [6:0] available;
  logic [6:0] taken_pointer;
  logic [2:0] header_read;
  logic [2:0] beats_left;
  logic       valid_q;
  logic       head_write;
  logic       can_load;
  logic       start;
  logic       continue_burst;
  logic       request_clk;

  cdf_sync #(.WIDTH(7)) u_write_sync (
    .clk(media_clk),
    .d  (write_gray),
    .q  (write_gray_sync)
  );

  // Delayed like the taken pointer, so that a core reset stops new bursts before its pointer jump arrives
  always_ff @(posedge media_clk) begin
    filled_converted <= from_gray(write_gray_sync);
    filled_delayed <= filled_converted;
    filled <= filled_delayed;
  end

  // A write burst starts only once all eight beats are in the FIFO, so it never stalls halfway
  assign available      = filled - read_pointer;
  assign head_write     = header_write_flag[header_read];
  assign can_load       = !valid_q || req_ready;
  assign start          = can_load && (beats_left == 3'd0) && media_run
                          && (head_write ? (available[6:3] != 4'd0) : (available != 7'd0));
  assign continue_burst = can_load && (beats_left != 3'd0);
  assign load           = start || continue_burst;

  always_ff @(posedge media_clk) begin
    if (!media_rst_n) begin
      valid_q <= 1'b0;
      beats_left <= '0;
    end else begin
      valid_q <= load || (valid_q && !req_ready);
      if (start) begin
        beats_left <= head_write ? 3'd7 : 3'd0;
      end else if (continue_burst) begin
        beats_left <= beats_left - 3'd1;
      end
    end
  end

  always_ff @(posedge media_clk) begin
    if (!media_rst_n || media_clear) begin
      read_pointer <= '0;
      header_read <= '0;
      taken_pointer <= '0;
      taken_gray <= '0;
    end else begin
      if (load) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (start) begin
        header_read <= header_read + 3'd1;
      end
      if (valid_q && req_ready) begin
        taken_pointer <= taken_pointer + 7'd1;
        taken_gray <= to_gray(taken_pointer + 7'd1);
      end
    end
  end

  cdf_clock_gate u_request_gate (
    .clk      (media_clk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr <= header_addr[header_read];
  end

  // Header fields are reset so that no control output is unknown before the first request
  always_ff @(posedge media_clk) begin
    if (!media_rst_n) begin
      req_write <= 1'b0;
      req_tag <= '0;
    end else if (start) begin
      req_write <= head_write;
      req_tag <= header_tag[header_read];
    end
  end

  always_ff @(posedge media_clk) begin
    if (!media_rst_n) begin
      req_last <= 1'b0;
    end else if (start) begin
      req_last <= !head_write;
    end else if (continue_burst) begin
      req_last <= (beats_left == 3'd1);
    end
  end

  assign req_valid   = valid_q && media_rst_n;
  assign read_issued = valid_q && req_ready && !req_write;
  assign media_busy  = valid_q || (beats_left != 3'd0);

endmodule
