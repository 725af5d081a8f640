// Black box for the tap's two cross products in its boxed equivalence run
module tap_cross_product (
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [34:0] p
);
endmodule
