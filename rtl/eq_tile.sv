// Romansh-EQ tile
//
// We equalize four lanes of the word here. The tile collects its own samples and those
// of the preceding tiles over LINK_HOPS registered link hops, multiplies them in high
// and low coefficient segments and sums the products in carry-save form, then slices
// every lane for each possible previous symbol and chains the lanes into a map and
// candidate sets. Once the top returns the incoming state, we pick the final decisions
// and return the LMS gradient terms and one histogram pick.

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
  input  logic [LINK_HOPS-1:0][SMP_BUS-1:0] link_in,
  output logic [LINK_HOPS-1:0][SMP_BUS-1:0] link_out,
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

  // stages of the word in the tile
  localparam int WINDOW_STAGE = 3 + STAGE_SHIFT;
  localparam int PRODUCT_STAGE = WINDOW_STAGE + 1;
  localparam int SUM_STAGE = WINDOW_STAGE + 2;
  localparam int Y_STAGE = WINDOW_STAGE + 3;
  localparam int DECISION_STAGE = WINDOW_STAGE + 4;
  localparam int OUTPUT_STAGE = WINDOW_STAGE + 5;
  localparam int STATE_STAGE = OUTPUT_STAGE + 3;
  localparam int LAST_STAGE = STATE_STAGE + 1;

  if (FFE_TAPS < 6 || FFE_TAPS > 10) begin : taps_check
    $error("eq_tile takes 6 to 10 FFE taps");
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // reset and valid pipeline
  logic rst_n_q;
  logic [STATE_STAGE-2:1] valid;
  logic state_valid_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid <= '0;
      state_valid_q <= 1'b0;
    end else begin
      valid <= {valid[STATE_STAGE-3:1], smp_valid};
      state_valid_q <= state_valid;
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

  // Stage s loads on the valid of stage s - 1. From the state capture on, the top's
  // state valid takes over from the tile's own valid chain.
  logic [LAST_STAGE:1] stage_enable;
  logic [LAST_STAGE:1] stage_clock;

  assign stage_enable = {state_valid_q, state_valid, valid, smp_valid};

  for (genvar stage = 1; stage <= LAST_STAGE; stage++) begin : stage_gate
    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // group gates for the low segments
  logic [GROUPS-1:0] reduced_window;
  logic [GROUPS-1:0] reduced_product;
  logic [GROUPS-1:0] isolation_clock;
  logic [GROUPS-1:0] low_clock;

  for (genvar group = 0; group < GROUPS; group++) begin : group_gate
    eq_clock_gate u_isolation_gate (
      .clk         (clk),
      .enable      (valid[WINDOW_STAGE-1] & ~coef_reduced_q[group]),
      .test_enable (scan_en),
      .gated_clk   (isolation_clock[group])
    );

    eq_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (valid[WINDOW_STAGE] & ~reduced_window[group]),
      .test_enable (scan_en),
      .gated_clk   (low_clock[group])
    );
  end

  // sample window
  logic [TILE_LANES-1:0][FFE_TAPS-1:0][SAMPLE_WIDTH-1:0] high_sample;
  logic [TILE_LANES-1:0][FFE_TAPS-1:0][SAMPLE_WIDTH-1:0] low_sample;
  logic [SPAN-1:0] sample_sign;

  eq_tile_window u_window (
    .stage_clock     (stage_clock[WINDOW_STAGE:1]),
    .isolation_clock (isolation_clock),
    .smp_data        (smp_data),
    .link_in         (link_in),
    .link_out        (link_out),
    .high_sample     (high_sample),
    .low_sample      (low_sample),
    .sample_sign     (sample_sign)
  );

  always_ff @(posedge stage_clock[WINDOW_STAGE]) begin
    reduced_window <= coef_reduced_q;
  end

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
      assign high_nibble[tap] = reduced_window[GROUP] ? rounded : coefficient[COEF_WIDTH-1:SEGMENT_WIDTH];
    end
  end

  always_ff @(posedge stage_clock[PRODUCT_STAGE]) begin
    reduced_product <= reduced_window;
  end

  // products and sums per lane
  logic [TILE_LANES-1:0][FFE_TAPS-1:0][PRODUCT_WIDTH-1:0] high_product;
  logic [TILE_LANES-1:0][FFE_TAPS-1:0][PRODUCT_WIDTH-1:0] low_product;
  logic [TILE_LANES-1:0][Y_WIDTH-1:0] y;

  for (genvar lane = 0; lane < TILE_LANES; lane++) begin : lane_datapath
    eq_tile_multiplier u_multiplier (
      .product_clock (stage_clock[PRODUCT_STAGE]),
      .low_clock     (low_clock),
      .high_sample   (high_sample[lane]),
      .low_sample    (low_sample[lane]),
      .high_nibble   (high_nibble),
      .low_nibble    (low_nibble),
      .high_product  (high_product[lane]),
      .low_product   (low_product[lane])
    );

    eq_tile_sum u_sum (
      .sum_clock    (stage_clock[SUM_STAGE]),
      .y_clock      (stage_clock[Y_STAGE]),
      .reduced      (reduced_product),
      .high_product (high_product[lane]),
      .low_product  (low_product[lane]),
      .y            (y[lane])
    );
  end

  // b, A and sample signs travel with the word from the products to the state capture
  for (genvar stage = PRODUCT_STAGE; stage < STATE_STAGE; stage++) begin : word_context
    logic [COEF_WIDTH-1:0] dfe_tap;
    logic [COEF_WIDTH-1:0] level;
    logic [SPAN-1:0] sign;

    if (stage == PRODUCT_STAGE) begin : capture
      always_ff @(posedge stage_clock[stage]) begin
        dfe_tap <= coef_dfe_q;
        level <= coef_level_q;
        sign <= sample_sign;
      end
    end else begin : delay
      always_ff @(posedge stage_clock[stage]) begin
        dfe_tap <= word_context[stage-1].dfe_tap;
        level <= word_context[stage-1].level;
        sign <= word_context[stage-1].sign;
      end
    end
  end

  // y and candidates held to the state capture
  for (genvar stage = Y_STAGE + 1; stage < STATE_STAGE; stage++) begin : y_hold
    logic [TILE_LANES-1:0][Y_WIDTH-1:0] held;

    if (stage == Y_STAGE + 1) begin : capture
      always_ff @(posedge stage_clock[stage]) begin
        held <= y;
      end
    end else begin : delay
      always_ff @(posedge stage_clock[stage]) begin
        held <= y_hold[stage-1].held;
      end
    end
  end

  for (genvar stage = OUTPUT_STAGE + 1; stage < STATE_STAGE; stage++) begin : cand_hold
    logic [CAND_BUS-1:0] held;

    if (stage == OUTPUT_STAGE + 1) begin : capture
      always_ff @(posedge stage_clock[stage]) begin
        held <= cand_out;
      end
    end else begin : delay
      always_ff @(posedge stage_clock[stage]) begin
        held <= cand_hold[stage-1].held;
      end
    end
  end

  // speculative slicer
  eq_tile_slicer u_slicer (
    .threshold_clock (stage_clock[Y_STAGE]),
    .decision_clock  (stage_clock[DECISION_STAGE]),
    .output_clock    (stage_clock[OUTPUT_STAGE]),
    .dfe_tap         (word_context[SUM_STAGE].dfe_tap),
    .level           (word_context[SUM_STAGE].level),
    .y               (y),
    .map_out         (map_out),
    .cand_out        (cand_out)
  );

  // errors, gradients and pick
  eq_tile_error u_error (
    .state_clock  (stage_clock[STATE_STAGE]),
    .output_clock (stage_clock[LAST_STAGE]),
    .state_in     (state_in),
    .pick_lane    (pick_lane),
    .y            (y_hold[STATE_STAGE-1].held),
    .dfe_tap      (word_context[STATE_STAGE-1].dfe_tap),
    .level        (word_context[STATE_STAGE-1].level),
    .sample_sign  (word_context[STATE_STAGE-1].sign),
    .candidates   (cand_hold[STATE_STAGE-1].held),
    .grad_out     (grad_out),
    .pick_error   (pick_error),
    .pick_level   (pick_level)
  );

endmodule
