diff --git a/model/README.rst b/model/README.rst
index 962a35e..8f9974a 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -13,7 +13,7 @@ File                   Contents
 ``nlic_model.py``      The bit-exact model, its vector-folder reader and trace
 ``check_model.py``     Hand-computed values of each arithmetic step and the timing
                        rules (straight delay line, update count, restart, memory
-                       test)
+                       test, ``SAT``)
 ``scenario.py``        Four carriers through a tube model with memory, register
                        values as software would set them, and the cancellation
                        measurement
@@ -113,6 +113,28 @@ enables the carriers again, so the output resumes ``D`` samples after the
 marker on sample 4096. The testbench must wait for ``DONE`` before it offers
 that marker, because a sample taken during the test is dropped.
 
+Saturation flag
+---------------
+
+The model keeps release 2.2's ``SAT`` with the registers. Each update adds the
+step as the taps build it, clamped to 19 bits with the rounding bit as the
+carry, and sets ``SAT`` when that sum leaves the 18-bit range, so a clamped step
+that lands exactly on the other limit leaves it clear. The coefficient is the
+same as before in every case, so the cleaned streams do not change. A case
+write of ``STATUS`` with bit 15 set clears the flag before its sample's frame,
+a restart keeps it, and coefficient writes never set it. ``Block.saturations``
+lists the samples whose update saturated, and ``Block.status`` gives ``SAT``
+after each sample's update frame.
+
+``make_cases.py`` writes the first saturating update of each case into its
+``sat.hex``, as segment and sample ``n`` (both ``ffffffff`` when none
+saturates). From reset, with ``D`` the delay, ``SAT`` still reads 0 after ``n +
+D + 7`` frames of that segment and reads 1 after ``n + D + 8``, once the period
+after the last frame has reached slot 4. As written by ``make_cases.py``, every
+case of release 1.1 saturates within its first 102 samples (the reference
+case at sample 32), and of release 1.0's cases only the saturation case
+saturates.
+
 Releases
 --------
 
