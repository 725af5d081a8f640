// Release 3.1's register file with the taps' step shifts formed from its step
// fields, the reference of the register file's equivalence run
module nlic_regs_shifts #(
  parameter int MEMORY_TAPS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic [9:0]   address,
  input  logic         write,
  input  logic [31:0]  write_data,
  output logic         acknowledge,
  output logic         core_ready,
  output logic [31:0]  read_data,
  output logic         write_refused,
  input  logic [3:0]   waiting,
  input  logic [3:0]   lost,
  input  logic [3:0]   full,
  input  logic         aligned,
  input  logic         filled,
  input  logic         mark_err,
  input  logic         saturation,
  input  logic         frame_start,
  input  logic         restart,
  input  logic         clean_valid,
  input  logic         clean_ready,
  output logic         mark_err_clear,
  output logic         delay_write,
  input  logic         mbist_busy,
  input  logic [19:0]  mbist_status,
  output logic         mbist_start_write,
  output logic         coef_request,
  output logic         coef_write,
  output logic [2:0]   coef_tap,
  output logic [1:0]   coef_order,
  output logic         coef_imag,
  output logic [17:0]  coef_wdata,
  input  logic [MEMORY_TAPS-1:0]    coef_done,
  input  logic [18*MEMORY_TAPS-1:0] coef_rdata,
  output logic [3:0]   carrier_enable,
  output logic [3:0]   track_enable,
  output logic         adapt,
  output logic [4:0]   step_shift1,
  output logic [4:0]   step_shift3,
  output logic [4:0]   step_shift5,
  output logic [9:0]   delay,
  output logic [15:0]  timeout,
  output logic [4:0]   kp,
  output logic [4:0]   ki,
  output logic [127:0] freq,
  output logic [63:0]  rate,
  output logic [55:0]  period,
  output logic [47:0]  amp,
  output logic [7:0]   modulation
);

  logic [3:0] mu1;
  logic [3:0] mu3;
  logic [3:0] mu5;
  logic [3:0] boost3;
  logic [3:0] boost5;

  nlic_regs #(
    .MEMORY_TAPS (MEMORY_TAPS)
  ) u_regs (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .request (request),
    .address (address),
    .write (write),
    .write_data (write_data),
    .acknowledge (acknowledge),
    .core_ready (core_ready),
    .read_data (read_data),
    .write_refused (write_refused),
    .waiting (waiting),
    .lost (lost),
    .full (full),
    .aligned (aligned),
    .filled (filled),
    .mark_err (mark_err),
    .saturation (saturation),
    .frame_start (frame_start),
    .restart (restart),
    .clean_valid (clean_valid),
    .clean_ready (clean_ready),
    .mark_err_clear (mark_err_clear),
    .delay_write (delay_write),
    .mbist_busy (mbist_busy),
    .mbist_status (mbist_status),
    .mbist_start_write (mbist_start_write),
    .coef_request (coef_request),
    .coef_write (coef_write),
    .coef_tap (coef_tap),
    .coef_order (coef_order),
    .coef_imag (coef_imag),
    .coef_wdata (coef_wdata),
    .coef_done (coef_done),
    .coef_rdata (coef_rdata),
    .carrier_enable (carrier_enable),
    .track_enable (track_enable),
    .adapt (adapt),
    .delay (delay),
    .timeout (timeout),
    .kp (kp),
    .ki (ki),
    .freq (freq),
    .rate (rate),
    .period (period),
    .amp (amp),
    .modulation (modulation),
    .mu1 (mu1),
    .mu3 (mu3),
    .mu5 (mu5),
    .boost3 (boost3),
    .boost5 (boost5)
  );

  assign step_shift1 = 5'd15 + 5'(mu1);
  assign step_shift3 = 5'd15 + 5'(mu3) - 5'(boost3);
  assign step_shift5 = 5'd15 + 5'(mu5) - 5'(boost5);

endmodule
