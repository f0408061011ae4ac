// Message crossbar between the slices, with a queue and credits for each message class.
module cdf_msg_xbar
  import cdf_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // from each slice's msg_out
  input  logic [NUM_SLICES-1:0]           src_valid,
  input  logic [NUM_SLICES-1:0][1:0]      src_class,
  input  logic [NUM_SLICES-1:0][2:0]      src_dst,
  input  logic [NUM_SLICES-1:0][MSG_W-1:0] src_data,
  output logic [NUM_SLICES-1:0][2:0]      src_credit,

  // to each slice's msg_in
  output logic [NUM_SLICES-1:0]           dst_valid,
  output logic [NUM_SLICES-1:0][1:0]      dst_class,
  output logic [NUM_SLICES-1:0][MSG_W-1:0] dst_data,
  input  logic [NUM_SLICES-1:0][2:0]      dst_credit
);

  localparam int CLASSES = 3;

  // Bits that every class leaves zero are not carried. UPD and FWD use [111:16], REL uses [68:23].
  localparam int WIDE_LSB   = 16;
  localparam int WIDE_W     = MSG_W - WIDE_LSB;
  localparam int NARROW_LSB = 23;
  localparam int NARROW_W   = 46;

  // INGRESS QUEUES
  // Two places per source and class. Places are written straight from the port and the head is
  // picked by the offer select below, so no place needs an input multiplexer.
  logic [NUM_SLICES-1:0][CLASSES-1:0]                  head_valid;
  logic [NUM_SLICES-1:0][CLASSES-1:0][2:0]             head_dst;
  logic [NUM_SLICES-1:0][CLASSES-1:0]                  read_ptr;
  logic [NUM_SLICES-1:0][CLASSES-1:0][1:0][WIDE_W-1:0] place_data;
  logic [NUM_SLICES-1:0][CLASSES-1:0]                  pop;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_source
    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      localparam int LSB = (c == int'(MSG_REL)) ? NARROW_LSB : WIDE_LSB;
      localparam int W   = (c == int'(MSG_REL)) ? NARROW_W : WIDE_W;

      logic       push;
      logic       write_ptr;
      logic [1:0] count;
      logic [1:0][2:0] dst;

      assign push = src_valid[s] && (src_class[s] == 2'(c));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_ptr <= 1'b0;
          read_ptr[s][c] <= 1'b0;
          count <= '0;
        end else begin
          write_ptr <= write_ptr ^ push;
          read_ptr[s][c] <= read_ptr[s][c] ^ pop[s][c];
          count <= count + 2'(push) - 2'(pop[s][c]);
        end
      end

      for (genvar e = 0; e < 2; e++) begin : g_place
        logic         place_clk;
        logic [2:0]   place_dst;
        logic [W-1:0] bits;

        cdf_clock_gate u_gate (
          .clk      (clk),
          .enable   (push && (write_ptr == 1'(e))),
          .scan_en  (scan_en),
          .gated_clk(place_clk)
        );

        always_ff @(posedge place_clk) begin
          place_dst <= src_dst[s];
          bits <= src_data[s][LSB +: W];
        end

        assign dst[e] = place_dst;
        assign place_data[s][c][e] = WIDE_W'(bits) << (LSB - WIDE_LSB);
      end

      assign head_valid[s][c] = (count != '0);
      assign head_dst[s][c]   = dst[read_ptr[s][c]];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          src_credit[s][c] <= 1'b0;
        end else begin
          src_credit[s][c] <= pop[s][c];
        end
      end
    end
  end

  // DESTINATION CREDITS
  // The slices' credit pulses come from flops at their edge and are counted in the cycle that they
  // arrive. The pulse crosses the spine and the send comes late from the arbitration, so the flag is
  // worked out from the old count and each of them gates one term.
  logic [NUM_SLICES-1:0][CLASSES-1:0][2:0] credits;
  logic [NUM_SLICES-1:0][CLASSES-1:0]      credit_ok;
  logic [NUM_SLICES-1:0][CLASSES-1:0]      sent;

  for (genvar d = 0; d < NUM_SLICES; d++) begin : g_credit
    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credits[d][c] <= (c == int'(MSG_UPD)) ? 3'd4 : 3'd2;   // a slice has four update places
          credit_ok[d][c] <= 1'b1;
        end else begin
          credits[d][c] <= credits[d][c] + 3'(dst_credit[d][c]) - 3'(sent[d][c]);
          credit_ok[d][c] <= dst_credit[d][c] || (credits[d][c] > 3'd1) || ((credits[d][c] == 3'd1) && !sent[d][c]);
        end
      end
    end
  end

  // SOURCE OFFER
  // Each source offers one head per cycle, chosen round robin among the classes whose destination
  // has a credit, so a class without credit never holds up another.
  logic [NUM_SLICES-1:0][CLASSES-1:0]    offer_class;
  logic [NUM_SLICES-1:0][NUM_SLICES-1:0] offer_dst;
  logic [NUM_SLICES-1:0][WIDE_W-1:0]     offer_data;
  logic [NUM_SLICES-1:0]                 taken;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_offer
    logic [CLASSES-1:0] sendable;

    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      assign sendable[c] = head_valid[s][c] && credit_ok[head_dst[s][c]][c];
    end

    cdf_round_robin #(
      .N(CLASSES)
    ) u_class_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(sendable),
      .advance(taken[s]),
      .grant  (offer_class[s])
    );

    always_comb begin
      offer_dst[s] = '0;
      offer_data[s] = '0;
      for (int c = 0; c < CLASSES; c++) begin
        if (offer_class[s][c]) begin
          offer_dst[s] = offer_dst[s] | (NUM_SLICES'(1) << head_dst[s][c]);
        end
        for (int e = 0; e < 2; e++) begin
          if (offer_class[s][c] && (read_ptr[s][c] == 1'(e))) begin
            offer_data[s] = offer_data[s] | place_data[s][c][e];
          end
        end
      end
    end

    assign pop[s] = taken[s] ? offer_class[s] : '0;
  end

  // DESTINATION ARBITRATION
  logic [NUM_SLICES-1:0][NUM_SLICES-1:0] grant;       // [destination][source]

  for (genvar d = 0; d < NUM_SLICES; d++) begin : g_destination
    logic [NUM_SLICES-1:0] request;

    for (genvar s = 0; s < NUM_SLICES; s++) begin : g_source
      assign request[s] = offer_dst[s][d];
    end

    cdf_round_robin #(
      .N(NUM_SLICES)
    ) u_source_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(request),
      .advance(1'b1),
      .grant  (grant[d])
    );
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      taken[s] = 1'b0;
      for (int d = 0; d < NUM_SLICES; d++) begin
        taken[s] = taken[s] | grant[d][s];
      end
    end
  end

  // OUTPUT REGISTERS
  for (genvar d = 0; d < NUM_SLICES; d++) begin : g_output
    logic [WIDE_W-1:0]  selected;
    logic [CLASSES-1:0] selected_class;
    logic [1:0]         class_code;
    logic               any_grant;
    logic               out_clk;
    logic [1:0]         out_class;
    logic [WIDE_W-1:0]  out_data_n;      // inverted, as the ASAP7 flops have a QN output only

    always_comb begin
      selected = '0;
      selected_class = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (grant[d][s]) begin
          selected = selected | offer_data[s];
          selected_class = selected_class | offer_class[s];
        end
      end
    end

    assign class_code = {selected_class[2], selected_class[1]};
    assign any_grant  = |grant[d];

    for (genvar c = 0; c < CLASSES; c++) begin : g_sent
      assign sent[d][c] = any_grant && selected_class[c];
    end

    cdf_clock_gate u_gate (
      .clk      (clk),
      .enable   (any_grant),
      .scan_en  (scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_class <= class_code;
      out_data_n <= ~selected;
    end

    assign dst_class[d] = out_class;
    assign dst_data[d]  = {~out_data_n, WIDE_LSB'(0)};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dst_valid[d] <= 1'b0;
      end else begin
        dst_valid[d] <= any_grant;
      end
    end
  end

endmodule
