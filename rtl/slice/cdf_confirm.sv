// Two-line confirmation buffer: a fingerprint hit is checked against the stored bytes.
module cdf_confirm (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              load_valid,
  output logic              load_ready,
  input  logic [4:0]        load_rid,
  input  logic [39:0]       load_addr,
  input  logic [2:0]        load_home,
  input  logic [7:0]        load_set,
  input  logic [1:0]        load_way,
  input  logic [1:0]        load_index,
  input  logic [2:0]        load_class,
  input  logic [6:0]        load_size,
  input  logic [511:0]      load_bytes,

  input  logic [3:0]        entry_ptr_known,
  input  logic [3:0]        entry_claim_failed,
  input  logic [3:0][35:0]  entry_ptr,
  output logic [3:0]        release_mask,

  output logic [1:0]        fetch_start,
  output logic [1:0][35:0]  fetch_ptr,
  input  logic [1:0]        fetch_idle,
  input  logic              fetch_out_valid,
  input  logic [1:0]        fetch_out_id,
  input  logic [511:0]      fetch_out_bytes,

  output logic              upd_request,
  input  logic              upd_grant,
  output logic [4:0]        upd_rid,
  output logic [39:0]       upd_addr,
  output logic [2:0]        upd_home,
  output logic [7:0]        upd_set,
  output logic [1:0]        upd_way,
  output logic [35:0]       upd_ptr,
  output logic              commit_valid,
  output logic [1:0]        commit_index,

  output logic [1:0]        pack_request,
  input  logic [1:0]        pack_done,
  output logic [1:0][4:0]   line_rid,
  output logic [1:0][39:0]  line_addr,
  output logic [1:0][2:0]   line_home,
  output logic [1:0][7:0]   line_set,
  output logic [1:0][1:0]   line_way,
  output logic [1:0][2:0]   line_class,
  output logic [1:0][6:0]   line_size,
  output logic [1:0][511:0] line_bytes,

  output logic              stat_mismatch
);

  import cdf_pkg::*;

  typedef enum logic [2:0] {
    FREE,
    WAIT_PTR,
    FETCH,
    EQUAL,
    DIFFERENT
  } state_t;

  state_t [1:0]     state;
  logic [1:0][1:0]  line_index;

  // LOAD
  logic [1:0] free;
  logic [1:0] load;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      free[k] = (state[k] == FREE);
    end
    load[0] = load_valid && free[0];
    load[1] = load_valid && free[1] && !free[0];
  end

  assign load_ready = |free;

  for (genvar k = 0; k < 2; k++) begin : g_line
    logic line_clock;

    cdf_clock_gate u_line_gate (
      .clk      (clk),
      .enable   (load[k]),
      .scan_en  (scan_en),
      .gated_clk(line_clock)
    );

    logic [4:0]   stored_rid;
    logic [39:0]  stored_addr;
    logic [2:0]   stored_home;
    logic [7:0]   stored_set;
    logic [1:0]   stored_way;
    logic [1:0]   stored_index;
    logic [2:0]   stored_class;
    logic [6:0]   stored_size;
    logic [511:0] stored_bytes;

    always_ff @(posedge line_clock) begin
      stored_rid <= load_rid;
      stored_addr <= load_addr;
      stored_home <= load_home;
      stored_set <= load_set;
      stored_way <= load_way;
      stored_index <= load_index;
      stored_class <= load_class;
      stored_size <= load_size;
      stored_bytes <= load_bytes;
    end

    assign line_rid[k] = stored_rid;
    assign line_addr[k] = stored_addr;
    assign line_home[k] = stored_home;
    assign line_set[k] = stored_set;
    assign line_way[k] = stored_way;
    assign line_index[k] = stored_index;
    assign line_class[k] = stored_class;
    assign line_size[k] = stored_size;
    assign line_bytes[k] = stored_bytes;
  end

  // COMPARE
  logic [1:0] result_arrived;
  logic [1:0] result_here;               // the compare of the fetched bytes, a cycle after they arrived
  logic [1:0] class_same;
  logic [1:0] bytes_same;
  logic [1:0] same;
  logic [1:0] begin_fetch;
  logic [1:0] give_up;

  // The byte compare is registered before it reaches the release mask, because the mask feeds the
  // in-flight entry updates and their clock gates in the table. The class is compared from the pointer,
  // which is known from the fetch start to the result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_here <= '0;
    end else begin
      result_here <= result_arrived;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      class_same[k] <= (ptr_class(fetch_ptr[k]) == line_class[k]);
      bytes_same[k] <= (fetch_out_bytes == line_bytes[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      fetch_ptr[k] = entry_ptr[line_index[k]];
      result_arrived[k] = fetch_out_valid && (fetch_out_id == 2'(k)) && (state[k] == FETCH);
      same[k] = class_same[k] && bytes_same[k];
      give_up[k] = (state[k] == WAIT_PTR) && entry_claim_failed[line_index[k]];
      begin_fetch[k] = (state[k] == WAIT_PTR) && !entry_claim_failed[line_index[k]]
                       && entry_ptr_known[line_index[k]] && fetch_idle[k];
    end
  end

  assign fetch_start = begin_fetch;
  assign stat_mismatch = |(result_here & ~same);

  // Leaving the in-flight entry at once lets a waiting lookup of the same fingerprint go ahead
  always_comb begin
    release_mask = '0;
    for (int k = 0; k < 2; k++) begin
      if (give_up[k] || (result_here[k] && !same[k])) begin
        release_mask[line_index[k]] = 1'b1;
      end
    end
  end

  // UPDATE FOR A DUPLICATE
  logic [1:0] equal;
  logic       upd_pick;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      equal[k] = (state[k] == EQUAL);
    end
    upd_pick = !equal[0];
  end

  assign upd_request = |equal;
  assign upd_rid = line_rid[upd_pick];
  assign upd_addr = line_addr[upd_pick];
  assign upd_home = line_home[upd_pick];
  assign upd_set = line_set[upd_pick];
  assign upd_way = line_way[upd_pick];
  assign upd_ptr = fetch_ptr[upd_pick];
  assign commit_valid = upd_grant;
  assign commit_index = line_index[upd_pick];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pack_request[k] = (state[k] == DIFFERENT);
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
    end else begin
      for (int k = 0; k < 2; k++) begin
        case (state[k])
          FREE: begin
            if (load[k]) begin
              state[k] <= WAIT_PTR;
            end
          end
          WAIT_PTR: begin
            if (give_up[k]) begin
              state[k] <= DIFFERENT;
            end else if (begin_fetch[k]) begin
              state[k] <= FETCH;
            end
          end
          FETCH: begin
            if (result_here[k]) begin
              state[k] <= same[k] ? EQUAL : DIFFERENT;
            end
          end
          EQUAL: begin
            if (upd_grant && (upd_pick == 1'(k))) begin
              state[k] <= FREE;
            end
          end
          default: begin
            if (pack_done[k]) begin
              state[k] <= FREE;
            end
          end
        endcase
      end
    end
  end

endmodule
