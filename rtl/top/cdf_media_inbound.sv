// Response path of one media port, from the media-side intake through its two-clock FIFO to the core-side reader.
module cdf_media_inbound (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_clear,
  input  logic         read,
  output logic         complete,       // a whole response of eight beats is waiting
  output logic [7:0]   head_tag,
  output logic [255:0] rdata,

  input  logic         media_clk,
  input  logic         media_rst_n,
  input  logic         media_run,
  input  logic         media_drain,
  input  logic         media_clear,
  input  logic         read_issued,
  output logic         owed_zero,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [7:0]   rsp_tag,
  input  logic [255:0] rsp_data,

  input  logic         test_write,
  input  logic [5:0]   test_waddr,
  input  logic         test_winvert,
  input  logic         test_read,
  input  logic [5:0]   test_raddr,
  input  logic         test_rinvert,
  input  logic         test_clear,
  output logic [3:0]   test_fail
);

  function automatic logic [6:0] to_gray(logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray4(logic [3:0] gray);
    return {gray[3], gray[3] ^ gray[2], gray[3] ^ gray[2] ^ gray[1], gray[3] ^ gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [6:0] from_gray(logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // POINTERS CROSSING THE CLOCKS
  logic [3:0] write_gray;          // whole responses written
  logic [6:0] read_gray;

  // MEDIA SIDE INTAKE
  // Responses are eight beats each, so every response fills one aligned group of eight entries and
  // the header FIFO is indexed by the upper pointer bits.
  logic             ready_q;
  logic             take;
  logic             store;
  logic [2:0]       beat;
  logic [7:0]       owed;
  logic [6:0]       write_pointer;
  logic [6:0]       write_next;
  logic [6:0]       read_gray_sync;
  logic [6:0]       drained;
  logic             room;
  logic [7:0][7:0]  tag_store;

  assign rsp_ready = ready_q && media_rst_n && (media_run || media_drain);
  assign take      = rsp_valid && rsp_ready;
  assign store     = take && media_run;

  cdf_sync #(.WIDTH(7)) u_read_sync (
    .clk(media_clk),
    .d  (read_gray),
    .q  (read_gray_sync)
  );

  // The count lags by up to three beats, so four places stay free
  always_ff @(posedge media_clk) begin
    drained <= from_gray(read_gray_sync);
    room <= (write_pointer - drained) < 7'd60;
  end

  // While draining, every beat is taken and dropped
  always_ff @(posedge media_clk) begin
    if (!media_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (media_run && room) || media_drain;
    end
  end

  assign write_next = write_pointer + 7'd1;

  always_ff @(posedge media_clk) begin
    if (!media_rst_n || media_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (store) begin
      write_pointer <= write_next;
      write_gray <= write_next[6:3] ^ (write_next[6:3] >> 1);
    end
  end

  always_ff @(posedge media_clk) begin
    if (store && (beat == 3'd0)) begin
      tag_store[write_pointer[5:3]] <= rsp_tag;
    end
  end

  // Reads owed by the media controller, a count that a core reset leaves alone
  always_ff @(posedge media_clk) begin
    if (!media_rst_n) begin
      beat <= '0;
      owed <= '0;
    end else begin
      if (take) begin
        beat <= beat + 3'd1;
      end
      owed <= owed + {7'd0, read_issued} - {7'd0, take && (beat == 3'd7)};
    end
  end

  assign owed_zero = (owed == 8'd0);

  // FIFO
  logic [6:0] read_pointer;

  cdf_media_fifo u_fifo (
    .wclk        (media_clk),
    .wen         (store),
    .waddr       (write_pointer[5:0]),
    .wdata       (rsp_data),
    .test_write  (test_write),
    .test_waddr  (test_waddr),
    .test_winvert(test_winvert),
    .rclk        (clk),
    .rrst_n      (rst_n),
    .ren         (read),
    .raddr       (read_pointer[5:0]),
    .rdata       (rdata),
    .test_read   (test_read),
    .test_raddr  (test_raddr),
    .test_rinvert(test_rinvert),
    .test_clear  (test_clear),
    .test_fail   (test_fail)
  );

  // CORE SIDE READ POINTER
  logic [3:0] write_gray_sync;
  logic [3:0] filled_converted;
  logic [3:0] filled_delayed;
  logic [3:0] filled;

  cdf_sync #(.WIDTH(4)) u_write_sync (
    .clk(clk),
    .d  (write_gray),
    .q  (write_gray_sync)
  );

  // Two extra stages let a media reset reach the core state before its pointer jump does
  always_ff @(posedge clk) begin
    filled_converted <= from_gray4(write_gray_sync);
    filled_delayed <= filled_converted;
    filled <= filled_delayed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || core_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_pointer <= read_pointer + 7'd1;
      read_gray <= to_gray(read_pointer + 7'd1);
    end
  end

  // Deliveries start with the read pointer on a response boundary
  assign complete = (filled != read_pointer[6:3]);
  assign head_tag = tag_store[read_pointer[5:3]];

endmodule
