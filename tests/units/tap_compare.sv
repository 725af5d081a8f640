// Release 3.1's kernel tap against the tap as it stands, cycle by cycle on
// random inputs that favour the basis and error limits
module tap_compare;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 400000;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [2:0]         slot;
  logic               frame_run;
  logic               update_on;
  logic [3:0]         mu1;
  logic [3:0]         mu3;
  logic [3:0]         mu5;
  logic [3:0]         boost3;
  logic [3:0]         boost5;
  logic [47:0]        phi_kernel_re;
  logic [47:0]        phi_kernel_im;
  logic [47:0]        phi_update_re;
  logic [47:0]        phi_update_im;
  logic signed [17:0] e_i;
  logic signed [17:0] e_q;
  logic               coef_request;
  logic               coef_write;
  logic [2:0]         coef_tap;
  logic [1:0]         coef_order;
  logic               coef_imag;
  logic [17:0]        coef_wdata;

  logic               release_done;
  logic [17:0]        release_rdata;
  logic signed [19:0] release_term_re;
  logic signed [19:0] release_term_im;
  logic               release_saturation;
  logic               revised_done;
  logic [17:0]        revised_rdata;
  logic signed [19:0] revised_term_re;
  logic signed [19:0] revised_term_im;
  logic               revised_saturation;

  int                 mismatches = 0;
  int                 saturated_bases = 0;

  always #5 clk = !clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  nlic_tap_release u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .slot          (slot),
    .frame_run     (frame_run),
    .update_on     (update_on),
    .mu1           (mu1),
    .mu3           (mu3),
    .mu5           (mu5),
    .boost3        (boost3),
    .boost5        (boost5),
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
    .coef_done     (release_done),
    .coef_rdata    (release_rdata),
    .term_re       (release_term_re),
    .term_im       (release_term_im),
    .saturation    (release_saturation)
  );

  nlic_tap_stepped u_revised (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .frame_run     (frame_run),
    .update_on     (update_on),
    .mu1           (mu1),
    .mu3           (mu3),
    .mu5           (mu5),
    .boost3        (boost3),
    .boost5        (boost5),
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
    .coef_done     (revised_done),
    .coef_rdata    (revised_rdata),
    .term_re       (revised_term_re),
    .term_im       (revised_term_im),
    .saturation    (revised_saturation)
  );

  // One basis part: a limit in three draws of four
  function automatic logic [15:0] basis_part();
    case ($urandom_range(7))
      0, 1: return 16'h8000;
      2: return 16'h7FFF;
      3: return 16'h8001;
      4: return 16'h0000;
      5: return 16'hFFFF;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [17:0] wide_part();
    case ($urandom_range(5))
      0: return 18'h20000;
      1: return 18'h1FFFF;
      2: return 18'h20001;
      default: return 18'($urandom);
    endcase
  endfunction

  task automatic draw();
    frame_run = ($urandom_range(7) != 0);
    update_on = ($urandom_range(3) != 0);
    if ($urandom_range(31) == 0) begin
      mu1 = 4'($urandom);
      mu3 = 4'($urandom);
      mu5 = 4'($urandom);
      boost3 = 4'($urandom);
      boost5 = 4'($urandom);
    end
    for (int k = 0; k < 3; k++) begin
      phi_kernel_re[16*k +: 16] = basis_part();
      phi_kernel_im[16*k +: 16] = basis_part();
      phi_update_re[16*k +: 16] = basis_part();
      phi_update_im[16*k +: 16] = basis_part();
    end
    e_i = wide_part();
    e_q = wide_part();
    coef_request = ($urandom_range(3) == 0);
    coef_write = $urandom_range(1);
    coef_tap = ($urandom_range(3) == 0) ? 3'($urandom) : 3'd0;
    coef_order = 2'($urandom);
    coef_imag = $urandom_range(1);
    coef_wdata = wide_part();
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if ({release_done, release_rdata, release_term_re, release_term_im, release_saturation} !==
          {revised_done, revised_rdata, revised_term_re, revised_term_im, revised_saturation}) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("TAP COMPARE mismatch at %0t: release %h %h %h %h %b, revised %h %h %h %h %b", $time,
                   release_done, release_rdata, release_term_re, release_term_im, release_saturation,
                   revised_done, revised_rdata, revised_term_re, revised_term_im, revised_saturation);
        end
      end
      if (u_revised.u_unit.basis_load & (u_revised.u_unit.phi_re == 16'h8000) & (u_revised.u_unit.phi_im == 16'h8000)) begin
        saturated_bases++;
      end
    end
    draw();
  end

  initial begin
    mu1 = 4'h8;
    mu3 = 4'hA;
    mu5 = 4'hC;
    boost3 = 4'h0;
    boost5 = 4'h0;
    draw();
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (CYCLES) @(posedge clk);
    $display("TAP COMPARE %0d cycles, %0d mismatches, %0d loads of a basis at -32768 in both parts",
             CYCLES, mismatches, saturated_bases);
    if (mismatches != 0 || saturated_bases == 0) begin
      $error("TAP COMPARE FAIL");
    end else begin
      $display("TAP COMPARE PASS");
    end
    $finish;
  end

endmodule
