// Four-state reset harness for romansh_eq, RTL or netlist

`timescale 1ns / 1fs

module reset_xcheck_tb;

  localparam int DATA_BITS = 336;
  localparam int DEC_BITS = 96;
  localparam int SCAN_CHAINS = 9;
  localparam real CLK_PERIOD = 0.9033;
  localparam real CFG_PERIOD = 8.0;
  localparam real CFG_PHASE = 2.63;
  localparam int RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int HANDSHAKE_TIMEOUT = 64;
  localparam int REPORT_LIMIT = 8;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h005;
  localparam logic [11:0] REG_UPDATES = 12'h007;
  localparam logic [11:0] REG_TAP = 12'h010;
  localparam logic [11:0] REG_DFE = 12'h01F;

  logic                   clk;
  logic                   rst_n;
  logic                   adc_valid;
  logic [DATA_BITS-1:0]   adc_data;
  logic                   dec_valid;
  logic [DEC_BITS-1:0]    dec_data;
  logic                   cfg_clk;
  logic                   cfg_rst_n;
  logic                   cfg_req;
  logic                   cfg_we;
  logic [11:0]            cfg_addr;
  logic [31:0]            cfg_wdata;
  logic                   cfg_ack;
  logic [31:0]            cfg_rdata;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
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
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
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

  // Every input is known from time zero, while the design's own registers start unknown.
  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    adc_valid = 1'b0;
    adc_data = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // compute reset at its minimum length, then traffic in bursts and gaps
  bit compute_released;
  integer seed = 1;

  initial begin
    compute_released = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    compute_released = 1'b1;
    forever begin
      @(negedge clk);
      adc_valid = $random(seed) % 4 != 0;
      for (int lane = 0; lane < DATA_BITS / 7; lane++) begin
        adc_data[lane * 7 +: 7] = $random(seed);
      end
    end
  end

  // configuration reset at its minimum length, then register accesses
  bit cfg_released;
  bit accesses_done;
  int accesses_failed;

  // Called at a falling cfg_clk edge, and returns at one.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < HANDSHAKE_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      $display("access %s 0x%03h: no acknowledge within %0d cfg_clk cycles",
               write ? "write" : "read", address, HANDSHAKE_TIMEOUT);
      accesses_failed++;
    end else begin
      $display("access %s 0x%03h: cfg_rdata %h after %0d cfg_clk cycles",
               write ? "write" : "read", address, cfg_rdata, waited);
    end
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < HANDSHAKE_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b0) begin
      $display("access 0x%03h: cfg_ack still not low after %0d cfg_clk cycles", address, HANDSHAKE_TIMEOUT);
      accesses_failed++;
    end
  endtask

  initial begin
    cfg_released = 1'b0;
    accesses_done = 1'b0;
    accesses_failed = 0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_released = 1'b1;

    // The first read goes out in the first cycle after the release.
    access(1'b0, REG_ID, '0);
    access(1'b1, REG_CONTROL, 32'h0000_0003);
    access(1'b0, REG_CONTROL, '0);
    access(1'b0, REG_STATUS, '0);
    access(1'b0, REG_UPDATES, '0);
    access(1'b0, REG_TAP + 12'd2, '0);
    access(1'b0, REG_DFE, '0);
    accesses_done = 1'b1;
  end

  // unknown outputs, sampled at every falling clk edge once their domain is out of reset
  int compute_cycles;
  int cfg_cycles;
  int dec_valid_unknown;
  int cfg_ack_unknown;
  int cfg_rdata_unknown;
  int dec_words;
  int dec_data_unknown;

  task automatic note(input string name, input int count);
    if (count <= REPORT_LIMIT) begin
      $display("%0.3f ns: %s unknown", $realtime, name);
    end
  endtask

  initial begin
    compute_cycles = 0;
    cfg_cycles = 0;
    dec_valid_unknown = 0;
    cfg_ack_unknown = 0;
    cfg_rdata_unknown = 0;
    dec_words = 0;
    dec_data_unknown = 0;
    forever begin
      @(negedge clk);
      if (compute_released) begin
        compute_cycles++;
        if ($isunknown(dec_valid)) begin
          dec_valid_unknown++;
          note("dec_valid", dec_valid_unknown);
        end else if (dec_valid) begin
          dec_words++;
          if ($isunknown(dec_data)) begin
            dec_data_unknown++;
          end
        end
      end
      if (cfg_released) begin
        cfg_cycles++;
        if ($isunknown(cfg_ack)) begin
          cfg_ack_unknown++;
          note("cfg_ack", cfg_ack_unknown);
        end
        if ($isunknown(cfg_rdata)) begin
          cfg_rdata_unknown++;
          note("cfg_rdata", cfg_rdata_unknown);
        end
      end
    end
  end

  // verdict
  initial begin
    string reason;
    fork
      wait (accesses_done && compute_cycles >= CHECK_CYCLES && cfg_cycles >= CHECK_CYCLES);
      #(20 * CHECK_CYCLES * CLK_PERIOD + 100 * CFG_PERIOD);
    join_any
    disable fork;

    $display("clk cycles checked after rst_n release       %0d", compute_cycles);
    $display("clk cycles checked after cfg_rst_n release   %0d", cfg_cycles);
    $display("dec_valid unknown                            %0d", dec_valid_unknown);
    $display("cfg_ack unknown                              %0d", cfg_ack_unknown);
    $display("cfg_rdata unknown                            %0d", cfg_rdata_unknown);
    $display("dec_data unknown in valid words (not judged)  %0d of %0d", dec_data_unknown, dec_words);

    reason = "";
    if (!accesses_done) begin
      reason = "register accesses did not finish";
    end else if (accesses_failed != 0) begin
      reason = $sformatf("%0d register accesses did not complete", accesses_failed);
    end else if (compute_cycles < CHECK_CYCLES || cfg_cycles < CHECK_CYCLES) begin
      reason = "fewer cycles checked than planned";
    end else if (dec_words == 0) begin
      reason = "no valid word reached dec_valid";
    end else if (dec_valid_unknown + cfg_ack_unknown + cfg_rdata_unknown != 0) begin
      reason = $sformatf("unknown control outputs after reset (dec_valid %0d, cfg_ack %0d, cfg_rdata %0d cycles)",
                         dec_valid_unknown, cfg_ack_unknown, cfg_rdata_unknown);
    end
    if (reason == "") begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %s", reason);
    end
    $finish;
  end

endmodule
