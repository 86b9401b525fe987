// Romansh-EQ tile
//
// We equalize four lanes of the word here. The tile collects its own samples and the
// two preceding tiles' samples over the link, multiplies them in high and low
// coefficient segments and sums the products in carry-save form, then slices every
// lane for each possible previous symbol and chains the lanes into a map and
// candidate sets. Once the top returns the incoming state, we pick the final
// decisions and return the LMS gradient terms and one histogram pick.

module eq_tile
  import eq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,
  input  logic smp_valid,
  input  logic [SMP_BUS-1:0] smp_data,
  input  logic [SMP_BUS-1:0] link_near_in,
  input  logic [SMP_BUS-1:0] link_far_in,
  output logic [SMP_BUS-1:0] link_near_out,
  output logic [SMP_BUS-1:0] link_far_out,
  input  logic [COEF_WIDTH*FFE_TAPS-1:0] coef_taps,
  input  logic [COEF_WIDTH-1:0] coef_dfe,
  input  logic [COEF_WIDTH-1:0] coef_level,
  input  logic [GROUPS-1:0] coef_reduced,
  output logic [MAP_BUS-1:0] map_out,
  output logic [CAND_BUS-1:0] cand_out,
  input  logic state_valid,
  input  logic [1:0] state_in,
  input  logic [1:0] pick_lane,
  output logic [GRAD_BUS-1:0] grad_out,
  output logic [BIN_WIDTH-1:0] pick_error,
  output logic [1:0] pick_level
);

  localparam int SPAN = FFE_TAPS + TILE_LANES - 1;

  if (FFE_TAPS < 6 || FFE_TAPS > 9) begin : taps_check
    $error("eq_tile takes 6 to 9 FFE taps over two link hops");
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // reset and valid pipeline
  logic rst_n_q;
  logic [9:1] valid;
  logic valid_s11;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid <= '0;
      valid_s11 <= 1'b0;
    end else begin
      valid <= {valid[8:1], smp_valid};
      valid_s11 <= state_valid;
    end
  end

  // coefficient and flag input registers
  logic [COEF_WIDTH*FFE_TAPS-1:0] coef_taps_q;
  logic [COEF_WIDTH-1:0] coef_dfe_q;
  logic [COEF_WIDTH-1:0] coef_level_q;
  logic [GROUPS-1:0] coef_reduced_q;

  always_ff @(posedge clk) begin
    coef_taps_q <= coef_taps;
    coef_dfe_q <= coef_dfe;
    coef_level_q <= coef_level;
    coef_reduced_q <= coef_reduced;
  end

  // stage clock gates
  logic [12:1] stage_enable;
  logic [12:1] stage_clock;

  assign stage_enable = {valid_s11, state_valid, valid, smp_valid};

  for (genvar stage = 1; stage <= 12; stage++) begin : stage_gate
    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // group gates for the low segments
  logic [GROUPS-1:0] reduced_s3;
  logic [GROUPS-1:0] reduced_s4;
  logic [GROUPS-1:0] isolation_clock;
  logic [GROUPS-1:0] low_clock;

  for (genvar group = 0; group < GROUPS; group++) begin : group_gate
    eq_clock_gate u_isolation_gate (
      .clk         (clk),
      .enable      (valid[2] & ~coef_reduced_q[group]),
      .test_enable (scan_en),
      .gated_clk   (isolation_clock[group])
    );

    eq_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (valid[3] & ~reduced_s3[group]),
      .test_enable (scan_en),
      .gated_clk   (low_clock[group])
    );
  end

  // sample window
  logic [TILE_LANES-1:0][FFE_TAPS-1:0][SAMPLE_WIDTH-1:0] high_sample;
  logic [TILE_LANES-1:0][FFE_TAPS-1:0][SAMPLE_WIDTH-1:0] low_sample;
  logic [SPAN-1:0] sample_sign;

  eq_tile_window u_window (
    .stage1_clock    (stage_clock[1]),
    .stage2_clock    (stage_clock[2]),
    .stage3_clock    (stage_clock[3]),
    .isolation_clock (isolation_clock),
    .smp_data        (smp_data),
    .link_near_in    (link_near_in),
    .link_far_in     (link_far_in),
    .link_near_out   (link_near_out),
    .link_far_out    (link_far_out),
    .high_sample     (high_sample),
    .low_sample      (low_sample),
    .sample_sign     (sample_sign)
  );

  // Groups at 4 bits take the coefficient rounded half up to a multiple of 16 and
  // clamped at 112, because plain truncation would turn small negative taps into -16.
  logic [FFE_TAPS-1:0][SEGMENT_WIDTH-1:0] high_nibble;
  logic [FFE_TAPS-1:0][SEGMENT_WIDTH-1:0] low_nibble;

  for (genvar tap = 0; tap < FFE_TAPS; tap++) begin : tap_operand
    localparam int GROUP = tap_group(tap);

    logic [COEF_WIDTH-1:0] coefficient;

    assign coefficient = coef_taps_q[COEF_WIDTH*tap +: COEF_WIDTH];
    assign low_nibble[tap] = coefficient[SEGMENT_WIDTH-1:0];

    if (GROUP == NO_GROUP) begin : main
      assign high_nibble[tap] = coefficient[COEF_WIDTH-1:SEGMENT_WIDTH];
    end else begin : grouped
      logic signed [COEF_WIDTH:0] biased;
      logic [SEGMENT_WIDTH-1:0] rounded;

      assign biased = $signed(coefficient) + 9'sd8;
      assign rounded = (biased > 9'sd127) ? 4'd7 : biased[COEF_WIDTH-1:SEGMENT_WIDTH];
      assign high_nibble[tap] = reduced_s3[GROUP] ? rounded : coefficient[COEF_WIDTH-1:SEGMENT_WIDTH];
    end
  end

  // products and sums per lane
  logic [TILE_LANES-1:0][FFE_TAPS-1:0][PRODUCT_WIDTH-1:0] high_product;
  logic [TILE_LANES-1:0][FFE_TAPS-1:0][PRODUCT_WIDTH-1:0] low_product;
  logic [TILE_LANES-1:0][Y_WIDTH-1:0] y_s6;

  for (genvar lane = 0; lane < TILE_LANES; lane++) begin : lane_datapath
    eq_tile_multiplier u_multiplier (
      .stage4_clock (stage_clock[4]),
      .low_clock    (low_clock),
      .high_sample  (high_sample[lane]),
      .low_sample   (low_sample[lane]),
      .high_nibble  (high_nibble),
      .low_nibble   (low_nibble),
      .high_product (high_product[lane]),
      .low_product  (low_product[lane])
    );

    eq_tile_sum u_sum (
      .stage5_clock (stage_clock[5]),
      .stage6_clock (stage_clock[6]),
      .reduced      (reduced_s4),
      .high_product (high_product[lane]),
      .low_product  (low_product[lane]),
      .y            (y_s6[lane])
    );
  end

  // word context up to stage 10
  logic [COEF_WIDTH-1:0] dfe_tap_s4;
  logic [COEF_WIDTH-1:0] dfe_tap_s5;
  logic [COEF_WIDTH-1:0] dfe_tap_s6;
  logic [COEF_WIDTH-1:0] dfe_tap_s7;
  logic [COEF_WIDTH-1:0] dfe_tap_s8;
  logic [COEF_WIDTH-1:0] dfe_tap_s9;
  logic [COEF_WIDTH-1:0] dfe_tap_s10;
  logic [COEF_WIDTH-1:0] level_s4;
  logic [COEF_WIDTH-1:0] level_s5;
  logic [COEF_WIDTH-1:0] level_s6;
  logic [COEF_WIDTH-1:0] level_s7;
  logic [COEF_WIDTH-1:0] level_s8;
  logic [COEF_WIDTH-1:0] level_s9;
  logic [COEF_WIDTH-1:0] level_s10;
  logic [SPAN-1:0] sign_s4;
  logic [SPAN-1:0] sign_s5;
  logic [SPAN-1:0] sign_s6;
  logic [SPAN-1:0] sign_s7;
  logic [SPAN-1:0] sign_s8;
  logic [SPAN-1:0] sign_s9;
  logic [SPAN-1:0] sign_s10;
  logic [TILE_LANES-1:0][Y_WIDTH-1:0] y_s7;
  logic [TILE_LANES-1:0][Y_WIDTH-1:0] y_s8;
  logic [TILE_LANES-1:0][Y_WIDTH-1:0] y_s9;
  logic [TILE_LANES-1:0][Y_WIDTH-1:0] y_s10;
  logic [CAND_BUS-1:0] cand_s9;
  logic [CAND_BUS-1:0] cand_s10;

  always_ff @(posedge stage_clock[3]) begin
    reduced_s3 <= coef_reduced_q;
  end

  always_ff @(posedge stage_clock[4]) begin
    reduced_s4 <= reduced_s3;
    dfe_tap_s4 <= coef_dfe_q;
    level_s4 <= coef_level_q;
    sign_s4 <= sample_sign;
  end

  always_ff @(posedge stage_clock[5]) begin
    dfe_tap_s5 <= dfe_tap_s4;
    level_s5 <= level_s4;
    sign_s5 <= sign_s4;
  end

  always_ff @(posedge stage_clock[6]) begin
    dfe_tap_s6 <= dfe_tap_s5;
    level_s6 <= level_s5;
    sign_s6 <= sign_s5;
  end

  always_ff @(posedge stage_clock[7]) begin
    dfe_tap_s7 <= dfe_tap_s6;
    level_s7 <= level_s6;
    sign_s7 <= sign_s6;
    y_s7 <= y_s6;
  end

  always_ff @(posedge stage_clock[8]) begin
    dfe_tap_s8 <= dfe_tap_s7;
    level_s8 <= level_s7;
    sign_s8 <= sign_s7;
    y_s8 <= y_s7;
  end

  always_ff @(posedge stage_clock[9]) begin
    dfe_tap_s9 <= dfe_tap_s8;
    level_s9 <= level_s8;
    sign_s9 <= sign_s8;
    y_s9 <= y_s8;
    cand_s9 <= cand_out;
  end

  always_ff @(posedge stage_clock[10]) begin
    dfe_tap_s10 <= dfe_tap_s9;
    level_s10 <= level_s9;
    sign_s10 <= sign_s9;
    y_s10 <= y_s9;
    cand_s10 <= cand_s9;
  end

  // speculative slicer
  eq_tile_slicer u_slicer (
    .stage6_clock (stage_clock[6]),
    .stage7_clock (stage_clock[7]),
    .stage8_clock (stage_clock[8]),
    .dfe_tap      (dfe_tap_s5),
    .level        (level_s5),
    .y            (y_s6),
    .map_out      (map_out),
    .cand_out     (cand_out)
  );

  // errors, gradients and pick
  eq_tile_error u_error (
    .stage11_clock (stage_clock[11]),
    .stage12_clock (stage_clock[12]),
    .state_in      (state_in),
    .pick_lane     (pick_lane),
    .y             (y_s10),
    .dfe_tap       (dfe_tap_s10),
    .level         (level_s10),
    .sample_sign   (sign_s10),
    .candidates    (cand_s10),
    .grad_out      (grad_out),
    .pick_error    (pick_error),
    .pick_level    (pick_level)
  );

endmodule
