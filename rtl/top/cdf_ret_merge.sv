// Read-return merge of the slices' returns and the top's own completions into the host response.
module cdf_ret_merge #(
  parameter int NUM_SLICES = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // slice returns
  input  logic [NUM_SLICES-1:0]         ret_valid,
  input  logic [NUM_SLICES-1:0][4:0]    ret_rid,
  input  logic [NUM_SLICES-1:0][1:0]    ret_status,
  input  logic [NUM_SLICES-1:0][511:0]  ret_data,
  output logic [NUM_SLICES-1:0]         ret_credit,

  // completions from the top
  input  logic                          local_push,
  input  logic [2:0]                    local_opcode,
  input  logic [1:0]                    local_status,
  input  logic [7:0]                    local_tag,
  input  logic [63:0]                   local_data,
  output logic                          local_space,

  // FLUSH and DROP, one at a time
  input  logic                          barrier_start,
  input  logic                          barrier_drop,
  input  logic                          barrier_quiet,       // no host response, as for BIST
  input  logic [4:0]                    barrier_rid,
  output logic                          drop_done,

  // in-flight table
  output logic [4:0]                    lookup_rid,
  input  logic [7:0]                    lookup_tag,
  input  logic [2:0]                    lookup_opcode,
  output logic                          release_valid,
  output logic [4:0]                    release_rid,

  // host response
  output logic                          host_rsp_valid,
  input  logic                          host_rsp_ready,
  output logic [2:0]                    host_rsp_opcode,
  output logic [1:0]                    host_rsp_status,
  output logic [7:0]                    host_rsp_tag,
  output logic [511:0]                  host_rsp_data
);

  localparam int SOURCES = NUM_SLICES + 1;     // the top's own queue is the last source
  localparam int LOCAL   = NUM_SLICES;
  localparam int COLUMNS = (NUM_SLICES + 1) / 2; // column c holds slices c and c + COLUMNS

  // BARRIER STATE
  logic       barrier_active;
  logic       barrier_is_drop;
  logic       barrier_is_quiet;
  logic [4:0] barrier_id;
  logic [2:0] answered;
  logic       last_answer;

  assign last_answer = (answered == 3'(NUM_SLICES - 1));

  // SLICE RETURN REGISTERS
  // A slice spends most of the cycle reaching its pins, so its return fields are registered at the
  // spine before any merge logic sees them. The data is not copied here: it stays in the slice's own
  // ret_data register, which holds it until the slice sends again.
  logic [NUM_SLICES-1:0]             arrive_valid;
  logic [NUM_SLICES-1:0][4:0]        arrive_rid;
  logic [NUM_SLICES-1:0][1:0]        arrive_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= '0;
    end else begin
      arrive_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_rid <= ret_rid;
    arrive_status <= ret_status;
  end

  // SLICE QUEUES
  // Only the head's data is kept. It is taken from the port whenever nothing is queued or registered
  // ahead of the port, and again in the cycle after the head leaves. A slice has two credits, so
  // while a return waits behind the head the slice cannot send a third, and its ret_data register
  // still holds the second return's data until it has seen the credit.
  logic [NUM_SLICES-1:0]             write_ptr;
  logic [NUM_SLICES-1:0]             read_ptr;
  logic [NUM_SLICES-1:0][1:0]        count;
  logic [NUM_SLICES-1:0][1:0][4:0]   entry_rid;
  logic [NUM_SLICES-1:0][1:0][1:0]   entry_status;
  logic [NUM_SLICES-1:0][1:0]        entry_barrier;
  logic [NUM_SLICES-1:0][511:0]      head_data;
  logic [NUM_SLICES-1:0]             dequeue;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic         arriving_barrier;
    logic         data_load;
    logic         data_clk;
    logic [511:0] data;

    assign arriving_barrier = barrier_active && (arrive_rid[s] == barrier_id);

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic [4:0] rid;
      logic [1:0] status;
      logic       barrier;

      always_ff @(posedge clk) begin
        if (arrive_valid[s] && (write_ptr[s] == 1'(e))) begin
          rid <= arrive_rid[s];
          status <= arrive_status[s];
          barrier <= arriving_barrier;
        end
      end

      assign entry_rid[s][e]     = rid;
      assign entry_status[s][e]  = status;
      assign entry_barrier[s][e] = barrier;
    end

    // The load does not wait for ret_valid, which arrives late from the slice. An empty queue
    // reloads the port's old data when the slice sends nothing, which is harmless. The reload after
    // a head leaves is taken from the credit flop, which keeps the host's ready off the enable.
    assign data_load = ((count[s] == 2'd0) && !arrive_valid[s]) || ret_credit[s];

    cdf_clock_gate u_data_gate (
      .clk      (clk),
      .enable   (data_load),
      .scan_en  (scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= ret_data[s];
    end

    assign head_data[s] = data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr[s] <= 1'b0;
        read_ptr[s] <= 1'b0;
        count[s] <= '0;
        ret_credit[s] <= 1'b0;
      end else begin
        write_ptr[s] <= write_ptr[s] ^ arrive_valid[s];
        read_ptr[s] <= read_ptr[s] ^ dequeue[s];
        count[s] <= count[s] + 2'(arrive_valid[s]) - 2'(dequeue[s]);
        ret_credit[s] <= dequeue[s];
      end
    end
  end

  // LOCAL QUEUE
  logic             local_write_ptr;
  logic             local_read_ptr;
  logic [1:0]       local_count;
  logic [1:0][76:0] local_entry;
  logic             local_dequeue;
  logic [76:0]      local_head;

  for (genvar e = 0; e < 2; e++) begin : g_local
    logic        gated_clk;
    logic [76:0] fields;

    cdf_clock_gate u_gate (
      .clk      (clk),
      .enable   (local_push && (local_write_ptr == 1'(e))),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      fields <= {local_opcode, local_status, local_tag, local_data};
    end

    assign local_entry[e] = fields;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_write_ptr <= 1'b0;
      local_read_ptr <= 1'b0;
      local_count <= '0;
    end else begin
      local_write_ptr <= local_write_ptr ^ local_push;
      local_read_ptr <= local_read_ptr ^ local_dequeue;
      local_count <= local_count + 2'(local_push) - 2'(local_dequeue);
    end
  end

  assign local_space = (local_count != 2'd2);
  assign local_head  = local_entry[local_read_ptr];

  // ARBITRATION
  // The select is decided a cycle ahead from flops alone, on the assumption that the source it
  // names now is taken, so it can be placed with the head registers and the host's ready never
  // crosses the spine. A source that the host refuses is owed. Owed sources come first and are
  // held until taken, so a stalling host can delay a return but never starve it.
  logic [SOURCES-1:0] select;
  logic [SOURCES-1:0] owed;
  logic [SOURCES-1:0] has_head;      // head and its line ready in this cycle
  logic [SOURCES-1:0] offered;
  logic [SOURCES-1:0] request_next;
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] after_select;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] next_select;
  logic               can_load;
  logic               take;

  // A slice's head register is reloaded in its credit cycle, so the next return waits a cycle
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_request
    assign has_head[s]     = (count[s] != 2'd0) && !ret_credit[s];
    assign request_next[s] = !offered[s] && (arrive_valid[s] || (count[s] != 2'd0));
  end

  assign has_head[LOCAL]     = (local_count != 2'd0);
  assign request_next[LOCAL] = (local_count == 2'd2) || ((local_count == 2'd1) && !offered[LOCAL]);

  assign offered = select & has_head;

  assign candidates   = (|owed) ? owed : request_next;
  assign after_select = ~((select << 1) - 1'b1);
  assign masked       = candidates & after_select;

  always_comb begin
    if (|(select & owed)) begin
      next_select = select;
    end else if (|masked) begin
      next_select = masked & (~masked + 1'b1);
    end else begin
      next_select = candidates & (~candidates + 1'b1);
    end
  end

  assign can_load = !host_rsp_valid || host_rsp_ready;
  assign take     = can_load && (|offered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
      owed <= '0;
    end else begin
      select <= next_select;
      if (can_load) begin
        owed <= owed & ~offered;
      end else begin
        owed <= owed | offered;
      end
    end
  end

  // SELECTED RETURN
  logic [4:0]   selected_rid;
  logic [1:0]   selected_status;
  logic         selected_barrier;
  logic [511:0] selected_data;
  logic         from_slice;
  logic         early_answer;        // a FLUSH or DROP answer that is not the last one
  logic         absorbed;            // a barrier answer that the host does not see

  always_comb begin
    selected_rid = '0;
    selected_status = '0;
    selected_barrier = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int e = 0; e < 2; e++) begin
        if (select[s] && (read_ptr[s] == 1'(e))) begin
          selected_rid = selected_rid | entry_rid[s][e];
          selected_status = selected_status | entry_status[s][e];
          selected_barrier = selected_barrier | entry_barrier[s][e];
        end
      end
    end
  end

  // COLUMN MERGE
  // The line is merged in each column of slices, next to its two head registers, and only the
  // column's result crosses the spine. Each slice has a copy of its select flop that drives its
  // merge gates alone, so the copy can be placed with them instead of with the arbitration. The kit
  // cells are instantiated because synthesis would merge the copies into the select flops and
  // regroup the gates across columns. The merge works on inverted values, which the flops give
  // from their QN pins, so the gates need no inverters.
  logic [NUM_SLICES-1:0]       data_select_n;
  logic [COLUMNS-1:0][511:0]   column_data_n;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_data_select
    DFFHQNx1_ASAP7_75t_L u_copy (
      .CLK(clk),
      .D  (rst_n && next_select[s]),
      .QN (data_select_n[s])
    );
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    if (c + COLUMNS < NUM_SLICES) begin : g_pair
      for (genvar b = 0; b < 512; b++) begin : g_bit
        OA22x2_ASAP7_75t_L u_merge (
          .A1(data_select_n[c]),
          .A2(!head_data[c][b]),
          .B1(data_select_n[c + COLUMNS]),
          .B2(!head_data[c + COLUMNS][b]),
          .Y (column_data_n[c][b])
        );
      end
    end else begin : g_single
      assign column_data_n[c] = ~(head_data[c] & {512{!data_select_n[c]}});
    end
  end

  always_comb begin
    selected_data = '1;
    for (int c = 0; c < COLUMNS; c++) begin
      selected_data = selected_data & column_data_n[c];
    end
    selected_data = ~selected_data;
  end

  assign from_slice    = !select[LOCAL];
  assign early_answer  = from_slice && selected_barrier && !last_answer;
  assign absorbed      = from_slice && selected_barrier && (!last_answer || barrier_is_quiet);
  assign dequeue       = can_load ? offered[NUM_SLICES-1:0] : '0;
  assign local_dequeue = can_load && offered[LOCAL];

  assign lookup_rid = selected_rid;

  // The table entry is freed a cycle after its response is loaded. The select behind the rid
  // drives the whole data path, and the table's address hold cannot take it in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_rid <= '0;
    end else begin
      release_valid <= take && from_slice && !early_answer;
      release_rid <= selected_rid;
    end
  end

  // HOST RESPONSE REGISTER
  logic         response_load;
  logic         response_clk;
  logic [511:0] response_data_n;

  assign response_load = take && !absorbed;

  // The header shares the line's gate, which also opens in reset so that the header resets. The
  // host's ready then ends at one gate enable instead of every header flop.
  cdf_clock_gate u_response_gate (
    .clk      (clk),
    .enable   (response_load || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (from_slice) begin
      response_data_n[63:0] <= ~selected_data[63:0];
    end else begin
      response_data_n[63:0] <= ~local_head[63:0];
    end
  end

  // Header fields are reset so that no control output is unknown before the first response
  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      host_rsp_opcode <= '0;
      host_rsp_status <= '0;
      host_rsp_tag <= '0;
    end else if (from_slice) begin
      host_rsp_opcode <= lookup_opcode;
      host_rsp_status <= selected_status;
      host_rsp_tag <= lookup_tag;
    end else begin
      host_rsp_opcode <= local_head[76:74];
      host_rsp_status <= local_head[73:72];
      host_rsp_tag <= local_head[71:64];
    end
  end

  // A local completion selects no slice, so the upper data bits are already zero for it
  always_ff @(posedge response_clk) begin
    response_data_n[511:64] <= ~selected_data[511:64];
  end

  // Stored inverted, because the ASAP7 flops have a QN output only
  assign host_rsp_data = ~response_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rsp_valid <= 1'b0;
    end else if (take) begin
      host_rsp_valid <= !absorbed;
    end else if (host_rsp_ready) begin
      host_rsp_valid <= 1'b0;
    end
  end

  // BARRIER COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier_active <= 1'b0;
      barrier_is_drop <= 1'b0;
      barrier_is_quiet <= 1'b0;
      barrier_id <= '0;
      answered <= '0;
      drop_done <= 1'b0;
    end else begin
      drop_done <= 1'b0;
      if (barrier_start) begin
        barrier_active <= 1'b1;
        barrier_is_drop <= barrier_drop;
        barrier_is_quiet <= barrier_quiet;
        barrier_id <= barrier_rid;
        answered <= '0;
      end else if (take && from_slice && selected_barrier) begin
        answered <= answered + 3'd1;
        if (last_answer) begin
          barrier_active <= 1'b0;
          drop_done <= barrier_is_drop;
        end
      end
    end
  end

endmodule
