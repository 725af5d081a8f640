// The regenerator beside its mutant 106, framed by the sequencer and fed by
// a model of the intake's read port
module datapath_busy_check (
  input  logic        clk,
  input  logic        rst_n,

  // Sequencer inputs
  input  logic        aligned,
  input  logic        comp_have,
  input  logic        out_room,
  input  logic [3:0]  in_place_other,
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

  // Carrier registers
  input  logic [15:0] rate,
  input  logic [13:0] period,
  input  logic [1:0]  modulation,

  // History contents
  input  logic        hist_have,
  input  logic [15:0] hist_word,
  input  logic [5:0]  anchor_word,

  // Mixer inputs other than the frame signals and carrier 2's b
  input  logic [55:0] b_i_other,
  input  logic [55:0] b_q_other,
  input  logic [47:0] amp,
  input  logic [127:0] freq,
  input  logic [3:0]  track_enable,
  input  logic [4:0]  kp,
  input  logic [4:0]  ki,
  input  logic [11:0] d_i,
  input  logic [11:0] d_q
);

  localparam int CARRIER = 2;

  logic [2:0]         slot;
  logic               frame_run;
  logic               restart;
  logic [10:0]        next_position;
  logic [3:0]         carrier_on;
  logic [3:0]         in_place;
  logic [5:0]         stage_on;
  logic [7:0]         live;

  logic               hist_request [2];
  logic               in_place_copy [2];
  logic signed [13:0] b_i [2];
  logic signed [13:0] b_q [2];

  logic               intake_clear;
  logic               read;
  logic               read_pending;
  logic               read_anchor;
  logic               hist_valid;
  logic               hist_anchor;
  logic               anchor_unread;
  logic [15:0]        hist_data;
  logic [5:0]         anchor_high;

  logic               started = 1'b0;
  logic               reset_before = 1'b1;

  // Frame signals
  always_comb begin
    in_place = in_place_other;
    in_place[CARRIER] = in_place_copy[0];
  end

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
    .restart        (restart),
    .next_position  (next_position),
    .stage_on       (stage_on),
    .live           (live),
    .carrier_on     (carrier_on),
    .lost           (),
    .update_on      (),
    .waiting        (),
    .filled         (),
    .mark_err       ()
  );

  // Intake read port
  // The read pipeline is the intake's own. The word read holds until the next
  // read, and the anchor's upper bits change only before the first read after
  // a clear. hist_have is free within the rule below.
  assign intake_clear = restart | !carrier_enable[CARRIER];
  assign read = hist_request[0] & (slot == 3'd7) & hist_have & !intake_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_anchor <= 1'b0;
      hist_valid <= 1'b0;
      hist_anchor <= 1'b0;
      anchor_unread <= 1'b1;
    end else if (intake_clear) begin
      read_pending <= 1'b0;
      read_anchor <= 1'b0;
      hist_valid <= 1'b0;
      hist_anchor <= 1'b0;
      anchor_unread <= 1'b1;
    end else begin
      read_pending <= read;
      read_anchor <= read & anchor_unread;
      hist_valid <= read_pending;
      hist_anchor <= read_anchor;
      anchor_unread <= anchor_unread & !read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_data <= 16'd0;
      anchor_high <= 6'd0;
    end else begin
      if (read) begin
        hist_data <= hist_word;
      end
      if (anchor_unread) begin
        anchor_high <= anchor_word;
      end
    end
  end

  // Regenerator and mutant
  nlic_regen u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .slot           (slot),
    .frame_run      (frame_run),
    .restart        (restart),
    .next_position  (next_position),
    .rate           (rate),
    .period         (period),
    .modulation     (modulation),
    .carrier_enable (carrier_enable[CARRIER]),
    .carrier_on     (carrier_on[CARRIER]),
    .hist_request   (hist_request[0]),
    .hist_have      (hist_have),
    .hist_data      (hist_data),
    .hist_anchor    (hist_anchor),
    .anchor_high    (anchor_high),
    .hist_valid     (hist_valid),
    .in_place       (in_place_copy[0]),
    .b_i            (b_i[0]),
    .b_q            (b_q[0])
  );

  nlic_regen_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .slot           (slot),
    .frame_run      (frame_run),
    .restart        (restart),
    .next_position  (next_position),
    .rate           (rate),
    .period         (period),
    .modulation     (modulation),
    .carrier_enable (carrier_enable[CARRIER]),
    .carrier_on     (carrier_on[CARRIER]),
    .hist_request   (hist_request[1]),
    .hist_have      (hist_have),
    .hist_data      (hist_data),
    .hist_anchor    (hist_anchor),
    .anchor_high    (anchor_high),
    .hist_valid     (hist_valid),
    .in_place       (in_place_copy[1]),
    .b_i            (b_i[1]),
    .b_q            (b_q[1])
  );

  // With MIXER, each b drives a mixer of its own, and the mixers' outputs are
  // compared as well
