// Media merge and split behind four two-clock FIFOs, with their restart and register-file test control.
module cdf_media #(
  parameter int NUM_SLICES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         media_clk,
  input  logic                         media_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         test_mode,      // the reset synchronizers are in the top
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         scan_en,

  input  logic [NUM_SLICES-1:0]        s_mreq_valid,
  output logic [NUM_SLICES-1:0]        s_mreq_ready,
  input  logic [NUM_SLICES-1:0]        s_mreq_rst_n,   // a reset stage placed at each slice
  input  logic [NUM_SLICES-1:0]        s_mreq_write,
  input  logic [NUM_SLICES-1:0][39:0]  s_mreq_addr,
  input  logic [NUM_SLICES-1:0][7:0]   s_mreq_tag,
  input  logic [NUM_SLICES-1:0][255:0] s_mreq_data,
  input  logic [NUM_SLICES-1:0]        s_mreq_last,
  output logic [NUM_SLICES-1:0]        s_mrsp_valid,
  input  logic [NUM_SLICES-1:0]        s_mrsp_ready,
  output logic [7:0]                   s_mrsp_tag,
  output logic [255:0]                 s_mrsp_data,
  output logic                         s_mrsp_last,
  output logic [NUM_SLICES-1:0]        s_mack_valid,
  output logic [4:0]                   s_mack_id,
  output logic                         media_replay,
  output logic                         media_reset_seen,

  output logic                         media0_req_valid,
  input  logic                         media0_req_ready,
  output logic                         media0_req_write,
  output logic [39:0]                  media0_req_addr,
  output logic [7:0]                   media0_req_tag,
  output logic [255:0]                 media0_req_data,
  output logic                         media0_req_last,
  input  logic                         media0_rsp_valid,
  output logic                         media0_rsp_ready,
  input  logic [7:0]                   media0_rsp_tag,
  input  logic [255:0]                 media0_rsp_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         media0_rsp_last,  // the beat count marks the end of a response
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                         media1_req_valid,
  input  logic                         media1_req_ready,
  output logic                         media1_req_write,
  output logic [39:0]                  media1_req_addr,
  output logic [7:0]                   media1_req_tag,
  output logic [255:0]                 media1_req_data,
  output logic                         media1_req_last,
  input  logic                         media1_rsp_valid,
  output logic                         media1_rsp_ready,
  input  logic [7:0]                   media1_rsp_tag,
  input  logic [255:0]                 media1_rsp_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         media1_rsp_last,  // the beat count marks the end of a response
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                         rf_bist_start,
  output logic                         rf_bist_done,
  output logic [15:0]                  rf_bist_fail
);

  function automatic logic [2:0] to_gray3(logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray3(logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [NUM_SLICES-1:0] slice_select(logic [2:0] slice);
    logic [NUM_SLICES-1:0] onehot;
    for (int s = 0; s < NUM_SLICES; s++) begin
      onehot[s] = (slice == 3'(s));
    end
    return onehot;
  endfunction

  // LINK STATES
  // Bit 1 of the core state is the hold level sent to the media side. The media state goes to the
  // core unchanged, and its encoding steps one bit at a time except on a media reset.
  typedef enum logic [1:0] {
    CORE_RELEASE = 2'b00,
    CORE_RUN     = 2'b01,
    CORE_EMPTY   = 2'b10,
    CORE_FINISH  = 2'b11
  } core_state_t;

  typedef enum logic [1:0] {
    MEDIA_EMPTY = 2'b00,
    MEDIA_GO    = 2'b01,
    MEDIA_RUN   = 2'b11,
    MEDIA_DRAIN = 2'b10
  } media_state_t;

  logic [2:0]   core_step_gray;
  logic [2:0]   media_step_gray;
  core_state_t  core_state;
  core_state_t  core_state_next;
  media_state_t media_state;
  media_state_t media_state_next;
  logic [1:0]   media_seen;
  logic         hold_seen;

  cdf_sync #(.WIDTH(2)) u_media_state_sync (
    .clk(clk),
    .d  (media_state),
    .q  (media_seen)
  );

  cdf_sync #(.WIDTH(1)) u_hold_sync (
    .clk(media_clk),
    .d  (core_state[1]),
    .q  (hold_seen)
  );

  // PORTS
  logic [1:0]                  discarding;
  logic [1:0][NUM_SLICES-1:0]  ready_next;
  logic [1:0]                  ack_valid;
  logic [1:0][7:0]             ack_tag;
  logic [1:0]                  ack_taken;
  logic [1:0]                  media_busy;
  logic [1:0]                  read_issued;
  logic [1:0]                  owed_zero;
  logic [1:0]                  deliver_read;
  logic [1:0]                  complete;
  logic [1:0][7:0]             head_tag;
  logic [1:0][255:0]           response_data;
  logic [1:0][3:0]             outbound_fail;
  logic [1:0][3:0]             inbound_fail;

  logic core_run;
  logic core_issue;
  logic core_clear;
  logic media_run;
  logic media_drain;
  logic media_clear;

  logic       core_test_write;
  logic       core_test_read;
  logic [5:0] core_test_addr;
  logic       core_test_invert;
  logic       core_test_clear;
  logic       media_test_write;
  logic       media_test_read;
  logic [5:0] media_test_addr;
  logic       media_test_invert;
  logic       media_test_clear;

  logic [1:0]        port_req_valid;
  logic [1:0]        port_req_ready;
  logic [1:0]        port_req_write;
  logic [1:0][39:0]  port_req_addr;
  logic [1:0][7:0]   port_req_tag;
  logic [1:0][255:0] port_req_data;
  logic [1:0]        port_req_last;
  logic [1:0]        port_rsp_valid;
  logic [1:0]        port_rsp_ready;
  logic [1:0][7:0]   port_rsp_tag;
  logic [1:0][255:0] port_rsp_data;

  assign port_req_ready = {media1_req_ready, media0_req_ready};
  assign port_rsp_valid = {media1_rsp_valid, media0_rsp_valid};
  assign port_rsp_tag   = {media1_rsp_tag, media0_rsp_tag};
  assign port_rsp_data  = {media1_rsp_data, media0_rsp_data};

  assign media0_req_valid = port_req_valid[0];
  assign media0_req_write = port_req_write[0];
  assign media0_req_addr  = port_req_addr[0];
  assign media0_req_tag   = port_req_tag[0];
  assign media0_req_data  = port_req_data[0];
  assign media0_req_last  = port_req_last[0];
  assign media0_rsp_ready = port_rsp_ready[0];
  assign media1_req_valid = port_req_valid[1];
  assign media1_req_write = port_req_write[1];
  assign media1_req_addr  = port_req_addr[1];
  assign media1_req_tag   = port_req_tag[1];
  assign media1_req_data  = port_req_data[1];
  assign media1_req_last  = port_req_last[1];
  assign media1_rsp_ready = port_rsp_ready[1];

  for (genvar p = 0; p < 2; p++) begin : g_port
    cdf_media_outbound #(
      .NUM_SLICES(NUM_SLICES),
      .PORT      (p[0])
    ) u_outbound (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .core_run    (core_run),
      .core_issue  (core_issue),
      .core_clear  (core_clear),
      .discarding  (discarding[p]),
      .s_mreq_valid(s_mreq_valid),
      .s_mreq_ready(s_mreq_ready),
      .s_mreq_write(s_mreq_write),
      .s_mreq_addr (s_mreq_addr),
      .s_mreq_tag  (s_mreq_tag),
      .s_mreq_data (s_mreq_data),
      .s_mreq_last (s_mreq_last),
      .ready_next  (ready_next[p]),
      .ack_valid   (ack_valid[p]),
      .ack_tag     (ack_tag[p]),
      .ack_taken   (ack_taken[p]),
      .media_clk   (media_clk),
      .media_rst_n (media_rst_n),
      .media_run   (media_run),
      .media_clear (media_clear),
      .media_busy  (media_busy[p]),
      .read_issued (read_issued[p]),
      .req_valid   (port_req_valid[p]),
      .req_ready   (port_req_ready[p]),
      .req_write   (port_req_write[p]),
      .req_addr    (port_req_addr[p]),
      .req_tag     (port_req_tag[p]),
      .req_data    (port_req_data[p]),
      .req_last    (port_req_last[p]),
      .test_write  (core_test_write),
      .test_waddr  (core_test_addr),
      .test_winvert(core_test_invert),
      .test_read   (media_test_read),
      .test_raddr  (media_test_addr),
      .test_rinvert(media_test_invert),
      .test_clear  (media_test_clear),
      .test_fail   (outbound_fail[p])
    );

    cdf_media_inbound u_inbound (
      .clk         (clk),
      .rst_n       (rst_n),
      .core_clear  (core_clear),
      .read        (deliver_read[p]),
      .complete    (complete[p]),
      .head_tag    (head_tag[p]),
      .rdata       (response_data[p]),
      .media_clk   (media_clk),
      .media_rst_n (media_rst_n),
      .media_run   (media_run),
      .media_drain (media_drain),
      .media_clear (media_clear),
      .read_issued (read_issued[p]),
      .owed_zero   (owed_zero[p]),
      .rsp_valid   (port_rsp_valid[p]),
      .rsp_ready   (port_rsp_ready[p]),
      .rsp_tag     (port_rsp_tag[p]),
      .rsp_data    (port_rsp_data[p]),
      .test_write  (media_test_write),
      .test_waddr  (media_test_addr),
      .test_winvert(media_test_invert),
      .test_read   (core_test_read),
      .test_raddr  (core_test_addr),
      .test_rinvert(core_test_invert),
      .test_clear  (core_test_clear),
      .test_fail   (inbound_fail[p])
    );
  end

  // REQUEST READY
  // The ready flop takes core_run a cycle early, so that only the reset gate stands between it and
  // the slice pin. The gate uses a reset stage at each slice, which asserts with this block's own
  // stage, because the slices take mreq_ready two gates from their pins and the east end is up to
  // two columns away.
  logic [NUM_SLICES-1:0] ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= (ready_next[0] | ready_next[1]) & {NUM_SLICES{core_state_next == CORE_RUN}};
    end
  end

  assign s_mreq_ready = ready_q & s_mreq_rst_n;

  // WRITE ACKNOWLEDGEMENTS
  logic                  ack_turn;
  logic [NUM_SLICES-1:0] ack_pulse;
  logic [4:0]            ack_id;

  assign ack_taken[0] = ack_valid[0] && (!ack_valid[1] || !ack_turn);
  assign ack_taken[1] = ack_valid[1] && !ack_taken[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pulse <= '0;
      ack_turn <= 1'b0;
    end else begin
      if (ack_taken[0]) begin
        ack_pulse <= slice_select(ack_tag[0][7:5]);
      end else if (ack_taken[1]) begin
        ack_pulse <= slice_select(ack_tag[1][7:5]);
      end else begin
        ack_pulse <= '0;
      end
      if (ack_taken[0]) begin
        ack_turn <= 1'b1;
      end else if (ack_taken[1]) begin
        ack_turn <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    ack_id <= ack_taken[0] ? ack_tag[0][4:0] : ack_tag[1][4:0];
  end

  // RESPONSE DELIVERY
  // A response is sent to its slice only once all eight beats are in the FIFO, so no slice ever
  // sees part of a response, even when a media reset empties the FIFO behind it.
  logic       delivering;
  logic       deliver_port;
  logic [2:0] deliver_count;
  logic       deliver_turn;
  logic [7:0] deliver_tag;
  logic [7:0] read_tag;
  logic       deliver_start;
  logic       deliver_choice;
  logic       read_now;
  logic       pending;
  logic       pending_port;
  logic [7:0] pending_tag;
  logic       pending_last;
  logic       output_load;

  // The beat waits in the register file's own output register, which holds it until the next read
  logic [NUM_SLICES-1:0] east_valid;
  logic                  east_ready;
  logic [7:0]            east_tag;
  logic [255:0]          east_data;
  logic                  east_last;

  assign deliver_start  = !delivering && core_run && (|complete);
  assign deliver_choice = complete[1] && (!complete[0] || deliver_turn);
  assign output_load    = pending && east_ready;
  assign read_now       = delivering && (!pending || output_load);
  assign deliver_read   = {read_now && deliver_port, read_now && !deliver_port};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivering <= 1'b0;
      deliver_port <= 1'b0;
      deliver_count <= '0;
      deliver_turn <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (deliver_start) begin
        delivering <= 1'b1;
        deliver_port <= deliver_choice;
        deliver_turn <= !deliver_choice;
      end else if (read_now) begin
        deliver_count <= deliver_count + 3'd1;
        if (deliver_count == 3'd7) begin
          delivering <= 1'b0;
        end
      end
      pending <= read_now || (pending && !output_load);
    end
  end

  // The header is read with the first beat, because the media side may reuse its slot as soon as
  // the first beats have been read.
  assign read_tag = (deliver_count == 3'd0) ? head_tag[deliver_port] : deliver_tag;

  always_ff @(posedge clk) begin
    if (read_now) begin
      deliver_tag <= read_tag;
      pending_port <= deliver_port;
      pending_tag <= read_tag;
      pending_last <= (deliver_count == 3'd7);
    end
  end

  assign east_valid = pending ? slice_select(pending_tag[7:5]) : '0;
  assign east_tag   = pending_tag;
  assign east_last  = pending_last;
  assign east_data  = response_data[pending_port];

  // SPINE STAGE
  // The split sits at the east end of the spine, so its outputs to the slices are registered again in
  // the middle of the spine, like the second broadcast stage. The response bus has a spare place
  // there, so that the ready seen at the east end comes from a flop at one beat per cycle.
  logic [NUM_SLICES-1:0] spare_valid;
  logic [7:0]            spare_tag;
  logic [255:0]          spare_data;
  logic                  spare_last;
  logic                  spine_take;
  logic                  spine_load;
  logic                  spare_load;
  logic                  spine_busy;
  logic                  spine_clk;
  logic                  spare_clk;
  logic                  replay_pulse;

  assign east_ready = !(|spare_valid);
  assign spine_take = |(s_mrsp_valid & s_mrsp_ready);
  assign spine_load = !(|s_mrsp_valid) || spine_take;
  assign spare_load = output_load && !spine_load;
  assign spine_busy = (|s_mrsp_valid) || (|spare_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_mrsp_valid <= '0;
      spare_valid <= '0;
    end else if (spine_load) begin
      s_mrsp_valid <= (|spare_valid) ? spare_valid : (output_load ? east_valid : '0);
      spare_valid <= '0;
    end else if (spare_load) begin
      spare_valid <= east_valid;
    end
  end

  cdf_clock_gate u_spine_gate (
    .clk      (clk),
    .enable   (spine_load && ((|spare_valid) || output_load)),
    .scan_en  (scan_en),
    .gated_clk(spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    s_mrsp_tag <= (|spare_valid) ? spare_tag : east_tag;
    s_mrsp_data <= (|spare_valid) ? spare_data : east_data;
    s_mrsp_last <= (|spare_valid) ? spare_last : east_last;
  end

  cdf_clock_gate u_spare_gate (
    .clk      (clk),
    .enable   (spare_load),
    .scan_en  (scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_tag <= east_tag;
    spare_data <= east_data;
    spare_last <= east_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_mack_valid <= '0;
      media_replay <= 1'b0;
    end else begin
      s_mack_valid <= ack_pulse;
      media_replay <= replay_pulse;
    end
  end

  always_ff @(posedge clk) begin
    s_mack_id <= ack_id;
  end

  // CORE LINK CONTROL
  // The core ignores the media state for sixteen cycles after entering EMPTY, so that a value still
  // in the synchronizers from before a core reset is never taken for an answer.
  logic [3:0] core_settle;
  logic       core_settled;
  logic       go_seen;
  logic       media_lost;
  logic       replay_owed;
  logic [2:0] quiet;
  logic       test_request;
  logic       test_idle;

  assign core_settled = (core_settle == 4'd15);

  always_comb begin
    core_state_next = core_state;
    media_lost = 1'b0;
    core_clear = 1'b0;
    case (core_state)
      CORE_EMPTY: begin
        if (go_seen && test_idle && !test_request) begin
          core_state_next = CORE_RELEASE;
        end
      end
      CORE_RELEASE: begin
        if (media_seen == MEDIA_RUN) begin
          core_state_next = CORE_RUN;
        end else if (media_seen != MEDIA_GO) begin
          core_state_next = CORE_EMPTY;
          media_lost = 1'b1;
          core_clear = 1'b1;
        end
      end
      CORE_RUN: begin
        if (media_seen != MEDIA_RUN) begin
          core_state_next = CORE_FINISH;
          media_lost = 1'b1;
        end else if (test_request) begin
          core_state_next = CORE_FINISH;
        end
      end
      default: begin
        if (!delivering && !pending && !spine_busy) begin
          core_state_next = CORE_EMPTY;
          core_clear = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_EMPTY;
      core_settle <= '0;
      go_seen <= 1'b0;
    end else begin
      core_state <= core_state_next;
      if (core_state != CORE_EMPTY) begin
        core_settle <= '0;
        go_seen <= 1'b0;
      end else begin
        if (!core_settled) begin
          core_settle <= core_settle + 4'd1;
        end
        if (core_settled && (media_seen == MEDIA_GO)) begin
          go_seen <= 1'b1;
        end
      end
    end
  end

  assign core_run   = (core_state == CORE_RUN);
  assign core_issue = core_run && !replay_owed && (quiet == 3'd0);

  // Replay waits until every partly taken burst has been dropped, and no new request is taken
  // for four cycles after it, so that a slice sees it between bursts and before it issues again.
  // One of the four covers the spine register that the replay passes on its way to the slices.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_owed <= 1'b0;
      quiet <= '0;
      replay_pulse <= 1'b0;
    end else begin
      replay_pulse <= 1'b0;
      if (quiet != 3'd0) begin
        quiet <= quiet - 3'd1;
      end
      if (media_lost) begin
        replay_owed <= 1'b1;
      end else if (core_run && test_request) begin
        replay_owed <= 1'b1;
      end else if (core_run && replay_owed && !(|discarding)) begin
        replay_owed <= 1'b0;
        quiet <= 3'd4;
        replay_pulse <= 1'b1;
      end
    end
  end

  // MEDIA RESET COUNT
  // The count follows the media reset itself, because the link states do not change when the media
  // side is reset while it is still empty. The edge is taken two stages behind the synchronizer, so that
  // a media reset asserted as rst_n is released still arrives after this block leaves its reset.
  logic       media_up_seen;
  logic [2:0] media_up_delay;

  cdf_sync #(.WIDTH(1)) u_media_reset_sync (
    .clk(clk),
    .d  (media_rst_n),
    .q  (media_up_seen)
  );

  always_ff @(posedge clk) begin
    media_up_delay <= {media_up_delay[1:0], media_up_seen};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      media_reset_seen <= 1'b0;
    end else begin
      media_reset_seen <= media_up_delay[2] && !media_up_delay[1];
    end
  end

  // MEDIA LINK CONTROL
  logic [3:0] media_settle;
  logic       media_settled;

  assign media_settled = (media_settle == 4'd15);

  always_comb begin
    media_state_next = media_state;
    media_clear = 1'b0;
    case (media_state)
      MEDIA_EMPTY: begin
        if (media_settled && hold_seen) begin
          media_state_next = MEDIA_GO;
        end
      end
      MEDIA_GO: begin
        if (!hold_seen) begin
          media_state_next = MEDIA_RUN;
        end
      end
      MEDIA_RUN: begin
        if (hold_seen) begin
          media_state_next = MEDIA_DRAIN;
        end
      end
      default: begin
        if (!(|media_busy) && (&owed_zero)) begin
          media_state_next = MEDIA_EMPTY;
          media_clear = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge media_clk) begin
    if (!media_rst_n) begin
      media_state <= MEDIA_EMPTY;
      media_settle <= '0;
    end else begin
      media_state <= media_state_next;
      if (media_state != MEDIA_EMPTY) begin
        media_settle <= '0;
      end else if (!media_settled) begin
        media_settle <= media_settle + 4'd1;
      end
    end
  end

  assign media_run   = (media_state == MEDIA_RUN);
  assign media_drain = (media_state == MEDIA_DRAIN);

  // REGISTER FILE TEST CORE SIDE
  // Steps alternate between the clocks: the core takes step k once the media side has finished
  // step k-1, and the media side follows the core. Step k writes (even k) or reads and checks
  // (odd k) the address pattern, inverted in steps 2 and 3 of a run.
  logic [2:0] core_step;
  logic [2:0] test_end;
  logic       test_active;
  logic       core_stepping;
  logic       core_step_start;
  logic       core_sweep_done;
  logic [2:0] media_step_gray_seen;
  logic [2:0] media_step_seen;
  logic       test_window;
  logic       test_begin;

  cdf_sync #(.WIDTH(3)) u_media_step_sync (
    .clk(clk),
    .d  (media_step_gray),
    .q  (media_step_gray_seen)
  );

  assign media_step_seen = from_gray3(media_step_gray_seen);
  assign test_window     = (core_state == CORE_EMPTY) && go_seen;
  assign test_idle       = !test_active && (media_step_seen == core_step);
  assign test_begin      = test_window && test_request && test_idle;
  assign core_step_start = test_window && test_active && !core_stepping
                           && (core_step != test_end) && (media_step_seen == core_step);
  assign core_test_clear = test_begin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_step <= '0;
      core_step_gray <= '0;
      test_end <= '0;
      test_active <= 1'b0;
      test_request <= 1'b0;
      core_stepping <= 1'b0;
      rf_bist_done <= 1'b0;
    end else begin
      if (rf_bist_start && !test_active && !test_request) begin
        test_request <= 1'b1;
        rf_bist_done <= 1'b0;
      end else if (test_begin) begin
        test_request <= 1'b0;
        test_active <= 1'b1;
        test_end <= core_step + 3'd4;
      end else if (test_active && (core_step == test_end) && (media_step_seen == test_end)) begin
        test_active <= 1'b0;
        rf_bist_done <= 1'b1;
      end
      if (core_step_start) begin
        core_stepping <= 1'b1;
      end else if (core_sweep_done) begin
        core_stepping <= 1'b0;
        core_step <= core_step + 3'd1;
        core_step_gray <= to_gray3(core_step + 3'd1);
      end
    end
  end

  cdf_media_sweep u_core_sweep (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (core_step_start),
    .read_step(core_step[0]),
    .write    (core_test_write),
    .read     (core_test_read),
    .addr     (core_test_addr),
    .done     (core_sweep_done)
  );

  assign core_test_invert = core_step[1];

  // REGISTER FILE TEST MEDIA SIDE
  // The media side runs a step only while its functional side is idle. When the core count is
  // neither its own nor one ahead (after a reset of either side), it takes the core count.
  logic [2:0] media_step;
  logic [2:0] core_step_gray_seen;
  logic [2:0] core_step_seen;
  logic       media_stepping;
  logic       media_allowed;
  logic       media_step_start;
  logic       media_sweep_done;
  logic [7:0] outbound_fail_seen;

  cdf_sync #(.WIDTH(3)) u_core_step_sync (
    .clk(media_clk),
    .d  (core_step_gray),
    .q  (core_step_gray_seen)
  );

  assign core_step_seen   = from_gray3(core_step_gray_seen);
  assign media_allowed    = ((media_state == MEDIA_EMPTY) && media_settled) || (media_state == MEDIA_GO);
  assign media_step_start = media_allowed && !media_stepping && (core_step_seen == media_step + 3'd1);
  assign media_test_clear = media_step_start && (media_step[1:0] == 2'd0);

  always_ff @(posedge media_clk) begin
    if (!media_rst_n) begin
      media_step <= '0;
      media_step_gray <= '0;
      media_stepping <= 1'b0;
    end else begin
      if (media_step_start) begin
        media_stepping <= 1'b1;
      end else if (media_sweep_done) begin
        media_stepping <= 1'b0;
        media_step <= media_step + 3'd1;
        media_step_gray <= to_gray3(media_step + 3'd1);
      end else if (media_allowed && !media_stepping && (core_step_seen != media_step)) begin
        media_step <= core_step_seen;
        media_step_gray <= to_gray3(core_step_seen);
      end
    end
  end

  cdf_media_sweep u_media_sweep (
    .clk      (media_clk),
    .rst_n    (media_rst_n),
    .start    (media_step_start),
    .read_step(media_step[0]),
    .write    (media_test_write),
    .read     (media_test_read),
    .addr     (media_test_addr),
    .done     (media_sweep_done)
  );

  assign media_test_invert = media_step[1];

  // Outbound results are checked on the media clock and are stable before the step count moves on
  cdf_sync #(.WIDTH(8)) u_fail_sync (
    .clk(clk),
    .d  (outbound_fail),
    .q  (outbound_fail_seen)
  );

  assign rf_bist_fail = {inbound_fail[1], outbound_fail_seen[7:4], inbound_fail[0], outbound_fail_seen[3:0]};

endmodule
