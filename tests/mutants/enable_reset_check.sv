// The sequencer beside its mutant 28, on the same inputs
module enable_reset_check (
  input  logic        clk,
  input  logic        rst_n,

  // Sequencer inputs
  input  logic        aligned,
  input  logic        comp_have,
  input  logic        out_room,
  input  logic [3:0]  in_place,
  input  logic        comp_valid,
  input  logic        comp_ready,
  input  logic        comp_mark,
  input  logic [3:0]  carrier_enable,
  input  logic        adapt,
  input  logic [15:0] timeout,
  input  logic [9:0]  delay,
  input  logic        delay_write,
  input  logic        mark_err_clear,
  input  logic        mbist_busy,
  input  logic        mbist_quiet,
  input  logic        mbist_restart,

  // Value of the mutant's enables in reset
  input  logic [3:0]  reset_value
);

  logic [2:0]  slot [2];
  logic        frame_run [2];
  logic        frame_start [2];
  logic        restart [2];
  logic [10:0] next_position [2];
  logic [5:0]  stage_on [2];
  logic [7:0]  live [2];
  logic [3:0]  carrier_on [2];
  logic [3:0]  lost [2];
  logic        update_on [2];
  logic [3:0]  waiting [2];
  logic        filled [2];
  logic        mark_err [2];

  logic        started = 1'b0;
  logic        reset_before = 1'b1;

  nlic_sequencer u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .aligned        (aligned),
    .comp_have      (comp_have),
    .out_room       (out_room),
    .in_place       (in_place),
    .comp_valid     (comp_valid),
    .comp_ready     (comp_ready),
    .comp_mark      (comp_mark),
    .carrier_enable (carrier_enable),
    .adapt          (adapt),
    .timeout        (timeout),
    .delay          (delay),
    .delay_write    (delay_write),
    .mark_err_clear (mark_err_clear),
    .mbist_busy     (mbist_busy),
    .mbist_quiet    (mbist_quiet),
    .mbist_restart  (mbist_restart),
    .slot           (slot[0]),
    .frame_run      (frame_run[0]),
    .frame_start    (frame_start[0]),
    .restart        (restart[0]),
    .next_position  (next_position[0]),
    .stage_on       (stage_on[0]),
    .live           (live[0]),
    .carrier_on     (carrier_on[0]),
    .lost           (lost[0]),
    .update_on      (update_on[0]),
    .waiting        (waiting[0]),
    .filled         (filled[0]),
    .mark_err       (mark_err[0])
  );

  nlic_sequencer_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .aligned        (aligned),
    .comp_have      (comp_have),
    .out_room       (out_room),
    .in_place       (in_place),
    .comp_valid     (comp_valid),
    .comp_ready     (comp_ready),
    .comp_mark      (comp_mark),
    .carrier_enable (carrier_enable),
    .adapt          (adapt),
    .timeout        (timeout),
    .delay          (delay),
    .delay_write    (delay_write),
    .mark_err_clear (mark_err_clear),
    .mbist_busy     (mbist_busy),
    .mbist_quiet    (mbist_quiet),
    .mbist_restart  (mbist_restart),
    .reset_value    (reset_value),
    .slot           (slot[1]),
    .frame_run      (frame_run[1]),
    .frame_start    (frame_start[1]),
    .restart        (restart[1]),
    .next_position  (next_position[1]),
    .stage_on       (stage_on[1]),
    .live           (live[1]),
    .carrier_on     (carrier_on[1]),
    .lost           (lost[1]),
    .update_on      (update_on[1]),
    .waiting        (waiting[1]),
    .filled         (filled[1]),
    .mark_err       (mark_err[1])
  );

  // Reset in the first cycle, and again at any time after
  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= !rst_n;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The delay line's aligned flag is reset low by the same reset, and nothing
  // can set it before the first clock edge after reset, so it is low in reset
  // and in the cycle that follows. LOOSE lets it rise in that cycle, and the
  // check must then fail.
  always_comb begin
`ifdef LOOSE
    if (!rst_n) begin
`else
    if (!rst_n || reset_before) begin
`endif
      assume (!aligned);
    end
  end

  // Every sequencer output that the rest of the block reads
  // The regenerators read carrier_on only together with frame_run (the tap
  // flag in slot 0 and the zero result in slot 7), so it is compared only while
  // a frame runs. EVERY_CYCLE compares it always, which must fail.
  always_comb begin
    assert (slot[0] == slot[1]);
    assert (frame_run[0] == frame_run[1]);
    assert (frame_start[0] == frame_start[1]);
    assert (restart[0] == restart[1]);
    assert (next_position[0] == next_position[1]);
    assert (stage_on[0] == stage_on[1]);
    assert (live[0] == live[1]);
    assert (lost[0] == lost[1]);
    assert (update_on[0] == update_on[1]);
    assert (waiting[0] == waiting[1]);
    assert (filled[0] == filled[1]);
    assert (mark_err[0] == mark_err[1]);
`ifdef EVERY_CYCLE
    assert (carrier_on[0] == carrier_on[1]);
`else
    if (frame_run[0]) begin
      assert (carrier_on[0] == carrier_on[1]);
    end
`endif
  end

endmodule
