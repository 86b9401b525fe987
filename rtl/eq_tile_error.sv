// Final decisions, slicer errors, sign-sign gradient terms and the histogram pick

module eq_tile_error
  import eq_pkg::*;
(
  input  logic state_clock,
  input  logic output_clock,
  input  logic [1:0] state_in,
  input  logic [1:0] pick_lane,
  input  logic [TILE_LANES-1:0][Y_WIDTH-1:0] y,
  input  logic [COEF_WIDTH-1:0] dfe_tap,
  input  logic [COEF_WIDTH-1:0] level,
  input  logic [FFE_TAPS+TILE_LANES-2:0] sample_sign,
  input  logic [CAND_BUS-1:0] candidates,
  output logic [GRAD_BUS-1:0] grad_out,
  output logic [BIN_WIDTH-1:0] pick_error,
  output logic [1:0] pick_level
);

  // value times a(symbol), from the single and triple value
  function automatic logic [ERROR_WIDTH-1:0] scaled(
    input logic [1:0] symbol,
    input logic [ERROR_WIDTH-1:0] single,
    input logic [ERROR_WIDTH-1:0] triple
  );
    case (symbol)
      2'd0: return -triple;
      2'd1: return -single;
      2'd2: return single;
      default: return triple;
    endcase
  endfunction

  // 2 * (lanes with a positive term) - TILE_LANES
  function automatic logic [GRAD_WIDTH-1:0] sign_sum(input logic [TILE_LANES-1:0] positive);
    logic [GRAD_WIDTH-1:0] count;
    count = '0;
    for (int lane = 0; lane < TILE_LANES; lane++) begin
      count = count + GRAD_WIDTH'(positive[lane]);
    end
    return (count << 1) - GRAD_WIDTH'(TILE_LANES);
  endfunction

  // state capture
  logic [1:0] state_q;
  logic [1:0] pick_q;
  logic [TILE_LANES-1:0][Y_WIDTH-1:0] y_q;
  logic [COEF_WIDTH-1:0] dfe_tap_q;
  logic [COEF_WIDTH-1:0] level_q;
  logic [FFE_TAPS+TILE_LANES-2:0] sign_q;
  logic [PAM_LEVELS-1:0][TILE_LANES-1:0][1:0] candidates_q;

  always_ff @(posedge state_clock) begin
    state_q <= state_in;
    pick_q <= pick_lane;
    y_q <= y;
    dfe_tap_q <= dfe_tap;
    level_q <= level;
    sign_q <= sample_sign;
    candidates_q <= candidates;
  end

  // decisions and previous decisions
  logic [TILE_LANES-1:0][1:0] decision;
  logic [TILE_LANES-1:0][1:0] previous;

  assign decision = candidates_q[state_q];
  assign previous = {decision[TILE_LANES-2:0], state_q};

  // errors y - b*a(previous) - A*a(decision)
  logic [ERROR_WIDTH-1:0] dfe_single;
  logic [ERROR_WIDTH-1:0] dfe_triple;
  logic [ERROR_WIDTH-1:0] level_single;
  logic [ERROR_WIDTH-1:0] level_triple;
  logic [TILE_LANES-1:0][ERROR_WIDTH-1:0] error;
  logic [TILE_LANES-1:0] error_negative;
  logic [TILE_LANES-1:0][BIN_WIDTH-1:0] clipped;

  assign dfe_single = ERROR_WIDTH'($signed(dfe_tap_q));
  assign dfe_triple = 3 * dfe_single;
  assign level_single = ERROR_WIDTH'(level_q);
  assign level_triple = 3 * level_single;

  for (genvar lane = 0; lane < TILE_LANES; lane++) begin : lane_error
    assign error[lane] = ERROR_WIDTH'($signed(y_q[lane]))
                       - scaled(previous[lane], dfe_single, dfe_triple)
                       - scaled(decision[lane], level_single, level_triple);
    assign error_negative[lane] = error[lane][ERROR_WIDTH-1];

    assign clipped[lane] = ($signed(error[lane]) > 127) ? 8'd127
                         : ($signed(error[lane]) < -128) ? 8'h80
                         : error[lane][BIN_WIDTH-1:0];
  end

  // gradient terms, taps then b
  logic [GRAD_TERMS-1:0][GRAD_WIDTH-1:0] gradient;

  for (genvar tap = 0; tap < FFE_TAPS; tap++) begin : tap_gradient
    logic [TILE_LANES-1:0] differs;

    for (genvar lane = 0; lane < TILE_LANES; lane++) begin : tap_lane
      assign differs[lane] = error_negative[lane] ^ sign_q[FFE_TAPS-1-tap+lane];
    end

    assign gradient[tap] = sign_sum(differs);
  end

  logic [TILE_LANES-1:0] dfe_agrees;

  for (genvar lane = 0; lane < TILE_LANES; lane++) begin : dfe_lane
    assign dfe_agrees[lane] = error_negative[lane] ^ previous[lane][1];
  end

  assign gradient[FFE_TAPS] = sign_sum(dfe_agrees);

  always_ff @(posedge output_clock) begin
    grad_out <= gradient;
    pick_error <= clipped[pick_q];
    pick_level <= decision[pick_q];
  end

endmodule
