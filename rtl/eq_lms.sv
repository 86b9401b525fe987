// Sign-sign LMS integrators and the coefficient broadcast to the tiles.
// In the stage after the tiles return their gradient terms, those of the six east and six
// west tiles are summed, the two halves are added in the next stage, and in the stage
// after that every integrator that is not frozen adds its total shifted by STEP,
// saturating at 20 bits. The broadcast registers load every cycle.

module eq_lms
  import eq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // stage valids
  input  logic                          grad_valid,
  input  logic                          half_valid,
  input  logic                          total_valid,

  input  logic [GRAD_BUS-1:0]           grad_in [TILES],

  // configuration
  input  logic                          adapt,
  input  logic [2:0]                    step,
  input  logic [GRAD_TERMS-1:0]         freeze,
  input  logic [GROUPS-1:0]             flags,
  input  logic [COEF_WIDTH-1:0]         level_unit,
  input  logic [GRAD_TERMS-1:0]         integrator_write,
  input  logic [INTEGRATOR_WIDTH-1:0]   write_data,

  output logic [INTEGRATOR_WIDTH-1:0]   integrator [GRAD_TERMS],
  output logic [COEF_WIDTH-1:0]         coef [FFE_TAPS],

  // broadcast
  output logic [COEF_WIDTH*FFE_TAPS-1:0] coef_taps,
  output logic [COEF_WIDTH-1:0]         coef_dfe,
  output logic [COEF_WIDTH-1:0]         coef_level,
  output logic [GROUPS-1:0]             coef_reduced
);

  localparam int HALF_TILES = TILES / 2;
  localparam int HALF_WIDTH = GRAD_SUM_WIDTH - 1;
  localparam int SUM_WIDTH_WIDE = INTEGRATOR_WIDTH + 1;
  localparam logic signed [INTEGRATOR_WIDTH-1:0] CURSOR_RESET = INTEGRATOR_WIDTH'(32 * 4096);

  logic signed [HALF_WIDTH-1:0] half_sum [2][GRAD_TERMS];
  logic signed [GRAD_SUM_WIDTH-1:0] total [GRAD_TERMS];
  logic [GRAD_TERMS-1:0] frozen;
  logic signed [INTEGRATOR_WIDTH-1:0] updated [GRAD_TERMS];

  // half sums, east tiles 0 to 5 and west tiles 6 to 11
  always_ff @(posedge clk) begin
    if (grad_valid) begin
      for (int h = 0; h < 2; h++) begin
        for (int t = 0; t < GRAD_TERMS; t++) begin
          logic signed [HALF_WIDTH-1:0] sum;
          sum = '0;
          for (int i = 0; i < HALF_TILES; i++) begin
            sum = sum + HALF_WIDTH'(signed'(grad_in[h * HALF_TILES + i][GRAD_WIDTH*t +: GRAD_WIDTH]));
          end
          half_sum[h][t] <= sum;
        end
      end
    end
  end

  // totals
  always_ff @(posedge clk) begin
    if (half_valid) begin
      for (int t = 0; t < GRAD_TERMS; t++) begin
        total[t] <= GRAD_SUM_WIDTH'(half_sum[0][t]) + GRAD_SUM_WIDTH'(half_sum[1][t]);
      end
    end
  end

  // freeze per term
  always_comb begin
    for (int t = 0; t < GRAD_TERMS; t++) begin
      frozen[t] = !adapt || freeze[t];
    end
    for (int k = 0; k < FFE_TAPS; k++) begin
      if (tap_group(k) != NO_GROUP) begin
        frozen[k] = frozen[k] || flags[tap_group(k)];
      end
    end
  end

  // scaled update with saturation
  always_comb begin
    for (int t = 0; t < GRAD_TERMS; t++) begin
      logic signed [SUM_WIDTH_WIDE-1:0] scaled;
      logic signed [SUM_WIDTH_WIDE-1:0] sum;
      scaled = SUM_WIDTH_WIDE'(total[t]) <<< step;
      sum = SUM_WIDTH_WIDE'(signed'(integrator[t])) + scaled;
      if (sum[SUM_WIDTH_WIDE-1] != sum[SUM_WIDTH_WIDE-2]) begin
        updated[t] = sum[SUM_WIDTH_WIDE-1] ? {1'b1, {(INTEGRATOR_WIDTH-1){1'b0}}} : {1'b0, {(INTEGRATOR_WIDTH-1){1'b1}}};
      end else begin
        updated[t] = sum[INTEGRATOR_WIDTH-1:0];
      end
    end
  end

  // integrators, a register write wins over the update
  always_ff @(posedge clk) begin
    for (int t = 0; t < GRAD_TERMS; t++) begin
      if (!rst_n) begin
        integrator[t] <= (t == CURSOR) ? CURSOR_RESET : '0;
      end else if (integrator_write[t]) begin
        integrator[t] <= write_data;
      end else if (total_valid && !frozen[t]) begin
        integrator[t] <= updated[t];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < FFE_TAPS; k++) begin
      coef[k] = integrator[k][INTEGRATOR_WIDTH-1 -: COEF_WIDTH];
    end
  end

  // broadcast
  always_ff @(posedge clk) begin
    for (int k = 0; k < FFE_TAPS; k++) begin
      coef_taps[COEF_WIDTH*k +: COEF_WIDTH] <= coef[k];
    end
    coef_dfe <= integrator[FFE_TAPS][INTEGRATOR_WIDTH-1 -: COEF_WIDTH];
    coef_level <= level_unit;
    coef_reduced <= flags;
  end

endmodule