diff --git a/model/check_model.py b/model/check_model.py
index 0d2a5f6..aa3c256 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -53,6 +53,35 @@ check("update step, boost 2 on MU 2", model.update_step((1000, -200), (3000, 500
 check("update step, s = 1", model.update_step((1000, -200), (3000, 500), 0, 14), (1450000, -550000))
 check("update step, s = 0 takes the product whole", model.update_step((1000, -200), (3000, 500), 0, 15),
       (2900000, -1100000))
+# Coefficient add and SAT: the step is u >>> s clamped to 19 bits, the rounding bit comes in as
+# the carry, and SAT compares the 20-bit sum. With s = 1, u = 524288 clamps to 262143 with r = 0,
+# and u = -524289 to -262144 with r = 1, so each lands exactly on the other limit.
+check("add, plain step", model.coefficient_add(1000, -300 << 15, 15), (700, False))
+check("add, step rounded up by the carry", model.coefficient_add(5, 3 << 14, 15), (7, False))
+check("add, sum on the upper limit", model.coefficient_add(131070, 1 << 15, 15), (131071, False))
+check("add, sum one past the upper limit", model.coefficient_add(131071, 1 << 14, 15), (131071, True))
+check("add, saturating", model.coefficient_add(131000, 200 << 15, 15), (131071, True))
+check("add, saturating below", model.coefficient_add(-131000, -200 << 15, 15), (-131072, True))
+check("add, clamped step from the lower limit to the upper", model.coefficient_add(-131072, 524288, 1),
+      (131071, False))
+check("add, clamped step from the upper limit to the lower", model.coefficient_add(131071, -524289, 1),
+      (-131072, False))
+check("add, clamped step past the upper limit", model.coefficient_add(-131071, 524288, 1), (131071, True))
+
+# The add gives the Adaptation formulas' coefficient in every case
+generator = random.Random(3)
+differ = 0
+for _ in range(20000):
+    a = generator.randint(-131072, 131071)
+    e = (generator.randint(-131072, 131071), generator.randint(-131072, 131071))
+    p = (generator.randint(-32768, 32767), generator.randint(-32768, 32767))
+    mu, boost = generator.randint(0, 15), generator.randint(0, 15)
+    for part in range(2):
+        written, _ = model.coefficient_add(a, model.update_product(e, p)[part], 15 + mu - boost)
+        if written != model.sat(a + model.update_step(e, p, mu, boost)[part], 18):
+            differ += 1
+check("add against sat18(a + step), random updates", differ, 0)
+
 registers = model.Registers(2, "1.0")
 registers.write(model.ADDRESS_STEP, 0xFF40F)
 check("release 1.0 ignores the boosts", (registers.mu, registers.boost), ([15, 0, 4], [0, 0, 0]))
@@ -118,6 +147,26 @@ clean = model.Block(3).run(comp, decisions, config, [(2000, 0x028, 1, model.NO_R
 check("memory test refused: samples unlike the stream without it",
       (len(clean), sum(1 for a, b in zip(clean, unchanged) if a != b)), (len(unchanged), 0))
 
+# SAT on the delay line with a(3,0) written at its upper limit, whose updates saturate from sample 1
+# to sample 331. A write of 0x4000 to STATUS and a restart leave it, and 0x8000 clears it.
+comp, decisions, config = line_case(0x111)
+config = config[:-1] + [(0x108, 131071)] + config[-1:]
+events = [(1000, 0x00C, 0x4000, model.NO_RESUME), (2000, 0x014, 60, 0), (2500, 0x00C, 0x8000, model.NO_RESUME)]
+block = model.Block(3)
+block.run(comp, decisions, config, events, resume)
+sat_after = {(segment, n): value for segment, n, value in block.status}
+check("SAT: saturating updates", (block.saturations[0], block.saturations[-1], len(block.saturations)),
+      ((0, 1), (0, 331), 15))
+check("SAT after the updates of samples 0 and 1", (sat_after[(0, 0)], sat_after[(0, 1)]), (False, True))
+check("SAT after a write of 0x4000", sat_after[(0, 1000 - 40 - 7)], True)
+check("SAT after the restart", sat_after[(1, 0)], True)
+check("SAT before and after a write of 0x8000",
+      (sat_after[(1, 2500 - 2048 - 60 - 8)], sat_after[(1, 2500 - 2048 - 60 - 7)], block.registers.saturated),
+      (True, False, False))
+block = model.Block(3)
+block.run(comp, decisions, config[:-1] + [(0x008, 0x011)], [], [])
+check("SAT after a coefficient write at the limit with adaptation off", block.registers.saturated, False)
+
 failed = results.count(False)
 print(f"{results.count(True)} passed, {failed} failed")
 sys.exit(1 if failed else 0)
diff --git a/model/make_cases.py b/model/make_cases.py
index 5231f44..b8e5a25 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -15,6 +15,7 @@ import tables
 
 HEADER = "// Generated by model/make_cases.py"
 NO_RESUME = model.NO_RESUME
+NO_SATURATION = 0xFFFFFFFF
 CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
 MEMORY_TAPS = 2
 
@@ -73,6 +74,10 @@ def write_case(name, comp, decisions, config, events=(), resume=(), coef_out=Non
     write_words(folder / "resume.hex", [" ".join(f"{word:08x}" for word in b) for b in resume])
     counts = [len(comp)] + [len(d) for d in decisions] + [len(clean), len(config), len(events)]
     write_words(folder / "counts.hex", [f"{word:08x}" for word in counts])
+
+    # First update whose add saturates a coefficient, as segment and sample, for the bench's SAT checks
+    first = block.saturations[0] if block.saturations else (NO_SATURATION, NO_SATURATION)
+    write_words(folder / "sat.hex", [f"{first[0]:08x} {first[1]:08x}"])
     return clean, counts, saturations
 
 
diff --git a/model/nlic_model.py b/model/nlic_model.py
index e8cdff3..315d2aa 100644
--- a/model/nlic_model.py
+++ b/model/nlic_model.py
@@ -12,6 +12,7 @@ CARRIERS = 4
 WINDOW = 8
 POSITIONS = 2048
 ADDRESS_CONTROL = 0x008
+ADDRESS_STATUS = 0x00C
 ADDRESS_STEP = 0x010
 ADDRESS_DELAY = 0x014
 ADDRESS_TIMEOUT = 0x018
@@ -101,16 +102,27 @@ def kernel_term(a, p):
     return ((a[0] * p[0] - a[1] * p[1]) >> 15, (a[0] * p[1] + a[1] * p[0]) >> 15)
 
 
+def update_product(e, p):
+    return (e[0] * p[0] + e[1] * p[1], e[1] * p[0] - e[0] * p[1])
+
+
 def update_step(e, p, mu, boost=0):
     shift = 15 + mu - boost
-    u_re = e[0] * p[0] + e[1] * p[1]
-    u_im = e[1] * p[0] - e[0] * p[1]
+    u_re, u_im = update_product(e, p)
     if shift == 0:
         return (u_re, u_im)
     half = 1 << (shift - 1)
     return ((u_re + half) >> shift, (u_im + half) >> shift)
 
 
+def coefficient_add(a, u, shift):
+    """The taps' add of one part: the step u >>> s clamped to 19 bits, plus the rounding bit as the
+    carry. Returns the new coefficient and whether the add saturated."""
+    v = (2 * u) >> shift
+    total = a + sat(v >> 1, 19) + (v & 1)
+    return sat(total, 18), not -(1 << 17) <= total < (1 << 17)
+
+
 def phase_detector(d, s):
     return d[1] * s[0] - d[0] * s[1]
 
@@ -148,6 +160,7 @@ class Registers:
         self.modulation = [0] * CARRIERS
         self.coef = [[[0, 0] for _ in range(3)] for _ in range(memory_taps)]
         self.coef[0][0][0] = 32768
+        self.saturated = False
 
     def control(self):
         return self.enable | self.track << 4 | self.adapt << 8
@@ -155,7 +168,10 @@ class Registers:
     def write(self, address, data):
         address &= 0xFFC
         data &= 0xFFFFFFFF
-        if address == ADDRESS_CONTROL:
+        if address == ADDRESS_STATUS:
+            if data >> 15 & 1:
+                self.saturated = False
+        elif address == ADDRESS_CONTROL:
             self.enable = data & 0xF
             self.track = (data >> 4) & 0xF
             self.adapt = (data >> 8) & 1
@@ -269,6 +285,10 @@ class Block:
         self.observer = None
         self.updates = []
 
+        # Samples whose update saturated a coefficient, and SAT after each sample's update slot
+        self.saturations = []
+        self.status = []
+
     def run(self, comp, decisions, config, events, resume):
         """Play a case as the testbench does and return the cleaned samples in order."""
         for address, data in config:
@@ -475,14 +495,21 @@ class Block:
             if n >= 0:
                 e = error.pop(n)
                 if registers.adapt:
+                    saturated = False
                     for m in range(taps):
                         p_row = phi[n - m] if n - m >= -delay else ZERO_BASIS
                         for order in range(3):
-                            step = update_step(e, p_row[order], registers.mu[order], registers.boost[order])
+                            shift = 15 + registers.mu[order] - registers.boost[order]
+                            u = update_product(e, p_row[order])
                             a = registers.coef[m][order]
-                            a[0] = sat(a[0] + step[0], 18)
-                            a[1] = sat(a[1] + step[1], 18)
+                            for part in range(2):
+                                a[part], flag = coefficient_add(a[part], u[part], shift)
+                                saturated |= flag
                     self.updates.append((segment, n))
+                    if saturated:
+                        registers.saturated = True
+                        self.saturations.append((segment, n))
+                self.status.append((segment, n, registers.saturated))
         return output
 
 
diff --git a/rtl/nlic.sv b/rtl/nlic.sv
index d5d40e6..dc9c32f 100644
--- a/rtl/nlic.sv
+++ b/rtl/nlic.sv
@@ -78,6 +78,7 @@ module nlic #(
   logic                         filled;
   logic                         mark_err;
   logic                         mark_err_clear;
+  logic [MEMORY_TAPS-1:0]       tap_saturation;
 
   // Register fields
   logic [3:0]                   carrier_enable;
@@ -228,6 +229,7 @@ module nlic #(
     .aligned           (aligned),
     .filled            (filled),
     .mark_err          (mark_err),
+    .saturation        (|tap_saturation),
     .frame_start       (frame_start),
     .restart           (restart),
     .clean_valid       (clean_valid),
@@ -493,7 +495,8 @@ module nlic #(
       .coef_done     (coef_done[m]),
       .coef_rdata    (coef_rdata[18 * m +: 18]),
       .term_re       (term_re[20 * m +: 20]),
-      .term_im       (term_im[20 * m +: 20])
+      .term_im       (term_im[20 * m +: 20]),
+      .saturation    (tap_saturation[m])
     );
   end
 
diff --git a/rtl/nlic_regs.sv b/rtl/nlic_regs.sv
index 87c47d1..9c4133e 100644
--- a/rtl/nlic_regs.sv
+++ b/rtl/nlic_regs.sv
@@ -30,6 +30,7 @@ module nlic_regs #(
   input  logic         aligned,
   input  logic         filled,
   input  logic         mark_err,
+  input  logic         saturation,
   input  logic         frame_start,
   input  logic         restart,
   input  logic         clean_valid,
@@ -86,7 +87,7 @@ module nlic_regs #(
   localparam logic [9:0] ADDRESS_MBIST_CONTROL = 10'h00A;
   localparam logic [9:0] ADDRESS_MBIST_STATUS = 10'h00B;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4E4C_0002;
+  localparam logic [31:0] BLOCK_ID = 32'h4E4C_0003;
   localparam logic [2:0] TAPS_FIELD = 3'(MEMORY_TAPS);
 
   logic        request_seen;
@@ -108,6 +109,8 @@ module nlic_regs #(
   logic        coef_answer;
   logic [17:0] coef_value;
   logic [31:0] cleaned;
+  logic        saturation_clear;
+  logic        saturated;
 
   nlic_sync u_request_sync (
     .clk   (clk),
@@ -203,7 +206,7 @@ module nlic_regs #(
       ADDRESS_ID: register_value = BLOCK_ID;
       ADDRESS_CONFIG: register_value = {29'd0, TAPS_FIELD};
       ADDRESS_CONTROL: register_value = {23'd0, adapt, track_enable, carrier_enable};
-      ADDRESS_STATUS: register_value = {17'd0, mark_err, filled, aligned, full, lost, waiting};
+      ADDRESS_STATUS: register_value = {16'd0, saturated, mark_err, filled, aligned, full, lost, waiting};
       ADDRESS_STEP: register_value = {12'd0, boost5, boost3, mu5, mu3, mu1};
       ADDRESS_DELAY: register_value = {22'd0, delay};
       ADDRESS_TIMEOUT: register_value = {16'd0, timeout};
@@ -257,6 +260,21 @@ module nlic_regs #(
     end
   end
 
+  // Saturation flag
+  // A set wins over a clear in the same cycle, so that no saturation goes
+  // unseen. A restart leaves the flag.
+  assign saturation_clear = register_write & (address == ADDRESS_STATUS) & write_data[15];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else if (saturation) begin
+      saturated <= 1'b1;
+    end else if (saturation_clear) begin
+      saturated <= 1'b0;
+    end
+  end
+
   // Counters
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/nlic_tap.sv b/rtl/nlic_tap.sv
index b75d80a..65ccd9b 100644
--- a/rtl/nlic_tap.sv
+++ b/rtl/nlic_tap.sv
@@ -46,7 +46,10 @@ module nlic_tap #(
 
   // Kernel terms, (a p) >>> 15, valid in slots 3 to 5 for orders 1, 3 and 5
   output logic signed [19:0] term_re,
-  output logic signed [19:0] term_im
+  output logic signed [19:0] term_im,
+
+  // An update's add saturated in the cycle before
+  output logic               saturation
 );
 
   localparam logic signed [17:0] UNITY = 18'sd32768;
@@ -320,6 +323,28 @@ module nlic_tap #(
   assign updated_re = add_step(current_re, step_re, round_re);
   assign updated_im = add_step(current_im, step_im, round_im);
 
+  // Saturation flag
+  // The compare is the add's own, so a step clamped to 19 bits whose sum lands
+  // exactly on the other limit does not count as saturating. Only a sum that
+  // is written counts: an access write takes the word's place, although the
+  // two never meet.
+  function automatic logic saturates(input logic signed [17:0] coefficient,
+                                     input logic signed [18:0] step,
+                                     input logic round);
+    logic signed [19:0] sum;
+    sum = 20'(coefficient) + 20'(step) + 20'(round);
+    return (sum > 20'sd131071) | (sum < -20'sd131072);
+  endfunction
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturation <= 1'b0;
+    end else begin
+      saturation <= step_update & !access_write & (saturates(current_re, step_re, round_re) |
+                                                   saturates(current_im, step_im, round_im));
+    end
+  end
+
   // Coefficients
   // Each coefficient word has its own clock gate, opened by an update of its
   // order or by an access write to it. The two never meet, since updates land in
diff --git a/tb/bench.mk b/tb/bench.mk
index 9cbd086..3a9ce36 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -2,9 +2,10 @@
 
 BENCH_DIR := build/tb
 BENCH_BIN := $(BENCH_DIR)/obj/nlic_tb
-# The history and memory test probes reach inside the design, which the sign-off bench may not,
+# The history, memory test and SAT probes reach inside the design, which the sign-off bench may not,
 # so only make bench compiles them
-BENCH_SOURCES := tb/nlic_tb.sv tb/nlic_ahb_checker.sv tb/nlic_history_probe.sv tb/nlic_mbist_probe.sv
+BENCH_SOURCES := tb/nlic_tb.sv tb/nlic_ahb_checker.sv tb/nlic_history_probe.sv tb/nlic_mbist_probe.sv \
+  tb/nlic_sat_probe.sv
 BENCH_RTL ?= $(sort $(wildcard rtl/*.sv))
 BENCH_PERIOD_NS := 7.519
 BENCH_SECONDS := 120
@@ -34,6 +35,7 @@ BENCH_RUNS := \
   test=saturation \
   test=history_pins \
   test=step \
+  test=sat_probe \
   test=mbist_pass \
   test=mbist_faults \
   test=mbist_pattern \
diff --git a/tb/nlic_sat_probe.sv b/tb/nlic_sat_probe.sv
new file mode 100644
index 0000000..2470748
--- /dev/null
+++ b/tb/nlic_sat_probe.sv
@@ -0,0 +1,142 @@
+// Probes of SAT at the taps' coefficient add and at the register file
+// The sign-off bench may not reach inside the design, so only make bench
+// compiles this file.
+
+// Tap probe, bound into every tap. Between the edges it marks whether the
+// cycle's update add saturates, from the add's operands and the compare of
+// the specification: coefficient, clamped step and rounding bit summed, and
+// the sum outside the 18-bit range.
+module nlic_tb_tap_sat_probe #(
+  parameter int TAP = 0
+) (
+  input logic               clk,
+  input logic               step_update,
+  input logic signed [17:0] current_re,
+  input logic signed [17:0] current_im,
+  input logic signed [18:0] step_re,
+  input logic signed [18:0] step_im,
+  input logic               round_re,
+  input logic               round_im
+);
+
+  function automatic logic outside(input logic signed [17:0] coefficient, input logic signed [18:0] step,
+                                   input logic round);
+    automatic int sum = int'(coefficient) + int'(step) + (round ? 1 : 0);
+    return sum > 131071 || sum < -131072;
+  endfunction
+
+  initial
+    nlic_tb.sat_tap_probes++;
+
+  always @(negedge clk) begin
+    automatic int cycle = nlic_tb.clk_cycle;
+    automatic logic saturates = step_update === 1'b1
+                                && (outside(current_re, step_re, round_re) || outside(current_im, step_im, round_im));
+    nlic_tb.sat_add_cycle[TAP][cycle % 4] = saturates ? cycle : -1;
+  end
+
+endmodule
+
+bind nlic_tap nlic_tb_tap_sat_probe #(
+  .TAP (TAP)
+) u_sat_probe (
+  .clk         (clk),
+  .step_update (step_update),
+  .current_re  (current_re),
+  .current_im  (current_im),
+  .step_re     (step_re),
+  .step_im     (step_im),
+  .round_re    (round_re),
+  .round_im    (round_im)
+);
+
+// Register file probe. Between the edges of cycle X it compares the SAT
+// register with the reference, which rises in X when an add saturated in
+// X - 2 and falls in X after a STATUS write with bit 15 served in X - 1
+// without a set. A STATUS read served in X must return the reference of X.
+module nlic_tb_regs_sat_probe (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        scan_en,
+  input logic        access_start,
+  input logic        write,
+  input logic        register_write,
+  input logic        coefficient_address,
+  input logic [9:0]  address,
+  input logic [31:0] write_data,
+  input logic [31:0] read_data,
+  input logic        saturated
+);
+
+  localparam logic [9:0] ADDRESS_STATUS = 10'h003;
+  localparam int ERRORS_SHOWN = 10;
+
+  logic valid = 1'b0;
+  logic read_pending = 1'b0;
+  logic read_expected = 1'b0;
+
+  initial
+    nlic_tb.sat_regs_probes++;
+
+  task automatic mismatch(input string message);
+    nlic_tb.sat_errors++;
+    if (nlic_tb.sat_errors == 1)
+      nlic_tb.sat_first_error = message;
+    if (nlic_tb.sat_errors <= ERRORS_SHOWN)
+      $display("SAT probe: %s (at %t)", message, $time);
+  endtask
+
+  // After a shift the flip-flops hold scan data, so the reference waits for
+  // the next core reset
+  always @(negedge clk) begin
+    automatic int cycle = nlic_tb.clk_cycle;
+    automatic logic set = 1'b0;
+    automatic logic clear = register_write === 1'b1 && address == ADDRESS_STATUS && write_data[15] === 1'b1;
+    for (int m = 0; m < nlic_tb.sat_tap_probes; m++)
+      if (nlic_tb.sat_add_cycle[m][(cycle + 3) % 4] == cycle - 1)
+        set = 1'b1;
+
+    if (rst_n !== 1'b1) begin
+      nlic_tb.sat_reference = 1'b0;
+      valid = 1'b1;
+      read_pending = 1'b0;
+    end else if (scan_en !== 1'b0) begin
+      valid = 1'b0;
+      read_pending = 1'b0;
+    end else if (valid) begin
+      if (read_pending) begin
+        nlic_tb.sat_reads++;
+        if (read_data[15] !== read_expected)
+          mismatch($sformatf("a STATUS read served in cycle %0d returned SAT %b, expected %b", cycle - 1,
+                             read_data[15], read_expected));
+      end
+      read_pending = access_start === 1'b1 && write === 1'b0 && coefficient_address === 1'b0
+                     && address == ADDRESS_STATUS;
+      read_expected = nlic_tb.sat_reference;
+
+      nlic_tb.sat_cycles++;
+      if (saturated !== nlic_tb.sat_reference)
+        mismatch($sformatf("SAT %b in cycle %0d, expected %b", saturated, cycle, nlic_tb.sat_reference));
+      if (set && clear)
+        nlic_tb.sat_meets++;
+      if (set && !nlic_tb.sat_reference)
+        nlic_tb.sat_rises++;
+      nlic_tb.sat_reference = set || (nlic_tb.sat_reference && !clear);
+    end
+  end
+
+endmodule
+
+bind nlic_regs nlic_tb_regs_sat_probe u_sat_probe (
+  .clk                 (clk),
+  .rst_n               (rst_n),
+  .scan_en             (scan_en),
+  .access_start        (access_start),
+  .write               (write),
+  .register_write      (register_write),
+  .coefficient_address (coefficient_address),
+  .address             (address),
+  .write_data          (write_data),
+  .read_data           (read_data),
+  .saturated           (saturated)
+);
diff --git a/tb/nlic_tb.sv b/tb/nlic_tb.sv
index 9adb1a3..89d823c 100644
--- a/tb/nlic_tb.sv
+++ b/tb/nlic_tb.sv
@@ -26,7 +26,7 @@ module nlic_tb;
   localparam logic [11:0] CONTROL = 12'h008;
   localparam logic [11:0] STATUS = 12'h00C;
   localparam logic [11:0] STEP = 12'h010;
-  localparam string CASES = "tests/cases/1.1/";
+  localparam string CASES = "1.1/";
   localparam logic [11:0] DELAY = 12'h014;
   localparam logic [11:0] TIMEOUT = 12'h018;
   localparam logic [11:0] LOOP = 12'h01C;
@@ -39,12 +39,17 @@ module nlic_tb;
   localparam logic [11:0] PERIOD = 12'h048;
   localparam logic [11:0] SHAPE = 12'h04C;
   localparam logic [11:0] COEF = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'h4E4C_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4E4C_0003;
+
+  // Release 1.0's cases, whose STEP has no boosts, lie in the case folder
+  // itself
+  localparam string CASES_UNBOOSTED = "";
 
   // Status fields
   localparam int STATUS_ALIGNED = 12;
   localparam int STATUS_FILLED = 13;
   localparam int STATUS_MARK_ERR = 14;
+  localparam int STATUS_SAT = 15;
 
   // Transfer types
   localparam logic [1:0] IDLE = 2'b00;
@@ -63,7 +68,10 @@ module nlic_tb;
   localparam logic [31:0] NONE = 32'hFFFF_FFFF;
 
   // Run settings
+  // The cases are read from tests/cases under the folder that the runs start
+  // in, unless +cases names another
   string test_name = "";
+  string case_folder = "tests/cases/";
   int seed = 1;
   real period_ns = 7.519;
   real hclk_period_ns = 20.0;
@@ -213,6 +221,14 @@ module nlic_tb;
   logic [31:0] event_words [4 * EVENTS_MAX];
   logic [31:0] resume_words [4 * EVENTS_MAX];
 
+  // The model's first saturating update, as segment and sample
+  logic [31:0] sat_words [2];
+
+  // SAT known to be set by an earlier part of the run, and the rounds of
+  // STATUS clears made
+  logic sat_held = 1'b0;
+  int status_rounds = 0;
+
   int comp_total = 0;
   int dec_total [CARRIERS];
   int clean_total = 0;
@@ -705,6 +721,7 @@ module nlic_tb;
   endfunction
 
   function automatic void shadow_reset();
+    sat_held = 1'b0;
     control_value = '0;
     step_value = 32'h0CA8;
     delay_value = 600;
@@ -887,9 +904,9 @@ module nlic_tb;
     return 1'b1;
   endfunction
 
-  task automatic load_case(input string name);
-    string folder = {CASES, name, "/"};
-    if (!file_exists({folder, "counts.hex"}))
+  task automatic load_case(input string name, input string root = CASES);
+    string folder = {case_folder, root, name, "/"};
+    if (!file_exists({folder, "counts.hex"}) || !file_exists({folder, "sat.hex"}))
       abort({"no vectors in ", folder});
     for (int k = 0; k < 8; k++)
       counts[k] = NONE;
@@ -911,6 +928,13 @@ module nlic_tb;
       if (dec_total[c] > DECISIONS_MAX)
         abort({"case too large for the bench: ", name});
 
+    sat_words[0] = 'x;
+    sat_words[1] = 'x;
+    $readmemh({folder, "sat.hex"}, sat_words);
+    if ($isunknown(sat_words[0]) || $isunknown(sat_words[1]))
+      abort({"incomplete ", folder, "sat.hex"});
+    if (sat_words[0] != NONE && sat_words[0] != 32'h0)
+      abort({"the first saturating update of ", name, " is not in its first segment"});
     $readmemh({folder, "comp.hex"}, comp_word, 0, comp_total - 1);
     $readmemh({folder, "clean.hex"}, clean_word, 0, clean_total - 1);
     if (config_total > 0)
@@ -931,8 +955,12 @@ module nlic_tb;
     if (comp_total == 0 || !comp_word[0][24])
       abort({"first composite sample of ", name, " is not marked"});
     $display("case %s: %0d samples, decisions %0d %0d %0d %0d, %0d cleaned, %0d writes, %0d events",
-             name, comp_total, dec_total[0], dec_total[1], dec_total[2], dec_total[3], clean_total,
+             folder, comp_total, dec_total[0], dec_total[1], dec_total[2], dec_total[3], clean_total,
              config_total, event_total);
+    if (sat_words[0] == NONE)
+      $display("no update of the case saturates in the model");
+    else
+      $display("the update of sample %0d is the first to saturate in the model", sat_words[1]);
   endtask
 
   // A case writes only mapped registers, and every write gets OKAY
@@ -989,6 +1017,7 @@ module nlic_tb;
 
   int segment_start = 0;
   int segment_cleaned = 0;
+  int segment_number = 0;
 
   // Stream rewinds to sample 0 of the case; the caller makes sure that no
   // valid is pending.
@@ -1003,6 +1032,7 @@ module nlic_tb;
     clean_limit = compare;
     segment_start = next_marker(0);
     segment_cleaned = 0;
+    segment_number = 0;
     for (int c = 0; c < CARRIERS; c++) begin
       dec_next[c] = 0;
       dec_accepted[c] = 0;
@@ -1041,18 +1071,27 @@ module nlic_tb;
 
     end else if (addr == DELAY) begin
       automatic int expected = expected_cleaned(sample);
+      automatic logic sat;
       wait_cleaned(expected, "cleaned samples of the segment never all arrived");
+      wait_clk(16);
+      sat = sat_expected(sample - segment_start);
+      sat_expect(sat, $sformatf("SAT before the restart at sample %0d", sample));
       @(negedge clk);
       for (int c = 0; c < CARRIERS; c++)
         dec_run[c] = 1'b0;
       reg_write(DELAY, data);
       shadow_write(DELAY, data);
 
+      // No frame runs before the next marker
+      sat_expect(sat, $sformatf("SAT right after the restart at sample %0d", sample));
+      sat_held = sat;
+
       // Decisions left pending are taken and dropped before the next marker
       for (int c = 0; c < CARRIERS; c++)
         `WAIT_UNTIL(!dec_valid[c], 20000, "a pending decision was never taken after the restart")
       segment_start = next_marker(sample);
       segment_cleaned = clean_seen;
+      segment_number++;
       @(negedge clk);
       for (int c = 0; c < CARRIERS; c++) begin
         if (block != NONE && resume_words[4 * block + c] != NONE)
@@ -1101,16 +1140,98 @@ module nlic_tb;
 
   task automatic check_status_end();
     logic [31:0] status;
+    logic sat;
     reg_read(STATUS, status);
     if (!status[STATUS_ALIGNED] || !status[STATUS_FILLED] || status[7:4] != 4'h0)
       fail($sformatf("STATUS %08h after streaming: ALIGNED, FILLED expected and no LOST", status));
     if (status[STATUS_MARK_ERR] != (false_mark >= 0))
       fail($sformatf("STATUS %08h: MARK_ERR %b, expected %b", status, status[STATUS_MARK_ERR], false_mark >= 0));
+    sat = sat_expected(comp_accepted - segment_start);
+    if (status[STATUS_SAT] != sat)
+      fail($sformatf("STATUS %08h after streaming: SAT %b, the model gives %b", status, status[STATUS_SAT], sat));
+    sat_held = sat;
+
+    // Clears, with MARK_ERR set by the false marker and SAT by the boosted
+    // updates. A write of 0 clears neither. Even rounds then clear SAT alone
+    // and MARK_ERR alone, odd rounds MARK_ERR alone and both at once.
     if (false_mark >= 0) begin
-      reg_write(STATUS, 32'h1 << STATUS_MARK_ERR);
-      reg_read(STATUS, status);
-      if (status[STATUS_MARK_ERR])
-        fail("MARK_ERR does not clear when written with 1");
+      if (!sat)
+        abort("the STATUS clears need SAT set");
+      status_write(32'h0, 1'b1, 1'b1);
+      if (status_rounds % 2 == 0) begin
+        status_write(32'h8000, 1'b1, 1'b0);
+        status_write(32'h4000, 1'b0, 1'b0);
+      end else begin
+        status_write(32'h4000, 1'b0, 1'b1);
+        status_write(32'hC000, 1'b0, 1'b0);
+      end
+      status_rounds++;
+      sat_held = 1'b0;
+    end
+  endtask
+
+  // STATUS written with the streams at rest, then MARK_ERR and SAT read back
+  task automatic status_write(input logic [31:0] data, input logic mark_err, input logic sat);
+    logic [31:0] status;
+    reg_write(STATUS, data);
+    reg_read(STATUS, status);
+    if (status[STATUS_MARK_ERR] != mark_err || status[STATUS_SAT] != sat)
+      fail($sformatf("STATUS %08h after a write of %08h: MARK_ERR %b SAT %b, expected %b %b", status, data,
+                     status[STATUS_MARK_ERR], status[STATUS_SAT], mark_err, sat));
+  endtask
+
+  // SAT from the model
+  // Once J frames of a segment have run and the period after the last has
+  // reached slot 4, SAT holds the updates of samples up to J - D - 8. It also
+  // keeps what an earlier part of the run left in it (sat_held).
+  function automatic logic sat_due(input int frames);
+    if (sat_words[0] == NONE)
+      return 1'b0;
+    if (int'(sat_words[0]) != segment_number)
+      return int'(sat_words[0]) < segment_number;
+    return frames - delay_value - 8 >= int'(sat_words[1]);
+  endfunction
+
+  function automatic logic sat_expected(input int frames);
+    return sat_held || sat_due(frames);
+  endfunction
+
+  task automatic sat_expect(input logic expected, input string name);
+    logic [31:0] status;
+    reg_read(STATUS, status);
+    if (status[STATUS_SAT] !== expected)
+      fail($sformatf("%s: STATUS %08h, SAT expected %b", name, status, expected));
+  endtask
+
+  // SAT read while the case streams. Between the issue and the answer the
+  // frames run lie between those that the cleaned samples show and those
+  // accepted, and the model must give the same SAT for both.
+  task automatic sat_expect_streaming(input string name);
+    automatic int least = clean_seen + delay_value + PIPELINE_TAIL - 1;
+    automatic logic expected = sat_expected(least);
+    logic [31:0] status;
+    reg_read(STATUS, status);
+    if (sat_expected(comp_accepted - segment_start) != expected)
+      abort({name, ": SAT read while the model's first saturating update may be under way"});
+    if (status[STATUS_SAT] !== expected)
+      fail($sformatf("%s: STATUS %08h, SAT expected %b", name, status, expected));
+  endtask
+
+  // SAT around the model's first saturating update, of sample n, with the
+  // composite held: still 0 after n + D + 7 frames, and 1 after one more
+  task automatic sat_first_update(input int marker);
+    if (sat_words[0] == NONE)
+      abort("the case has no saturating update");
+    for (int frames = int'(sat_words[1]) + delay_value + 7; frames <= int'(sat_words[1]) + delay_value + 8;
+         frames++) begin
+      @(negedge clk);
+      comp_stop = marker + frames;
+      wait_accepted(comp_stop, "composite samples stopped being accepted");
+      wait_processed(frames);
+      $display("SAT expected %b after %0d frames, with the update of sample %0d %s", sat_expected(frames), frames,
+               sat_words[1], sat_due(frames) ? "made" : "not yet made");
+      sat_expect(sat_expected(frames), $sformatf("SAT after %0d frames, with the update of sample %0d %s", frames,
+                                                 sat_words[1], sat_due(frames) ? "made" : "not yet made"));
     end
   endtask
 
@@ -1118,8 +1239,8 @@ module nlic_tb;
 
   logic [31:0] read_value;
 
-  task automatic setup_case(input string name);
-    load_case(name);
+  task automatic setup_case(input string name, input string root = CASES);
+    load_case(name, root);
     shadow_reset();
     reset_both();
     reg_expect(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
@@ -1159,8 +1280,8 @@ module nlic_tb;
       kernel[k] = 'x;
       expected[k] = 'x;
     end
-    $readmemh({CASES, "convergence/kernel.hex"}, kernel, 0, count - 1);
-    $readmemh({CASES, "convergence/coef.hex"}, expected, 0, count - 1);
+    $readmemh({case_folder, CASES, "convergence/kernel.hex"}, kernel, 0, count - 1);
+    $readmemh({case_folder, CASES, "convergence/coef.hex"}, expected, 0, count - 1);
     for (int k = 0; k < count; k++)
       if ($isunknown(kernel[k]) || $isunknown(expected[k]))
         abort("kernel.hex or coef.hex of the convergence case is incomplete");
@@ -1237,6 +1358,8 @@ module nlic_tb;
       dec_gate[c] = marks_accepted;
       dec_stop[c] = dec_total[c];
     end
+    sat_first_update(preamble);
+    @(negedge clk);
     comp_stop = limit;
     wait_accepted(limit, "composite samples stopped being accepted");
     wait_cleaned(expected, "cleaned samples stopped arriving");
@@ -1315,6 +1438,17 @@ module nlic_tb;
     reg_write(CONTROL, 32'h00F);
     shadow_write(CONTROL, 32'h00F);
 
+    // SAT with adaptation off
+    // The step stage works on every product, kernel slots included, and only
+    // the update strobe keeps its output from the flag. MU_5 = 0 with
+    // BOOST_5 = 15 passes the kernel products of orders 1 and 3 on unshifted,
+    // clamped to 19 bits, so SAT must stay 0 through both rounds. STEP does not
+    // reach the cleaned stream while ADAPT is off.
+    status_write(32'h8000, 1'b0, 1'b0);
+    sat_held = 1'b0;
+    reg_write(STEP, 32'h000F_0004);
+    shadow_write(STEP, 32'h000F_0004);
+
     // Small composite, symbols at 16 mod 32
     comp_total = length;
     event_total = 0;
@@ -1361,6 +1495,7 @@ module nlic_tb;
                        clean_mismatches - mismatches_before));
       end
     end
+    sat_expect(1'b0, "SAT after the tie rounds, streamed with ADAPT off and order 5 unshifted");
   endtask
 
   task automatic run_rates();
@@ -1848,6 +1983,11 @@ module nlic_tb;
     // Coefficients with a starved carrier
     wait_accepted(comp_stop, "samples stopped being accepted");
     wait_processed(comp_stop);
+
+    // Fill 11 left a(1,m) at +131071 (imaginary) and a(3,m) at -131072
+    // (real) in every tap, and with no carrier every update since has had a
+    // step of 0. A sum exactly on a limit does not saturate.
+    sat_expect(1'b0, "SAT after updates of step 0 on coefficients at the limits");
     reg_write(CONTROL, 32'h101);
     @(negedge clk);
     comp_stop = 600;
@@ -1864,7 +2004,7 @@ module nlic_tb;
     wait_accepted(comp_total, "samples stopped being accepted");
     wait_cleaned(limit, "cleaned samples stopped arriving");
     stream_settle();
-    reg_expect(STATUS, 32'h0000_700F, 32'h3000, "STATUS after the delay line run");
+    reg_expect(STATUS, 32'h0000_F00F, 32'h3000, "STATUS after the delay line run");
     coef_check("after the delay line run");
     shadow_check("at the end");
   endtask
@@ -2121,6 +2261,7 @@ module nlic_tb;
     @(negedge clk);
     comp_stop = limit;
     wait_cleaned(150, "no cleaned samples before the first core reset");
+    sat_expect_streaming("SAT before the first core reset");
     core_reset_in_flight(1'b1, 0);
 
     // Second reset, read open late
@@ -2378,6 +2519,19 @@ module nlic_tb;
     wait_cleaned(required_cleaned, "cleaned samples stopped arriving");
     stream_settle();
     check_status_end();
+
+    // With the streams at rest no update can set SAT again, so an AHB reset
+    // that cleared it would show
+    if (!sat_held)
+      abort("the AHB reset at rest needs SAT set");
+    ahb_drain();
+    @(negedge hclk);
+    ahb_reset_request = 1'b1;
+    repeat (3) @(posedge hclk);
+    @(negedge hclk);
+    ahb_reset_request = 1'b0;
+    @(posedge hclk);
+    sat_expect(1'b1, "SAT after an AHB reset with the streams at rest");
   endtask
 
   // Short AHB reset right after a transfer
@@ -2487,14 +2641,19 @@ module nlic_tb;
       pulses_done++;
   endtask
 
+  // The stream is release 1.0's reference case in full, whose STEP has no
+  // boosts and whose updates never saturate in the model, so SAT must read 0
+  // all through it
   task automatic run_ahb_pulse();
     automatic int limit;
-    setup_case("reference");
+    setup_case("reference", CASES_UNBOOSTED);
     if (event_total != 0)
       abort("the reference case has events");
+    if (sat_words[0] != NONE)
+      abort("the unboosted reference case saturates in the model");
     reg_read(CONFIG, read_value);
     taps = int'(read_value[2:0]);
-    limit = comp_total < 4000 ? comp_total : 4000;
+    limit = comp_total;
     required_cleaned = expected_cleaned(limit);
     stream_start(required_cleaned);
     @(negedge clk);
@@ -2504,6 +2663,7 @@ module nlic_tb;
     // A large TIMEOUT never fires at this traffic, so the streams stay exact
     for (int round = 0; round < 4; round++) begin
       ahb_pulse_after_transfer(round);
+      sat_expect_streaming($sformatf("SAT after hresetn pulse %0d", round));
       wait_clk(50 + pick(100));
     end
     if (pulses_done != 4)
@@ -2513,6 +2673,10 @@ module nlic_tb;
     reg_write(TIMEOUT, 32'h0);
     shadow_write(TIMEOUT, 32'h0);
 
+    for (int quarter = 1; quarter < 4; quarter++) begin
+      wait_cleaned(required_cleaned * quarter / 4, "cleaned samples stopped arriving");
+      sat_expect_streaming($sformatf("SAT after %0d cleaned samples", clean_seen));
+    end
     wait_accepted(limit, "composite samples stopped being accepted");
     wait_cleaned(required_cleaned, "cleaned samples stopped arriving");
     stream_settle();
@@ -3992,16 +4156,23 @@ module nlic_tb;
   // event's sample. The stream restarts at the next marker as after a DELAY
   // write; the CONTROL write that follows in the case is made before it.
   task automatic mbist_event(input int sample, input logic [31:0] data, input logic [31:0] block);
+    logic sat;
     if (!data[0] || control_value[8:0] != 9'h0)
       abort("the bench makes only a memory test that CONTROL allows");
     wait_cleaned(expected_cleaned(sample), "cleaned samples of the segment never all arrived");
+    wait_clk(16);
+    sat = sat_expected(sample - segment_start);
+    sat_expect(sat, $sformatf("SAT before the memory test at sample %0d", sample));
     mbist_arm();
     reg_write(MBIST_CONTROL, data);
     mbist_finish($sformatf("test before sample %0d", sample));
+    sat_expect(sat, $sformatf("SAT after the memory test at sample %0d", sample));
+    sat_held = sat;
     for (int c = 0; c < CARRIERS; c++)
       `WAIT_UNTIL(!dec_valid[c], 20000, "a pending decision was never taken after the test")
     segment_start = next_marker(sample);
     segment_cleaned = clean_seen;
+    segment_number++;
     @(negedge clk);
     for (int c = 0; c < CARRIERS; c++) begin
       if (block != NONE && resume_words[4 * block + c] != NONE)
@@ -4020,6 +4191,84 @@ module nlic_tb;
     required_cleaned = clean_total;
   endtask
 
+  // SAT at its cycles
+  // The probes in nlic_sat_probe.sv mark each cycle in which a tap's add
+  // saturates and hold a reference of SAT beside the register file's, with
+  // the set two cycles after the add and a set winning over a clear in the
+  // same cycle. They compare the two in every cycle of every run, and each
+  // STATUS read against the reference.
+  localparam int SAT_TAPS = 8;
+  localparam int SAT_CLEARS_MAX = 400;
+
+  int sat_tap_probes = 0;
+  int sat_regs_probes = 0;
+  int sat_add_cycle [SAT_TAPS][4];
+  logic sat_reference = 1'b0;
+  int sat_cycles = 0;
+  int sat_errors = 0;
+  int sat_rises = 0;
+  int sat_meets = 0;
+  int sat_reads = 0;
+  string sat_first_error = "";
+
+  initial
+    for (int m = 0; m < SAT_TAPS; m++)
+      for (int k = 0; k < 4; k++)
+        sat_add_cycle[m][k] = -1;
+
+  // The saturation case saturates in most updates. STATUS writes of 0x8000
+  // at shifting times go on while it streams, until one is served in a cycle
+  // in which a set reaches SAT. A flattened design has no tap or register
+  // file to bind the probes to, and +sat_probe_optional then lets the run go
+  // on with a fixed number of clears, checking no cycle and saying so.
+  localparam int SAT_CLEARS_BLIND = 40;
+
+  task automatic run_sat_probe();
+    automatic int clears = 0;
+    automatic logic probes_off;
+    logic [31:0] status;
+
+    setup_case("saturation");
+    probes_off = sat_tap_probes == 0 && sat_regs_probes == 0;
+    if (!(probes_off && $test$plusargs("sat_probe_optional")) && (sat_tap_probes != taps || sat_regs_probes != 1))
+      abort($sformatf("%0d tap and %0d register file SAT probes with %0d taps (make bench compiles the probes)",
+                      sat_tap_probes, sat_regs_probes, taps));
+    else if (probes_off)
+      $display("no SAT probes (+sat_probe_optional): neither the cycle of a set nor a set meeting a clear is checked");
+    if (event_total != 0)
+      abort("the saturation case has events");
+    stream_start(clean_total);
+    @(negedge clk);
+    comp_stop = comp_total;
+    wait_cleaned(100, "no cleaned samples before the first clear");
+    while ((probes_off ? clears < SAT_CLEARS_BLIND : sat_meets == 0 && clears < SAT_CLEARS_MAX)
+           && clean_seen < clean_total - 200) begin
+      wait_clk(clears % 8);
+      reg_write(STATUS, 32'h8000);
+      clears++;
+      reg_read(STATUS, status);
+    end
+    $display("%0d STATUS clears, %0d of them in the cycle of a set; SAT rose %0d times, %0d STATUS reads checked",
+             clears, sat_meets, sat_rises, sat_reads);
+    if (!probes_off) begin
+      if (sat_meets == 0)
+        fail($sformatf("none of %0d STATUS clears met a set in the same cycle", clears));
+      else
+        sat_expect(1'b1, "SAT right after a clear met a set");
+    end
+
+    wait_accepted(comp_total, "composite samples stopped being accepted");
+    wait_cleaned(clean_total, "cleaned samples stopped arriving");
+    stream_settle();
+    if (!probes_off)
+      sat_expect(sat_reference, "SAT at the end of the case");
+    reg_write(STATUS, 32'h8000);
+    sat_expect(1'b0, "SAT after a clear at the end of the case");
+    if (!probes_off && sat_rises == 0)
+      fail("SAT never rose from 0, so the cycle of a set was not checked");
+    required_cleaned = clean_total;
+  endtask
+
   // Run result
 
   int required_cleaned = 0;
@@ -4029,6 +4278,9 @@ module nlic_tb;
     $display("AHB: %0d OKAY, %0d ERROR, %0d IDLE or BUSY, %0d reset cycles, most wait states %0d, %0d protocol faults",
              ahb_okays, ahb_errors, ahb_idles, ahb_reset_cycles, ahb_wait_max, ahb_violations);
     $display("core reset cycles checked at the stream ports: %0d", reset_checked);
+    if (sat_regs_probes > 0)
+      $display("SAT probe: %0d cycles and %0d STATUS reads checked, %0d mismatches", sat_cycles, sat_reads,
+               sat_errors);
   endtask
 
   // Random sources of a seed
@@ -4082,6 +4334,7 @@ module nlic_tb;
         "history": run_history();
         "reenable": run_named_case("reenable");
         "saturation": run_named_case("saturation");
+        "sat_probe": run_sat_probe();
         "history_pins": history_restart_writes();
         "step": run_step();
         default: abort({"run ", run_name, " is in no thread"});
@@ -4123,7 +4376,7 @@ module nlic_tb;
     case (name)
       "workload", "stalls", "ahb": run_thread = 0;
       "core_reset", "stream_release", "ahb_reset", "ahb_pulse", "restart": run_thread = 1;
-      "rates", "history", "reenable", "saturation", "history_pins", "step": run_thread = 2;
+      "rates", "history", "reenable", "saturation", "sat_probe", "history_pins", "step": run_thread = 2;
       "mbist_pass", "mbist_faults", "mbist_pattern", "mbist_refused", "mbist_restart": run_thread = 3;
       "mbist_writes", "mbist_output", "mbist_resets", "mbist_first", "mbist_bus": run_thread = 4;
       default: abort({"unknown test ", name});
@@ -4151,6 +4404,9 @@ module nlic_tb;
       test_name = "workload";
     void'($value$plusargs("seed=%d", seed));
     seed_all(seed);
+    if ($value$plusargs("cases=%s", case_folder) && case_folder.len() > 0
+        && case_folder[case_folder.len() - 1] != "/")
+      case_folder = {case_folder, "/"};
     $display("test %s, seed %0d, clk %.3f ns, hclk %.3f ns", test_name, seed, period_ns, hclk_period_ns);
 
     // Both resets fall before the first clock edge, so that every
@@ -4180,6 +4436,8 @@ module nlic_tb;
       fail($sformatf("only %0d cleaned samples were checked, %0d needed", clean_seen, required_cleaned));
     if (ahb_okays == 0)
       fail("no AHB transfer completed");
+    if (sat_errors > 0)
+      fail($sformatf("%0d SAT probe mismatches, the first: %s", sat_errors, sat_first_error));
     report();
     if (failures == 0)
       $display("BENCH PASS");
diff --git a/tests/cases/1.1/convergence/sat.hex b/tests/cases/1.1/convergence/sat.hex
new file mode 100644
index 0000000..5140c67
--- /dev/null
+++ b/tests/cases/1.1/convergence/sat.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py
+00000000 00000065
diff --git a/tests/cases/1.1/mbist_restart/sat.hex b/tests/cases/1.1/mbist_restart/sat.hex
new file mode 100644
index 0000000..4c231b1
--- /dev/null
+++ b/tests/cases/1.1/mbist_restart/sat.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py
+00000000 00000023
diff --git a/tests/cases/1.1/rates/sat.hex b/tests/cases/1.1/rates/sat.hex
new file mode 100644
index 0000000..9d893b1
--- /dev/null
+++ b/tests/cases/1.1/rates/sat.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py
+00000000 00000018
diff --git a/tests/cases/1.1/reenable/sat.hex b/tests/cases/1.1/reenable/sat.hex
new file mode 100644
index 0000000..5f8d7ac
--- /dev/null
+++ b/tests/cases/1.1/reenable/sat.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py
+00000000 00000040
diff --git a/tests/cases/1.1/reference/sat.hex b/tests/cases/1.1/reference/sat.hex
new file mode 100644
index 0000000..dd8c9e5
--- /dev/null
+++ b/tests/cases/1.1/reference/sat.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py
+00000000 00000020
diff --git a/tests/cases/1.1/restart/sat.hex b/tests/cases/1.1/restart/sat.hex
new file mode 100644
index 0000000..df5b581
--- /dev/null
+++ b/tests/cases/1.1/restart/sat.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py
+00000000 00000042
diff --git a/tests/cases/1.1/saturation/sat.hex b/tests/cases/1.1/saturation/sat.hex
new file mode 100644
index 0000000..13c1c77
--- /dev/null
+++ b/tests/cases/1.1/saturation/sat.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py
+00000000 00000000
diff --git a/tests/cases/1.1/step/sat.hex b/tests/cases/1.1/step/sat.hex
new file mode 100644
index 0000000..cc80331
--- /dev/null
+++ b/tests/cases/1.1/step/sat.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py
+00000000 0000002d
diff --git a/tests/cases/rates/sat.hex b/tests/cases/rates/sat.hex
new file mode 100644
index 0000000..c9993ab
--- /dev/null
+++ b/tests/cases/rates/sat.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py
+ffffffff ffffffff
diff --git a/tests/cases/reenable/sat.hex b/tests/cases/reenable/sat.hex
new file mode 100644
index 0000000..c9993ab
--- /dev/null
+++ b/tests/cases/reenable/sat.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py
+ffffffff ffffffff
diff --git a/tests/cases/reference/sat.hex b/tests/cases/reference/sat.hex
new file mode 100644
index 0000000..c9993ab
--- /dev/null
+++ b/tests/cases/reference/sat.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py
+ffffffff ffffffff
diff --git a/tests/cases/restart/sat.hex b/tests/cases/restart/sat.hex
new file mode 100644
index 0000000..c9993ab
--- /dev/null
+++ b/tests/cases/restart/sat.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py
+ffffffff ffffffff
diff --git a/tests/cases/saturation/sat.hex b/tests/cases/saturation/sat.hex
new file mode 100644
index 0000000..13c1c77
--- /dev/null
+++ b/tests/cases/saturation/sat.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py
+00000000 00000000
