`timescale 1ns/1ps

module cdf_tb_media (
  input  logic         port,
  input  logic         media_clk,
  input  logic         media_rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [39:0]  req_addr,
  input  logic [7:0]   req_tag,
  input  logic [255:0] req_data,
  input  logic         req_last,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [7:0]   rsp_tag,
  output logic [255:0] rsp_data,
  output logic         rsp_last,
  input  int           ready_percent,
  input  int           latency_min,
  input  int           latency_max,
  output int           errors,
  output logic         burst_open
);

  typedef struct {
    logic [7:0]    tag;
    logic [2047:0] block;
    longint        due;
  } read_t;

  logic [2047:0] blocks [logic [39:0]];   // every block whose last beat was accepted
  read_t         reads [$];

  logic [2047:0] burst_data;
  logic [39:0]   burst_addr;
  logic [7:0]    burst_tag;
  int            burst_beat;
  int            rsp_beat;
  longint        cycle;
  longint        last_due;
  bit            after_reset;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_tag = '0;
    rsp_data = '0;
    rsp_last = 1'b0;
    errors = 0;
    burst_open = 1'b0;
    burst_beat = 0;
    rsp_beat = 0;
    cycle = 0;
    last_due = 0;
    after_reset = 1'b0;
  end

  function automatic void error(string message);
    $display("ERROR media%0d at %0t: %s", port, $time, message);
    errors++;
  endfunction

  function automatic logic [2047:0] block_at(logic [39:0] address);
    if (blocks.exists(address)) begin
      return blocks[address];
    end
    return '0;
  endfunction

  // The controller drops queued reads and any unfinished burst in reset, and keeps stored blocks
  always @(posedge media_clk or negedge media_rst_n) begin
    if (!media_rst_n) begin
      reads.delete();
      burst_open <= 1'b0;
      burst_beat = 0;
      rsp_beat = 0;
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_last <= 1'b0;
      after_reset = 1'b1;
    end else begin
      cycle++;

      // REQUESTS
      if (req_valid && req_ready) begin
        if (req_addr[0] != port) begin
          error($sformatf("block %h on the wrong port", req_addr));
        end
        if (req_write) begin
          if (burst_beat == 0) begin
            burst_addr = req_addr;
            burst_tag = req_tag;
          end else if (req_addr != burst_addr || req_tag != burst_tag) begin
            error($sformatf("beat %0d of the write to %h has header %h tag %h", burst_beat, burst_addr,
                            req_addr, req_tag));
          end
          burst_data[256*burst_beat +: 256] = req_data;
          if (req_last != (burst_beat == 7)) begin
            error($sformatf("last is %0d on beat %0d of the write to %h", req_last, burst_beat, burst_addr));
          end
          if (burst_beat == 7) begin
            blocks[burst_addr] = burst_data;
            burst_beat = 0;
          end else begin
            burst_beat++;
          end
        end else begin
          if (burst_beat != 0) begin
            error($sformatf("read of %h inside beat %0d of the write to %h", req_addr, burst_beat, burst_addr));
            burst_beat = 0;
          end
          if (!req_last) begin
            error($sformatf("read of %h without last", req_addr));
          end
          begin
            read_t entry;
            longint due;
            due = cycle + longint'($urandom_range(latency_max, latency_min));
            if (due < last_due) begin
              due = last_due;
            end
            last_due = due;
            entry.tag = req_tag;
            entry.block = block_at(req_addr);
            entry.due = due;
            reads.push_back(entry);
          end
        end
      end
      burst_open <= burst_beat != 0;

      // RESPONSES, in order of the requests
      if (rsp_valid && rsp_ready) begin
        if (rsp_beat == 7) begin
          void'(reads.pop_front());
          rsp_beat = 0;
        end else begin
          rsp_beat++;
        end
      end
      if (reads.size() > 0 && reads[0].due <= cycle) begin
        rsp_valid <= 1'b1;
        rsp_tag <= reads[0].tag;
        rsp_data <= reads[0].block[256*rsp_beat +: 256];
        rsp_last <= rsp_beat == 7;
      end else begin
        rsp_valid <= 1'b0;
        rsp_last <= 1'b0;
      end

      // Ready is high in the first cycle after reset so that a waiting request goes at once
      req_ready <= after_reset || ($urandom_range(99) < ready_percent);
      after_reset = 1'b0;
    end
  end

endmodule
