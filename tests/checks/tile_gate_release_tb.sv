// Tile root clock gates around each release of the compute reset, RTL

`timescale 1ns / 1fs

module tile_gate_release_tb;

  localparam int DATA_BITS = 336;
  localparam int DEC_BITS = 96;
  localparam int SCAN_CHAINS = 9;
  localparam int TILE_COUNT = eq_pkg::TILES;
  localparam real CLK_PERIOD = 0.9033;
  localparam real CFG_PERIOD = 8.0;
  localparam real CFG_PHASE = 2.63;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int MIN_RESET_CYCLES = 8;
  localparam int HOLD_EDGES = 2;
  localparam int WINDOW_EDGES = 16;
  localparam int PLANNED_RELEASES = 12;

  // traffic ahead of a reset
  localparam int IDLE = 0;
  localparam int STREAM = 1;
  localparam int BURSTS = 2;
  localparam int DRAIN = 3;

  logic                   clk;
  logic                   rst_n;
  logic                   adc_valid;
  logic [DATA_BITS-1:0]   adc_data;
  logic                   dec_valid;
  logic [DEC_BITS-1:0]    dec_data;
  logic                   cfg_clk;
  logic                   cfg_rst_n;
  logic                   cfg_ack;
  logic [31:0]            cfg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  romansh_eq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_valid (adc_valid),
    .adc_data  (adc_data),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (12'h000),
    .cfg_wdata (32'h0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b0),
    .scan_in   ({SCAN_CHAINS{1'b0}}),
    .scan_out  (scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  initial begin
    cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  end

  // clk edge count, rst_n as each edge samples it, and the edges of each tile clock
  int clk_edge;
  logic rst_n_sampled;
  int tile_edges [TILE_COUNT];

  always @(posedge clk) begin
    clk_edge++;
    rst_n_sampled = rst_n;
  end

  for (genvar tile = 0; tile < TILE_COUNT; tile++) begin : g_probe
    always @(posedge dut.tile_clk[tile]) begin
      tile_edges[tile]++;
    end
  end

  // Edge f is the first clk edge that samples rst_n = 0 and edge e the first that samples
  // rst_n = 1. The gates must pass every edge from f+2 (the second synchronizer flop) to
  // e+1, then exactly e+2 and e+3, and stay closed to e+1+WINDOW_EDGES with no word sent.
  bit release_open;
  int reset_edge;
  int release_edge;
  int releases;
  int tile_releases;
  int after_misses;
  int under_misses;
  int after_lowest;
  int after_highest;
  int unknown_samples;
  int glitches;
  int in_flight;
  int words_out;
  int tile_seen [TILE_COUNT];
  int under_count [TILE_COUNT];
  int after_count [TILE_COUNT];
  int after_last [TILE_COUNT];
  string traffic_name;

  task automatic close_release();
    int lowest;
    int highest;
    int misses;
    int under;
    lowest = after_count[0];
    highest = after_count[0];
    misses = 0;
    under = 0;
    for (int tile = 0; tile < TILE_COUNT; tile++) begin
      if (after_count[tile] < lowest) lowest = after_count[tile];
      if (after_count[tile] > highest) highest = after_count[tile];
      if (after_count[tile] != HOLD_EDGES || after_last[tile] != release_edge + 1 + HOLD_EDGES) misses++;
      if (under_count[tile] != release_edge - reset_edge) under++;
    end
    if (releases == 0) begin
      after_lowest = lowest;
      after_highest = highest;
    end else begin
      if (lowest < after_lowest) after_lowest = lowest;
      if (highest > after_highest) after_highest = highest;
    end
    releases++;
    tile_releases += TILE_COUNT;
    after_misses += misses;
    under_misses += under;
    $display("release %2d  rst_n low %2d cycles  %-8s  %2d words in flight  e = clk edge %4d  edges from e+2: %0d to %0d  misses %0d  stopped under reset %0d",
             releases, release_edge - reset_edge, traffic_name, in_flight, release_edge, lowest, highest, misses, under);
    release_open = 1'b0;
  endtask

  task automatic sample(input int edge_index);
    int passed;
    if (rst_n_sampled === 1'b0 && !release_open) begin
      reset_edge = edge_index;
      release_edge = 1 << 30;
      release_open = 1'b1;
      in_flight = $countones(dut.valid);
      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        under_count[tile] = 0;
        after_count[tile] = 0;
        after_last[tile] = -1;
      end
    end else if (rst_n_sampled === 1'b1 && release_open && release_edge == 1 << 30) begin
      release_edge = edge_index;
    end
    if (releases > 0 && $isunknown(dut.tile_clk)) begin
      unknown_samples++;
    end
    if (dec_valid === 1'b1) begin
      words_out++;
    end
    for (int tile = 0; tile < TILE_COUNT; tile++) begin
      passed = tile_edges[tile] - tile_seen[tile];
      tile_seen[tile] = tile_edges[tile];
      if (passed > 1) glitches++;
      if (release_open && edge_index >= reset_edge + 2 && edge_index <= release_edge + 1) begin
        under_count[tile] += passed;
      end
      if (release_open && edge_index >= release_edge + 2 && passed > 0) begin
        after_count[tile] += passed;
        after_last[tile] = edge_index;
      end
    end
    if (release_open && edge_index == release_edge + 1 + WINDOW_EDGES) begin
      close_release();
    end
  endtask

  // Each tile clock edge lands in the time step of its clk edge, so the counts are read
  // a quarter period later, while clk is still high.
  always @(posedge clk) begin
    #(CLK_PERIOD / 4);
    sample(clk_edge);
  end

  // gate enables
  // Each gate registers its enable a cycle ahead. In every cycle after the first edges it must
  // equal the enable as first planned, the compute reset, the reset hold or any of the valid
  // bits of the stages that reach the tiles, read from the state that the last edge left.
  localparam int TILE_LAST_STAGE = 12 + eq_pkg::STAGE_SHIFT;
  int enable_checks;
  int enable_misses;
  logic enable_planned;

  always @(negedge clk) begin
    enable_planned = !dut.compute_rst_n || dut.reset_hold != 0 || dut.valid[TILE_LAST_STAGE-1:0] != 0;
    if (!$isunknown(enable_planned)) begin
      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        enable_checks++;
        if (dut.tile_clock_enable[tile] !== enable_planned) enable_misses++;
      end
    end
  end

  // stimulus, driven at falling clk edges
  integer seed = 7;

  task automatic word(input logic valid);
    adc_valid = valid;
    for (int lane = 0; lane < DATA_BITS / 7; lane++) begin
      adc_data[lane * 7 +: 7] = $random(seed);
    end
  endtask

  // A burst ends on a word, so a gap places its last word at that stage when the reset comes.
  task automatic traffic(input int mode, input int cycles, input int gap);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      case (mode)
        IDLE: word(1'b0);
        STREAM: word(1'b1);
        default: word(cycle == cycles - 1 || $random(seed) % 4 != 0);
      endcase
      @(negedge clk);
    end
    repeat (gap) begin
      word(1'b0);
      @(negedge clk);
    end
  endtask

  // In stream and burst rounds words keep coming during the reset and at e and e+1, where
  // they are discarded. Every round stops them from e+2 on, so the gates close behind the hold.
  task automatic compute_reset(input int cycles, input int mode, input string name);
    bit busy;
    busy = mode == STREAM || mode == BURSTS;
    traffic_name = name;
    rst_n = 1'b0;
    repeat (cycles) begin
      word(busy && ($random(seed) % 4 != 0 || mode == STREAM));
      @(negedge clk);
    end

    rst_n = 1'b1;
    repeat (2) begin
      word(busy);
      @(negedge clk);
    end
    word(1'b0);
    wait (!release_open);
    @(negedge clk);
  endtask

  initial begin
    rst_n = 1'b0;
    adc_valid = 1'b0;
    adc_data = '0;

    // power-up, from unknown registers
    compute_reset(MIN_RESET_CYCLES, IDLE, "power-up");

    traffic(STREAM, 16, 0);
    compute_reset(MIN_RESET_CYCLES, STREAM, "stream");
    traffic(BURSTS, 12, 0);
    compute_reset(MIN_RESET_CYCLES, DRAIN, "drain 0");
    traffic(BURSTS, 8, 4);
    compute_reset(9, DRAIN, "drain 4");
    traffic(BURSTS, 12, 0);
    compute_reset(MIN_RESET_CYCLES, BURSTS, "bursts");
    traffic(STREAM, 6, 8);
    compute_reset(12, DRAIN, "drain 8");
    traffic(IDLE, 4, 0);
    compute_reset(MIN_RESET_CYCLES, IDLE, "idle");
    traffic(BURSTS, 6, 12);
    compute_reset(MIN_RESET_CYCLES, DRAIN, "drain 12");
    traffic(STREAM, 16, 0);
    compute_reset(16, STREAM, "stream");
    traffic(BURSTS, 6, 13);
    compute_reset(MIN_RESET_CYCLES, DRAIN, "drain 13");
    traffic(BURSTS, 12, 0);
    compute_reset(33, BURSTS, "bursts");
    traffic(STREAM, 8, 1);
    compute_reset(MIN_RESET_CYCLES, DRAIN, "drain 1");
  end

  // verdict
  initial begin
    string reason;
    fork
      wait (releases == PLANNED_RELEASES);
      #(200.0 * PLANNED_RELEASES * CLK_PERIOD);
    join_any
    disable fork;

    $display("tile gate release: %0d releases, %0d tiles, edges from e+2 %0d to %0d (exactly %0d wanted), misses %0d of %0d, stopped under reset %0d, %0d words out",
             releases, TILE_COUNT, after_lowest, after_highest, HOLD_EDGES, after_misses, tile_releases, under_misses, words_out);
    $display("gate enables: %0d of %0d gate cycles differ from the planned enable", enable_misses, enable_checks);

    reason = "";
    if (releases == 0) begin
      reason = "no release of the compute reset seen";
    end else if (releases != PLANNED_RELEASES) begin
      reason = $sformatf("%0d of %0d releases checked", releases, PLANNED_RELEASES);
    end else if (words_out == 0) begin
      reason = "no word reached dec_valid";
    end else if (unknown_samples != 0) begin
      reason = $sformatf("tile clocks unknown at %0d clk edges", unknown_samples);
    end else if (glitches != 0) begin
      reason = $sformatf("%0d tile clock glitches", glitches);
    end else if (after_misses != 0) begin
      reason = $sformatf("tile clock edges from e+2 other than e+2 and e+3 on %0d of %0d tile releases (counts %0d to %0d)",
                         after_misses, tile_releases, after_lowest, after_highest);
    end else if (under_misses != 0) begin
      reason = $sformatf("tile clock stopped under compute reset on %0d of %0d tile resets", under_misses, tile_releases);
    end else if (enable_checks == 0) begin
      reason = "no gate enable compared";
    end else if (enable_misses != 0) begin
      reason = $sformatf("gate enable differs from the planned enable on %0d of %0d gate cycles", enable_misses, enable_checks);
    end
    if (reason == "") begin
      $display("GATE PASS");
    end else begin
      $display("GATE FAIL %s", reason);
    end
    $finish;
  end

endmodule
