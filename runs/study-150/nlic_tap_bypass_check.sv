// Scratch check of the taps' write-to-read bypass, bound into every tap
module nlic_tap_bypass_check (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] slot,
  input logic       frame_run,
  input logic       kernel_issue,
  input logic       access_here,
  input logic       bypass,
  input logic       pending_update,
  input logic [1:0] pending_order,
  input logic [1:0] issue_order,
  input logic [17:0] pending_re,
  input logic [17:0] pending_im,
  input logic [17:0] word_re,
  input logic [17:0] word_im
);

  int bypassed = 0;
  int changed = 0;
  int accesses = 0;
  int errors = 0;

  // A pending sum must sit only in slots 0 to 2, of the order that the slot
  // reads, and never in an access slot
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (pending_update === 1'b1 && (slot > 3'd2 || pending_order !== slot[1:0])) begin
        errors++;
        $error("bypass check: sum of order %0d pending in slot %0d", pending_order, slot);
      end
      if (bypass === 1'b1 && access_here === 1'b1) begin
        errors++;
        $error("bypass check: bus access in slot %0d takes the pending sum", slot);
      end
      if (bypass === 1'b1 && kernel_issue === 1'b1) begin
        bypassed++;
        if (pending_re !== word_re || pending_im !== word_im)
          changed++;
      end
      if (access_here === 1'b1)
        accesses++;
    end
  end

  final
    $display("- bypass check %m: %0d kernel reads bypassed, %0d of them changed, %0d accesses, %0d errors", bypassed, changed, accesses, errors);

endmodule
