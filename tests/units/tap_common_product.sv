// Black box for the tap's common product in its boxed equivalence run
module tap_common_product (
  input  logic signed [15:0] a,
  input  logic signed [18:0] b,
  output logic signed [34:0] p
);
endmodule
