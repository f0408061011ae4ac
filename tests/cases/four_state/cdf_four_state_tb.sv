`timescale 1ns/1ps

module cdf_four_state_tb #(
  parameter int NUM_SLICES = 8
);

  localparam int CHAINS = 4 * NUM_SLICES + 4;
  localparam int TIMEOUT_CYCLES = 3000;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic media_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic media_rst_n = 1'b1;
  logic trst_n = 1'b1;

  always #0.4545 clk = ~clk;

  // The media clock starts a third of a cycle late, so its edges never meet the core clock's
  initial begin
    #0.3;
    forever #0.625 media_clk = ~media_clk;
  end

  initial begin
    #1.7;
    forever #5.0 tck = ~tck;
  end

  // PORTS
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic host_req_valid = 1'b0;
  logic host_req_ready;
  logic [2:0] host_req_opcode = '0;
  logic [45:0] host_req_addr = '0;
  logic [7:0] host_req_tag = '0;
  logic [511:0] host_req_data = '0;
  logic host_rsp_valid;
  logic host_rsp_ready = 1'b1;
  logic [2:0] host_rsp_opcode;
  logic [1:0] host_rsp_status;
  logic [7:0] host_rsp_tag;
  logic [511:0] host_rsp_data;

  logic [1:0] media_req_valid;
  logic [1:0] media_req_ready = 2'b11;
  logic [1:0] media_req_write;
  logic [39:0] media_req_addr [2];
  logic [7:0] media_req_tag [2];
  logic [255:0] media_req_data [2];
  logic [1:0] media_req_last;
  logic [1:0] media_rsp_valid = '0;
  logic [1:0] media_rsp_ready;
  logic [7:0] media_rsp_tag [2];
  logic [1:0] media_rsp_last = '0;

  cdf_top dut (
    .clk, .rst_n, .media_clk, .media_rst_n,
    .test_mode, .scan_en, .scan_in, .scan_out,
    .tck, .tms, .tdi, .tdo, .trst_n,
    .host_req_valid, .host_req_ready, .host_req_opcode, .host_req_addr, .host_req_tag, .host_req_data,
    .host_rsp_valid, .host_rsp_ready, .host_rsp_opcode, .host_rsp_status, .host_rsp_tag, .host_rsp_data,
    .media0_req_valid (media_req_valid[0]),
    .media0_req_ready (media_req_ready[0]),
    .media0_req_write (media_req_write[0]),
    .media0_req_addr  (media_req_addr[0]),
    .media0_req_tag   (media_req_tag[0]),
    .media0_req_data  (media_req_data[0]),
    .media0_req_last  (media_req_last[0]),
    .media0_rsp_valid (media_rsp_valid[0]),
    .media0_rsp_ready (media_rsp_ready[0]),
    .media0_rsp_tag   (media_rsp_tag[0]),
    .media0_rsp_data  (256'd0),
    .media0_rsp_last  (media_rsp_last[0]),
    .media1_req_valid (media_req_valid[1]),
    .media1_req_ready (media_req_ready[1]),
    .media1_req_write (media_req_write[1]),
    .media1_req_addr  (media_req_addr[1]),
    .media1_req_tag   (media_req_tag[1]),
    .media1_req_data  (media_req_data[1]),
    .media1_req_last  (media_req_last[1]),
    .media1_rsp_valid (media_rsp_valid[1]),
    .media1_rsp_ready (media_rsp_ready[1]),
    .media1_rsp_tag   (media_rsp_tag[1]),
    .media1_rsp_data  (256'd0),
    .media1_rsp_last  (media_rsp_last[1])
  );

  // UNKNOWN OUTPUTS
  // Each control output is sampled mid-cycle of its own clock, and tdo on
  // the rising edge of tck because it changes on the falling one. A field
  // counts whether or not its port is valid, and the count while valid is
  // kept apart for the report.
  localparam int SIGNALS = 17;
  string names [SIGNALS] = '{
    "host_req_ready", "host_rsp_valid", "host_rsp_opcode", "host_rsp_status", "host_rsp_tag", "scan_out", "tdo",
    "media0_req_valid", "media0_req_write", "media0_req_tag", "media0_req_last", "media0_rsp_ready",
    "media1_req_valid", "media1_req_write", "media1_req_tag", "media1_req_last", "media1_rsp_ready"};
  int unknown [SIGNALS];
  int unknown_valid [SIGNALS];
  real first_unknown [SIGNALS];
  bit checking = 1'b0;
  int samples = 0;

  task automatic sample(int id, logic [CHAINS-1:0] value, logic valid);
    samples++;
    if ($isunknown(value)) begin
      if (unknown[id] == 0) begin
        first_unknown[id] = $realtime;
      end
      unknown[id]++;
      if (valid === 1'b1) begin
        unknown_valid[id]++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample(0, CHAINS'(host_req_ready), 1'b0);
      sample(1, CHAINS'(host_rsp_valid), 1'b0);
      sample(2, CHAINS'(host_rsp_opcode), host_rsp_valid);
      sample(3, CHAINS'(host_rsp_status), host_rsp_valid);
      sample(4, CHAINS'(host_rsp_tag), host_rsp_valid);
      sample(5, scan_out, 1'b0);
    end
  end

  always @(posedge tck) begin
    if (checking) begin
      sample(6, CHAINS'(tdo), 1'b0);
    end
  end

  always @(negedge media_clk) begin
    if (checking) begin
      for (int p = 0; p < 2; p++) begin
        sample(7 + 5 * p, CHAINS'(media_req_valid[p]), 1'b0);
        sample(8 + 5 * p, CHAINS'(media_req_write[p]), media_req_valid[p]);
        sample(9 + 5 * p, CHAINS'(media_req_tag[p]), media_req_valid[p]);
        sample(10 + 5 * p, CHAINS'(media_req_last[p]), media_req_valid[p]);
        sample(11 + 5 * p, CHAINS'(media_rsp_ready[p]), 1'b0);
      end
    end
  end

  // MEDIA RESPONDER
  // Every read is answered with eight zero beats, as an unwritten block reads.
  logic [7:0] read_tags [2][64];
  int read_head [2] = '{0, 0};
  int read_tail [2] = '{0, 0};
  int beat [2] = '{0, 0};
  int media_reads = 0;
  int media_writes = 0;
  logic [1:0] media_rsp_ready_sampled = '0;

  always @(posedge media_clk) begin
    media_rsp_ready_sampled <= media_rsp_ready;
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    always @(negedge media_clk) begin
      if (media_rst_n && media_req_valid[p] === 1'b1 && media_req_ready[p]) begin
        if (media_req_write[p] === 1'b0) begin
          read_tags[p][read_tail[p] % 64] = media_req_tag[p];
          read_tail[p]++;
          media_reads++;
        end else if (media_req_last[p] === 1'b1) begin
          media_writes++;
        end
      end
    end

    always @(negedge media_clk) begin
      if (media_rsp_valid[p] && media_rsp_ready_sampled[p]) begin
        beat[p]++;
        if (beat[p] == 8) begin
          beat[p] = 0;
          read_head[p]++;
        end
      end
      media_rsp_valid[p] = read_head[p] != read_tail[p];
      media_rsp_tag[p] = read_tags[p][read_head[p] % 64];
      media_rsp_last[p] = beat[p] == 7;
    end
  end

  // HOST PORT
  int sent = 0;
  bit all_sent = 1'b0;
  int received = 0;
  int errors = 0;

  always @(negedge clk) begin
    if (checking && host_rsp_valid === 1'b1) begin
      received++;
      if (host_rsp_status !== 2'd0) begin
        errors++;
        $display("NOTE response tag %0d opcode %0d status %0d", host_rsp_tag, host_rsp_opcode, host_rsp_status);
      end
    end
  end

  task automatic request(logic [2:0] opcode, logic [45:0] addr, logic [511:0] data);
    logic ready;
    @(negedge clk);
    host_req_valid = 1'b1;
    host_req_opcode = opcode;
    host_req_addr = addr;
    host_req_tag = 8'(sent);
    host_req_data = data;
    forever begin
      ready = host_req_ready;
      @(posedge clk);
      if (ready === 1'b1) begin
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    host_req_valid = 1'b0;
    sent++;
  endtask

  // TAP
  task automatic tap_step(logic mode, logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  // STIMULUS
  logic [511:0] line;

  initial begin
    // Resets at their minimum length: four cycles of each clock, both running.
    // They start high so that the asynchronous resets see a falling edge.
    #0.05;
    rst_n = 1'b0;
    media_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      repeat (4) @(posedge clk);
      repeat (4) @(posedge media_clk);
    join
    #0.13;
    rst_n = 1'b1;
    media_rst_n = 1'b1;
    trst_n = 1'b1;
    checking = 1'b1;

    // Configuration: mapping table and one region per slice
    request(3'd3, 46'h0000, '0);
    request(3'd2, 46'h0010, 512'h10_0000);
    for (int s = 0; s < NUM_SLICES; s++) begin
      request(3'd2, 46'h0300 + 8 * s, 512'(s * 4096));
      request(3'd2, 46'h0380 + 8 * s, 512'd1024);
    end

    // Writes: a compressible line, a zero line, the first line again, a raw line
    for (int k = 0; k < 8; k++) begin
      line[64*k +: 64] = 64'h0123_4567_89ab_cd00 + 64'(k);
    end
    request(3'd0, 46'h0040, line);
    request(3'd0, 46'h0080, '0);
    request(3'd0, 46'h1000, line);
    request(3'd0, 46'h1040, {16{32'hdead_beef ^ 32'(sent * 7919)}} ^ {8{64'h5a5a_1234_9876_f0f0}});

    // Reads of written, zero and unwritten lines, then a flush
    request(3'd1, 46'h0040, '0);
    request(3'd1, 46'h0080, '0);
    request(3'd1, 46'h8000, '0);
    request(3'd4, 46'h0000, '0);
    all_sent = 1'b1;
  end

  // IDCODE through the TAP while the host traffic runs
  initial begin
    wait (checking);
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    repeat (32) tap_step(1'b0, 1'b1);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  end

  // END
  int cycles = 0;
  always @(posedge clk) begin
    if (checking) begin
      cycles++;
    end
    if (all_sent && received == sent) begin
      repeat (200) @(posedge clk);
      finish_run();
    end
    if (cycles == TIMEOUT_CYCLES) begin
      $display("NOTE timeout with %0d of %0d responses", received, sent);
      finish_run();
    end
  end

  task automatic finish_run();
    for (int id = 0; id < SIGNALS; id++) begin
      if (unknown[id] > 0) begin
        $display("UNKNOWN %s samples %0d while valid %0d first %0.3f ns", names[id], unknown[id], unknown_valid[id],
                 first_unknown[id]);
      end
    end
    $display("FOUR-STATE cycles %0d samples %0d", cycles, samples);
    $display("FOUR-STATE requests %0d responses %0d errors %0d media reads %0d writes %0d",
             sent, received, errors, media_reads, media_writes);
    $display("FOUR-STATE END");
    $finish;
  endtask

endmodule
