module cdf_epoch_check
  import cdf_pkg::*;
#(
  parameter int OPEN_LIMIT = 1024,      // cycles before epoch_late
  parameter int CLEAR_LIMIT = 4096,     // cycles in which the slice must clear an epoch
  parameter int WANT_LIMIT = 1024,      // cycles that an update may wait with no epoch open
  parameter int MARGIN = 2              // cycles either way in which the slice may see a change late
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  meta_base,
  input  logic [39:0]  region_base,
  input  logic [24:0]  region_size,

  // epoch ports
  input  logic [1:0]   epoch_started,
  input  logic [1:0]   epoch_completed,
  input  logic         epoch_late,
  input  logic [1:0]   epoch_cleared,
  input  logic         epoch_want,

  // messages and media of the slice
  input  logic         msg_out_valid,
  input  logic [1:0]   msg_out_class,
  input  logic [111:0] msg_out_data,
  input  logic         msg_in_valid,
  input  logic [1:0]   msg_in_class,
  input  logic [111:0] msg_in_data,
  input  logic         mreq_valid,
  input  logic         mreq_ready,
  input  logic         mreq_write,
  input  logic [39:0]  mreq_addr,
  input  logic [7:0]   mreq_tag,
  input  logic         mreq_last,
  input  logic         mack_valid,
  input  logic [4:0]   mack_id,

  output int           errors
);

  // Epochs are counted from the reset on: epoch n is the n-th change of epoch_started, and it has
  // completed once epoch_completed has changed n times.
  longint      now = 0;
  int          starts = 0;
  int          completions = 0;
  longint      start_edge = -1000;
  int          open_cycles = 0;
  bit          cleared_seen = 1'b0;        // epoch_cleared has shown the open epoch
  logic [1:0]  last_started = '0;
  logic [1:0]  last_completed = '0;
  logic [1:0]  last_cleared = '0;
  int          want_low = 0;

  bit          named [logic [39:0]];       // data blocks named by the slice's updates, not yet acknowledged
  bit          held [logic [39:0]];        // acknowledged data blocks, which are never written again
  bit          owed [logic [39:0]];        // those named before the open epoch started
  logic [39:0] write_block [32];           // last block written under each acknowledge id
  int          awaited [longint];          // epoch that each mapping block's updates wait for

  initial begin
    errors = 0;
  end

  function automatic void fail(string text);
    $display("FAIL at %0t: epoch: %s", $time, text);
    errors++;
  endfunction

  function automatic bit data_block(logic [39:0] address);
    return address > region_base && address < region_base + 40'(region_size);
  endfunction

  function automatic bit mapping_block(logic [39:0] address);
    return address >= meta_base && address < meta_base + 40'h8_0000_0000;
  endfunction

  // The first epoch that starts after an update arrived. One that starts within MARGIN cycles of the
  // arrival may be the one the slot waits for.
  function automatic int epoch_after(longint arrival);
    return (start_edge > arrival - longint'(MARGIN)) ? starts : starts + 1;
  endfunction

  function automatic bit awaiting();
    foreach (awaited[block]) begin
      if (awaited[block] > completions) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      starts = 0;
      completions = 0;
      start_edge = -1000;
      open_cycles = 0;
      cleared_seen = 1'b0;
      last_started = '0;
      last_completed = '0;
      last_cleared = '0;
      want_low = 0;
      named.delete();
      owed.delete();
      held.delete();
      awaited.delete();
    end else begin
      // An update that leaves in the edge at which an epoch starts was made before the slice saw it
      if (msg_out_valid && msg_out_class == MSG_UPD && msg_out_data[66:65] == MAP_STORED
          && !held.exists(region_base + 40'(msg_out_data[61:37]))) begin
        named[region_base + 40'(msg_out_data[61:37])] = 1'b1;
      end

      // TOP RULES AT THE SLICE PINS
      if (epoch_started != last_started) begin
        if (epoch_started != last_started + 2'd1) begin
          fail($sformatf("epoch_started moved from %0d to %0d", last_started, epoch_started));
        end
        if (last_completed != last_started) begin
          fail($sformatf("epoch %0d started while epoch %0d was open", epoch_started, last_started));
        end
        starts++;
        start_edge = now;
        open_cycles = 0;
        cleared_seen = 1'b0;
        owed = named;
      end
      if (epoch_completed != last_completed) begin
        if (epoch_completed != last_started) begin
          fail($sformatf("epoch_completed moved to %0d with epoch %0d started", epoch_completed, last_started));
        end
        if (!cleared_seen) begin
          fail($sformatf("epoch %0d completed before the slice cleared it", epoch_completed));
        end
        completions++;
      end
      if (epoch_started != epoch_completed) begin
        open_cycles++;
      end
      if (epoch_late && (epoch_started == epoch_completed || open_cycles < OPEN_LIMIT - MARGIN)) begin
        fail($sformatf("epoch_late high after %0d open cycles", open_cycles));
      end
      if (!epoch_late && epoch_started != epoch_completed && open_cycles > OPEN_LIMIT + MARGIN) begin
        fail($sformatf("epoch_late low after %0d open cycles", open_cycles));
      end

      // OWNER
      if (mreq_valid && mreq_ready && mreq_write && mreq_last) begin
        write_block[mreq_tag[4:0]] = mreq_addr;
      end
      if (mack_valid && data_block(write_block[mack_id])) begin
        held[write_block[mack_id]] = 1'b1;
        named.delete(write_block[mack_id]);
        owed.delete(write_block[mack_id]);
      end
      if (epoch_cleared != last_cleared) begin
        if (epoch_cleared != epoch_started) begin
          fail($sformatf("epoch_cleared moved to %0d with epoch %0d started", epoch_cleared, epoch_started));
        end else if (owed.num() > 0) begin
          foreach (owed[block]) begin
            fail($sformatf("epoch %0d cleared while block %h, named before it started, is not acknowledged",
                           epoch_cleared, block));
            break;
          end
        end
      end
      if (epoch_cleared == epoch_started && epoch_started != epoch_completed) begin
        cleared_seen = 1'b1;
      end
      if (epoch_started != epoch_completed && open_cycles > CLEAR_LIMIT && !cleared_seen) begin
        fail($sformatf("epoch %0d not cleared after %0d cycles", epoch_started, open_cycles));
        open_cycles = 0;
      end

      // HOME
      if (msg_in_valid && msg_in_class == MSG_UPD) begin
        longint block;
        int epoch;
        block = longint'(msg_in_data[106:72]);
        epoch = epoch_after(now);
        if (!awaited.exists(block) || awaited[block] < epoch) begin
          awaited[block] = epoch;
        end
      end
      if (mreq_valid && mreq_write && mreq_last && mapping_block(mreq_addr)) begin
        longint block;
        block = longint'(40'(mreq_addr - meta_base));
        if (awaited.exists(block) && awaited[block] > completions) begin
          fail($sformatf("mapping block %0d offers its last beat before epoch %0d completed (%0d have)", block,
                         awaited[block], completions));
        end
      end
      // An update can wait behind a fill before it reaches its slot, so want is judged only after a while
      want_low = (epoch_started == epoch_completed && !epoch_want && awaiting()) ? want_low + 1 : 0;
      if (want_low > WANT_LIMIT) begin
        fail($sformatf("updates have waited %0d cycles for an epoch while epoch_want is low", want_low));
        want_low = 0;
      end

      last_started = epoch_started;
      last_completed = epoch_completed;
      last_cleared = epoch_cleared;
    end
    now++;
  end

endmodule
