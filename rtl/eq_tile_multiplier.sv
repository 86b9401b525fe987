// Segment products of one lane, high nibble signed and low nibble unsigned

module eq_tile_multiplier
  import eq_pkg::*;
(
  input  logic product_clock,
  input  logic [GROUPS-1:0] low_clock,
  input  logic [FFE_TAPS-1:0][SAMPLE_WIDTH-1:0] high_sample,
  input  logic [FFE_TAPS-1:0][SAMPLE_WIDTH-1:0] low_sample,
  input  logic [FFE_TAPS-1:0][SEGMENT_WIDTH-1:0] high_nibble,
  input  logic [FFE_TAPS-1:0][SEGMENT_WIDTH-1:0] low_nibble,
  output logic [FFE_TAPS-1:0][PRODUCT_WIDTH-1:0] high_product,
  output logic [FFE_TAPS-1:0][PRODUCT_WIDTH-1:0] low_product
);

  for (genvar tap = 0; tap < FFE_TAPS; tap++) begin : tap_product
    localparam int GROUP = tap_group(tap);

    logic signed [PRODUCT_WIDTH-1:0] high_next;
    logic signed [PRODUCT_WIDTH-1:0] low_next;
    logic [PRODUCT_WIDTH-1:0] high_q;
    logic [PRODUCT_WIDTH-1:0] low_q;

    assign high_next = $signed(high_sample[tap]) * $signed(high_nibble[tap]);
    assign low_next = $signed(low_sample[tap]) * $signed({1'b0, low_nibble[tap]});

    always_ff @(posedge product_clock) begin
      high_q <= high_next;
    end

    if (GROUP == NO_GROUP) begin : main
      always_ff @(posedge product_clock) begin
        low_q <= low_next;
      end
    end else begin : grouped
      always_ff @(posedge low_clock[GROUP]) begin
        low_q <= low_next;
      end
    end

    assign high_product[tap] = high_q;
    assign low_product[tap] = low_q;
  end

endmodule
