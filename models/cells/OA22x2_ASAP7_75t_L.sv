// Behavioural model of the ASAP7 two-by-two OR-AND gate, for the project's own simulations.
module OA22x2_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 || A2) && (B1 || B2);

endmodule
