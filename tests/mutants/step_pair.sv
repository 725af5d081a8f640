// Register file with kernel tap 0, for the proofs of the step shift's slots
module nlic_step_pair (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Bus side of the register file
  input  logic               request,
  input  logic [9:0]         address,
  input  logic               write,
  input  logic [31:0]        write_data,
  output logic               acknowledge,
  output logic               core_ready,
  output logic [31:0]        read_data,
  output logic               write_refused,

  // Frame signals
  input  logic               frame_run,
  input  logic               update_on,
  output logic [2:0]         slot,

  // Basis and error of the tap
  input  logic [47:0]        phi_kernel_re,
  input  logic [47:0]        phi_kernel_im,
  input  logic [47:0]        phi_update_re,
  input  logic [47:0]        phi_update_im,
  input  logic signed [17:0] e_i,
  input  logic signed [17:0] e_q,

  // Tap 1's answer to a coefficient access
  input  logic               other_done,
  input  logic [17:0]        other_rdata,

  output logic signed [19:0] term_re,
  output logic signed [19:0] term_im,
  output logic               saturation,
  output logic [3:0]         carrier_enable,
  output logic [3:0]         track_enable,
  output logic               adapt
);

  logic [4:0]  step_shift1;
  logic [4:0]  step_shift3;
  logic [4:0]  step_shift5;
  logic        coef_request;
  logic        coef_write;
  logic [2:0]  coef_tap;
  logic [1:0]  coef_order;
  logic        coef_imag;
  logic [17:0] coef_wdata;
  logic        coef_done;
  logic [17:0] coef_rdata;

  // Slot counter as the sequencer runs it, freely from 0 after the core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  nlic_regs #(
    .MEMORY_TAPS (2)
  ) u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .request           (request),
    .address           (address),
    .write             (write),
    .write_data        (write_data),
    .acknowledge       (acknowledge),
    .core_ready        (core_ready),
    .read_data         (read_data),
    .write_refused     (write_refused),
    .waiting           (4'd0),
    .lost              (4'd0),
    .full              (4'd0),
    .aligned           (1'b1),
    .filled            (1'b1),
    .mark_err          (1'b0),
    .saturation        (saturation),
    .frame_start       (1'b0),
    .restart           (1'b0),
    .clean_valid       (1'b0),
    .clean_ready       (1'b0),
    .mark_err_clear    (),
    .delay_write       (),
    .mbist_busy        (1'b0),
    .mbist_status      (20'd0),
    .mbist_start_write (),
    .coef_request      (coef_request),
    .coef_write        (coef_write),
    .coef_tap          (coef_tap),
    .coef_order        (coef_order),
    .coef_imag         (coef_imag),
    .coef_wdata        (coef_wdata),
    .coef_done         ({other_done, coef_done}),
    .coef_rdata        ({other_rdata, coef_rdata}),
    .carrier_enable    (carrier_enable),
    .track_enable      (track_enable),
    .adapt             (adapt),
    .step_shift1       (step_shift1),
    .step_shift3       (step_shift3),
    .step_shift5       (step_shift5),
    .delay             (),
    .timeout           (),
    .kp                (),
    .ki                (),
    .freq              (),
    .rate              (),
    .period            (),
    .amp               (),
    .modulation        ()
  );

  nlic_tap #(
    .TAP (0)
  ) u_tap (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot          (slot),
    .frame_run     (frame_run),
    .update_on     (update_on),
    .step_shift1   (step_shift1),
    .step_shift3   (step_shift3),
    .step_shift5   (step_shift5),
    .phi_kernel_re (phi_kernel_re),
    .phi_kernel_im (phi_kernel_im),
    .phi_update_re (phi_update_re),
    .phi_update_im (phi_update_im),
    .e_i           (e_i),
    .e_q           (e_q),
    .coef_request  (coef_request),
    .coef_write    (coef_write),
    .coef_tap      (coef_tap),
    .coef_order    (coef_order),
    .coef_imag     (coef_imag),
    .coef_wdata    (coef_wdata),
    .coef_done     (coef_done),
    .coef_rdata    (coef_rdata),
    .term_re       (term_re),
    .term_im       (term_im),
    .saturation    (saturation)
  );

endmodule
