// Behavioural model of the ASAP7 flop with an inverted output, for the project's own simulations.
module DFFHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  always_ff @(posedge CLK) begin
    QN <= !D;
  end

endmodule
