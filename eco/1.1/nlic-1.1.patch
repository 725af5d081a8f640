diff -ruN a/rtl/nlic.sv b/rtl/nlic.sv
--- a/rtl/nlic.sv	2026-12-23 00:49:49.913849372 +0000
+++ b/rtl/nlic.sv	2026-12-22 23:58:52.710039968 +0000
@@ -86,6 +86,8 @@
   logic [3:0]                   mu1;
   logic [3:0]                   mu3;
   logic [3:0]                   mu5;
+  logic [3:0]                   boost3;
+  logic [3:0]                   boost5;
   logic [9:0]                   delay;
   logic                         delay_write;
   logic [15:0]                  timeout;
@@ -222,6 +224,8 @@
     .mu1            (mu1),
     .mu3            (mu3),
     .mu5            (mu5),
+    .boost3         (boost3),
+    .boost5         (boost5),
     .delay          (delay),
     .timeout        (timeout),
     .kp             (kp),
@@ -408,6 +412,8 @@
       .mu1           (mu1),
       .mu3           (mu3),
       .mu5           (mu5),
+      .boost3        (boost3),
+      .boost5        (boost5),
       .phi_kernel_re (phi_kernel_re),
       .phi_kernel_im (phi_kernel_im),
       .phi_update_re (phi_update_re),
diff -ruN a/rtl/nlic_regs.sv b/rtl/nlic_regs.sv
--- a/rtl/nlic_regs.sv	2026-12-23 00:49:49.914606751 +0000
+++ b/rtl/nlic_regs.sv	2026-12-22 23:58:52.708944366 +0000
@@ -51,6 +51,8 @@
   output logic [3:0]   mu1,
   output logic [3:0]   mu3,
   output logic [3:0]   mu5,
+  output logic [3:0]   boost3,
+  output logic [3:0]   boost5,
   output logic [9:0]   delay,
   output logic [15:0]  timeout,
   output logic [4:0]   kp,
