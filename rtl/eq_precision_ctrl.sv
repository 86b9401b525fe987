// Precision controller for the three tap groups.
// Every histogram update made at the current level counts toward the interval, and those
// whose error reaches the margin count toward the tail. A full tail raises the group on
// top of the stack at once, while a clean interval lowers the 8-bit group with the
// smallest largest tap, unless the hold timer runs after repeated swings at one level.

module eq_precision_ctrl
  import eq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // configuration
  input  logic                  auto_mode,
  input  logic                  manual_mode,
  input  logic                  control_write,
  input  logic                  write_manual,
  input  logic [GROUPS-1:0]     write_flags,
  input  logic [15:0]           interval_limit,
  input  logic [7:0]            margin,
  input  logic [7:0]            tail_limit,
  input  logic [7:0]            magnitude_limit,
  input  logic [3:0]            swing_limit,
  input  logic [23:0]           hold_time,
  input  logic [COEF_WIDTH-1:0] coef [FFE_TAPS],

  // started histogram update
  input  logic                  update_valid,
  input  logic [1:0]            update_level,
  input  logic [7:0]            update_magnitude,

  // state
  output logic [GROUPS-1:0]     flags,
  output logic [1:0]            level,
  output logic                  hold_active,
  output logic [11:0]           swings
);

  // Stack entries are written before they are read, so they carry no reset.
  logic [1:0] stack [GROUPS];
  logic [15:0] interval;
  logic [7:0] tail;
  logic [3:0] swing [GROUPS];
  logic [23:0] hold;

  logic counted;
  logic [15:0] interval_next;
  logic [7:0] tail_next;
  logic violation;
  logic interval_end;
  logic [1:0] top_group;
  logic [3:0] swing_current;
  logic swing_limit_hit;
  logic [7:0] tap_magnitude [FFE_TAPS];
  logic [7:0] group_magnitude_next [GROUPS];
  logic [7:0] group_magnitude [GROUPS];
  logic [GROUPS-1:0] eligible;
  logic [GROUPS-1:0] chosen;
  logic step_down;
  logic [1:0] step_group;

  assign level = 2'($countones(flags));
  assign hold_active = hold != 0;
  assign swings = {swing[2], swing[1], swing[0]};

  // counted updates
  assign counted = update_valid && auto_mode && !manual_mode && update_level == level;
  assign interval_next = interval + 16'd1;
  assign tail_next = tail + 8'(update_magnitude >= margin);
  assign violation = counted && tail_limit != 0 && tail_next == tail_limit;
  assign interval_end = counted && interval_limit != 0 && interval_next == interval_limit;

  // step up, stack entry and swing count of level l sit at index l - 1
  always_comb begin
    top_group = '0;
    swing_current = '0;
    for (int i = 0; i < GROUPS; i++) begin
      if (level == 2'(i + 1)) begin
        top_group = stack[i];
        swing_current = swing[i];
      end
    end
  end

  assign swing_limit_hit = swing_limit != 0 && swing_current + 4'd1 == swing_limit;

  // The choice works from magnitudes registered twice, so a step down sees the
  // coefficients from three edges earlier. Neither register has a reset, because both
  // refill from the reset integrators within the compute reset and only an interval end
  // reads them.
  always_ff @(posedge clk) begin
    for (int k = 0; k < FFE_TAPS; k++) begin
      if (tap_group(k) != NO_GROUP) begin
        tap_magnitude[k] <= coef[k][COEF_WIDTH-1] ? 8'(-coef[k]) : coef[k];
      end
    end
  end

  // largest tap magnitude per group, a balanced tree of pairwise maxima
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [7:0] node [FFE_TAPS];
      int count;
      count = 0;
      for (int k = 0; k < FFE_TAPS; k++) begin
        node[k] = '0;
      end
      for (int k = 0; k < FFE_TAPS; k++) begin
        if (tap_group(k) == g) begin
          node[count] = tap_magnitude[k];
          count++;
        end
      end
      for (int depth = 0; depth < $clog2(FFE_TAPS); depth++) begin
        for (int i = 0; i < FFE_TAPS / 2; i++) begin
          if (2 * i + 1 < count) begin
            node[i] = (node[2*i+1] > node[2*i]) ? node[2*i+1] : node[2*i];
          end
        end
        if (count % 2 == 1) begin
          node[count/2] = node[count-1];
        end
        count = (count + 1) / 2;
      end
      group_magnitude_next[g] = node[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_magnitude[g] <= group_magnitude_next[g];
    end
  end

  // step-down choice, ties to the lower group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      eligible[g] = !flags[g] && group_magnitude[g] <= magnitude_limit;
    end
    for (int g = 0; g < GROUPS; g++) begin
      chosen[g] = eligible[g];
      for (int h = 0; h < GROUPS; h++) begin
        if (h < g && eligible[h] && group_magnitude[h] <= group_magnitude[g]) begin
          chosen[g] = 1'b0;
        end
        if (h > g && eligible[h] && group_magnitude[h] < group_magnitude[g]) begin
          chosen[g] = 1'b0;
        end
      end
    end
  end

  assign step_down = chosen != 0;

  // one-hot choice to group number
  always_comb begin
    step_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      step_group = step_group | (chosen[g] ? 2'(g) : 2'd0);
    end
  end

  // controller state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
      interval <= '0;
      tail <= '0;
      hold <= '0;
      for (int i = 0; i < GROUPS; i++) begin
        swing[i] <= '0;
      end
    end else if (control_write && write_manual) begin
      flags <= write_flags;
    end else if (control_write && manual_mode) begin
      flags <= '0;
      interval <= '0;
      tail <= '0;
      hold <= '0;
      for (int i = 0; i < GROUPS; i++) begin
        swing[i] <= '0;
      end
    end else if (!manual_mode) begin
      if (hold != 0) begin
        hold <= hold - 24'd1;
      end

      if (violation) begin
        interval <= '0;
        tail <= '0;
        if (level != 0) begin
          flags[top_group] <= 1'b0;
          if (swing_limit_hit) begin
            hold <= hold_time;
          end
          for (int i = 0; i < GROUPS; i++) begin
            if (level == 2'(i + 1)) begin
              swing[i] <= swing_limit_hit ? 4'd0 : swing_current + 4'd1;
            end
          end
        end
      end else if (interval_end) begin
        interval <= '0;
        tail <= '0;
        if (hold == 0 && step_down) begin
          flags[step_group] <= 1'b1;
          for (int i = 0; i < GROUPS; i++) begin
            if (level == 2'(i)) begin
              stack[i] <= step_group;
            end
          end
        end
      end else if (counted) begin
        interval <= interval_next;
        tail <= tail_next;
      end
    end
  end

endmodule
