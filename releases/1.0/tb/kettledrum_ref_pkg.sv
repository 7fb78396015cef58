`timescale 1ns/1ps

package kettledrum_ref_pkg;

  localparam int LANES = 5;
  localparam int SCAN_CHAINS = 4 * LANES + 4;
  localparam int LATENCY = 62;
  localparam int RING = 128;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_STATUS = 16'h004;
  localparam logic [15:0] ADDR_COMMIT = 16'h010;
  localparam logic [15:0] ADDR_LANE_EN = 16'h014;
  localparam logic [15:0] ADDR_HYST = 16'h018;
  localparam logic [15:0] ADDR_THRESH = 16'h020;
  localparam logic [15:0] ADDR_RECIP = 16'h040;
  localparam logic [15:0] ADDR_TBL_ADDR = 16'h080;
  localparam logic [15:0] ADDR_TBL_WDATA_LO = 16'h084;
  localparam logic [15:0] ADDR_TBL_WDATA_HI = 16'h088;
  localparam logic [15:0] ADDR_TBL_RDATA_LO = 16'h08C;
  localparam logic [15:0] ADDR_TBL_RDATA_HI = 16'h090;
  localparam logic [31:0] ID_VALUE = {16'h4B44, 8'(LANES), 8'h01};

  // CORDIC ANGLES
  localparam int ATAN [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                               652, 326, 163, 81, 41, 20, 10, 5};

  typedef struct packed {
    logic [LANES-1:0] lane_en;
    logic [19:0] hyst;
    logic [7:0][19:0] thresh;
    logic [7:0][17:0] recip;
  } rail_set_t;

  typedef struct packed {
    logic [19:0] mag;
    logic [19:0] phase;
  } polar_t;

  typedef struct packed {
    logic sat;
    logic [6:0] point;
    logic [7:0] frac;
  } scaled_t;

  typedef struct packed {
    logic valid;
    logic [2:0] pair;
    logic [6:0] point;
    logic [7:0] frac;
    logic [19:0] phase;
  } expect_t;

  // DATAPATH FUNCTIONS

  function automatic polar_t cordic(logic signed [15:0] i_in, logic signed [15:0] q_in);
    logic signed [21:0] x, y, x_next, y_next;
    logic [19:0] z;
    polar_t result;
    if (i_in < 0) begin
      x = -(22'(i_in) <<< 3);
      y = -(22'(q_in) <<< 3);
      z = 20'h80000;
    end else begin
      x = 22'(i_in) <<< 3;
      y = 22'(q_in) <<< 3;
      z = 20'h0;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + 20'(ATAN[i]);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - 20'(ATAN[i]);
      end
      x = x_next;
      y = y_next;
    end
    result.mag = x[19:0];
    result.phase = z;
    return result;
  endfunction

  function automatic rail_set_t reset_set();
    rail_set_t set;
    set.lane_en = '0;
    set.hyst = 20'd2048;
    for (int p = 0; p < 8; p++) begin
      set.thresh[p] = 20'((p + 1) * 131072 - 1);
      set.recip[p] = 18'(16384 / (p + 1));
    end
    return set;
  endfunction

  function automatic logic [17:0] recip_for(logic [19:0] thresh);
    longint unsigned full = 64'h8000_0000;
    return 18'(full / (longint'(thresh) + 1));
  endfunction

  function automatic logic [2:0] decide(logic [19:0] window, logic [2:0] current, rail_set_t set);
    logic [20:0] margin;
    logic [2:0] up, down;
    margin = {1'b0, window} + {1'b0, set.hyst};
    up = 3'd7;
    down = 3'd7;
    for (int p = 7; p >= 0; p--) begin
      if (window <= set.thresh[p]) up = 3'(p);
      if (margin <= {1'b0, set.thresh[p]}) down = 3'(p);
    end
    if (window > set.thresh[current]) return up;
    if (down < current) return down;
    return current;
  endfunction

  function automatic scaled_t scale(logic [19:0] mag, logic [17:0] recip);
    logic [37:0] product;
    logic [21:0] scaled;
    int point;
    scaled_t result;
    product = 38'(mag) * 38'(recip);
    scaled = product[37:16];
    if (scaled >= 22'h8000) begin
      result.sat = 1'b1;
      point = 127;
      result.frac = 8'hFF;
    end else begin
      result.sat = 1'b0;
      point = int'(scaled[21:8]);
      result.frac = scaled[7:0];
    end
    assert (point <= 127) else $error("model: scaled point %0d above 127", point);
    result.point = 7'(point);
    return result;
  endfunction

  // Returns {ph_a, ph_b}.
  function automatic logic [31:0] branch_phases(logic [63:0] word, logic [7:0] frac, logic [19:0] phase);
    logic signed [15:0] slope_angle, slope_offset;
    logic signed [24:0] step_angle, step_offset;
    logic [15:0] angle, offset, theta;
    slope_angle = word[31:16];
    slope_offset = word[15:0];
    step_angle = slope_angle * $signed({1'b0, frac});
    step_offset = slope_offset * $signed({1'b0, frac});
    angle = word[63:48] + step_angle[23:8];
    offset = word[47:32] + step_offset[23:8];
    theta = phase[19:4];
    return {16'(theta + offset + angle), 16'(theta + offset - angle)};
  endfunction

  // CORE MODEL
  // One instance is one hypothesis about when posted commits reached the
  // core. The bench keeps every instance that still matches the ports.
  class core_model;

    rail_set_t active;
    logic [LANES-1:0] enable;
    logic [LANES-1:0] enable_next;
    int enable_switch;
    int enabled_at [LANES];           // capture edge from which a lane takes samples, -1 while disabled
    logic [2:0] pair;
    logic [17:0] recip;
    logic [LANES-1:0] sat;
    logic [LANES-1:0] table_new;      // lane already showed the pending table word

    bit commit_pending;
    rail_set_t commit_set;
    logic [1:0] commit_bits;
    int commit_edge;

    logic [LANES-1:0] taken [RING];
    logic [LANES-1:0][19:0] mag [RING];
    logic [LANES-1:0][19:0] phase [RING];
    logic [2:0] pair_hist [RING];
    logic [17:0] recip_hist [RING];
    scaled_t scaled [RING][LANES];

    logic [LANES-1:0][19:0] group_max [8];
    int group_index;
    logic [19:0] window;

    bit in_reset;
    int quiet_from;                   // first edge at which outputs must be quiet
    int tail_until;                   // rail code may still show the reset code
    int last_taken [LANES];
    bit idle [LANES];
    realtime idle_time [LANES];
    realtime sat_time [LANES];
    logic [LANES-1:0] slot_seen;

    string fault;

    function new();
      active = reset_set();
      enable = '0;
      enable_next = '0;
      enable_switch = -1;
      for (int l = 0; l < LANES; l++) enabled_at[l] = -1;
      pair = 3'd7;
      recip = active.recip[7];
      sat = '0;
      table_new = '0;
      commit_pending = 0;
      commit_set = '0;
      commit_bits = '0;
      commit_edge = -1;
      for (int n = 0; n < RING; n++) begin
        taken[n] = '0;
        mag[n] = '0;
        phase[n] = '0;
        pair_hist[n] = 3'd7;
        recip_hist[n] = recip;
        for (int l = 0; l < LANES; l++) scaled[n][l] = '0;
      end
      for (int g = 0; g < 8; g++) group_max[g] = '0;
      group_index = 0;
      window = '0;
      in_reset = 0;
      quiet_from = 0;
      tail_until = -1;
      for (int l = 0; l < LANES; l++) begin
        last_taken[l] = -1000;
        idle[l] = 1;
        idle_time[l] = 0;
        sat_time[l] = 0;
      end
      slot_seen = '0;
      fault = "";
    endfunction

    function core_model clone();
      core_model copy;
      copy = new this;
      return copy;
    endfunction

    // Equal states give equal outputs from here on, so one of them can go.
    function bit same_as(core_model other);
      if (active != other.active || enable != other.enable || enable_next != other.enable_next) return 0;
      if (enable_switch != other.enable_switch || pair != other.pair || recip != other.recip) return 0;
      if (sat != other.sat || table_new != other.table_new || window != other.window) return 0;
      if (commit_pending != other.commit_pending || in_reset != other.in_reset) return 0;
      if (group_index != other.group_index) return 0;
      for (int g = 0; g < 8; g++) if (group_max[g] != other.group_max[g]) return 0;
      for (int n = 0; n < RING; n++) begin
        if (taken[n] != other.taken[n] || mag[n] != other.mag[n] || phase[n] != other.phase[n]) return 0;
        if (pair_hist[n] != other.pair_hist[n] || recip_hist[n] != other.recip_hist[n]) return 0;
      end
      return 1;
    endfunction

    function void post_commit(rail_set_t set, logic [1:0] bits);
      if (in_reset) return;
      commit_pending = 1;
      commit_set = set;
      commit_bits = bits;
    endfunction

    // Applied at clk_sm edge k, after that edge's decision.
    function void apply_commit(int k, realtime now);
      commit_pending = 0;
      commit_edge = k;
      if (commit_bits[0]) begin
        active = commit_set;
        enable_next = commit_set.lane_en;
        enable_switch = k + 4;
      end
      if (commit_bits[1]) begin
        for (int l = 0; l < LANES; l++) if (sat[l]) sat_time[l] = now;
        sat = '0;
      end
    endfunction

    function void reset_assert(int k, realtime now);
      in_reset = 1;
      quiet_from = k + 8;
      commit_pending = 0;
      active = reset_set();
      enable = '0;
      enable_next = '0;
      enable_switch = -1;
      for (int l = 0; l < LANES; l++) enabled_at[l] = -1;
      pair = 3'd7;
      recip = active.recip[7];
      for (int l = 0; l < LANES; l++) if (sat[l]) sat_time[l] = now;
      sat = '0;
      for (int n = 0; n < RING; n++) begin
        taken[n] = '0;
        mag[n] = '0;
        phase[n] = '0;
      end
      for (int g = 0; g < 8; g++) group_max[g] = '0;
      window = '0;
      for (int l = 0; l < LANES; l++) last_taken[l] = -1000;
    endfunction

    // The synchronizer and reset pipelines hide the exact release edge, so
    // the rail code may keep the reset code for a few clk_sm edges.
    function void reset_release(int k);
      in_reset = 0;
      tail_until = k + 24;
    endfunction

    function bit dont_care(int k);
      return in_reset && k < quiet_from;
    endfunction

    // One clk_core edge k. Inputs are those captured at k; rail_seen is the
    // rail code registered at k.
    function void step(int k, realtime now, bit sm_edge, logic [LANES-1:0] valid_in,
                       logic [LANES-1:0][19:0] mag_in, logic [LANES-1:0][19:0] phase_in,
                       logic [2:0] rail_seen);
      int slot;
      logic [19:0] lane_max;

      slot = k % RING;

      // SCHEDULER
      if (sm_edge && !in_reset) begin
        logic [2:0] chosen;
        chosen = decide(window, pair, active);
        if (k <= tail_until && rail_seen == 3'd7 && chosen != 3'd7 && pair == 3'd7) chosen = 3'd7;
        pair = chosen;
        recip = active.recip[chosen];
        for (int l = 0; l < LANES; l++) begin
          lane_max = '0;
          for (int c = k - 22; c <= k - 19; c++) begin
            int n;
            n = (c + RING) % RING;
            if (taken[n][l] && mag[n][l] > lane_max) lane_max = mag[n][l];
          end
          group_max[group_index][l] = lane_max;
        end
        group_index = (group_index + 1) % 8;
        window = '0;
        for (int g = 0; g < 8; g++)
          for (int l = 0; l < LANES; l++)
            if (group_max[g][l] > window) window = group_max[g][l];
      end
      if (in_reset) begin
        pair = 3'd7;
        recip = active.recip[7];
      end

      // CAPTURE
      if (enable_switch == k) begin
        for (int l = 0; l < LANES; l++) if (enable_next[l] && !enable[l]) enabled_at[l] = k;
        for (int l = 0; l < LANES; l++) if (!enable_next[l]) enabled_at[l] = -1;
        enable = enable_next;
        enable_switch = -1;
      end
      taken[slot] = in_reset ? '0 : (valid_in & enable);
      for (int l = 0; l < LANES; l++) begin
        mag[slot][l] = taken[slot][l] ? mag_in[l] : '0;
        phase[slot][l] = taken[slot][l] ? phase_in[l] : '0;
        if (taken[slot][l]) last_taken[l] = k;
      end
      pair_hist[slot] = pair;
      recip_hist[slot] = recip;

      // RAIL SCALING
      begin
        int n;
        n = (k - 56 + RING) % RING;
        for (int l = 0; l < LANES; l++) begin
          if (taken[n][l]) begin
            scaled[n][l] = scale(mag[n][l], recip_hist[(k - 2 + RING) % RING]);
            if (scaled[n][l].sat && !sat[l]) begin
              sat[l] = 1'b1;
              sat_time[l] = now;
            end
          end else begin
            scaled[n][l] = '0;
          end
        end
      end

      // IDLE AND TABLE SLOTS
      for (int l = 0; l < LANES; l++) begin
        bit now_idle;
        bit quiet;
        now_idle = !enable[l] && (k - last_taken[l] > 63);
        if (now_idle != idle[l]) begin
          idle[l] = now_idle;
          idle_time[l] = now;
        end
        // Counted loosely (four stages from the table address register on) so
        // that no legal slot of the design is missed.
        quiet = 1;
        for (int c = k - 60; c <= k - 57; c++) if (taken[(c + RING) % RING][l]) quiet = 0;
        if (quiet) slot_seen[l] = 1'b1;
      end
    endfunction

    // Expected output registered at edge k.
    function expect_t expected(int k, int lane);
      expect_t result;
      int n;
      n = (k - LATENCY + RING) % RING;
      result = '0;
      if (in_reset || !taken[n][lane]) return result;
      result.valid = 1'b1;
      result.pair = pair_hist[(k - 8 + RING) % RING];
      result.point = scaled[n][lane].point;
      result.frac = scaled[n][lane].frac;
      result.phase = phase[n][lane];
      return result;
    endfunction

    function bit busy();
      for (int l = 0; l < LANES; l++) if (!idle[l]) return 1;
      return in_reset;
    endfunction

  endclass

endpackage
