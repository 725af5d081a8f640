// Memory test collar of one SRAM: write word, expected word and compare
module nlic_mbist_collar #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  // Broadcast from the controller
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic             background,
  input  logic             invert,

  // Macro side
  output logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] read_data,
  output logic             fail
);

  logic       value;
  logic [1:0] check;
  logic [1:0] expected;

  // Every bit of a word holds the same value. The checkerboard inverts it on
  // address bits 0 and 1, which pick the column and the neighbouring row.
  assign value = invert ^ (background & (address[0] ^ address[1]));
  assign write_data = {WIDTH{value}};

  // Expected word, two cycles behind its read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 2'b00;
      expected <= 2'b00;
    end else begin
      check <= {check[0], enable & !write};
      expected <= {expected[0], value};
    end
  end

  assign fail = check[1] & (read_data != {WIDTH{expected[1]}});

endmodule
