// Black box for the regenerator's shaping products in its boxed equivalence run
module regen_shaping_product (
  input  logic signed [11:0] a,
  input  logic signed [9:0]  b,
  output logic signed [21:0] p
);
endmodule
