// FFE sum of one lane, carry-save, then rounded and saturated a stage later

module eq_tile_sum
  import eq_pkg::*;
(
  input  logic sum_clock,
  input  logic y_clock,
  input  logic [GROUPS-1:0] reduced,
  input  logic [FFE_TAPS-1:0][PRODUCT_WIDTH-1:0] high_product,
  input  logic [FFE_TAPS-1:0][PRODUCT_WIDTH-1:0] low_product,
  output logic [Y_WIDTH-1:0] y
);

  localparam int OPERANDS = 2 * FFE_TAPS + 1;
  localparam int HIGH_SIGN = PRODUCT_WIDTH - 1 + SEGMENT_WIDTH;
  localparam int LOW_SIGN = PRODUCT_WIDTH - 1;
  localparam int HIGH_PAD = SUM_WIDTH - PRODUCT_WIDTH - SEGMENT_WIDTH;
  localparam int LOW_PAD = SUM_WIDTH - PRODUCT_WIDTH;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - ROUND_SHIFT;

  // We feed every product with its sign bit inverted and no sign extension, and fold
  // the missing -2^sign of each one into the rounding constant. This keeps the upper
  // columns of the tree empty.
  localparam logic [SUM_WIDTH-1:0] OFFSET =
      SUM_WIDTH'((1 << (ROUND_SHIFT - 1)) - FFE_TAPS * ((1 << HIGH_SIGN) + (1 << LOW_SIGN)));

  // operands, low segments masked at 4 bits
  logic [OPERANDS-1:0][SUM_WIDTH-1:0] operand;

  for (genvar tap = 0; tap < FFE_TAPS; tap++) begin : tap_operand
    localparam int GROUP = tap_group(tap);

    logic [PRODUCT_WIDTH-1:0] high;
    logic [PRODUCT_WIDTH-1:0] low;

    assign high = high_product[tap];

    if (GROUP == NO_GROUP) begin : main
      assign low = low_product[tap];
    end else begin : grouped
      assign low = reduced[GROUP] ? '0 : low_product[tap];
    end

    assign operand[2*tap] = {{HIGH_PAD{1'b0}}, ~high[PRODUCT_WIDTH-1], high[PRODUCT_WIDTH-2:0], {SEGMENT_WIDTH{1'b0}}};
    assign operand[2*tap+1] = {{LOW_PAD{1'b0}}, ~low[PRODUCT_WIDTH-1], low[PRODUCT_WIDTH-2:0]};
  end

  assign operand[OPERANDS-1] = OFFSET;

  // carry-save tree
  logic [SUM_WIDTH-1:0] partial_sum;
  logic [SUM_WIDTH-1:0] partial_carry;
  logic [SUM_WIDTH-1:0] sum_q;
  logic [SUM_WIDTH-1:0] carry_q;

  eq_tile_compressor #(
    .OPERANDS (OPERANDS),
    .WIDTH    (SUM_WIDTH)
  ) u_compressor (
    .operand (operand),
    .sum     (partial_sum),
    .carry   (partial_carry)
  );

  always_ff @(posedge sum_clock) begin
    sum_q <= partial_sum;
    carry_q <= partial_carry;
  end

  // resolve, round and saturate
  logic [ROUNDED_WIDTH-1:0] rounded;
  logic in_range;
  logic [Y_WIDTH-1:0] y_next;

  assign rounded = ROUNDED_WIDTH'((sum_q + carry_q) >> ROUND_SHIFT);
  assign in_range = (&rounded[ROUNDED_WIDTH-1:Y_WIDTH-1]) | ~(|rounded[ROUNDED_WIDTH-1:Y_WIDTH-1]);
  assign y_next = in_range ? rounded[Y_WIDTH-1:0] : {rounded[ROUNDED_WIDTH-1], {(Y_WIDTH-1){~rounded[ROUNDED_WIDTH-1]}}};

  always_ff @(posedge y_clock) begin
    y <= y_next;
  end

endmodule
