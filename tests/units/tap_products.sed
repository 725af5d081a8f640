s/^  assign common = 35'(basis_re) \* 35'(operand_sum);$/  tap_common_product u_common (.a (basis_re), .b (operand_sum), .p (common));/
s/^  assign cross_re = 35'(operand_im) \* 35'(factor_re);$/  tap_cross_product u_cross_re (.a (operand_im), .b (factor_re), .p (cross_re));/
s/^  assign cross_im = 35'(operand_re) \* 35'(factor_im);$/  tap_cross_product u_cross_im (.a (operand_re), .b (factor_im), .p (cross_im));/
