// Scan shift through all eight chains at once
`timescale 1ns/1ps

module nlic_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) hclk = ~hclk;

  nlic dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .comp_valid    (1'b0),
    .comp_ready    (),
    .comp_mark     (1'b0),
    .comp_i        ('0),
    .comp_q        ('0),
    .dec0_valid    (1'b0),
    .dec0_ready    (),
    .dec0_symbol   ('0),
    .dec0_phase    ('0),
    .dec1_valid    (1'b0),
    .dec1_ready    (),
    .dec1_symbol   ('0),
    .dec1_phase    ('0),
    .dec2_valid    (1'b0),
    .dec2_ready    (),
    .dec2_symbol   ('0),
    .dec2_phase    ('0),
    .dec3_valid    (1'b0),
    .dec3_ready    (),
    .dec3_symbol   ('0),
    .dec3_phase    ('0),
    .clean_valid   (),
    .clean_ready   (1'b0),
    .clean_i       (),
    .clean_q       (),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int bits;
  int seed;
  int invert;
  int longest;
  bit pattern [CHAINS][];
  int errors [CHAINS];
  int first_error [CHAINS];

  // Pattern of each chain
  // A single one in zeros and a single zero in ones show the length to the
  // cycle; the random part, different on every chain, shows any swap or merge.
  function automatic bit pattern_bit(int chain, int position);
    if (position < 32) begin
      return position == 16;
    end
    if (position < 64) begin
      return position != 48;
    end
    if (position < 96) begin
      return position[1];
    end
    return 1'($urandom());
  endfunction

  initial begin
    if (!$value$plusargs("bits=%d", bits) || !$value$plusargs("seed=%d", seed) || !$value$plusargs("invert=%d", invert)) begin
      $display("SCAN FAIL: +bits, +seed and +invert are needed");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL: no +length%0d", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[bits];
      for (int position = 0; position < bits; position++) begin
        pattern[chain][position] = pattern_bit(chain, position);
      end
    end

    // Shift
    // The bit for edge k + 1 is applied at the falling edge before it, after
    // the output of edge k has been sampled, so the output after edge k holds
    // the bit applied length cycles before.
    for (int cycle = 0; cycle < longest + bits; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - length[chain];
        if (position >= 0 && position < bits) begin
          if ((scan_out[chain] ^ invert[chain]) !== pattern[chain][position]) begin
            if (errors[chain] == 0) begin
              first_error[chain] = position;
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < bits ? pattern[chain][cycle] : 1'b0;
      end
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], bits);
      end else begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, the first at bit %0d", chain, length[chain],
                 errors[chain], bits, first_error[chain]);
      end
    end
    if (errors.sum() == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
