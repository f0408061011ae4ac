// Small first-in first-out queue of flops that shifts towards entry 0, so the head comes straight from a flop.
module cdf_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 2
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

  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] write_slot;          // entry that a push writes
  logic [WIDTH-1:0]   entry [DEPTH];

  assign empty     = (count == '0);
  assign full      = (count == COUNT_W'(DEPTH));
  assign head_data = entry[0];
  assign write_slot = pop ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // STORAGE
  // Entries 32 bits wide or more load through clock gates
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             take_push;
    logic             load;
    logic [WIDTH-1:0] next;

    assign take_push = push && (write_slot == COUNT_W'(k));
    assign load      = take_push || (pop && (COUNT_W'(k + 1) < count));

    if (k == DEPTH - 1) begin : g_last
      assign next = push_data;
    end else begin : g_inner
      assign next = take_push ? push_data : entry[k + 1];
    end

    if (WIDTH >= 32) begin : g_gated
      cdf_load_register #(
        .WIDTH(WIDTH)
      ) u_entry (
        .clk    (clk),
        .scan_en(scan_en),
        .load   (load),
        .d      (next),
        .q      (entry[k])
      );
    end else begin : g_plain
      logic unused_scan_en;

      assign unused_scan_en = scan_en;

      always_ff @(posedge clk) begin
        if (load) begin
          entry[k] <= next;
        end
      end
    end
  end

endmodule
