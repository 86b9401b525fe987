// Sample window of one tile, link captures and low-segment operand copies

module eq_tile_window
  import eq_pkg::*;
(
  input  logic stage1_clock,
  input  logic stage2_clock,
  input  logic stage3_clock,
  input  logic [GROUPS-1:0] isolation_clock,
  input  logic [SMP_BUS-1:0] smp_data,
  input  logic [SMP_BUS-1:0] link_near_in,
  input  logic [SMP_BUS-1:0] link_far_in,
  output logic [SMP_BUS-1:0] link_near_out,
  output logic [SMP_BUS-1:0] link_far_out,
  output logic [TILE_LANES-1:0][FFE_TAPS-1:0][SAMPLE_WIDTH-1:0] high_sample,
  output logic [TILE_LANES-1:0][FFE_TAPS-1:0][SAMPLE_WIDTH-1:0] low_sample,
  output logic [FFE_TAPS+TILE_LANES-2:0] sample_sign
);

  // Window index i holds the sample FFE_TAPS - 1 - i before lane 0, so lane j and tap k
  // read index FFE_TAPS - 1 - k + j. With fewer than nine taps the oldest far lanes go unread.
  localparam int SPAN = FFE_TAPS + TILE_LANES - 1;
  localparam int SKIPPED = WINDOW - SPAN;

  function automatic int nearest_tap(input int group);
    int nearest;
    nearest = FFE_TAPS;
    for (int tap = FFE_TAPS - 1; tap >= 0; tap--) begin
      if (tap_group(tap) == group) begin
        nearest = tap;
      end
    end
    return nearest;
  endfunction

  function automatic int farthest_tap(input int group);
    int farthest;
    farthest = 0;
    for (int tap = 0; tap < FFE_TAPS; tap++) begin
      if (tap_group(tap) == group) begin
        farthest = tap;
      end
    end
    return farthest;
  endfunction

  // own samples and near link
  logic [SMP_BUS-1:0] own_s1;
  logic [SMP_BUS-1:0] own_s2;
  logic [SMP_BUS-1:0] near_s2;

  always_ff @(posedge stage1_clock) begin
    own_s1 <= smp_data;
  end

  always_ff @(posedge stage2_clock) begin
    own_s2 <= own_s1;
    near_s2 <= link_near_in;
  end

  assign link_near_out = own_s1;
  assign link_far_out = near_s2;

  // aligned window
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WINDOW-1:0][SAMPLE_WIDTH-1:0] arriving;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SPAN-1:0][SAMPLE_WIDTH-1:0] window;

  assign arriving = {own_s2, near_s2, link_far_in};

  always_ff @(posedge stage3_clock) begin
    window <= arriving[WINDOW-1:SKIPPED];
  end

  for (genvar i = 0; i < SPAN; i++) begin : sign
    assign sample_sign[i] = window[i][SAMPLE_WIDTH-1];
  end

  for (genvar lane = 0; lane < TILE_LANES; lane++) begin : high_lane
    for (genvar tap = 0; tap < FFE_TAPS; tap++) begin : high_tap
      assign high_sample[lane][tap] = window[FFE_TAPS-1-tap+lane];
    end
  end

  // main tap low segment
  for (genvar lane = 0; lane < TILE_LANES; lane++) begin : main_lane
    assign low_sample[lane][CURSOR] = window[FFE_TAPS-1-CURSOR+lane];
  end

  // Each group keeps its own copy of the samples its taps read. The copy loads only
  // while the group is at 8 bits, so its low-segment multipliers stay still at 4 bits.
  for (genvar group = 0; group < GROUPS; group++) begin : isolation
    localparam int FIRST = FFE_TAPS - 1 - farthest_tap(group);
    localparam int LAST = FFE_TAPS + TILE_LANES - 2 - nearest_tap(group);

    logic [LAST:FIRST][SAMPLE_WIDTH-1:0] copy;

    always_ff @(posedge isolation_clock[group]) begin
      copy <= arriving[SKIPPED+LAST:SKIPPED+FIRST];
    end

    for (genvar lane = 0; lane < TILE_LANES; lane++) begin : low_lane
      for (genvar tap = 0; tap < FFE_TAPS; tap++) begin : low_tap
        if (tap_group(tap) == group) begin : member
          assign low_sample[lane][tap] = copy[FFE_TAPS-1-tap+lane];
        end
      end
    end
  end

endmodule
