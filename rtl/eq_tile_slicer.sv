// Speculative DFE slicer of the four lanes, map and candidate sets

module eq_tile_slicer
  import eq_pkg::*;
(
  input  logic threshold_clock,
  input  logic decision_clock,
  input  logic output_clock,
  input  logic [COEF_WIDTH-1:0] dfe_tap,
  input  logic [COEF_WIDTH-1:0] level,
  input  logic [TILE_LANES-1:0][Y_WIDTH-1:0] y,
  output logic [MAP_BUS-1:0] map_out,
  output logic [CAND_BUS-1:0] cand_out
);

  localparam int THRESHOLD_WIDTH = 11;

  // thresholds b*a(p) - 2A, b*a(p), b*a(p) + 2A
  logic signed [THRESHOLD_WIDTH-1:0] spread;
  logic [PAM_LEVELS-1:0][2:0][THRESHOLD_WIDTH-1:0] threshold_next;
  logic [PAM_LEVELS-1:0][2:0][THRESHOLD_WIDTH-1:0] threshold_q;

  assign spread = THRESHOLD_WIDTH'({level, 1'b0});

  for (genvar previous = 0; previous < PAM_LEVELS; previous++) begin : feedback
    localparam int SYMBOL = 2 * previous - 3;

    logic signed [THRESHOLD_WIDTH-1:0] center;

    assign center = THRESHOLD_WIDTH'($signed(dfe_tap) * SYMBOL);
    assign threshold_next[previous][0] = center - spread;
    assign threshold_next[previous][1] = center;
    assign threshold_next[previous][2] = center + spread;
  end

  always_ff @(posedge threshold_clock) begin
    threshold_q <= threshold_next;
  end

  // candidate decisions per lane and previous symbol
  logic [TILE_LANES-1:0][PAM_LEVELS-1:0][1:0] decision_next;
  logic [TILE_LANES-1:0][PAM_LEVELS-1:0][1:0] decision_q;

  for (genvar lane = 0; lane < TILE_LANES; lane++) begin : slice_lane
    for (genvar previous = 0; previous < PAM_LEVELS; previous++) begin : slice_previous
      logic [2:0] above;

      for (genvar i = 0; i < 3; i++) begin : compare
        assign above[i] = $signed(THRESHOLD_WIDTH'($signed(y[lane]))) >= $signed(threshold_q[previous][i]);
      end

      assign decision_next[lane][previous] = 2'(above[0]) + 2'(above[1]) + 2'(above[2]);
    end
  end

  always_ff @(posedge decision_clock) begin
    decision_q <= decision_next;
  end

  // chain the lanes for each incoming state
  logic [PAM_LEVELS-1:0][TILE_LANES-1:0][1:0] cand_next;
  logic [PAM_LEVELS-1:0][1:0] map_next;

  for (genvar state = 0; state < PAM_LEVELS; state++) begin : chain
    for (genvar lane = 0; lane < TILE_LANES; lane++) begin : step
      logic [1:0] symbol;

      if (lane == 0) begin : first
        assign symbol = decision_q[0][state];
      end else begin : next
        assign symbol = decision_q[lane][chain[state].step[lane-1].symbol];
      end

      assign cand_next[state][lane] = symbol;
    end

    assign map_next[state] = step[TILE_LANES-1].symbol;
  end

  always_ff @(posedge output_clock) begin
    map_out <= map_next;
    cand_out <= cand_next;
  end

endmodule
