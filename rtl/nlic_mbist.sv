// Memory test controller. An accepted start stops the frames and waits for the
// sequencer's restart, then switches every SRAM to its collar and runs March C-
// over a solid and a checkerboard background, one operation a cycle on all six
// macros at once. Only the address, the operation and the background leave
// here, and each collar returns a fail bit two cycles after a read. The end of
// the march switches the SRAMs back and asks for a second restart. The
// controller is clocked only while BUSY is high and in the cycle of a start
// write, refused or not.
module nlic_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Start from the register file
  input  logic        start,
  input  logic        stopped,

  // Restarts
  input  logic        restart,
  output logic        starting,
  output logic        busy,
  output logic        quiet,
  output logic        restart_request,

  // Broadcast to the collars
  output logic        select,
  output logic        enable,
  output logic        write,
  output logic [7:0]  address,
  output logic        background,
  output logic        invert,
  input  logic [5:0]  fail,

  // Status
  output logic [19:0] status
);

  typedef enum logic [2:0] {
    IDLE,
    QUIET,
    SETTLE,
    MARCH,
    RELEASE,
    FINISH
  } state_t;

  state_t      state;
  logic [2:0]  element;
  logic        second;
  logic        single;
  logic        down;
  logic        advance;
  logic        last_address;
  logic [7:0]  address_step;
  logic        last_operation;
  logic [7:0]  read_address [2];
  logic        done;
  logic        refused;
  logic [5:0]  failed;
  logic [7:0]  first_address;
  logic [2:0]  first_macro;
  logic [2:0]  fail_code;
  logic        test_clk;

  assign starting = start & stopped & (state == IDLE);
  assign busy = (state != IDLE);
  assign quiet = (state == QUIET);
  assign restart_request = (state == RELEASE);
  assign enable = (state == MARCH);

  // Controller clock
  // Outside a test every register holds. A start write must still reach the
  // controller, because a refused start sets REFUSED. A collar reports a fail
  // two cycles after its read, so the last one arrives in FINISH, while BUSY is
  // still high. The gate also opens during reset so that the reset reaches the
  // gated flops in simulation even when the reset never has a falling edge.
  nlic_clock_gate u_test_gate (
    .clk       (clk),
    .enable    (start | busy | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (test_clk)
  );

  // Select registers follow this a cycle later, so the SRAMs change sides at
  // the end of the restart cycle and at the end of the cycle after the march.
  assign select = (quiet & restart) | (state == SETTLE) | (state == MARCH);

  // Control
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (starting) begin
            state <= QUIET;
          end
        end
        QUIET: begin
          if (restart) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= MARCH;
        end
        MARCH: begin
          if (last_operation) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          state <= FINISH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // March elements
  // M0 (w0) and M5 (r0) take one operation an address, M1 to M4 two. M3 and
  // M4 run down, so the address holds where the direction turns and wraps
  // where it does not.
  assign single = (element == 3'd0) | (element == 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign advance = single | second;
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign address_step = down ? address - 8'd1 : address + 8'd1;
  assign last_operation = advance & last_address & (element == 3'd5) & background;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
      background <= 1'b0;
    end else if (starting) begin
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
      background <= 1'b0;
    end else if (state == MARCH) begin
      second <= !advance;
      if (advance) begin
        if (!last_address) begin
          address <= address_step;
        end else if (element == 3'd5) begin
          element <= 3'd0;
          address <= address_step;
          background <= 1'b1;
        end else begin
          element <= element + 3'd1;
          if (element != 3'd2 && element != 3'd4) begin
            address <= address_step;
          end
        end
      end
    end
  end

  // Operation
  // The first operation of M1 to M4 reads and the second writes. Elements M2
  // and M4 read ones and write zeros, M1 and M3 the other way round.
  assign write = (element == 3'd0) | second;

  always_comb begin
    case (element)
      3'd1, 3'd3: invert = second;
      3'd2, 3'd4: invert = !second;
      default: invert = 1'b0;
    endcase
  end

  // Address of each compare, two cycles after its read
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address[0] <= 8'd0;
      read_address[1] <= 8'd0;
    end else begin
      read_address[0] <= address;
      read_address[1] <= read_address[0];
    end
  end

  // Result
  always_comb begin
    fail_code = 3'd0;
    for (int m = 5; m >= 0; m--) begin
      if (fail[m]) begin
        fail_code = 3'(m);
      end
    end
  end

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      refused <= 1'b0;
      failed <= 6'd0;
      first_address <= 8'd0;
      first_macro <= 3'd0;
    end else if (starting) begin
      done <= 1'b0;
      refused <= 1'b0;
      failed <= 6'd0;
      first_address <= 8'd0;
      first_macro <= 3'd0;
    end else begin
      if (start) begin
        refused <= 1'b1;
      end
      if (state == FINISH) begin
        done <= 1'b1;
      end
      failed <= failed | fail;
      if ((failed == 6'd0) && (fail != 6'd0)) begin
        first_address <= read_address[1];
        first_macro <= fail_code;
      end
    end
  end

  assign status = {first_macro, first_address, failed, refused, done, busy};

endmodule
