// Clock gate of the datapath check, which runs on one clock
module nlic_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The regenerator's gated registers carry their gate's enable in this check.
  // Those of the sequencer and the mixer load only while their gates are open.
  assign gated_clk = clk;

endmodule
