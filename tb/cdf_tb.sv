`timescale 1ns/1ps

module cdf_tb;

  import cdf_pkg::*;

  localparam int MAX_SLICES = 8;
  localparam int CHAINS = 4 * MAX_SLICES + 4;   // the design has 4 x NUM_SLICES + 4, upper bits stay open
  localparam real MEDIA_PERIOD = 1.25;
  localparam int POOL_DEPTH = 8192;
  localparam int SCRIPT_DEPTH = 32768;
  localparam int WORKLOAD_DEPTH = 4096;
  localparam int WORKLOAD_WARMUP = 128;
  // The workload stream runs about 10% faster over its first 6,000 cycles. Its rate then swings over some
  // 5,000 cycles, and a window of 40,000 cycles comes within 1% of a 100,000-cycle one.
  localparam int WORKLOAD_WARMUP_CYCLES = 6000;
  localparam int WORKLOAD_WINDOW_CYCLES = 40000;
  localparam logic [63:0] ID_VALUE = 64'h4344_4600_0000_0001;
  localparam logic [31:0] IDCODE = 32'h1CDF_0001;

  // register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_NUM_SLICES = 16'h0008;
  localparam logic [15:0] REG_META_BASE = 16'h0010;
  localparam logic [15:0] REG_MEDIA_RESETS = 16'h0018;
  localparam logic [15:0] REG_FP_MAP = 16'h0100;
  localparam logic [15:0] REG_HOME_MAP = 16'h0200;
  localparam logic [15:0] REG_REGION_BASE = 16'h0300;
  localparam logic [15:0] REG_REGION_SIZE = 16'h0380;

  // slice status index
  localparam int LINES_STORED = 0;
  localparam int DEDUP_HITS = 1;
  localparam int CONFIRM_MISMATCH = 2;
  localparam int RELEASES = 3;
  localparam int RELEASES_TO_ZERO = 4;
  localparam int STALE_RELEASES = 5;
  localparam int ALLOC_NEXT = 6;
  localparam int MEDIA_REPLAYS = 7;

  // script commands
  localparam int CMD_END = 0;
  localparam int CMD_REQ = 1;
  localparam int CMD_WAIT_IDLE = 2;
  localparam int CMD_POLL = 3;
  localparam int CMD_MEDIA = 4;
  localparam int CMD_CHECK_MEDIA = 5;
  localparam int CMD_IDLE = 6;
  localparam int CMD_MARK = 7;
  localparam int CMD_SECTION = 8;
  localparam int CMD_MEDIA_RESET = 9;
  localparam int CMD_POLL_SUM = 10;

  // CLOCKS, RESETS AND TEST PINS
  logic clk = 1'b0;
  logic media_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic media_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  real clk_period = 0.909;
  bit  tck_run = 1'b1;

  // HOST PORT
  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic [2:0]   host_req_opcode = '0;
  logic [45:0]  host_req_addr = '0;
  logic [7:0]   host_req_tag = '0;
  logic [511:0] host_req_data = '0;
  logic         host_rsp_valid;
  logic         host_rsp_ready = 1'b0;
  logic [2:0]   host_rsp_opcode;
  logic [1:0]   host_rsp_status;
  logic [7:0]   host_rsp_tag;
  logic [511:0] host_rsp_data;

  // MEDIA PORTS
  logic         media0_req_valid;
  logic         media0_req_ready;
  logic         media0_req_write;
  logic [39:0]  media0_req_addr;
  logic [7:0]   media0_req_tag;
  logic [255:0] media0_req_data;
  logic         media0_req_last;
  logic         media0_rsp_valid;
  logic         media0_rsp_ready;
  logic [7:0]   media0_rsp_tag;
  logic [255:0] media0_rsp_data;
  logic         media0_rsp_last;
  logic         media1_req_valid;
  logic         media1_req_ready;
  logic         media1_req_write;
  logic [39:0]  media1_req_addr;
  logic [7:0]   media1_req_tag;
  logic [255:0] media1_req_data;
  logic         media1_req_last;
  logic         media1_rsp_valid;
  logic         media1_rsp_ready;
  logic [7:0]   media1_rsp_tag;
  logic [255:0] media1_rsp_data;
  logic         media1_rsp_last;

  int   media_ready_percent = 70;
  int   media_slow_port = -1;       // this port takes media_slow_percent instead
  int   media_slow_percent = 100;
  int   media_latency_min = 4;
  int   media_latency_max = 40;
  int   media_errors [2];
  logic media_burst_open [2];

  cdf_top dut (
    .clk,
    .rst_n,
    .media_clk,
    .media_rst_n,
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out,
    .tck,
    .tms,
    .tdi,
    .tdo,
    .trst_n,
    .host_req_valid,
    .host_req_ready,
    .host_req_opcode,
    .host_req_addr,
    .host_req_tag,
    .host_req_data,
    .host_rsp_valid,
    .host_rsp_ready,
    .host_rsp_opcode,
    .host_rsp_status,
    .host_rsp_tag,
    .host_rsp_data,
    .media0_req_valid,
    .media0_req_ready,
    .media0_req_write,
    .media0_req_addr,
    .media0_req_tag,
    .media0_req_data,
    .media0_req_last,
    .media0_rsp_valid,
    .media0_rsp_ready,
    .media0_rsp_tag,
    .media0_rsp_data,
    .media0_rsp_last,
    .media1_req_valid,
    .media1_req_ready,
    .media1_req_write,
    .media1_req_addr,
    .media1_req_tag,
    .media1_req_data,
    .media1_req_last,
    .media1_rsp_valid,
    .media1_rsp_ready,
    .media1_rsp_tag,
    .media1_rsp_data,
    .media1_rsp_last
  );

  cdf_tb_media u_media0 (
    .port         (1'b0),
    .media_clk,
    .media_rst_n,
    .req_valid    (media0_req_valid),
    .req_ready    (media0_req_ready),
    .req_write    (media0_req_write),
    .req_addr     (media0_req_addr),
    .req_tag      (media0_req_tag),
    .req_data     (media0_req_data),
    .req_last     (media0_req_last),
    .rsp_valid    (media0_rsp_valid),
    .rsp_ready    (media0_rsp_ready),
    .rsp_tag      (media0_rsp_tag),
    .rsp_data     (media0_rsp_data),
    .rsp_last     (media0_rsp_last),
    .ready_percent(media_slow_port == 0 ? media_slow_percent : media_ready_percent),
    .latency_min  (media_latency_min),
    .latency_max  (media_latency_max),
    .errors       (media_errors[0]),
    .burst_open   (media_burst_open[0])
  );

  cdf_tb_media u_media1 (
    .port         (1'b1),
    .media_clk,
    .media_rst_n,
    .req_valid    (media1_req_valid),
    .req_ready    (media1_req_ready),
    .req_write    (media1_req_write),
    .req_addr     (media1_req_addr),
    .req_tag      (media1_req_tag),
    .req_data     (media1_req_data),
    .req_last     (media1_req_last),
    .rsp_valid    (media1_rsp_valid),
    .rsp_ready    (media1_rsp_ready),
    .rsp_tag      (media1_rsp_tag),
    .rsp_data     (media1_rsp_data),
    .rsp_last     (media1_rsp_last),
    .ready_percent(media_slow_port == 1 ? media_slow_percent : media_ready_percent),
    .latency_min  (media_latency_min),
    .latency_max  (media_latency_max),
    .errors       (media_errors[1]),
    .burst_open   (media_burst_open[1])
  );

  // SEED AND CLOCKS
  int unsigned seed = 1;
  logic [63:0] scan_random;   // xorshift state of the scan inputs, apart from $urandom

  initial begin
    real phase;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    scan_random = {32'h9E37_79B9, seed};
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.909;
    end
    phase = clk_period * real'($urandom_range(999)) / 1000.0;
    #(phase);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    real phase;
    phase = MEDIA_PERIOD * real'($urandom_range(999)) / 1000.0;
    #(phase);
    forever begin
      #(MEDIA_PERIOD / 2.0);
      media_clk = ~media_clk;
    end
  end

  // tck holds its level while tck_run is low
  initial begin
    #(real'($urandom_range(4999)) / 1000.0);
    forever begin
      #5.0;
      if (tck_run) begin
        tck = ~tck;
      end
    end
  end

  // VECTORS
  logic [1087:0] pool [POOL_DEPTH];
  logic [191:0]  script [SCRIPT_DEPTH];
  logic [543:0]  workload [WORKLOAD_DEPTH];   // line, then its CRC in [31:0]
  int            pool_count;
  int            random_lines [$];
  int            visible_lines [$];
  int            contention_lines [$];   // per fingerprint index: six lines of one set, a raw line and its CRC twin

  function automatic logic [511:0] pool_line(int index);
    return pool[index][1087:576];
  endfunction

  function automatic logic [511:0] pool_encoding(int index);
    return pool[index][575:64];
  endfunction

  function automatic logic [31:0] pool_crc(int index);
    return pool[index][63:32];
  endfunction

  function automatic bit pool_zero(int index);
    return pool[index][3];
  endfunction

  function automatic logic [2:0] pool_class(int index);
    return pool[index][2:0];
  endfunction

  task automatic load_vectors();
    foreach (pool[i]) pool[i] = '0;
    foreach (script[i]) script[i] = '0;
    foreach (workload[i]) workload[i] = '0;
    $readmemh("tests/cases/line_pool.hex", pool);
    $readmemh("tests/cases/directed_script.hex", script);
    $readmemh("tests/cases/workload_lines.hex", workload);
    pool_count = 0;
    while (pool_count < POOL_DEPTH && pool[pool_count][31]) begin
      if (pool[pool_count][23:16] == 8'd1) begin
        random_lines.push_back(pool_count);
      end
      if (pool[pool_count][23:16] == 8'd2) begin
        visible_lines.push_back(pool_count);
      end
      if (pool[pool_count][23:16] == 8'd3) begin
        contention_lines.push_back(pool_count);
      end
      pool_count++;
    end
    if (pool_count == 0 || random_lines.size() == 0 || visible_lines.size() < 12 || contention_lines.size() != 64) begin
      fail("line pool missing or short");
    end
  endtask

  // ERRORS AND END OF RUN
  int    errors = 0;
  string first_error = "";
  longint cycle = 0;
  longint cycle_limit = 100000;
  int    early_entries = 0;     // mapping entries accepted ahead of the data block that they name
  int    early_writes = 0;
`ifdef CDF_EPOCHS
  bit    write_order_judged = 1'b1;
