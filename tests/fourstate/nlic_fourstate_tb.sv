// Control outputs known after reset, from a start of X
`timescale 1ns/1ps

module nlic_fourstate_tb;

  localparam real CLK_NS = 6.667;
  localparam real HCLK_NS = 20.0;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic        checking = 1'b0;
  int          errors = 0;
  int          checks = 0;

  wire        comp_ready;
  wire        dec0_ready;
  wire        dec1_ready;
  wire        dec2_ready;
  wire        dec3_ready;
  wire        clean_valid;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [7:0]  scan_out;
  wire [11:0] clean_i;
  wire [11:0] clean_q;
  wire [31:0] ahb_hrdata;

  always #(CLK_NS / 2) clk = ~clk;
  always #(HCLK_NS / 2) hclk = ~hclk;

  nlic dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .comp_valid    (1'b0),
    .comp_ready    (comp_ready),
    .comp_mark     (1'b0),
    .comp_i        ('0),
    .comp_q        ('0),
    .dec0_valid    (1'b0),
    .dec0_ready    (dec0_ready),
    .dec0_symbol   ('0),
    .dec0_phase    ('0),
    .dec1_valid    (1'b0),
    .dec1_ready    (dec1_ready),
    .dec1_symbol   ('0),
    .dec1_phase    ('0),
    .dec2_valid    (1'b0),
    .dec2_ready    (dec2_ready),
    .dec2_symbol   ('0),
    .dec2_phase    ('0),
    .dec3_valid    (1'b0),
    .dec3_ready    (dec3_ready),
    .dec3_symbol   ('0),
    .dec3_phase    ('0),
    .clean_valid   (clean_valid),
    .clean_ready   (1'b1),
    .clean_i       (clean_i),
    .clean_q       (clean_q),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    ('0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Core outputs, sampled midway between clk edges
  always @(negedge clk) begin
    if (checking) begin
      checks++;
      if ($isunknown({comp_ready, dec0_ready, dec1_ready, dec2_ready, dec3_ready, clean_valid, scan_out})) begin
        errors++;
        $error("unknown core output at %0t: comp_ready %b, dec_ready %b%b%b%b, clean_valid %b, scan_out %b",
               $realtime, comp_ready, dec0_ready, dec1_ready, dec2_ready, dec3_ready, clean_valid, scan_out);
      end
    end
  end

  // AHB outputs, sampled midway between hclk edges
  always @(negedge hclk) begin
    if (checking) begin
      checks++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        errors++;
        $error("unknown AHB output at %0t: hreadyout %b, hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  task automatic ahb_idle(int cycles);
    repeat (cycles) begin
      @(posedge hclk);
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b00;
    end
  endtask

  // One read of ID, waited out to its last cycle
  task automatic ahb_read(logic [11:0] address);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    @(posedge hclk);
    ahb_htrans <= 2'b00;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
  endtask

  initial begin
    // Both resets from time zero, and checks once they have acted
    repeat (3) @(posedge hclk);
    checking = 1'b1;
    repeat (3) @(posedge hclk);

    // Release, the AHB reset on hclk
    rst_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;

    // A few cycles, AHB idle cycles, and reads before and after core-ready
    repeat (4) @(posedge clk);
    ahb_idle(4);
    ahb_read(12'h000);
    ahb_idle(8);
    ahb_read(12'h000);
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    repeat (40) @(posedge clk);

    if (checks == 0) begin
      $error("no output was checked");
    end
    if (errors == 0 && checks > 0) begin
      $display("FOURSTATE PASS: %0d checks", checks);
    end else begin
      $display("FOURSTATE FAIL: %0d of %0d checks found an unknown output", errors, checks);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $error("watchdog: the run did not finish");
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

endmodule
