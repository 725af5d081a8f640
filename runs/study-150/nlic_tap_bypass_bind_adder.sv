// Bind of the bypass check for the variant that forwards the adder's result
bind nlic_tap nlic_tap_bypass_check u_bypass_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .slot           (slot),
  .frame_run      (frame_run),
  .kernel_issue   (kernel_issue),
  .access_here    (access_here),
  .bypass         (bypass),
  .pending_update (step_update),
  .pending_order  (step_order),
  .issue_order    (issue_order),
  .pending_re     (updated_re),
  .pending_im     (updated_im),
  .word_re        (coef_re[step_order]),
  .word_im        (coef_im[step_order])
);
