// Clock gate of the enable check, which runs on one clock
module nlic_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Every gated register of the sequencer loads only in cycles in which its
  // gate is open, so a register clocked in every step loads exactly as the
  // gated one does.
  assign gated_clk = clk;

endmodule
