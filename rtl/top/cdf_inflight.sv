// In-flight request table with the address hold of reads and writes against outstanding writes.
module cdf_inflight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // T1 probe
  input  logic [39:0] probe_addr,
  input  logic        probe_write,       // the probed request is a write, so reads hold it too
  input  logic        probe_load,        // the probed request moves into T2 at this edge
  output logic        hazard,            // the request in T2 must wait for an outstanding one

  // T2 allocation
  input  logic        alloc,
  input  logic        alloc_write,
  input  logic        alloc_read,
  input  logic [39:0] alloc_addr,        // line address of the request in T2
  input  logic [7:0]  alloc_tag,
  input  logic [2:0]  alloc_opcode,
  output logic [4:0]  alloc_rid,
  output logic        full,
  output logic        empty,

  // completion
  input  logic [4:0]  lookup_rid,
  output logic [7:0]  lookup_tag,
  output logic [2:0]  lookup_opcode,
  input  logic        release_valid,
  input  logic [4:0]  release_rid
);

  // The table keeps a 12-bit fold of each line address. Two lines that share a fold hold each other
  // as if equal, which only delays the later one, and the entries need 28 fewer flops each.
  localparam int KEY_W = 12;

  function automatic logic [KEY_W-1:0] address_key(logic [39:0] addr);
    return addr[11:0] ^ addr[23:12] ^ addr[35:24] ^ {8'd0, addr[39:36]};
  endfunction

  logic [KEY_W-1:0]  probe_key;
  logic [KEY_W-1:0]  alloc_key;
  logic [31:0]       busy;
  logic [31:0]       writing;
  logic [31:0]       reading;
  logic [7:0]        entry_tag [32];
  logic [2:0]        entry_opcode [32];
  logic [5:0]        count;

  logic [31:0]       alloc_onehot;
  logic [31:0]       release_onehot;
  logic [31:0]       probe_match;
  logic [31:0]       held_match;         // outstanding writes that the request in T2 waits for

  assign probe_key = address_key(probe_addr);
  assign alloc_key = address_key(alloc_addr);

  // FREE ENTRY
  logic [31:0] free;

  assign free         = ~busy;
  assign alloc_onehot = free & (~free + 1'b1);

  always_comb begin
    alloc_rid = '0;
    for (int e = 0; e < 32; e++) begin
      if (alloc_onehot[e]) begin
        alloc_rid = 5'(e);
      end
    end
  end

  assign release_onehot = release_valid ? (32'd1 << release_rid) : '0;

  // OCCUPANCY
  assign full  = count[5];
  assign empty = (count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 6'(alloc) - 6'(release_valid);
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      writing <= '0;
      reading <= '0;
    end else begin
      busy <= (busy | (alloc ? alloc_onehot : '0)) & ~release_onehot;
      if (alloc) begin
        writing <= (writing & ~alloc_onehot) | (alloc_write ? alloc_onehot : '0);
        reading <= (reading & ~alloc_onehot) | (alloc_read ? alloc_onehot : '0);
      end
    end
  end

  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic        gated_clk;
    logic [KEY_W-1:0] key;
    logic [7:0]  tag;
    logic [2:0]  opcode;

    cdf_clock_gate u_gate (
      .clk      (clk),
      .enable   (alloc && alloc_onehot[e]),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      key <= alloc_key;
      tag <= alloc_tag;
      opcode <= alloc_opcode;
    end

    assign entry_tag[e]    = tag;
    assign entry_opcode[e] = opcode;
    assign probe_match[e]  = busy[e] && (writing[e] || (probe_write && reading[e])) && (key == probe_key);
  end

  // ADDRESS HOLD
  // Reads and writes wait for an outstanding write of their line, and a write also waits for an
  // outstanding read of it. A read can sit in its home's input queue, behind a flush for example,
  // while the later write's update reaches the home on the message path and would overtake it.
  // The probe runs in T1 against the table as it stands. An entry allocated by T2 at the edge where
  // the probed request moves up is not in the table yet, so it is added here from the T2 address.
  // The hold flag is kept in a flop of its own, with both of its next values reduced in parallel,
  // because it sits at the start of the T2 fire decision.
  logic [31:0] load_match;
  logic        same_as_t2;
  logic        same_blocks;
  logic        load_hazard;
  logic        keep_hazard;

  assign same_as_t2  = (probe_key == alloc_key);
  assign same_blocks = alloc && (alloc_write || (alloc_read && probe_write)) && same_as_t2;
  assign load_match  = probe_match & ~release_onehot;
  assign load_hazard = (|load_match) || same_blocks;
  assign keep_hazard = |(held_match & ~release_onehot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_match <= '0;
      hazard <= 1'b0;
    end else if (probe_load) begin
      held_match <= load_match | (same_blocks ? alloc_onehot : '0);
      hazard <= load_hazard;
    end else begin
      held_match <= held_match & ~release_onehot;
      hazard <= keep_hazard;
    end
  end

  // LOOKUP
  assign lookup_tag    = entry_tag[lookup_rid];
  assign lookup_opcode = entry_opcode[lookup_rid];

endmodule
