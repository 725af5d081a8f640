// The mixer framed by the sequencer, with a register that loads the cosine in
// every cycle beside it, as mutant 90 does
module cosine_check (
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

  // Mixer inputs other than the frame signals
  input  logic        restart,
  input  logic        mix_on,
  input  logic        detect_on,
  input  logic [55:0] b_i,
  input  logic [55:0] b_q,
  input  logic [47:0] amp,
  input  logic [127:0] freq,
  input  logic [3:0]  track_enable,
  input  logic [4:0]  kp,
  input  logic [4:0]  ki,
  input  logic [11:0] d_i,
  input  logic [11:0] d_q
);

  logic [2:0]         slot;
  logic               frame_run;
  logic               load;
  logic signed [11:0] every_cycle;
  logic               started = 1'b0;

  nlic_sequencer u_sequencer (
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
    .slot           (slot),
    .frame_run      (frame_run),
    .frame_start    (),
    .restart        (),
    .next_position  (),
    .stage_on       (),
    .live           (),
    .carrier_on     (),
    .lost           (),
    .update_on      (),
    .waiting        (),
    .filled         (),
    .mark_err       ()
  );

  nlic_mixer u_mixer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .slot         (slot),
    .frame_run    (frame_run),
    .restart      (restart),
    .mix_on       (mix_on),
    .detect_on    (detect_on),
    .b_i          (b_i),
    .b_q          (b_q),
    .amp          (amp),
    .freq         (freq),
    .track_enable (track_enable),
    .kp           (kp),
    .ki           (ki),
    .d_i          (d_i),
    .d_q          (d_q),
    .x_i          (),
    .x_q          ()
  );

  // The mutant's cosine register
  // With FIRST_HALF it loads in the first half of a pair instead, a mutant
  // that does change the output, so that the check is seen to fail.
`ifdef FIRST_HALF
  assign load = frame_run & !slot[0];
`else
  assign load = 1'b1;
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      every_cycle <= 12'sd0;
    end else if (load) begin
      every_cycle <= (u_mixer.phase[9] ^ u_mixer.phase[8]) ? -u_mixer.cosine_value : u_mixer.cosine_value;
    end
  end

  // Reset in the first cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The rotation takes the cosine and the amplitude in the same frame cycle.
  // Where the two cosines differ, the amplitude must be zero.
  always_comb begin
    if (rst_n && frame_run && every_cycle != u_mixer.cosine) begin
      assert (u_mixer.scaled == 14'sd0);
    end
  end

endmodule