`ifdef MIXER
  logic [55:0]        mixer_b_i [2];
  logic [55:0]        mixer_b_q [2];
  logic signed [15:0] x_i [2];
  logic signed [15:0] x_q [2];

  for (genvar m = 0; m < 2; m++) begin : g_mixer
    always_comb begin
      mixer_b_i[m] = b_i_other;
      mixer_b_q[m] = b_q_other;
      mixer_b_i[m][14 * CARRIER +: 14] = b_i[m];
      mixer_b_q[m][14 * CARRIER +: 14] = b_q[m];
    end

    nlic_mixer u_mixer (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .slot         (slot),
      .frame_run    (frame_run),
      .restart      (restart),
      .mix_on       (stage_on[2]),
      .detect_on    (live[4]),
      .b_i          (mixer_b_i[m]),
      .b_q          (mixer_b_q[m]),
      .amp          (amp),
      .freq         (freq),
      .track_enable (track_enable),
      .kp           (kp),
      .ki           (ki),
      .d_i          (d_i),
      .d_q          (d_q),
      .x_i          (x_i[m]),
      .x_q          (x_q[m])
    );
  end

  // The other carriers stay disabled, so their b stays zero, and the phase
  // stays fixed, which the solver finds far sooner. The mixer's registers keep
  // their values.
  logic [61:0] mixer_settings;
  logic [61:0] mixer_settings_before;

  assign mixer_settings = {amp, track_enable, kp, ki};

  always_ff @(posedge clk) begin
    mixer_settings_before <= mixer_settings;
  end

  always_comb begin
    assume (carrier_enable[3] == 1'b0 && carrier_enable[1:0] == 2'd0);
    assume (b_i_other == 56'd0 && b_q_other == 56'd0);
    assume (freq == 128'd0);
    assume (track_enable == 4'd0);
    if (started && !reset_before) begin
      assume (mixer_settings == mixer_settings_before);
    end
  end

  always_comb begin
    assert (x_i[0] == x_i[1]);
    assert (x_q[0] == x_q[1]);
  end
`endif

  // Reset in the first cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= !rst_n;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The delay line's aligned flag is low in reset and in the cycle after it
  always_comb begin
    if (!rst_n || reset_before) begin
      assume (!aligned);
    end
  end

  // Normal operation
  // One reset at the start. The registers keep the values that they have
  // after it, which stand for writes made before carrier 2 is enabled, and
  // carrier 2's enable is low after reset, may rise once and may fall once
  // after that. No memory test runs and no delay is written, so the stream,
  // once aligned, stays aligned. These only narrow the inputs, so a difference
  // found within them can be reached from the block's ports.
  logic        enable_before;
  logic        enable_rose = 1'b0;
  logic        enable_fell = 1'b0;
  logic        aligned_before;
  logic [61:0] settings;
  logic [61:0] settings_before;
  logic [1:0]  history_open;

  assign settings = {adapt, timeout, delay, rate, period, modulation, carrier_enable[3], carrier_enable[1:0]};

  always_ff @(posedge clk) begin
    enable_before <= carrier_enable[CARRIER];
    enable_rose <= enable_rose | (started & !enable_before & carrier_enable[CARRIER]);
    enable_fell <= enable_fell | (started & enable_before & !carrier_enable[CARRIER]);
    aligned_before <= aligned;
    settings_before <= settings;
    history_open <= {history_open[0], aligned & carrier_enable[CARRIER]};
  end

  always_comb begin
    assume (!mbist_busy && !mbist_quiet && !mbist_restart && !delay_write);
    if (reset_before) begin
      assume (!carrier_enable[CARRIER]);
    end
    if (started && !reset_before) begin
      assume (rst_n);
      assume (settings == settings_before);
      if (aligned_before) begin
        assume (aligned);
      end
      if (enable_fell || (enable_rose && !enable_before)) begin
        assume (!carrier_enable[CARRIER]);
      end
    end
  end

  // The intake keeps decisions only while the stream is aligned and the
  // carrier enabled, and a kept decision reaches the history two cycles later
  always_comb begin
    if (hist_have) begin
      assume (history_open == 2'b11);
    end
  end

  // Every output of the regenerator
  always_comb begin
    assert (hist_request[0] == hist_request[1]);
    assert (in_place_copy[0] == in_place_copy[1]);
    assert (b_i[0] == b_i[1]);
    assert (b_q[0] == b_q[1]);
  end

endmodule
