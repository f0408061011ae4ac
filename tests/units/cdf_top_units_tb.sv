// Unit testbench of the top's CRC, in-flight table, message crossbar and read-return merge.
module cdf_top_units_tb;

  localparam int SLICES       = 8;
  localparam int VECTORS      = 219;
  localparam int TABLE_CYCLES = 20000;
  localparam int XBAR_CYCLES  = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #5 clk = !clk;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // CRC
  logic [543:0]     crc_vector [VECTORS];
  logic [511:0]     crc_line;
  logic [3:0][31:0] crc_part;
  logic [31:0]      crc_value;

  for (genvar q = 0; q < 4; q++) begin : g_crc
    cdf_crc_quarter #(
      .QUARTER(q)
    ) u_crc_quarter (
      .data    (crc_line[128*q +: 128]),
      .crc_part(crc_part[q])
    );
  end

  assign crc_value = crc_part[0] ^ crc_part[1] ^ crc_part[2] ^ crc_part[3];

  task automatic test_crc();
    $readmemh("tests/cases/crc32_lines.hex", crc_vector);
    for (int v = 0; v < VECTORS; v++) begin
      crc_line = crc_vector[v][511:0];
      #1;
      if (crc_value !== crc_vector[v][543:512]) begin
        fail($sformatf("crc of vector %0d is %08x, zlib gives %08x", v, crc_value, crc_vector[v][543:512]));
      end
    end
    $display("crc: %0d vectors checked", VECTORS);
  endtask

  // IN-FLIGHT TABLE
  // The bench plays T1 and T2 of the top: requests to a few line addresses move up when T2 is free,
  // and T2 allocates only while the table shows no outstanding write to its address.
  logic        probe_load;
  logic        probe_write;
  logic        table_hazard;
  logic        alloc;
  logic        alloc_write;
  logic [39:0] probe_addr;
  logic [39:0] stage_addr;
  logic [7:0]  alloc_tag;
  logic [2:0]  alloc_opcode;
  logic [4:0]  alloc_rid;
  logic        table_full;
  logic        table_empty;
  logic [4:0]  lookup_rid;
  logic [7:0]  lookup_tag;
  logic [2:0]  lookup_opcode;
  logic        release_valid;
  logic [4:0]  release_rid;

  cdf_inflight u_inflight (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .probe_addr   (probe_addr),
    .probe_write  (probe_write),
    .probe_load   (probe_load),
    .hazard       (table_hazard),
    .alloc        (alloc),
    .alloc_write  (alloc_write),
    .alloc_read   (!alloc_write),
    .alloc_addr   (stage_addr),
    .alloc_tag    (alloc_tag),
    .alloc_opcode (alloc_opcode),
    .alloc_rid    (alloc_rid),
    .full         (table_full),
    .empty        (table_empty),
    .lookup_rid   (lookup_rid),
    .lookup_tag   (lookup_tag),
    .lookup_opcode(lookup_opcode),
    .release_valid(release_valid),
    .release_rid  (release_rid)
  );

  bit          model_busy [32];
  bit          model_write [32];
  logic [39:0] model_addr [32];
  logic [7:0]  model_tag [32];
  logic [2:0]  model_opcode [32];
  int          model_count;

  // The table compares a 12-bit fold of the line address, so lines with equal folds hold each other
  function automatic logic [11:0] model_key(logic [39:0] addr);
    return addr[11:0] ^ addr[23:12] ^ addr[35:24] ^ {8'd0, addr[39:36]};
  endfunction

  // A request waits for an outstanding write of its line, and a write also for a read of it
  function automatic bit model_hazard(logic [39:0] addr, bit write);
    for (int e = 0; e < 32; e++) begin
      if (model_busy[e] && (model_write[e] || write) && (model_key(model_addr[e]) == model_key(addr))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit model_exact_hazard(logic [39:0] addr, bit write);
    for (int e = 0; e < 32; e++) begin
      if (model_busy[e] && (model_write[e] || write) && (model_addr[e] == addr)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic test_inflight();
    bit          t1_valid = 0;
    bit          t2_valid = 0;
    bit          t1_write = 0;
    bit          t2_write = 0;
    logic [39:0] t1_addr = '0;
    bit          fire = 0;
    logic [4:0]  fired_rid = '0;
    int          allocations = 0;
    int          holds = 0;
    int          fold_holds = 0;
    int          release_percent;

    probe_load = 0;
    alloc = 0;
    alloc_write = 0;
    release_valid = 0;
    release_rid = 0;
    lookup_rid = 0;
    probe_addr = '0;
    probe_write = 0;
    stage_addr = '0;
    for (int e = 0; e < 32; e++) begin
      model_busy[e] = 0;
    end
    model_count = 0;

    for (int cycle = 0; cycle < TABLE_CYCLES; cycle++) begin
      // Phases of slow and fast completion fill and drain the table
      release_percent = ((cycle / 2000) % 2 == 0) ? 15 : 60;

      @(negedge clk);

      // Effects of the last edge
      if (fire) begin
        allocations++;
        model_busy[fired_rid] = 1;
        model_write[fired_rid] = alloc_write;
        model_addr[fired_rid] = stage_addr;
        model_tag[fired_rid] = alloc_tag;
        model_opcode[fired_rid] = alloc_opcode;
        model_count++;
      end else if (t2_valid) begin
        holds++;
      end
      if (release_valid) begin
        model_busy[release_rid] = 0;
        model_count--;
      end
      if (!t2_valid || fire) begin
        t2_valid = t1_valid;
        t2_write = t1_write;
        stage_addr = t1_addr;
        t1_valid = 0;
      end
      if (!t1_valid && ($urandom_range(99) < 85)) begin
        t1_valid = 1;
        t1_write = ($urandom_range(99) < 60);
        t1_addr = 40'($urandom_range(5)) | 40'hA5_0000_0000;
        // a line of another address whose fold equals that of line 1
        if ($urandom_range(9) == 0) begin
          t1_addr = 40'hA5_0000_1000;
        end
      end
      probe_addr = t1_addr;
      probe_write = t1_write;
      alloc = 0;
      release_valid = 0;
      #1;

      // Checks against the model
      if (t2_valid && table_hazard && !model_exact_hazard(stage_addr, t2_write)) begin
        fold_holds++;
      end
      if (t2_valid && (table_hazard !== model_hazard(stage_addr, t2_write))) begin
        fail($sformatf("hazard %0b for address %0h, model %0b", table_hazard, stage_addr, model_hazard(stage_addr, t2_write)));
      end
      if (table_full !== (model_count == 32)) begin
        fail($sformatf("full %0b with %0d entries", table_full, model_count));
      end
      if (table_empty !== (model_count == 0)) begin
        fail($sformatf("empty %0b with %0d entries", table_empty, model_count));
      end
      if (!table_full && model_busy[alloc_rid]) begin
        fail($sformatf("rid %0d offered while busy", alloc_rid));
      end

      // Decisions for the next edge
      fire = t2_valid && !table_hazard && !table_full && ($urandom_range(99) < 80);
      if (fire && model_hazard(stage_addr, t2_write)) begin
        fail("request fired past an outstanding write");
      end
      fired_rid = alloc_rid;
      alloc = fire;
      alloc_write = t2_write;
      alloc_tag = 8'($urandom);
      alloc_opcode = t2_write ? 3'd0 : 3'd1;

      if ((model_count > 0) && ($urandom_range(99) < release_percent)) begin
        int pick;
        do begin
          pick = $urandom_range(31);
        end while (!model_busy[pick]);
        release_valid = 1;
        release_rid = 5'(pick);
      end

      lookup_rid = 5'($urandom_range(31));
      probe_load = t1_valid && (!t2_valid || fire);
      #1;
      if (model_busy[lookup_rid] && ((lookup_tag !== model_tag[lookup_rid]) || (lookup_opcode !== model_opcode[lookup_rid]))) begin
        fail($sformatf("rid %0d reads tag %0h opcode %0d", lookup_rid, lookup_tag, lookup_opcode));
      end
    end

    @(negedge clk);
    alloc = 0;
    release_valid = 0;
    probe_load = 0;
    if (fold_holds == 0) begin
      fail("no request was held by an outstanding line of the same fold");
    end
    $display("inflight: %0d allocations, %0d held cycles, %0d on an equal fold", allocations, holds, fold_holds);
  endtask

  // MESSAGE CROSSBAR
  logic [SLICES-1:0]            src_valid;
  logic [SLICES-1:0][1:0]       src_class;
  logic [SLICES-1:0][2:0]       src_dst;
  logic [SLICES-1:0][111:0]     src_data;
  logic [SLICES-1:0][2:0]       src_credit;
  logic [SLICES-1:0]            dst_valid;
  logic [SLICES-1:0][1:0]       dst_class;
  logic [SLICES-1:0][111:0]     dst_data;
  logic [SLICES-1:0][2:0]       dst_credit;

  cdf_msg_xbar #(
    .NUM_SLICES(SLICES)
  ) u_msg_xbar (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .src_valid (src_valid),
    .src_class (src_class),
    .src_dst   (src_dst),
    .src_data  (src_data),
    .src_credit(src_credit),
    .dst_valid (dst_valid),
    .dst_class (dst_class),
    .dst_data  (dst_data),
    .dst_credit(dst_credit)
  );

  // Expected messages per source, destination and class, in sending order. Credits bound the
  // messages in flight, so a ring of 16 per stream is enough.
  localparam int STREAMS = SLICES * SLICES * 3;

  logic [111:0] ring [STREAMS][16];
  int           ring_head [STREAMS];
  int           ring_size [STREAMS];
  int           source_credits [SLICES][3];
  int           sink_fill [SLICES][3];
  int           sent_count = 0;
  int           received_count = 0;
  int           sink_free_percent [SLICES][3];
  bit           sending = 0;
  int           send_percent = 50;

  // Payload: source, destination and a running number in the bits that the class carries
  function automatic logic [111:0] make_message(int source, int destination, int kind, int number);
    logic [111:0] data;
    data = 112'({$urandom, $urandom, $urandom, $urandom});
    if (kind == 1) begin
      data[68:23] = {3'(source), 3'(destination), 16'(number), data[46:23]};
      data[111:69] = '0;
      data[22:0] = '0;
    end else begin
      data[111:88] = {3'(source), 3'(destination), 16'(number), 2'(kind)};
      data[15:0] = '0;
    end
    return data;
  endfunction

  function automatic int stream(int source, int destination, int kind);
    return (source * SLICES + destination) * 3 + kind;
  endfunction

  function automatic int message_source(logic [111:0] data, logic [1:0] kind);
    return (kind == 2'd1) ? int'(data[68:66]) : int'(data[111:109]);
  endfunction

  int number_sent [SLICES][SLICES][3];

  // Sources
  always @(posedge clk) begin
    if (!rst_n) begin
      src_valid <= '0;
      for (int s = 0; s < SLICES; s++) begin
        for (int c = 0; c < 3; c++) begin
          source_credits[s][c] = 2;
        end
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int c = 0; c < 3; c++) begin
          if (src_credit[s][c]) begin
            source_credits[s][c]++;
            if (source_credits[s][c] > 2) begin
              fail($sformatf("source %0d class %0d got a credit it never spent", s, c));
            end
          end
        end
        src_valid[s] <= 1'b0;
        if (sending && ($urandom_range(99) < send_percent)) begin
          int kind;
          int destination;
          kind = $urandom_range(2);
          destination = $urandom_range(SLICES - 1);
          if (source_credits[s][kind] > 0) begin
            logic [111:0] data;
            source_credits[s][kind]--;
            data = make_message(s, destination, kind, number_sent[s][destination][kind]);
            number_sent[s][destination][kind]++;
            if (ring_size[stream(s, destination, kind)] == 16) begin
              fail("bench ring overflow");
            end
            ring[stream(s, destination, kind)][(ring_head[stream(s, destination, kind)] + ring_size[stream(s, destination, kind)]) % 16] = data;
            ring_size[stream(s, destination, kind)]++;
            sent_count++;
            src_valid[s] <= 1'b1;
            src_class[s] <= 2'(kind);
            src_dst[s] <= 3'(destination);
            src_data[s] <= data;
          end
        end
      end
    end
  end

  // Sinks: four places for updates and two for the other classes, freed at random, one credit pulse per
  // freed place
  always @(posedge clk) begin
    if (!rst_n) begin
      dst_credit <= '0;
      for (int d = 0; d < SLICES; d++) begin
        for (int c = 0; c < 3; c++) begin
          sink_fill[d][c] = 0;
        end
      end
    end else begin
      for (int d = 0; d < SLICES; d++) begin
        for (int c = 0; c < 3; c++) begin
          dst_credit[d][c] <= 1'b0;
          if ((sink_fill[d][c] > 0) && ($urandom_range(99) < sink_free_percent[d][c])) begin
            sink_fill[d][c]--;
            dst_credit[d][c] <= 1'b1;
          end
        end
        if (dst_valid[d]) begin
          int source;
          int kind;
          kind = int'(dst_class[d]);
          source = message_source(dst_data[d], dst_class[d]);
          received_count++;
          sink_fill[d][kind]++;
          if (sink_fill[d][kind] > ((kind == 0) ? 4 : 2)) begin
            fail($sformatf("destination %0d class %0d overrun", d, kind));
          end
          if (kind > 2) begin
            fail($sformatf("destination %0d got class %0d", d, kind));
          end else if (ring_size[stream(source, d, kind)] == 0) begin
            fail($sformatf("destination %0d got an unexpected class %0d message", d, kind));
          end else begin
            logic [111:0] want;
            int           id;
            id = stream(source, d, kind);
            want = ring[id][ring_head[id]];
            ring_head[id] = (ring_head[id] + 1) % 16;
            ring_size[id]--;
            if (dst_data[d] !== want) begin
              fail($sformatf("destination %0d class %0d from %0d: %h, expected %h", d, kind, source, dst_data[d], want));
            end
          end
        end
      end
    end
  end

  function automatic int pending();
    int total = 0;
    for (int id = 0; id < STREAMS; id++) begin
      total += ring_size[id];
    end
    return total;
  endfunction

  task automatic set_sinks(int percent);
    for (int d = 0; d < SLICES; d++) begin
      for (int c = 0; c < 3; c++) begin
        sink_free_percent[d][c] = percent;
      end
    end
  endtask

  task automatic drain(string phase);
    sending = 0;
    set_sinks(100);
    repeat (200) @(posedge clk);
    if (pending() != 0) begin
      fail($sformatf("%s: %0d messages never arrived", phase, pending()));
    end
  endtask

  task automatic test_xbar();
    int stuck;
    int blocked_class;

    // Random traffic, fast sinks, then slow sinks
    set_sinks(100);
    send_percent = 60;
    sending = 1;
    repeat (XBAR_CYCLES / 2) @(posedge clk);
    drain("fast sinks");
    set_sinks(20);
    send_percent = 30;
    sending = 1;
    repeat (XBAR_CYCLES / 2) @(posedge clk);
    drain("slow sinks");

    // A class whose destination frees nothing must not hold up the other classes
    for (blocked_class = 0; blocked_class < 3; blocked_class++) begin
      set_sinks(100);
      for (int d = 0; d < SLICES; d++) begin
        sink_free_percent[d][blocked_class] = 0;
      end
      send_percent = 40;
      sending = 1;
      repeat (2000) @(posedge clk);
      sending = 0;
      repeat (100) @(posedge clk);
      stuck = 0;
      for (int s = 0; s < SLICES; s++) begin
        for (int d = 0; d < SLICES; d++) begin
          for (int c = 0; c < 3; c++) begin
            if (c != blocked_class) begin
              stuck += ring_size[stream(s, d, c)];
            end
          end
        end
      end
      if (stuck != 0) begin
        fail($sformatf("class %0d blocked: %0d messages of other classes stuck", blocked_class, stuck));
      end
      drain($sformatf("after blocking class %0d", blocked_class));
    end

    $display("xbar: %0d messages sent, %0d received", sent_count, received_count);
    if (sent_count != received_count) begin
      fail("message count mismatch");
    end
  endtask

  // READ-RETURN MERGE
  // The bench plays six slices with two return credits each, as the slice keeps them: ret_data
  // holds until the slice sends again, and a credit pulse counts two cycles later. The top's own
  // completions come in at random, and the host takes responses at random.
  localparam int RETURN_SLICES = 6;
  localparam int RETURN_CYCLES = 20000;

  logic [RETURN_SLICES-1:0]         ret_valid;
  logic [RETURN_SLICES-1:0][4:0]    ret_rid;
  logic [RETURN_SLICES-1:0][1:0]    ret_status;
  logic [RETURN_SLICES-1:0][511:0]  ret_data;
  logic [RETURN_SLICES-1:0]         ret_credit;
  logic [RETURN_SLICES-1:0]         ret_credit_q;
  logic                             local_push;
  logic [2:0]                       local_opcode;
  logic [1:0]                       local_status;
  logic [7:0]                       local_tag;
  logic [63:0]                      local_data;
  logic                             local_space;
  logic [4:0]                       merge_lookup_rid;
  logic                             merge_release_valid;
  logic [4:0]                       merge_release_rid;
  logic                             rsp_valid;
  logic                             rsp_ready;
  logic [2:0]                       rsp_opcode;
  logic [1:0]                       rsp_status;
  logic [7:0]                       rsp_tag;
  logic [511:0]                     rsp_data;

  cdf_ret_merge #(
    .NUM_SLICES(RETURN_SLICES)
  ) u_ret_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .ret_valid      (ret_valid),
    .ret_rid        (ret_rid),
    .ret_status     (ret_status),
    .ret_data       (ret_data),
    .ret_credit     (ret_credit),
    .local_push     (local_push),
    .local_opcode   (local_opcode),
    .local_status   (local_status),
    .local_tag      (local_tag),
    .local_data     (local_data),
    .local_space    (local_space),
    .barrier_start  (1'b0),
    .barrier_drop   (1'b0),
    .barrier_rid    (5'd0),
    .barrier_quiet  (1'b0),
    .drop_done      (),
    .lookup_rid     (merge_lookup_rid),
    .lookup_tag     ({3'd0, merge_lookup_rid}),
    .lookup_opcode  (merge_lookup_rid[2:0]),
    .release_valid  (merge_release_valid),
    .release_rid    (merge_release_rid),
    .host_rsp_valid (rsp_valid),
    .host_rsp_ready (rsp_ready),
    .host_rsp_opcode(rsp_opcode),
    .host_rsp_status(rsp_status),
    .host_rsp_tag   (rsp_tag),
    .host_rsp_data  (rsp_data)
  );

  // Expected returns per slice in sending order, and the top's completions. A slice's data carries
  // its number and a running count in the top bits; completions have tag bit 7 set. A slice has at
  // most two returns in the merge and one in the response register, so a ring of 8 is enough.
  logic [518:0] return_ring [RETURN_SLICES][8];
  int           return_sent_at [RETURN_SLICES][8];
  int           return_head [RETURN_SLICES];
  int           return_size [RETURN_SLICES];
  logic [76:0]  local_queue [$];
  logic [4:0]   release_queue [$];
  int           return_credits [RETURN_SLICES];
  int           return_number [RETURN_SLICES];
  int           return_percent = 50;
  int           local_percent = 10;
  int           ready_percent = 70;
  bit           returning = 0;
  bit           ready_alternate = 0;
  int           return_cycle = 0;
  int           return_wait = 0;
  int           return_wait_limit = 0;
  int           returns_sent = 0;
  int           responses_taken = 0;
  int           releases_seen = 0;
  logic [524:0] held_response;
  bit           response_waiting = 0;
  logic [511:0] sent_data;
  logic [4:0]   sent_rid;
  logic [1:0]   sent_status;
  logic [76:0]  sent_fields;
  logic [518:0] want_return;
  logic [76:0]  want_local;
  int           source;

  // Slices and the top's completions
  always @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= '0;
      ret_credit_q <= '0;
      local_push <= 1'b0;
      for (int s = 0; s < RETURN_SLICES; s++) begin
        return_credits[s] = 2;
      end
    end else begin
      ret_credit_q <= ret_credit;
      for (int s = 0; s < RETURN_SLICES; s++) begin
        if (ret_credit_q[s]) begin
          return_credits[s]++;
          if (return_credits[s] > 2) begin
            fail($sformatf("return slice %0d got a credit it never spent", s));
          end
        end
        ret_valid[s] <= 1'b0;
        if (returning && (return_credits[s] > 0) && ($urandom_range(99) < return_percent)) begin
          sent_data = {3'(s), 16'(return_number[s]), 493'({16{$urandom}})};
          sent_rid = 5'($urandom);
          sent_status = 2'($urandom);
          return_number[s]++;
          return_credits[s]--;
          if (return_size[s] == 8) begin
            fail("bench return ring overflow");
          end
          return_ring[s][(return_head[s] + return_size[s]) % 8] = {sent_rid, sent_status, sent_data};
          return_sent_at[s][(return_head[s] + return_size[s]) % 8] = return_cycle;
          return_size[s]++;
          returns_sent++;
          ret_valid[s] <= 1'b1;
          ret_rid[s] <= sent_rid;
          ret_status[s] <= sent_status;
          ret_data[s] <= sent_data;
        end
      end
      local_push <= 1'b0;
      if (returning && local_space && !local_push && ($urandom_range(99) < local_percent)) begin
        sent_fields = {3'($urandom), 2'($urandom), 1'b1, 7'($urandom), $urandom, $urandom};
        local_queue.push_back(sent_fields);
        local_push <= 1'b1;
        {local_opcode, local_status, local_tag, local_data} <= sent_fields;
      end
    end
  end

  // Host: every response comes from the head of its source's queue, and a waiting response holds
  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready <= 1'b0;
    end else begin
      if (response_waiting && rsp_valid && (held_response !== {rsp_opcode, rsp_status, rsp_tag, rsp_data})) begin
        fail($sformatf("host response changed while it waited: %h to %h", held_response[524:480], {rsp_opcode, rsp_status, rsp_tag, rsp_data[511:480]}));
      end
      response_waiting = rsp_valid && !rsp_ready;
      held_response = {rsp_opcode, rsp_status, rsp_tag, rsp_data};
      // A table entry is released once its response is loaded, which can be before the host takes it
      if (merge_release_valid) begin
        releases_seen++;
        release_queue.push_back(merge_release_rid);
      end
      if (rsp_valid && rsp_ready) begin
        responses_taken++;
        if (rsp_tag[7]) begin
          if (local_queue.size() == 0) begin
            fail($sformatf("unexpected completion with tag %02x", rsp_tag));
          end else begin
            want_local = local_queue.pop_front();
            if ({rsp_opcode, rsp_status, rsp_tag, rsp_data} !== {want_local[76:64], 448'd0, want_local[63:0]}) begin
              fail($sformatf("completion tag %02x: got %h, expected %h", rsp_tag,
                             {rsp_opcode, rsp_status, rsp_tag, rsp_data[63:0]}, want_local));
            end
          end
        end else begin
          source = int'(rsp_data[511:509]);
          if ((source >= RETURN_SLICES) || (return_size[source] == 0)) begin
            fail($sformatf("unexpected return %h", rsp_data[511:493]));
          end else begin
            want_return = return_ring[source][return_head[source]];
            if (return_cycle - return_sent_at[source][return_head[source]] > return_wait) begin
              return_wait = return_cycle - return_sent_at[source][return_head[source]];
            end
            if ((return_wait_limit > 0) && (return_wait > return_wait_limit)) begin
              fail($sformatf("slice %0d return waited %0d cycles, over %0d", source, return_wait, return_wait_limit));
              return_wait_limit = 0;
            end
            return_head[source] = (return_head[source] + 1) % 8;
            return_size[source]--;
            if (release_queue.size() == 0) begin
              fail($sformatf("slice %0d return taken before its release", source));
            end else if (release_queue.pop_front() !== want_return[518:514]) begin
              fail($sformatf("slice %0d return released out of order", source));
            end
            if ({rsp_tag, rsp_opcode, rsp_status, rsp_data} !==
                {3'd0, want_return[518:514], want_return[516:514], want_return[513:512], want_return[511:0]}) begin
              fail($sformatf("slice %0d return %0d: got rid %0d status %0d data %h, expected rid %0d status %0d data %h",
                             source, int'(want_return[508:493]), rsp_tag[4:0], rsp_status, rsp_data[511:480],
                             want_return[518:514], want_return[513:512], want_return[511:480]));
            end
          end
        end
      end
      if (ready_alternate) begin
        rsp_ready <= !rsp_ready;
      end else begin
        rsp_ready <= ($urandom_range(99) < ready_percent);
      end
    end
  end

  always @(posedge clk) begin
    return_cycle++;
  end

  function automatic int returns_pending();
    int total;
    total = local_queue.size();
    for (int s = 0; s < RETURN_SLICES; s++) begin
      total += return_size[s];
    end
    return total;
  endfunction

  task automatic drain_returns(string phase);
    returning = 0;
    ready_percent = 100;
    repeat (100) @(posedge clk);
    if (returns_pending() != 0) begin
      fail($sformatf("%s: %0d returns never reached the host", phase, returns_pending()));
    end
  endtask

  task automatic test_ret_merge();
    // Steady traffic, then a host that stalls so that every slice has a return queued behind its
    // head, then every slice sending as fast as its credits allow
    returning = 1;
    return_percent = 30;
    ready_percent = 70;
    repeat (RETURN_CYCLES / 3) @(posedge clk);
    drain_returns("steady");
    returning = 1;
    return_percent = 80;
    ready_percent = 10;
    repeat (RETURN_CYCLES / 3) @(posedge clk);
    drain_returns("host stalls");
    returning = 1;
    return_percent = 100;
    local_percent = 30;
    ready_percent = 100;
    repeat (RETURN_CYCLES / 3) @(posedge clk);
    drain_returns("full rate");
    // A host that takes every other cycle while the six slices send at full rate and the top sends
    // nothing. A merge that rotates its select while the host refuses then serves the same three
    // sources in every round and leaves one slice behind for as long as the pattern lasts.
    $display("ret_merge: longest wait before the alternating host %0d cycles", return_wait);
    return_wait = 0;
    return_wait_limit = 200;
    returning = 1;
    local_percent = 0;
    ready_alternate = 1;
    repeat (RETURN_CYCLES / 3) @(posedge clk);
    ready_alternate = 0;
    drain_returns("alternating host");
    return_wait_limit = 0;
    $display("ret_merge: longest wait with the alternating host %0d cycles", return_wait);
    $display("ret_merge: %0d slice returns, %0d responses, %0d releases", returns_sent, responses_taken, releases_seen);
    if (releases_seen != returns_sent) begin
      fail("release count mismatch");
    end
  endtask

  // SEQUENCE
  initial begin
    src_valid = '0;
    set_sinks(100);
    test_crc();
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    test_inflight();
    test_xbar();
    test_ret_merge();
    if (errors == 0) begin
      $display("PASS cdf_top_units_tb");
    end else begin
      $display("FAIL cdf_top_units_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
