// Carry-save reduction of a list of operands to a sum and a carry word

module eq_tile_compressor #(
  parameter int OPERANDS = 3,
  parameter int WIDTH = 8
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // rows left after each level of 3:2 counters
  function automatic int rows(input int level);
    int count;
    count = OPERANDS;
    for (int i = 0; i < level; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels();
    int count;
    int level;
    count = OPERANDS;
    level = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels();

  // Carries out of the top bit are dropped, because the true total fits in WIDTH bits.
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = rows(level);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : inputs
      assign row = operand;
    end else begin : counters
      localparam int ABOVE = rows(level - 1);

      for (genvar i = 0; i < ABOVE / 3; i++) begin : full_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = tree[level-1].row[3*i];
        assign b = tree[level-1].row[3*i+1];
        assign c = tree[level-1].row[3*i+2];
        assign row[2*i] = a ^ b ^ c;
        assign row[2*i+1] = (a & b | a & c | b & c) << 1;
      end

      for (genvar i = 0; i < ABOVE % 3; i++) begin : pass
        assign row[2*(ABOVE/3)+i] = tree[level-1].row[3*(ABOVE/3)+i];
      end
    end
  end

  assign sum = tree[LEVELS].row[0];
  assign carry = tree[LEVELS].row[1];

endmodule
