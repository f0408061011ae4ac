// Write-out buffer hold times and late write-outs of slice 0, counted in the windows of the write_rates run.
module cdf_tb_rates_probe;

  localparam int WINDOWS = 9;     // size classes 0 to 7, then the late write-out run

  longint cycles = 0;

  // WRITE-OUT PLACES
  longint place_start [2];
  int     place_window [2] = '{-1, -1};
  bit     place_late [2];

  longint blocks [WINDOWS];
  longint late_blocks [WINDOWS];
  longint held_sum [WINDOWS];
  longint held_min [WINDOWS];
  longint held_max [WINDOWS];
  longint released_max [WINDOWS];   // the place is free again one cycle or more after its acknowledge
  longint place_waits [WINDOWS];    // the packer offers beat 0 while both places are taken
  longint window_cycles [WINDOWS];
  longint stored [WINDOWS][8];
  longint acked_at [2];

  // LATE WRITE-OUT EPISODES
  bit     late_now = 1'b0;
  longint late_from = 0;
  int     episodes = 0;
  longint episode_longest = 0;

  initial begin
    for (int w = 0; w < WINDOWS; w++) begin
      blocks[w] = 0;
      late_blocks[w] = 0;
      held_sum[w] = 0;
      held_min[w] = 1_000_000;
      held_max[w] = 0;
      released_max[w] = 0;
      place_waits[w] = 0;
      window_cycles[w] = 0;
      for (int c = 0; c < 8; c++) begin
        stored[w][c] = 0;
      end
    end
  end

  always @(posedge cdf_tb.clk) begin
    automatic int window = cdf_tb.rates_window;
    cycles++;
    if (window >= 0 && window < WINDOWS) begin
      window_cycles[window]++;
      if (cdf_tb.dut.g_slice[0].u_slice.u_owner.u_packer.place_commit) begin
        stored[window][cdf_tb.dut.g_slice[0].u_slice.u_owner.u_packer.current_class]++;
      end
      if (cdf_tb.dut.g_slice[0].u_slice.u_owner.u_packer.wo_valid
          && !cdf_tb.dut.g_slice[0].u_slice.u_owner.u_packer.wo_ready
          && !cdf_tb.dut.g_slice[0].u_slice.u_owner.u_packer.wo_limit
          && cdf_tb.dut.g_slice[0].u_slice.u_owner.u_packer.beat == 3'd0) begin
        place_waits[window]++;
      end
    end

    // A data block claims its place at the grant and loads its beats after it
    if (cdf_tb.dut.g_slice[0].u_slice.u_sequencer.grant[0] && !cdf_tb.dut.g_slice[0].u_slice.u_sequencer.wo_limit) begin
      automatic int e = int'(cdf_tb.dut.g_slice[0].u_slice.u_sequencer.free_entry);
      place_start[e] = cycles;
      place_window[e] = window;
      place_late[e] = cdf_tb.dut.g_slice[0].u_slice.u_owner.u_packer.closing_keep;
      acked_at[e] = 0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (cdf_tb.dut.g_slice[0].u_slice.u_sequencer.grant[1] && cdf_tb.dut.g_slice[0].u_slice.u_sequencer.free_entry == 1'(e)) begin
          place_window[e] = -1;
        end
      end
    end

    for (int e = 0; e < 2; e++) begin
      automatic int w = place_window[e];
      if (cdf_tb.dut.g_slice[0].u_slice.u_sequencer.ack_now[e] && w >= 0 && w < WINDOWS) begin
        automatic longint held = cycles - place_start[e];
        blocks[w]++;
        late_blocks[w] += longint'(place_late[e]);
        held_sum[w] += held;
        held_min[w] = held < held_min[w] ? held : held_min[w];
        held_max[w] = held > held_max[w] ? held : held_max[w];
        acked_at[e] = cycles;
      end
      if (cdf_tb.dut.g_slice[0].u_slice.u_sequencer.release_now[e] && w >= 0 && w < WINDOWS) begin
        automatic longint held = cycles + 1 - place_start[e];
        released_max[w] = held > released_max[w] ? held : released_max[w];
        place_window[e] = -1;
      end
    end

    // EPISODES
    if ((|cdf_tb.dut.g_slice[0].u_slice.u_owner.u_packer.late_flags) && !late_now) begin
      late_now = 1'b1;
      late_from = cycles;
    end else if (!(|cdf_tb.dut.g_slice[0].u_slice.u_owner.u_packer.late_flags) && late_now) begin
      late_now = 1'b0;
      episodes++;
      episode_longest = cycles - late_from > episode_longest ? cycles - late_from : episode_longest;
      if (window == WINDOWS - 1) begin
        $display("PROBE late write-out at slice 0 from bench cycle %0d for %0d cycles", cdf_tb.cycle - (cycles - late_from),
                 cycles - late_from);
      end
    end
  end

  // SUMMARY
  final begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (window_cycles[w] == 0) begin
        continue;
      end
      $display("PROBE window %s: %0d cycles, lines placed by class %0d %0d %0d %0d %0d %0d %0d %0d",
               w == WINDOWS - 1 ? "late" : $sformatf("class %0d", w), window_cycles[w], stored[w][0], stored[w][1],
               stored[w][2], stored[w][3], stored[w][4], stored[w][5], stored[w][6], stored[w][7]);
      if (blocks[w] > 0) begin
        $display("PROBE window %s: %0d data blocks (%0d late), place held from grant to acknowledge %0d to %0d, mean %0.1f cycles, to release at most %0d, beat 0 waiting for a place %0d cycles",
                 w == WINDOWS - 1 ? "late" : $sformatf("class %0d", w), blocks[w], late_blocks[w], held_min[w],
                 held_max[w], real'(held_sum[w]) / real'(blocks[w]), released_max[w], place_waits[w]);
        if (w < WINDOWS - 1) begin
          $display("FIGURE write_out_held_class%0d_cycles %0d %0d", w, held_min[w], held_max[w]);
        end
      end
    end
    $display("PROBE late write-outs at slice 0: %0d, longest %0d cycles", episodes, episode_longest);
  end

endmodule

bind cdf_tb cdf_tb_rates_probe u_rates_probe ();
