// Sample window of one tile, link hops and low-segment operand copies

module eq_tile_window
  import eq_pkg::*;
(
  input  logic [LINK_HOPS+1:1] stage_clock,
  input  logic [GROUPS-1:0] isolation_clock,
  input  logic [SMP_BUS-1:0] smp_data,
  input  logic [LINK_HOPS-1:0][SMP_BUS-1:0] link_in,
  output logic [LINK_HOPS-1:0][SMP_BUS-1:0] link_out,
  output logic [TILE_LANES-1:0][FFE_TAPS-1:0][SAMPLE_WIDTH-1:0] high_sample,
  output logic [TILE_LANES-1:0][FFE_TAPS-1:0][SAMPLE_WIDTH-1:0] low_sample,
  output logic [FFE_TAPS+TILE_LANES-2:0] sample_sign
);

  // Window index i holds the sample FFE_TAPS - 1 - i before lane 0, so lane j and tap k
  // read index FFE_TAPS - 1 - k + j. Lanes of the oldest hop that no tap reaches are
  // left out of the window.
  localparam int SPAN = FFE_TAPS + TILE_LANES - 1;
  localparam int SKIPPED = WINDOW - SPAN;
  localparam int WINDOW_STAGE = LINK_HOPS + 1;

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

  // own samples and link hops
  logic [LINK_HOPS:0][SMP_BUS-1:0] entering;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WINDOW-1:0][SAMPLE_WIDTH-1:0] arriving;
  /* verilator lint_on UNUSEDSIGNAL */

  assign entering = {link_in, smp_data};

  // Source 0 is the tile's own word and source h + 1 the word of hop h. Source q enters
  // at stage q + 1 and is held until the window. The oldest hop goes straight into it.
  for (genvar source = 0; source < LINK_HOPS; source++) begin : source_hold
    for (genvar stage = source + 1; stage <= LINK_HOPS; stage++) begin : hold_stage
      logic [SMP_BUS-1:0] held;

      if (stage == source + 1) begin : capture
        always_ff @(posedge stage_clock[stage]) begin
          held <= entering[source];
        end
      end else begin : delay
        always_ff @(posedge stage_clock[stage]) begin
          held <= hold_stage[stage-1].held;
        end
      end
    end

    assign link_out[source] = hold_stage[source+1].held;
    assign arriving[TILE_LANES*(LINK_HOPS-source) +: TILE_LANES] = hold_stage[LINK_HOPS].held;
  end

  assign arriving[TILE_LANES-1:0] = entering[LINK_HOPS];

  // aligned window
  logic [SPAN-1:0][SAMPLE_WIDTH-1:0] window;

  always_ff @(posedge stage_clock[WINDOW_STAGE]) begin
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
