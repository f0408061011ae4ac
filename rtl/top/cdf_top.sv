// Compression and deduplication front end: host intake, slices, message crossbar and media ports.
module cdf_top
  import cdf_pkg::*;
#(
  parameter int NUM_SLICES = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      media_clk,
  input  logic                      media_rst_n,

  // test
  input  logic                      test_mode,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*NUM_SLICES+3:0]   scan_in,           // the top's own chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4*NUM_SLICES+3:0]   scan_out,
  input  logic                      tck,
  input  logic                      tms,
  input  logic                      tdi,
  output logic                      tdo,
  input  logic                      trst_n,

  // host requests
  input  logic                      host_req_valid,
  output logic                      host_req_ready,
  input  logic [2:0]                host_req_opcode,
  input  logic [45:0]               host_req_addr,
  input  logic [7:0]                host_req_tag,
  input  logic [511:0]              host_req_data,

  // host responses
  output logic                      host_rsp_valid,
  input  logic                      host_rsp_ready,
  output logic [2:0]                host_rsp_opcode,
  output logic [1:0]                host_rsp_status,
  output logic [7:0]                host_rsp_tag,
  output logic [511:0]              host_rsp_data,

  // media port 0
  output logic                      media0_req_valid,
  input  logic                      media0_req_ready,
  output logic                      media0_req_write,
  output logic [39:0]               media0_req_addr,
  output logic [7:0]                media0_req_tag,
  output logic [255:0]              media0_req_data,
  output logic                      media0_req_last,
  input  logic                      media0_rsp_valid,
  output logic                      media0_rsp_ready,
  input  logic [7:0]                media0_rsp_tag,
  input  logic [255:0]              media0_rsp_data,
  input  logic                      media0_rsp_last,

  // media port 1
  output logic                      media1_req_valid,
  input  logic                      media1_req_ready,
  output logic                      media1_req_write,
  output logic [39:0]               media1_req_addr,
  output logic [7:0]                media1_req_tag,
  output logic [255:0]              media1_req_data,
  output logic                      media1_req_last,
  input  logic                      media1_rsp_valid,
  output logic                      media1_rsp_ready,
  input  logic [7:0]                media1_rsp_tag,
  input  logic [255:0]              media1_rsp_data,
  input  logic                      media1_rsp_last
);

  localparam int FAIL_W = NUM_SLICES * 7 + 16;

  localparam logic [63:0] ID_VALUE = 64'h4344_4600_0000_0001;

  localparam logic [7:0] PRESENT = 8'((16'd1 << NUM_SLICES) - 16'd1);   // slice ids that exist

  // REGISTER SELECT
  localparam logic [3:0] SEL_NONE        = 4'd0;
  localparam logic [3:0] SEL_ID          = 4'd1;
  localparam logic [3:0] SEL_NUM_SLICES  = 4'd2;
  localparam logic [3:0] SEL_META_BASE   = 4'd3;
  localparam logic [3:0] SEL_RESETS      = 4'd4;
  localparam logic [3:0] SEL_FP_MAP      = 4'd5;
  localparam logic [3:0] SEL_HOME_MAP    = 4'd6;
  localparam logic [3:0] SEL_REGION_BASE = 4'd7;
  localparam logic [3:0] SEL_REGION_SIZE = 4'd8;

  typedef struct packed {
    logic        write;              // to the owner
    logic        read;               // to the home
    logic        local_done;         // completed by the top
    logic        broadcast;          // configuration copied into every slice
    logic        status;             // slice status register read
    logic        flush;
    logic        barrier;            // HOME_MAP or META_BASE write, applied after a DROP
  } kind_t;

  typedef struct packed {
    kind_t       kind;
    logic [2:0]  opcode;
    logic [7:0]  tag;
    logic [39:0] addr;               // line address, or register address in [15:0]
    logic [4:0]  home_index;
    logic [1:0]  local_status;
    logic [3:0]  select;
    logic [4:0]  index;
    logic [2:0]  target;             // slice of a status read
  } request_t;

  // RESET SYNCHRONIZERS
  // The TAP keeps its own synchronizer of trst_n on clk for the core side of its crossings
  logic core_rst_n;
  logic media_side_rst_n;

  cdf_reset_sync u_reset_sync_core (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  cdf_reset_sync u_reset_sync_media (
    .clk      (media_clk),
    .rst_n_in (media_rst_n),
    .test_mode(test_mode),
    .rst_n_out(media_side_rst_n)
  );

  // CORE RESET STAGES
  // Every group of the top and every slice takes the synchronized reset through a stage of its own,
  // placed with the group, so that no reset net spans the spine. All stages release in the same cycle.
  logic                  intake_rst_n;      // host intake, T2, credits
  logic                  config_rst_n;      // configuration registers
  logic                  table_rst_n;       // in-flight table
  logic                  spine_rst_n;       // second broadcast stage, message crossbar
  logic                  return_rst_n;      // read-return merge
  logic                  test_rst_n;        // BIST control, core side of the TAP
  logic                  media_core_rst_n;  // core side of the media ports
  logic [NUM_SLICES-1:0] slice_rst_n;

  cdf_reset_stage u_intake_reset (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(intake_rst_n)
  );

  cdf_reset_stage u_config_reset (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(config_rst_n)
  );

  cdf_reset_stage u_table_reset (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(table_rst_n)
  );

  cdf_reset_stage u_spine_reset (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(spine_rst_n)
  );

  cdf_reset_stage u_return_reset (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(return_rst_n)
  );

  cdf_reset_stage u_test_reset (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(test_rst_n)
  );

  cdf_reset_stage u_media_reset (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(media_core_rst_n)
  );

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice_reset
    cdf_reset_stage u_reset (
      .clk      (clk),
      .rst_n_in (core_rst_n),
      .test_mode(test_mode),
      .rst_n_out(slice_rst_n[s])
    );
  end

  // SLICE-SIDE NETS
  logic [NUM_SLICES-1:0]           in_credit;
  logic [NUM_SLICES-1:0]           msg_out_valid;
  logic [NUM_SLICES-1:0][1:0]      msg_out_class;
  logic [NUM_SLICES-1:0][2:0]      msg_out_dst;
  logic [NUM_SLICES-1:0][111:0]    msg_out_data;
  logic [NUM_SLICES-1:0][2:0]      msg_out_credit;
  logic [NUM_SLICES-1:0]           msg_in_valid;
  logic [NUM_SLICES-1:0][1:0]      msg_in_class;
  logic [NUM_SLICES-1:0][111:0]    msg_in_data;
  logic [NUM_SLICES-1:0][2:0]      msg_in_credit;
  logic [NUM_SLICES-1:0]           ret_valid;
  logic [NUM_SLICES-1:0][4:0]      ret_rid;
  logic [NUM_SLICES-1:0][1:0]      ret_status;
  logic [NUM_SLICES-1:0][511:0]    ret_data;
  logic [NUM_SLICES-1:0]           ret_credit;
  logic [NUM_SLICES-1:0]           mreq_valid;
  logic [NUM_SLICES-1:0]           mreq_ready;
  logic [NUM_SLICES-1:0]           mreq_write;
  logic [NUM_SLICES-1:0][39:0]     mreq_addr;
  logic [NUM_SLICES-1:0][7:0]      mreq_tag;
  logic [NUM_SLICES-1:0][255:0]    mreq_data;
  logic [NUM_SLICES-1:0]           mreq_last;
  logic [NUM_SLICES-1:0]           mrsp_valid;
  logic [NUM_SLICES-1:0]           mrsp_ready;
  logic [7:0]                      mrsp_tag;
  logic [255:0]                    mrsp_data;
  logic                            mrsp_last;
  logic [NUM_SLICES-1:0]           mack_valid;
  logic [4:0]                      mack_id;
  logic                            media_replay;
  logic                            media_reset_seen;
  logic [NUM_SLICES-1:0]           slice_bist_done;
  logic [NUM_SLICES-1:0][6:0]      slice_bist_fail;
  logic [NUM_SLICES-1:0][1:0]      epoch_cleared;
  logic [NUM_SLICES-1:0]           epoch_want;

  // HOST INTAKE (T0)
  // host_req_ready comes from a flop, so one request may arrive after the pipeline has filled.
  // The skid register takes it.
  logic             t0_valid;
  logic [2:0]       t0_opcode;
  logic [45:0]      t0_addr;
  logic [7:0]       t0_tag;
  logic [511:0]     t0_data;
  logic [511:0]     t0_data_n;
  logic             skid_valid;
  logic [2:0]       skid_opcode;
  logic [45:0]      skid_addr;
  logic [7:0]       skid_tag;
  logic [511:0]     skid_data;

  logic             t1_valid;
  request_t         t1;
  logic [511:0]     t1_data;
  logic             t2_valid;
  request_t         t2;
  logic [511:0]     t2_data;
  logic [511:0]     t2_data_n;
  logic [3:0][31:0] t2_crc_part;
  logic [31:0]      t2_map_select;     // one-hot FP_MAP index of the line

  logic             accept;
  logic             t0_free;
  logic             t0_load;
  logic             skid_load;
  logic             t1_load;
  logic             t2_load;
  logic             t2_fire;
  logic             t0_valid_next;
  logic             skid_valid_next;
  logic             t1_valid_next;
  logic             t2_valid_next;
  logic             table_full;
  logic             table_empty;
  logic             intake_ready;
  logic [5:0]       outstanding;        // accepted requests whose response the host has not taken
  logic [5:0]       outstanding_next;

  // The reset synchronizer asserts at once, so ready drops in the cycle that reset starts
  assign host_req_ready = intake_ready && intake_rst_n;

  assign accept          = host_req_valid && host_req_ready;
  assign t2_load         = !t2_valid || t2_fire;
  assign t1_load         = !t1_valid || t2_load;
  assign t0_free         = !t0_valid || t1_load;
  assign t0_load         = t0_free && (skid_valid || accept);
  assign skid_load       = accept && (skid_valid || !t0_free);

  assign t2_valid_next   = t2_load ? t1_valid : t2_valid;
  assign t1_valid_next   = t1_load ? t0_valid : t1_valid;
  assign t0_valid_next   = t0_free ? (skid_valid || accept) : t0_valid;
  assign skid_valid_next = t0_free ? (skid_valid && accept) : (skid_valid || accept);

  // Requests waiting in intake hold no table entry yet, so the limit of 32 is counted at the port
  assign outstanding_next = outstanding + 6'(accept) - 6'(host_rsp_valid && host_rsp_ready);

  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      t0_valid <= 1'b0;
      skid_valid <= 1'b0;
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      intake_ready <= 1'b0;
      outstanding <= '0;
    end else begin
      t0_valid <= t0_valid_next;
      skid_valid <= skid_valid_next;
      t1_valid <= t1_valid_next;
      t2_valid <= t2_valid_next;
      outstanding <= outstanding_next;
      intake_ready <= !(t0_valid_next && skid_valid_next && t1_valid_next && t2_valid_next) && (outstanding_next != 6'd32);
    end
  end

  logic skid_clk;
  logic t0_clk;

  cdf_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_opcode <= host_req_opcode;
    skid_addr <= host_req_addr;
    skid_tag <= host_req_tag;
    skid_data <= host_req_data;
  end

  cdf_clock_gate u_t0_gate (
    .clk      (clk),
    .enable   (t0_load),
    .scan_en  (scan_en),
    .gated_clk(t0_clk)
  );

  always_ff @(posedge t0_clk) begin
    t0_opcode <= skid_valid ? skid_opcode : host_req_opcode;
    t0_addr <= skid_valid ? skid_addr : host_req_addr;
    t0_tag <= skid_valid ? skid_tag : host_req_tag;
    t0_data_n <= ~(skid_valid ? skid_data : host_req_data);
  end

  // The line is stored inverted in T0, T2 and T4, and the other T4 fields too. The ASAP7 flops have
  // a QN output only, so the alternating polarity leaves no inverter between the stages or at the
  // slice inputs.
  assign t0_data = ~t0_data_n;

  // REQUEST DECODE
  request_t   decoded;
  logic [15:0] register_addr;
  logic        aligned;
  logic        map_value_ok;
  logic        region_ok;

  assign register_addr = t0_addr[15:0];
  assign aligned       = (register_addr[2:0] == 3'd0);
  assign map_value_ok  = (t0_data[63:3] == '0) && PRESENT[t0_data[2:0]];
  assign region_ok     = (register_addr[6:3] < 4'(NUM_SLICES));

  always_comb begin
    decoded = '0;
    decoded.opcode = t0_opcode;
    decoded.tag = t0_tag;
    decoded.local_status = ST_ERROR;
    decoded.index = register_addr[7:3];
    decoded.target = register_addr[10:8];

    if ((t0_opcode == OP_WRITE) || (t0_opcode == OP_READ)) begin
      decoded.addr = t0_addr[45:6];
    end else begin
      decoded.addr = {24'd0, register_addr};
    end
    decoded.home_index = home_index(t0_addr[45:6]);

    // Register map
    if (aligned) begin
      if (register_addr == 16'h0000) begin
        decoded.select = SEL_ID;
      end else if (register_addr == 16'h0008) begin
        decoded.select = SEL_NUM_SLICES;
      end else if (register_addr == 16'h0010) begin
        decoded.select = SEL_META_BASE;
      end else if (register_addr == 16'h0018) begin
        decoded.select = SEL_RESETS;
      end else if (register_addr[15:8] == 8'h01) begin
        decoded.select = SEL_FP_MAP;
      end else if (register_addr[15:8] == 8'h02) begin
        decoded.select = SEL_HOME_MAP;
      end else if ((register_addr[15:7] == 9'h006) && region_ok) begin
        decoded.select = SEL_REGION_BASE;
      end else if ((register_addr[15:7] == 9'h007) && region_ok) begin
        decoded.select = SEL_REGION_SIZE;
      end
    end

    case (t0_opcode)
      OP_WRITE: begin
        decoded.kind.write = 1'b1;
      end
      OP_READ: begin
        decoded.kind.read = 1'b1;
      end
      OP_FLUSH: begin
        decoded.kind.flush = 1'b1;
      end
      OP_CFG_WRITE: begin
        if ((decoded.select == SEL_REGION_BASE) || (decoded.select == SEL_REGION_SIZE)) begin
          decoded.kind.broadcast = 1'b1;
        end else if ((decoded.select == SEL_META_BASE) || ((decoded.select == SEL_HOME_MAP) && map_value_ok)) begin
          decoded.kind.barrier = 1'b1;
        end else begin
          decoded.kind.local_done = 1'b1;
          if ((decoded.select == SEL_FP_MAP) && map_value_ok) begin
            decoded.local_status = ST_OK;
          end else begin
            decoded.select = SEL_NONE;
          end
        end
      end
      OP_CFG_READ: begin
        if (aligned && (register_addr[15:11] == 5'b00010) && PRESENT[register_addr[10:8]]) begin
          decoded.kind.status = 1'b1;
        end else begin
          decoded.kind.local_done = 1'b1;
          if (decoded.select != SEL_NONE) begin
            decoded.local_status = ST_OK;
          end
        end
      end
      default: begin
        decoded.kind.local_done = 1'b1;
        decoded.select = SEL_NONE;
      end
    endcase
  end

  // T1
  logic t1_clk;

  cdf_clock_gate u_t1_gate (
    .clk      (clk),
    .enable   (t1_load && t0_valid),
    .scan_en  (scan_en),
    .gated_clk(t1_clk)
  );

  always_ff @(posedge t1_clk) begin
    t1 <= decoded;
    t1_data <= t0_data;
  end

  // CRC QUARTERS
  logic [3:0][31:0] crc_part;

  for (genvar q = 0; q < 4; q++) begin : g_crc
    cdf_crc_quarter #(
      .QUARTER(q)
    ) u_crc_quarter (
      .data    (t1_data[128*q +: 128]),
      .crc_part(crc_part[q])
    );
  end

  // The five map-index bits are combined here, so that T2 picks the owner from flops
  logic [4:0] map_index;

  assign map_index = crc_map_index(crc_part[0] ^ crc_part[1] ^ crc_part[2] ^ crc_part[3]);

  // T2
  logic t2_clk;

  cdf_clock_gate u_t2_gate (
    .clk      (clk),
    .enable   (t2_load && t1_valid),
    .scan_en  (scan_en),
    .gated_clk(t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2 <= t1;
    t2_data_n <= ~t1_data;
    t2_crc_part <= crc_part;
    t2_map_select <= 32'd1 << map_index;
  end

  assign t2_data = ~t2_data_n;

  // CONFIGURATION REGISTERS
  logic [31:0][2:0]            fp_map;
  logic [31:0][2:0]            home_map;
  logic [39:0]                 meta_base;
  logic [NUM_SLICES-1:0][39:0] region_base;
  logic [NUM_SLICES-1:0][24:0] region_size;
  logic [31:0]                 media_resets;

  // CREDITS TOWARD THE SLICE INPUT QUEUES
  logic [NUM_SLICES-1:0]      credit_ok;
  logic [NUM_SLICES-1:0]      in_credit_seen;
  logic [NUM_SLICES-1:0][2:0] credits;
  logic [NUM_SLICES-1:0]      spend;

  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      in_credit_seen <= '0;
    end else begin
      in_credit_seen <= in_credit;
    end
  end

  // The flag is worked out from the old count so that spend, which comes late, only gates one term
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!intake_rst_n) begin
        credits[s] <= 3'd4;
        credit_ok[s] <= 1'b1;
      end else begin
        credits[s] <= credits[s] + 3'(in_credit_seen[s]) - 3'(spend[s]);
        credit_ok[s] <= in_credit_seen[s] || (credits[s] > 3'd1) || ((credits[s] == 3'd1) && !spend[s]);
      end
    end
  end

  // T2 SELECT AND CHECK
  // The owner's credit is looked up per map entry from flops, and the registered one-hot index
  // picks the entry, which keeps the fire decision short.
  logic [31:0]           crc;
  logic [2:0]            owner;
  logic [2:0]            home;
  logic [31:0]           owner_ready_by_index;
  logic                  owner_ready;
  logic                  home_ready;
  logic                  target_ready;
  logic                  all_ready;
  logic                  hazard;
  logic                  local_space;
  logic                  drop_issued;
  logic                  drop_issue;
  logic                  drop_done;
  logic                  send;
  logic                  alloc;
  logic [4:0]            alloc_rid;
  logic                  local_push;
  logic [NUM_SLICES-1:0] destination;
  logic                  bist_issue;        // a FLUSH or DROP of the BIST start goes out
  logic                  bist_drop;

  assign crc  = t2_crc_part[0] ^ t2_crc_part[1] ^ t2_crc_part[2] ^ t2_crc_part[3];
  assign home = home_map[t2.home_index];

  for (genvar i = 0; i < 32; i++) begin : g_owner_ready
    assign owner_ready_by_index[i] = credit_ok[fp_map[i]];
  end

  always_comb begin
    owner = '0;
    for (int i = 0; i < 32; i++) begin
      owner = owner | (t2_map_select[i] ? fp_map[i] : 3'd0);
    end
  end

  assign owner_ready  = |(t2_map_select & owner_ready_by_index);
  assign home_ready   = credit_ok[home];
  assign target_ready = credit_ok[t2.target];
  assign all_ready    = &credit_ok;

  always_comb begin
    t2_fire = 1'b0;
    if (t2_valid) begin
      if (t2.kind.write) begin
        t2_fire = !hazard && owner_ready && !table_full;
      end
      if (t2.kind.read) begin
        t2_fire = !hazard && home_ready && !table_full;
      end
      if (t2.kind.status) begin
        t2_fire = target_ready && !table_full;
      end
      if (t2.kind.local_done) begin
        t2_fire = local_space;
      end
      // A region write waits for every earlier request, so that none of them meets the new value in
      // a unit behind the slice's input queue
      if (t2.kind.broadcast) begin
        t2_fire = all_ready && local_space && table_empty;
      end
      if (t2.kind.flush) begin
        t2_fire = table_empty && all_ready;
      end
      if (t2.kind.barrier) begin
        t2_fire = drop_issued && drop_done;
      end
    end
  end

  // A HOME_MAP or META_BASE write holds T2 while its DROP runs. The new value applies when every slice
  // has answered, and the host response comes from the DROP's table entry. A slice takes META_BASE from
  // the DROP once its own mapping slots are written back.
  assign drop_issue = t2_valid && t2.kind.barrier && !drop_issued && table_empty && all_ready;

  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      drop_issued <= 1'b0;
    end else if (drop_issue) begin
      drop_issued <= 1'b1;
    end else if (t2_fire && t2.kind.barrier) begin
      drop_issued <= 1'b0;
    end
  end

  assign send  = (t2_fire && (t2.kind.write || t2.kind.read || t2.kind.status || t2.kind.broadcast ||
                              t2.kind.flush)) || drop_issue || bist_issue;
  assign alloc = (t2_fire && (t2.kind.write || t2.kind.read || t2.kind.status || t2.kind.flush)) || drop_issue
                 || bist_issue;
  assign local_push = t2_fire && (t2.kind.local_done || t2.kind.broadcast);

  always_comb begin
    destination = '1;
    if (t2.kind.write) begin
      destination = NUM_SLICES'(1) << owner;
    end
    if (t2.kind.read) begin
      destination = NUM_SLICES'(1) << home;
    end
    if (t2.kind.status) begin
      destination = NUM_SLICES'(1) << t2.target;
    end
    if (bist_issue) begin
      destination = '1;
    end
  end

  assign spend = send ? destination : '0;

  // REGISTER WRITES
  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      for (int i = 0; i < 32; i++) begin
        fp_map[i] <= 3'(i % NUM_SLICES);
        home_map[i] <= 3'(i % NUM_SLICES);
      end
    end else if (t2_fire) begin
      if (t2.kind.local_done && (t2.opcode == OP_CFG_WRITE) && (t2.select == SEL_FP_MAP)) begin
        fp_map[t2.index] <= t2_data[2:0];
      end
      if (t2.kind.barrier && (t2.select == SEL_HOME_MAP)) begin
        home_map[t2.index] <= t2_data[2:0];
      end
    end
  end

  logic meta_clk;

  cdf_clock_gate u_meta_gate (
    .clk      (clk),
    .enable   ((t2_fire && t2.kind.barrier && (t2.select == SEL_META_BASE)) || !config_rst_n),
    .scan_en  (scan_en),
    .gated_clk(meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    if (!config_rst_n) begin
      meta_base <= '0;
    end else begin
      meta_base <= t2_data[39:0];
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_region
    logic        base_clk;
    logic        base_load;
    logic        size_load;
    logic [39:0] base;
    logic [24:0] size;

    assign base_load = t2_fire && t2.kind.broadcast && (t2.select == SEL_REGION_BASE) && (t2.index[3:0] == 4'(s));
    assign size_load = t2_fire && t2.kind.broadcast && (t2.select == SEL_REGION_SIZE) && (t2.index[3:0] == 4'(s));

    cdf_clock_gate u_base_gate (
      .clk      (clk),
      .enable   (base_load || !config_rst_n),
      .scan_en  (scan_en),
      .gated_clk(base_clk)
    );

    always_ff @(posedge base_clk) begin
      if (!config_rst_n) begin
        base <= '0;
      end else begin
        base <= t2_data[39:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!config_rst_n) begin
        size <= '0;
      end else if (size_load) begin
        size <= t2_data[24:0];
      end
    end

    assign region_base[s] = base;
    assign region_size[s] = size;
  end

  logic resets_clk;

  cdf_clock_gate u_resets_gate (
    .clk      (clk),
    .enable   (media_reset_seen || !config_rst_n),
    .scan_en  (scan_en),
    .gated_clk(resets_clk)
  );

  always_ff @(posedge resets_clk) begin
    if (!config_rst_n) begin
      media_resets <= '0;
    end else begin
      media_resets <= media_resets + 32'd1;
    end
  end

  // REGISTER READ
  logic [63:0] read_value;

  always_comb begin
    case (t2.select)
      SEL_ID:          read_value = ID_VALUE;
      SEL_NUM_SLICES:  read_value = 64'(NUM_SLICES);
      SEL_META_BASE:   read_value = 64'(meta_base);
      SEL_RESETS:      read_value = 64'(media_resets);
      SEL_FP_MAP:      read_value = 64'(fp_map[t2.index]);
      SEL_HOME_MAP:    read_value = 64'(home_map[t2.index]);
      SEL_REGION_BASE: read_value = 64'(region_base[t2.index[2:0]]);
      SEL_REGION_SIZE: read_value = 64'(region_size[t2.index[2:0]]);
      default:         read_value = '0;
    endcase
  end

  // IN-FLIGHT TABLE
  logic [4:0] lookup_rid;
  logic [7:0] lookup_tag;
  logic [2:0] lookup_opcode;
  logic       release_valid;
  logic [4:0] release_rid;

  cdf_inflight u_inflight (
    .clk          (clk),
    .rst_n        (table_rst_n),
    .scan_en      (scan_en),
    .probe_addr   (t1.addr),
    .probe_write  (t1.kind.write),
    .probe_load   (t2_load && t1_valid),
    .hazard       (hazard),
    .alloc        (alloc),
    .alloc_write  (t2_valid && t2.kind.write),
    .alloc_read   (t2_valid && t2.kind.read),
    .alloc_addr   (t2.addr),
    .alloc_tag    (t2.tag),
    .alloc_opcode (t2.opcode),
    .alloc_rid    (alloc_rid),
    .full         (table_full),
    .empty        (table_empty),
    .lookup_rid   (lookup_rid),
    .lookup_tag   (lookup_tag),
    .lookup_opcode(lookup_opcode),
    .release_valid(release_valid),
    .release_rid  (release_rid)
  );

  // BROADCAST (T3)
  logic [NUM_SLICES-1:0] t3_valid;
  logic [2:0]            t3_opcode;
  logic [4:0]            t3_rid;
  logic [39:0]           t3_addr;
  logic [2:0]            t3_owner;
  logic [2:0]            t3_home;
  logic [31:0]           t3_crc;
  logic [511:0]          t3_data;
  logic                  t3_clk;

  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      t3_valid <= '0;
    end else begin
      t3_valid <= spend;
    end
  end

  cdf_clock_gate u_t3_gate (
    .clk      (clk),
    .enable   (send),
    .scan_en  (scan_en),
    .gated_clk(t3_clk)
  );

  always_ff @(posedge t3_clk) begin
    if (bist_issue) begin
      t3_opcode <= bist_drop ? OP_DROP : OP_FLUSH;
    end else begin
      t3_opcode <= t2.kind.barrier ? OP_DROP : t2.opcode;
    end
    t3_rid <= alloc_rid;
    // The BIST barriers carry no register address, so that no slice takes their DROP for a META_BASE write
    t3_addr <= bist_issue ? '0 : t2.addr;
    t3_owner <= owner;
    t3_home <= home;
    t3_crc <= crc;
    t3_data <= t2_data;
  end

  // BROADCAST (T4)
  // One register in the middle of the spine drives both slice rows
  logic [NUM_SLICES-1:0] t4_valid;
  logic [2:0]            t4_opcode;
  logic [4:0]            t4_rid;
  logic [39:0]           t4_addr;
  logic [2:0]            t4_owner;
  logic [2:0]            t4_home;
  logic [31:0]           t4_crc;
  logic [511:0]          t4_data;
  logic [511:0]          t4_data_n;
  logic [85:0]           t4_fields_n;
  logic                  t4_clk;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      t4_valid <= '0;
    end else begin
      t4_valid <= t3_valid;
    end
  end

  cdf_clock_gate u_t4_gate (
    .clk      (clk),
    .enable   (|t3_valid),
    .scan_en  (scan_en),
    .gated_clk(t4_clk)
  );

  always_ff @(posedge t4_clk) begin
    t4_fields_n <= ~{t3_opcode, t3_rid, t3_addr, t3_owner, t3_home, t3_crc};
    t4_data_n <= ~t3_data;
  end

  assign {t4_opcode, t4_rid, t4_addr, t4_owner, t4_home, t4_crc} = ~t4_fields_n;
  assign t4_data = ~t4_data_n;

  // EPOCHS
  // E and C go out through the same two spine stages as the requests, so every slice sees a change in the
  // same cycle. The slices' reports are registered in the middle of the spine before the counters use them.
  // They lag E by a few cycles, which only delays a decision, and a 2-bit value is enough because a report is
  // always C or C + 1.
  logic [1:0]                 epoch_started;     // E, the last epoch started
  logic [1:0]                 epoch_completed;   // C, the last epoch completed
  logic                       epoch_late;
  logic [9:0]                 epoch_timer;
  logic [NUM_SLICES-1:0][1:0] epoch_cleared_q;
  logic [NUM_SLICES-1:0]      epoch_want_q;
  logic [NUM_SLICES-1:0]      epoch_done_by;
  logic [4:0]                 t3_epoch;
  logic [4:0]                 t4_epoch;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      epoch_cleared_q <= '0;
      epoch_want_q <= '0;
    end else begin
      epoch_cleared_q <= epoch_cleared;
      epoch_want_q <= epoch_want;
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_epoch_done
    assign epoch_done_by[s] = (epoch_cleared_q[s] == epoch_started);
  end

  // A want bit takes eight cycles to follow a change of C, so after each completion the top waits 16
  // cycles before it trusts the want bits. A stale want would start an epoch that nothing needs.
  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      epoch_started <= '0;
      epoch_completed <= '0;
      epoch_late <= 1'b0;
      epoch_timer <= '0;
    end else if (epoch_completed == epoch_started) begin
      if (!epoch_timer[4]) begin
        epoch_timer <= epoch_timer + 10'd1;
      end else if (|epoch_want_q) begin
        epoch_started <= epoch_started + 2'd1;
        epoch_timer <= '0;
      end
    end else if (&epoch_done_by) begin
      epoch_completed <= epoch_started;
      epoch_late <= 1'b0;
      epoch_timer <= '0;
    end else begin
      epoch_timer <= epoch_timer + 10'd1;
      if (epoch_timer == 10'd1023) begin
        epoch_late <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      t3_epoch <= '0;
    end else begin
      t3_epoch <= {epoch_started, epoch_completed, epoch_late};
    end
  end

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      t4_epoch <= '0;
    end else begin
      t4_epoch <= t3_epoch;
    end
  end

  // MESSAGE CROSSBAR
  cdf_msg_xbar #(
    .NUM_SLICES(NUM_SLICES)
  ) u_msg_xbar (
    .clk       (clk),
    .rst_n     (spine_rst_n),
    .scan_en   (scan_en),
    .src_valid (msg_out_valid),
    .src_class (msg_out_class),
    .src_dst   (msg_out_dst),
    .src_data  (msg_out_data),
    .src_credit(msg_out_credit),
    .dst_valid (msg_in_valid),
    .dst_class (msg_in_class),
    .dst_data  (msg_in_data),
    .dst_credit(msg_in_credit)
  );

  // READ-RETURN MERGE
  cdf_ret_merge #(
    .NUM_SLICES(NUM_SLICES)
  ) u_ret_merge (
    .clk            (clk),
    .rst_n          (return_rst_n),
    .scan_en        (scan_en),
    .ret_valid      (ret_valid),
    .ret_rid        (ret_rid),
    .ret_status     (ret_status),
    .ret_data       (ret_data),
    .ret_credit     (ret_credit),
    .local_push     (local_push),
    .local_opcode   (t2.opcode),
    .local_status   (t2.kind.broadcast ? ST_OK : t2.local_status),
    .local_tag      (t2.tag),
    .local_data     ((t2.opcode == OP_CFG_READ) ? read_value : 64'd0),
    .local_space    (local_space),
    .barrier_start  ((alloc && (t2.kind.flush || t2.kind.barrier)) || bist_issue),
    .barrier_drop   (bist_issue ? bist_drop : t2.kind.barrier),
    .barrier_quiet  (bist_issue),
    .barrier_rid    (alloc_rid),
    .drop_done      (drop_done),
    .lookup_rid     (lookup_rid),
    .lookup_tag     (lookup_tag),
    .lookup_opcode  (lookup_opcode),
    .release_valid  (release_valid),
    .release_rid    (release_rid),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_opcode(host_rsp_opcode),
    .host_rsp_status(host_rsp_status),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_data  (host_rsp_data)
  );

  // MEMORY BIST
  // March C- leaves every macro word zero. A start therefore first sends a FLUSH and then a DROP to every
  // slice, which write the open blocks and dirty mapping blocks out and empty every mapping slot, so the
  // packer has no block open and the fingerprint table reads as cleared afterwards. Neither answers the
  // host. The engines and the register-file test start when the DROP has completed.
  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_FLUSH,
    BIST_FLUSH_WAIT,
    BIST_DROP,
    BIST_DROP_WAIT,
    BIST_SETTLE
  } bist_state_t;

  bist_state_t           bist_state;
  logic [2:0]            bist_settle;
  logic                  bist_start;
  logic                  bist_start_sent;
  logic                  rf_bist_done;
  logic [15:0]           rf_bist_fail;
  logic                  bist_done_all;
  logic [FAIL_W-1:0]     bist_fail_all;

  // The barrier goes out between host requests, as a FLUSH would from T2
  assign bist_issue = ((bist_state == BIST_FLUSH) || (bist_state == BIST_DROP)) && !t2_valid && table_empty
                      && all_ready;
  assign bist_drop  = (bist_state == BIST_DROP);

  // Done is held low from the start until eight cycles after bist_start_sent. The engines' own done bits
  // fall three cycles after it, so a status read never shows the done of the run before.
  always_ff @(posedge clk) begin
    if (!test_rst_n) begin
      bist_state <= BIST_IDLE;
      bist_settle <= '0;
      bist_start_sent <= 1'b0;
      bist_done_all <= 1'b0;
      bist_fail_all <= '0;
    end else begin
      bist_start_sent <= 1'b0;
      case (bist_state)
        BIST_IDLE: begin
          if (bist_start) begin
            bist_state <= BIST_FLUSH;
          end
        end
        BIST_FLUSH: begin
          if (bist_issue) begin
            bist_state <= BIST_FLUSH_WAIT;
          end
        end
        BIST_FLUSH_WAIT: begin
          if (table_empty) begin
            bist_state <= BIST_DROP;
          end
        end
        BIST_DROP: begin
          if (bist_issue) begin
            bist_state <= BIST_DROP_WAIT;
          end
        end
        BIST_DROP_WAIT: begin
          if (table_empty) begin
            bist_start_sent <= 1'b1;
            bist_settle <= '1;
            bist_state <= BIST_SETTLE;
          end
        end
        default: begin
          bist_settle <= bist_settle - 3'd1;
          if (bist_settle == 3'd0) begin
            bist_state <= BIST_IDLE;
          end
        end
      endcase
      bist_done_all <= (bist_state == BIST_IDLE) && (&slice_bist_done) && rf_bist_done;
      bist_fail_all <= {rf_bist_fail, slice_bist_fail};
    end
  end

  cdf_tap #(
    .NUM_SLICES(NUM_SLICES)
  ) u_tap (
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .test_mode (test_mode),
    .clk       (clk),
    .rst_n     (test_rst_n),
    .bist_start(bist_start),
    .bist_done (bist_done_all),
    .bist_fail (bist_fail_all)
  );

  // MEDIA MERGE AND SPLIT
  cdf_media #(
    .NUM_SLICES(NUM_SLICES)
  ) u_media (
    .clk             (clk),
    .rst_n           (media_core_rst_n),
    .media_clk       (media_clk),
    .media_rst_n     (media_side_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .s_mreq_valid    (mreq_valid),
    .s_mreq_ready    (mreq_ready),
    .s_mreq_rst_n    (slice_rst_n),
    .s_mreq_write    (mreq_write),
    .s_mreq_addr     (mreq_addr),
    .s_mreq_tag      (mreq_tag),
    .s_mreq_data     (mreq_data),
    .s_mreq_last     (mreq_last),
    .s_mrsp_valid    (mrsp_valid),
    .s_mrsp_ready    (mrsp_ready),
    .s_mrsp_tag      (mrsp_tag),
    .s_mrsp_data     (mrsp_data),
    .s_mrsp_last     (mrsp_last),
    .s_mack_valid    (mack_valid),
    .s_mack_id       (mack_id),
    .media_replay    (media_replay),
    .media_reset_seen(media_reset_seen),
    .media0_req_valid(media0_req_valid),
    .media0_req_ready(media0_req_ready),
    .media0_req_write(media0_req_write),
    .media0_req_addr (media0_req_addr),
    .media0_req_tag  (media0_req_tag),
    .media0_req_data (media0_req_data),
    .media0_req_last (media0_req_last),
    .media0_rsp_valid(media0_rsp_valid),
    .media0_rsp_ready(media0_rsp_ready),
    .media0_rsp_tag  (media0_rsp_tag),
    .media0_rsp_data (media0_rsp_data),
    .media0_rsp_last (media0_rsp_last),
    .media1_req_valid(media1_req_valid),
    .media1_req_ready(media1_req_ready),
    .media1_req_write(media1_req_write),
    .media1_req_addr (media1_req_addr),
    .media1_req_tag  (media1_req_tag),
    .media1_req_data (media1_req_data),
    .media1_req_last (media1_req_last),
    .media1_rsp_valid(media1_rsp_valid),
    .media1_rsp_ready(media1_rsp_ready),
    .media1_rsp_tag  (media1_rsp_tag),
    .media1_rsp_data (media1_rsp_data),
    .media1_rsp_last (media1_rsp_last),
    .rf_bist_start   (bist_start_sent),
    .rf_bist_done    (rf_bist_done),
    .rf_bist_fail    (rf_bist_fail)
  );

  // SLICES
  // Instance paths are g_slice[0].u_slice .. g_slice[NUM_SLICES-1].u_slice
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    cdf_slice u_slice (
      .clk           (clk),
      .rst_n         (slice_rst_n[s]),
      .slice_id      (3'(s)),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in[4*s +: 4]),
      .scan_out      (scan_out[4*s +: 4]),
      .bist_start    (bist_start_sent),
      .bist_done     (slice_bist_done[s]),
      .bist_fail     (slice_bist_fail[s]),
      .in_valid      (t4_valid[s]),
      .in_opcode     (t4_opcode),
      .in_rid        (t4_rid),
      .in_addr       (t4_addr),
      .in_owner      (t4_owner),
      .in_home       (t4_home),
      .in_crc        (t4_crc),
      .in_data       (t4_data),
      .in_credit     (in_credit[s]),
      .msg_out_valid (msg_out_valid[s]),
      .msg_out_class (msg_out_class[s]),
      .msg_out_dst   (msg_out_dst[s]),
      .msg_out_data  (msg_out_data[s]),
      .msg_out_credit(msg_out_credit[s]),
      .msg_in_valid  (msg_in_valid[s]),
      .msg_in_class  (msg_in_class[s]),
      .msg_in_data   (msg_in_data[s]),
      .msg_in_credit (msg_in_credit[s]),
      .ret_valid     (ret_valid[s]),
      .ret_rid       (ret_rid[s]),
      .ret_status    (ret_status[s]),
      .ret_data      (ret_data[s]),
      .ret_credit    (ret_credit[s]),
      .mreq_valid    (mreq_valid[s]),
      .mreq_ready    (mreq_ready[s]),
      .mreq_write    (mreq_write[s]),
      .mreq_addr     (mreq_addr[s]),
      .mreq_tag      (mreq_tag[s]),
      .mreq_data     (mreq_data[s]),
      .mreq_last     (mreq_last[s]),
      .mrsp_valid    (mrsp_valid[s]),
      .mrsp_ready    (mrsp_ready[s]),
      .mrsp_tag      (mrsp_tag),
      .mrsp_data     (mrsp_data),
      .mrsp_last     (mrsp_last),
      .mack_valid    (mack_valid[s]),
      .mack_id       (mack_id),
      .media_replay  (media_replay),
      .epoch_started (t4_epoch[4:3]),
      .epoch_completed(t4_epoch[2:1]),
      .epoch_late    (t4_epoch[0]),
      .epoch_cleared (epoch_cleared[s]),
      .epoch_want    (epoch_want[s])
    );
  end

  // The top's own chains are stitched after synthesis
  assign scan_out[4*NUM_SLICES +: 4] = '0;

endmodule
