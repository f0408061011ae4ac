// Small first-in first-out queue of flops with the head held in its own register.
module cdf_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 2,
  parameter bit LATE_POP = 1'b0     // head loads through a hold mux, for a pop that arrives late
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             full
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int BEHIND  = DEPTH - 1;                        // entries queued behind the head
  localparam int PTR_W   = (BEHIND > 1) ? $clog2(BEHIND) : 1;

  function automatic logic [PTR_W-1:0] next_ptr(logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(BEHIND - 1)) ? '0 : ptr + 1'b1;
  endfunction

  logic [COUNT_W-1:0] count;
  logic               behind_empty;
  logic               head_load;
  logic               behind_push;
  logic               behind_write;
  logic               behind_pop;
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [WIDTH-1:0]   behind [BEHIND];

  assign empty        = (count == '0);
  assign full         = (count == COUNT_W'(DEPTH));
  assign behind_empty = (count <= COUNT_W'(1));

  // Pop reaches only load enables and the few pointer flops, never a data select
  assign head_load   = pop || (empty && push);
  assign behind_pop  = pop && !behind_empty;
  assign behind_push = push && !(empty || ((count == COUNT_W'(1)) && pop));

  // Every push also writes the free entry at the write pointer, even when the data goes to the head, so the
  // entry clock gates see no pop. The pointer moves only for a real push behind the head.
  assign behind_write = push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      if (behind_pop) begin
        read_ptr <= next_ptr(read_ptr);
      end
      if (behind_push) begin
        write_ptr <= next_ptr(write_ptr);
      end
    end
  end

  // STORAGE
  // Banks 32 bits wide or more load through clock gates
  if (WIDTH >= 32) begin : g_gated
    for (genvar k = 0; k < BEHIND; k++) begin : g_behind
      cdf_load_register #(
        .WIDTH(WIDTH)
      ) u_entry (
        .clk    (clk),
        .scan_en(scan_en),
        .load   (behind_write && (write_ptr == PTR_W'(k))),
        .d      (push_data),
        .q      (behind[k])
      );
    end

    logic             head_gate;
    logic [WIDTH-1:0] head_next;

    // With a late pop the head's clock gate opens for any push or queued entry, and the pop only selects
    // between the new entry and the held one. A pop that empties the queue leaves the old head in place,
    // which no consumer reads while the queue is empty.
    if (LATE_POP) begin : g_hold
      assign head_gate = push || !behind_empty;
      assign head_next = head_load ? (behind_empty ? push_data : behind[read_ptr]) : head_data;
    end else begin : g_load
      assign head_gate = head_load;
      assign head_next = behind_empty ? push_data : behind[read_ptr];
    end

    cdf_load_register #(
      .WIDTH(WIDTH)
    ) u_head (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (head_gate),
      .d      (head_next),
      .q      (head_data)
    );
  end else begin : g_plain
    logic unused_scan_en;

    assign unused_scan_en = scan_en;

    always_ff @(posedge clk) begin
      for (int k = 0; k < BEHIND; k++) begin
        if (behind_write && (write_ptr == PTR_W'(k))) begin
          behind[k] <= push_data;
        end
      end
      if (head_load) begin
        head_data <= behind_empty ? push_data : behind[read_ptr];
      end
    end
  end

endmodule
