// IEEE 1149.1 test access port with the memory test control and status registers.
module cdf_tap #(
  parameter int NUM_SLICES = 8
) (
  input  logic                       tck,
  input  logic                       tms,
  input  logic                       tdi,
  output logic                       tdo,
  input  logic                       trst_n,
  input  logic                       test_mode,
  input  logic                       clk,
  input  logic                       rst_n,
  output logic                       bist_start,
  input  logic                       bist_done,
  input  logic [NUM_SLICES*7+16-1:0] bist_fail
);

  localparam int FAIL_W   = NUM_SLICES * 7 + 16;
  localparam int STATUS_W = FAIL_W + 2;

  localparam logic [31:0] IDCODE_VALUE = 32'h1CDF_0001;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  // Controller states, coded as in the standard's example implementation
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  // CONTROLLER
  // The controller, instruction and start toggle use asynchronous-reset cells off the scan chains,
  // so that trst_n resets them with tck stopped.
  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register. IDCODE enters at bit 31, the one-bit registers
  // (BYPASS, BIST_CTRL and every unassigned code) at bit 0, and BIST_STATUS uses the whole length.
  logic [FAIL_W-1:0]   status_fail;
  logic                done_synced;
  logic                status_done;
  logic [STATUS_W-1:0] dr;
  logic [STATUS_W-1:0] dr_capture;
  logic [STATUS_W-1:0] dr_shifted;
  logic                dr_clk;
  logic                one_bit;

  // Done takes one tck stage more than the fail flags, because the bits can arrive 0.9 ns apart and
  // every fail flag is final only by the clk edge at which done rises.
  cdf_sync #(.WIDTH(FAIL_W)) u_fail_sync (
    .clk(tck),
    .d  (bist_fail),
    .q  (status_fail)
  );

  cdf_sync #(.WIDTH(1)) u_done_sync (
    .clk(tck),
    .d  (bist_done),
    .q  (done_synced)
  );

  always_ff @(posedge tck) begin
    status_done <= done_synced;
  end

  assign one_bit = (instruction != IR_IDCODE) && (instruction != IR_BIST_STATUS);

  always_comb begin
    if (instruction == IR_BIST_STATUS) begin
      dr_capture = {status_fail, |status_fail, status_done};
    end else if (instruction == IR_IDCODE) begin
      dr_capture = {{(STATUS_W-32){1'b0}}, IDCODE_VALUE};
    end else begin
      dr_capture = '0;
    end
  end

  always_comb begin
    dr_shifted = {tdi, dr[STATUS_W-1:1]};
    if (instruction == IR_IDCODE) begin
      dr_shifted[31] = tdi;
    end
    if (one_bit) begin
      dr_shifted[0] = tdi;
    end
  end

  // test_mode keeps the clock running for scan, as the TAP has no scan enable of its own
  cdf_clock_gate u_dr_gate (
    .clk      (tck),
    .enable   ((state == CAPTURE_DR) || (state == SHIFT_DR)),
    .scan_en  (test_mode),
    .gated_clk(dr_clk)
  );

  always_ff @(posedge dr_clk) begin
    dr <= (state == CAPTURE_DR) ? dr_capture : dr_shifted;
  end

  // BIST CONTROL
  logic start_toggle;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_toggle <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == IR_BIST_CTRL) && dr[0]) begin
      start_toggle <= !start_toggle;
    end
  end

  // TDO
  // The standard has tdo change on the falling edge of tck, hence the negative-edge flop
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // CORE SIDE
  // The core side follows the toggle while either reset is held, so that trst_n clearing the
  // toggle is never taken for a start request. The mask lasts two cycles past trst_core_n, because
  // a pulse shorter than a clk cycle can release it before the cleared toggle has passed u_start_sync
  // and start_seen, one cycle later still when the first stage takes the old toggle.
  logic       trst_core_n;
  logic [1:0] trst_settle;       // thermometer of the cycles since trst_core_n rose
  logic       start_toggle_core;
  logic       start_seen;

  cdf_reset_sync u_trst_sync (
    .clk      (clk),
    .rst_n_in (trst_n),
    .test_mode(test_mode),
    .rst_n_out(trst_core_n)
  );

  cdf_sync #(.WIDTH(1)) u_start_sync (
    .clk(clk),
    .d  (start_toggle),
    .q  (start_toggle_core)
  );

  always_ff @(posedge clk) begin
    start_seen <= start_toggle_core;
  end

  always_ff @(posedge clk) begin
    if (!trst_core_n) begin
      trst_settle <= '0;
    end else begin
      trst_settle <= {trst_settle[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !trst_core_n || !trst_settle[1]) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= (start_toggle_core != start_seen);
    end
  end

endmodule
