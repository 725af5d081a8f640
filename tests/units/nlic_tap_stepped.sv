// The kernel tap with its own slot counter and with its step shifts formed
// from MU and BOOST as the register file forms them, the revised side of the
// tap's equivalence run
module nlic_tap_stepped #(
  parameter int TAP = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               frame_run,
  input  logic               update_on,
  input  logic [3:0]         mu1,
  input  logic [3:0]         mu3,
  input  logic [3:0]         mu5,
  input  logic [3:0]         boost3,
  input  logic [3:0]         boost5,
  input  logic [47:0]        phi_kernel_re,
  input  logic [47:0]        phi_kernel_im,
  input  logic [47:0]        phi_update_re,
  input  logic [47:0]        phi_update_im,
  input  logic signed [17:0] e_i,
  input  logic signed [17:0] e_q,
  input  logic               coef_request,
  input  logic               coef_write,
  input  logic [2:0]         coef_tap,
  input  logic [1:0]         coef_order,
  input  logic               coef_imag,
  input  logic [17:0]        coef_wdata,
  output logic               coef_done,
  output logic [17:0]        coef_rdata,
  output logic signed [19:0] term_re,
  output logic signed [19:0] term_im,
  output logic               saturation
);

  logic [2:0] slot;
  logic [4:0] step_shift1;
  logic [4:0] step_shift3;
  logic [4:0] step_shift5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  assign step_shift1 = 5'd15 + 5'(mu1);
  assign step_shift3 = 5'd15 + 5'(mu3) - 5'(boost3);
  assign step_shift5 = 5'd15 + 5'(mu5) - 5'(boost5);

  nlic_tap #(
    .TAP (TAP)
  ) u_unit (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .slot (slot),
    .frame_run (frame_run),
    .update_on (update_on),
    .step_shift1 (step_shift1),
    .step_shift3 (step_shift3),
    .step_shift5 (step_shift5),
    .phi_kernel_re (phi_kernel_re),
    .phi_kernel_im (phi_kernel_im),
    .phi_update_re (phi_update_re),
    .phi_update_im (phi_update_im),
    .e_i (e_i),
    .e_q (e_q),
    .coef_request (coef_request),
    .coef_write (coef_write),
    .coef_tap (coef_tap),
    .coef_order (coef_order),
    .coef_imag (coef_imag),
    .coef_wdata (coef_wdata),
    .coef_done (coef_done),
    .coef_rdata (coef_rdata),
    .term_re (term_re),
    .term_im (term_im),
    .saturation (saturation)
  );

endmodule
