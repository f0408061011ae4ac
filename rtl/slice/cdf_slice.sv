// Hardened slice: edge registers, request dispatch, message and return muxes, status and BIST around the units.
module cdf_slice
  import cdf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [6:0]   bist_fail,

  input  logic         in_valid,
  input  logic [2:0]   in_opcode,
  input  logic [4:0]   in_rid,
  input  logic [39:0]  in_addr,
  input  logic [2:0]   in_owner,
  input  logic [2:0]   in_home,
  input  logic [31:0]  in_crc,
  input  logic [511:0] in_data,
  output logic         in_credit,

  output logic         msg_out_valid,
  output logic [1:0]   msg_out_class,
  output logic [2:0]   msg_out_dst,
  output logic [111:0] msg_out_data,
  input  logic [2:0]   msg_out_credit,
  input  logic         msg_in_valid,
  input  logic [1:0]   msg_in_class,
  input  logic [111:0] msg_in_data,
  output logic [2:0]   msg_in_credit,

  output logic         ret_valid,
  output logic [4:0]   ret_rid,
  output logic [1:0]   ret_status,
  output logic [511:0] ret_data,
  input  logic         ret_credit,

  output logic         mreq_valid,
  input  logic         mreq_ready,
  output logic         mreq_write,
  output logic [39:0]  mreq_addr,
  output logic [7:0]   mreq_tag,
  output logic [255:0] mreq_data,
  output logic         mreq_last,
  input  logic         mrsp_valid,
  output logic         mrsp_ready,
  input  logic [7:0]   mrsp_tag,
  input  logic [255:0] mrsp_data,
  input  logic         mrsp_last,
  input  logic         mack_valid,
  input  logic [4:0]   mack_id,
  input  logic         media_replay,

  input  logic [1:0]   epoch_started,
  input  logic [1:0]   epoch_completed,
  input  logic         epoch_late,
  output logic [1:0]   epoch_cleared,
  output logic         epoch_want
);

  localparam int REQUEST_W = 595;   // opcode, rid, addr, home, crc, data

  function automatic logic [1:0] next_of_three(logic [1:0] turn, logic [1:0] step);
    logic [2:0] sum;
    sum = 3'(turn) + 3'(step);
    return (sum > 3'd2) ? 2'(sum - 3'd3) : 2'(sum);
  endfunction

  // EDGE INPUT REGISTERS
  // Every input is taken into a flop before use. The exceptions are scan_en, which must reach the clock
  // gates directly for shift, and mreq_ready, which must act in its own cycle on a valid/ready port. It only
  // steers the sequencer's port register and staging count, a gate or two from the pin.
  logic         core_rst_n;
  logic [2:0]   slice_id_q;
  logic         bist_start_q;
  logic         in_pending;            // the input register holds a request not yet queued
  logic [REQUEST_W-1:0] in_request_q;
  logic [2:0]   msg_out_credit_q;
  logic         msg_in_valid_q;
  logic [1:0]   msg_in_class_q;
  logic [111:0] msg_in_data_q;
  logic         ret_credit_q;
  logic         mrsp_valid_q;
  logic         mrsp_last_q;
  logic [7:0]   mrsp_tag_q;
  logic [255:0] mrsp_data_q;
  logic         mack_valid_q;
  logic [4:0]   mack_id_q;
  logic         media_replay_q;
  logic         mrsp_take;

  assign mrsp_take = mrsp_valid && mrsp_ready;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    slice_id_q <= slice_id;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_start_q <= 1'b0;
      msg_out_credit_q <= '0;
      msg_in_valid_q <= 1'b0;
      ret_credit_q <= 1'b0;
      mrsp_valid_q <= 1'b0;
      mack_valid_q <= 1'b0;
      media_replay_q <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
      msg_out_credit_q <= msg_out_credit;
      msg_in_valid_q <= msg_in_valid;
      ret_credit_q <= ret_credit;
      mrsp_valid_q <= mrsp_take;
      mack_valid_q <= mack_valid;
      media_replay_q <= media_replay;
    end
  end

  always_ff @(posedge clk) begin
    msg_in_class_q <= msg_in_class;
    mack_id_q <= mack_id;
  end

  cdf_load_register #(
    .WIDTH(REQUEST_W)
  ) u_in_request (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (in_valid),
    .d      ({in_opcode, in_rid, in_addr, in_home, in_crc, in_data}),
    .q      (in_request_q)
  );

  cdf_load_register #(
    .WIDTH(112)
  ) u_msg_in (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (msg_in_valid),
    .d      (msg_in_data),
    .q      (msg_in_data_q)
  );

  cdf_load_register #(
    .WIDTH(265)
  ) u_mrsp (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (mrsp_take),
    .d      ({mrsp_last, mrsp_tag, mrsp_data}),
    .q      ({mrsp_last_q, mrsp_tag_q, mrsp_data_q})
  );

  // EPOCHS
  // The broadcast is registered twice, and a change of E is found between the two copies, so the owner
  // marks its blocks in the cycle in which the home first sees the new E. C and epoch_late keep the same
  // alignment.
  logic [1:0] epoch_started_q;
  logic [1:0] epoch_completed_q;
  logic       epoch_late_q;
  logic [1:0] epoch_seen;             // E as the units see it
  logic [1:0] epoch_done_seen;        // C as the units see it
  logic       epoch_late_seen;
  logic       epoch_change;
  logic       owner_blocks_old;
  logic       writes_old;
  logic       meta_epoch_want;
  logic       write_marked;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      epoch_started_q <= '0;
      epoch_completed_q <= '0;
      epoch_late_q <= 1'b0;
      epoch_seen <= '0;
      epoch_done_seen <= '0;
      epoch_late_seen <= 1'b0;
      epoch_change <= 1'b0;
    end else begin
      epoch_started_q <= epoch_started;
      epoch_completed_q <= epoch_completed;
      epoch_late_q <= epoch_late;
      epoch_seen <= epoch_started_q;
      epoch_done_seen <= epoch_completed_q;
      epoch_late_seen <= epoch_late_q;
      epoch_change <= (epoch_started_q != epoch_seen);
    end
  end

  // E is reported cleared once no block marked at its start is left. The marks of a change are set at the
  // end of its cycle, so that cycle never reports.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      epoch_cleared <= '0;
      epoch_want <= 1'b0;
    end else begin
      if (!epoch_change && !owner_blocks_old && !writes_old) begin
        epoch_cleared <= epoch_seen;
      end
      epoch_want <= meta_epoch_want;
    end
  end

  // UNIT CONNECTIONS
  logic         owner_wr_valid;
  logic         owner_wr_ready;
  logic         owner_rel_valid;
  logic         owner_rel_ready;
  logic         owner_fwd_valid;
  logic         owner_fwd_ready;
  logic         owner_flush_start;
  logic         owner_flush_closed;
  logic         owner_upd_valid;
  logic         owner_upd_ready;
  logic [2:0]   owner_upd_dst;
  logic [4:0]   owner_upd_rid;
  logic [39:0]  owner_upd_addr;
  logic [63:0]  owner_upd_entry;
  logic         owner_ret_valid;
  logic         owner_ret_ready;
  logic [4:0]   owner_ret_rid;
  logic [1:0]   owner_ret_status;
  logic [511:0] owner_ret_data;
  logic         owner_wo_valid;
  logic         owner_wo_ready;
  logic [24:0]  owner_wo_block;
  logic [2:0]   owner_wo_beat;
  logic [255:0] owner_wo_data;
  logic         owner_rd_valid;
  logic         owner_rd_ready;
  logic [24:0]  owner_rd_block;
  logic [1:0]   owner_rd_id;
  logic         owner_rd_rsp_valid;
  logic [1:0]   owner_rd_rsp_id;
  logic [2:0]   owner_rd_rsp_beat;
  logic [255:0] owner_rd_rsp_data;
  logic         media_rsp_valid;
  logic [1:0]   media_rsp_id;
  logic [2:0]   media_rsp_beat;
  logic [255:0] media_rsp_data;
  logic [5:0]   owner_stat;
  logic [24:0]  owner_alloc_next;
  logic         owner_bist_done;
  logic [4:0]   owner_bist_fail;

  logic         meta_upd_valid;
  logic         meta_upd_ready;
  logic         meta_rdq_valid;
  logic         meta_rdq_ready;
  logic         meta_rel_valid;
  logic         meta_rel_ready;
  logic [2:0]   meta_rel_dst;
  logic [7:0]   meta_rel_set;
  logic [1:0]   meta_rel_way;
  logic [35:0]  meta_rel_ptr;
  logic         meta_fwd_valid;
  logic         meta_fwd_ready;
  logic [2:0]   meta_fwd_dst;
  logic [4:0]   meta_fwd_rid;
  logic [39:0]  meta_fwd_addr;
  logic [63:0]  meta_fwd_entry;
  logic         meta_ret_valid;
  logic         meta_ret_ready;
  logic [4:0]   meta_ret_rid;
  logic [1:0]   meta_ret_status;
  logic         meta_ret_zero_line;
  logic         meta_wb_all_start;
  logic         meta_drop;
  logic         meta_wb_all_done;
  logic         meta_bist_done;
  logic [1:0]   meta_bist_fail;

  logic         fill_valid;
  logic         fill_ready;
  logic [39:0]  fill_addr;
  logic [3:0]   fill_slot;
  logic         fill_rsp_valid;
  logic         fill_rsp_ready;
  logic [3:0]   fill_rsp_slot;
  logic [2:0]   fill_rsp_beat;
  logic [255:0] fill_rsp_data;
  logic         owner_wo_limit;
  logic         limit_acked;
  logic         limit_rd_valid;
  logic         limit_rd_ready;
  logic         limit_rsp_valid;
  logic         limit_rsp_valid_q;
  logic         wb_valid;
  logic         wb_ready;
  logic [39:0]  wb_addr;
  logic [2:0]   wb_beat;
  logic [255:0] wb_data;
  logic         wb_acked;
  logic [39:0]  wb_acked_addr;
  logic         writes_idle;
  logic         stat_replay;

  // CONFIGURATION COPIES
  logic [39:0] meta_base;
  logic [39:0] region_base;
  logic [24:0] region_size;

  // INPUT QUEUE
  // The input register is the fourth place of the queue, behind three entries. It moves on as soon as the
  // queue has room, and the top's four credits keep a new request out until it has moved.
  logic                 queue_push;
  logic                 queue_pop;
  logic                 queue_release;        // the head is done with and its credit is returned
  logic                 write_taken;          // the owner took the head write last cycle
  logic                 queue_empty;
  logic                 queue_full;
  logic [REQUEST_W-1:0] queue_head;
  logic [2:0]           head_opcode;
  logic [4:0]           head_rid;
  logic [39:0]          head_addr;
  logic [2:0]           head_home;
  logic [31:0]          head_crc;
  logic [511:0]         head_data;

  assign queue_push = in_pending && !queue_full;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_pending <= 1'b0;
    end else begin
      in_pending <= in_valid || (in_pending && !queue_push);
    end
  end

  cdf_fifo #(
    .WIDTH(REQUEST_W),
    .DEPTH(3)
  ) u_input_queue (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .push     (queue_push),
    .push_data(in_request_q),
    .pop      (queue_pop),
    .head_data(queue_head),
    .empty    (queue_empty),
    .full     (queue_full)
  );

  assign {head_opcode, head_rid, head_addr, head_home, head_crc, head_data} = queue_head;

  // The credit of a write goes back in the cycle of the take, one cycle before its place is free. A request
  // sent on it passes the top's credit register, T2, T3 and T4 before it reaches the input register.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= queue_release;
    end
  end

  // DISPATCH
  typedef enum logic [2:0] {
    DISPATCH,
    SETTLE,
    WAIT_DONE,
    RETURN
  } dispatch_state_t;

  dispatch_state_t dispatch_state;
  logic [1:0]      settle_count;
  logic            local_valid;
  logic [1:0]      local_status;
  logic [31:0]     local_value;
  logic            local_taken;
  logic            head_ready;
  logic            is_write;
  logic            is_read;
  logic            is_cfg_write;
  logic            is_cfg_read;
  logic            is_flush;
  logic            is_drop;
  logic            sweep_done;
  logic [15:0]     cfg_addr;
  logic            cfg_read_ok;

  logic            read_push;
  logic            read_hold;
  logic [1:0]      read_valid;
  logic [4:0]      read_rid [2];
  logic [39:0]     read_addr [2];
  logic            read_take;
  logic            read_open;

  // Every other request waits until the READs ahead of it have left the read register, to keep stream order
  assign read_hold    = (head_opcode != OP_READ) && read_valid[0];
  assign head_ready   = (dispatch_state == DISPATCH) && !queue_empty && !read_hold && !write_taken;
  assign is_write     = head_ready && (head_opcode == OP_WRITE);
  assign is_read      = head_ready && (head_opcode == OP_READ);
  assign is_cfg_write = head_ready && (head_opcode == OP_CFG_WRITE);
  assign is_cfg_read  = head_ready && (head_opcode == OP_CFG_READ);
  assign is_flush     = head_ready && (head_opcode == OP_FLUSH);
  assign is_drop      = head_ready && (head_opcode == OP_DROP);

  assign owner_wr_valid    = is_write;
  assign owner_flush_start = is_flush;
  assign meta_wb_all_start = is_flush || is_drop;
  assign meta_drop         = is_drop;

  // A FLUSH also waits for every write-out to be acked, so its blocks are in media when it returns
  assign sweep_done = (head_opcode == OP_FLUSH) ? (owner_flush_closed && meta_wb_all_done && writes_idle)
                                                : meta_wb_all_done;

  // A write leaves the queue in the cycle after the owner takes it, so the head's clock gates are enabled
  // from a flop and not from the fingerprint compare behind owner_wr_ready. The owner takes no write in that
  // cycle anyway, because it is the table's write slot.
  assign queue_release = (is_write && owner_wr_ready) || read_push || is_cfg_write
                         || ((dispatch_state == RETURN) && local_taken);
  assign queue_pop     = write_taken || read_push || is_cfg_write || ((dispatch_state == RETURN) && local_taken);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_taken <= 1'b0;
    end else begin
      write_taken <= is_write && owner_wr_ready;
    end
  end

  // Status flags settle for a few cycles after the start pulse before they are trusted
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dispatch_state <= DISPATCH;
      settle_count <= '0;
      local_valid <= 1'b0;
      local_status <= ST_OK;
    end else begin
      case (dispatch_state)
        DISPATCH: begin
          if (is_flush || is_drop) begin
            settle_count <= 2'd3;
            dispatch_state <= SETTLE;
          end else if (head_ready && !is_write && !is_read && !is_cfg_write) begin
            local_valid <= 1'b1;
            local_status <= (is_cfg_read && cfg_read_ok) ? ST_OK : ST_ERROR;
            dispatch_state <= RETURN;
          end
        end
        SETTLE: begin
          settle_count <= settle_count - 2'd1;
          if (settle_count == 2'd1) begin
            dispatch_state <= WAIT_DONE;
          end
        end
        WAIT_DONE: begin
          if (sweep_done) begin
            local_valid <= 1'b1;
            local_status <= ST_OK;
            dispatch_state <= RETURN;
          end
        end
        RETURN: begin
          if (local_taken) begin
            local_valid <= 1'b0;
            dispatch_state <= DISPATCH;
          end
        end
        default: begin
          dispatch_state <= DISPATCH;
        end
      endcase
    end
  end

  // READ REGISTER
  // A READ leaves the queue into two places in front of the home, so the queue pop and the credit never
  // wait for the tag compare. The second place is taken only while the first is held, and its load enable
  // comes from registered state alone.
  assign read_push = is_read && !read_valid[1];
  assign read_take = read_valid[0] && meta_rdq_ready;
  assign read_open = read_take || !read_valid[0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_valid <= '0;
    end else begin
      if (read_open) begin
        read_valid[0] <= read_valid[1] || read_push;
      end
      if (read_valid[1]) begin
        read_valid[1] <= !read_take;
      end else begin
        read_valid[1] <= read_push && !read_open;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_open) begin
      read_rid[0] <= read_valid[1] ? read_rid[1] : head_rid;
      read_addr[0] <= read_valid[1] ? read_addr[1] : head_addr;
    end
  end

  cdf_load_register #(
    .WIDTH(45)
  ) u_read_second (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (read_push && read_valid[0]),
    .d      ({head_rid, head_addr}),
    .q      ({read_rid[1], read_addr[1]})
  );

  assign meta_rdq_valid = read_valid[0];

  // CONFIGURATION WRITES
  // META_BASE comes with the DROP of its barrier and is taken once the slots are written back, because the
  // write-backs still need the old value
  logic        write_meta_base;
  logic        write_region_base;
  logic        write_region_size;

  assign cfg_addr          = head_addr[15:0];
  assign write_meta_base   = (dispatch_state == RETURN) && (head_opcode == OP_DROP) && (cfg_addr == 16'h0010);
  assign write_region_base = is_cfg_write && (cfg_addr == {8'h03, 2'b00, slice_id_q, 3'b000});
  assign write_region_size = is_cfg_write && (cfg_addr == {8'h03, 2'b10, slice_id_q, 3'b000});

  cdf_load_register #(
    .WIDTH(40)
  ) u_meta_base (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (!core_rst_n || write_meta_base),
    .d      (core_rst_n ? head_data[39:0] : 40'd0),
    .q      (meta_base)
  );

  cdf_load_register #(
    .WIDTH(40)
  ) u_region_base (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (!core_rst_n || write_region_base),
    .d      (core_rst_n ? head_data[39:0] : 40'd0),
    .q      (region_base)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      region_size <= '0;
    end else if (write_region_size) begin
      region_size <= head_data[24:0];
    end
  end

  // STATUS REGISTERS
  logic [6:0]  stat_pulse;
  logic [31:0] status_count [7];
  logic [31:0] status_value;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stat_pulse <= '0;
    end else begin
      stat_pulse <= {stat_replay, owner_stat};
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_status
    cdf_load_register #(
      .WIDTH(32)
    ) u_count (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (!core_rst_n || stat_pulse[k]),
      .d      (core_rst_n ? status_count[k] + 32'd1 : 32'd0),
      .q      (status_count[k])
    );
  end

  assign cfg_read_ok = (cfg_addr[15:8] == {5'b00010, slice_id_q}) && (cfg_addr[7:6] == 2'b00)
                       && (cfg_addr[2:0] == 3'b000);

  always_comb begin
    case (cfg_addr[5:3])
      3'd0: status_value = status_count[0];
      3'd1: status_value = status_count[1];
      3'd2: status_value = status_count[2];
      3'd3: status_value = status_count[3];
      3'd4: status_value = status_count[4];
      3'd5: status_value = status_count[5];
      3'd6: status_value = {7'd0, owner_alloc_next};
      default: status_value = status_count[6];
    endcase
  end

  cdf_load_register #(
    .WIDTH(32)
  ) u_local_value (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (head_ready),
    .d      ((is_cfg_read && cfg_read_ok) ? status_value : 32'd0),
    .q      (local_value)
  );

  // RETURN MUX
  logic [1:0] ret_credits;
  logic [1:0] ret_turn;
  logic [2:0] ret_request;
  logic [2:0] ret_grant;
  logic       ret_send;

  assign ret_request = {local_valid && (dispatch_state == RETURN), meta_ret_valid, owner_ret_valid};

  // A returned credit is spent in the cycle that its pulse is registered, before the count holds it
  always_comb begin
    ret_grant = '0;
    if ((ret_credits != 2'd0) || ret_credit_q) begin
      for (int k = 2; k >= 0; k--) begin
        if (ret_request[next_of_three(ret_turn, 2'(k))]) begin
          ret_grant = 3'b001 << next_of_three(ret_turn, 2'(k));
        end
      end
    end
  end

  assign ret_send        = |ret_grant;
  assign owner_ret_ready = ret_grant[0];
  assign meta_ret_ready  = ret_grant[1];
  assign local_taken     = ret_grant[2];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ret_credits <= 2'd2;
      ret_turn <= '0;
      ret_valid <= 1'b0;
      ret_rid <= '0;
      ret_status <= '0;
    end else begin
      ret_credits <= ret_credits + 2'(ret_credit_q) - 2'(ret_send);
      ret_valid <= ret_send;
      if (ret_send) begin
        ret_turn <= next_of_three(ret_turn, 2'd1);
        ret_rid <= ret_grant[0] ? owner_ret_rid : (ret_grant[1] ? meta_ret_rid : head_rid);
        ret_status <= ret_grant[0] ? owner_ret_status : (ret_grant[1] ? meta_ret_status : local_status);
      end
    end
  end

  cdf_load_register #(
    .WIDTH(512)
  ) u_ret_data (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (ret_send),
    .d      (ret_grant[0] ? owner_ret_data : {480'd0, ret_grant[2] ? local_value : 32'd0}),
    .q      (ret_data)
  );

  // MESSAGE OUTPUT MUX
  logic [1:0]   msg_credits [3];
  logic [1:0]   msg_turn;
  logic [2:0]   msg_request;
  logic [2:0]   msg_grant;
  logic         msg_send;
  logic [116:0] msg_next;

  // As for returns, a registered credit pulse can be spent at once
  assign msg_request[0] = owner_upd_valid && ((msg_credits[0] != 2'd0) || msg_out_credit_q[0]);
  assign msg_request[1] = meta_rel_valid && ((msg_credits[1] != 2'd0) || msg_out_credit_q[1]);
  assign msg_request[2] = meta_fwd_valid && ((msg_credits[2] != 2'd0) || msg_out_credit_q[2]);

  always_comb begin
    msg_grant = '0;
    for (int k = 2; k >= 0; k--) begin
      if (msg_request[next_of_three(msg_turn, 2'(k))]) begin
        msg_grant = 3'b001 << next_of_three(msg_turn, 2'(k));
      end
    end
  end

  assign msg_send        = |msg_grant;
  assign owner_upd_ready = msg_grant[0];
  assign meta_rel_ready  = msg_grant[1];
  assign meta_fwd_ready  = msg_grant[2];

  always_comb begin
    if (msg_grant[0]) begin
      msg_next = {MSG_UPD, owner_upd_dst, owner_upd_rid, owner_upd_addr, owner_upd_entry, 3'd0};
    end else if (msg_grant[1]) begin
      msg_next = {MSG_REL, meta_rel_dst, 43'd0, meta_rel_set, meta_rel_way, meta_rel_ptr, 23'd0};
    end else begin
      msg_next = {MSG_FWD, meta_fwd_dst, meta_fwd_rid, meta_fwd_addr, meta_fwd_entry, 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      msg_turn <= '0;
      msg_out_valid <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        msg_credits[c] <= 2'd2;
      end
    end else begin
      msg_out_valid <= msg_send;
      if (msg_send) begin
        msg_turn <= next_of_three(msg_turn, 2'd1);
      end
      for (int c = 0; c < 3; c++) begin
        msg_credits[c] <= msg_credits[c] + 2'(msg_out_credit_q[c]) - 2'(msg_grant[c]);
      end
    end
  end

  cdf_load_register #(
    .WIDTH(117)
  ) u_msg_out (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (msg_send),
    .d      (msg_next),
    .q      ({msg_out_class, msg_out_dst, msg_out_data})
  );

  // MESSAGE INPUT QUEUES
  logic         upd_in_empty;
  logic         upd_in_full;
  logic [108:0] upd_in_head;
  logic         upd_in_pop;
  logic         rel_in_empty;
  logic         rel_in_full;
  logic [45:0]  rel_in_head;
  logic         rel_in_pop;
  logic         fwd_in_empty;
  logic         fwd_in_full;
  logic [40:0]  fwd_in_head;
  logic         fwd_in_pop;

  assign upd_in_pop = meta_upd_valid && meta_upd_ready;
  assign rel_in_pop = owner_rel_valid && owner_rel_ready;
  assign fwd_in_pop = owner_fwd_valid && owner_fwd_ready;

  // Four update places cover most of the five-cycle credit loop of a busy home
  cdf_fifo #(
    .WIDTH(109),
    .DEPTH(4),
    .LATE_POP(1)
  ) u_upd_in (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .push     (msg_in_valid_q && (msg_in_class_q == MSG_UPD)),
    .push_data(msg_in_data_q[111:3]),
    .pop      (upd_in_pop),
    .head_data(upd_in_head),
    .empty    (upd_in_empty),
    .full     (upd_in_full)
  );

  cdf_fifo #(
    .WIDTH(46),
    .DEPTH(2)
  ) u_rel_in (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .push     (msg_in_valid_q && (msg_in_class_q == MSG_REL)),
    .push_data(msg_in_data_q[68:23]),
    .pop      (rel_in_pop),
    .head_data(rel_in_head),
    .empty    (rel_in_empty),
    .full     (rel_in_full)
  );

  // The line address of a forward is for checking only, so only the rid and the pointer are kept
  cdf_fifo #(
    .WIDTH(41),
    .DEPTH(2)
  ) u_fwd_in (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .push     (msg_in_valid_q && (msg_in_class_q == MSG_FWD)),
    .push_data({msg_in_data_q[111:107], msg_in_data_q[61:26]}),
    .pop      (fwd_in_pop),
    .head_data(fwd_in_head),
    .empty    (fwd_in_empty),
    .full     (fwd_in_full)
  );

  assign meta_upd_valid  = !upd_in_empty;
  assign owner_rel_valid = !rel_in_empty;
  assign owner_fwd_valid = !fwd_in_empty;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      msg_in_credit <= '0;
    end else begin
      msg_in_credit <= {fwd_in_pop, rel_in_pop, upd_in_pop};
    end
  end

  // OWNER
  // The marked blocks are written out once the epoch is late, and while a FLUSH or DROP waits for its
  // write-backs, which wait for the epoch
  assign write_marked = epoch_late_seen || (dispatch_state == WAIT_DONE);

  cdf_owner u_owner (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .slice_id     (slice_id_q),
    .region_size  (region_size),
    .region_moved (write_region_base),
    .scan_en      (scan_en),
    .wr_valid     (owner_wr_valid),
    .wr_ready     (owner_wr_ready),
    .wr_rid       (head_rid),
    .wr_addr      (head_addr),
    .wr_home      (head_home),
    .wr_crc       (head_crc),
    .wr_data      (head_data),
    .rel_valid    (owner_rel_valid),
    .rel_ready    (owner_rel_ready),
    .rel_set      (rel_in_head[45:38]),
    .rel_way      (rel_in_head[37:36]),
    .rel_ptr      (rel_in_head[35:0]),
    .fwd_valid    (owner_fwd_valid),
    .fwd_ready    (owner_fwd_ready),
    .fwd_rid      (fwd_in_head[40:36]),
    .fwd_ptr      (fwd_in_head[35:0]),
    .flush_start  (owner_flush_start),
    .flush_closed (owner_flush_closed),
    .epoch_change (epoch_change),
    .write_marked (write_marked),
    .blocks_old   (owner_blocks_old),
    .upd_valid    (owner_upd_valid),
    .upd_ready    (owner_upd_ready),
    .upd_dst      (owner_upd_dst),
    .upd_rid      (owner_upd_rid),
    .upd_addr     (owner_upd_addr),
    .upd_entry    (owner_upd_entry),
    .ret_valid    (owner_ret_valid),
    .ret_ready    (owner_ret_ready),
    .ret_rid      (owner_ret_rid),
    .ret_status   (owner_ret_status),
    .ret_data     (owner_ret_data),
    .wo_valid     (owner_wo_valid),
    .wo_ready     (owner_wo_ready),
    .wo_block     (owner_wo_block),
    .wo_beat      (owner_wo_beat),
    .wo_data      (owner_wo_data),
    .wo_limit     (owner_wo_limit),
    .limit_acked  (limit_acked),
    .limit_rd_valid(limit_rd_valid),
    .limit_rd_ready(limit_rd_ready),
    .limit_rsp_valid(limit_rsp_valid_q),
    .limit_rsp_value(owner_rd_rsp_data[24:0]),
    .rd_valid     (owner_rd_valid),
    .rd_ready     (owner_rd_ready),
    .rd_block     (owner_rd_block),
    .rd_id        (owner_rd_id),
    .rd_rsp_valid (owner_rd_rsp_valid),
    .rd_rsp_id    (owner_rd_rsp_id),
    .rd_rsp_beat  (owner_rd_rsp_beat),
    .rd_rsp_data  (owner_rd_rsp_data),
    .stat_stored  (owner_stat[0]),
    .stat_dedup   (owner_stat[1]),
    .stat_mismatch(owner_stat[2]),
    .stat_release (owner_stat[3]),
    .stat_rel_zero(owner_stat[4]),
    .stat_stale   (owner_stat[5]),
    .alloc_next   (owner_alloc_next),
    .bist_start   (bist_start_q),
    .bist_done    (owner_bist_done),
    .bist_fail    (owner_bist_fail)
  );

  // HOME
  cdf_meta_cache u_meta_cache (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .slice_id      (slice_id_q),
    .scan_en       (scan_en),
    .meta_base     (meta_base),
    .epoch_started (epoch_seen),
    .epoch_completed(epoch_done_seen),
    .epoch_want    (meta_epoch_want),
    .upd_valid     (meta_upd_valid),
    .upd_ready     (meta_upd_ready),
    .upd_rid       (upd_in_head[108:104]),
    .upd_addr      (upd_in_head[103:64]),
    .upd_entry     (upd_in_head[63:0]),
    .rdq_valid     (meta_rdq_valid),
    .rdq_ready     (meta_rdq_ready),
    .rdq_rid       (read_rid[0]),
    .rdq_addr      (read_addr[0]),
    .rel_valid     (meta_rel_valid),
    .rel_ready     (meta_rel_ready),
    .rel_dst       (meta_rel_dst),
    .rel_set       (meta_rel_set),
    .rel_way       (meta_rel_way),
    .rel_ptr       (meta_rel_ptr),
    .fwd_valid     (meta_fwd_valid),
    .fwd_ready     (meta_fwd_ready),
    .fwd_dst       (meta_fwd_dst),
    .fwd_rid       (meta_fwd_rid),
    .fwd_addr      (meta_fwd_addr),
    .fwd_entry     (meta_fwd_entry),
    .ret_valid     (meta_ret_valid),
    .ret_ready     (meta_ret_ready),
    .ret_rid       (meta_ret_rid),
    .ret_status    (meta_ret_status),
    .ret_zero_line (meta_ret_zero_line),
    .wb_all_start  (meta_wb_all_start),
    .drop          (meta_drop),
    .wb_all_done   (meta_wb_all_done),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_addr     (fill_addr),
    .fill_slot     (fill_slot),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_ready(fill_rsp_ready),
    .fill_rsp_slot (fill_rsp_slot),
    .fill_rsp_beat (fill_rsp_beat),
    .fill_rsp_data (fill_rsp_data),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_addr       (wb_addr),
    .wb_beat       (wb_beat),
    .wb_data       (wb_data),
    .wb_acked      (wb_acked),
    .wb_acked_addr (wb_acked_addr),
    .bist_start    (bist_start_q),
    .bist_done     (meta_bist_done),
    .bist_fail     (meta_bist_fail)
  );

  // SEQUENCER
  cdf_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slice_id      (slice_id_q),
    .region_base   (region_base),
    .wo_valid      (owner_wo_valid),
    .wo_ready      (owner_wo_ready),
    .wo_block      (owner_wo_block),
    .wo_beat       (owner_wo_beat),
    .wo_data       (owner_wo_data),
    .wo_limit      (owner_wo_limit),
    .limit_acked   (limit_acked),
    .limit_rd_valid(limit_rd_valid),
    .limit_rd_ready(limit_rd_ready),
    .limit_rsp_valid(limit_rsp_valid),
    .rd_valid      (owner_rd_valid),
    .rd_ready      (owner_rd_ready),
    .rd_block      (owner_rd_block),
    .rd_id         (owner_rd_id),
    .rd_rsp_valid  (media_rsp_valid),
    .rd_rsp_id     (media_rsp_id),
    .rd_rsp_beat   (media_rsp_beat),
    .rd_rsp_data   (media_rsp_data),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_addr     (fill_addr),
    .fill_slot     (fill_slot),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_ready(fill_rsp_ready),
    .fill_rsp_slot (fill_rsp_slot),
    .fill_rsp_beat (fill_rsp_beat),
    .fill_rsp_data (fill_rsp_data),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_addr       (wb_addr),
    .wb_beat       (wb_beat),
    .wb_data       (wb_data),
    .wb_acked      (wb_acked),
    .wb_acked_addr (wb_acked_addr),
    .mreq_valid    (mreq_valid),
    .mreq_ready    (mreq_ready),
    .mreq_write    (mreq_write),
    .mreq_addr     (mreq_addr),
    .mreq_tag      (mreq_tag),
    .mreq_data     (mreq_data),
    .mreq_last     (mreq_last),
    .mrsp_valid    (mrsp_valid_q),
    .mrsp_ready    (mrsp_ready),
    .mrsp_tag      (mrsp_tag_q),
    .mrsp_data     (mrsp_data_q),
    .mrsp_last     (mrsp_last_q),
    .mack_valid    (mack_valid_q),
    .mack_id       (mack_id_q),
    .media_replay  (media_replay_q),
    .epoch_change  (epoch_change),
    .blocks_old    (owner_blocks_old),
    .writes_old    (writes_old),
    .writes_idle   (writes_idle),
    .stat_replay   (stat_replay)
  );

  // OWNER READ RESPONSE REGISTER
  // The sequencer decodes the response tag from the edge register, and the result is registered again
  // before it fans out to the fetch windows. The bank loads on every media beat, so its enable is a flop.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      owner_rd_rsp_valid <= 1'b0;
      limit_rsp_valid_q <= 1'b0;
    end else begin
      owner_rd_rsp_valid <= media_rsp_valid;
      limit_rsp_valid_q <= limit_rsp_valid;
    end
  end

  cdf_load_register #(
    .WIDTH(261)
  ) u_owner_rsp (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (mrsp_valid_q),
    .d      ({media_rsp_id, media_rsp_beat, media_rsp_data}),
    .q      ({owner_rd_rsp_id, owner_rd_rsp_beat, owner_rd_rsp_data})
  );

  // BIST
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= owner_bist_done && meta_bist_done;
      bist_fail <= {owner_bist_fail[4], meta_bist_fail, owner_bist_fail[3:0]};
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  logic unused_inputs;

  assign unused_inputs = ^{test_mode, scan_in, in_owner, msg_in_data_q[2:0], meta_ret_zero_line,
                           upd_in_full, rel_in_full, fwd_in_full};

endmodule
