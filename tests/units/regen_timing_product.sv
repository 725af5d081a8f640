// Black box for the regenerator's timing product in its boxed equivalence run
module regen_timing_product (
  input  logic [11:0] a,
  input  logic [16:0] b,
  output logic [28:0] p
);
endmodule
