// Self-checking unit bench of the media merge, split and two-clock FIFOs.
`timescale 1ps / 1ps

module cdf_media_tb;

  localparam int N = 8;
  localparam int CLK_HALF = 455;
  localparam int MEDIA_HALF = 625;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic media_clk = 1'b0;
  logic rst_n = 1'b0;
  logic media_rst_n = 1'b0;

  initial begin
    #(137);
    forever #(CLK_HALF) clk = !clk;
  end

  initial begin
    #(401);
    forever #(MEDIA_HALF) media_clk = !media_clk;
  end

  // DUT
  logic [N-1:0]        s_mreq_valid;
  logic [N-1:0]        s_mreq_ready;
  logic [N-1:0]        s_mreq_write;
  logic [N-1:0][39:0]  s_mreq_addr;
  logic [N-1:0][7:0]   s_mreq_tag;
  logic [N-1:0][255:0] s_mreq_data;
  logic [N-1:0]        s_mreq_last;
  logic [N-1:0]        s_mrsp_valid;
  logic [N-1:0]        s_mrsp_ready;
  logic [7:0]          s_mrsp_tag;
  logic [255:0]        s_mrsp_data;
  logic                s_mrsp_last;
  logic [N-1:0]        s_mack_valid;
  logic [4:0]          s_mack_id;
  logic                media_replay;
  logic                media_reset_seen;
  logic                rf_bist_start = 1'b0;
  logic                rf_bist_done;
  logic [15:0]         rf_bist_fail;

  logic [1:0]          req_valid;
  logic [1:0]          req_ready;
  logic [1:0]          req_write;
  logic [1:0][39:0]    req_addr;
  logic [1:0][7:0]     req_tag;
  logic [1:0][255:0]   req_data;
  logic [1:0]          req_last;
  logic [1:0]          rsp_valid;
  logic [1:0]          rsp_ready;
  logic [1:0][7:0]     rsp_tag;
  logic [1:0][255:0]   rsp_data;
  logic [1:0]          rsp_last;

  cdf_media #(.NUM_SLICES(N)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .media_clk       (media_clk),
    .media_rst_n     (media_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .s_mreq_valid    (s_mreq_valid),
    .s_mreq_ready    (s_mreq_ready),
    .s_mreq_rst_n    ({N{rst_n}}),
    .s_mreq_write    (s_mreq_write),
    .s_mreq_addr     (s_mreq_addr),
    .s_mreq_tag      (s_mreq_tag),
    .s_mreq_data     (s_mreq_data),
    .s_mreq_last     (s_mreq_last),
    .s_mrsp_valid    (s_mrsp_valid),
    .s_mrsp_ready    (s_mrsp_ready),
    .s_mrsp_tag      (s_mrsp_tag),
    .s_mrsp_data     (s_mrsp_data),
    .s_mrsp_last     (s_mrsp_last),
    .s_mack_valid    (s_mack_valid),
    .s_mack_id       (s_mack_id),
    .media_replay    (media_replay),
    .media_reset_seen(media_reset_seen),
    .media0_req_valid(req_valid[0]),
    .media0_req_ready(req_ready[0]),
    .media0_req_write(req_write[0]),
    .media0_req_addr (req_addr[0]),
    .media0_req_tag  (req_tag[0]),
    .media0_req_data (req_data[0]),
    .media0_req_last (req_last[0]),
    .media0_rsp_valid(rsp_valid[0]),
    .media0_rsp_ready(rsp_ready[0]),
    .media0_rsp_tag  (rsp_tag[0]),
    .media0_rsp_data (rsp_data[0]),
    .media0_rsp_last (rsp_last[0]),
    .media1_req_valid(req_valid[1]),
    .media1_req_ready(req_ready[1]),
    .media1_req_write(req_write[1]),
    .media1_req_addr (req_addr[1]),
    .media1_req_tag  (req_tag[1]),
    .media1_req_data (req_data[1]),
    .media1_req_last (req_last[1]),
    .media1_rsp_valid(rsp_valid[1]),
    .media1_rsp_ready(rsp_ready[1]),
    .media1_rsp_tag  (rsp_tag[1]),
    .media1_rsp_data (rsp_data[1]),
    .media1_rsp_last (rsp_last[1]),
    .rf_bist_start   (rf_bist_start),
    .rf_bist_done    (rf_bist_done),
    .rf_bist_fail    (rf_bist_fail)
  );

  // ERRORS
  int errors = 0;

  task automatic error(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
    if (errors >= 20) begin
      $display("FAIL cdf_media_tb: too many errors");
      $finish;
    end
  endtask

  // BEAT CONTENTS
  // Every request beat carries the slice generation (bumped by each core reset), a sequence number,
  // its tag, beat index and address, so the media model can check it alone.
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] x;
    x = value ^ (value >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    return x ^ (x >> 32);
  endfunction

  function automatic logic [255:0] request_beat(int generation, int seq, logic [7:0] tag, logic [39:0] addr, int beat);
    logic [63:0] head;
    logic [63:0] where;
    head = {generation[15:0], seq[15:0], tag, beat[7:0], 16'h5A3C};
    where = {24'd0, addr};
    return {mix(head ^ where), ~mix(where), where, head};
  endfunction

  function automatic logic [255:0] response_beat(int generation, logic [7:0] tag, logic [39:0] addr, int beat);
    logic [63:0] head;
    logic [63:0] where;
    head = {generation[15:0], 16'd0, tag, beat[7:0], 16'hC3A5};
    where = {24'd0, addr};
    return {~mix(head), mix(where ^ head), where, head};
  endfunction

  // SLICE MODEL
  int          generation = 1;
  bit          active [N];
  bit          make_requests = 1'b1;
  int          write_percent = 50;
  int          issue_percent = 60;
  int          response_ready_percent = 80;
  int          seq_counter = 1;

  bit          id_busy [N][32];
  bit          id_write [N][32];
  bit          id_issued [N][32];
  logic [39:0] id_addr [N][32];
  int          id_seq [N][32];
  int          id_beat [N][32];
  int          order [N][32];               // outstanding ids in issue order
  int          order_size [N];
  bit          presenting [N];
  int          present_id [N];
  int          present_beat [N];
  bit          reset_request [N];

  int          media_done_seq [256];          // last whole write seen at the media ports, by tag
  int          media_done_generation [256];
  int          core_beat_index = -1;

  int          writes_acked = 0;
  int          reads_answered = 0;
  int          beats_sent = 0;

  function automatic int outstanding_count();
    int count;
    count = 0;
    for (int s = 0; s < N; s++) begin
      count += order_size[s];
    end
    return count;
  endfunction

  function automatic bit new_request(int s, bit forced);
    int id;
    bit write;
    id = -1;
    write = ($urandom_range(99) < write_percent);
    if (write) begin
      for (int i = 0; i < 2; i++) begin
        if (!id_busy[s][i] && (id < 0)) begin
          id = i;
        end
      end
    end else begin
      int first;
      first = 2 + $urandom_range(29);
      for (int i = 0; i < 30; i++) begin
        int candidate;
        candidate = 2 + (first - 2 + i) % 30;
        if (!id_busy[s][candidate] && (id < 0)) begin
          id = candidate;
        end
      end
    end
    if (id < 0) begin
      return 1'b0;
    end
    if (!forced && ($urandom_range(99) >= issue_percent)) begin
      return 1'b0;
    end
    id_busy[s][id] = 1'b1;
    id_write[s][id] = write;
    id_issued[s][id] = 1'b0;
    id_addr[s][id] = 40'({$urandom, $urandom});
    id_seq[s][id] = seq_counter;
    id_beat[s][id] = 0;
    seq_counter++;
    order[s][order_size[s]] = id;
    order_size[s]++;
    return 1'b1;
  endfunction

  function automatic void retire_id(int s, int id);
    id_busy[s][id] = 1'b0;
    for (int i = 0; i < order_size[s]; i++) begin
      if (order[s][i] == id) begin
        for (int j = i; j < order_size[s] - 1; j++) begin
          order[s][j] = order[s][j+1];
        end
        order_size[s]--;
        break;
      end
    end
  endfunction

  function automatic bit pick_present(int s);
    for (int i = 0; i < order_size[s]; i++) begin
      if (!id_issued[s][order[s][i]]) begin
        present_id[s] = order[s][i];
        present_beat[s] = 0;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic drive_request(int s);
    int id;
    id = present_id[s];
    s_mreq_valid[s] <= presenting[s];
    s_mreq_write[s] <= id_write[s][id];
    s_mreq_addr[s] <= id_addr[s][id];
    s_mreq_tag[s] <= {3'(s), 5'(id)};
    s_mreq_last[s] <= !id_write[s][id] || (present_beat[s] == 7);
    s_mreq_data[s] <= request_beat(generation, id_seq[s][id], {3'(s), 5'(id)}, id_addr[s][id], present_beat[s]);
  endtask

  always @(posedge clk) begin
    core_beat_index = -1;
    for (int s = 0; s < N; s++) begin
      if (!active[s]) begin
        s_mreq_valid[s] <= 1'b0;
        s_mrsp_ready[s] <= 1'b0;
        continue;
      end

      // Inside a reset the slice forgets everything and presents one new request, so that an
      // access is waiting in the first cycle after the reset ends.
      if (!rst_n) begin
        if (s_mreq_valid[s] && s_mreq_ready[s]) begin
          error($sformatf("slice %0d request taken during core reset", s));
        end
        if (!reset_request[s]) begin
          for (int i = 0; i < 32; i++) begin
            id_busy[s][i] = 1'b0;
          end
          order_size[s] = 0;
          void'(new_request(s, 1'b1));
          void'(pick_present(s));
          presenting[s] = 1'b1;
          reset_request[s] = 1'b1;
        end
        drive_request(s);
        s_mrsp_ready[s] <= 1'b1;
        continue;
      end
      reset_request[s] = 1'b0;

      // responses
      if (s_mrsp_valid[s] && s_mrsp_ready[s]) begin
        int id;
        id = int'(s_mrsp_tag[4:0]);
        if (s_mrsp_tag[7:5] != 3'(s)) begin
          error($sformatf("slice %0d got response tagged %h", s, s_mrsp_tag));
        end else if (!id_busy[s][id] || id_write[s][id] || !id_issued[s][id]) begin
          error($sformatf("slice %0d got response for id %0d not waiting for one", s, id));
        end else begin
          if (s_mrsp_data != response_beat(generation, s_mrsp_tag, id_addr[s][id], id_beat[s][id])) begin
            error($sformatf("slice %0d id %0d beat %0d response data wrong", s, id, id_beat[s][id]));
          end
          if (s_mrsp_last != (id_beat[s][id] == 7)) begin
            error($sformatf("slice %0d id %0d last flag wrong on beat %0d", s, id, id_beat[s][id]));
          end
          id_beat[s][id]++;
          if (id_beat[s][id] == 8) begin
            reads_answered++;
            retire_id(s, id);
          end
        end
      end

      // acknowledgements
      if (s_mack_valid[s]) begin
        int id;
        id = int'(s_mack_id);
        if (!id_busy[s][id] || !id_write[s][id] || !id_issued[s][id]) begin
          error($sformatf("slice %0d got ack for id %0d with no write outstanding", s, id));
        end else if ((media_done_seq[{3'(s), 5'(id)}] != id_seq[s][id])
                     || (media_done_generation[{3'(s), 5'(id)}] != generation)) begin
          error($sformatf("slice %0d id %0d acked before the media port took the whole burst", s, id));
        end else begin
          writes_acked++;
          retire_id(s, id);
        end
      end

      // Replay puts every issued request back in line in its original order
      if (media_replay) begin
        if (presenting[s] && (present_beat[s] != 0)) begin
          error($sformatf("slice %0d replay arrived in the middle of a burst", s));
        end
        for (int i = 0; i < order_size[s]; i++) begin
          if (!(presenting[s] && (order[s][i] == present_id[s]))) begin
            id_issued[s][order[s][i]] = 1'b0;
          end
        end
      end

      // requests
      if (presenting[s] && s_mreq_valid[s] && s_mreq_ready[s]) begin
        beats_sent++;
        if (id_write[s][present_id[s]]) begin
          core_beat_index = present_beat[s];
        end
        if (id_write[s][present_id[s]] && (present_beat[s] < 7)) begin
          present_beat[s]++;
        end else begin
          id_issued[s][present_id[s]] = 1'b1;
          id_beat[s][present_id[s]] = 0;
          presenting[s] = 1'b0;
        end
      end
      if (!presenting[s]) begin
        if (make_requests) begin
          void'(new_request(s, 1'b0));
        end
        presenting[s] = pick_present(s);
      end
      drive_request(s);
      s_mrsp_ready[s] <= ($urandom_range(99) < response_ready_percent);
    end
  end

  // MEDIA MODEL
  int          request_ready_percent = 70;
  int          response_valid_percent = 80;
  int          latency_min = 2;
  int          latency_max = 40;
  int          media_cycle = 0;
  int          old_allowed_until = 0;   // media cycle until which pre-reset requests may still start
  int          writes_done = 0;
  int          reads_taken = 0;

  bit          in_burst [2];
  int          burst_beat [2];
  logic [39:0] burst_addr [2];
  logic [7:0]  burst_tag [2];
  int          burst_seq [2];
  int          burst_generation [2];

  logic [39:0] read_addr [2][$];
  logic [7:0]  read_tag [2][$];
  int          read_generation [2][$];
  int          read_due [2][$];
  bit          responding [2];
  int          response_beat_index [2];
  int          last_beat_index = -1;
  bit          running_one_back = 1'b0;     // media side state before the last edge and the one before
  bit          running_two_back = 1'b0;
  bit          valid_before [2];

  always @(posedge media_clk) begin
    media_cycle++;
    last_beat_index = -1;
    running_two_back = running_one_back;
    running_one_back = (dut.media_state == 2'b11);
    for (int p = 0; p < 2; p++) begin
      if (!media_rst_n) begin
        if (req_valid[p] || rsp_ready[p]) begin
          error($sformatf("media port %0d offers a transfer during media reset", p));
        end
        in_burst[p] = 1'b0;
        valid_before[p] = 1'b0;
        read_addr[p].delete();
        read_tag[p].delete();
        read_generation[p].delete();
        read_due[p].delete();
        responding[p] = 1'b0;
        rsp_valid[p] <= 1'b0;
        req_ready[p] <= 1'b1;
        continue;
      end

      // request side
      // A request may be offered only while the link runs, and from before a core reset only
      // within the few cycles the media side needs to see that reset
      if (req_valid[p] && !valid_before[p] && !in_burst[p]) begin
        if (!running_two_back) begin
          error($sformatf("media port %0d offered a request while the link restarts", p));
        end
        if ((req_data[p][63:48] != 16'(generation)) && (media_cycle > old_allowed_until)) begin
          error($sformatf("media port %0d offered a request from before the core reset", p));
        end
      end
      valid_before[p] = req_valid[p] && !req_ready[p];
      if (in_burst[p] && !req_valid[p]) begin
        error($sformatf("media port %0d write burst has a gap after beat %0d", p, burst_beat[p]));
      end
      if (req_valid[p] && req_ready[p]) begin
        logic [63:0] head;
        head = req_data[p][63:0];
        if (!in_burst[p]) begin
          burst_addr[p] = req_addr[p];
          burst_tag[p] = req_tag[p];
          burst_seq[p] = int'(head[47:32]);
          burst_generation[p] = int'(head[63:48]);
          burst_beat[p] = 0;
          if (req_addr[p][0] != 1'(p)) begin
            error($sformatf("media port %0d got block address %h", p, req_addr[p]));
          end
          in_burst[p] = req_write[p];
          if (!req_write[p]) begin
            if (!req_last[p]) begin
              error($sformatf("media port %0d read without last", p));
            end
            if (req_data[p] != request_beat(burst_generation[p], burst_seq[p], req_tag[p], req_addr[p], 0)) begin
              error($sformatf("media port %0d read request beat corrupted", p));
            end
            reads_taken++;
            read_addr[p].push_back(req_addr[p]);
            read_tag[p].push_back(req_tag[p]);
            read_generation[p].push_back(burst_generation[p]);
            read_due[p].push_back(media_cycle + latency_min + $urandom_range(latency_max - latency_min));
          end
        end
        if (req_write[p]) begin
          if ((req_addr[p] != burst_addr[p]) || (req_tag[p] != burst_tag[p])) begin
            error($sformatf("media port %0d header changed inside a burst", p));
          end
          if (req_data[p] != request_beat(burst_generation[p], burst_seq[p], burst_tag[p], burst_addr[p], burst_beat[p])) begin
            error($sformatf("media port %0d write beat %0d corrupted", p, burst_beat[p]));
          end
          if (req_last[p] != (burst_beat[p] == 7)) begin
            error($sformatf("media port %0d last flag on beat %0d", p, burst_beat[p]));
          end
          last_beat_index = burst_beat[p];
          burst_beat[p]++;
          if (burst_beat[p] == 8) begin
            in_burst[p] = 1'b0;
            writes_done++;
            media_done_seq[burst_tag[p]] = burst_seq[p];
            media_done_generation[burst_tag[p]] = burst_generation[p];
          end
        end
      end
      req_ready[p] <= ($urandom_range(99) < request_ready_percent);

      // response side
      if (rsp_valid[p] && rsp_ready[p]) begin
        response_beat_index[p]++;
        if (response_beat_index[p] == 8) begin
          responding[p] = 1'b0;
          read_addr[p].pop_front();
          read_tag[p].pop_front();
          read_generation[p].pop_front();
          read_due[p].pop_front();
        end
      end
      if (!responding[p] && (read_due[p].size() != 0) && (read_due[p][0] <= media_cycle)) begin
        responding[p] = 1'b1;
        response_beat_index[p] = 0;
      end
      if (responding[p] && (!(rsp_valid[p] && !rsp_ready[p]))) begin
        rsp_valid[p] <= ($urandom_range(99) < response_valid_percent);
        rsp_tag[p] <= read_tag[p][0];
        rsp_last[p] <= (response_beat_index[p] == 7);
        rsp_data[p] <= response_beat(read_generation[p][0], read_tag[p][0], read_addr[p][0], response_beat_index[p]);
      end else if (!responding[p]) begin
        rsp_valid[p] <= 1'b0;
      end
    end
  end

  // MONITORS
  int replay_count = 0;
  int reset_seen_count = 0;

  always @(posedge clk) begin
    if (media_replay) begin
      replay_count++;
    end
    if (media_reset_seen) begin
      reset_seen_count++;
    end
    if (rst_n && !dut.core_run && (|s_mreq_ready)) begin
      error("slice request port ready while the media link restarts");
    end
  end

  // SEQUENCES
  // Resets and the test start change on falling edges, so they never race the clocked models
  task automatic core_reset(int cycles);
    @(negedge clk);
    generation++;
    rst_n = 1'b0;
    old_allowed_until = media_cycle + 10 + (cycles * CLK_HALF) / MEDIA_HALF;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic media_reset(int cycles);
    @(negedge media_clk);
    media_rst_n = 1'b0;
    repeat (cycles) @(negedge media_clk);
    media_rst_n = 1'b1;
  endtask

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_media_beat(int beat);
    int guard;
    guard = 0;
    do begin
      @(negedge media_clk);
      guard++;
    end while ((last_beat_index != beat) && (guard < 20000));
    if (guard >= 20000) begin
      error($sformatf("no media write beat %0d seen", beat));
    end
  endtask

  task automatic wait_core_beat(int beat);
    int guard;
    guard = 0;
    do begin
      @(negedge clk);
      guard++;
    end while ((core_beat_index != beat) && (guard < 20000));
    if (guard >= 20000) begin
      error($sformatf("no core write beat %0d seen", beat));
    end
  endtask

  task automatic expect_replay(int replays_before, int seen_before, int seen_step);
    int guard;
    guard = 0;
    while ((replay_count == replays_before) && (guard < 5000)) begin
      @(posedge clk);
      guard++;
    end
    run(50);
    if (replay_count != replays_before + 1) begin
      error($sformatf("expected one replay, saw %0d", replay_count - replays_before));
    end
    if (reset_seen_count != seen_before + seen_step) begin
      error($sformatf("expected %0d media reset reports, saw %0d", seen_step, reset_seen_count - seen_before));
    end
  endtask

  task automatic drain(int limit);
    int guard;
    make_requests = 1'b0;
    guard = 0;
    while ((outstanding_count() != 0) && (guard < limit)) begin
      @(posedge clk);
      guard++;
    end
    if (outstanding_count() != 0) begin
      error($sformatf("%0d requests still outstanding after draining", outstanding_count()));
    end
    make_requests = 1'b1;
  endtask

  task automatic run_bist(logic [15:0] expected_fail);
    int guard;
    @(negedge clk);
    rf_bist_start = 1'b1;
    @(negedge clk);
    rf_bist_start = 1'b0;
    @(negedge clk);
    if (rf_bist_done) begin
      error("register file test done flag not cleared by start");
    end
    guard = 0;
    while (!rf_bist_done && (guard < 20000)) begin
      @(posedge clk);
      guard++;
    end
    if (!rf_bist_done) begin
      error("register file test never finished");
    end else if (rf_bist_fail != expected_fail) begin
      error($sformatf("register file test fail %h, expected %h", rf_bist_fail, expected_fail));
    end else begin
      $display("register file test done after %0d cycles, fail %h", guard, rf_bist_fail);
    end
  endtask

  initial begin
    int seed;
    int replays;
    int seen;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    request_ready_percent = 30 + $urandom_range(70);
    response_valid_percent = 30 + $urandom_range(70);
    response_ready_percent = 30 + $urandom_range(70);
    $display("ready %0d%%, response valid %0d%%, slice ready %0d%%",
             request_ready_percent, response_valid_percent, response_ready_percent);
    active[3] = 1'b1;
    active[6] = 1'b1;
    for (int t = 0; t < 256; t++) begin
      media_done_seq[t] = -1;
      media_done_generation[t] = -1;
    end

    // bring-up
    repeat (4) @(negedge media_clk);
    media_rst_n = 1'b1;
    core_reset(5);
    run(3000);
    $display("traffic: %0d writes acked, %0d reads answered", writes_acked, reads_answered);

    // core reset in every beat of a write burst, counted at the media port and at the slice port
    write_percent = 80;
    for (int beat = 0; beat < 8; beat++) begin
      wait_media_beat(beat);
      core_reset((beat % 2 == 0) ? 1 : 1 + $urandom_range(9));
      run(400);
    end
    for (int beat = 0; beat < 8; beat++) begin
      wait_core_beat(beat);
      core_reset((beat % 2 == 1) ? 1 : 1 + $urandom_range(9));
      run(400);
    end
    $display("core resets in bursts: %0d writes acked, %0d reads answered", writes_acked, reads_answered);

    // core reset with reads owed by the media controller
    write_percent = 20;
    latency_min = 150;
    latency_max = 400;
    for (int i = 0; i < 3; i++) begin
      run(300);
      if ((read_due[0].size() + read_due[1].size()) == 0) begin
        error("no reads outstanding at the media port before the core reset");
      end
      $display("core reset with %0d reads owed", read_due[0].size() + read_due[1].size());
      core_reset(1 + $urandom_range(3));
      latency_min = 2;
      latency_max = 40;
      run(1500);
      latency_min = 150;
      latency_max = 400;
    end
    latency_min = 2;
    latency_max = 40;
    drain(10000);

    // media reset with writes in flight, alone
    write_percent = 70;
    for (int i = 0; i < 8; i++) begin
      replays = replay_count;
      seen = reset_seen_count;
      if (i % 2 == 0) begin
        wait_media_beat(i);
      end else begin
        wait_core_beat(i);
      end
      media_reset(1 + (i % 3) * $urandom_range(4));
      expect_replay(replays, seen, 1);
      run(300);
    end
    drain(20000);
    $display("media resets: %0d writes acked, %0d reads answered", writes_acked, reads_answered);

    // both resets together
    for (int i = 0; i < 3; i++) begin
      run(200 + $urandom_range(300));
      fork
        media_reset(1 + $urandom_range(5));
        core_reset(1 + $urandom_range(5));
      join
      run(600);
    end
    drain(20000);

    // media resets while the link restarts, each reported once
    make_requests = 1'b0;
    for (int k = 0; k <= 24; k++) begin
      seen = reset_seen_count;
      core_reset(4);
      repeat (k) @(negedge clk);
      media_reset(4);
      run(200);
      if (reset_seen_count != seen + 1) begin
        error($sformatf("media reset %0d cycles after a core reset reported %0d times", k, reset_seen_count - seen));
      end
    end
    seen = reset_seen_count;
    media_reset(4);
    repeat (10) @(negedge clk);
    media_reset(4);
    run(200);
    if (reset_seen_count != seen + 2) begin
      error($sformatf("two media resets 10 cycles apart reported %0d times", reset_seen_count - seen));
    end

    // media reset during the register-file test
    for (int delay = 20; delay < 1000; delay += 300) begin
      int guard;
      seen = reset_seen_count;
      @(negedge clk);
      rf_bist_start = 1'b1;
      @(negedge clk);
      rf_bist_start = 1'b0;
      run(delay);
      media_reset(4);
      guard = 0;
      while (!rf_bist_done && (guard < 20000)) begin
        @(posedge clk);
        guard++;
      end
      run(200);
      if (!rf_bist_done) begin
        error($sformatf("register file test never finished after a media reset %0d cycles in", delay));
      end
      if (reset_seen_count != seen + 1) begin
        error($sformatf("media reset %0d cycles into the register file test reported %0d times", delay,
                        reset_seen_count - seen));
      end
    end
    make_requests = 1'b1;

    // register-file test, idle and then with stuck read bits
    make_requests = 1'b0;
    run(100);
    run_bist(16'h0000);
    force dut.g_port[0].u_outbound.u_fifo.g_column[1].u_regfile.u_macro.rdata_out[5] = 1'b1;
    force dut.g_port[1].u_inbound.u_fifo.g_column[2].u_regfile.u_macro.rdata_out[40] = 1'b0;
    run_bist(16'h4002);
    release dut.g_port[0].u_outbound.u_fifo.g_column[1].u_regfile.u_macro.rdata_out[5];
    release dut.g_port[1].u_inbound.u_fifo.g_column[2].u_regfile.u_macro.rdata_out[40];
    run_bist(16'h0000);
    make_requests = 1'b1;

    // register-file test in the middle of traffic
    run(1000);
    replays = replay_count;
    seen = reset_seen_count;
    run_bist(16'h0000);
    expect_replay(replays, seen, 0);
    run(2000);
    drain(20000);

    $display("totals: %0d writes acked, %0d reads answered, %0d slice beats, %0d media writes, %0d media reads",
             writes_acked, reads_answered, beats_sent, writes_done, reads_taken);
    if ((writes_acked < 200) || (reads_answered < 200)) begin
      error("too little traffic completed");
    end
    if (errors == 0) begin
      $display("PASS cdf_media_tb");
    end else begin
      $display("FAIL cdf_media_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("FAIL cdf_media_tb: timeout");
    $finish;
  end

endmodule