`else
  bit    write_order_judged = 1'b0;
`endif

  function automatic void finish_run();
    if (media_errors[0] + media_errors[1] != 0 && first_error == "") begin
      first_error = "media model found a protocol error";
    end
    if (over_limit > 0) begin
      $display("%0d requests were taken with 32 or more outstanding", over_limit);
    end
    $display("write order: %0d entries in %0d mapping block writes named data blocks that media did not hold",
             early_entries, early_writes);
    if (!write_order_judged) begin
      $display("write order not judged in this run");
    end
    $display("FIGURE mapping_before_data_entries %0d", early_entries);
    if (errors == 0 && media_errors[0] + media_errors[1] == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("reason: %s (%0d bench errors, %0d media errors)", first_error, errors,
               media_errors[0] + media_errors[1]);
      $display("BENCH FAIL");
    end
    $finish(0);
  endfunction

  function automatic void fail(string message);
    $display("ERROR at cycle %0d (%0t): %s", cycle, $time, message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
    if (errors >= 20) begin
      finish_run();
    end
  endfunction

  // CONFIGURATION SHADOW
  int          num_slices = MAX_SLICES;   // read from the design after every power-on
  logic [39:0] cfg_meta_base;
  logic [2:0]  cfg_fp_map [32];
  logic [2:0]  cfg_home_map [32];
  logic [39:0] cfg_region_base [8];
  logic [24:0] cfg_region_size [8];

  function automatic void cfg_reset_values();
    cfg_meta_base = '0;
    for (int i = 0; i < 32; i++) begin
      cfg_fp_map[i] = 3'(i % num_slices);
      cfg_home_map[i] = 3'(i % num_slices);
    end
    for (int s = 0; s < 8; s++) begin
      cfg_region_base[s] = '0;
      cfg_region_size[s] = '0;
    end
  endfunction

  function automatic void cfg_apply(logic [15:0] address, logic [63:0] value);
    if (address == REG_META_BASE) begin
      cfg_meta_base = value[39:0];
    end else if (address >= REG_FP_MAP && address < REG_HOME_MAP) begin
      cfg_fp_map[address[7:3]] = value[2:0];
    end else if (address >= REG_HOME_MAP && address < REG_REGION_BASE) begin
      cfg_home_map[address[7:3]] = value[2:0];
    end else if (address >= REG_REGION_BASE && address < REG_REGION_BASE + 16'h40) begin
      cfg_region_base[address[5:3]] = value[39:0];
    end else if (address >= REG_REGION_SIZE && address < REG_REGION_SIZE + 16'h40) begin
      cfg_region_size[address[5:3]] = value[24:0];
    end
  endfunction

  function automatic logic [15:0] status_address(int slice, int index);
    return 16'h1000 + 16'(slice * 256 + index * 8);
  endfunction

  function automatic int line_owner(int index);
    if (index < 0 || pool_zero(index)) begin
      return -1;
    end
    return int'(cfg_fp_map[pool_crc(index)[4:0]]);
  endfunction

  // HOST DRIVER AND SCOREBOARD
  typedef struct {
    int           seq;
    logic [2:0]   opcode;
    logic [45:0]  addr;
    logic [511:0] data;
    int           pool;           // line written, or line a read expects; -1 for none
    logic [1:0]   status;         // expected status
    bit           check_value;
    logic [63:0]  value;          // configuration value written or expected
    bit           check_pool;
    int           gap;            // earliest acceptance, in cycles after the previous one
    logic [7:0]   tag;
    bit           any_value;      // a read whose data the run judges itself
  } request_t;

  request_t     requests [int];
  bit           done [int];
  logic [1:0]   done_status [int];
  logic [511:0] done_data [int];
  longint       accept_cycle [int];
  longint       done_cycle [int];
  int           write_prev [int];
  int           write_owner [int];
  logic [39:0]  write_region [int];   // the owner's region base when the write was taken
  int           read_prev [int];
  int           last_write [logic [39:0]];
  int           tag_seq [256];
  bit           tag_busy [256];       // presented or outstanding
  bit           tag_accepted [256];   // outstanding
  request_t     pending [$];
  request_t     presenting;
  bit           have_presenting = 1'b0;
  int           outstanding = 0;
  int           next_seq = 0;
  logic [7:0]   next_tag = '0;
  longint       last_accept_cycle = 0;
  longint       last_progress_cycle = 0;
  int           idle_percent = 0;
  int           rsp_ready_percent = 100;
  bit           core_reset_hit = 1'b0;
  int           reset_edges = 0;
  int           flush_durable = -1;    // sequence number of the last flush that completed
  int           over_limit = 0;        // requests taken beyond 32 outstanding

  function automatic logic [7:0] free_tag();
    while (tag_busy[next_tag]) begin
      next_tag++;
    end
    next_tag++;
    return next_tag - 8'd1;
  endfunction

  function automatic void accept_request();
    int seq;
    logic [39:0] line_address;
    seq = presenting.seq;
    if (outstanding >= 32) begin
      if (over_limit == 0) begin
        fail($sformatf("request accepted with %0d requests outstanding", outstanding));
      end
      over_limit++;
    end
    line_address = presenting.addr[45:6];
    requests[seq] = presenting;
    accept_cycle[seq] = cycle;
    last_accept_cycle = cycle;
    last_progress_cycle = cycle;
    tag_seq[presenting.tag] = seq;
    tag_accepted[presenting.tag] = 1'b1;
    outstanding++;
    case (presenting.opcode)
      OP_WRITE: begin
        write_prev[seq] = last_write.exists(line_address) ? last_write[line_address] : -1;
        last_write[line_address] = seq;
        write_owner[seq] = line_owner(presenting.pool);
        write_region[seq] = (write_owner[seq] >= 0) ? cfg_region_base[write_owner[seq]] : '0;
      end
      OP_READ: begin
        read_prev[seq] = last_write.exists(line_address) ? last_write[line_address] : -1;
      end
      OP_CFG_WRITE: begin
        if (presenting.status == ST_OK) begin
          cfg_apply(presenting.addr[15:0], presenting.value);
          note_region(presenting.addr[15:0]);
        end
      end
      default: ;
    endcase
  endfunction

  // Value of a line after write w and the writes before it; 0 while one of them is still open
  function automatic bit resolve(int w, output logic [511:0] value, output int index, output int source);
    value = '0;
    index = 0;
    source = -1;
    while (w >= 0) begin
      if (!done.exists(w)) begin
        return 1'b0;
      end
      if (done_status[w] == ST_OK) begin
        value = requests[w].data;
        index = requests[w].pool;
        source = w;
        return 1'b1;
      end
      w = write_prev[w];
    end
    return 1'b1;
  endfunction

  function automatic void show_history(int w, longint read_cycle, logic [511:0] seen);
    int shown;
    shown = 0;
    foreach (requests[other]) begin
      if (requests[other].opcode == OP_WRITE && requests[other].data == seen && shown < 4) begin
        $display("  the data seen was written to line %h by tag %0d, taken at cycle %0d", requests[other].addr[45:6],
                 requests[other].tag, accept_cycle[other]);
        shown++;
      end
    end
    $display("  read taken at cycle %0d; earlier writes of the line, newest first:", read_cycle);
    for (int n = 0; n < 6 && w >= 0; n++) begin
      $display("  write tag %0d pool line %0d status %0d taken at cycle %0d, done at cycle %0d", requests[w].tag,
               requests[w].pool, done_status.exists(w) ? done_status[w] : 2'd3, accept_cycle[w],
               done_cycle.exists(w) ? done_cycle[w] : -1);
      w = write_prev[w];
    end
  endfunction

  function automatic void check_earlier_done(int seq, bit writes_only, string what);
    for (int t = 0; t < 256; t++) begin
      if (tag_accepted[t] && tag_seq[t] < seq) begin
        if (!writes_only || requests[tag_seq[t]].opcode == OP_WRITE) begin
          fail($sformatf("%s tag %0d completed before earlier request tag %0d (opcode %0d)", what,
                         requests[seq].tag, t, requests[tag_seq[t]].opcode));
        end
      end
    end
  endfunction

  // A line not written since the last core reset may read any value that the reset left possible. The
  // first read of it fixes the value, because media then holds that mapping until the line is written.
  logic [511:0] reset_values [logic [39:0]][$];

  function automatic void check_reset_value(logic [39:0] line_address, logic [7:0] tag, logic [511:0] seen);
    bit found;
    found = 1'b0;
    foreach (reset_values[line_address][i]) begin
      found = found || reset_values[line_address][i] == seen;
    end
    if (!found) begin
      fail($sformatf("read tag %0d line %h: data %h after a core reset, none of the %0d values left possible", tag,
                     line_address, seen[63:0], reset_values[line_address].size()));
      return;
    end
    reset_values[line_address].delete();
    reset_values[line_address].push_back(seen);
  endfunction

  function automatic void handle_response();
    int seq;
    request_t r;
    logic [511:0] value;
    int index;
    int source;
    if (!tag_accepted[host_rsp_tag]) begin
      fail($sformatf("response with tag %0d that is not outstanding", host_rsp_tag));
      return;
    end
    seq = tag_seq[host_rsp_tag];
    r = requests[seq];
    if (host_rsp_opcode != r.opcode) begin
      fail($sformatf("tag %0d: response opcode %0d, request opcode %0d", r.tag, host_rsp_opcode, r.opcode));
    end
    if (host_rsp_status != r.status) begin
      fail($sformatf("tag %0d opcode %0d address %h: status %0d, expected %0d", r.tag, r.opcode, r.addr,
                     host_rsp_status, r.status));
    end
    case (r.opcode)
      OP_WRITE: begin
        if (write_prev[seq] >= 0 && !done.exists(write_prev[seq])) begin
          fail($sformatf("write tag %0d line %h completed before the earlier write to its line", r.tag,
                         r.addr[45:6]));
        end
        if (host_rsp_data != '0) begin
          fail($sformatf("write tag %0d returned non-zero data", r.tag));
        end
      end
      OP_READ: begin
        if (r.any_value) begin
          // judged by the run
        end else if (!resolve(read_prev[seq], value, index, source)) begin
          fail($sformatf("read tag %0d line %h completed before the earlier write to its line", r.tag,
                         r.addr[45:6]));
        end else if (source < 0 && reset_values.exists(r.addr[45:6])) begin
          check_reset_value(r.addr[45:6], r.tag, host_rsp_data);
        end else if (host_rsp_data != value) begin
          fail($sformatf("read tag %0d line %h: data %h, expected %h (pool line %0d)", r.tag, r.addr[45:6],
                         host_rsp_data, value, index));
          show_history(read_prev[seq], accept_cycle[seq], host_rsp_data);
        end
        if (r.check_pool && host_rsp_data != pool_line(r.pool)) begin
          fail($sformatf("read tag %0d line %h differs from the reference model's line %0d", r.tag,
                         r.addr[45:6], r.pool));
        end
      end
      OP_CFG_READ: begin
        if (host_rsp_data[511:64] != '0 || (r.check_value && host_rsp_data[63:0] != r.value)) begin
          fail($sformatf("register %h read %h, expected %h", r.addr[15:0], host_rsp_data[63:0], r.value));
        end
      end
      OP_FLUSH: begin
        check_earlier_done(seq, 1'b1, "flush");
        if (host_rsp_status == ST_OK) begin
          flush_durable = seq;
        end
        if (host_rsp_data != '0) begin
          fail("flush returned non-zero data");
        end
      end
      default: begin
        if (r.opcode == OP_CFG_WRITE && r.addr[15:0] >= REG_HOME_MAP && r.addr[15:0] < REG_REGION_BASE) begin
          check_earlier_done(seq, 1'b0, "home map write");
        end
        if (r.opcode == OP_CFG_WRITE && r.addr[15:0] == REG_META_BASE) begin
          check_earlier_done(seq, 1'b0, "META_BASE write");
        end
        if (host_rsp_data != '0) begin
          fail($sformatf("opcode %0d tag %0d returned non-zero data", r.opcode, r.tag));
        end
      end
    endcase
    done[seq] = 1'b1;
    done_status[seq] = host_rsp_status;
    done_data[seq] = host_rsp_data;
    done_cycle[seq] = cycle;
    tag_busy[host_rsp_tag] = 1'b0;
    tag_accepted[host_rsp_tag] = 1'b0;
    outstanding--;
    last_progress_cycle = cycle;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end

    // REQUEST HANDSHAKE
    if (core_reset_hit) begin
      // A transfer at the first edge of a core reset is lost with the rest of the core state
      have_presenting = 1'b0;
      core_reset_hit = 1'b0;
    end else if (host_req_valid && host_req_ready) begin
      if (!rst_n) begin
        fail("host_req_ready high during core reset");
      end else if (have_presenting) begin
        accept_request();
      end
      have_presenting = 1'b0;
    end

    // RESPONSE HANDSHAKE
    if (host_rsp_valid && host_rsp_ready) begin
      if (!rst_n) begin
        if (reset_edges > 1) begin
          fail("host response during core reset");
        end
      end else begin
        handle_response();
      end
    end

    // NEXT REQUEST
    if (!have_presenting && pending.size() > 0) begin
      if (cycle + 1 >= last_accept_cycle + longint'(pending[0].gap)
          && (pending[0].gap > 0 || $urandom_range(99) >= idle_percent)) begin
        presenting = pending.pop_front();
        presenting.tag = free_tag();
        tag_busy[presenting.tag] = 1'b1;
        have_presenting = 1'b1;
      end
    end
    host_req_valid <= have_presenting;
    host_req_opcode <= presenting.opcode;
    host_req_addr <= presenting.addr;
    host_req_tag <= presenting.tag;
    host_req_data <= presenting.data;
    host_rsp_ready <= $urandom_range(99) < rsp_ready_percent;

    if (outstanding == 0 && pending.size() == 0 && !have_presenting) begin
      last_progress_cycle = cycle;
    end
    cycle++;
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle - last_progress_cycle > 20000) begin
      fail($sformatf("no request taken and no response for 20000 cycles, %0d requests outstanding", outstanding));
      for (int t = 0; t < 256; t++) begin
        if (tag_accepted[t]) begin
          $display("  outstanding tag %0d opcode %0d address %h", t, requests[tag_seq[t]].opcode,
                   requests[tag_seq[t]].addr);
        end
      end
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("run passed its limit of %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // RESET PORT CHECKS
  int media_reset_edges = 0;

  // Each reset is released through two synchronizer stages, so its ports stay closed for two more edges
  int release_edges = 0;
  int media_release_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_edges = 0;
    end else if (release_edges < 2) begin
      release_edges++;
      if (host_req_ready || host_rsp_valid) begin
        fail($sformatf("host port active at clock edge %0d after the core reset ended", release_edges));
      end
    end
  end

  always @(posedge media_clk) begin
    if (!media_rst_n) begin
      media_reset_edges++;
      media_release_edges = 0;
      if (media_reset_edges > 1 && (media0_rsp_ready || media1_rsp_ready)) begin
        fail("media response port ready during media reset");
      end
    end else begin
      media_reset_edges = 0;
      if (media_release_edges < 2) begin
        media_release_edges++;
        if (media0_rsp_ready || media1_rsp_ready) begin
          fail($sformatf("media response port ready at media edge %0d after the media reset ended",
                         media_release_edges));
        end
      end
    end
  end

  // SCAN INPUTS
  // Every run is functional, and the scan inputs carry new random bits at every clk edge. The core scan
  // ports are false paths in functional mode, which holds only if no data enters from them while scan_en is
  // low. Their generator is kept apart from $urandom so that the traffic of every run stays as it was.
  always @(posedge clk) begin
    if (scan_en !== 1'b0 || test_mode !== 1'b0) begin
      fail($sformatf("scan_en %b and test_mode %b in a functional run", scan_en, test_mode));
    end

    scan_random = scan_random ^ (scan_random << 13);
    scan_random = scan_random ^ (scan_random >> 7);
    scan_random = scan_random ^ (scan_random << 17);
    scan_in <= scan_random[CHAINS-1:0];
  end

  // Write beats counted per port, so that a reset can be placed right after a chosen beat
  int port_beat [2] = '{0, 0};
  int wanted_beat = -1;
  bit beat_trigger = 1'b0;

  always @(posedge media_clk) begin
    if (!media_rst_n) begin
      port_beat[0] = 0;
      port_beat[1] = 0;
    end else begin
      if (media0_req_valid && media0_req_ready && media0_req_write) begin
        beat_trigger = beat_trigger || port_beat[0] == wanted_beat;
        port_beat[0] = (port_beat[0] + 1) % 8;
      end
      if (media1_req_valid && media1_req_ready && media1_req_write) begin
        beat_trigger = beat_trigger || port_beat[1] == wanted_beat;
        port_beat[1] = (port_beat[1] + 1) % 8;
      end
    end
  end

  // Returns a little after the media edge that took the beat, or after the timeout
  task automatic wait_write_beat(int beat, int timeout, output bit seen);
    beat_trigger = 1'b0;
    wanted_beat = beat;
    seen = 1'b0;
    for (int n = 0; n < timeout && !seen; n++) begin
      @(posedge media_clk);
      #0.01;
      seen = beat_trigger;
    end
    wanted_beat = -1;
  endtask

  // Every media write must land in the mapping table or in the region of the slice that issued it
  logic [39:0] meta_areas [$];
  logic [39:0] region_areas [$];
  int          region_slices [$];
  logic [39:0] area_region [logic [42:0]];   // region of each slice, by mapping table and slice

  always @(posedge media_clk) begin
    if (media_rst_n) begin
      if (media0_req_valid && media0_req_ready && media0_req_write && media0_req_last) begin
        check_write_target(media0_req_addr, media0_req_tag);
      end
      if (media1_req_valid && media1_req_ready && media1_req_write && media1_req_last) begin
        check_write_target(media1_req_addr, media1_req_tag);
      end
    end
  end

  function automatic void check_write_target(logic [39:0] address, logic [7:0] tag);
    foreach (meta_areas[i]) begin
      if (address >= meta_areas[i] && address < meta_areas[i] + 40'h8_0000_0000) begin
        return;
      end
    end
    foreach (region_areas[i]) begin
      if (address >= region_areas[i] && address < region_areas[i] + 40'h100_0000 && region_slices[i] == int'(tag[7:5])) begin
        return;
      end
    end
    fail($sformatf("media write to block %h by slice %0d is outside its areas", address, tag[7:5]));
  endfunction

  // A region moved by a REGION_BASE write becomes one of its slice's areas
  function automatic void note_region(logic [15:0] address);
    int slice;
    if (address < REG_REGION_BASE || address >= REG_REGION_BASE + 16'h40) begin
      return;
    end
    slice = int'(address[5:3]);
    foreach (region_areas[i]) begin
      if (region_areas[i] == cfg_region_base[slice] && region_slices[i] == slice) begin
        return;
      end
    end
    region_areas.push_back(cfg_region_base[slice]);
    region_slices.push_back(slice);
  endfunction

  function automatic void note_areas();
    meta_areas.push_back(cfg_meta_base);
    for (int s = 0; s < num_slices; s++) begin
      region_areas.push_back(cfg_region_base[s]);
      region_slices.push_back(s);
      area_region[{cfg_meta_base, 3'(s)}] = cfg_region_base[s];
    end
  endfunction

  // ALLOCATION LIMIT RECORDS
  // Each record write is checked for its layout and step, and each data block written to a region must lie
  // below the record that media held before the edge, and at or above the record that the slice last read.
  logic [24:0]   media_limit [logic [39:0]];   // by region base, updated at the record's eighth beat
  longint        region_floor [logic [39:0]];  // first block allowed since the record was read
  logic [2047:0] record_data [2];
  int            record_beat [2] = '{0, 0};

  function automatic bit region_of(logic [39:0] address, output logic [39:0] base);
    bit found;
    found = 1'b0;
    base = '0;
    foreach (region_areas[i]) begin
      if (address >= region_areas[i] && address < region_areas[i] + 40'h100_0000 && (!found || region_areas[i] > base)) begin
        base = region_areas[i];
        found = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic logic [24:0] limit_in_media(logic [39:0] base);
    return media_limit.exists(base) ? media_limit[base] : 25'd0;
  endfunction

  function automatic void check_data_block(logic [39:0] address);
    logic [39:0] base;
    longint block;
    if (!region_of(address, base) || address == base) begin
      return;
    end
    block = longint'(address - base);
    if (block >= longint'(limit_in_media(base))) begin
      fail($sformatf("data block %0d of region %h written while its record in media holds %0d", block, base,
                     limit_in_media(base)));
    end
    if (region_floor.exists(base) && block < region_floor[base]) begin
      fail($sformatf("data block %0d of region %h written below %0d, where the slice last resumed", block, base,
                     region_floor[base]));
    end
  endfunction

  function automatic void record_read(logic [39:0] address);
    logic [39:0] base;
    if (region_of(address, base) && address == base && !region_floor.exists(base)) begin
      region_floor[base] = limit_in_media(base) == 0 ? 1 : longint'(limit_in_media(base));
    end
  endfunction

  function automatic void record_write(int port, logic [39:0] address, logic [255:0] data, logic last);
    logic [39:0] base;
    logic [24:0] limit;
    logic [24:0] previous;
    if (!region_of(address, base) || address != base) begin
      return;
    end
    record_data[port][256 * record_beat[port] +: 256] = data;
    record_beat[port]++;
    if (!last) begin
      return;
    end
    record_beat[port] = 0;
    limit = record_data[port][24:0];
    previous = limit_in_media(base);
    if (record_data[port] >> 25 != '0) begin
      fail($sformatf("record of region %h has bits set above the limit", base));
    end
    if (limit % 128 != 0 || limit < 256 || limit < previous || limit > previous + 256) begin
      fail($sformatf("record of region %h moves from %0d to %0d", base, previous, limit));
    end
    media_limit[base] = limit;
  endfunction

  // Data blocks are judged before a record of the same edge lands
  always @(posedge media_clk) begin
    if (!media_rst_n) begin
      record_beat[0] = 0;
      record_beat[1] = 0;
    end else begin
      if (media0_req_valid && media0_req_ready && media0_req_write && media0_req_last) begin
        check_data_block(media0_req_addr);
      end
      if (media1_req_valid && media1_req_ready && media1_req_write && media1_req_last) begin
        check_data_block(media1_req_addr);
      end
      if (media0_req_valid && media0_req_ready) begin
        if (media0_req_write) begin
          record_write(0, media0_req_addr, media0_req_data, media0_req_last);
        end else begin
          record_read(media0_req_addr);
        end
      end
      if (media1_req_valid && media1_req_ready) begin
        if (media1_req_write) begin
          record_write(1, media1_req_addr, media1_req_data, media1_req_last);
        end else begin
          record_read(media1_req_addr);
        end
      end
    end
  end

  // MAPPING WRITE-BACK ORDER
  // A mapping block that a media port accepts may name only data blocks whose eighth beat a port took at
  // the same media edge or earlier. Without CDF_EPOCHS only the write_order run is judged, and the other
  // runs report their count.
  bit            data_held [logic [39:0]];
  int            mapping_writes [logic [39:0]];
  logic [2047:0] burst_data [2];
  int            burst_beat [2] = '{0, 0};

  function automatic bit meta_area_of(logic [39:0] address, output logic [39:0] base);
    base = '0;
    foreach (meta_areas[i]) begin
      if (address >= meta_areas[i] && address < meta_areas[i] + 40'h8_0000_0000) begin
        base = meta_areas[i];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int mapping_write_count(logic [39:0] address);
    return mapping_writes.exists(address) ? mapping_writes[address] : 0;
  endfunction

  function automatic void note_data_block(logic [39:0] address);
    logic [39:0] base;
    if (region_of(address, base) && address != base) begin
      data_held[address] = 1'b1;
    end
  endfunction

  function automatic void check_mapping_write(logic [39:0] address, logic [2047:0] data);
    logic [39:0] area;
    int named;
    if (!meta_area_of(address, area)) begin
      return;
    end
    mapping_writes[address] = mapping_write_count(address) + 1;
    named = 0;
    for (int j = 0; j < 32; j++) begin
      logic [63:0] entry;
      logic [39:0] block;
      bit known;
      entry = data[64 * j +: 64];
      if (entry[63:62] != MAP_STORED) begin
        continue;
      end
      known = area_region.exists({area, entry[61:59]});
      block = known ? area_region[{area, entry[61:59]}] + 40'(entry[58:34]) : '0;
      if (known && data_held.exists(block)) begin
        continue;
      end
      early_entries++;
      named++;
      if (early_entries <= 8 && known) begin
        $display("  mapping block %h entry %0d names slice %0d block %0d, not yet in media, at cycle %0d", address,
                 j, entry[61:59], entry[58:34], cycle);
      end else if (early_entries <= 8) begin
        $display("  mapping block %h entry %0d names slice %0d, which has no region, at cycle %0d", address, j,
                 entry[61:59], cycle);
      end
    end
    if (named > 0) begin
      early_writes++;
      if (write_order_judged && early_writes == 1) begin
        fail($sformatf("mapping block %h accepted with %0d entries naming data blocks that media did not hold",
                       address, named));
      end
    end
  endfunction

  // OPEN BLOCK WRITE-OUT
  // A block is written out while still open only once its epoch is late, or while a FLUSH or DROP waits.
  // An epoch marks only the blocks that are open when it starts, so a block opened after a flush that left
  // none open can't be written out within 1,024 cycles of its first line unless it is full.
  longint opened_at = -1;           // first write after such a flush, -1 outside the window
  longint first_write_out = -1;

  function automatic void check_write_out(logic [39:0] address);
    logic [39:0] base;
    if (opened_at < 0 || !region_of(address, base) || address == base) begin
      return;
    end
    if (first_write_out < 0) begin
      first_write_out = cycle;
    end
    if (cycle < opened_at + 1024) begin
      fail($sformatf("data block %h written out %0d cycles after the first line of its open blocks", address,
                     cycle - opened_at));
    end
  endfunction

  // Data blocks of an edge are noted before the mapping blocks of that edge are judged
  always @(posedge media_clk) begin
    bit complete [2];
    logic [39:0] address [2];
    if (!media_rst_n) begin
      burst_beat[0] = 0;
      burst_beat[1] = 0;
    end else begin
      complete[0] = 1'b0;
      complete[1] = 1'b0;
      address[0] = media0_req_addr;
      address[1] = media1_req_addr;
      if (media0_req_valid && media0_req_ready && media0_req_write) begin
        burst_data[0][256 * burst_beat[0] +: 256] = media0_req_data;
        burst_beat[0] = media0_req_last ? 0 : (burst_beat[0] + 1) % 8;
        complete[0] = media0_req_last;
      end
      if (media1_req_valid && media1_req_ready && media1_req_write) begin
        burst_data[1][256 * burst_beat[1] +: 256] = media1_req_data;
        burst_beat[1] = media1_req_last ? 0 : (burst_beat[1] + 1) % 8;
        complete[1] = media1_req_last;
      end
      for (int port = 0; port < 2; port++) begin
        if (complete[port]) begin
          note_data_block(address[port]);
          check_write_out(address[port]);
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (complete[port]) begin
          check_mapping_write(address[port], burst_data[port]);
        end
      end
    end
  end

  // Once the slice is quiet its record must hold (ALLOC_NEXT / 128 + 2) x 128. A record write can still be
  // on its way after a flush, since a flush does not wait for it, so the media image is polled.
  task automatic check_limit_record(int slice, output logic [24:0] next_block);
    logic [63:0] value;
    logic [24:0] expected;
    logic [39:0] base;
    logic [2047:0] record;
    cfg_read(status_address(slice, ALLOC_NEXT), value);
    next_block = value[24:0];
    if (next_block == 0) begin
      return;
    end
    expected = (next_block / 128 + 2) * 128;
    if (expected - 128 >= cfg_region_size[slice]) begin
      return;
    end
    base = cfg_region_base[slice];
    record = media_block(base);
    for (int attempt = 0; attempt < 100 && record[24:0] != expected; attempt++) begin
      repeat (20) @(posedge clk);
      record = media_block(base);
    end
    if (record[24:0] != expected) begin
      fail($sformatf("slice %0d: ALLOC_NEXT %0d and a record of %0d in media, expected %0d", slice, next_block,
                     record[24:0], expected));
    end
  endtask

  task automatic check_limit_records();
    logic [24:0] next_block;
    for (int s = 0; s < num_slices; s++) begin
      check_limit_record(s, next_block);
    end
  endtask

  // HOST TASKS
  function automatic request_t new_request(logic [2:0] opcode, logic [45:0] addr);
    request_t r;
    r.seq = 0;
    r.opcode = opcode;
    r.addr = addr;
    r.data = '0;
    r.pool = -1;
    r.status = (opcode > OP_FLUSH) ? ST_ERROR : ST_OK;
    r.check_value = 1'b0;
    r.value = '0;
    r.check_pool = 1'b0;
    r.gap = 0;
    r.tag = '0;
    r.any_value = 1'b0;
    return r;
  endfunction

  function automatic int push(request_t r);
    r.seq = next_seq;
    next_seq++;
    pending.push_back(r);
    return r.seq;
  endfunction

  task automatic wait_seq(int seq);
    while (!done.exists(seq)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_idle();
    while (pending.size() != 0 || have_presenting || outstanding != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_queue(int depth);
    while (pending.size() > depth) begin
      @(posedge clk);
    end
  endtask

  function automatic int write_line(logic [39:0] line_address, logic [511:0] data, int index, int gap = 0);
    request_t r;
    r = new_request(OP_WRITE, {line_address, 6'd0});
    r.data = data;
    r.pool = index;
    r.gap = gap;
    return push(r);
  endfunction

  function automatic int write_pool(logic [39:0] line_address, int index, int gap = 0);
    return write_line(line_address, pool_line(index), index, gap);
  endfunction

  function automatic int read_line(logic [39:0] line_address);
    return push(new_request(OP_READ, {line_address, 6'd0}));
  endfunction

  function automatic int flush_request();
    return push(new_request(OP_FLUSH, '0));
  endfunction

  function automatic int cfg_write_request(logic [15:0] address, logic [63:0] value, logic [1:0] status = ST_OK);
    request_t r;
    r = new_request(OP_CFG_WRITE, {30'd0, address});
    r.data = {448'd0, value};
    r.value = value;
    r.status = status;
    return push(r);
  endfunction

  task automatic cfg_write(logic [15:0] address, logic [63:0] value, logic [1:0] status = ST_OK);
    wait_seq(cfg_write_request(address, value, status));
  endtask

  task automatic cfg_read(logic [15:0] address, output logic [63:0] value);
    int seq;
    seq = push(new_request(OP_CFG_READ, {30'd0, address}));
    wait_seq(seq);
    value = done_data[seq][63:0];
  endtask

  task automatic expect_register(logic [15:0] address, logic [63:0] expected, string name);
    logic [63:0] value;
    cfg_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s (%h) is %0d, expected %0d", name, address, value, expected));
    end
  endtask

  // Counters settle after the completions that caused them, so they are read until they match
  task automatic poll(logic [15:0] address, logic [63:0] expected, string name);
    logic [63:0] value;
    for (int attempt = 0; attempt < 20; attempt++) begin
      cfg_read(address, value);
      if (value == expected) begin
        return;
      end
      repeat (10) @(posedge clk);
    end
    fail($sformatf("%s (register %h) is %0d, expected %0d", name, address, value, expected));
  endtask

  task automatic configure(int epoch, int region_size = 65536);
    logic [39:0] meta;
    int seq;
    meta = 40'h01_0000_0000 + 40'(epoch) * 40'h10_0000_0000;
    seq = cfg_write_request(REG_META_BASE, {24'd0, meta});
    for (int s = 0; s < num_slices; s++) begin
      seq = cfg_write_request(REG_REGION_BASE + 16'(8 * s), {24'd0, meta + 40'h8_0000_0000 + (40'(s) << 24)});
      seq = cfg_write_request(REG_REGION_SIZE + 16'(8 * s), 64'(region_size));
    end
    wait_idle();
    note_areas();
  endtask

  task automatic set_media(int ready, int latency_min, int latency_max);
    media_ready_percent = ready;
    media_slow_port = -1;
    media_latency_min = latency_min;
    media_latency_max = latency_max;
  endtask

  // MEDIA IMAGE
  function automatic logic [2047:0] media_block(logic [39:0] address);
    if (address[0]) begin
      return u_media1.blocks.exists(address) ? u_media1.blocks[address] : '0;
    end
    return u_media0.blocks.exists(address) ? u_media0.blocks[address] : '0;
  endfunction

  // Decode every mapping entry from media and compare the stored bytes with the reference encoding
  task automatic check_media_image();
    check_mapping_table(cfg_meta_base);
  endtask

  task automatic check_mapping_table(logic [39:0] table_base);
    int checked;
    checked = 0;
    foreach (last_write[line_address]) begin
      logic [511:0] value;
      int index;
      int source;
      logic [63:0] entry;
      logic [2047:0] data_block;
      logic [35:0] ptr;
      logic [2:0] size_class;
      int size;
      int offset;
      int owner;
      logic [511:0] stored;
      logic [511:0] mask;
      if (!resolve(last_write[line_address], value, index, source)) begin
        fail($sformatf("line %h still has a write open at the media check", line_address));
        continue;
      end
      entry = media_block(table_base + 40'(line_address >> 5))[64 * line_address[4:0] +: 64];
      if (source < 0) begin
        if (entry[63:62] != MAP_UNWRITTEN) begin
          fail($sformatf("mapping of unwritten line %h in media is %h", line_address, entry));
        end
        continue;
      end
      if (index < 0) begin
        continue;
      end
      if (pool_zero(index)) begin
        if (entry[63:62] != MAP_ZERO) begin
          fail($sformatf("mapping of zero line %h in media is %h", line_address, entry));
        end
        continue;
      end
      owner = write_owner[source];
      ptr = entry[58:23];
      size_class = ptr[2:0];
      size = int'(class_size(size_class));
      offset = int'(ptr[10:3]);
      if (entry[63:62] != MAP_STORED || int'(entry[61:59]) != owner || entry[22:15] != pool_crc(index)[12:5]
          || size_class != pool_class(index)) begin
        fail($sformatf("mapping of line %h in media is %h: expected stored, owner %0d, set %h, class %0d",
                       line_address, entry, owner, pool_crc(index)[12:5], pool_class(index)));
        continue;
      end
      if (offset % size != 0 || offset + size > 256) begin
        fail($sformatf("mapping of line %h has offset %0d for class %0d", line_address, offset, size_class));
        continue;
      end
      data_block = media_block(write_region[source] + 40'(ptr[35:11]));
      stored = 512'(data_block >> (8 * offset));
      mask = (512'd1 << (8 * size)) - 512'd1;
      if (size == 64) begin
        mask = '1;
      end
      if ((stored & mask) != (pool_encoding(index) & mask)) begin
        fail($sformatf("line %h: media block %h offset %0d holds %h, expected encoding %h", line_address,
                       write_region[source] + 40'(ptr[35:11]), offset, stored & mask, pool_encoding(index)));
      end
      checked++;
    end
    $display("media image: %0d stored lines checked in the table at %h, cycle %0d", checked, table_base, cycle);
  endtask

  // COUNTER CHECKS
  int mismatch_expected [8] = '{default: 0};

  task automatic check_counters(int from_seq);
    int stored_or_hit [8];
    int releases [8];
    logic [63:0] value;
    logic [63:0] other;
    for (int s = 0; s < 8; s++) begin
      stored_or_hit[s] = 0;
      releases[s] = 0;
    end
    foreach (requests[seq]) begin
      int previous;
      if (seq < from_seq || requests[seq].opcode != OP_WRITE || !done.exists(seq) || done_status[seq] != ST_OK) begin
        continue;
      end
      if (write_owner[seq] >= 0) begin
        stored_or_hit[write_owner[seq]]++;
      end
      previous = write_prev[seq];
      while (previous >= 0 && done_status[previous] != ST_OK) begin
        previous = write_prev[previous];
      end
      if (previous >= from_seq && write_owner[previous] >= 0) begin
        releases[write_owner[previous]]++;
      end
    end
    for (int s = 0; s < num_slices; s++) begin
      bit matched;
      matched = 1'b0;
      for (int attempt = 0; attempt < 40 && !matched; attempt++) begin
        cfg_read(status_address(s, LINES_STORED), value);
        cfg_read(status_address(s, DEDUP_HITS), other);
        matched = value + other == 64'(stored_or_hit[s]);
      end
      if (!matched) begin
        fail($sformatf("slice %0d: LINES_STORED %0d + DEDUP_HITS %0d, expected %0d non-zero writes", s, value,
                       other, stored_or_hit[s]));
      end
      poll(status_address(s, RELEASES), 64'(releases[s]), $sformatf("slice %0d RELEASES", s));
      expect_register(status_address(s, CONFIRM_MISMATCH), 64'(mismatch_expected[s]),
                      $sformatf("slice %0d CONFIRM_MISMATCH", s));
      cfg_read(status_address(s, RELEASES_TO_ZERO), value);
      cfg_read(status_address(s, STALE_RELEASES), other);
      if (value + other > 64'(releases[s])) begin
        fail($sformatf("slice %0d: %0d releases to zero and %0d stale of %0d", s, value, other, releases[s]));
      end
    end
  endtask

  // Read every line that the bench has written and compare through the scoreboard
  task automatic read_back_all();
    foreach (last_write[line_address]) begin
      int seq;
      seq = read_line(line_address);
      wait_queue(8);
    end
    wait_idle();
  endtask

  // RANDOM TRAFFIC
  bit     traffic_on = 1'b0;
  longint hot_block = 100;
  longint wide_block = 2000;

  function automatic logic [39:0] random_line_address();
    if ($urandom_range(99) < 35) begin
      return 40'((hot_block + longint'($urandom_range(1))) * 32 + longint'($urandom_range(31)));
    end
    return 40'((wide_block + longint'($urandom_range(159))) * 32 + longint'($urandom_range(3)));
  endfunction

  function automatic void random_request();
    int choice;
    int seq;
    request_t r;
    choice = $urandom_range(99);
    if (choice < 50) begin
      int index;
      index = ($urandom_range(99) < 8) ? 0 : random_lines[$urandom_range(random_lines.size() - 1)];
      seq = write_pool(random_line_address(), index);
    end else if (choice < 90) begin
      seq = read_line(random_line_address());
    end else if (choice < 92) begin
      seq = flush_request();
    end else if (choice < 96) begin
      seq = push(new_request(OP_CFG_READ, {30'd0, status_address($urandom_range(num_slices - 1),
                                                               $urandom_range(7))}));
    end else if (choice < 98) begin
      r = new_request(OP_CFG_READ, {30'd0, REG_ID});
      r.check_value = 1'b1;
      r.value = ID_VALUE;
      seq = push(r);
    end else begin
      seq = push(new_request(3'($urandom_range(7, 5)), 46'($urandom)));
    end
  endfunction

  task automatic traffic_loop();
    while (traffic_on) begin
      if (pending.size() < 3) begin
        random_request();
      end
      @(posedge clk);
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      traffic_loop();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    @(posedge clk);
  endtask

  // RESETS
  task automatic power_on();
    // The resets start high and fall 1 ps in, before the first clock edge. Silicon clears the synchronizers
    // on the low level, but simulation clears them only on the falling edge, so from a start of all ones a
    // reset held low from time zero would reach the reset stages one clock edge late.
    #0.001;
    rst_n = 1'b0;
    media_rst_n = 1'b0;
    trst_n = 1'b0;
    cfg_reset_values();
    @(posedge clk);
    @(posedge media_clk);
    #(4.0 * clk_period + 4.0 * MEDIA_PERIOD);
    rst_n = 1'b1;
    media_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(posedge clk);
    read_num_slices();
  endtask

  // Every later expectation depends on the count, so an odd value ends the run
  task automatic read_num_slices();
    logic [63:0] value;
    cfg_read(REG_NUM_SLICES, value);
    if (value < 6 || value > 8) begin
      fail($sformatf("NUM_SLICES reads %0d, outside 6 to 8", value));
      finish_run();
    end
    num_slices = int'(value);
    cfg_reset_values();
    $display("design has %0d slices", num_slices);
  endtask

  // Outstanding requests die with the core state; their tags must never come back
  function automatic void abandon_requests();
    pending.delete();
    core_reset_hit = 1'b1;
    for (int t = 0; t < 256; t++) begin
      tag_busy[t] = 1'b0;
      tag_accepted[t] = 1'b0;
    end
    outstanding = 0;
    region_floor.delete();
    cfg_reset_values();
  endfunction

  // COMMON FINISH OF A TRAFFIC RUN
  task automatic final_checks(int from_seq, bit counters);
    int seq;
    wait_idle();
    if (counters) begin
      check_counters(from_seq);
    end
    seq = flush_request();
    wait_idle();
    check_media_image();
    check_limit_records();
    read_back_all();
  endtask

  // TESTS

  // The script holds one section per slice count, each ending with CMD_END
  function automatic int section_start();
    for (int row = 0; row < SCRIPT_DEPTH; row++) begin
      if (int'(script[row][191:184]) == CMD_SECTION && int'(script[row][63:0]) == num_slices) begin
        return row + 1;
      end
    end
    return -1;
  endfunction

  task automatic media_reset_pulse();
    media_rst_n = 1'b0;
    #(4.0 * MEDIA_PERIOD + 4.0 * clk_period);
    media_rst_n = 1'b1;
  endtask

  // A media reset a given number of media cycles after the last beat of a write, or at once
  task automatic scripted_media_reset(logic [63:0] delay);
    bit seen;
    if (!delay[32]) begin
      wait_write_beat(7, 4000, seen);
      if (!seen) begin
        $display("no write finished before the scripted media reset at cycle %0d", cycle);
      end
      repeat (int'(delay[31:0])) @(posedge media_clk);
      #0.05;
    end
    media_reset_pulse();
    $display("scripted media reset at cycle %0d", cycle);
  endtask

  task automatic poll_sum(logic [15:0] first, logic [15:0] second, bit difference, logic [63:0] expected);
    logic [63:0] value;
    logic [63:0] other;
    logic [63:0] combined;
    for (int attempt = 0; attempt < 20; attempt++) begin
      cfg_read(first, value);
      cfg_read(second, other);
      combined = difference ? value - other : value + other;
      if (combined == expected) begin
        return;
      end
      repeat (10) @(posedge clk);
    end
    fail($sformatf("registers %h %s %h give %0d (%0d and %0d), expected %0d", first, difference ? "-" : "+",
                   second, combined, value, other, expected));
  endtask

  // A run of poll rows is read as one batch, and only the registers that differ are read again
  task automatic poll_rows(int first_row, int last_row);
    int seqs [int];
    int waiting [$];
    for (int row = first_row; row <= last_row; row++) begin
      waiting.push_back(row);
    end
    for (int attempt = 0; attempt < 20 && waiting.size() > 0; attempt++) begin
      int again [$];
      if (attempt > 0) begin
        repeat (10) @(posedge clk);
      end
      foreach (waiting[i]) begin
        seqs[waiting[i]] = push(new_request(OP_CFG_READ, {30'd0, script[waiting[i]][79:64]}));
      end
      wait_idle();
      foreach (waiting[i]) begin
        if (done_data[seqs[waiting[i]]][63:0] != script[waiting[i]][63:0]) begin
          again.push_back(waiting[i]);
        end
      end
      waiting = again;
    end
    foreach (waiting[i]) begin
      fail($sformatf("status register %h is %0d, expected %0d", script[waiting[i]][79:64],
                     done_data[seqs[waiting[i]]][63:0], script[waiting[i]][63:0]));
    end
  endtask

  task automatic run_directed();
    int row;
    int first_row;
    power_on();
    set_media(70, 4, 40);
    rsp_ready_percent = 90;
    idle_percent = 0;
    meta_areas.push_back(40'h01_0000_0000);
    for (int s = 0; s < num_slices; s++) begin
      region_areas.push_back(40'h80_0000_0000 + (40'(s) << 24) + 40'(16 * s));
      region_slices.push_back(s);
      area_region[{40'h01_0000_0000, 3'(s)}] = 40'h80_0000_0000 + (40'(s) << 24) + 40'(16 * s);
    end
    row = section_start();
    if (row < 0) begin
      fail($sformatf("directed script has no section for %0d slices", num_slices));
      row = SCRIPT_DEPTH;
    end
    for (; row < SCRIPT_DEPTH; row++) begin
      logic [191:0] word;
      int command;
      request_t r;
      int seq;
      word = script[row];
      command = int'(word[191:184]);
      first_row = row;
      if (command == CMD_END) begin
        break;
      end
      case (command)
        CMD_REQ: begin
          r = new_request(word[170:168], word[109:64]);
          r.status = word[161:160];
          r.pool = (word[159:128] == 32'hFFFF_FFFF) ? -1 : int'(word[159:128]);
          r.value = word[63:0];
          r.check_value = word[177];
          r.check_pool = word[178];
          r.gap = int'(word[127:112]);
          if (r.opcode == OP_WRITE) begin
            r.data = pool_line(r.pool);
          end else if (r.opcode == OP_CFG_WRITE) begin
            r.data = {448'd0, r.value};
          end
          seq = push(r);
          if (!word[176]) begin
            wait_seq(seq);
          end
        end
        CMD_WAIT_IDLE: wait_idle();
        CMD_POLL: begin
          while (int'(script[row + 1][191:184]) == CMD_POLL) begin
            row++;
          end
          poll_rows(first_row, row);
        end
        CMD_MEDIA: set_media(int'(word[7:0]), int'(word[23:8]), int'(word[39:24]));
        CMD_CHECK_MEDIA: begin
          wait_idle();
          check_media_image();
        end
        CMD_IDLE: repeat (int'(word[31:0])) @(posedge clk);
        CMD_MARK: $display("directed step %0d at cycle %0d", word[31:0], cycle);
        CMD_MEDIA_RESET: scripted_media_reset(word[63:0]);
        CMD_POLL_SUM: poll_sum(word[79:64], word[127:112], word[179], word[63:0]);
        default: fail($sformatf("unknown script command %0d in row %0d", command, row));
      endcase
    end
    wait_idle();

    // the region cases leave slice 1 with a region of one block
    cfg_write(REG_REGION_SIZE + 16'h8, 64'd4096);
  endtask

  task automatic run_random();
    power_on();
    configure(0);
    set_media(60 + $urandom_range(40), 4, 60);
    rsp_ready_percent = 80;
    idle_percent = 15;
    repeat (700) begin
      random_request();
      wait_queue(2);
    end
    final_checks(0, 1'b1);
  endtask

  // Core reset: the media side must finish a write burst that it began, so the reset lands in each beat
  task automatic run_reset_core();
    int epoch;
    power_on();
    configure(0);
    set_media(75, 4, 60);
    rsp_ready_percent = 90;
    idle_percent = 10;
    for (epoch = 0; epoch < 9; epoch++) begin
      int beat;
      int seq;
      longint release_cycle;
      int first_request;
      logic [39:0] old_meta;
      logic [39:0] old_region [8];
      int durable [logic [39:0]];
      logic [63:0] value;
      logic [24:0] old_limit [8];
      logic [24:0] next_block;
      int resumed;
      bit together;
      bit seen;

      // traffic, a flush, then more writes in flight
      durable.delete();
      $display("epoch %0d traffic from cycle %0d", epoch, cycle);
      beat = epoch;
      together = epoch == 8;
      start_traffic();
      repeat (150) @(posedge clk);
      seq = flush_request();
      wait_seq(seq);
      repeat (40 + $urandom_range(40)) @(posedge clk);
      seq = flush_request();

      // wait for a write beat of this number, then reset in the following media cycle
      if (!together) begin
        wait_write_beat(beat, 3000, seen);
        if (!seen) begin
          fail($sformatf("no write beat %0d seen before the core reset", beat));
        end
      end
      #(0.05 + real'($urandom_range(1100)) / 1000.0);
      traffic_on = 1'b0;

      // lines whose last write came before the last completed flush
      old_meta = cfg_meta_base;
      for (int s = 0; s < 8; s++) begin
        old_region[s] = cfg_region_base[s];
      end
      foreach (last_write[line_address]) begin
        if (flush_durable >= 0 && last_write[line_address] < flush_durable) begin
          durable[line_address] = last_write[line_address];
        end
      end

      rst_n = 1'b0;
      if (together) begin
        media_rst_n = 1'b0;
        trst_n = 1'b0;
      end
      abandon_requests();
      first_request = cfg_write_request(REG_META_BASE, {24'd0, old_meta});
      #(4.0 * clk_period + 4.0 * MEDIA_PERIOD);
      rst_n = 1'b1;
      media_rst_n = 1'b1;
      trst_n = 1'b1;
      release_cycle = cycle;
      wait_seq(first_request);

      // counters start again, with the old mapping table and regions
      for (int s = 0; s < num_slices; s++) begin
        seq = cfg_write_request(REG_REGION_BASE + 16'(8 * s), {24'd0, old_region[s]});
        seq = cfg_write_request(REG_REGION_SIZE + 16'(8 * s), 64'(65536));
      end
      wait_idle();
      expect_register(status_address(epoch % num_slices, LINES_STORED), 0, "LINES_STORED after core reset");
      expect_register(status_address(epoch % num_slices, DEDUP_HITS), 0, "DEDUP_HITS after core reset");
      if (!together) begin
        expect_register(REG_MEDIA_RESETS, 0, "MEDIA_RESETS after core reset");
      end
      for (int s = 0; s < num_slices; s++) begin
        expect_register(status_address(s, ALLOC_NEXT), 0, "ALLOC_NEXT before the record is read");
        old_limit[s] = limit_in_media(old_region[s]);
      end

      // new lines into the old regions, which must resume at the records, then every flushed line and
      // every new line is read back
      last_write.delete();
      foreach (durable[line_address]) begin
        last_write[line_address] = durable[line_address];
      end
      for (int i = 0; i < 8 * num_slices; i++) begin
        seq = write_line(40'((3000 + epoch) * 32 + i), random_raw_line(), -1);
      end
      seq = flush_request();
      wait_idle();
      resumed = 0;
      for (int s = 0; s < num_slices; s++) begin
        check_limit_record(s, next_block);
        if (next_block != 0 && next_block <= (old_limit[s] == 0 ? 25'd1 : old_limit[s])) begin
          fail($sformatf("slice %0d: ALLOC_NEXT %0d after a core reset with a record of %0d", s, next_block,
                         old_limit[s]));
        end
        resumed += int'(next_block != 0);
      end
      foreach (last_write[line_address]) begin
        seq = read_line(line_address);
        wait_queue(8);
      end
      wait_idle();
      $display("core reset %0d %s: first request taken %0d cycles after release, %0d flushed lines read back, %0d slices resumed",
               epoch, together ? "with all resets" : $sformatf("after write beat %0d", beat),
               accept_cycle[first_request] - release_cycle, durable.size(), resumed);

      // drop the cached slots, then a fresh mapping table and regions for the next epoch
      cfg_write(REG_HOME_MAP, 64'(cfg_home_map[0]));
      last_write.delete();
      flush_durable = -1;
      configure(epoch + 1);
      hot_block = 100 + 7 * epoch;
    end
    start_traffic();
    repeat (300) @(posedge clk);
    stop_traffic();
    final_checks(next_seq, 1'b0);
  endtask

  // CORE RESETS IN RANDOM-ADDRESS TRAFFIC
  // The same mapping table and regions serve every reset, so the homes refill mapping blocks that media
  // holds and release lines that the owners lost with their tables.
  localparam int RESET_BLOCKS = 160;
  localparam int RESET_HOT_BLOCKS = 4;

  // An update that needs a slot waits at most two epochs, and so does a FLUSH after the requests ahead of
  // it. The requests behind a FLUSH find the slots that it wrote back, so four epochs and 1,024 cycles for
  // the last write-backs and fills cover every request outstanding when the host stops. An epoch lasts at
  // most 1,024 cycles, the 16 before the next one starts and the write-out of its marked blocks, at most
  // ten blocks of eight beats a slice. Two ports that take half the beats offered move a beat in 1.375
  // cycles, 110 cycles a slice.
  function automatic longint drain_limit();
    return 4 * (1024 + 16 + 110 * longint'(num_slices)) + 1024;
  endfunction

  longint reset_block [RESET_BLOCKS];
  bit     reset_lines [logic [39:0]];   // every line that the run has written
  bit     reset_traffic_on = 1'b0;
  longint drain_longest = 0;

  function automatic logic [39:0] reset_line_address();
    longint block;
    if ($urandom_range(99) < 30) begin
      block = reset_block[$urandom_range(RESET_HOT_BLOCKS - 1)];
    end else begin
      block = reset_block[$urandom_range(RESET_BLOCKS - 1)];
    end
    return 40'(block * 32 + longint'($urandom_range(31)));
  endfunction

  function automatic void reset_request();
    int choice;
    int seq;
    logic [39:0] line_address;
    choice = $urandom_range(99);
    if (choice < 60) begin
      line_address = reset_line_address();
      if (choice < 14) begin
        seq = write_line(line_address, random_raw_line(), -1);
      end else if (choice < 19) begin
        seq = write_pool(line_address, 0);
      end else begin
        seq = write_pool(line_address, random_lines[$urandom_range(random_lines.size() - 1)]);
      end
      reset_lines[line_address] = 1'b1;
    end else if (choice < 95) begin
      seq = read_line(reset_line_address());
    end else if (choice < 97) begin
      seq = flush_request();
    end else begin
      seq = push(new_request(OP_CFG_READ, {30'd0, status_address($urandom_range(num_slices - 1),
                                                               $urandom_range(7))}));
    end
  endfunction

  task automatic reset_traffic_loop();
    while (reset_traffic_on) begin
      if (pending.size() < 3) begin
        reset_request();
      end
      @(posedge clk);
    end
  endtask

  task automatic start_reset_traffic();
    reset_traffic_on = 1'b1;
    fork
      reset_traffic_loop();
    join_none
  endtask

  function automatic int line_home(logic [39:0] line_address);
    return block_home(longint'(line_address >> 5));
  endfunction

  function automatic int homes_with_writes();
    bit homes [int];
    for (int t = 0; t < 256; t++) begin
      if (tag_accepted[t] && requests[tag_seq[t]].opcode == OP_WRITE) begin
        homes[line_home(requests[tag_seq[t]].addr[45:6])] = 1'b1;
      end
    end
    return homes.size();
  endfunction

  function automatic void show_outstanding_by_home();
    int writes [MAX_SLICES];
    int reads [MAX_SLICES];
    int others;
    string text;
    others = 0;
    for (int h = 0; h < MAX_SLICES; h++) begin
      writes[h] = 0;
      reads[h] = 0;
    end
    for (int t = 0; t < 256; t++) begin
      if (tag_accepted[t]) begin
        request_t r;
        r = requests[tag_seq[t]];
        if (r.opcode == OP_WRITE) begin
          writes[line_home(r.addr[45:6])]++;
        end else if (r.opcode == OP_READ) begin
          reads[line_home(r.addr[45:6])]++;
        end else begin
          others++;
        end
      end
    end
    text = "";
    for (int h = 0; h < num_slices; h++) begin
      text = {text, $sformatf(" home %0d: %0d writes %0d reads;", h, writes[h], reads[h])};
    end
    $display("  outstanding by home:%s %0d other requests", text, others);
    for (int t = 0; t < 256; t++) begin
      if (tag_accepted[t]) begin
        request_t r;
        r = requests[tag_seq[t]];
        $display("  tag %0d opcode %0d line %h home %0d taken %0d cycles ago", t, r.opcode, r.addr[45:6],
                 line_home(r.addr[45:6]), cycle - accept_cycle[tag_seq[t]]);
      end
    end
  endfunction

  // The host stops, and every request taken must then complete within the bound
  task automatic drain_check(string when);
    longint started;
    reset_traffic_on = 1'b0;
    @(posedge clk);
    started = cycle;
    while ((pending.size() != 0 || have_presenting || outstanding != 0) && cycle - started <= drain_limit()) begin
      @(posedge clk);
    end
    if (outstanding != 0 || pending.size() != 0 || have_presenting) begin
      fail($sformatf("%0d requests still outstanding %0d cycles after the host stopped (%s)", outstanding,
                     drain_limit(), when));
      show_outstanding_by_home();
      return;
    end
    if (cycle - started > drain_longest) begin
      drain_longest = cycle - started;
    end
    $display("drained in %0d cycles %s at cycle %0d", cycle - started, when, cycle);
  endtask

  // Kinds of reset point: a random cycle, writes in flight at several homes, after a write beat, or in a
  // read response
  task automatic reset_point(int kind, output string how);
    bit seen;
    int homes;
    longint started;
    case (kind)
      0: begin
        repeat ($urandom_range(400)) @(posedge clk);
        how = "at a random cycle";
      end
      1: begin
        started = cycle;
        homes = homes_with_writes();
        while (homes < 3 && cycle - started < 3000) begin
          @(posedge clk);
          homes = homes_with_writes();
        end
        how = $sformatf("with writes in flight at %0d homes", homes);
      end
      2: begin
        int beat;
        beat = $urandom_range(7);
        wait_write_beat(beat, 3000, seen);
        how = seen ? $sformatf("after write beat %0d", beat) : "after no write beat";
      end
      default: begin
        seen = 1'b0;
        for (int n = 0; n < 3000 && !seen; n++) begin
          @(posedge media_clk);
          seen = (media0_rsp_valid && media0_rsp_ready) || (media1_rsp_valid && media1_rsp_ready);
        end
        how = seen ? "in a read response" : "after no read response";
      end
    endcase
    if (kind != 1) begin
      homes = homes_with_writes();
      how = $sformatf("%s, writes in flight at %0d homes", how, homes);
    end
    #(0.05 + real'($urandom_range(1100)) / 1000.0);
  endtask

  // Values that each line may read after a core reset, as values_after_reset gives them, with the values
  // left possible by the reset before for a line whose writes since then are none or not yet durable
  function automatic void note_reset_values();
    foreach (reset_lines[line_address]) begin
      logic [511:0] allowed [$];
      int w;
      bit durable;
      if (!last_write.exists(line_address)) begin
        continue;
      end
      durable = 1'b0;
      w = last_write[line_address];
      while (w >= 0 && !durable) begin
        if (!done.exists(w) || done_status[w] == ST_OK) begin
          allowed.push_back(requests[w].data);
          durable = w < flush_durable;
        end
        w = write_prev[w];
      end
      if (!durable && reset_values.exists(line_address)) begin
        foreach (reset_values[line_address][i]) begin
          allowed.push_back(reset_values[line_address][i]);
        end
      end else if (!durable) begin
        allowed.push_back('0);
      end
      reset_values[line_address] = allowed;
    end
    last_write.delete();
    flush_durable = -1;
  endfunction

  task automatic run_reset_traffic();
    int resets;
    int home_blocks [MAX_SLICES];
    longint write_longest;
    string text;
    power_on();
    configure(0);
    set_media(60 + $urandom_range(40), 4, 60);
    rsp_ready_percent = 85;
    idle_percent = 10;
    cycle_limit = 2000000;
    if (!$value$plusargs("resets=%d", resets)) begin
      resets = 8;
    end

    // mapping blocks scattered over a wide range, so that every home holds more than its sixteen slots
    for (int h = 0; h < MAX_SLICES; h++) begin
      home_blocks[h] = 0;
    end
    for (int i = 0; i < RESET_BLOCKS; i++) begin
      reset_block[i] = 6000 + 64 * i + longint'($urandom_range(63));
      home_blocks[block_home(reset_block[i])]++;
    end
    text = "";
    for (int h = 0; h < num_slices; h++) begin
      text = {text, $sformatf(" %0d", home_blocks[h])};
    end
    $display("mapping blocks by home:%s, drain limit %0d cycles", text, drain_limit());

    for (int round = 0; round < resets; round++) begin
      int repeats;
      int first_request;
      longint release_cycle;
      logic [39:0] old_meta;
      logic [39:0] old_region [8];
      real extra;
      string how;
      int seq;

      // traffic, then every home drained within the bound
      set_media(50 + $urandom_range(50), 4, 60);
      start_reset_traffic();
      repeat (300 + $urandom_range(1200)) @(posedge clk);
      drain_check($sformatf("before core reset %0d", round));

      // traffic again, then a core reset at this round's kind of point
      start_reset_traffic();
      repeat (200 + $urandom_range(800)) @(posedge clk);
      reset_point(round % 4, how);
      reset_traffic_on = 1'b0;
      repeats = (round % 5 == 4) ? 2 : 1;
      for (int pulse = 0; pulse < repeats; pulse++) begin
        note_reset_values();
        if (pulse == 0) begin
          old_meta = cfg_meta_base;
          for (int s = 0; s < 8; s++) begin
            old_region[s] = cfg_region_base[s];
          end
        end
        extra = (round % 3 == 0) ? 0.0 : real'($urandom_range(20000)) / 1000.0;
        rst_n = 1'b0;
        abandon_requests();
        first_request = cfg_write_request(REG_META_BASE, {24'd0, old_meta});
        #(4.0 * clk_period + 4.0 * MEDIA_PERIOD + extra);
        rst_n = 1'b1;
        release_cycle = cycle;
        wait_seq(first_request);
        for (int s = 0; s < num_slices; s++) begin
          seq = cfg_write_request(REG_REGION_BASE + 16'(8 * s), {24'd0, old_region[s]});
          seq = cfg_write_request(REG_REGION_SIZE + 16'(8 * s), 64'(65536));
        end
        if (pulse + 1 < repeats) begin
          // the next reset lands while the regions are still being programmed
          repeat ($urandom_range(12)) @(posedge clk);
          #(0.05 + real'($urandom_range(800)) / 1000.0);
          $display("core reset %0d %s, %0.3f ns over the minimum, at cycle %0d, then again %0d cycles after release",
                   round, how, extra, release_cycle, cycle - release_cycle);
          how = "while the regions were programmed after the last one";
          continue;
        end
        wait_idle();
        $display("core reset %0d %s, %0.3f ns over the minimum, at cycle %0d; first request taken %0d cycles after release",
                 round, how, extra, release_cycle, accept_cycle[first_request] - release_cycle);
      end
    end

    // traffic after the last reset, then every line read back
    start_reset_traffic();
    repeat (1500) @(posedge clk);
    drain_check("after the last core reset");
    foreach (reset_lines[line_address]) begin
      int seq;
      seq = read_line(line_address);
      wait_queue(8);
    end
    wait_idle();
    $display("%0d lines read back after %0d core resets", reset_lines.size(), resets);
    final_checks(next_seq, 1'b0);

    write_longest = 0;
    foreach (requests[seq]) begin
      if (requests[seq].opcode == OP_WRITE && done.exists(seq) && done_cycle[seq] - accept_cycle[seq] > write_longest) begin
        write_longest = done_cycle[seq] - accept_cycle[seq];
      end
    end
    $display("FIGURE reset_traffic_drain_cycles %0d", drain_longest);
    $display("FIGURE reset_traffic_write_latency_cycles %0d", write_longest);
  endtask

  task automatic run_reset_media();
    int count;
    power_on();
    configure(0);
    set_media(75, 4, 80);
    rsp_ready_percent = 85;
    idle_percent = 10;
    start_traffic();
    count = 0;
    for (int n = 0; n < 6; n++) begin
      repeat (300 + $urandom_range(300)) @(posedge clk);
      if (n % 2 == 0) begin
        bit seen;
        wait_write_beat($urandom_range(6), 2000, seen);
      end
      #(0.05 + real'($urandom_range(1100)) / 1000.0);
      media_rst_n = 1'b0;
      #(4.0 * MEDIA_PERIOD + 4.0 * clk_period);
      media_rst_n = 1'b1;
      count++;
      $display("media reset %0d at cycle %0d", count, cycle);
    end
    repeat (400) @(posedge clk);
    stop_traffic();
    wait_idle();
    poll(REG_MEDIA_RESETS, 64'(count), "MEDIA_RESETS");
    for (int s = 0; s < num_slices; s++) begin
      poll(status_address(s, MEDIA_REPLAYS), 64'(count), $sformatf("slice %0d MEDIA_REPLAYS", s));
    end
    final_checks(0, 1'b1);
    media_resets_after_core_reset();
  endtask

  // A media reset k cycles after a core reset ends counts once, whatever state the media link is in
  task automatic media_resets_after_core_reset();
    for (int k = 0; k <= 24; k++) begin
      @(posedge clk);
      #0.05;
      rst_n = 1'b0;
      abandon_requests();
      #(4.0 * clk_period + 4.0 * MEDIA_PERIOD);
      rst_n = 1'b1;
      #(real'(k) * clk_period);
      media_reset_pulse();
      repeat (200) @(posedge clk);
      expect_register(REG_MEDIA_RESETS, 1, $sformatf("MEDIA_RESETS after a media reset %0d cycles behind a core reset", k));
    end

    // two at the minimum length, 10 cycles apart
    media_reset_pulse();
    #(10.0 * clk_period);
    media_reset_pulse();
    repeat (200) @(posedge clk);
    expect_register(REG_MEDIA_RESETS, 3, "MEDIA_RESETS after two media resets 10 cycles apart");
  endtask

  // TAP ACCESS
  function automatic int bist_status_bits();
    return 2 + 7 * num_slices + 16;
  endfunction

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_go_idle();
    bit unused;
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Exit1 through a few cycles of Pause to Exit2; no bit moves on the way
  task automatic tap_pause();
    bit unused;
    tap_step(1'b0, 1'b0, unused);
    repeat (2) tap_step(1'b0, 1'b1, unused);
    tap_step(1'b1, 1'b1, unused);
  endtask

  // A pause_at above zero leaves the shift for Pause after that many bits, and then goes back to Shift,
  // or on to Update after the last bit
  task automatic tap_ir(logic [3:0] instruction, int pause_at = 0);
    bit unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3 || i == pause_at - 1, instruction[i], captured[i]);
      if (i == pause_at - 1) begin
        tap_pause();
        if (i < 3) begin
          tap_step(1'b0, 1'b0, unused);
        end
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured[1:0] != 2'b01) begin
      fail($sformatf("instruction register captured %b, expected xx01", captured));
    end
  endtask

  task automatic tap_dr(int length, logic [127:0] data_in, output logic [127:0] data_out, input int pause_at = 0);
    bit unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      bit out_bit;
      tap_step(i == length - 1 || i == pause_at - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
      if (i == pause_at - 1) begin
        tap_pause();
        if (i < length - 1) begin
          tap_step(1'b0, 1'b0, unused);
        end
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Capture straight to Exit1, then Update, or Pause and Exit2 before Update
  task automatic tap_skip_dr(bit through_pause);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    if (through_pause) begin
      tap_pause();
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic expect_idcode(string when);
    logic [127:0] out;
    tap_dr(32, '0, out);
    if (out[31:0] != IDCODE) begin
      fail($sformatf("IDCODE %h %s, expected %h", out[31:0], when, IDCODE));
    end
  endtask

  // Two thirds writes, one third reads, over line addresses 0 to 2,999
  task automatic bist_traffic(int count);
    int seq;
    repeat (count) begin
      if ($urandom_range(2) == 0) begin
        seq = read_line(40'($urandom_range(2999)));
      end else begin
        seq = write_pool(40'($urandom_range(2999)), random_lines[$urandom_range(random_lines.size() - 1)]);
      end
      wait_queue(2);
    end
  endtask

  // Start, then poll the done and fail bits alone. Each full status read takes about 60 tck cycles, so the
  // whole register is read once BIST is done.
  task automatic bist_through_tap(string when);
    logic [127:0] out;
    int polls;
    tap_ir(4'b1000);
    tap_dr(2, 128'b11, out);
    tap_ir(4'b1001);
    polls = 0;
    do begin
      tap_dr(2, '0, out);
      polls++;
    end while (!out[0] && polls < 400);
    tap_dr(bist_status_bits(), '0, out);
    if (!out[0]) begin
      fail($sformatf("BIST %s did not finish", when));
    end else if (out[127:1] != '0) begin
      fail($sformatf("BIST %s reports failures: status %h", when, out));
    end
    $display("BIST %s done after %0d status reads, cycle %0d", when, polls, cycle);
  endtask

  // A BIST started since the last one finished shows as done low for its whole run
  task automatic expect_bist_idle(string when);
    logic [127:0] out;
    tap_ir(4'b1001);
    tap_dr(2, '0, out);
    if (out[1:0] != 2'b01) begin
      fail($sformatf("BIST_STATUS reads done %b fail %b %s, expected the finished run", out[0], out[1], when));
    end
  endtask

  task automatic run_bist();
    logic [127:0] out;
    logic [15:0] pattern;
    int seq;
    power_on();
    tap_go_idle();
    expect_idcode("after reset");

    // bypass is one bit long and captures zero
    tap_ir(4'b1111);
    pattern = 16'hB5C3;
    tap_dr(17, {111'd0, 1'b0, pattern}, out);
    if (out[16:0] != {pattern, 1'b0}) begin
      fail($sformatf("BYPASS returned %h for %h", out[16:0], pattern));
    end

    // pauses in both shifts, and data registers passed through without a shift
    tap_ir(4'b1111, 4);
    tap_dr(17, {111'd0, 1'b0, pattern}, out, 17);
    if (out[16:0] != {pattern, 1'b0}) begin
      fail($sformatf("BYPASS returned %h for %h with a pause before Update", out[16:0], pattern));
    end
    tap_ir(4'b0001, 2);
    tap_dr(32, '0, out, 13);
    if (out[31:0] != IDCODE) begin
      fail($sformatf("IDCODE %h when read with a pause, expected %h", out[31:0], IDCODE));
    end
    tap_skip_dr(1'b0);
    tap_skip_dr(1'b1);
    expect_idcode("after two data registers passed without a shift");

    tap_ir(4'b1001);
    tap_dr(bist_status_bits(), '0, out);
    if (out[0]) begin
      fail("BIST_STATUS shows done before any start");
    end

    // BIST with blocks open and mapping slots dirty
    configure(0);
    set_media(80, 4, 30);
    rsp_ready_percent = 90;
    bist_traffic(300);
    // the last request before BIST names line 0x10, whose low address bits match META_BASE's register
    seq = write_pool(40'h10, random_lines[0]);
    wait_idle();
    repeat (50) @(posedge clk);
    bist_through_tap("with open blocks");
    tap_ir(4'b0001);
    expect_idcode("after BIST");
    read_back_all();

    // BIST after a FLUSH, with the mapping slots clean but still cached
    repeat (100) begin
      seq = write_pool(40'($urandom_range(2999)), random_lines[$urandom_range(random_lines.size() - 1)]);
      wait_queue(2);
    end
    seq = flush_request();
    wait_idle();
    repeat (100) @(posedge clk);
    bist_through_tap("after a FLUSH");
    read_back_all();

    // Traffic after BIST, then the media image, which shows any stored block written over since. The lines
    // were read back above, so they are not read again.
    bist_traffic(150);
    wait_idle();
    check_counters(0);
    seq = flush_request();
    wait_idle();
    check_media_image();
    check_limit_records();
  endtask

  task automatic run_reset_tap();
    logic [127:0] out;
    bit unused;
    real lengths [4] = '{0.3, 2.5, 40.0, 333.0};
    real after_edge;
    real length;
    longint pulse_cycle;
    power_on();
    tap_go_idle();
    expect_idcode("after power-on");

    // One BIST leaves the start toggle set for the first TAP reset
    bist_through_tap("before the TAP resets");
    configure(0);
    set_media(75, 4, 60);
    rsp_ready_percent = 85;
    idle_percent = 10;
    repeat (100) begin
      random_request();
      wait_queue(2);
    end
    wait_idle();

    // A pulse shorter than a clk cycle, right after a clk edge, with the host port idle
    @(negedge tck);
    tck_run = 1'b0;
    after_edge = real'($urandom_range(100, 10)) / 1000.0;
    length = real'($urandom_range(600, 1)) / 1000.0;
    @(posedge clk);
    #(after_edge);
    trst_n = 1'b0;
    #(length);
    trst_n = 1'b1;
    pulse_cycle = cycle;
    $display("trst_n low for %0.3f ns from %0.3f ns after a clk edge, cycle %0d", length, after_edge, cycle);
    #1.0;
    tck_run = 1'b1;
    tap_go_idle();
    expect_idcode("after a TAP reset shorter than a clk cycle");
    expect_bist_idle("after a TAP reset shorter than a clk cycle");
    while (cycle < pulse_cycle + 3000) begin
      @(posedge clk);
    end
    read_back_all();

    start_traffic();
    for (int n = 0; n < 4; n++) begin
      tap_ir(4'b1111);
      if (n == 3) begin
        @(posedge tck);
      end else begin
        @(negedge tck);
      end
      tck_run = 1'b0;
      #(3.0 + real'($urandom_range(5000)) / 1000.0);
      trst_n = 1'b0;
      #(lengths[n]);
      trst_n = 1'b1;
      #(1.0 + real'($urandom_range(3000)) / 1000.0);
      tck_run = 1'b1;
      tap_go_idle();
      expect_idcode($sformatf("after a TAP reset of %0.1f ns with tck stopped", lengths[n]));
      expect_bist_idle($sformatf("after a TAP reset of %0.1f ns", lengths[n]));
      repeat (100) @(posedge clk);
    end

    // a TAP reset in the middle of a data register shift, again with tck stopped
    tap_ir(4'b1111);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 21; i++) begin
      tap_step(1'b0, 1'b1, unused);
    end
    @(negedge tck);
    tck_run = 1'b0;
    #2.2;
    trst_n = 1'b0;
    #1.7;
    trst_n = 1'b1;
    #3.1;
    tck_run = 1'b1;
    tap_go_idle();
    expect_idcode("after a TAP reset during a shift");
    expect_bist_idle("after a TAP reset during a shift");
    repeat (200) @(posedge clk);
    stop_traffic();
    final_checks(0, 1'b1);
  endtask

  // THROUGHPUT

  // Also prints the write latency in the window, since 32 outstanding writes bound the rate
  function automatic int rate_per_kcycle(int first_seq, int last_seq);
    longint span;
    longint total;
    longint longest;
    span = accept_cycle[last_seq] - accept_cycle[first_seq];
    total = 0;
    longest = 0;
    for (int seq = first_seq; seq <= last_seq; seq++) begin
      total += done_cycle[seq] - accept_cycle[seq];
      longest = done_cycle[seq] - accept_cycle[seq] > longest ? done_cycle[seq] - accept_cycle[seq] : longest;
    end
    $display("window of %0d lines in %0d cycles, write latency mean %0d max %0d cycles", last_seq - first_seq,
             span, total / longint'(last_seq - first_seq + 1), longest);
    return int'(((longint'(last_seq) - longint'(first_seq)) * 1000 + span / 2) / span);
  endfunction

  function automatic logic [511:0] random_raw_line();
    logic [511:0] line;
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = $urandom;
    end
    return line;
  endfunction

  task automatic throughput_setup();
    power_on();
    configure(0, 1 << 20);
    set_media(100, 40, 40);
    rsp_ready_percent = 100;
    idle_percent = 0;
  endtask

  // CRC-32 of a line in byte order, as the top fingerprints it
  logic [31:0] crc_table [256];

  function automatic void fill_crc_table();
    logic [31:0] value;
    for (int b = 0; b < 256; b++) begin
      value = 32'(b);
      for (int k = 0; k < 8; k++) begin
        value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
      end
      crc_table[b] = value;
    end
  endfunction

  function automatic logic [31:0] line_crc(logic [511:0] line);
    logic [31:0] value;
    value = '1;
    for (int k = 0; k < 64; k++) begin
      value = (value >> 8) ^ crc_table[value[7:0] ^ line[8*k +: 8]];
    end
    return ~value;
  endfunction

  // Base-delta forms of size classes 1 to 6, in the order that the compressor tries them
  localparam int BASE_BYTES [8] = '{0, 8, 4, 8, 2, 4, 8, 0};
  localparam int DELTA_BYTES [8] = '{0, 1, 1, 2, 1, 2, 4, 0};

  function automatic logic [63:0] element_mask(int size_class);
    return BASE_BYTES[size_class] == 8 ? '1 : (64'd1 << (8 * BASE_BYTES[size_class])) - 64'd1;
  endfunction

  function automatic bit deltas_fit(logic [511:0] line, int size_class);
    int width;
    logic [63:0] mask;
    logic [63:0] limit;
    logic [63:0] delta;
    width = 8 * BASE_BYTES[size_class];
    mask = element_mask(size_class);
    limit = 64'd1 << (8 * DELTA_BYTES[size_class] - 1);
    for (int k = 1; k < 512 / width; k++) begin
      delta = (64'(line >> (k * width)) - line[63:0]) & mask;
      if (delta >= limit && delta <= mask - limit) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int line_class(logic [511:0] line);
    if (line == {8{line[63:0]}}) begin
      return 0;
    end
    for (int size_class = 1; size_class < 7; size_class++) begin
      if (deltas_fit(line, size_class)) begin
        return size_class;
      end
    end
    return 7;
  endfunction

  // A random line of one class: a random base and random deltas within the class's delta bytes
  function automatic logic [511:0] class_line(int size_class);
    logic [511:0] line;
    logic [63:0] mask;
    logic signed [63:0] delta;
    int width;
    int shift;
    line = random_raw_line();
    if (size_class == 0) begin
      line = {8{line[63:0]}};
    end else if (size_class < 7) begin
      width = 8 * BASE_BYTES[size_class];
      shift = 64 - 8 * DELTA_BYTES[size_class];
      mask = element_mask(size_class);
      for (int k = 1; k < 512 / width; k++) begin
        delta = {$urandom, $urandom} << shift;
        delta = delta >>> shift;
        line &= ~(512'(mask) << (k * width));
        line |= 512'((line[63:0] + delta) & mask) << (k * width);
      end
    end
    return line;
  endfunction

  bit workload_used [logic [511:0]];

  // Workload lines sorted by owner under the reset map, then dealt out so that line i goes to slice
  // i % num_slices. The file cycles the map index, so every slice gets a share of every class.
  function automatic void deal_workload(ref logic [511:0] dealt [$]);
    int buckets [MAX_SLICES][$];
    int i;
    int mismatches;
    int first_mismatch;
    fill_crc_table();
    mismatches = 0;
    first_mismatch = 0;
    for (i = 0; i < WORKLOAD_DEPTH && workload[i] != '0; i++) begin
      if (line_crc(workload[i][543:32]) != workload[i][31:0]) begin
        first_mismatch = mismatches == 0 ? i : first_mismatch;
        mismatches++;
      end
      buckets[cfg_fp_map[workload[i][4:0]]].push_back(i);
      workload_used[workload[i][543:32]] = 1'b1;
    end
    if (mismatches > 0) begin
      fail($sformatf("bench CRC differs from the file on %0d workload lines, first line %0d: %h against %h", mismatches,
                     first_mismatch, line_crc(workload[first_mismatch][543:32]), workload[first_mismatch][31:0]));
    end
    dealt.delete();
    i = 0;
    while (buckets[i % num_slices].size() > 0) begin
      dealt.push_back(workload[buckets[i % num_slices].pop_front()][543:32]);
      i++;
    end
  endfunction

  // Line i of the stream: the dealt file lines, then new unique lines dealt the same way. Slice
  // i % num_slices owns it, and each slice takes the eight classes in turn.
  function automatic logic [511:0] workload_line(ref logic [511:0] dealt [$], input int i);
    logic [511:0] line;
    int owner;
    int size_class;
    if (i < dealt.size()) begin
      return dealt[i];
    end
    owner = i % num_slices;
    size_class = (i / num_slices + owner) % 8;
    forever begin
      line = class_line(size_class);
      if (line_class(line) != size_class) begin
        fail($sformatf("workload line %0d made for class %0d compresses to class %0d", i, size_class,
                       line_class(line)));
      end
      if (!workload_used.exists(line) && int'(cfg_fp_map[line_crc(line)[4:0]]) == owner) begin
        workload_used[line] = 1'b1;
        return line;
      end
    end
  endfunction

  // Peak workload: every line is unique and lands on slice i % num_slices, with the eight classes in
  // equal parts (8, 16, 20, 24, 34, 36, 40 and 64 bytes, 30.25 bytes a line on average).
  // The first 128 lines go one to each of 128 mapping blocks, so every metadata slot is dirty and each
  // fresh block of the stream costs a write-back and a fill. The stream then offers a write in every
  // cycle until the window ends, and the figure counts the lines accepted inside the window.
  task automatic run_workload();
    logic [511:0] dealt [$];
    int warmup_cycles;
    int window_cycles;
    longint window_start;
    longint window_end;
    int first;
    int last;
    int seq;
    int lines;
    int rate;
    warmup_cycles = WORKLOAD_WARMUP_CYCLES;
    window_cycles = WORKLOAD_WINDOW_CYCLES;
    void'($value$plusargs("workload_warmup=%d", warmup_cycles));
    void'($value$plusargs("workload_window=%d", window_cycles));
    throughput_setup();
    deal_workload(dealt);
    for (int i = 0; i < WORKLOAD_WARMUP; i++) begin
      seq = write_line(40'(i * 32), dealt[i], -1);
    end
    wait_idle();

    first = next_seq;
    lines = 0;
    window_start = cycle + longint'(warmup_cycles);
    window_end = window_start + longint'(window_cycles);
    if (window_end + 40000 > cycle_limit) begin
      cycle_limit = window_end + 40000;
    end
    while (cycle < window_end) begin
      while (pending.size() < 64) begin
        seq = write_line(40'(WORKLOAD_WARMUP * 32 + lines), workload_line(dealt, WORKLOAD_WARMUP + lines), -1);
        lines++;
      end
      @(posedge clk);
    end
    wait_idle();

    last = first;
    while (accept_cycle[first] < window_start) begin
      first++;
    end
    while (last + 1 < next_seq && accept_cycle[last + 1] < window_end) begin
      last++;
    end
    rate = rate_per_kcycle(first, last);
    $display("FIGURE workload_window_start_ns %0d", longint'(real'(accept_cycle[first]) * clk_period));
    $display("FIGURE workload_window_end_ns %0d", longint'(real'(accept_cycle[last]) * clk_period));
    $display("FIGURE write_lines_per_kcycle %0d", rate);

    // reads spread over the stream, about 64 whatever its length
    for (int i = 0; i < lines; i += (lines + 63) / 64) begin
      seq = read_line(40'(WORKLOAD_WARMUP * 32 + i));
    end
    seq = flush_request();
    wait_idle();
  endtask

  // Incompressible lines first over 64 mapping blocks that stay cached, then at fresh addresses
  task automatic run_incompressible();
    logic [24:0] next_block;
    int first;
    int seq;
    throughput_setup();
    for (int i = 0; i < 128; i++) begin
      seq = write_line(40'(i * 32), random_raw_line(), -1);
    end
    wait_idle();

    first = next_seq;
    for (int i = 0; i < 2048; i++) begin
      seq = write_line(40'(i), random_raw_line(), -1);
    end
    wait_idle();
    $display("FIGURE incompressible_lines_per_kcycle %0d", rate_per_kcycle(first + 400, first + 2047));

    first = next_seq;
    for (int i = 0; i < 1600; i++) begin
      seq = write_line(40'(128 * 32 + i), random_raw_line(), -1);
    end
    wait_idle();
    $display("FIGURE incompressible_fresh_lines_per_kcycle %0d", rate_per_kcycle(first + 400, first + 1599));
    for (int i = 0; i < 3600; i += 61) begin
      seq = read_line(40'(i < 2048 ? i : 128 * 32 + i - 2048));
    end
    seq = flush_request();
    wait_idle();
    check_limit_records();

    // every fingerprint index to slice 0, until its allocation passes the first two records
    for (int i = 0; i < 32; i++) begin
      seq = cfg_write_request(REG_FP_MAP + 16'(8 * i), 64'd0);
    end
    check_limit_record(0, next_block);
    for (int i = 0; i < 4 * (272 - int'(next_block)); i++) begin
      seq = write_line(40'(256 * 32 + i), random_raw_line(), -1);
    end
    wait_idle();
    for (int i = 0; i < 4 * (272 - int'(next_block)); i += 17) begin
      seq = read_line(40'(256 * 32 + i));
    end
    seq = flush_request();
    wait_idle();
    check_limit_record(0, next_block);
    if (next_block <= 256) begin
      fail($sformatf("slice 0 stopped at ALLOC_NEXT %0d", next_block));
    end
    $display("slice 0 at ALLOC_NEXT %0d, record %0d", next_block, limit_in_media(cfg_region_base[0]));
  endtask

  // Hit visibility: a fresh line, then its duplicate accepted exactly g cycles later on an idle block,
  // for g = 1 to 12. A duplicate decides at S1, six cycles after its own acceptance, and never earlier
  // than two cycles after the first line's S1 because a slice takes one write in two cycles. So when the
  // smallest merged gap is g, the first line's decision was visible max(g + 6, 8) cycles after its T0.
  // Every gap from 4 on must merge, since that duplicate decides 10 cycles after the first line's T0.
  task automatic run_dedup_visible();
    int hits [13];
    int smallest;
    int figure;
    logic [63:0] count_before;
    logic [63:0] count_after;
    throughput_setup();
    for (int gap = 1; gap <= 12; gap++) begin
      int index;
      int owner;
      int first;
      int second;
      logic [39:0] line_address;
      index = visible_lines[gap - 1];
      owner = line_owner(index);
      line_address = 40'((4000 + 3 * gap) * 32);
      cfg_read(status_address(owner, DEDUP_HITS), count_before);
      first = write_pool(line_address, index);
      second = write_pool(line_address + 40'd1, index, gap);
      wait_idle();
      if (accept_cycle[second] - accept_cycle[first] != gap) begin
        fail($sformatf("duplicate accepted %0d cycles after its line, wanted %0d", accept_cycle[second] -
                       accept_cycle[first], gap));
      end
      cfg_read(status_address(owner, DEDUP_HITS), count_after);
      hits[gap] = int'(count_after - count_before);
      $display("dedup gap %0d cycles: %0d hit, write latency %0d and %0d cycles", gap, hits[gap],
               done_cycle[first] - accept_cycle[first], done_cycle[second] - accept_cycle[second]);
      if (hits[gap] > 1 || (gap >= 4 && hits[gap] != 1)) begin
        fail($sformatf("duplicate at a gap of %0d cycles gave %0d hits", gap, hits[gap]));
      end
      first = read_line(line_address);
      second = read_line(line_address + 40'd1);
      wait_idle();
    end
    smallest = 13;
    for (int gap = 12; gap >= 1 && hits[gap] == 1; gap--) begin
      smallest = gap;
    end
    figure = smallest + 6 < 8 ? 8 : smallest + 6;
    $display("FIGURE dedup_visible_cycles %0d", figure);
    if (figure > 10) begin
      fail($sformatf("hit decision visible only %0d cycles after the line entered", figure));
    end
  endtask

  // WRITE-BACK ORDER
  function automatic int block_home(longint block);
    logic [19:0] bits;
    bits = 20'(block);
    return int'(cfg_home_map[bits[4:0] ^ bits[9:5] ^ bits[14:10] ^ bits[19:15]]);
  endfunction

  // The next even mapping block from first on with the given home; even blocks use media port 0
  function automatic longint homed_block(int home, longint first);
    longint block;
    block = first + first % 2;
    while (block_home(block) != home) begin
      block += 2;
    end
    return block;
  endfunction

  // Pool lines of one owner and class, each with a CRC of its own so that no write is merged
  bit line_used [int];
  bit crc_used [logic [31:0]];

  function automatic int take_line(int owner, int size_class);
    for (int i = 1; i < pool_count; i++) begin
      if (!pool_zero(i) && !line_used.exists(i) && !crc_used.exists(pool_crc(i)) && line_owner(i) == owner
          && pool_class(i) == 3'(size_class)) begin
        line_used[i] = 1'b1;
        crc_used[pool_crc(i)] = 1'b1;
        return i;
      end
    end
    fail($sformatf("no unused pool line of slice %0d and class %0d", owner, size_class));
    return 0;
  endfunction

  task automatic wait_mapping_write(logic [39:0] address, int count, int timeout, output bit seen);
    seen = 1'b0;
    for (int n = 0; n < timeout && !seen; n++) begin
      @(posedge clk);
      seen = mapping_write_count(address) > count;
    end
  endtask

  // Zero lines into the next 32 mapping blocks of the same home take every slot in turn, so the block is
  // written back. Zero lines name no data block.
  task automatic evict_mapping(longint block, int timeout);
    logic [39:0] address;
    int count;
    int seq;
    longint other;
    bit seen;
    address = cfg_meta_base + 40'(block);
    count = mapping_write_count(address);
    other = block;
    for (int n = 0; n < 32; n++) begin
      other = homed_block(block_home(block), other + 2);
      seq = write_pool(40'(other * 32 + n), 0);
      wait_queue(4);
    end
    wait_mapping_write(address, count, timeout, seen);
    if (!seen) begin
      fail($sformatf("mapping block %h not written back after 32 other blocks of its home", address));
    end
  endtask

  // Values that a line may read after a core reset: its last write before the last completed flush (zero
  // if none), or any write after it
  function automatic void values_after_reset(logic [39:0] line_address, ref logic [511:0] allowed [$]);
    int w;
    allowed.delete();
    w = last_write.exists(line_address) ? last_write[line_address] : -1;
    while (w >= 0) begin
      if (!done.exists(w) || done_status[w] == ST_OK) begin
        allowed.push_back(requests[w].data);
        if (w < flush_durable) begin
          return;
        end
      end
      w = write_prev[w];
    end
    allowed.push_back('0);
  endfunction

  task automatic run_write_order();
    longint ordered_block;
    longint filler_block;
    longint evicted_block;
    longint flushed_block;
    int seq;
    int count;
    int lost;
    bit seen;
    longint started;
    logic [39:0] old_meta;
    logic [39:0] old_region [8];
    logic [39:0] lines [$];
    int reads [logic [39:0]];
    power_on();
    configure(0);
    set_media(100, 4, 20);
    rsp_ready_percent = 100;
    idle_percent = 0;
    write_order_judged = 1'b1;

    // ORDERED EVICTION
    // A raw line of every owner in one mapping block, then four more raw lines of each owner in a block of
    // another home. Those close the blocks that hold the first lines, which are written out before the first
    // mapping block is evicted.
    ordered_block = homed_block(0, 5000);
    filler_block = homed_block(1, 5000);
    for (int s = 0; s < num_slices; s++) begin
      seq = write_pool(40'(ordered_block * 32 + s), take_line(s, 7));
      lines.push_back(40'(ordered_block * 32 + s));
    end
    for (int s = 0; s < num_slices; s++) begin
      for (int k = 0; k < 4; k++) begin
        seq = write_pool(40'(filler_block * 32 + 4 * s + k), take_line(s, 7));
        lines.push_back(40'(filler_block * 32 + 4 * s + k));
      end
    end
    wait_idle();
    repeat (400) @(posedge clk);
    started = cycle;
    evict_mapping(ordered_block, 8000);
    $display("ordered eviction: mapping block %h written back %0d cycles after the first zero line, %0d early entries",
             cfg_meta_base + 40'(ordered_block), cycle - started, early_entries);
    for (int s = 0; s < num_slices; s++) begin
      seq = read_line(40'(ordered_block * 32 + s));
    end
    wait_idle();
    if ($test$plusargs("ordered")) begin
      return;
    end

    // EVICTION WITH OPEN BLOCKS
    // Two lines of every owner in one mapping block, made durable by a flush, then overwritten and evicted
    // while the blocks that hold the new values are still open
    evicted_block = homed_block(2 % num_slices, 5200);
    flushed_block = homed_block(3 % num_slices, 5200);
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < num_slices; s++) begin
        seq = write_pool(40'(evicted_block * 32 + 2 * s + k), take_line(s, (s + k) % 7));
        seq = write_pool(40'(flushed_block * 32 + 2 * s + k), take_line(s, (s + 3 * k + 1) % 7));
        lines.push_back(40'(evicted_block * 32 + 2 * s + k));
        lines.push_back(40'(flushed_block * 32 + 2 * s + k));
      end
    end
    seq = flush_request();
    wait_seq(seq);
    opened_at = cycle;
    first_write_out = -1;
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < num_slices; s++) begin
        seq = write_pool(40'(evicted_block * 32 + 2 * s + k), take_line(s, (s + k + 2) % 7));
      end
    end
    wait_idle();
    count = early_entries;
    evict_mapping(evicted_block, 8000);
    $display("open eviction: mapping block %h written back, %0d early entries, first write-out after %0d cycles",
             cfg_meta_base + 40'(evicted_block), early_entries - count, first_write_out - opened_at);
    if (first_write_out < 0) begin
      fail("the open blocks of the eviction were never written out");
    end
    opened_at = -1;

    // FLUSH WITH A SLOW DATA PORT, THEN A CORE RESET
    // The mapping block goes to port 0, and port 1 takes 2% of the beats offered, so the flush's mapping
    // write can land ahead of its data blocks on port 1. The core reset that follows drops what port 1 has
    // not taken.
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < num_slices; s++) begin
        seq = write_pool(40'(flushed_block * 32 + 2 * s + k), take_line(s, (s + 3 * k + 4) % 7));
      end
    end
    wait_idle();
    count = mapping_write_count(cfg_meta_base + 40'(flushed_block));
    media_slow_port = 1;
    media_slow_percent = 2;
    seq = flush_request();
    wait_mapping_write(cfg_meta_base + 40'(flushed_block), count, 4000, seen);
    if (seen) begin
      $display("flush: mapping block %h accepted at cycle %0d, core reset follows", cfg_meta_base + 40'(flushed_block),
               cycle);
    end else begin
      $display("flush: mapping block %h not accepted by cycle %0d, core reset follows",
               cfg_meta_base + 40'(flushed_block), cycle);
    end
    repeat (2) @(posedge clk);
    #0.1;

    old_meta = cfg_meta_base;
    for (int s = 0; s < 8; s++) begin
      old_region[s] = cfg_region_base[s];
    end
    rst_n = 1'b0;
    abandon_requests();
    seq = cfg_write_request(REG_META_BASE, {24'd0, old_meta});
    #(4.0 * clk_period + 4.0 * MEDIA_PERIOD);
    rst_n = 1'b1;
    set_media(100, 4, 20);
    wait_seq(seq);
    for (int s = 0; s < num_slices; s++) begin
      seq = cfg_write_request(REG_REGION_BASE + 16'(8 * s), {24'd0, old_region[s]});
      seq = cfg_write_request(REG_REGION_SIZE + 16'(8 * s), 64'(65536));
    end
    wait_idle();

    // READ BACK
    // Every line must hold its flushed value or a later one, never the zeros of a block that media lost.
    // The zero lines of the evictions are left out.
    foreach (lines[i]) begin
      request_t r;
      r = new_request(OP_READ, {lines[i], 6'd0});
      r.any_value = 1'b1;
      reads[lines[i]] = push(r);
      wait_queue(8);
    end
    wait_idle();
    lost = 0;
    foreach (reads[line_address]) begin
      logic [511:0] allowed [$];
      logic [511:0] seen_value;
      bit found;
      values_after_reset(line_address, allowed);
      seen_value = done_data[reads[line_address]];
      found = 1'b0;
      foreach (allowed[i]) begin
        found = found || allowed[i] == seen_value;
      end
      if (!found) begin
        lost++;
        if (lost == 1) begin
          fail($sformatf("line %h reads %h after the core reset, a value it has not held since its last flush",
                         line_address, seen_value[63:0]));
        end else if (lost <= 6) begin
          $display("  line %h also reads a value it has not held since its last flush", line_address);
        end
      end
    end
    $display("core reset read back: %0d of %0d lines at a value they have not held since their last flush", lost,
             reads.size());
    $display("FIGURE write_order_lost_lines %0d", lost);
  endtask

  // CONTENTION
  function automatic logic [63:0] media_entry(logic [39:0] line_address);
    return media_block(cfg_meta_base + 40'(line_address >> 5))[64 * line_address[4:0] +: 64];
  endfunction

  task automatic expect_way(logic [39:0] line_address, int way);
    logic [63:0] entry;
    entry = media_entry(line_address);
    if (entry[63:62] != MAP_STORED || int'(entry[14:13]) != way) begin
      fail($sformatf("line %h maps to %h in media, expected a stored line in way %0d", line_address, entry, way));
    end
  endtask

  // Expected counters of every slice: stored, hits, mismatches, releases, to zero, stale
  localparam int CHECKED_COUNTERS = 6;
  int slice_expected [8][CHECKED_COUNTERS];
  string counter_names [CHECKED_COUNTERS] = '{"LINES_STORED", "DEDUP_HITS", "CONFIRM_MISMATCH", "RELEASES",
                                              "RELEASES_TO_ZERO", "STALE_RELEASES"};

  // Every slice ran the same step, so every slice moves by the same amounts. The counters settle after
  // the completions that caused them, so the whole set is read again until it matches.
  task automatic expect_every_slice(int stored, int hits, int mismatches, int releases, int to_zero, int stale = 0);
    int change [CHECKED_COUNTERS];
    change = '{stored, hits, mismatches, releases, to_zero, stale};
    for (int s = 0; s < num_slices; s++) begin
      for (int k = 0; k < CHECKED_COUNTERS; k++) begin
        slice_expected[s][k] += change[k];
      end
    end
    expect_slice_counters();
  endtask

  task automatic expect_slice_counters();
    int seqs [8][CHECKED_COUNTERS];
    int wrong;
    wait_idle();
    for (int attempt = 0; attempt < 20; attempt++) begin
      for (int s = 0; s < num_slices; s++) begin
        for (int k = 0; k < CHECKED_COUNTERS; k++) begin
          seqs[s][k] = push(new_request(OP_CFG_READ, {30'd0, status_address(s, k)}));
        end
      end
      wait_idle();
      wrong = 0;
      for (int s = 0; s < num_slices; s++) begin
        for (int k = 0; k < CHECKED_COUNTERS; k++) begin
          if (done_data[seqs[s][k]][63:0] != 64'(slice_expected[s][k])) begin
            wrong++;
            if (attempt == 19) begin
              fail($sformatf("slice %0d %s is %0d, expected %0d", s, counter_names[k], done_data[seqs[s][k]][63:0],
                             slice_expected[s][k]));
            end
          end
        end
      end
      if (wrong == 0) begin
        return;
      end
      repeat (10) @(posedge clk);
    end
  endtask

  task automatic flush_and_wait();
    wait_seq(flush_request());
  endtask

  // Every slice s gets its own copy of each step, on the lines of fingerprint index s and at its own addresses
  function automatic int set_line(int slice, int k);
    return contention_lines[8 * slice + k];
  endfunction

  function automatic logic [39:0] step_address(int step, int slice, int offset);
    return 40'((3000 + 8 * step + slice) * 32 + offset);
  endfunction

  task automatic run_contention();
    localparam int WAYS = 0;
    localparam int DUPLICATES = 1;
    localparam int PAIR = 2;
    localparam int CLAIM = 3;
    int owned [8][$];
    int hold_lines [$];
    int seq;
    foreach (slice_expected[s, k]) begin
      slice_expected[s][k] = 0;
    end
    power_on();
    configure(0);
    set_media(80, 4, 30);
    rsp_ready_percent = 100;
    idle_percent = 0;

    // lines of the way test's set stay out of the other steps
    foreach (random_lines[i]) begin
      int owner;
      owner = line_owner(random_lines[i]);
      if (owner < 8 && pool_crc(random_lines[i])[12:5] != pool_crc(set_line(0, 0))[12:5]) begin
        owned[owner].push_back(random_lines[i]);
      end
    end
    for (int s = 0; s < num_slices; s++) begin
      if (owned[s].size() < 14) begin
        fail($sformatf("only %0d random lines are owned by slice %0d", owned[s].size(), s));
        return;
      end
    end

    // way choice on one set
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < num_slices; s++) begin
        seq = write_pool(step_address(WAYS, s, k), set_line(s, k));
      end
      wait_idle();
    end
    flush_and_wait();
    for (int s = 0; s < num_slices; s++) begin
      for (int k = 0; k < 4; k++) begin
        expect_way(step_address(WAYS, s, k), k);
      end
      seq = write_pool(step_address(WAYS, s, 1), 0);
    end
    expect_every_slice(4, 0, 0, 1, 1);
    for (int s = 0; s < num_slices; s++) begin
      seq = write_pool(step_address(WAYS, s, 4), set_line(s, 4));
    end
    wait_idle();
    flush_and_wait();
    for (int s = 0; s < num_slices; s++) begin
      expect_way(step_address(WAYS, s, 4), 1);
    end

    // Duplicates of a line that is only in media, with a release of its first copy during the confirmation.
    // The release must not bring the count to zero, because the duplicates hold references of their own.
    set_media(100, 300, 300);
    for (int s = 0; s < num_slices; s++) begin
      seq = write_pool(step_address(DUPLICATES, s, 0), set_line(s, 0));
      seq = write_pool(step_address(DUPLICATES, s, 1), set_line(s, 0));
      seq = write_pool(step_address(WAYS, s, 0), 0);
      seq = write_pool(step_address(DUPLICATES, s, 2), set_line(s, 0));
    end
    expect_every_slice(1, 3, 0, 1, 0);
    set_media(80, 4, 30);
    for (int s = 0; s < num_slices; s++) begin
      for (int k = 0; k < 3; k++) begin
        seq = read_line(step_address(DUPLICATES, s, k));
      end
      for (int k = 0; k < 3; k++) begin
        seq = write_pool(step_address(DUPLICATES, s, k), 0);
      end
    end
    expect_every_slice(0, 0, 0, 3, 1);

    // A line with the CRC of a line in media, and a release of that line while the bytes are compared.
    // The failed confirmation leaves no reference, so the count reaches zero then.
    for (int s = 0; s < num_slices; s++) begin
      seq = write_pool(step_address(PAIR, s, 0), set_line(s, 6));
    end
    wait_idle();
    flush_and_wait();
    set_media(100, 300, 300);
    for (int s = 0; s < num_slices; s++) begin
      seq = write_pool(step_address(PAIR, s, 1), set_line(s, 7));
      seq = write_pool(step_address(PAIR, s, 0), 0);
    end
    expect_every_slice(2, 0, 1, 1, 1);
    set_media(80, 4, 30);
    for (int k = 2; k < 4; k++) begin
      for (int s = 0; s < num_slices; s++) begin
        seq = write_pool(step_address(PAIR, s, k), set_line(s, 7));
      end
      wait_idle();
    end
    expect_every_slice(1, 1, 0, 0, 0);
    for (int s = 0; s < num_slices; s++) begin
      mismatch_expected[s] = 1;
      for (int k = 1; k < 4; k++) begin
        seq = read_line(step_address(PAIR, s, k));
      end
    end

    // Duplicates that meet their line still waiting to be inserted, then new lines through the same
    // in-flight entries. Once every copy is overwritten, every entry must have reached zero.
    for (int k = 0; k < 6; k++) begin
      for (int s = 0; s < num_slices; s++) begin
        seq = write_pool(step_address(CLAIM, s, k), owned[s][k]);
        seq = write_pool(step_address(CLAIM, s, 16 + k), owned[s][k], 4);
      end
    end
    expect_every_slice(6, 6, 0, 0, 0);
    for (int k = 0; k < 6; k++) begin
      for (int s = 0; s < num_slices; s++) begin
        seq = write_pool(step_address(CLAIM, s, 8 + k), owned[s][6 + k]);
      end
      wait_idle();
    end
    expect_every_slice(6, 0, 0, 0, 0);
    for (int s = 0; s < num_slices; s++) begin
      for (int k = 0; k < 6; k++) begin
        seq = write_pool(step_address(CLAIM, s, k), 0);
        seq = write_pool(step_address(CLAIM, s, 8 + k), 0);
        seq = write_pool(step_address(CLAIM, s, 16 + k), 0);
      end
    end
    expect_every_slice(0, 0, 0, 18, 12);

    // Set full: way 0 is free again, then two new lines take the ways that the round robin gives
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < num_slices; s++) begin
        seq = write_pool(step_address(WAYS, s, 5 + k), set_line(s, k == 0 ? 0 : (k == 1 ? 5 : 1)));
      end
      wait_idle();
    end
    flush_and_wait();
    for (int s = 0; s < num_slices; s++) begin
      int first_way;
      expect_way(step_address(WAYS, s, 5), 0);
      first_way = int'(media_entry(step_address(WAYS, s, 6))[14:13]);
      if (int'(media_entry(step_address(WAYS, s, 7))[14:13]) == first_way) begin
        fail($sformatf("two lines placed in the full set of slice %0d both took way %0d", s, first_way));
      end
    end
    expect_every_slice(3, 0, 0, 0, 0);

    // Returns held at the ports: responses stall while reads of lines of every owner queue up
    for (int i = 0; i < 24; i++) begin
      hold_lines.push_back(owned[i % num_slices][12 + (i / num_slices) % 2]);
      seq = write_pool(40'(3100 * 32 + 33 * i), hold_lines[i]);
    end
    wait_idle();
    for (int round = 0; round < 2; round++) begin
      rsp_ready_percent = 0;
      for (int i = 0; i < 24; i++) begin
        seq = read_line(40'(3100 * 32 + 33 * i + (round == 1 && i % 3 == 1 ? 1 : 0)));
      end
      repeat (300) @(posedge clk);
      rsp_ready_percent = round == 0 ? 100 : 25;
      wait_idle();
    end
    rsp_ready_percent = 100;

    // Reads of one mapping block at slice 0, all forwarded to slice 1 behind held returns, then updates of
    // another block at slice 0. The home's forward queue is full, and its head leaves while the entry behind
    // it differs from what the home's last stage holds.
    begin
      logic [19:0] block [2];
      for (int b = 0; b < 2; b++) begin
        block[b] = 20'(3150 + 40 * b);
        while (cfg_home_map[block[b][4:0] ^ block[b][9:5] ^ block[b][14:10] ^ block[b][19:15]] != 3'd0) begin
          block[b]++;
        end
      end
      for (int i = 0; i < 20; i++) begin
        seq = write_pool(40'(32 * block[0] + i), owned[1][i % 14]);
      end
      wait_idle();
      rsp_ready_percent = 0;
      for (int i = 0; i < 20; i++) begin
        seq = read_line(40'(32 * block[0] + i));
      end
      repeat (100) @(posedge clk);
      for (int i = 0; i < 8; i++) begin
        seq = write_pool(40'(32 * block[1] + i), owned[2][i]);
      end
      repeat (300) @(posedge clk);
      rsp_ready_percent = 100;
      wait_idle();
    end

    // Reads of lines owned by slice 3 between writes homed at slice 3, so that the slice sends a read
    // return and a write completion in consecutive cycles into an empty return queue of the top
    begin
      logic [19:0] block;
      block = 20'd3250;
      while (cfg_home_map[block[4:0] ^ block[9:5] ^ block[14:10] ^ block[19:15]] != 3'd3) begin
        block++;
      end
      for (int i = 0; i < 12; i++) begin
        seq = write_pool(40'(3300 * 32 + 33 * i), owned[3][i]);
      end
      wait_idle();
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 12; i++) begin
          seq = read_line(40'(3300 * 32 + 33 * i));
          seq = write_pool(40'(32 * block + i), owned[(round + i) % num_slices][13]);
        end
        wait_idle();
      end
    end

    // Whole cold mapping blocks rewritten before their fills arrive, so every fill beat owes releases
    for (int i = 0; i < 96; i++) begin
      seq = write_pool(40'(3200 * 32 + i / 16 * 32 + i % 16), random_lines[(3 * i) % random_lines.size()]);
      wait_queue(8);
    end
    flush_and_wait();
    cfg_write(REG_HOME_MAP, 64'(cfg_home_map[0]));
    set_media(100, 300, 300);
    for (int i = 0; i < 96; i++) begin
      seq = write_pool(40'(3200 * 32 + i / 16 * 32 + i % 16), i % 4 == 3 ? random_lines[(5 * i) % random_lines.size()] : 0);
    end
    wait_idle();

    // Reads that wait for the fills of their mapping blocks, more at each home than it keeps waiting
    flush_and_wait();
    cfg_write(REG_HOME_MAP, 64'(cfg_home_map[0]));
    set_media(100, 200, 300);
    for (int i = 0; i < 96; i++) begin
      seq = read_line(40'(3200 * 32 + i / 16 * 32 + i % 16));
    end
    wait_idle();

    // Mapping slots reused at every home while fills and write-backs are slow
    set_media(30, 100, 300);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 20 * num_slices; i++) begin
        logic [39:0] line_address;
        line_address = 40'((6000 + i) * 32 + (7 * round + i) % 32);
        seq = write_pool(line_address, random_lines[(i + 120 * round) % random_lines.size()]);
        if (i % 3 == 0) begin
          seq = read_line(40'((6000 + (i + 60) % (20 * num_slices)) * 32 + (i + round) % 32));
        end
        wait_queue(6);
      end
    end
    wait_idle();
    set_media(10, 100, 300);
    flush_and_wait();
    check_media_image();

    // every slot dropped, then every line read back through fills
    set_media(80, 4, 30);
    cfg_write(REG_HOME_MAP, 64'(cfg_home_map[0]));
    final_checks(0, 1'b1);
  endtask

  // FILL MERGE AGAINST OVERWRITES
  function automatic logic [19:0] block_homed_at(logic [19:0] start, int home);
    logic [19:0] block;
    block = start;
    while (int'(cfg_home_map[block[4:0] ^ block[9:5] ^ block[14:10] ^ block[19:15]]) != home) begin
      block++;
    end
    return block;
  endfunction

  // Each trial block holds stored lines in entries 0, 4, ... 28, one for each fill beat. A zero line at
  // entry 31 starts its fill, and after a lead zero lines overwrite the stored entries one every four
  // cycles. The home merges a beat about every three cycles, so each overwrite lands about a cycle later
  // against its beat than the one before, and one trial covers eight leads. Every overwrite must release
  // the line that it replaces, whether it reaches the home before, with or after the merge of its beat.
  task automatic run_fill_merge();
    localparam int FILLERS = 13;
    int leads [3] = '{47, 39, 55};       // cycles from the write that starts the fill to the first overwrite
    logic [19:0] trial_block [8][3];
    logic [19:0] filler_block [8][FILLERS];
    logic [19:0] next_block;
    int line;
    int seq;
    foreach (slice_expected[s, k]) begin
      slice_expected[s][k] = 0;
    end
    power_on();
    configure(0);
    set_media(100, 4, 30);
    rsp_ready_percent = 100;
    idle_percent = 0;

    // stored lines in the beat entries of three blocks at every home
    next_block = 20'd7000;
    line = 0;
    for (int s = 0; s < num_slices; s++) begin
      for (int t = 0; t < 3; t++) begin
        next_block = block_homed_at(next_block, s);
        trial_block[s][t] = next_block;
        next_block++;
        for (int b = 0; b < 8; b++) begin
          int owner;
          seq = write_pool(40'(32 * trial_block[s][t] + 4 * b), random_lines[line % random_lines.size()]);
          owner = line_owner(random_lines[line % random_lines.size()]);
          slice_expected[owner][LINES_STORED]++;
          slice_expected[owner][RELEASES]++;
          slice_expected[owner][RELEASES_TO_ZERO]++;
          line++;
        end
      end
      for (int f = 0; f < FILLERS; f++) begin
        next_block = block_homed_at(next_block, s);
        filler_block[s][f] = next_block;
        next_block++;
      end
    end
    wait_idle();
    flush_and_wait();

    // A new block takes the lowest free slot, so after the drop thirteen blocks never written fill slots
    // 0 to 12 of each home and the trials run in slots 13 to 15
    cfg_write(REG_HOME_MAP, 64'(cfg_home_map[0]));
    for (int f = 0; f < FILLERS; f++) begin
      for (int s = 0; s < num_slices; s++) begin
        seq = read_line(40'(32 * filler_block[s][f]));
      end
    end
    wait_idle();

    // trials one home at a time, each right behind the one before, with the media latency fixed
    set_media(100, 4, 4);
    for (int t = 0; t < 3; t++) begin
      for (int s = 0; s < num_slices; s++) begin
        logic [39:0] base;
        base = 40'(32 * trial_block[s][t]);
        seq = write_pool(base + 40'd31, 0, 4);
        for (int b = 0; b < 8; b++) begin
          seq = write_pool(base + 40'(4 * b), 0, b == 0 ? leads[t] : 4);
        end
      end
    end

    // every stored line released to zero, then the mapping table in media
    expect_slice_counters();
    flush_and_wait();
    check_media_image();
    check_limit_records();
  endtask

  // MAPPING TABLE MOVE
  // After a META_BASE write has completed, no media request may reach the table that it left
  logic [39:0] retired_table;
  bit          table_retired = 1'b0;

  function automatic bit in_table(logic [39:0] address, logic [39:0] table_base);
    return address >= table_base && address < table_base + 40'h8_0000_0000;
  endfunction

  always @(posedge media_clk) begin
    if (table_retired && media_rst_n) begin
      if (media0_req_valid && media0_req_ready && (!media0_req_write || media0_req_last)
          && in_table(media0_req_addr, retired_table)) begin
        fail($sformatf("media %s of block %h in the mapping table that META_BASE left",
                       media0_req_write ? "write" : "read", media0_req_addr));
      end
      if (media1_req_valid && media1_req_ready && (!media1_req_write || media1_req_last)
          && in_table(media1_req_addr, retired_table)) begin
        fail($sformatf("media %s of block %h in the mapping table that META_BASE left",
                       media1_req_write ? "write" : "read", media1_req_addr));
      end
    end
  end

  // A line whose owner's region has moved since its write reads from the new region, which the host did
  // not fill, so the reads after the move skip it
  function automatic bit region_kept(logic [39:0] line_address);
    logic [511:0] value;
    int index;
    int source;
    if (!resolve(last_write[line_address], value, index, source) || source < 0 || write_owner[source] < 0) begin
      return 1'b1;
    end
    return write_region[source] == cfg_region_base[write_owner[source]];
  endfunction

  // The host moves the table as it moves a region: once the META_BASE write has completed, the old table
  // holds every earlier write, and the host copies it to the new base before the next request. Writes are
  // left in cached slots at every home, and one more write for each home goes right in front of the move.
  task automatic run_meta_move();
    localparam logic [39:0] NEW_TABLE = 40'h11_0000_0000;
    logic [39:0] old_table;
    logic [2047:0] table_copy [logic [39:0]];   // by block index in the table
    longint homed [8];
    int next_line;
    int sampled;
    int seq;

    // dirty slots at every home
    next_line = 0;
    for (int h = 0; h < num_slices; h++) begin
      homed[h] = homed_block(h, 20000);
      for (int entry = 0; entry < 3; entry++) begin
        seq = write_pool(40'(homed[h] * 32 + entry), random_lines[next_line]);
        next_line++;
      end
    end
    wait_idle();
    for (int h = 0; h < num_slices; h++) begin
      seq = write_pool(40'(homed[h] * 32 + 3), random_lines[next_line]);
      next_line++;
    end
    old_table = cfg_meta_base;
    wait_seq(cfg_write_request(REG_META_BASE, {24'd0, NEW_TABLE}));

    // old table complete, then copied
    check_mapping_table(old_table);
    foreach (u_media0.blocks[address]) begin
      if (in_table(address, old_table)) begin
        table_copy[address - old_table] = u_media0.blocks[address];
      end
    end
    foreach (u_media1.blocks[address]) begin
      if (in_table(address, old_table)) begin
        table_copy[address - old_table] = u_media1.blocks[address];
      end
    end
    foreach (table_copy[offset]) begin
      if (offset[0]) begin
        u_media1.blocks[NEW_TABLE + offset] = table_copy[offset];
      end else begin
        u_media0.blocks[NEW_TABLE + offset] = table_copy[offset];
      end
    end
    retired_table = old_table;
    table_retired = 1'b1;
    meta_areas.push_back(NEW_TABLE);
    for (int s = 0; s < num_slices; s++) begin
      area_region[{NEW_TABLE, 3'(s)}] = cfg_region_base[s];
    end
    $display("mapping table moved from %h to %h at cycle %0d, %0d blocks copied", old_table, NEW_TABLE, cycle,
             table_copy.size());

    // fills from the new table, and write-backs to it
    sampled = 0;
    foreach (last_write[line_address]) begin
      if (sampled % 96 == 0 && region_kept(line_address)) begin
        seq = read_line(line_address);
      end
      sampled++;
    end
    for (int h = 0; h < num_slices; h++) begin
      for (int entry = 0; entry < 4; entry++) begin
        seq = read_line(40'(homed[h] * 32 + entry));
      end
      seq = write_pool(40'(homed[h] * 32), 0);
      seq = write_pool(40'(homed[h] * 32 + 5), random_lines[next_line]);
      seq = read_line(40'(homed[h] * 32 + 5));
      next_line++;
    end
    flush_and_wait();
    check_media_image();
  endtask

  // WRITE RATES
  int rates_window = -1;   // size class whose storage rate is measured, 8 around late write-outs

  // A random line of one size class, drawn again until the class is exact, the zero line for -1
  function automatic logic [511:0] rates_line(int size_class);
    logic [511:0] line;
    if (size_class < 0) begin
      return '0;
    end
    do begin
      line = class_line(size_class);
    end while (line == '0 || line_class(line) != size_class);
    return line;
  endfunction

  // Outside sign-off, with a media controller that is always ready and answers in 8 media cycles:
  // - writes of raw lines at random line addresses under the reset maps
  // - then every fingerprint index to slice 0, which is no home, so slice 0 only owns lines
  // - idle writes of each class into the open block of their class, with the mapping slot cached
  // - a class 0 line every 37 cycles while all eight open blocks are written out late, once an epoch
  //   has been open for 1,024 cycles
  // - one owner's storage rate, with lines spread over 40 mapping blocks so that no home's return loop
  //   limits it
  task automatic run_write_rates();
    localparam int SCATTERED_LINES = 2400;
    localparam int SCATTERED_SKIP = 400;
    localparam int LATE_LINES = 220;
    localparam int OWNER_LINES = 1200;
    localparam int OWNER_BLOCKS = 40;
    int rate_classes [3] = '{7, 6, 0};
    int first;
    int seq;
    longint longest;
    longint longest_at;
    power_on();
    configure(0, 1 << 20);
    set_media(100, 8, 8);
    rsp_ready_percent = 100;
    idle_percent = 0;
    cycle_limit = 2_000_000;

    // SCATTERED ADDRESSES
    first = next_seq;
    for (int i = 0; i < SCATTERED_LINES; i++) begin
      seq = write_line(40'($urandom_range(32'h3FFF_FFFF)), random_raw_line(), -1);
    end
    wait_idle();
    for (int from = SCATTERED_SKIP; from + 500 <= SCATTERED_LINES; from += 500) begin
      $display("scattered lines %0d to %0d: %0d lines per 1,000 cycles", from, from + 499,
               rate_per_kcycle(first + from, first + from + 499));
    end
    $display("FIGURE scattered_lines_per_kcycle %0d", rate_per_kcycle(first + SCATTERED_SKIP, first + SCATTERED_LINES - 1));
    flush_and_wait();

    // ONE OWNER
    for (int i = 0; i < 32; i++) begin
      seq = cfg_write_request(REG_FP_MAP + 16'(8 * i), 64'd0);
      seq = cfg_write_request(REG_HOME_MAP + 16'(8 * i), 64'(1 + i % (num_slices - 1)));
    end
    wait_idle();

    // IDLE WRITES
    // The flush closes every block, so the first line opens its block and no epoch turns late in the group
    for (int c = -1; c < 8; c++) begin
      logic [39:0] base;
      longint opening;
      longint lowest;
      longint highest;
      int samples;
      string name;
      flush_and_wait();
      base = 40'((30000 + 64 * (c + 1)) * 32);
      seq = write_line(base, rates_line(c), -1);
      wait_idle();
      opening = done_cycle[seq] - accept_cycle[seq];
      samples = (c == 7) ? 3 : 4;
      lowest = 1_000_000;
      highest = 0;
      for (int k = 1; k <= samples; k++) begin
        repeat (8 + k) @(posedge clk);
        seq = write_line(base + 40'(k), rates_line(c), -1);
        wait_idle();
        lowest = (done_cycle[seq] - accept_cycle[seq] < lowest) ? done_cycle[seq] - accept_cycle[seq] : lowest;
        highest = (done_cycle[seq] - accept_cycle[seq] > highest) ? done_cycle[seq] - accept_cycle[seq] : highest;
      end
      name = (c < 0) ? "zero" : $sformatf("class%0d", c);
      $display("idle write %s: %0d cycles for the first line, %0d to %0d for the next %0d", name, opening, lowest,
               highest, samples);
      $display("FIGURE idle_write_%s_cycles %0d %0d", name, lowest, highest);
    end

    // LATE WRITE-OUT
    flush_and_wait();
    for (int c = 0; c < 8; c++) begin
      seq = write_line(40'((31000 + 64 * c) * 32), rates_line(c), -1);
    end
    wait_idle();
    rates_window = 8;
    first = next_seq;
    for (int k = 0; k < LATE_LINES; k++) begin
      seq = write_line(40'(31000 * 32 + 1 + k), rates_line(0), -1, 37);
    end
    wait_idle();
    rates_window = -1;
    longest = 0;
    longest_at = 0;
    for (int s = first; s < first + LATE_LINES; s++) begin
      if (done_cycle[s] - accept_cycle[s] > longest) begin
        longest = done_cycle[s] - accept_cycle[s];
        longest_at = accept_cycle[s];
      end
    end
    $display("late write-out: longest write %0d cycles, taken at bench cycle %0d", longest, longest_at);
    $display("FIGURE late_write_out_wait_cycles %0d", longest);

    // STORAGE RATE OF ONE OWNER
    foreach (rate_classes[n]) begin
      longint span;
      flush_and_wait();
      rates_window = rate_classes[n];
      first = next_seq;
      for (int i = 0; i < OWNER_LINES; i++) begin
        seq = write_line(40'((40000 + 64 * n + i % OWNER_BLOCKS) * 32 + i / OWNER_BLOCKS), rates_line(rate_classes[n]), -1);
      end
      wait_idle();
      rates_window = -1;
      span = accept_cycle[first + OWNER_LINES - 100] - accept_cycle[first + 200];
      $display("owner class %0d: %0d lines in %0d cycles", rate_classes[n], OWNER_LINES - 300, span);
      $display("FIGURE owner_class%0d_lines_per_cycle %0.3f", rate_classes[n], real'(OWNER_LINES - 300) / real'(span));
    end

    flush_and_wait();
    check_media_image();
    check_limit_records();
    for (int i = 0; i < 3 * OWNER_LINES; i += 97) begin
      seq = read_line(40'((40000 + 64 * (i / OWNER_LINES) + i % OWNER_BLOCKS) * 32 + (i % OWNER_LINES) / OWNER_BLOCKS));
    end
    wait_idle();
  endtask

  // MAIN
  initial begin
    string test;
    for (int t = 0; t < 256; t++) begin
      tag_busy[t] = 1'b0;
      tag_accepted[t] = 1'b0;
      tag_seq[t] = 0;
    end
    cfg_reset_values();
    load_vectors();
    if (!$value$plusargs("test=%s", test)) begin
      test = "directed";
    end
    $display("test %s seed %0d clock period %0.3f ns", test, seed, clk_period);
    case (test)
      // Sign-off takes at most twelve runs, so the mapping table move follows the directed run
      "directed": begin
        run_directed();
        run_meta_move();
      end
      "meta_move": begin
        power_on();
        configure(0);
        run_meta_move();
      end
      "random": run_random();
      "reset_core": run_reset_core();
      "reset_media": run_reset_media();
      "reset_traffic": run_reset_traffic();
      "reset_tap": run_reset_tap();
      "workload": run_workload();
      "incompressible": run_incompressible();
      "dedup_visible": run_dedup_visible();
      "bist": run_bist();
      // Sign-off takes at most twelve runs, so the fill merge follows the contention run
      "contention": begin
        run_contention();
        run_fill_merge();
      end
      "write_order": run_write_order();
      "fill_merge": run_fill_merge();
      "write_rates": run_write_rates();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_idle();
    repeat (50) @(posedge clk);
    if (media_burst_open[0] || media_burst_open[1]) begin
      fail("a media write burst was left unfinished");
    end
    $display("cycles %0d", cycle);
    finish_run();
  end

endmodule
