// Bind of the bypass check for the pending-register variant
bind nlic_tap nlic_tap_bypass_check u_bypass_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .slot           (slot),
  .frame_run      (frame_run),
  .kernel_issue   (kernel_issue),
  .access_here    (access_here),
  .bypass         (bypass),
  .pending_update (pending_update),
  .pending_order  (pending_order),
  .issue_order    (issue_order),
  .pending_re     (pending_re),
  .pending_im     (pending_im),
  .word_re        (coef_re[pending_order]),
  .word_im        (coef_im[pending_order])
);
