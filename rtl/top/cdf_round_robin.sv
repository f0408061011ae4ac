// Round-robin arbiter whose priority starts just above the last grant that was used.
module cdf_round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,      // the current grant was taken
  output logic [N-1:0] grant
);

  logic [N-1:0] above;               // positions after the last taken grant
  logic [N-1:0] masked;
  logic [N-1:0] first_masked;
  logic [N-1:0] first_any;

  assign masked       = request & above;
  assign first_masked = masked & (~masked + 1'b1);
  assign first_any    = request & (~request + 1'b1);
  assign grant        = (|masked) ? first_masked : first_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (advance && (|request)) begin
      above <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
