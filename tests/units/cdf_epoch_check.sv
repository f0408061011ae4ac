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
  input  logic [255:0] mreq_data,
  input  logic         mreq_last,
  input  logic         mack_valid,
  input  logic [4:0]   mack_id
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

  // Updates of each mapping block that no write-back has shown yet, in the order of arrival
  typedef struct {
    int          index;
    logic [63:0] entry;
    int          epoch;                    // the epoch that must complete before a write-back holds it
  } update_t;

  update_t       pending [longint][$];
  logic [2047:0] written [longint];        // last write-back of each mapping block
  logic [2047:0] burst_data = '0;
  int            burst_beat = 0;
  bit            burst_offered = 1'b0;
  int            burst_completions = 0;    // completions when the first beat was offered
  int            write_backs = 0;
  int            updates_shown = 0;

  int          errors = 0;

  function automatic void fail(string text);
    $display("FAIL at %0t: epoch: %s", $time, text);
    errors++;
  endfunction

  function automatic bit data_block(logic [39:0] address);
    return address > region_base && address < region_base + 40'(region_size);
  endfunction

  function automatic bit mapping_block(logic [39:0] address);
    return address >= meta_base && address < meta_base + 40'h8_0000_0000
           && !(address >= region_base && address < region_base + 40'(region_size));
  endfunction

  // The first epoch that starts after an update arrived. One that starts within MARGIN cycles of the
  // arrival may be the one the slot waits for.
  function automatic int epoch_after(longint arrival);
    return (start_edge > arrival - longint'(MARGIN)) ? starts : starts + 1;
  endfunction

  function automatic bit awaiting();
    foreach (pending[block]) begin
      foreach (pending[block][i]) begin
        if (pending[block][i].epoch > completions) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // The home applies the updates of a slot in their order of arrival, and an update that arrives during a
  // read-out waits for it. A write-back therefore holds a prefix of the pending updates, and the shortest
  // prefix that gives its entries is taken, so that an update which leaves an entry as it was is not
  // charged to this write-back.
  function automatic void check_write_back(longint block, logic [2047:0] data, int completed_then);
    logic [2047:0] image;
    int length;
    int needed;
    image = written.exists(block) ? written[block] : '0;
    length = -1;
    if (image == data) begin
      length = 0;
    end else if (pending.exists(block)) begin
      foreach (pending[block][i]) begin
        image[64 * pending[block][i].index +: 64] = pending[block][i].entry;
        if (image == data) begin
          length = i + 1;
          break;
        end
      end
    end
    written[block] = data;
    if (length < 0) begin
      fail($sformatf("mapping block %0d written with entries that its updates in order do not give", block));
      pending.delete(block);
      return;
    end
    needed = 0;
    for (int i = 0; i < length; i++) begin
      needed = (pending[block][i].epoch > needed) ? pending[block][i].epoch : needed;
    end
    if (needed > completed_then) begin
      fail($sformatf("mapping block %0d offered its first beat before epoch %0d completed (%0d had)", block,
                     needed, completed_then));
    end
    for (int i = 0; i < length; i++) begin
      void'(pending[block].pop_front());
    end
    write_backs++;
    updates_shown += length;
  endfunction

  function automatic int report();
    $display("epoch checks: %0d epochs started, %0d completed, %0d write-backs holding %0d updates", starts,
             completions, write_backs, updates_shown);
    if (write_backs == 0 || updates_shown == 0) begin
      fail("no write-back with an update to judge");
    end
    return errors;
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
      pending.delete();
      written.delete();
      burst_beat = 0;
      burst_offered = 1'b0;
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
        update_t update;
        update.index = int'(msg_in_data[71:67]);
        update.entry = msg_in_data[66:3];
        update.epoch = epoch_after(now);
        pending[longint'(msg_in_data[106:72])].push_back(update);
      end
      if (mreq_valid && mreq_write && burst_beat == 0 && !burst_offered) begin
        burst_offered = 1'b1;
        burst_completions = completions;
      end
      if (mreq_valid && mreq_ready && mreq_write) begin
        burst_data[256 * burst_beat +: 256] = mreq_data;
        burst_beat = (burst_beat + 1) % 8;
        if (burst_beat == 0) begin
          if (mapping_block(mreq_addr)) begin
            check_write_back(longint'(40'(mreq_addr - meta_base)), burst_data, burst_completions);
          end
          burst_offered = 1'b0;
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
