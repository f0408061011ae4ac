// Self-checking unit bench of the test access port.
`timescale 1ps / 1ps

module cdf_tap_tb;

  localparam int N = 8;
  localparam int FAIL_W = N * 7 + 16;
  localparam int STATUS_W = FAIL_W + 2;
  localparam int TCK_HALF = 5000;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              tck = 1'b0;
  logic              tms = 1'b1;
  logic              tdi = 1'b0;
  logic              tdo;
  logic              trst_n = 1'b1;
  logic              bist_start;
  logic              bist_done = 1'b0;
  logic [FAIL_W-1:0] bist_fail = '0;

  initial begin
    forever #(455) clk = !clk;
  end

  cdf_tap #(.NUM_SLICES(N)) dut (
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .test_mode (1'b0),
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_start(bist_start),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  int errors = 0;

  task automatic error(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // MONITORS
  // tdo may only move on a falling edge of tck or with trst_n
  int start_pulses = 0;

  always @(tdo) begin
    if ((tck !== 1'b0) && (trst_n === 1'b1) && ($time > 0)) begin
      error("tdo changed while tck was high");
    end
  end

  always @(posedge clk) begin
    if (bist_start === 1'b1) begin
      start_pulses++;
    end
    if ((rst_n === 1'b1) && (bist_start !== 1'b0) && (bist_start !== 1'b1)) begin
      error("bist_start unknown after reset");
    end
  end

  // Core-side test model: done drops on a start and rises later with the chosen fail pattern
  logic [FAIL_W-1:0] next_fail = '0;
  int                busy_left = 0;

  always @(posedge clk) begin
    if (bist_start === 1'b1) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
      busy_left = 200;
    end else if (busy_left > 0) begin
      busy_left--;
      if (busy_left == 0) begin
        bist_done <= 1'b1;
        bist_fail <= next_fail;
      end
    end
  end

  // TAP ACCESS
  // Inputs change on the falling edge and tdo is sampled on the rising edge, as a tester does
  task automatic clock(logic mode, logic data, output logic sampled);
    tms = mode;
    tdi = data;
    #(TCK_HALF);
    tck = 1'b1;
    sampled = tdo;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic step(logic mode);
    logic unused;
    clock(mode, 1'b0, unused);
  endtask

  task automatic go_idle_from_reset();
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  // Both shifts start and end in Run-Test/Idle and send the value LSB first
  task automatic shift_ir(logic [3:0] value, output logic [3:0] captured);
    logic sampled;
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, value[i], sampled);
      captured[i] = sampled;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic shift_dr(int length, logic [127:0] value, output logic [127:0] captured);
    logic sampled;
    captured = '0;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, value[i], sampled);
      captured[i] = sampled;
    end
    step(1'b1);
    step(1'b0);
  endtask

  // Shifting 64 bits also checks the register length: the second word is what went in
  task automatic check_idcode(string when);
    logic [127:0] captured;
    logic [31:0]  filler;
    filler = $urandom;
    shift_dr(64, {96'd0, filler}, captured);
    if ((captured[31:0] !== 32'h1CDF_0001) || (captured[63:32] !== filler)) begin
      error($sformatf("%s: IDCODE read %h", when, captured[63:0]));
    end
  endtask

  task automatic pulse_trst(int clk_cycles);
    #(1234);
    trst_n = 1'b0;
    #(100);
    if (dut.state !== 4'hF) begin
      error("trst_n did not reset the controller with tck stopped");
    end
    repeat (clk_cycles) @(posedge clk);
    #(321);
    trst_n = 1'b1;
  endtask

  // Lengths and offsets in ps; the clk period is 910 ps
  int trst_lengths [6] = '{1, 300, 600, 850, 1200, 5000};
  int trst_offsets [4] = '{10, 100, 400, 800};

  task automatic pulse_after_edge(int offset, int length);
    @(posedge clk);
    #(offset);
    trst_n = 1'b0;
    #(length);
    trst_n = 1'b1;
  endtask

  task automatic start_through_tap(logic start_bit);
    logic [3:0] captured_ir;
    logic [127:0] captured;
    shift_ir(4'b1000, captured_ir);
    shift_dr(1, {127'd0, start_bit}, captured);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    logic [3:0]   captured_ir;
    logic [127:0] captured;
    logic [127:0] pattern;
    int           pulses;
    int           lead;

    // Power-up: tck stopped, trst_n pulsed, core reset released afterwards
    #(2000);
    pulse_trst(6);
    if ((tdo !== 1'b0) || (dut.instruction !== 4'b0001) || (dut.state !== 4'hF)) begin
      error("TAP not reset by trst_n alone");
    end
    wait_clk(5);
    rst_n = 1'b1;
    wait_clk(10);

    // IDCODE is the instruction after reset
    step(1'b0);
    check_idcode("after trst_n");

    // Capture-IR loads 0001
    shift_ir(4'b1111, captured_ir);
    if (captured_ir !== 4'b0001) begin
      error($sformatf("IR capture read %b", captured_ir));
    end

    // BYPASS delays tdi by one bit and captures 0
    pattern = {$urandom, $urandom, $urandom, $urandom};
    shift_dr(40, pattern, captured);
    if ((captured[0] !== 1'b0) || (captured[39:1] !== pattern[38:0])) begin
      error($sformatf("BYPASS read %h for %h", captured[39:0], pattern[39:0]));
    end

    // An unassigned code behaves as BYPASS
    shift_ir(4'b0110, captured_ir);
    shift_dr(8, 128'hA5, captured);
    if (captured[7:0] !== 8'h4A) begin
      error($sformatf("unassigned instruction read %h", captured[7:0]));
    end

    // Test-Logic-Reset through TMS brings IDCODE back
    go_idle_from_reset();
    check_idcode("after TMS reset");

    // Start request: one pulse per Update-DR with a one, none with a zero
    pulses = start_pulses;
    next_fail = '0;
    next_fail[5] = 1'b1;
    next_fail[FAIL_W-3] = 1'b1;
    start_through_tap(1'b1);
    wait_clk(10);
    if (start_pulses != pulses + 1) begin
      error($sformatf("start gave %0d pulses", start_pulses - pulses));
    end
    start_through_tap(1'b0);
    wait_clk(10);
    if (start_pulses != pulses + 1) begin
      error("a zero in BIST_CTRL started the test");
    end

    // Status is read after done with tck stopped in between
    #(4_000_000);
    shift_ir(4'b1001, captured_ir);
    shift_dr(STATUS_W, 128'h0, captured);
    if (captured[STATUS_W-1:0] !== {next_fail, 1'b1, 1'b1}) begin
      error($sformatf("status read %h, expected %h", captured[STATUS_W-1:0], {next_fail, 1'b1, 1'b1}));
    end

    // A second run without failures
    next_fail = '0;
    start_through_tap(1'b1);
    wait_clk(10);
    shift_ir(4'b1001, captured_ir);
    shift_dr(STATUS_W, 128'h0, captured);
    if (captured[1:0] !== 2'b00) begin
      error($sformatf("status during the run read %b", captured[1:0]));
    end
    #(4_000_000);
    shift_dr(STATUS_W, 128'h0, captured);
    if (captured[STATUS_W-1:0] !== {next_fail, 1'b0, 1'b1}) begin
      error($sformatf("status read %h after a clean run", captured[STATUS_W-1:0]));
    end
    if (start_pulses != pulses + 2) begin
      error($sformatf("expected two start pulses, saw %0d", start_pulses - pulses));
    end

    // trst_n with the start toggle set, tck stopped in the middle of Shift-DR: no start pulse
    start_through_tap(1'b1);
    wait_clk(10);
    pulses = start_pulses;
    if (dut.start_toggle !== 1'b1) begin
      error("start toggle expected set before the trst_n test");
    end
    shift_ir(4'b0001, captured_ir);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    pulse_trst(4);
    wait_clk(20);
    if (start_pulses != pulses) begin
      error("trst_n produced a start pulse");
    end
    if (dut.instruction !== 4'b0001) begin
      error("trst_n did not restore IDCODE");
    end
    step(1'b0);
    check_idcode("after trst_n in Shift-DR");

    // Core reset alone keeps the TAP and drops no later start
    rst_n = 1'b0;
    wait_clk(3);
    rst_n = 1'b1;
    wait_clk(5);
    check_idcode("after core reset");
    pulses = start_pulses;
    start_through_tap(1'b1);
    wait_clk(10);
    if (start_pulses != pulses + 1) begin
      error("start after core reset lost");
    end

    // trst_n shorter and longer than a clk cycle, at several points of the cycle, with the toggle set
    for (int length = 0; length < 6; length++) begin
      for (int offset = 0; offset < 4; offset++) begin
        if (dut.start_toggle !== 1'b1) begin
          start_through_tap(1'b1);
          wait_clk(10);
        end
        pulses = start_pulses;
        pulse_after_edge(trst_offsets[offset], trst_lengths[length]);
        wait_clk(20);
        if (start_pulses != pulses) begin
          error($sformatf("trst_n of %0d ps, %0d ps after a clk edge, produced a start pulse",
                          trst_lengths[length], trst_offsets[offset]));
        end
        step(1'b0);
        check_idcode("after a short trst_n");
      end
    end

    // A pulse that ends just before a clk edge, at which the first stage of the toggle synchronizer
    // still takes the old toggle, as a metastable flop may
    if (dut.start_toggle !== 1'b1) begin
      start_through_tap(1'b1);
      wait_clk(10);
    end
    pulses = start_pulses;
    @(posedge clk);
    #(600);
    force dut.u_start_sync.stage1 = 1'b1;
    #(100);
    trst_n = 1'b0;
    #(100);
    trst_n = 1'b1;
    @(posedge clk);
    #(100);
    release dut.u_start_sync.stage1;
    wait_clk(20);
    if (start_pulses != pulses) begin
      error("trst_n with the old toggle taken at the next clk edge produced a start pulse");
    end
    step(1'b0);
    check_idcode("after a short trst_n with the old toggle taken");
    wait_clk(250);

    // Status crossing with skew: the last fail flag reaches the TAP 0.9 ns after done, at every
    // phase of done against tck. A capture that shows done must show every fail flag.
    shift_ir(4'b1001, captured_ir);
    for (lead = 0; lead < 6 * TCK_HALF; lead += 250) begin
      bist_done = 1'b0;
      bist_fail = '0;
      repeat (4) step(1'b0);
      pattern = '0;
      pattern[3] = 1'b1;
      pattern[FAIL_W-1] = 1'b1;
      fork
        begin
          #(lead);
          bist_done = 1'b1;
          bist_fail[3] = 1'b1;
          #(900);
          bist_fail[FAIL_W-1] = 1'b1;
        end
      join_none
      shift_dr(STATUS_W, 128'h0, captured);
      if (captured[0] && (captured[STATUS_W-1:1] !== {pattern[FAIL_W-1:0], 1'b1})) begin
        error($sformatf("status captured %h with done set %0d ps after the capture began, expected %h",
                        captured[STATUS_W-1:0], lead, {pattern[FAIL_W-1:0], 1'b1, 1'b1}));
      end
      shift_dr(STATUS_W, 128'h0, captured);
      if (captured[STATUS_W-1:0] !== {pattern[FAIL_W-1:0], 1'b1, 1'b1}) begin
        error($sformatf("status read %h on the second capture", captured[STATUS_W-1:0]));
      end
    end

    if (errors == 0) begin
      $display("PASS cdf_tap_tb");
    end else begin
      $display("FAIL cdf_tap_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