@@ -189,7 +191,7 @@
       ADDRESS_CONFIG: register_value = {29'd0, TAPS_FIELD};
       ADDRESS_CONTROL: register_value = {23'd0, adapt, track_enable, carrier_enable};
       ADDRESS_STATUS: register_value = {17'd0, mark_err, filled, aligned, full, lost, waiting};
-      ADDRESS_STEP: register_value = {20'd0, mu5, mu3, mu1};
+      ADDRESS_STEP: register_value = {12'd0, boost5, boost3, mu5, mu3, mu1};
       ADDRESS_DELAY: register_value = {22'd0, delay};
       ADDRESS_TIMEOUT: register_value = {16'd0, timeout};
       ADDRESS_LOOP: register_value = {19'd0, ki, 3'd0, kp};
@@ -282,6 +284,8 @@
       mu1 <= 4'h8;
       mu3 <= 4'hA;
       mu5 <= 4'hC;
+      boost3 <= 4'h0;
+      boost5 <= 4'h0;
       delay <= 10'd600;
       timeout <= 16'd0;
       kp <= 5'h10;
@@ -297,6 +301,8 @@
           mu1 <= write_data[3:0];
           mu3 <= write_data[7:4];
           mu5 <= write_data[11:8];
+          boost3 <= write_data[15:12];
+          boost5 <= write_data[19:16];
         end
         ADDRESS_DELAY: begin
           delay <= delay_clamped;
diff -ruN a/rtl/nlic_tap.sv b/rtl/nlic_tap.sv
--- a/rtl/nlic_tap.sv	2026-12-23 00:49:49.915069016 +0000
+++ b/rtl/nlic_tap.sv	2026-12-22 23:58:52.712115855 +0000
@@ -17,10 +17,12 @@
   input  logic [2:0]         slot,
   input  logic               update_on,
 
-  // Step shifts of orders 1, 3 and 5
+  // Step shifts of orders 1, 3 and 5, and the step boosts of orders 3 and 5
   input  logic [3:0]         mu1,
   input  logic [3:0]         mu3,
   input  logic [3:0]         mu5,
+  input  logic [3:0]         boost3,
+  input  logic [3:0]         boost5,
 
   // Basis, order o at [16o+15:16o], stage TAP for the kernel and TAP+1 for the update
   input  logic [47:0]        phi_kernel_re,
@@ -85,12 +87,14 @@
 
   logic signed [20:0] product_re;
   logic signed [20:0] product_im;
+  logic        [13:0] product_low_re;
+  logic        [13:0] product_low_im;
   logic        [1:0]  product_order;
   logic               product_update;
-  logic        [3:0]  product_shift;
+  logic        [4:0]  product_shift;
 
-  logic signed [20:0] step_re;
-  logic signed [20:0] step_im;
+  logic signed [35:0] step_re;
+  logic signed [35:0] step_im;
   logic signed [17:0] current_re;
   logic signed [17:0] current_im;
   logic signed [17:0] updated_re;
@@ -212,23 +216,26 @@
   end
 
   // Final add
-  // Bits 13 to 0 of the product are never used, so only bits 34 to 14 are kept.
+  // The kernel term uses bits 34 to 15 of the product. A boosted update can
+  // shift it right by as little as 0, so bits 13 to 0 are kept for the update.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       product_re <= '0;
       product_im <= '0;
+      product_low_re <= '0;
+      product_low_im <= '0;
       product_order <= '0;
       product_update <= 1'b0;
       product_shift <= '0;
     end else begin
-      product_re <= 21'((35'(partial_re_low) + (35'(partial_re_high) <<< 8)) >>> 14);
-      product_im <= 21'((35'(partial_im_low) + (35'(partial_im_high) <<< 8)) >>> 14);
+      {product_re, product_low_re} <= 35'(partial_re_low) + (35'(partial_re_high) <<< 8);
+      {product_im, product_low_im} <= 35'(partial_im_low) + (35'(partial_im_high) <<< 8);
       product_order <= partial_order;
       product_update <= partial_update;
       case (partial_order)
-        2'd0: product_shift <= mu1;
-        2'd1: product_shift <= mu3;
-        default: product_shift <= mu5;
+        2'd0: product_shift <= 5'd15 + 5'(mu1);
+        2'd1: product_shift <= 5'd15 + 5'(mu3) - 5'(boost3);
+        default: product_shift <= 5'd15 + 5'(mu5) - 5'(boost5);
       endcase
     end
   end
@@ -237,10 +244,11 @@
   assign term_im = product_im[20:1];
 
   // Update step
-  // (u + 2^(s-1)) >>> s with s = 15 + mu is (u >>> s) plus bit s-1 of u, so the
-  // rounding bit enters the coefficient add as a carry.
-  assign step_re = product_re >>> product_shift;
-  assign step_im = product_im >>> product_shift;
+  // (u + 2^(s-1)) >>> s with s = 15 + mu - boost is (2u >>> s) halved plus its
+  // own bit 0, so the rounding bit enters the coefficient add as a carry. At
+  // s = 0 this gives u itself.
+  assign step_re = $signed({product_re, product_low_re, 1'b0}) >>> product_shift;
+  assign step_im = $signed({product_im, product_low_im, 1'b0}) >>> product_shift;
 
   always_comb begin
     case (product_order)
@@ -260,12 +268,12 @@
   end
 
   function automatic logic signed [17:0] add_step(input logic signed [17:0] coefficient,
-                                                  input logic signed [20:0] step);
-    logic signed [20:0] sum;
-    sum = 21'(coefficient) + 21'($signed(step[20:1])) + 21'(step[0]);
-    if (sum > 21'sd131071) begin
+                                                  input logic signed [35:0] step);
+    logic signed [36:0] sum;
+    sum = 37'(coefficient) + 37'($signed(step[35:1])) + 37'(step[0]);
+    if (sum > 37'sd131071) begin
       return 18'sh1FFFF;
-    end else if (sum < -21'sd131072) begin
+    end else if (sum < -37'sd131072) begin
       return -18'sh20000;
     end else begin
       return sum[17:0];
diff -ruN a/tb/nlic_tb.sv b/tb/nlic_tb.sv
--- a/tb/nlic_tb.sv	2026-12-23 00:49:49.915326218 +0000
+++ b/tb/nlic_tb.sv	2026-12-23 00:49:58.924540253 +0000
@@ -26,6 +26,7 @@
   localparam logic [11:0] CONTROL = 12'h008;
   localparam logic [11:0] STATUS = 12'h00C;
   localparam logic [11:0] STEP = 12'h010;
+  localparam string CASES = "tests/cases/1.1/";
   localparam logic [11:0] DELAY = 12'h014;
   localparam logic [11:0] TIMEOUT = 12'h018;
   localparam logic [11:0] LOOP = 12'h01C;
@@ -735,7 +736,7 @@
 
   task automatic shadow_check(input string when);
     reg_expect(CONTROL, 32'h0000_01FF, control_value, {"CONTROL ", when});
-    reg_expect(STEP, 32'h0000_0FFF, step_value, {"STEP ", when});
+    reg_expect(STEP, 32'h000F_FFFF, step_value, {"STEP ", when});
     reg_expect(DELAY, 32'h0000_03FF, delay_value, {"DELAY ", when});
     reg_expect(TIMEOUT, 32'h0000_FFFF, timeout_value, {"TIMEOUT ", when});
     reg_expect(LOOP, 32'h0000_1F1F, loop_value, {"LOOP ", when});
@@ -885,7 +886,7 @@
   endfunction
 
   task automatic load_case(input string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {CASES, name, "/"};
     if (!file_exists({folder, "counts.hex"}))
       abort({"no vectors in ", folder});
     for (int k = 0; k < 8; k++)
@@ -1111,9 +1112,12 @@
     apply_config();
   endtask
 
+  // The workload streams the convergence case, whose composite is a known
+  // kernel applied to the block's own basis, and then measures how far the
+  // order-5 coefficients have come towards that kernel from reset.
   task automatic run_workload();
     real msps;
-    setup_case("reference");
+    setup_case("convergence");
     stream_case(comp_total);
     check_status_end();
     msps = (clean_seen - 1) * 1000.0 / (clean_last_time - clean_first_time);
@@ -1121,6 +1125,53 @@
     $display("FIGURE msps %.3f", msps);
     if (msps < 16.6)
       fail($sformatf("sustained output rate %.3f MS/s is below 16.6", msps));
+    fifth_order_figure();
+  endtask
+
+  // Coefficients at the end of the convergence case
+  // kernel.hex and coef.hex list tap by tap, orders 1, 3 and 5, real then
+  // imaginary: the kernel that made the composite, and the model's
+  // coefficients after the case.
+  task automatic fifth_order_figure();
+    logic [17:0] kernel [30];
+    logic [17:0] expected [30];
+    int tags [30];
+    automatic int count = 6 * taps;
+    automatic real error = 0.0;
+    automatic real power = 0.0;
+    for (int k = 0; k < 30; k++) begin
+      kernel[k] = 'x;
+      expected[k] = 'x;
+    end
+    $readmemh({CASES, "convergence/kernel.hex"}, kernel, 0, count - 1);
+    $readmemh({CASES, "convergence/coef.hex"}, expected, 0, count - 1);
+    for (int k = 0; k < count; k++)
+      if ($isunknown(kernel[k]) || $isunknown(expected[k]))
+        abort("kernel.hex or coef.hex of the convergence case is incomplete");
+    for (int k = 0; k < count; k++)
+      tags[k] = push_read(coef_address(k / 6, (k % 6) / 2, k % 2));
+    for (int k = 0; k < count; k++) begin
+      automatic real value;
+      automatic real target;
+      ahb_wait(tags[k]);
+      if (ahb_kind[tags[k]] != OKAY)
+        fail($sformatf("coefficient read at %03h got %s", coef_address(k / 6, (k % 6) / 2, k % 2),
+                       kind_name(ahb_kind[tags[k]])));
+      else if (ahb_data[tags[k]] !== 32'($signed(expected[k])))
+        fail($sformatf("coefficient at %03h reads %08h after the convergence case, the model gives %08h",
+                       coef_address(k / 6, (k % 6) / 2, k % 2), ahb_data[tags[k]], 32'($signed(expected[k]))));
+      if ((k % 6) / 2 == 2) begin
+        value = real'($signed(ahb_data[tags[k]][17:0]));
+        target = real'($signed(kernel[k]));
+        error += (value - target) ** 2;
+        power += target ** 2;
+      end
+    end
+    if (power == 0.0)
+      abort("the convergence case's kernel has no order-5 term");
+    if (error < 1.0)
+      error = 1.0;
+    $display("FIGURE fifth_order_error_db %.2f", 10.0 * $log10(error / power));
   endtask
 
   // Junk samples and decisions come first, and must be dropped before the
@@ -1598,6 +1649,13 @@
     shadow_write(STEP, 32'h0000_0123);
     reg_expect(STEP, 32'h0000_0FFF, 32'h123, "STEP written at byte 3");
     reg_expect(STEP | 12'h001, 32'h0000_0FFF, 32'h123, "STEP read at byte 1");
+
+    // The boosts, and bits outside every field
+    reg_write(STEP, 32'hFFFF_FFFF);
+    shadow_write(STEP, 32'h000F_FFFF);
+    reg_expect(STEP, 32'hFFFF_FFFF, 32'h000F_FFFF, "STEP written with ones");
+    reg_write(STEP, 32'h0000_0123);
+    shadow_write(STEP, 32'h0000_0123);
     reg_expect(ID | 12'h002, 32'hFFFF_FFFF, ID_VALUE, "ID read at byte 2");
 
     // Back-to-back NONSEQ
