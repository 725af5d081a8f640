// One carrier's intake in normal operation, with the history SRAM's write pins
// watched in every cycle
module history_write_check (
  input  logic        clk,
  input  logic        rst_n,

  // Decision stream
  input  logic        dec_valid,
  input  logic [4:0]  dec_symbol,
  input  logic [16:0] dec_phase,

  // Control
  input  logic [2:0]  slot,
  input  logic        carrier_enable,
  input  logic        aligned,
  input  logic        restart,
  input  logic        hist_request,

  // Memory test broadcast, unused while the select is low
  input  logic        mbist_enable,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_address,
  input  logic        mbist_background,
  input  logic        mbist_invert
);

  logic        dec_ready;
  logic        hist_have;
  logic [15:0] hist_data;
  logic        hist_anchor;
  logic [5:0]  anchor_high;
  logic        hist_valid;
  logic        full;
  logic        mbist_fail;
  logic        started = 1'b0;

  // Functional mode: no scan, no hold and no memory test
  nlic_intake u_intake (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .hold             (1'b0),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_symbol       (dec_symbol),
    .dec_phase        (dec_phase),
    .slot             (slot),
    .carrier_enable   (carrier_enable),
    .aligned          (aligned),
    .restart          (restart),
    .hist_request     (hist_request),
    .hist_have        (hist_have),
    .hist_data        (hist_data),
    .hist_anchor      (hist_anchor),
    .anchor_high      (anchor_high),
    .hist_valid       (hist_valid),
    .full             (full),
    .mbist_select     (1'b0),
    .mbist_enable     (mbist_enable),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_background (mbist_background),
    .mbist_invert     (mbist_invert),
    .mbist_fail       (mbist_fail)
  );

  // Reset in the first cycle, and again at any time after
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The macro writes at the edge that ends a cycle with A_MEN and A_WEN high,
  // so neither may be high together in a cycle in which the carrier is
  // disabled or a restart is made
  always_comb begin
    if (rst_n && (!carrier_enable || restart)) begin
      assert (!(u_intake.u_history.u_macro.A_MEN && u_intake.u_history.u_macro.A_WEN));
    end
  end

endmodule
