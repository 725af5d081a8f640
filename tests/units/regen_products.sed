/^  logic signed \[23:0\] sum_q;$/a\
  logic        [28:0] timing_product;\
  logic signed [21:0] shaping_i;\
  logic signed [21:0] shaping_q;\
\
  regen_timing_product u_timing (.a (factor_short), .b (factor_long), .p (timing_product));\
  regen_shaping_product u_shaping_i (.a (tap_h), .b (point_i), .p (shaping_i));\
  regen_shaping_product u_shaping_q (.a (tap_h), .b (point_q), .p (shaping_q));
s/26'(factor_short \* factor_long)/26'(timing_product)/
s/24'(tap_h \* point_i)/24'(shaping_i)/
s/24'(tap_h \* point_q)/24'(shaping_q)/
