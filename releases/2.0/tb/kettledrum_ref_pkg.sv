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
  localparam logic [15:0] ADDR_MBIST_CTRL = 16'h0A0;
  localparam logic [15:0] ADDR_MBIST_STATUS = 16'h0A4;
  localparam logic [15:0] ADDR_MBIST_FAIL = 16'h0A8;
  localparam logic [31:0] ID_VALUE = {16'h4B44, 8'(LANES), 8'h02};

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
    int decide_from;                  // first clk_sm edge that decides after a core reset release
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
      decide_from = 0;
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

    // k is R, the first clk_core edge after rst_core_n rises. The scheduler
    // is held until R+3, so a clk_sm edge up to there keeps pair 7.
    function void reset_release(int k);
      in_reset = 0;
      decide_from = k + 4;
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
        chosen = (k < decide_from) ? 3'd7 : decide(window, pair, active);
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

  // MEMORY SELF-TEST
  // Edges count clk_core cycles from S, the first edge at which the controller sees the start.
  localparam int MBIST_ADDRESSES = 1024;
  localparam int MBIST_OPERATIONS = 20480;        // on consecutive cycles
  localparam int MBIST_BANK_OPERATIONS = 5120;
  localparam int MBIST_LOOKAHEAD_OPERATIONS = 640;
  localparam int MBIST_FIRST_OPERATION = 7;       // edge at the macro pins
  localparam int MBIST_LAST_OPERATION = 20486;
  localparam int MBIST_DONE_LEVEL = 20496;
  localparam int MBIST_BUSY_TAIL = 6;             // hclk cycles from done to busy clear
  localparam int MBIST_MACROS = 5;                // per lane
  localparam int MACRO_LOOKAHEAD = 4;

  // Window of the hclk edge that sets done, after A, the edge that ends the start's data phase.
  function automatic realtime mbist_done_earliest(realtime accept, real core_period, real bus_period);
    return accept + 20498 * core_period + 2 * bus_period;
  endfunction

  function automatic realtime mbist_done_latest(realtime accept, real core_period, real bus_period);
    return accept + 20501 * core_period + 4 * bus_period;
  endfunction

  // Bit j of D0 at address a is 0 on the solid background and (j + a) mod 2 on the checkerboard.
  function automatic logic [63:0] background(int address, int checkerboard, int width, bit inverse);
    logic [63:0] word;
    word = '0;
    for (int j = 0; j < width; j++) word[j] = (checkerboard != 0) ? 1'((j + address) % 2) : 1'b0;
    if (inverse) for (int j = 0; j < width; j++) word[j] = ~word[j];
    return word;
  endfunction

  // A clean run ends with D0 of the checkerboard in every calibration word.
  function automatic logic [63:0] word_after_run(logic [9:0] addr);
    return background(int'(addr), 1, 64, 0);
  endfunction

  // MACRO FAULTS
  typedef enum int {
    FAULT_NONE, FAULT_STUCK_0, FAULT_STUCK_1, FAULT_NO_RISE, FAULT_NO_FALL, FAULT_DECODER, FAULT_COUPLING, FAULT_BRIDGE
  } fault_kind_e;

  // address and bit_index name the faulty cell. For the decoder fault the address that differs from
  // it in address bit bit_index reaches the same word, for coupling a write that changes word address
  // inverts bit bit_index of the next word, and a bridge joins bits bit_index and bit_index + 1.
  typedef struct {
    fault_kind_e kind;
    int lane;
    int macro;                                    // bank 0 to 3, or MACRO_LOOKAHEAD
    int address;
    int bit_index;
  } memory_fault_t;

  function automatic string fault_name(fault_kind_e kind);
    case (kind)
      FAULT_STUCK_0: return "stuck_0";
      FAULT_STUCK_1: return "stuck_1";
      FAULT_NO_RISE: return "no_rise";
      FAULT_NO_FALL: return "no_fall";
      FAULT_DECODER: return "decoder";
      FAULT_COUPLING: return "coupling";
      FAULT_BRIDGE: return "bridge";
      default: return "none";
    endcase
  endfunction

  function automatic bit fault_kind_of(string name, output fault_kind_e kind);
    kind = FAULT_NONE;
    for (int k = FAULT_NONE; k <= FAULT_BRIDGE; k++) begin
      if (fault_name(fault_kind_e'(k)) == name) begin
        kind = fault_kind_e'(k);
        return 1;
      end
    end
    return 0;
  endfunction

  // One macro as a word array with at most one fault. Bits above width stay zero.
  class fault_memory;
    int words;
    int width;
    memory_fault_t fault;
    logic [63:0] cells [];
    int operations;
    int writes;

    function new(int words, int width, memory_fault_t fault);
      this.words = words;
      this.width = width;
      this.fault = fault;
      cells = new[words];
      foreach (cells[a]) begin
        cells[a] = '0;
        for (int j = 0; j < width; j++) cells[a][j] = 1'bx;
      end
      operations = 0;
      writes = 0;
    endfunction

    function int word_of(int address);
      if (fault.kind == FAULT_DECODER && address == (fault.address ^ (1 << fault.bit_index))) return fault.address;
      return address;
    endfunction

    function void write(int address, logic [63:0] data);
      int word, b;
      logic [63:0] old, value;
      operations++;
      writes++;
      word = word_of(address);
      b = fault.bit_index;
      old = cells[word];
      value = '0;
      for (int j = 0; j < width; j++) value[j] = data[j];
      if (word == fault.address) begin
        case (fault.kind)
          FAULT_NO_RISE: if (old[b] === 1'b0) value[b] = 1'b0;
          FAULT_NO_FALL: if (old[b] === 1'b1) value[b] = 1'b1;
          FAULT_BRIDGE: begin
            value[b] = value[b] & value[b + 1];
            value[b + 1] = value[b];
          end
          default: ;
        endcase
      end
      cells[word] = value;
      if (fault.kind == FAULT_COUPLING && word == fault.address && value !== old && word + 1 < words)
        cells[word + 1][b] = ~cells[word + 1][b];
    endfunction

    function logic [63:0] read(int address);
      int word;
      logic [63:0] value;
      operations++;
      word = word_of(address);
      value = cells[word];
      if (word == fault.address && fault.kind == FAULT_STUCK_0) value[fault.bit_index] = 1'b0;
      if (word == fault.address && fault.kind == FAULT_STUCK_1) value[fault.bit_index] = 1'b1;
      return value;
    endfunction
  endclass

  // MARCH C-
  // Elements M0 to M5: whether each reads and writes, and with D1 (1) or D0 (0).
  localparam bit MARCH_READS [6] = '{0, 1, 1, 1, 1, 1};
  localparam bit MARCH_READ_D1 [6] = '{0, 0, 1, 0, 1, 0};
  localparam bit MARCH_WRITES [6] = '{1, 1, 1, 1, 1, 0};
  localparam bit MARCH_WRITE_D1 [6] = '{0, 1, 0, 1, 0, 0};

  function automatic void march_access(fault_memory macros [MBIST_MACROS], int address, int checkerboard, bit write,
                                       bit inverse, inout logic [MBIST_MACROS-1:0] failed);
    int bank;
    bank = address / 256;
    if (write) macros[bank].write(address % 256, background(address, checkerboard, 64, inverse));
    else if (macros[bank].read(address % 256) !== background(address, checkerboard, 64, inverse)) failed[bank] = 1'b1;
    if (address < 32) begin
      if (write) macros[MACRO_LOOKAHEAD].write(address, background(address, checkerboard, 46, inverse));
      else if (macros[MACRO_LOOKAHEAD].read(address) !== background(address, checkerboard, 46, inverse))
        failed[MACRO_LOOKAHEAD] = 1'b1;
    end
  endfunction

  // A run over the macros of one lane: the solid background, then the checkerboard. failed,
  // operations and writes are per macro, bank b at index b.
  function automatic void march_lane(memory_fault_t fault, int lane, output logic [MBIST_MACROS-1:0] failed,
                                     output int operations [MBIST_MACROS], output int writes [MBIST_MACROS]);
    fault_memory macros [MBIST_MACROS];
    memory_fault_t none, own;
    none = '{kind: FAULT_NONE, lane: -1, macro: -1, address: -1, bit_index: 0};
    for (int m = 0; m < MBIST_MACROS; m++) begin
      own = (fault.kind != FAULT_NONE && fault.lane == lane && fault.macro == m) ? fault : none;
      if (m == MACRO_LOOKAHEAD) macros[m] = new(32, 46, own);
      else macros[m] = new(256, 64, own);
    end
    failed = '0;
    for (int g = 0; g < 2; g++) begin
      for (int element = 0; element < 6; element++) begin
        for (int n = 0; n < MBIST_ADDRESSES; n++) begin
          int a;
          a = (element == 3 || element == 4) ? MBIST_ADDRESSES - 1 - n : n;
          if (MARCH_READS[element]) march_access(macros, a, g, 0, MARCH_READ_D1[element], failed);
          if (MARCH_WRITES[element]) march_access(macros, a, g, 1, MARCH_WRITE_D1[element], failed);
        end
      end
    end
    for (int m = 0; m < MBIST_MACROS; m++) begin
      operations[m] = macros[m].operations;
      writes[m] = macros[m].writes;
    end
  endfunction

  // MBIST_FAIL after a run, bit 5l+b for bank b of lane l and 5l+4 for its look-ahead macro. Lanes
  // without the fault hold fault-free macros, so only the faulty lane is run.
  function automatic logic [31:0] mbist_expected_fail(memory_fault_t fault);
    logic [MBIST_MACROS-1:0] failed;
    int operations [MBIST_MACROS];
    int writes [MBIST_MACROS];
    march_lane(fault, fault.kind == FAULT_NONE ? 0 : fault.lane, failed, operations, writes);
    if (fault.kind == FAULT_NONE) return 32'(failed);
    return 32'(failed) << (MBIST_MACROS * fault.lane);
  endfunction

endpackage
