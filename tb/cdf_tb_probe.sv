// Stall counts and write latency by stage inside the top, bound into the testbench for throughput work.
module cdf_tb_probe #(
  parameter int SLICES = 6
);
  import cdf_pkg::*;

  real    from_ns = 0.0;
  real    to_ns = 1.0e12;
  logic   counting = 1'b0;
  longint cycles = 0;

  // TOP COUNTS
  longint host_waits = 0;          // host_req_valid without ready
  longint t2_stalls = 0;           // a request in T2 that does not fire
  longint owner_stalls = 0;        // of those, the owner's input queue has no credit
  longint table_stalls = 0;        // of those, the in-flight table is full
  longint full_windows = 0;        // 32 requests outstanding

  // SLICE COUNTS
  longint updates_in [SLICES];
  longint update_no_credit [SLICES];    // a crossbar head for this home without an update credit
  longint home_busy [SLICES];           // an update waits at the home's input queue
  longint owner_no_credit [SLICES];     // the owner holds an update without a crossbar credit
  longint returns [SLICES];
  longint return_no_credit [SLICES];    // a return waits for a return credit

  // WRITE STAGES BY RID
  longint allocated [32];
  longint taken [32];
  longint update_out [32];
  longint update_in [32];
  longint update_pop [32];
  longint return_out [32];
  longint stage_sum [6];
  longint writes = 0;

  initial begin
    void'($value$plusargs("probe_from_ns=%f", from_ns));
    void'($value$plusargs("probe_to_ns=%f", to_ns));
    if ($bits(cdf_tb.dut.msg_out_valid) != SLICES) begin
      $fatal(1, "the probe is built for %0d slices", SLICES);
    end
  end

  always @(posedge cdf_tb.clk) begin
    counting <= ($realtime >= from_ns) && ($realtime <= to_ns);
  end

  always @(posedge cdf_tb.clk) begin
    if (counting) begin
      cycles++;
      if (cdf_tb.dut.host_req_valid && !cdf_tb.dut.host_req_ready) begin
        host_waits++;
      end
      if (cdf_tb.dut.t2_valid && !cdf_tb.dut.t2_fire) begin
        t2_stalls++;
        owner_stalls += longint'(cdf_tb.dut.t2.kind.write && !cdf_tb.dut.owner_ready);
        table_stalls += longint'(cdf_tb.dut.table_full);
      end
      if (cdf_tb.dut.outstanding == 6'd32) begin
        full_windows++;
      end
      if (cdf_tb.dut.alloc && cdf_tb.dut.t2.kind.write) begin
        allocated[cdf_tb.dut.alloc_rid] = cycles;
      end

      // A write counts once it has passed every stage inside the window
      if (cdf_tb.dut.u_ret_merge.release_valid) begin
        automatic int rid = int'(cdf_tb.dut.u_ret_merge.release_rid);
        if (allocated[rid] != 0 && update_pop[rid] != 0 && return_out[rid] != 0) begin
          stage_sum[0] += taken[rid] - allocated[rid];
          stage_sum[1] += update_out[rid] - taken[rid];
          stage_sum[2] += update_in[rid] - update_out[rid];
          stage_sum[3] += update_pop[rid] - update_in[rid];
          stage_sum[4] += return_out[rid] - update_pop[rid];
          stage_sum[5] += cycles - return_out[rid];
          writes++;
        end
        allocated[rid] = 0;
        update_pop[rid] = 0;
        return_out[rid] = 0;
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    always @(posedge cdf_tb.clk) begin
      if (counting) begin
        automatic logic blocked = 1'b0;
        for (int source = 0; source < SLICES; source++) begin
          if (cdf_tb.dut.u_msg_xbar.head_valid[source][MSG_UPD] &&
              (cdf_tb.dut.u_msg_xbar.head_dst[source][MSG_UPD] == 3'(s)) &&
              !cdf_tb.dut.u_msg_xbar.credit_ok[s][MSG_UPD]) begin
            blocked = 1'b1;
          end
        end
        update_no_credit[s] += longint'(blocked);
        home_busy[s] += longint'(cdf_tb.dut.g_slice[s].u_slice.meta_upd_valid &&
                                 !cdf_tb.dut.g_slice[s].u_slice.meta_upd_ready);
        owner_no_credit[s] += longint'(cdf_tb.dut.g_slice[s].u_slice.owner_upd_valid &&
                                       !cdf_tb.dut.g_slice[s].u_slice.msg_request[0]);
        return_no_credit[s] += longint'((|cdf_tb.dut.g_slice[s].u_slice.ret_request) &&
                                        !cdf_tb.dut.g_slice[s].u_slice.ret_send);
        returns[s] += longint'(cdf_tb.dut.g_slice[s].u_slice.ret_send);

        if (cdf_tb.dut.g_slice[s].u_slice.is_write && cdf_tb.dut.g_slice[s].u_slice.owner_wr_ready) begin
          taken[cdf_tb.dut.g_slice[s].u_slice.head_rid] = cycles;
        end
        if (cdf_tb.dut.msg_out_valid[s] && (cdf_tb.dut.msg_out_class[s] == MSG_UPD)) begin
          update_out[cdf_tb.dut.msg_out_data[s][111:107]] = cycles;
        end
        if (cdf_tb.dut.msg_in_valid[s] && (cdf_tb.dut.msg_in_class[s] == MSG_UPD)) begin
          update_in[cdf_tb.dut.msg_in_data[s][111:107]] = cycles;
          updates_in[s]++;
        end
        if (cdf_tb.dut.g_slice[s].u_slice.upd_in_pop) begin
          update_pop[cdf_tb.dut.g_slice[s].u_slice.upd_in_head[108:104]] = cycles;
        end
        if (cdf_tb.dut.ret_valid[s]) begin
          return_out[cdf_tb.dut.ret_rid[s]] = cycles;
        end
      end
    end
  end

  // SUMMARY
  function automatic string share(longint count);
    return $sformatf("%0d (%0.1f%%)", count, 100.0 * real'(count) / real'(cycles));
  endfunction

  final begin
    $display("PROBE %0d cycles from %0.0f ns", cycles, from_ns);
    $display("PROBE host_req_valid without ready %s, 32 outstanding %s", share(host_waits), share(full_windows));
    $display("PROBE T2 stalled %s, on the owner's credit %s, on a full table %s", share(t2_stalls),
             share(owner_stalls), share(table_stalls));
    for (int s = 0; s < SLICES; s++) begin
      $display("PROBE slice %0d: %0d updates in, home without update credit %s, home busy %s, owner without credit %s, %0d returns, return without credit %s",
               s, updates_in[s], share(update_no_credit[s]), share(home_busy[s]), share(owner_no_credit[s]),
               returns[s], share(return_no_credit[s]));
    end
    if (writes > 0) begin
      $display("PROBE %0d writes, mean cycles from T2 to the owner's take %0.1f, to the update leaving the owner %0.1f, to the home's port %0.1f, to the home's take %0.1f, to the home's return %0.1f, to the table release %0.1f",
               writes, real'(stage_sum[0]) / real'(writes), real'(stage_sum[1]) / real'(writes),
               real'(stage_sum[2]) / real'(writes), real'(stage_sum[3]) / real'(writes),
               real'(stage_sum[4]) / real'(writes), real'(stage_sum[5]) / real'(writes));
    end
  end

endmodule

bind cdf_tb cdf_tb_probe u_probe ();
