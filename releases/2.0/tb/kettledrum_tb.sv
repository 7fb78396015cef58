`timescale 1ns/1ps

module kettledrum_tb;
  import kettledrum_ref_pkg::*;

  // PORTS
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  logic [16*LANES-1:0] bb_i = '0;
  logic [16*LANES-1:0] bb_q = '0;
  logic [LANES-1:0] bb_valid = '0;
  wire [16*LANES-1:0] ph_a;
  wire [16*LANES-1:0] ph_b;
  wire [LANES-1:0] ph_valid;
  wire [2:0] rail_code;
  wire rail_clk;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  logic other_ready = 1'b1;             // hreadyout of another slave in its data phase

  assign hready = hreadyout & other_ready;

  kettledrum dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .bb_i(bb_i),
    .bb_q(bb_q),
    .bb_valid(bb_valid),
    .ph_a(ph_a),
    .ph_b(ph_b),
    .ph_valid(ph_valid),
    .rail_code(rail_code),
    .rail_clk(rail_clk),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .clk_scan(clk_scan),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN OPTIONS
  // One run can carry several tests, each with its own seed (+test=rails,tables +seed=2,5), with
  // both resets between them.
  string test_name = "workload";
  string seed_text = "1";
  string test_list [$];
  int seed_list [$];
  int seed = 1;
  real period = 0.714;
  real hclk_offset = 0.37;
  real hclk_shift = 0.0;
  localparam real HCLK_HALF = 1.25;
  localparam real HCLK_DRIVE = 0.6;
  localparam real HCLK_SAMPLE = 2.45;

  bit verbose = 0;
  initial begin
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%s", seed_text));
    void'($value$plusargs("period_ns=%f", period));
    split_list(test_name, test_list);
    begin
      string seeds [$];
      split_list(seed_text, seeds);
      foreach (seeds[n]) seed_list.push_back(seeds[n].atoi());
    end
    seed = seed_list.size() > 0 ? seed_list[0] : 1;
  end

  function automatic void split_list(string text, output string items [$]);
    int from;
    items = {};
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > from) items.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps the stimulus independent of the simulator seed.
  logic [31:0] rng_state = 32'h1234_5678;

  function automatic logic [31:0] rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] h;
    h = value * 32'h9E37_79B1;
    h ^= h >> 15;
    h = h * 32'h85EB_CA6B;
    h ^= h >> 13;
    return h;
  endfunction

  // FAILURE
  bit finished = 0;
  int cycle = 0;

  function automatic void fail(string message);
    if (finished) return;
    finished = 1;
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    $finish;
  endfunction

  function automatic void note(string message);
    if (verbose) $display("%0t ps cycle %0d: %s", $time, cycle, message);
  endfunction

  // CLOCKS
  bit clocks_held = 0;                  // clk_core and hclk stop low

  realtime core_next_rise = 0;          // the clk_core rising edge after the current one
  realtime hclk_next_rise = 0;          // the next hclk rising edge, known from its falling edge on
  realtime hclk_rises [$];              // the latest hclk rising edges

  initial begin
    #0;
    forever begin
      wait (!clocks_held);
      clk_core = 1'b1;
      core_next_rise = $realtime + period;
      #(period / 2.0);
      clk_core = 1'b0;
      #(period / 2.0);
    end
  end

  initial begin
    #(hclk_offset);
    forever begin
      wait (!clocks_held);
      hclk = 1'b1;
      hclk_rises.push_back($realtime);
      if (hclk_rises.size() > 8) void'(hclk_rises.pop_front());
      #(HCLK_HALF);
      hclk = 1'b0;
      hclk_next_rise = $realtime + HCLK_HALF + hclk_shift;
      #(HCLK_HALF + hclk_shift);
      hclk_shift = 0.0;
    end
  end

  always #2.5 clk_scan = ~clk_scan;

  int scan_edges = 0;
  always @(posedge clk_scan) scan_edges++;

  // PER-LANE QUEUES
  // Queues per lane sit in arrays of LANE_SLOTS entries, a power of two at
  // least LANES. For an array whose size is not a power of two, Verilator
  // guards a variable index through a temporary, and a method such as
  // push_back or pop_front then acts on an empty copy that is written back:
  // at LANES = 5 every push kept one element and every pop gave zero.
  localparam int LANE_SLOTS = 8;
  initial if (LANES < 2 || LANES > LANE_SLOTS) $fatal(1, "LANES %0d outside 2 to %0d", LANES, LANE_SLOTS);

  // Lane bit masks for any LANES.
  function automatic logic [LANES-1:0] lane_bit(int lane);
    return LANES'(1) << lane;
  endfunction

  // TRAFFIC SOURCES
  typedef struct packed {
    logic valid;
    logic [15:0] i;
    logic [15:0] q;
  } sample_t;

  localparam int SRC_OFF = 0;
  localparam int SRC_BOX = 1;
  localparam int SRC_ALPHABET = 2;

  int source_mode [LANES];
  int source_amp [LANES];
  int source_density [LANES];
  int source_full [LANES];              // full-scale corners per thousand
  int source_low [LANES];               // alphabet entries in use
  int source_high [LANES];
  bit quiet_inputs = 0;
  sample_t source_queue [LANE_SLOTS][$];
  logic [15:0] alphabet_i [$];
  logic [15:0] alphabet_q [$];

  function automatic sample_t corner_sample();
    sample_t s;
    s.valid = 1'b1;
    case (rnd() % 6)
      0: begin s.i = 16'h8000; s.q = 16'h8000; end
      1: begin s.i = 16'h7FFF; s.q = 16'h7FFF; end
      2: begin s.i = 16'h8000; s.q = 16'h7FFF; end
      3: begin s.i = 16'h7FFF; s.q = 16'h8000; end
      4: begin s.i = 16'h8000; s.q = 16'h0000; end
      default: begin s.i = 16'h0000; s.q = 16'h8000; end
    endcase
    return s;
  endfunction

  function automatic sample_t next_sample(int lane);
    sample_t s;
    logic [31:0] r;
    r = quiet_inputs ? 32'h0 : rnd();
    s.valid = 1'b0;
    s.i = r[15:0];
    s.q = r[31:16];
    if (source_queue[lane].size() > 0) return source_queue[lane].pop_front();
    case (source_mode[lane])
      SRC_BOX: begin
        s.valid = rnd_range(0, 99) < source_density[lane];
        if (s.valid && rnd_range(0, 999) < source_full[lane]) return corner_sample();
        s.i = 16'(rnd_range(-source_amp[lane], source_amp[lane]));
        s.q = 16'(rnd_range(-source_amp[lane], source_amp[lane]));
      end
      SRC_ALPHABET: begin
        int j;
        s.valid = rnd_range(0, 99) < source_density[lane];
        j = rnd_range(source_low[lane], source_high[lane]);
        s.i = alphabet_i[j];
        s.q = alphabet_q[j];
        // Negating both keeps the magnitude exact through the fold.
        if (rnd() % 2 == 1 && s.i != 16'h8000 && s.q != 16'h8000 && s.i != 16'h0000) begin
          s.i = -s.i;
          s.q = -s.q;
        end
      end
      default: ;
    endcase
    return s;
  endfunction

  // TABLE MODEL
  logic [63:0] table_word [LANES][1024];
  bit table_known [LANES][1024];
  bit table_pending = 0;
  bit table_maybe = 0;
  bit table_touched = 0;                // any table write or read taken since power-up
  bit table_met_core_reset = 0;         // the pending write met rst_core_n
  bit table_met_bus_reset = 0;          // the pending write met hresetn
  logic [9:0] table_pending_addr;
  logic [63:0] table_pending_word;

  function automatic logic [63:0] make_word(logic [9:0] addr, int salt);
    logic [31:0] h1, h2, h3;
    h1 = mix({22'(salt), addr});
    h2 = mix(h1 ^ 32'h5A5A_0F0F);
    h3 = mix(h2 + 32'd77);
    return {h1[15:0], h2[15:0], 16'(int'($signed(h3[12:0]))), 16'(int'($signed(h3[28:16])))};
  endfunction

  // CORE MODEL STATE
  core_model hyps [$];
  string last_faults [$];
  realtime edge_time = 0;
  bit commit_window = 0;                // posted commit may still apply
  bit commit_maybe = 0;                 // the commit may not have been taken at all
  realtime commit_post_time = 0;
  bit commit_done_seen = 0;
  bit rst_fall_pending = 0;
  bit rst_rise_pending = 0;

  // RELEASE OF THE CORE RESET
  // R is the first clk_core edge after rst_core_n rises. The divider restarts at R+3, so clk_sm has no
  // edge at R+4 to R+6 and, while the control gate stays open, has its edges at R+7 and every fourth
  // edge after it. A table write pending over the reset holds the gate open past R+15.
  int release_edge = -1000;
  bit release_held = 0;                 // a table write was pending over the release
  bit reset_met_write = 0;              // the reset met a table write that some lane had no slot for
  int grid_broken_at = 1 << 30;         // first R+7+4n without a clk_sm edge
  bit first_take_pending [LANES];       // lane has shown no sample since the release
  int release_takes_checked = 0;
  int disables_checked = 0;
  logic [LANES-1:0] offered [RING];     // bb_valid at each capture edge
  logic [LANES-1:0] delivered [RING];   // ph_valid at each edge
  bit sm_at [RING];                     // clk_sm edge at each edge
  bit release_quiet = 0;                // nothing pending over the release and no request since
  bit quiet_at_release = 0;
  int release_write_case = -1;          // a write that both resets met: 1 pending at the release, 0 withdrawn
  int first_decision_edge = -1;         // first clk_sm edge after R+3
  bit disable_watch [LANES];            // lane disabled by a posted commit
  int disable_posted [LANES];
  realtime rst_fall_time = 0;
  realtime rst_rise_time = 0;

  // MEASUREMENTS
  int capture_fifo [LANE_SLOTS][$];
  bit fifo_unsure [LANES];
  int latency_min = 1 << 30;
  int latency_max = -1;
  int lane_latency_min [LANES];
  int lane_latency_max [LANES];
  int rail_changes [$];
  int lead_min = 1 << 30;
  int lead_max = -1;
  int outputs_checked = 0;
  int outputs_unchecked = 0;
  int outputs_valid [LANES];
  int last_sm_edge = -1;
  int sm_check_from = 48;
  int last_activity = 0;
  bit table_read_active = 0;
  logic [2:0] rail_prev = 3'd7;
  bit count_window = 0;
  int window_count [LANES];
  int window_cycles = 0;
  int hyps_peak = 1;

  // CORE SIDE: DRIVE, SAMPLE AND CHECK
  sample_t driven [LANES];

  initial begin
    for (int l = 0; l < LANES; l++) begin
      source_mode[l] = SRC_OFF;
      source_amp[l] = 0;
      source_density[l] = 100;
      source_full[l] = 0;
      source_low[l] = 0;
      source_high[l] = 0;
      driven[l] = '0;
      fifo_unsure[l] = 0;
      lane_latency_min[l] = 1 << 30;
      lane_latency_max[l] = -1;
      outputs_valid[l] = 0;
      window_count[l] = 0;
    end
    forever begin
      sample_t captured [LANES];
      bit sm_edge;
      @(posedge clk_core);
      cycle++;
      edge_time = $realtime;
      for (int l = 0; l < LANES; l++) captured[l] = driven[l];

      #(period * 0.25);
      sm_edge = (rail_clk === 1'b1);
      for (int l = 0; l < LANES; l++) begin
        driven[l] = next_sample(l);
        bb_valid[l] = driven[l].valid;
        bb_i[16*l +: 16] = driven[l].i;
        bb_q[16*l +: 16] = driven[l].q;
      end

      #(period * 0.5);
      if (rail_clk !== 1'b0 && cycle > 16) fail("rail_clk high in the low half of clk_core");

      // scan_out follows the last flop of each chain once the chains are stitched, so it is
      // not checked outside shift.
      #(period * 0.2);
      core_check(captured, sm_edge);
    end
  end

  function automatic void core_check(sample_t captured [LANES], bit sm_edge);
    logic [LANES-1:0] valid_in;
    logic [LANES-1:0][19:0] mag_in;
    logic [LANES-1:0][19:0] phase_in;
    logic [2:0] rail_seen;
    core_model alive [$];
    int k;
    realtime now;

    k = cycle;
    now = $realtime;
    rail_seen = rail_code;
    for (int l = 0; l < LANES; l++) begin
      polar_t polar;
      valid_in[l] = captured[l].valid;
      polar = captured[l].valid ? cordic(captured[l].i, captured[l].q) : '0;
      mag_in[l] = polar.mag;
      phase_in[l] = polar.phase;
    end

    // RESET EVENTS
    if (rst_fall_pending && rst_fall_time <= edge_time) begin
      rst_fall_pending = 0;
      release_edge = -1000;
      release_quiet = 0;
      for (int l = 0; l < LANES; l++) disable_watch[l] = 0;
      reset_met_write = table_pending && !table_maybe;
      foreach (hyps[h]) if (hyps[h].slot_seen == '1) reset_met_write = 0;
      foreach (hyps[h]) hyps[h].reset_assert(k - 1, now);
      commit_window = 0;
      sm_check_from = k + 40;
      for (int l = 0; l < LANES; l++) begin
        capture_fifo[l].delete();
        fifo_unsure[l] = 0;
      end
      rail_changes.delete();
    end
    if (rst_rise_pending && rst_rise_time <= edge_time) begin
      rst_rise_pending = 0;
      foreach (hyps[h]) hyps[h].reset_release(k);
      sm_check_from = k + 24;
      release_edge = k;
      release_held = reset_met_write && table_pending && !table_maybe && !table_met_bus_reset && hresetn === 1'b1;
      release_quiet = !table_pending && !table_read_active;
      if (release_write_case == 0) release_quiet = 1;
      quiet_at_release = release_quiet;
      first_decision_edge = -1;
      grid_broken_at = 1 << 30;
      for (int l = 0; l < LANES; l++) first_take_pending[l] = 1;
      note($sformatf("core reset released before edge R = %0d%s", k, release_held ? ", table write pending" : ""));
    end
    offered[k % RING] = valid_in;
    delivered[k % RING] = ph_valid;
    sm_at[k % RING] = sm_edge;

    // CLK_SM AFTER THE RELEASE
    if (release_edge >= 0 && !rst_fall_pending) begin
      int after;
      after = k - release_edge;
      if (after >= 4 && after <= 6 && sm_edge)
        fail($sformatf("rail_clk rose at R+%0d, before the first clk_sm edge R+7 after the core reset release", after));
      if (after >= 4 && sm_edge && first_decision_edge < 0) first_decision_edge = k;

      // With nothing pending the control gate closes after R+5 and stays
      // closed until a bus request opens it.
      if (after >= 7 && sm_edge && release_quiet)
        fail($sformatf("clk_sm edge at R+%0d after a core reset release with nothing pending and no request since", after));
      if (after == 7 && !sm_edge && release_write_case == 1)
        fail("no clk_sm edge at R+7, though the table write was still pending at the core reset release");
      if (after >= 7 && k < grid_broken_at) begin
        if ((after - 7) % 4 == 0) begin
          if (!sm_edge) begin
            if (release_held && after <= 15)
              fail($sformatf("no clk_sm edge at R+%0d, though a table write held the control gate open over the release", after));
            grid_broken_at = k;
          end
        end else if (sm_edge) begin
          fail($sformatf("clk_sm edge at R+%0d, off the edges R+7+4n that the release gives", after));
        end
      end
    end

    // CLK_SM CADENCE
    if (sm_edge) begin
      if (last_sm_edge >= 0 && k - last_sm_edge < 4 && k > sm_check_from)
        fail($sformatf("clk_sm edges %0d cycles apart", k - last_sm_edge));
      last_sm_edge = k;
    end else if (k > sm_check_from && all_busy() && k - last_sm_edge > 4) begin
      fail($sformatf("rail_clk stopped while a lane carries samples (last clk_sm edge %0d, idle %p, enable %b)",
                     last_sm_edge, hyps[0].idle, hyps[0].enable));
    end

    // The control gate closes once the block has nothing to do.
    if (!all_idle() || commit_window || commit_busy_state != 0 || table_pending || table_busy_state != 0 || table_read_active
        || core_reset_active || rst_fall_pending || rst_rise_pending || hyps[0].in_reset || mbist_pending)
      last_activity = k;

    // SELF-TEST RUN
    // From a few cycles after A, when the synchronized start has reached the core, until done can
    // first be set, the clk_sm gate passes no edge, rail_code holds and no lane delivers a sample.
    if (mbist_pending && edge_time > mbist_accept + 6 * period && edge_time < mbist_earliest()) begin
      if (!mbist_rail_held) begin
        mbist_rail_held = 1;
        mbist_rail = rail_seen;
      end
      if (sm_edge) fail("rail_clk rose during a self-test run");
      if (rail_seen !== mbist_rail) fail($sformatf("rail_code changed from %0d to %0d during a self-test run", mbist_rail, rail_seen));
      if (ph_valid !== '0) fail($sformatf("ph_valid %b during a self-test run", ph_valid));
    end
    if (sm_edge && k - last_activity > 150)
      fail($sformatf("rail_clk still running %0d cycles after the block went idle", k - last_activity));

    // STEP EVERY HYPOTHESIS
    begin
      logic [LANES-1:0] sat_before;
      sat_before = hyps[0].sat;
      foreach (hyps[h]) hyps[h].step(k, now, sm_edge, valid_in, mag_in, phase_in, rail_seen);
      if (hyps[0].sat != sat_before) begin
        int n;
        n = (k - 56 + RING) % RING;
        for (int l = 0; l < LANES; l++)
          if (hyps[0].sat[l] && !sat_before[l])
            note($sformatf("lane %0d saturates: sample %0d magnitude %0d, pair %0d, reciprocal %0d", l, k - 56,
                           hyps[0].mag[n][l], hyps[0].pair_hist[(k - 2 + RING) % RING], hyps[0].recip_hist[(k - 2 + RING) % RING]));
      end
    end

    // COMMIT HYPOTHESES
    if (commit_window) begin
      bit closing;
      closing = commit_done_seen || (edge_time > commit_post_time + 12 * 2.5 + period);
      if (sm_edge && edge_time > commit_post_time && !closing) begin
        int count;
        count = hyps.size();
        for (int h = 0; h < count; h++) begin
          if (hyps[h].commit_pending) begin
            core_model applied;
            applied = hyps[h].clone();
            applied.apply_commit(k, now);
            note("commit applied in a new hypothesis");
            hyps.push_back(applied);
          end
        end
      end
      if (closing) begin
        core_model kept [$];
        commit_window = 0;
        foreach (hyps[h]) begin
          if (!hyps[h].commit_pending) kept.push_back(hyps[h]);
          else if (commit_maybe) begin
            hyps[h].commit_pending = 0;
            kept.push_back(hyps[h]);
          end
        end
        if (kept.size() == 0) fail("commit never reached the core within the acknowledge bound");
        hyps = kept;
      end
    end

    // COMPARE
    last_faults.delete();
    foreach (hyps[h]) begin
      string fault;
      fault = compare(hyps[h], k, rail_seen);
      if (fault == "") alive.push_back(hyps[h]);
      else begin
        last_faults.push_back(fault);
        note({"hypothesis dropped: ", fault});
      end
    end
    if (alive.size() == 0) begin
      foreach (last_faults[f]) if (f < 3) $display("  mismatch: %s", last_faults[f]);
      fail("outputs differ from the reference model");
      return;
    end
    hyps = alive;
    if (sm_edge && hyps.size() > 1) begin
      core_model unique_hyps [$];
      foreach (hyps[h]) begin
        bit seen;
        seen = 0;
        foreach (unique_hyps[u]) if (!seen && unique_hyps[u].same_as(hyps[h])) seen = 1;
        if (!seen) unique_hyps.push_back(hyps[h]);
      end
      hyps = unique_hyps;
    end
    if (hyps.size() > hyps_peak) hyps_peak = hyps.size();

    measure(k, sm_edge, rail_seen);
  endfunction

  function automatic bit all_idle();
    foreach (hyps[h]) if (hyps[h].busy()) return 0;
    return 1;
  endfunction

  function automatic bit all_busy();
    foreach (hyps[h]) if (!hyps[h].busy()) return 0;
    return 1;
  endfunction

  // One hypothesis against the ports at edge k; returns "" on a match.
  function automatic string compare(core_model model, int k, logic [2:0] rail_seen);
    if (model.dont_care(k)) return "";
    if (rail_seen !== model.pair)
      return $sformatf("rail_code %0d, model %0d", rail_seen, model.pair);
    for (int l = 0; l < LANES; l++) begin
      expect_t e;
      logic [15:0] seen_a, seen_b;
      e = model.expected(k, l);
      seen_a = ph_a[16*l +: 16];
      seen_b = ph_b[16*l +: 16];
      if (!e.valid) begin
        if (ph_valid[l] !== 1'b0 || seen_a !== 16'h0 || seen_b !== 16'h0)
          return $sformatf("lane %0d: ph_valid %b ph_a %h ph_b %h, model has no sample", l, ph_valid[l], seen_a, seen_b);
      end else begin
        logic [9:0] addr;
        logic [31:0] want;
        bit matched, unknown;
        if (ph_valid[l] !== 1'b1)
          return $sformatf("lane %0d: ph_valid %b, model has the sample captured at %0d", l, ph_valid[l], k - LATENCY);
        addr = {e.pair, e.point};
        matched = 0;
        unknown = 0;
        if (table_pending && table_pending_addr == addr) begin
          want = branch_phases(table_pending_word, e.frac, e.phase);
          if ({seen_a, seen_b} === want) begin
            matched = 1;
            model.table_new[l] = 1'b1;
          end else if (!model.table_new[l]) begin
            if (table_known[l][addr]) begin
              want = branch_phases(table_word[l][addr], e.frac, e.phase);
              matched = ({seen_a, seen_b} === want);
            end else unknown = 1;
          end
        end else if (table_known[l][addr]) begin
          want = branch_phases(table_word[l][addr], e.frac, e.phase);
          matched = ({seen_a, seen_b} === want);
        end else unknown = 1;
        if (unknown) outputs_unchecked++;
        else if (!matched)
          return $sformatf("lane %0d sample %0d: ph_a %h ph_b %h, model %h %h (pair %0d point %0d frac %0d)",
                           l, k - LATENCY, seen_a, seen_b, want[31:16], want[15:0], e.pair, e.point, e.frac);
        else outputs_checked++;
      end
    end
    return "";
  endfunction

  // The first sample of a lane after a core reset release is taken at E+4 of the clk_sm edge E at which
  // the commit that enabled the lane applied: one offered at E+3 is ignored. While the control gate has
  // stayed open since the release, E is one of R+7+4n.
  function automatic void first_take_check(int k, int lane);
    int c, e;
    c = k - LATENCY;
    first_take_pending[lane] = 0;
    if (c - 1 <= release_edge + 3 || !offered[(c - 1) % RING][lane]) return;
    e = hyps[0].enabled_at[lane] - 4;
    if (hyps[0].enabled_at[lane] != c)
      fail($sformatf("lane %0d: first sample after the core reset release taken at R+%0d, though the one offered at R+%0d was not, and the lane takes samples from R+%0d",
                     lane, c - release_edge, c - 1 - release_edge, hyps[0].enabled_at[lane] - release_edge));
    if (e < grid_broken_at && (e - release_edge - 7) % 4 != 0)
      fail($sformatf("lane %0d: commit applied at R+%0d, off the clk_sm edges R+7+4n of the release", lane, e - release_edge));
    if (quiet_at_release && e != first_decision_edge)
      fail($sformatf("lane %0d: first commit after a quiet core reset release applied at R+%0d, but rail_code left 7 at R+%0d",
                     lane, e - release_edge, first_decision_edge - release_edge));
    release_takes_checked++;
    note($sformatf("lane %0d: first sample after the release taken at R+%0d = E+4, offered at E+3 and ignored, commit at clk_sm edge E = R+%0d%s",
                   lane, c - release_edge, e - release_edge, e < grid_broken_at ? " on the release's grid" : ""));
  endfunction

  function automatic void measure(int k, bit sm_edge, logic [2:0] rail_seen);
    int n;
    n = k % RING;
    for (int l = 0; l < LANES; l++) begin
      bit agree;

      // A lane disabled by a commit at clk_sm edge E ignores bb_valid from
      // E+4, so its first ignored sample after a taken one is four edges
      // after a clk_sm edge.
      if (disable_watch[l] && !hyps[0].in_reset) begin
        int c;
        c = k - LATENCY;
        if (c > disable_posted[l] && offered[c % RING][l] && ph_valid[l] !== 1'b1) begin
          disable_watch[l] = 0;
          if (offered[(c - 1) % RING][l] && delivered[(k - 1) % RING][l] === 1'b1) begin
            if (!sm_at[(c - 4) % RING])
              fail($sformatf("lane %0d: disabled lane first ignored bb_valid at %0d, not at E+4 of a clk_sm edge E", l, c));
            disables_checked++;
            note($sformatf("lane %0d: disabled from capture edge %0d = E+4", l, c));
          end
        end
      end

      agree = 1;
      foreach (hyps[h]) if (hyps[h].taken[n][l] != hyps[0].taken[n][l]) agree = 0;
      if (!agree) fifo_unsure[l] = 1;
      else if (hyps[0].taken[n][l]) capture_fifo[l].push_back(k);
      if (fifo_unsure[l] && hyps.size() == 1 && hyps[0].idle[l]) begin
        fifo_unsure[l] = 0;
        capture_fifo[l].delete();
      end
      if (ph_valid[l] === 1'b1 && !hyps[0].dont_care(k) && release_edge >= 0 && first_take_pending[l])
        first_take_check(k, l);
      if (ph_valid[l] === 1'b1 && !hyps[0].dont_care(k)) begin
        outputs_valid[l]++;
        if (count_window) window_count[l]++;
        if (!fifo_unsure[l] && capture_fifo[l].size() > 0) begin
          int captured_at, latency;
          captured_at = capture_fifo[l].pop_front();
          latency = k - captured_at;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (latency < lane_latency_min[l]) lane_latency_min[l] = latency;
          if (latency > lane_latency_max[l]) lane_latency_max[l] = latency;
          foreach (rail_changes[c]) begin
            if (captured_at == rail_changes[c] - 54) begin
              int lead;
              lead = k - rail_changes[c];
              if (lead < lead_min) lead_min = lead;
              if (lead > lead_max) lead_max = lead;
              rail_changes[c] = -1000;
            end
          end
        end
      end
    end
    if (count_window) window_cycles++;
    if (sm_edge && !hyps[0].dont_care(k) && !hyps[0].in_reset) begin
      if (rail_seen != rail_prev) rail_changes.push_back(k);
      rail_prev = rail_seen;
    end
    while (rail_changes.size() > 0 && rail_changes[0] < k - 80) void'(rail_changes.pop_front());
  endfunction

  // BUS STATE AS THE BENCH KNOWS IT
  // Tri-state knowledge: 0 clear, 1 set, 2 either.
  rail_set_t shadow;
  bit lane_en_known = 0;
  bit hyst_known = 0;
  bit thresh_known [8];
  bit recip_known [8];
  logic [31:0] staging_addr, staging_lo, staging_hi;
  bit staging_addr_known = 0;
  bit staging_lo_known = 0;
  bit staging_hi_known = 0;
  logic [31:0] fetched_lo = '0;         // last fetched word, cleared by hresetn
  logic [31:0] fetched_hi = '0;
  bit fetched_lo_known = 1;
  bit fetched_hi_known = 1;
  int table_addr_state = 0;             // TBL_ADDR written since hresetn
  int commit_busy_state = 0;
  bit commit_timed = 0;
  int table_busy_state = 0;
  bit core_reset_active = 1;
  realtime core_reset_assert_time = 0;
  realtime core_reset_release_time = -1000;
  int hclk_edges = 0;
  bit bus_in_data = 0;
  int bus_low_run = 0;
  int error_count = 0;
  int okay_count = 0;
  int last_data_cycles = 0;             // hclk cycles of the last transfer's data phase

  typedef enum int {RESP_OKAY = 0, RESP_ERROR = 1, RESP_ABORT = 2, RESP_SKIPPED = 3} resp_e;

  function automatic int or3(int a, int b);
    if (a == 1 || b == 1) return 1;
    if (a == 2 || b == 2) return 2;
    return 0;
  endfunction

  // Under traffic with no transmit-off slot a posted table write is still pending.
  function automatic int table_busy_now();
    if (table_pending && !table_may_drop() && hyps[0].slot_seen != '1) return 1;
    return table_busy_state;
  endfunction

  // A write that both resets meet is dropped unless the core finished it,
  // so each copy is left with the old or the new word.
  function automatic bit table_may_drop();
    return table_pending && table_met_core_reset && table_met_bus_reset;
  endfunction

  // core_reset as seen by a transfer whose address phase is taken at the hclk edge address_edge. After
  // a release the reset status register clears at clk_core edge R+4. With H the first hclk edge after
  // it, a transfer taken at H or earlier sees core_reset set, one taken at H+2 or later sees it clear,
  // and one taken at H+1 sees either, as the synchronizer's first flop resolves. An hclk edge within
  // EDGE_NEAR of R+4 may count as H or not.
  localparam real EDGE_NEAR = 0.05;
  realtime status_clear_time = 0;

  function automatic int core_reset_state(realtime address_edge);
    int after;
    bit near;
    realtime last;
    if (core_reset_active) return ($realtime - core_reset_assert_time < 4 * 2.5 + 0.5) ? 2 : 1;
    after = 0;
    near = 0;
    last = -1.0;
    foreach (hclk_rises[i]) begin
      if (hclk_rises[i] > address_edge + 0.001) continue;
      last = hclk_rises[i];
      if (hclk_rises[i] > status_clear_time + EDGE_NEAR) after++;
      else if (hclk_rises[i] >= status_clear_time - EDGE_NEAR) near = 1;
    end
    if (address_edge > last + 0.001) begin
      if (address_edge > status_clear_time + EDGE_NEAR) after++;
      else if (address_edge >= status_clear_time - EDGE_NEAR) near = 1;
    end
    if (after >= 3) return 0;
    if (after == 0 || (after == 1 && !near)) return 1;
    return 2;
  endfunction

  // Flags that changed in the last 40 ns may still be crossing into hclk.
  function automatic int lane_idle_state(int lane);
    int state;
    state = hyps[0].idle[lane];
    foreach (hyps[h]) begin
      if (hyps[h].idle[lane] != hyps[0].idle[lane]) return 2;
      if ($realtime - hyps[h].idle_time[lane] < 40.0) return 2;
    end
    return state;
  endfunction

  function automatic int lane_sat_state(int lane);
    int state;
    state = hyps[0].sat[lane];
    foreach (hyps[h]) begin
      if (hyps[h].sat[lane] != hyps[0].sat[lane]) return 2;
      if ($realtime - hyps[h].sat_time[lane] < 40.0) return 2;
    end
    if (commit_window) return 2;
    return state;
  endfunction

  // 1 when some lane is surely not idle, 2 when one may not be.
  function automatic int lanes_busy_state();
    int state;
    state = 0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_idle_state(l) == 0) return 1;
      if (lane_idle_state(l) == 2) state = 2;
    end
    return state;
  endfunction

  function automatic bit mapped(logic [15:0] addr);
    if (addr == ADDR_ID || addr == ADDR_STATUS || addr == ADDR_COMMIT) return 1;
    if (addr == ADDR_LANE_EN || addr == ADDR_HYST) return 1;
    if (addr >= ADDR_THRESH && addr < ADDR_THRESH + 32) return 1;
    if (addr >= ADDR_RECIP && addr < ADDR_RECIP + 32) return 1;
    if (addr >= ADDR_TBL_ADDR && addr <= ADDR_TBL_RDATA_HI) return 1;
    if (addr == ADDR_MBIST_CTRL || addr == ADDR_MBIST_STATUS || addr == ADDR_MBIST_FAIL) return 1;
    return 0;
  endfunction

  function automatic bit read_only(logic [15:0] addr);
    return addr == ADDR_ID || addr == ADDR_STATUS || addr == ADDR_TBL_RDATA_LO || addr == ADDR_TBL_RDATA_HI
           || addr == ADDR_MBIST_STATUS || addr == ADDR_MBIST_FAIL;
  endfunction

  function automatic bit shadow_reg(logic [15:0] addr);
    return addr == ADDR_LANE_EN || addr == ADDR_HYST || (addr >= ADDR_THRESH && addr < ADDR_RECIP + 32);
  endfunction

  function automatic bit staging_reg(logic [15:0] addr);
    return addr == ADDR_TBL_ADDR || addr == ADDR_TBL_WDATA_LO || addr == ADDR_TBL_WDATA_HI;
  endfunction

  function automatic int error_expect(bit write, logic [15:0] addr, logic [2:0] size, logic [31:0] wdata);
    int e;
    if (size != 3'd2 || addr[1:0] != 2'b00 || !mapped(addr)) return 1;
    if (write && read_only(addr)) return 1;
    e = 0;
    if (write && (shadow_reg(addr) || addr == ADDR_COMMIT)) e = or3(e, commit_busy_state);
    if (write && staging_reg(addr)) e = or3(e, table_busy_now());
    if (addr == ADDR_COMMIT || addr == ADDR_TBL_WDATA_HI || addr == ADDR_TBL_RDATA_LO) e = or3(e, core_reset_state(hclk_next_rise));
    if (addr == ADDR_COMMIT || addr == ADDR_TBL_WDATA_HI || addr == ADDR_TBL_RDATA_LO || addr == ADDR_MBIST_CTRL)
      e = or3(e, mbist_busy_state(hclk_next_rise));
    if (write && addr == ADDR_MBIST_CTRL) begin
      e = or3(e, or3(commit_busy_state, table_busy_now()));
      e = or3(e, or3(core_reset_state(hclk_next_rise), lanes_busy_state()));
    end
    if (!write && addr == ADDR_TBL_RDATA_LO) begin
      int lane;
      e = or3(e, or3(table_busy_now(), commit_busy_state));
      e = or3(e, table_addr_state == 2 ? 2 : int'(table_addr_state == 0));
      if (!staging_addr_known) e = or3(e, 2);
      else begin
        lane = int'(staging_addr[18:16]);
        if (lane >= LANES) e = 1;
        else e = or3(e, lane_idle_state(lane) == 1 ? 0 : (lane_idle_state(lane) == 0 ? 1 : 2));
      end
    end
    return e;
  endfunction

  // READ DATA CHECKS
  function automatic void check_status(logic [31:0] value);
    logic [31:0] used;
    used = 32'h7 | (32'((1 << LANES) - 1) << 8) | (32'((1 << LANES) - 1) << 16);
    if ((value & ~used) != 0) fail($sformatf("STATUS unused bits set: %h", value));

    if (commit_busy_state == 0 && value[0]) fail("STATUS.commit_busy set with no commit under way");
    if (commit_busy_state == 1 && !value[0]) fail("STATUS.commit_busy clear right after a posted commit");
    if (commit_timed && value[0] && $realtime > commit_post_time + 12 * 2.5 + 2.5)
      fail("STATUS.commit_busy still set 12 hclk cycles after the commit");
    if (!value[0]) begin
      commit_busy_state = 0;
      commit_timed = 0;
      if (commit_window) commit_done_seen = 1;
    end else if (commit_busy_state == 1) commit_busy_state = 2;

    if (table_busy_state == 0 && value[1])
      fail(table_touched ? "STATUS.table_busy set with no table access under way"
                         : "STATUS.table_busy set after power-up with no table access yet");
    if (table_busy_now() == 1 && !value[1]) fail("STATUS.table_busy clear while the table write cannot have been applied");
    if (!value[1]) begin
      if (table_pending) begin
        for (int l = 0; l < LANES; l++)
          if (!hyps[0].slot_seen[l] && !table_may_drop())
            fail($sformatf("table write done though lane %0d had no transmit-off slot", l));
        table_write_done();
      end
      table_busy_state = 0;
    end else if (table_busy_state == 1) table_busy_state = 2;

    begin
      int state;
      state = core_reset_state(hclk_rises[$]);
      if (state != 2 && value[2] != state[0])
        fail($sformatf("STATUS.core_reset %b, expected %0d (address phase %0.3f ns, reset status register clear at %0.3f ns)",
                       value[2], state, hclk_rises[$], status_clear_time));
    end
    for (int l = 0; l < LANES; l++) begin
      int state;
      state = lane_sat_state(l);
      if (state != 2 && value[8+l] != state[0]) fail($sformatf("STATUS.sat[%0d] %b, expected %0d", l, value[8+l], state));
      state = lane_idle_state(l);
      if (state != 2 && value[16+l] != state[0]) fail($sformatf("STATUS.idle[%0d] %b, expected %0d", l, value[16+l], state));
    end
  endfunction

  // SELF-TEST STATE AS THE BENCH KNOWS IT
  // A read shows the registers as they are after its address edge. done is set at one hclk edge E in
  // the interface's window after A, and busy stays set at E and the edge after, since it clears only
  // once the withdrawn request has crossed to the core and the falling done level back through two
  // flops. A core reset clears everything within 4 hclk cycles of its assertion.
  localparam real BUS_PERIOD = 2.5;
  realtime read_address_edge = 0;
  bit mbist_pending = 0;                // start accepted, busy not yet seen clear
  realtime mbist_accept = 0;            // A
  realtime mbist_not_done = -1.0;       // latest read edge of this run with done clear
  realtime mbist_done_seen = -1.0;      // first read edge of this run with done set
  bit mbist_done = 0;                   // done and busy clear after the last run
  logic [31:0] mbist_clean_fail;        // reference model on fault-free macros
  logic [31:0] mbist_want = '0;         // MBIST_FAIL of the last finished run
  realtime mbist_zero_from = -1.0;      // reads from this edge on see the core reset's clear
  int mbist_runs = 0;
  bit mbist_rail_held = 0;
  logic [2:0] mbist_rail;

  function automatic realtime mbist_earliest();
    return mbist_done_earliest(mbist_accept, period, BUS_PERIOD);
  endfunction

  function automatic realtime mbist_latest();
    return mbist_done_latest(mbist_accept, period, BUS_PERIOD);
  endfunction

  function automatic void mbist_accept_start();
    note("self-test start accepted");
    release_quiet = 0;
    for (int l = 0; l < LANES; l++)
      for (int a = 0; a < 1024; a++) table_known[l][a] = 0;
    // A start that met the core reset's assertion is cleared with everything else.
    if (core_reset_active) return;
    mbist_pending = 1;
    mbist_accept = hclk_next_rise;
    mbist_not_done = -1.0;
    mbist_done_seen = -1.0;
    mbist_done = 0;
    mbist_rail_held = 0;
  endfunction

  // The run has ended, and after it the calibration words hold D0 of the checkerboard.
  function automatic void mbist_finished();
    mbist_pending = 0;
    mbist_done = 1;
    mbist_want = mbist_clean_fail;
    mbist_runs++;
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < 1024; a++) begin
        table_word[l][a] = word_after_run(10'(a));
        table_known[l][a] = 1;
      end
    end
  endfunction

  function automatic void mbist_settle(realtime at);
    if (mbist_pending && at > mbist_latest() + MBIST_BUSY_TAIL * BUS_PERIOD + EDGE_NEAR) mbist_finished();
  endfunction

  function automatic int mbist_busy_state(realtime at);
    realtime done_from;
    if (at < mbist_zero_from) return 2;
    mbist_settle(at);
    if (!mbist_pending) return 0;
    done_from = mbist_earliest() - EDGE_NEAR;
    if (mbist_not_done + BUS_PERIOD > done_from) done_from = mbist_not_done + BUS_PERIOD;
    return at < done_from + BUS_PERIOD + EDGE_NEAR ? 1 : 2;
  endfunction

  function automatic void check_mbist_status(logic [31:0] value, realtime at);
    int after;
    after = int'((at - mbist_accept) / BUS_PERIOD);
    if ((value & ~32'h7) != 0) fail($sformatf("MBIST_STATUS unused bits set: %h", value));
    if (at < mbist_zero_from) return;
    mbist_settle(at);
    if (!mbist_pending) begin
      if (value[2:0] !== {mbist_done && mbist_want != 0, mbist_done, 1'b0})
        fail($sformatf("MBIST_STATUS %h with no run under way, expected done %b fail %b", value, mbist_done,
                       mbist_done && mbist_want != 0));
      return;
    end
    if (value[1]) begin
      if (at < mbist_earliest() - EDGE_NEAR)
        fail($sformatf("MBIST_STATUS shows done at A+%0d, before the earliest edge A+%0.1f", after,
                       (mbist_earliest() - mbist_accept) / BUS_PERIOD));
      if (mbist_done_seen < 0) begin
        mbist_done_seen = at;
        note($sformatf("self-test done seen at A+%0d", after));
      end
      if (value[2] !== (mbist_clean_fail != 0)) fail($sformatf("MBIST_STATUS fail %b at done", value[2]));
      if (value[0]) begin
        if (at > mbist_done_seen + MBIST_BUSY_TAIL * BUS_PERIOD + EDGE_NEAR)
          fail($sformatf("MBIST_STATUS busy still set at A+%0d, more than %0d hclk cycles after done at A+%0d", after,
                         MBIST_BUSY_TAIL, int'((mbist_done_seen - mbist_accept) / BUS_PERIOD)));
      end else begin
        note($sformatf("self-test busy clear at A+%0d", after));
        mbist_finished();
      end
    end else begin
      if (!value[0]) fail($sformatf("MBIST_STATUS %h at A+%0d: busy clear before done", value, after));
      if (mbist_done_seen >= 0) fail($sformatf("MBIST_STATUS done clear again at A+%0d", after));
      if (at > mbist_latest() + EDGE_NEAR)
        fail($sformatf("MBIST_STATUS done still clear at A+%0d, after the latest edge A+%0.1f", after,
                       (mbist_latest() - mbist_accept) / BUS_PERIOD));
      if (value[2]) fail($sformatf("MBIST_STATUS fail set before done at A+%0d", after));
      mbist_not_done = at;
    end
  endfunction

  // The fail bits are loaded at the edge that sets done.
  function automatic void check_mbist_fail(logic [31:0] value, realtime at);
    if (at < mbist_zero_from) return;
    mbist_settle(at);
    if (!mbist_pending) begin
      if (value !== (mbist_done ? mbist_want : 32'h0))
        fail($sformatf("MBIST_FAIL %h with no run under way, expected %h", value, mbist_done ? mbist_want : 32'h0));
    end else if ((mbist_done_seen >= 0 && at >= mbist_done_seen) || at > mbist_latest() + EDGE_NEAR) begin
      if (value !== mbist_clean_fail) fail($sformatf("MBIST_FAIL %h after done, reference model %h", value, mbist_clean_fail));
    end else if (at <= mbist_not_done || at < mbist_earliest() - EDGE_NEAR) begin
      if (value !== 32'h0) fail($sformatf("MBIST_FAIL %h before the run ended, expected 0", value));
    end else if (value !== 32'h0 && value !== mbist_clean_fail) begin
      fail($sformatf("MBIST_FAIL %h near done, expected 0 or %h", value, mbist_clean_fail));
    end
  endfunction

  function automatic void check_read(logic [15:0] addr, logic [31:0] value);
    logic [31:0] want;
    bit known;
    known = 1;
    case (addr)
      ADDR_ID: want = ID_VALUE;
      ADDR_STATUS: begin
        check_status(value);
        return;
      end
      ADDR_COMMIT: want = 32'h0;
      ADDR_MBIST_CTRL: want = 32'h0;
      ADDR_MBIST_STATUS: begin
        check_mbist_status(value, read_address_edge);
        return;
      end
      ADDR_MBIST_FAIL: begin
        check_mbist_fail(value, read_address_edge);
        return;
      end
      ADDR_LANE_EN: begin
        want = 32'(shadow.lane_en);
        known = lane_en_known;
      end
      ADDR_HYST: begin
        want = 32'(shadow.hyst);
        known = hyst_known;
      end
      ADDR_TBL_ADDR: begin
        want = staging_addr & 32'h0007_03FF;
        known = staging_addr_known;
      end
      ADDR_TBL_WDATA_LO: begin
        want = staging_lo;
        known = staging_lo_known;
      end
      ADDR_TBL_WDATA_HI: begin
        want = staging_hi;
        known = staging_hi_known;
      end
      ADDR_TBL_RDATA_HI: begin
        want = fetched_hi;
        known = fetched_hi_known;
      end
      ADDR_TBL_RDATA_LO: begin
        int lane;
        logic [9:0] word_addr;
        lane = int'(staging_addr[18:16]);
        word_addr = staging_addr[9:0];
        known = table_known[lane][word_addr];
        want = table_word[lane][word_addr][31:0];
        fetched_lo = value;
        fetched_lo_known = 1;
        fetched_hi = table_word[lane][word_addr][63:32];
        fetched_hi_known = known;
      end
      default: begin
        if (addr >= ADDR_THRESH && addr < ADDR_THRESH + 32) begin
          want = 32'(shadow.thresh[(addr - ADDR_THRESH) >> 2]);
          known = thresh_known[(addr - ADDR_THRESH) >> 2];
        end else if (addr >= ADDR_RECIP && addr < ADDR_RECIP + 32) begin
          want = 32'(shadow.recip[(addr - ADDR_RECIP) >> 2]);
          known = recip_known[(addr - ADDR_RECIP) >> 2];
        end else known = 0;
      end
    endcase
    if (known && value !== want) fail($sformatf("read of %h gave %h, expected %h", addr, value, want));
  endfunction

  // WRITE EFFECTS
  function automatic void post_commit(logic [1:0] bits, bit maybe);
    if (bits == 2'b00) return;
    release_quiet = 0;
    note($sformatf("commit %b posted%s, lanes %b hyst %0d T0 %0d T7 %0d R0 %0d R7 %0d", bits, maybe ? " (maybe)" : "", shadow.lane_en, shadow.hyst, shadow.thresh[0], shadow.thresh[7], shadow.recip[0], shadow.recip[7]));
    foreach (hyps[h]) hyps[h].post_commit(shadow, bits);
    for (int l = 0; l < LANES; l++) begin
      if (bits[0] && !shadow.lane_en[l] && hyps[0].enable[l]) begin
        disable_watch[l] = 1;
        disable_posted[l] = cycle;
      end
    end
    commit_busy_state = maybe ? 2 : 1;
    commit_post_time = $realtime;
    commit_done_seen = 0;
    commit_maybe = maybe;
    commit_window = !hyps[0].in_reset;
    commit_timed = !maybe && !hyps[0].in_reset;
    if (hyps[0].in_reset) commit_busy_state = 2;
  endfunction

  function automatic void post_table(bit maybe);
    note($sformatf("table write posted%s", maybe ? " (maybe)" : ""));
    release_quiet = 0;
    table_pending = 1;
    table_maybe = maybe;
    table_touched = 1;
    table_met_core_reset = core_reset_active;
    table_met_bus_reset = !hresetn;
    table_pending_addr = staging_addr[9:0];
    table_pending_word = {staging_hi, staging_lo};
    table_busy_state = maybe ? 2 : 1;
    foreach (hyps[h]) begin
      hyps[h].slot_seen = '0;
      hyps[h].table_new = '0;
    end
  endfunction

  function automatic void table_write_done();
    for (int l = 0; l < LANES; l++) begin
      if (table_maybe || table_may_drop()) table_known[l][table_pending_addr] = 0;
      else begin
        table_word[l][table_pending_addr] = table_pending_word;
        table_known[l][table_pending_addr] = 1;
      end
    end
    table_pending = 0;
    table_maybe = 0;
    table_met_core_reset = 0;
    table_met_bus_reset = 0;
    foreach (hyps[h]) hyps[h].table_new = '0;
  endfunction

  function automatic void write_effect(logic [15:0] addr, logic [31:0] data, bit maybe);
    if (addr == ADDR_LANE_EN) begin
      shadow.lane_en = data[LANES-1:0];
      lane_en_known = !maybe;
    end else if (addr == ADDR_HYST) begin
      shadow.hyst = data[19:0];
      hyst_known = !maybe;
    end else if (addr >= ADDR_THRESH && addr < ADDR_THRESH + 32) begin
      shadow.thresh[(addr - ADDR_THRESH) >> 2] = data[19:0];
      thresh_known[(addr - ADDR_THRESH) >> 2] = !maybe;
    end else if (addr >= ADDR_RECIP && addr < ADDR_RECIP + 32) begin
      shadow.recip[(addr - ADDR_RECIP) >> 2] = data[17:0];
      recip_known[(addr - ADDR_RECIP) >> 2] = !maybe;
    end else if (addr == ADDR_TBL_ADDR) begin
      staging_addr = data & 32'h0007_03FF;
      staging_addr_known = !maybe;
      table_addr_state = maybe ? or3(table_addr_state, 2) : 1;
    end else if (addr == ADDR_TBL_WDATA_LO) begin
      staging_lo = data;
      staging_lo_known = !maybe;
    end else if (addr == ADDR_TBL_WDATA_HI) begin
      staging_hi = data;
      staging_hi_known = !maybe;
      post_table(maybe);
    end else if (addr == ADDR_COMMIT) begin
      post_commit(data[1:0], maybe);
    end else if (addr == ADDR_MBIST_CTRL && data[0]) begin
      if (maybe) fail("a self-test start whose outcome the bench cannot know");
      mbist_accept_start();
    end
  endfunction

  // BUS MONITOR
  initial begin
    forever begin
      bit reset_at_edge;
      @(posedge hclk);
      hclk_edges++;
      reset_at_edge = !hresetn;

      // Every edge of hresetn clears the fetched word and the record of a TBL_ADDR write.
      if (!hresetn) begin
        fetched_lo = '0;
        fetched_hi = '0;
        fetched_lo_known = 1;
        fetched_hi_known = 1;
        table_addr_state = 0;
      end
      #(HCLK_SAMPLE - 0.05);
      if (hclk_edges > 2) begin
        if (reset_at_edge || !bus_in_data) begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail($sformatf("hreadyout %b hresp %b with no transfer%s", hreadyout, hresp, reset_at_edge ? " during hresetn" : ""));
        end
        if (hreadyout === 1'b0) bus_low_run++;
        else bus_low_run = 0;
        if (bus_low_run > 12) fail("hreadyout low for more than 12 hclk cycles");
      end
    end
  end

  // BUS MASTER
  task automatic hclk_drive();
    @(posedge hclk);
    #(HCLK_DRIVE);
  endtask

  task automatic hclk_wait(int count);
    repeat (count) @(posedge hclk);
    #(HCLK_DRIVE);
  endtask

  task automatic bus_idle_drive();
    logic [31:0] r;
    r = rnd();
    hsel = r[0];
    htrans = 2'b00;
    haddr = r[23:8];
    hwrite = r[1];
    hsize = 3'd2;
  endtask

  // One transfer as the master drives it.
  typedef struct packed {
    logic write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    logic select;
  } transfer_t;

  function automatic void address_drive(transfer_t t);
    hsel = t.select;
    haddr = t.addr;
    htrans = t.trans;
    hwrite = t.write;
    hsize = t.size;
  endfunction

  // Called just before the hclk edge that ends an address phase.
  function automatic bit address_sample(transfer_t t, output int expect_error, output realtime address_time);
    bit taken;
    taken = t.select && t.trans[1] && hready === 1'b1 && hresetn === 1'b1;
    expect_error = taken ? error_expect(t.write, t.addr, t.size, t.wdata) : 0;
    address_time = hclk_next_rise;
    table_read_active = taken && !t.write && t.addr == ADDR_TBL_RDATA_LO;
    if (taken && !t.write && t.addr == ADDR_TBL_RDATA_LO) release_quiet = 0;
    if (commit_busy_state == 1) commit_busy_state = 2;
    if (table_busy_state == 1) table_busy_state = 2;
    return taken;
  endfunction

  // Runs from the drive point after the address edge to the sample point of
  // the last data-phase cycle. in_reset marks a data phase that hresetn met
  // in its first cycle.
  task automatic data_phase(transfer_t t, output logic [31:0] rdata, output resp_e resp, output int waits,
                            output bit in_reset);
    string what;
    what = $sformatf("%s of %h", t.write ? "write" : "read", t.addr);
    hwdata = t.write ? t.wdata : rnd();
    rdata = '0;
    waits = 0;
    in_reset = 0;
    bus_in_data = 1;
    forever begin
      #(HCLK_SAMPLE - HCLK_DRIVE);
      if (hresetn !== 1'b1) begin
        if (waits == 0) begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail($sformatf("hreadyout %b hresp %b on the %s in the first cycle of hresetn, expected OKAY", hreadyout, hresp, what));
          in_reset = 1;
          resp = RESP_OKAY;
          rdata = hrdata;
        end else resp = RESP_ABORT;
        break;
      end
      if (hreadyout === 1'b1 && hresp === 1'b0) begin
        resp = RESP_OKAY;
        rdata = hrdata;
        break;
      end
      if (hreadyout === 1'b0 && hresp === 1'b1) begin
        @(posedge hclk);
        #(HCLK_SAMPLE);
        if (hreadyout !== 1'b1 || hresp !== 1'b1) fail("ERROR response not held for its second cycle");
        resp = RESP_ERROR;
        break;
      end
      if (hreadyout === 1'b0 && hresp === 1'b0) begin
        if (t.write || t.addr != ADDR_TBL_RDATA_LO) fail($sformatf("wait state on %s", what));
        waits++;
        if (waits > 12) fail("table read held hreadyout low for more than 12 cycles");
        @(posedge hclk);
        #(HCLK_DRIVE);
        continue;
      end
      fail($sformatf("illegal response hreadyout %b hresp %b", hreadyout, hresp));
    end
    bus_in_data = 0;
  endtask

  // Bench state after a response, at the sample point of its last cycle.
  function automatic void transfer_done(transfer_t t, int expect_error, realtime address_time,
                                        logic [31:0] rdata, resp_e resp, int waits, bit in_reset);
    string what;
    what = $sformatf("%s of %h (size %0d)", t.write ? "write" : "read", t.addr, t.size);
    table_read_active = 0;
    read_address_edge = address_time;
    last_data_cycles = waits + (resp == RESP_ERROR ? 2 : 1);

    // A table read under way is abandoned by hresetn.
    if (resp == RESP_ABORT) return;

    // Data phase in the first cycle of hresetn: the write takes effect
    // unless it would have got ERROR, and a read returns the register.
    if (in_reset) begin
      okay_count++;
      note($sformatf("%s answered OKAY in the first cycle of hresetn", what));
      if (t.write && expect_error != 1) write_effect(t.addr, t.wdata, expect_error == 2);
      if (!t.write && t.addr == ADDR_TBL_RDATA_LO) begin
        if (fetched_lo_known && rdata !== fetched_lo)
          fail($sformatf("TBL_RDATA_LO read in the first cycle of hresetn gave %h, last fetched word has %h", rdata, fetched_lo));
      end else if (!t.write) check_read(t.addr, rdata);
      if (commit_busy_state == 1) commit_busy_state = 2;
      if (table_busy_state == 1) table_busy_state = 2;
      return;
    end

    if (resp == RESP_OKAY) okay_count++;
    else error_count++;
    if (resp == RESP_ERROR) note($sformatf("ERROR on %s", what));
    if (resp == RESP_OKAY && expect_error == 1) fail($sformatf("%s ended OKAY, expected ERROR", what));
    // A table read that meets a core reset ends with ERROR.
    if (!t.write && t.addr == ADDR_TBL_RDATA_LO && core_reset_assert_time >= address_time) begin
      fetched_lo_known = 0;
      fetched_hi_known = 0;
      if (resp == RESP_ERROR) expect_error = 1;
    end
    if (resp == RESP_ERROR && expect_error == 0) fail($sformatf("%s ended ERROR, expected OKAY", what));
    if (!t.write && t.addr == ADDR_TBL_RDATA_LO) begin
      table_busy_state = or3(table_busy_state, 2);
      table_touched = 1;
    end
    if (resp == RESP_OKAY) begin
      if (t.write) write_effect(t.addr, t.wdata, 0);
      else check_read(t.addr, rdata);
    end
  endfunction

  // Starts a little after a drive point and ends at the drive point after
  // the last data phase. Only this process touches the bus, because a task
  // with delays is copied by Verilator into every place that calls it.
  // Each chained transfer is driven as the next address phase during the
  // data phase of the one before, so it is taken at the edge that ends that
  // data phase. other_waits puts a transfer to another slave first, whose data
  // phase holds hready low while the first transfer's address is driven.
  // reset_in_data drops hresetn, and core_reset_in_data rst_core_n, in the
  // first data-phase cycle.
  // With start_on_done set, the first MBIST_STATUS read that shows busy with
  // done in its data phase puts a start in place of the next chained transfer.
  // The read data are decoded from flops, so they are valid at the drive point.
  bit start_on_done = 0;
  int start_injected = -1;              // chain index of that start

  task automatic bus_transfer(input transfer_t first, input transfer_t chain [$],
                              input int other_waits, input bit reset_in_data, input bit core_reset_in_data,
                              output logic [31:0] rdata, output resp_e resp,
                              output logic [31:0] chain_rdata [$], output resp_e chain_resp [$]);
    transfer_t current;
    bit taken;
    int expect_error;
    realtime address_time;
    logic [31:0] data;
    resp_e outcome;
    int waits;
    bit in_reset;

    rdata = '0;
    resp = RESP_SKIPPED;
    chain_rdata = {};
    chain_resp = {};
    start_injected = -1;

    if (other_waits > 0) begin
      logic [31:0] r;
      r = rnd();
      hsel = 1'b0;
      haddr = r[15:0];
      htrans = 2'b10;
      hwrite = r[16];
      hsize = 3'd2;
      @(posedge hclk);
      #(HCLK_DRIVE);
      other_ready = 1'b0;
      address_drive(first);
      repeat (other_waits) begin
        #(HCLK_SAMPLE - HCLK_DRIVE);
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b while another slave holds hready low over an address phase to %h",
                         hreadyout, hresp, first.addr));
        @(posedge hclk);
        #(HCLK_DRIVE);
      end
      other_ready = 1'b1;
    end else address_drive(first);

    #(HCLK_SAMPLE - HCLK_DRIVE);
    taken = address_sample(first, expect_error, address_time);
    @(posedge hclk);
    #(HCLK_DRIVE);
    if (reset_in_data && taken) bus_reset_assert();
    if (core_reset_in_data && taken) core_reset_assert();
    current = first;
    for (int n = 0; n <= chain.size(); n++) begin
      transfer_t next;
      bit next_taken;
      int next_expect;
      realtime next_time;
      next_taken = 0;
      next_expect = 0;
      next_time = 0;
      if (n < chain.size()) begin
        next = chain[n];
        if (start_on_done && taken && !current.write && current.addr == ADDR_MBIST_STATUS
            && hrdata[1:0] === 2'b11) begin
          next = '{write: 1'b1, addr: ADDR_MBIST_CTRL, wdata: 32'h1, size: 3'd2, trans: 2'b10, select: 1'b1};
          start_on_done = 0;
          start_injected = n;
        end
        address_drive(next);
      end else bus_idle_drive();
      data = '0;
      outcome = RESP_SKIPPED;
      if (!taken) begin
        hwdata = rnd();
        last_data_cycles = 0;
        if (n < chain.size()) begin
          #(HCLK_SAMPLE - HCLK_DRIVE);
          next_taken = address_sample(next, next_expect, next_time);
          @(posedge hclk);
          #(HCLK_DRIVE);
        end
      end else begin
        data_phase(current, data, outcome, waits, in_reset);
        transfer_done(current, expect_error, address_time, data, outcome, waits, in_reset);
        if (n < chain.size()) next_taken = address_sample(next, next_expect, next_time);
        @(posedge hclk);
        #(HCLK_DRIVE);
      end
      if (n == 0) begin
        rdata = data;
        resp = outcome;
      end else begin
        chain_rdata.push_back(data);
        chain_resp.push_back(outcome);
      end
      current = next;
      taken = next_taken;
      expect_error = next_expect;
      address_time = next_time;
    end
    start_on_done = 0;
  endtask

  bit request_valid = 0;
  bit request_done = 0;
  transfer_t request;
  transfer_t request_chain [$];
  int request_other_waits = 0;
  bit request_reset = 0;
  bit request_core_reset = 0;
  logic [31:0] response_data;
  resp_e response;
  logic [31:0] chain_data [$];
  resp_e chain_response [$];

  initial begin
    forever begin
      @(posedge hclk);
      #(HCLK_DRIVE + 0.02);
      while (request_valid) begin
        request_valid = 0;
        bus_transfer(request, request_chain, request_other_waits, request_reset, request_core_reset,
                     response_data, response, chain_data, chain_response);
        #0.02;
        request_done = 1;
        #0.01;
      end
    end
  end

  task automatic bus_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, input logic [1:0] trans, input bit select,
                            output logic [31:0] rdata, output resp_e resp);
    request = '{write: write, addr: addr, wdata: wdata, size: size, trans: trans, select: select};
    request_valid = 1;
    wait (request_done);
    request_done = 0;
    request_chain = {};
    request_other_waits = 0;
    request_reset = 0;
    request_core_reset = 0;
    rdata = response_data;
    resp = response;
  endtask

  task automatic wr(logic [15:0] addr, logic [31:0] data, output resp_e resp);
    logic [31:0] unused;
    bus_access(1, addr, data, 3'd2, 2'b10, 1, unused, resp);
  endtask

  task automatic write_reg(logic [15:0] addr, logic [31:0] data);
    resp_e resp;
    wr(addr, data, resp);
  endtask

  task automatic read_reg(logic [15:0] addr, output logic [31:0] data, output resp_e resp);
    bus_access(0, addr, 32'h0, 3'd2, 2'b10, 1, data, resp);
  endtask

  task automatic read_status(output logic [31:0] value);
    resp_e resp;
    read_reg(ADDR_STATUS, value, resp);
  endtask

  task automatic wait_status(int bit_index, bit value, int polls, string what);
    logic [31:0] status;
    for (int n = 0; n < polls; n++) begin
      read_status(status);
      if (status[bit_index] == value) return;
    end
    fail($sformatf("%s not reached after %0d STATUS reads", what, polls));
  endtask

  task automatic program_set(rail_set_t set);
    write_reg(ADDR_LANE_EN, 32'(set.lane_en));
    write_reg(ADDR_HYST, 32'(set.hyst));
    for (int p = 0; p < 8; p++) write_reg(ADDR_THRESH + 16'(4 * p), 32'(set.thresh[p]));
    for (int p = 0; p < 8; p++) write_reg(ADDR_RECIP + 16'(4 * p), 32'(set.recip[p]));
  endtask

  task automatic commit(logic [1:0] bits);
    resp_e resp;
    wr(ADDR_COMMIT, 32'(bits), resp);
    if (resp != RESP_OKAY) fail("COMMIT refused");
    wait_status(0, 1'b0, 8, "commit_busy clear");
  endtask

  task automatic table_post(logic [9:0] addr, logic [63:0] word);
    write_reg(ADDR_TBL_ADDR, 32'(addr));
    write_reg(ADDR_TBL_WDATA_LO, word[31:0]);
    write_reg(ADDR_TBL_WDATA_HI, word[63:32]);
  endtask

  task automatic table_write(logic [9:0] addr, logic [63:0] word);
    table_post(addr, word);
    wait_status(1, 1'b0, 60, "table_busy clear");
  endtask

  task automatic table_read(int lane, logic [9:0] addr, output logic [63:0] word, output resp_e resp);
    logic [31:0] low, high;
    resp_e high_resp;
    write_reg(ADDR_TBL_ADDR, {13'h0, 3'(lane), 6'h0, addr});
    read_reg(ADDR_TBL_RDATA_LO, low, resp);
    read_reg(ADDR_TBL_RDATA_HI, high, high_resp);
    word = {high, low};
  endtask

  // BUS SEQUENCES
  task automatic other_slave_access(int waits, bit write, logic [15:0] addr, logic [31:0] wdata,
                                    output logic [31:0] rdata, output resp_e resp);
    request_other_waits = waits;
    bus_access(write, addr, wdata, 3'd2, 2'b10, 1, rdata, resp);
  endtask

  task automatic chained_access(bit write, logic [15:0] addr, logic [31:0] wdata,
                                bit next_write, logic [15:0] next_addr, logic [31:0] next_wdata,
                                output logic [31:0] rdata, output resp_e resp,
                                output logic [31:0] next_rdata, output resp_e next_resp);
    request_chain = '{'{write: next_write, addr: next_addr, wdata: next_wdata, size: 3'd2, trans: 2'b10, select: 1'b1}};
    bus_access(write, addr, wdata, 3'd2, 2'b10, 1, rdata, resp);
    next_rdata = chain_data[0];
    next_resp = chain_response[0];
  endtask

  // Transfers back to back, each taken at the edge that ends the data phase of the one before.
  task automatic burst_access(transfer_t list [$], output logic [31:0] rdata [$], output resp_e resp [$]);
    logic [31:0] first_data;
    resp_e first_resp;
    request_chain = list[1:$];
    bus_access(list[0].write, list[0].addr, list[0].wdata, list[0].size, list[0].trans, list[0].select,
               first_data, first_resp);
    rdata = chain_data;
    resp = chain_response;
    rdata.push_front(first_data);
    resp.push_front(first_resp);
  endtask

  // A TBL_RDATA_LO read with no TBL_ADDR write since hresetn.
  task automatic unaddressed_read(string when);
    logic [31:0] data;
    resp_e resp;
    read_reg(ADDR_TBL_RDATA_LO, data, resp);
    if (resp != RESP_ERROR || last_data_cycles != 2)
      fail($sformatf("TBL_RDATA_LO read %s before a TBL_ADDR write ended %s after %0d cycles, expected a two-cycle ERROR",
                     when, resp.name(), last_data_cycles));
    read_reg(ADDR_STATUS, data, resp);
    if (data[1] !== 1'b0) fail($sformatf("STATUS.table_busy set after the refused TBL_RDATA_LO read %s", when));
    read_reg(ADDR_TBL_RDATA_HI, data, resp);
    if (resp != RESP_OKAY || data !== 32'h0) fail($sformatf("TBL_RDATA_HI read %h %s, expected 0", data, when));
  endtask

  task automatic core_wait(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // RESETS
  task automatic core_reset_assert();
    note("rst_core_n asserted");
    rst_core_n = 1'b0;
    rst_fall_pending = 1;
    rst_fall_time = $realtime;
    core_reset_active = 1;
    core_reset_assert_time = $realtime;
    if (table_pending) table_met_core_reset = 1;
    mbist_zero_from = $realtime + 4 * BUS_PERIOD + 0.5;
    mbist_pending = 0;
    mbist_done = 0;
    mbist_want = '0;
    commit_timed = 0;
    if (commit_busy_state != 0) commit_busy_state = 2;
  endtask

  task automatic core_reset_release();
    note("rst_core_n released");
    rst_core_n = 1'b1;
    rst_rise_pending = 1;
    rst_rise_time = $realtime;
    core_reset_active = 0;
    core_reset_release_time = $realtime;
    status_clear_time = core_next_rise + 4 * period;
  endtask

  task automatic bus_reset_assert();
    note("hresetn asserted");
    hresetn = 1'b0;
    if (commit_busy_state == 1) commit_busy_state = 2;
    if (table_busy_state == 1) table_busy_state = 2;
    if (table_pending) table_met_bus_reset = 1;
  endtask

  // hresetn of 16 cycles from a drive point.
  task automatic bus_reset_pulse();
    bus_reset_assert();
    hclk_wait(16);
    hresetn = 1'b1;
  endtask

  // A transfer whose data phase is the first cycle of hresetn, then the
  // rest of a reset of minimum length.
  task automatic reset_transfer(bit write, logic [15:0] addr, logic [31:0] wdata,
                                output logic [31:0] rdata, output resp_e resp);
    request_reset = 1;
    bus_access(write, addr, wdata, 3'd2, 2'b10, 1, rdata, resp);
    if (hresetn !== 1'b0) fail($sformatf("transfer to %h for the first cycle of hresetn not taken", addr));
    if (resp != RESP_OKAY)
      fail($sformatf("%s of %h in the first cycle of hresetn ended %s, expected OKAY", write ? "write" : "read", addr, resp.name()));
    hclk_wait(15);
    hresetn = 1'b1;
  endtask

  // Core reset of its minimum length, asserted a quarter period after an edge.
  task automatic core_reset_pulse();
    @(posedge clk_core);
    #(period * 0.25);
    core_reset_assert();
    repeat (32) @(posedge clk_core);
    #(period * 0.25);
    core_reset_release();
  endtask

  task automatic wait_core_ready();
    wait_status(2, 1'b0, 12, "core_reset clear");
  endtask

  // A commit whose address phase is taken at H+1, the first hclk edge at which core_reset may read
  // clear after a release, and again until it ends OKAY, which it must by H+2.
  task automatic commit_after_release();
    resp_e resp;
    if ($realtime < status_clear_time + EDGE_NEAR) #(status_clear_time + EDGE_NEAR - $realtime);
    @(posedge hclk);
    for (int n = 0; n < 3; n++) begin
      wr(ADDR_COMMIT, 32'h1, resp);
      if (resp == RESP_OKAY) break;
    end
    if (resp != RESP_OKAY) fail("first commit after the core reset refused");
    wait_status(0, 1'b0, 7, "commit_busy clear");
  endtask

  // SETS AND TABLE CONTENTS
  function automatic rail_set_t make_set(logic [LANES-1:0] lanes, logic [19:0] hyst, logic [7:0][19:0] thresh);
    rail_set_t set;
    set.lane_en = lanes;
    set.hyst = hyst;
    set.thresh = thresh;
    for (int p = 0; p < 8; p++) set.recip[p] = recip_for(thresh[p]);
    return set;
  endfunction

  logic [9:0] needed_words [$];
  bit word_listed [1024];

  function automatic void need_word(logic [9:0] addr);
    if (word_listed[addr]) return;
    word_listed[addr] = 1;
    needed_words.push_back(addr);
  endfunction

  function automatic void need_magnitude(rail_set_t set, logic [19:0] mag);
    for (int p = 0; p < 8; p++) need_word({3'(p), scale(mag, set.recip[p]).point});
  endfunction

  function automatic void need_alphabet(rail_set_t set);
    foreach (alphabet_i[j]) need_magnitude(set, cordic(alphabet_i[j], alphabet_q[j]).mag);
  endfunction

  task automatic write_needed(int salt);
    while (needed_words.size() > 0) begin
      logic [9:0] addr;
      bit all_known;
      addr = needed_words.pop_front();
      all_known = 1;
      for (int l = 0; l < LANES; l++) if (!table_known[l][addr]) all_known = 0;
      if (!all_known) table_write(addr, make_word(addr, salt));
    end
  endtask

  function automatic logic signed [15:0] inphase_for(int magnitude);
    return 16'(longint'(magnitude) * 10000 / 131747);
  endfunction

  function automatic logic [19:0] mag_of(logic [15:0] i, logic [15:0] q);
    return cordic(i, q).mag;
  endfunction

  task automatic sources_off();
    for (int l = 0; l < LANES; l++) begin
      source_mode[l] = SRC_OFF;
      source_queue[l].delete();
    end
  endtask

  task automatic wait_lanes_idle(logic [LANES-1:0] lanes, int polls);
    logic [31:0] status;
    for (int n = 0; n < polls; n++) begin
      read_status(status);
      if ((status[16 +: LANES] & lanes) == lanes) return;
      hclk_wait(8);
    end
    fail("lanes did not report idle");
  endtask

  // BRING-UP
  task automatic bring_up();
    logic [31:0] value;
    resp_e resp;
    realtime released;
    hclk_wait(16);
    hclk_drive();
    hresetn = 1'b1;
    @(posedge clk_core);
    #(period * 0.25);
    core_reset_release();
    released = $realtime;
    hclk_wait(2);
    wait_core_ready();
    read_reg(ADDR_ID, value, resp);

    // Both resets came from power-up with no write posted, so table_busy must
    // read 0 past the 40-cycle bound of the later release.
    do read_status(value);
    while ($realtime < released + 48 * 2.5);
  endtask

  // SCAN MODE ON CLK_SCAN
  // Transfers here start and end 1 ns after a clk_scan edge and are
  // sampled 0.1 ns before the next one, with hclk held still.
  localparam real SCAN_DRIVE = 1.0;
  localparam real SCAN_SAMPLE = 3.9;

  task automatic scan_step(int count);
    repeat (count) @(posedge clk_scan);
    #(SCAN_DRIVE);
  endtask

  task automatic scan_transfer(bit write, logic [15:0] addr, logic [31:0] wdata,
                               output logic [31:0] rdata, output resp_e resp);
    int waits;
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    #(SCAN_SAMPLE);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("scan mode: hreadyout %b hresp %b before a transfer", hreadyout, hresp));
    scan_step(1);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : '0;
    rdata = '0;
    waits = 0;
    forever begin
      #(SCAN_SAMPLE);
      if (hreadyout === 1'b1 && hresp === 1'b0) begin
        resp = RESP_OKAY;
        rdata = hrdata;
        break;
      end
      if (hreadyout === 1'b0 && hresp === 1'b1) begin
        scan_step(1);
        resp = RESP_ERROR;
        break;
      end
      if (hreadyout !== 1'b0 || hresp !== 1'b0 || waits == 12)
        fail($sformatf("scan mode: hreadyout %b hresp %b on %h", hreadyout, hresp, addr));
      waits++;
      scan_step(1);
    end
    scan_step(1);
  endtask

  task automatic scan_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    resp_e resp;
    scan_transfer(1, addr, data, unused, resp);
    if (resp != RESP_OKAY) fail($sformatf("scan mode: write of %h refused", addr));
  endtask

  task automatic scan_read(logic [15:0] addr, output logic [31:0] data);
    resp_e resp;
    scan_transfer(0, addr, 32'h0, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("scan mode: read of %h refused", addr));
  endtask

  // Run after the functional checks, since the model does not follow it.
  task automatic scan_clock_check();
    rail_set_t set;
    logic [31:0] data;
    logic [63:0] word;
    logic [9:0] hold_addr [4];          // one word per calibration bank
    logic [63:0] hold_word [4];
    resp_e resp;
    int mark;
    int rail_last;
    int rail_count;

    sources_off();
    core_wait(100);

    // Known words for the scan hold
    for (int b = 0; b < 4; b++) begin
      hold_addr[b] = {2'(b), 8'(rnd())};
      hold_word[b] = make_word(hold_addr[b], seed + 60 + b);
      table_write(hold_addr[b], hold_word[b]);
    end

    @(negedge clk_core);
    clocks_held = 1;
    #10;
    if (clk_core !== 1'b0 || hclk !== 1'b0) fail("functional clocks not held low");

    // Both resets on clk_scan
    hsel = 1'b0;
    htrans = 2'b00;
    bb_valid = '0;
    scan_en = 1'b0;
    scan_mode = 1'b1;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    scan_step(40);
    hresetn = 1'b1;
    scan_step(4);
    scan_read(ADDR_STATUS, data);
    if (data[2] !== 1'b1) fail($sformatf("scan mode: STATUS %h without core_reset during the core reset", data));

    // Core reset release
    rst_core_n = 1'b1;
    note("scan mode: rst_core_n released");
    scan_step(9);
    scan_read(ADDR_STATUS, data);
    if (data !== 32'(((1 << LANES) - 1) << 16))
      fail($sformatf("scan mode: STATUS %h nine clk_scan cycles after the core reset release", data));
    scan_read(ADDR_ID, data);
    if (data !== ID_VALUE) fail($sformatf("scan mode: ID %h", data));

    // Commit on clk_scan
    set = reset_set();
    set.lane_en = '1;
    scan_write(ADDR_LANE_EN, 32'(set.lane_en));
    scan_write(ADDR_HYST, 32'(set.hyst));
    for (int p = 0; p < 8; p++) scan_write(ADDR_THRESH + 16'(4 * p), 32'(set.thresh[p]));
    for (int p = 0; p < 8; p++) scan_write(ADDR_RECIP + 16'(4 * p), 32'(set.recip[p]));
    scan_read(ADDR_LANE_EN, data);
    if (data !== 32'(set.lane_en)) fail($sformatf("scan mode: LANE_EN read back %h", data));
    // The 12-cycle bound on commit_busy assumes a fast clk_core, so only
    // liveness is checked here with the core as slow as the bus.
    scan_write(ADDR_COMMIT, 32'h1);
    mark = scan_edges;
    do begin
      scan_read(ADDR_STATUS, data);
      if (scan_edges - mark > 40) fail("scan mode: commit_busy set for more than 40 clk_scan cycles");
    end while (data[0] !== 1'b0);
    note($sformatf("scan mode: commit_busy clear after %0d clk_scan cycles", scan_edges - mark));

    // rail_clk at a quarter of clk_scan
    rail_last = -1;
    rail_count = 0;
    for (int n = 0; n < 32; n++) begin
      scan_step(1);
      if (rail_clk === 1'b1) begin
        if (rail_last >= 0 && scan_edges - rail_last != 4)
          fail($sformatf("scan mode: rail_clk pulses %0d clk_scan edges apart", scan_edges - rail_last));
        rail_last = scan_edges;
        rail_count++;
      end else if (rail_clk !== 1'b0) fail("scan mode: rail_clk unknown");
      @(negedge clk_scan);
      #(SCAN_DRIVE);
      if (rail_clk !== 1'b0) fail("scan mode: rail_clk high in the low half of clk_scan");
    end
    if (rail_count != 8) fail($sformatf("scan mode: %0d rail_clk pulses in 32 clk_scan cycles", rail_count));
    scan_read(ADDR_STATUS, data);
    if (data !== 32'h0) fail($sformatf("scan mode: STATUS %h with every lane enabled", data));

    // One sample per lane through the pipeline. Scan mode holds every macro's enables inactive, so
    // the phases come from words the macros gave before and only the timing is checked.
    for (int l = 0; l < LANES; l++) begin
      bb_i[16*l +: 16] = alphabet_i[0];
      bb_q[16*l +: 16] = alphabet_q[0];
    end
    bb_valid = '1;
    scan_step(1);
    bb_valid = '0;
    for (int k = 1; k <= 70; k++) begin
      scan_step(1);
      for (int l = 0; l < LANES; l++) begin
        if (ph_valid[l] !== (k == LATENCY))
          fail($sformatf("scan mode: lane %0d ph_valid %b at clk_scan edge C+%0d", l, ph_valid[l], k));
        else if (k != LATENCY && (ph_a[16*l +: 16] !== '0 || ph_b[16*l +: 16] !== '0))
          fail($sformatf("scan mode: lane %0d phases nonzero with ph_valid low", l));
      end
    end
    note("scan mode: bus, commit, rail_clk and lanes ran on clk_scan");

    // Table posts in scan mode
    // A post need not complete in scan mode, so the responses are not judged, and one still pending
    // at the exit is withdrawn by hresetn.
    for (int b = 0; b < 4; b++) begin
      word = ~hold_word[b];
      scan_transfer(1, ADDR_TBL_ADDR, 32'(hold_addr[b]), data, resp);
      scan_transfer(1, ADDR_TBL_WDATA_LO, word[31:0], data, resp);
      scan_transfer(1, ADDR_TBL_WDATA_HI, word[63:32], data, resp);
      mark = scan_edges;
      do scan_read(ADDR_STATUS, data);
      while (data[1] !== 1'b0 && scan_edges - mark < 60);
      note($sformatf("scan mode: table post to %h, table_busy %b after %0d clk_scan cycles", hold_addr[b], data[1], scan_edges - mark));
    end
    if (data[1] !== 1'b0) table_busy_state = 2;

    // Scan exit with both resets
    // scan_mode falls with clk_scan low and the functional clocks held, so the clock roots see no
    // edge. The core reset is released after hresetn, by which time a pending post is withdrawn.
    @(negedge clk_scan);
    #(SCAN_DRIVE);
    scan_mode = 1'b0;
    #(SCAN_DRIVE);
    core_reset_assert();
    bus_reset_assert();
    #(SCAN_DRIVE);
    clocks_held = 0;
    hclk_drive();
    hclk_wait(16);
    hresetn = 1'b1;
    @(posedge clk_core);
    #(period * 0.25);
    core_reset_release();
    hclk_wait(2);
    wait_core_ready();
    wait_status(1, 1'b0, 24, "table_busy clear after the scan exit");
    wait_lanes_idle('1, 20);

    // Table words after the scan exit
    // The bench forgets each word for its read, so that the mismatch is reported here.
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < LANES; l++) begin
        table_known[l][hold_addr[b]] = 0;
        table_read(l, hold_addr[b], word, resp);
        if (resp != RESP_OKAY) fail($sformatf("table read of lane %0d word %h refused after the scan exit", l, hold_addr[b]));
        if (word !== hold_word[b])
          fail($sformatf("lane %0d table word %h did not survive scan mode: read %h, written %h before it",
                         l, hold_addr[b], word, hold_word[b]));
        table_word[l][hold_addr[b]] = hold_word[b];
        table_known[l][hold_addr[b]] = 1;
      end
    end
    note("scan mode: calibration words survived the table posts");
  endtask

  // RUNS
  task automatic run_workload();
    logic [7:0][19:0] thresh;
    rail_set_t set;
    realtime busy_start, busy_end, idle_start, idle_end;
    logic [63:0] word;
    resp_e resp;
    logic [31:0] status;

    bring_up();
    thresh = {20'd1048575, 20'd300000, 20'd260000, 20'd150000, 20'd120000, 20'd100000, 20'd70000, 20'd40000};
    set = make_set('1, 20'd20000, thresh);
    program_set(set);
    commit(2'b01);
    for (int point = 0; point < 128; point++) begin
      need_word({3'd5, 7'(point)});
      need_word({3'd7, 7'(point)});
    end
    write_needed(seed);

    // FULL LOAD
    for (int l = 0; l < LANES; l++) begin
      source_mode[l] = SRC_BOX;
      source_density[l] = 100;
      source_amp[l] = 32767;
      source_full[l] = 10;
    end
    core_wait(80);
    wait (ph_valid === '1);
    busy_start = $realtime;
    count_window = 1;
    for (int segment = 0; segment < 8; segment++) begin
      for (int l = 0; l < LANES; l++) source_amp[l] = (segment % 2 == 0) ? 12000 : 32767;
      core_wait(rnd_range(150, 300));
      if (segment == 3) begin
        // Posted under full load, so it has to wait for the lanes to drain.
        table_post({3'd6, 7'd9}, make_word(10'h309, seed + 99));
        wr(ADDR_TBL_ADDR, 32'h1, resp);
        wr(ADDR_TBL_WDATA_HI, 32'h1, resp);
        for (int n = 0; n < 4; n++) begin
          read_status(status);
          if (!status[1]) fail("table write finished under full load");
        end
      end
    end
    count_window = 0;
    busy_end = $realtime;

    // DISABLE EVERY LANE WHILE THE SOURCE RUNS ON
    write_reg(ADDR_LANE_EN, 32'h0);
    commit(2'b01);
    core_wait(20);
    sources_off();
    wait_lanes_idle('1, 40);
    wait_status(1, 1'b0, 40, "table write applied after the lanes drained");

    idle_start = $realtime;
    core_wait(600);
    idle_end = $realtime;

    for (int l = 0; l < LANES; l++) begin
      table_read(l, {3'd6, 7'd9}, word, resp);
      if (resp != RESP_OKAY) fail("table read of an idle lane refused");
    end

    begin
      real per_cycle;
      per_cycle = 1.0e9;
      for (int l = 0; l < LANES; l++) begin
        real lane_rate;
        lane_rate = real'(window_count[l]) / real'(window_cycles);
        if (lane_rate < per_cycle) per_cycle = lane_rate;
      end
      $display("FIGURE lane_samples_per_cycle %0.3f", per_cycle);
    end
    $display("FIGURE busy_start_ns %0.3f", busy_start);
    $display("FIGURE busy_end_ns %0.3f", busy_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
  endtask

  // ALPHABET HELPERS
  task automatic alphabet_clear();
    alphabet_i.delete();
    alphabet_q.delete();
  endtask

  function automatic int alphabet_add(logic [15:0] i, logic [15:0] q);
    alphabet_i.push_back(i);
    alphabet_q.push_back(q);
    return alphabet_i.size() - 1;
  endfunction

  task automatic lanes_alphabet(logic [LANES-1:0] lanes, int low, int high, int density);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        source_mode[l] = SRC_ALPHABET;
        source_low[l] = low;
        source_high[l] = high;
        source_density[l] = density;
      end
    end
  endtask

  // Thresholds at exact CORDIC magnitudes of (I, 0) samples, spaced by step.
  task automatic ladder(int base, int step, output logic [15:0] inphase [8], output logic [19:0] mags [8]);
    if (base + 7 * step + step / 8 > 430000) fail("ladder beyond full scale");
    for (int p = 0; p < 8; p++) begin
      inphase[p] = inphase_for(base + p * step + rnd_range(-step / 8, step / 8));
      mags[p] = mag_of(inphase[p], 16'h0);
    end
  endtask

  task automatic expect_sat(logic [LANES-1:0] want);
    logic [31:0] status;
    core_wait(80);
    read_status(status);
    foreach (hyps[h]) note($sformatf("model %0d sat %b", h, hyps[h].sat));
    if (status[8 +: LANES] != want) fail($sformatf("STATUS.sat %b, expected %b", status[8 +: LANES], want));
  endtask

  task automatic bus_error_cases();
    logic [31:0] data;
    resp_e resp;
    logic [15:0] unmapped [12] = '{16'h008, 16'h00C, 16'h01C, 16'h060, 16'h07C, 16'h094, 16'h098, 16'h09C, 16'h0AC,
                                   16'h100, 16'h800, 16'hFFFC};
    logic [15:0] read_only_regs [6] = '{ADDR_ID, ADDR_STATUS, ADDR_TBL_RDATA_LO, ADDR_TBL_RDATA_HI, ADDR_MBIST_STATUS,
                                        ADDR_MBIST_FAIL};

    foreach (unmapped[a]) begin
      bus_access(1, unmapped[a], rnd(), 3'd2, 2'b10, 1, data, resp);
      bus_access(0, unmapped[a], 32'h0, 3'd2, 2'b10, 1, data, resp);
    end
    foreach (read_only_regs[a]) bus_access(1, read_only_regs[a], rnd(), 3'd2, 2'b10, 1, data, resp);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      bus_access(1, ADDR_HYST, rnd(), 3'(size), 2'b10, 1, data, resp);
      bus_access(0, ADDR_ID, 32'h0, 3'(size), 2'b10, 1, data, resp);
    end
    for (int offset = 1; offset < 4; offset++) begin
      bus_access(1, ADDR_LANE_EN + 16'(offset), rnd(), 3'd2, 2'b10, 1, data, resp);
      bus_access(0, ADDR_ID + 16'(offset), 32'h0, 3'd2, 2'b10, 1, data, resp);
    end

    // Not taken: IDLE, BUSY and an unselected NONSEQ.
    bus_access(1, ADDR_HYST, 32'h5_5555, 3'd2, 2'b00, 1, data, resp);
    bus_access(1, ADDR_HYST, 32'h5_5555, 3'd2, 2'b01, 1, data, resp);
    bus_access(1, ADDR_HYST, 32'h5_5555, 3'd2, 2'b10, 0, data, resp);
    read_reg(ADDR_HYST, data, resp);

    // SEQ is taken like NONSEQ.
    bus_access(1, ADDR_THRESH + 16'd8, 32'h0_1234, 3'd2, 2'b11, 1, data, resp);
    bus_access(0, ADDR_THRESH + 16'd8, 32'h0, 3'd2, 2'b11, 1, data, resp);
    read_reg(ADDR_COMMIT, data, resp);
    write_reg(ADDR_COMMIT, 32'h0);
    write_reg(ADDR_COMMIT, 32'hFFFF_FFFC);
    read_status(data);
  endtask

  task automatic register_readback();
    logic [31:0] data;
    resp_e resp;
    logic [15:0] regs [$];
    regs.push_back(ADDR_LANE_EN);
    regs.push_back(ADDR_HYST);
    for (int p = 0; p < 8; p++) regs.push_back(ADDR_THRESH + 16'(4 * p));
    for (int p = 0; p < 8; p++) regs.push_back(ADDR_RECIP + 16'(4 * p));
    regs.push_back(ADDR_TBL_ADDR);
    regs.push_back(ADDR_TBL_WDATA_LO);
    for (int round = 0; round < 3; round++) begin
      foreach (regs[r]) write_reg(regs[r], round == 0 ? 32'hFFFF_FFFF : (round == 1 ? 32'h0 : rnd()));
      foreach (regs[r]) read_reg(regs[r], data, resp);
    end
    read_reg(ADDR_ID, data, resp);
    read_reg(ADDR_COMMIT, data, resp);
  endtask

  // Every lane idle, then each copy of addr is read and compared.
  task automatic read_copies(logic [9:0] addr, output logic [63:0] words [LANES], output bit all_equal);
    resp_e resp;
    all_equal = 1;
    for (int l = 0; l < LANES; l++) begin
      table_read(l, addr, words[l], resp);
      if (resp != RESP_OKAY) fail($sformatf("table read of idle lane %0d refused", l));
      if (words[l] !== words[0]) all_equal = 0;
    end
  endtask

  // RAIL SCHEDULING
  task automatic run_rails();
    logic [15:0] inphase [8];
    logic [19:0] mags [8];
    logic [7:0][19:0] thresh;
    logic [15:0] noise_i;
    logic [19:0] noise_mag;
    logic [19:0] hyst;
    rail_set_t set;
    resp_e resp;
    logic [31:0] data;
    int peak_lane;

    bring_up();
    ladder(50000, 52000, inphase, mags);
    noise_i = inphase_for(rnd_range(6000, 9000));
    noise_mag = mag_of(noise_i, 16'h0);
    for (int p = 0; p < 7; p++) thresh[p] = (p % 2 == 1) ? mags[p] - 1 : mags[p];
    thresh[7] = 20'd1048575;
    hyst = thresh[2] - noise_mag;
    set = make_set('1, hyst, thresh);

    alphabet_clear();
    void'(alphabet_add(noise_i, 16'h0));
    for (int p = 0; p < 7; p++) void'(alphabet_add(inphase[p], 16'h0));
    void'(alphabet_add(16'h8000, 16'h8000));
    need_alphabet(set);
    program_set(set);

    // Second commit and shadow writes while the first is under way.
    wr(ADDR_COMMIT, 32'h1, resp);
    wr(ADDR_COMMIT, 32'h1, resp);
    if (resp != RESP_ERROR) fail("second commit during a commit was not refused");
    wait_status(0, 1'b0, 8, "commit_busy clear");
    wr(ADDR_COMMIT, 32'h3, resp);
    wr(ADDR_HYST, 32'h1, resp);
    if (resp != RESP_ERROR) fail("shadow write during a commit was not refused");
    wait_status(0, 1'b0, 8, "commit_busy clear");
    read_reg(ADDR_HYST, data, resp);
    write_needed(seed);

    // Noise on every lane; peaks walk through every window position.
    for (int l = 0; l < LANES; l++) source_queue[l].delete();
    for (int t = 0; t < 48 * 81 + 160; t++) begin
      for (int l = 0; l < LANES; l++) begin
        sample_t s;
        s.valid = rnd_range(0, 99) < 92;
        s.i = (rnd() % 2 == 1) ? noise_i : -noise_i;
        s.q = 16'h0;
        source_queue[l].push_back(s);
      end
    end
    for (int n = 0; n < 48; n++) begin
      int t, level;
      sample_t s;
      t = 60 + n * 81;
      level = n % 8;
      peak_lane = (n + n / 8) % LANES;
      s.valid = 1'b1;
      s.i = (level == 7) ? 16'h8000 : inphase[level];
      s.q = (level == 7) ? 16'h8000 : 16'h0;
      source_queue[peak_lane][t] = s;
      if (n % 3 == 0) begin
        s.i = inphase[(level + 3) % 7];
        s.q = 16'h0;
        source_queue[(peak_lane + 1) % LANES][t + n % 7] = s;
      end
    end

    // Move the hysteresis by one between the two halves.
    core_wait(32 * 81 + 60);
    write_reg(ADDR_HYST, 32'(hyst + 1));
    commit(2'b01);
    write_reg(ADDR_HYST, 32'(hyst));
    for (int p = 0; p < 8; p++) write_reg(ADDR_THRESH + 16'(4 * p), 32'(thresh[p]));
    core_wait(8 * 81);
    commit(2'b01);
    wait (source_queue[0].size() == 0);
    core_wait(120);
    rails_dense();
  endtask

  // Variables, not constants, so that Verilator does not unroll the loops.
  int dense_patterns = 48;
  int dense_length = 64;

  // Thresholds packed among the magnitudes that traffic carries, so that a
  // wrong window maximum moves the pair.
  task automatic rails_dense();
    logic [15:0] entry_i [$];
    logic [15:0] entry_q [$];
    logic [19:0] entry_mag [$];
    logic [7:0][19:0] thresh;
    rail_set_t set;
    int count;
    int noise;

    while (entry_i.size() < 20) begin
      logic [15:0] i, q;
      logic [19:0] m;
      int at;
      i = 16'(rnd_range(9000, 23000));
      q = 16'(rnd_range(-22000, 22000));
      m = mag_of(i, q);
      at = 0;
      while (at < entry_mag.size() && entry_mag[at] < m) at++;
      if (at < entry_mag.size() && entry_mag[at] == m) continue;
      entry_i.insert(at, i);
      entry_q.insert(at, q);
      entry_mag.insert(at, m);
    end
    for (int p = 0; p < 7; p++) thresh[p] = entry_mag[2 + 3 * p] - ((p % 2 == 1) ? 20'd1 : 20'd0);
    thresh[7] = 20'd1048575;
    set = make_set('1, 20'(rnd_range(300, 4000)), thresh);
    alphabet_clear();
    foreach (entry_i[j]) void'(alphabet_add(entry_i[j], entry_q[j]));
    noise = alphabet_add(16'(rnd_range(100, 600)), 16'h0);
    need_alphabet(set);
    sources_off();
    core_wait(100);
    write_needed(seed + 500);
    program_set(set);
    commit(2'b01);

    count = alphabet_i.size();
    for (int l = 0; l < LANES; l++) begin
      source_mode[l] = SRC_ALPHABET;
      source_density[l] = 100;
      source_low[l] = 0;
      source_high[l] = rnd_range(0, count - 2);
    end
    for (int step = 0; step < 40; step++) begin
      int lane;
      lane = rnd_range(0, LANES - 1);
      source_high[lane] = rnd_range(0, count - 2);
      source_low[lane] = rnd_range(0, source_high[lane]);
      source_density[lane] = rnd_range(60, 100);
      core_wait(rnd_range(10, 70));
    end
    sources_off();
    core_wait(120);

    // Two lanes with close peaks on either side of a threshold, in every
    // ordered pair of lanes, so that each comparison of the maximum counts.
    for (int n = 0; n < dense_patterns; n++) begin
      int high_lane, low_lane, p, high, low;
      high_lane = n % LANES;
      low_lane = (high_lane + 1 + (n / LANES) % (LANES - 1)) % LANES;
      p = rnd_range(0, 6);
      high = 3 + 3 * p;
      low = (p % 2 == 1) ? 1 + 3 * p : 2 + 3 * p;
      for (int t = 0; t < dense_length; t++) begin
        for (int l = 0; l < LANES; l++) begin
          int j;
          sample_t s;
          j = noise;
          if (t >= 8 && t < 12 && l == high_lane) j = high;
          if (t >= 8 && t < 12 && l == low_lane) j = low;
          s.valid = 1'b1;
          s.i = alphabet_i[j];
          s.q = alphabet_q[j];
          if (rnd() % 2 == 1) begin
            s.i = -s.i;
            s.q = -s.q;
          end
          source_queue[l].push_back(s);
        end
      end
    end
    wait (source_queue[0].size() == 0);
    core_wait(120);
  endtask

  // TABLE ACCESS
  task automatic run_tables();
    rail_set_t set;
    logic [63:0] word;
    logic [63:0] words [LANES];
    logic [31:0] data, status;
    resp_e resp;
    bit all_equal;
    logic [9:0] busy_word;
    logic [31:0] value, next_data;
    resp_e next_resp;

    bring_up();

    // TABLE READ BEFORE ANY TBL_ADDR WRITE
    unaddressed_read("after power-up");

    // COMMIT WITH NEITHER BIT SET
    wr(ADDR_COMMIT, 32'h2, resp);
    if (resp != RESP_OKAY) fail("COMMIT of the saturation clear refused");
    wr(ADDR_COMMIT, 32'h0, resp);
    if (resp != RESP_ERROR || last_data_cycles != 2)
      fail($sformatf("COMMIT write of zero while commit_busy ended %s, expected ERROR", resp.name()));
    wr(ADDR_COMMIT, 32'hFFFF_FFFC, resp);
    if (resp != RESP_ERROR) fail($sformatf("COMMIT write of FFFFFFFC while commit_busy ended %s, expected ERROR", resp.name()));
    wait_status(0, 1'b0, 8, "commit_busy clear");
    wr(ADDR_COMMIT, 32'h0, resp);
    if (resp != RESP_OKAY) fail($sformatf("COMMIT write of zero with commit_busy clear ended %s, expected OKAY", resp.name()));
    read_status(status);
    if (status[0]) fail("COMMIT write of zero set commit_busy");

    bus_error_cases();
    register_readback();

    set = reset_set();
    set.lane_en = lane_bit(0);
    alphabet_clear();
    for (int n = 0; n < 6; n++) void'(alphabet_add(16'(rnd_range(1000, 9000)), 16'(rnd_range(-3000, 3000))));
    need_alphabet(set);
    program_set(set);
    write_reg(ADDR_TBL_ADDR, 32'h0);
    commit(2'b01);
    write_needed(seed);

    // Reads of idle lanes, of an enabled lane and of lanes that do not exist.
    busy_word = needed_words.size() > 0 ? needed_words[0] : {3'd0, scale(mag_of(alphabet_i[0], alphabet_q[0]), set.recip[0]).point};
    busy_word = {3'd0, scale(mag_of(alphabet_i[0], alphabet_q[0]), set.recip[0]).point};
    for (int l = 0; l < 8; l++) table_read(l, busy_word, word, resp);
    if (resp != RESP_ERROR) fail("table read of a lane that does not exist was not refused");

    // TABLE READ ONCE TBL_ADDR IS WRITTEN
    wait_status(1, 1'b0, 20, "table_busy clear");
    table_read(LANES - 1, busy_word, word, resp);
    if (resp != RESP_OKAY) fail("table read of an idle lane after a TBL_ADDR write refused");
    if (!table_known[LANES - 1][busy_word] || word !== table_word[LANES - 1][busy_word])
      fail($sformatf("table read of lane %0d word %h gave %h", LANES - 1, busy_word, word));

    // HREADY LOW FROM ANOTHER SLAVE
    // The address phase to this slave is held while another slave's data
    // phase keeps hready low, and must be taken once, when hready is high.
    for (int waits = 1; waits <= 3; waits++) begin
      other_slave_access(waits, 1, ADDR_ID, rnd(), data, resp);
      if (resp != RESP_ERROR || last_data_cycles != 2)
        fail($sformatf("write of ID after %0d cycles of hready low ended %s in %0d cycles, expected a two-cycle ERROR",
                       waits, resp.name(), last_data_cycles));
      value = rnd() & 32'hF_FFFF;
      other_slave_access(waits, 1, ADDR_HYST, value, data, resp);
      if (resp != RESP_OKAY) fail($sformatf("HYST write after %0d cycles of hready low ended %s", waits, resp.name()));
      read_reg(ADDR_HYST, data, resp);
      if (data !== value) fail($sformatf("HYST read %h after a write of %h behind hready low", data, value));
    end
    wait_status(1, 1'b0, 20, "table_busy clear");
    write_reg(ADDR_TBL_ADDR, {13'h0, 3'(LANES - 1), 6'h0, busy_word});
    other_slave_access(2, 0, ADDR_TBL_RDATA_LO, 32'h0, data, resp);
    if (resp != RESP_OKAY || data !== table_word[LANES - 1][busy_word][31:0])
      fail($sformatf("table read behind hready low ended %s with %h", resp.name(), data));

    // NEW TRANSFER IN THE SECOND CYCLE OF AN ERROR
    chained_access(1, ADDR_ID, rnd(), 0, ADDR_HYST, 32'h0, data, resp, next_data, next_resp);
    if (resp != RESP_ERROR || next_resp != RESP_OKAY || next_data !== value)
      fail($sformatf("HYST read behind an ERROR ended %s with %h, expected OKAY with %h", next_resp.name(), next_data, value));
    value = rnd() & 32'hF_FFFF;
    chained_access(1, 16'h0800, rnd(), 1, ADDR_HYST, value, data, resp, next_data, next_resp);
    if (resp != RESP_ERROR || next_resp != RESP_OKAY)
      fail($sformatf("HYST write behind an ERROR ended %s, expected OKAY", next_resp.name()));
    read_reg(ADDR_HYST, data, resp);
    if (data !== value) fail($sformatf("HYST read %h after a write of %h behind an ERROR", data, value));
    chained_access(0, 16'h0060, 32'h0, 1, ADDR_ID, rnd(), data, resp, next_data, next_resp);
    if (resp != RESP_ERROR || next_resp != RESP_ERROR || last_data_cycles != 2)
      fail($sformatf("write of ID behind an ERROR ended %s, expected a two-cycle ERROR", next_resp.name()));

    // NEW TRANSFER IN THE LAST CYCLE OF A TABLE READ
    wait_status(1, 1'b0, 20, "table_busy clear");
    write_reg(ADDR_TBL_ADDR, {13'h0, 3'(LANES - 2), 6'h0, busy_word});
    chained_access(0, ADDR_TBL_RDATA_LO, 32'h0, 0, ADDR_TBL_RDATA_HI, 32'h0, data, resp, next_data, next_resp);
    if (resp != RESP_OKAY || next_resp != RESP_OKAY || {next_data, data} !== table_word[LANES - 2][busy_word])
      fail($sformatf("table read then TBL_RDATA_HI in its last cycle ended %s %s with %h, expected %h",
                     resp.name(), next_resp.name(), {next_data, data}, table_word[LANES - 2][busy_word]));
    wait_status(1, 1'b0, 20, "table_busy clear");
    write_reg(ADDR_TBL_ADDR, {13'h0, 3'(LANES - 3), 6'h0, busy_word});
    value = 32'(set.hyst);
    chained_access(0, ADDR_TBL_RDATA_LO, 32'h0, 1, ADDR_HYST, value, data, resp, next_data, next_resp);
    if (resp != RESP_OKAY || next_resp != RESP_OKAY || data !== table_word[LANES - 3][busy_word][31:0])
      fail($sformatf("table read then HYST write in its last cycle ended %s %s", resp.name(), next_resp.name()));
    read_reg(ADDR_HYST, data, resp);
    if (data !== value) fail($sformatf("HYST read %h after a write of %h in the last cycle of a table read", data, value));

    // Write, then read of the same word while busy, then after.
    write_reg(ADDR_TBL_ADDR, {13'h0, 3'(LANES - 1), 6'h0, 10'h3FF});
    write_reg(ADDR_TBL_WDATA_LO, 32'h1357_9BDF);
    write_reg(ADDR_TBL_WDATA_HI, 32'h2468_ACE0);
    read_reg(ADDR_TBL_RDATA_LO, data, resp);
    if (resp != RESP_ERROR) fail("table read during a table write was not refused");
    wr(ADDR_TBL_WDATA_HI, 32'hFFFF_0000, resp);
    wr(ADDR_TBL_WDATA_LO, 32'hFFFF_0000, resp);
    wr(ADDR_TBL_ADDR, 32'h0, resp);
    wait_status(1, 1'b0, 40, "table_busy clear");
    read_reg(ADDR_TBL_RDATA_LO, data, resp);
    read_reg(ADDR_TBL_RDATA_HI, data, resp);
    for (int l = 0; l < LANES; l++) table_read(l, 10'h3FF, word, resp);

    // Full load on lane 0 with a write to a word it uses.
    lanes_alphabet(lane_bit(0), 0, alphabet_i.size() - 1, 100);
    core_wait(200);
    table_post(busy_word, make_word(busy_word, seed + 7));
    for (int n = 0; n < 20; n++) begin
      read_status(status);
      if (!status[1]) fail("table write applied under continuous traffic");
      write_reg(ADDR_HYST, rnd() & 32'hF_FFFF);
      read_reg(ADDR_HYST, data, resp);
      read_reg(ADDR_TBL_RDATA_LO, data, resp);
    end
    write_reg(ADDR_HYST, 32'(set.hyst));
    source_mode[0] = SRC_OFF;
    wait_status(1, 1'b0, 60, "table write applied once the lane drained");
    lanes_alphabet(lane_bit(0), 0, alphabet_i.size() - 1, 80);
    core_wait(300);

    // Enable a lane, then read its copy.
    write_reg(ADDR_TBL_ADDR, {13'h0, 3'd1, 6'h0, busy_word});
    write_reg(ADDR_LANE_EN, 32'(lane_bit(0) | lane_bit(1)));
    wr(ADDR_COMMIT, 32'h1, resp);
    read_reg(ADDR_TBL_RDATA_LO, data, resp);
    if (resp != RESP_ERROR) fail("table read during a commit was not refused");
    wait_status(0, 1'b0, 8, "commit_busy clear");
    core_wait(60);
    read_reg(ADDR_TBL_RDATA_LO, data, resp);
    if (resp != RESP_ERROR) fail("table read of an enabled lane was not refused");
    lanes_alphabet(lane_bit(0) | lane_bit(1), 0, alphabet_i.size() - 1, 90);
    core_wait(300);

    // Drain, then every copy.
    write_reg(ADDR_LANE_EN, 32'h0);
    commit(2'b01);
    sources_off();
    wait_lanes_idle('1, 40);
    read_copies(busy_word, words, all_equal);
    if (!all_equal) fail("table copies differ");
    read_copies(10'h3FF, words, all_equal);
    if (!all_equal) fail("table copies differ");
  endtask

  // ONE RESET AT A TIME
  task automatic run_reset_alone();
    rail_set_t set, second;
    logic [63:0] words [LANES];
    logic [31:0] data;
    resp_e resp;
    bit all_equal;
    logic [9:0] word_addr;
    logic [31:0] value;
    logic [63:0] word;
    int takes;

    bring_up();
    set = reset_set();
    set.lane_en = '1;
    second = set;
    second.hyst = 20'd9000;
    for (int p = 0; p < 8; p++) begin
      second.thresh[p] = set.thresh[p] - 20'd20000;
      second.recip[p] = recip_for(second.thresh[p]);
    end
    alphabet_clear();
    for (int n = 0; n < 8; n++) void'(alphabet_add(16'(rnd_range(2000, 14000)), 16'(rnd_range(-9000, 9000))));
    need_alphabet(set);
    need_alphabet(second);
    program_set(set);
    commit(2'b01);
    write_needed(seed);
    word_addr = {3'd0, scale(mag_of(alphabet_i[0], alphabet_q[0]), set.recip[0]).point};

    lanes_alphabet('1, 0, alphabet_i.size() - 1, 95);
    core_wait(300);

    // CORE RESET ALONE, WITH A TABLE WRITE PENDING
    table_post(10'h3A5, make_word(10'h3A5, seed + 3));
    fork
      core_reset_pulse();
      begin
        // Accesses that need the core, while it is in reset.
        hclk_wait(4);
        read_reg(ADDR_STATUS, data, resp);
        wr(ADDR_COMMIT, 32'h0, resp);
        if (resp != RESP_ERROR) fail($sformatf("COMMIT write of zero during a core reset ended %s, expected ERROR", resp.name()));
        wr(ADDR_COMMIT, 32'h1, resp);
        read_reg(ADDR_TBL_RDATA_LO, data, resp);
        read_reg(ADDR_TBL_WDATA_HI, data, resp);
        read_reg(ADDR_COMMIT, data, resp);
        read_reg(ADDR_HYST, data, resp);
      end
    join
    hclk_drive();
    wr(ADDR_COMMIT, 32'h1, resp);
    wait_core_ready();
    if (resp != RESP_OKAY) commit(2'b01);
    else wait_status(0, 1'b0, 8, "commit_busy clear");
    core_wait(400);

    // CORE RESET ALONE, NOTHING PENDING
    // The control gate closes after the release, so rail_code stays 7 until
    // the commit opens it and leaves 7 at the clk_sm edge where it applies.
    wait_status(1, 1'b0, 60, "table write applied before the second core reset");
    lanes_alphabet('1, 0, alphabet_i.size() - 1, 100);
    core_wait(20);
    takes = release_takes_checked;
    core_reset_pulse();
    commit_after_release();
    core_wait(200);
    if (release_takes_checked == takes) fail("no first sample checked after the core reset with nothing pending");
    lanes_alphabet('1, 0, alphabet_i.size() - 1, 95);
    core_wait(200);

    // BUS RESET ALONE, WITH A COMMIT AND A TABLE WRITE ANSWERED BEFORE IT
    table_post(word_addr, make_word(word_addr, seed + 5));
    for (int p = 0; p < 8; p++) write_reg(ADDR_THRESH + 16'(4 * p), 32'(second.thresh[p]));
    for (int p = 0; p < 8; p++) write_reg(ADDR_RECIP + 16'(4 * p), 32'(second.recip[p]));
    write_reg(ADDR_HYST, 32'(second.hyst));
    wr(ADDR_COMMIT, 32'h1, resp);
    bus_reset_assert();
    bus_access(1, ADDR_LANE_EN, 32'h0, 3'd2, 2'b10, 1, data, resp);
    hclk_wait(15);
    hresetn = 1'b1;
    read_reg(ADDR_STATUS, data, resp);
    read_reg(ADDR_LANE_EN, data, resp);
    read_reg(ADDR_HYST, data, resp);
    read_reg(ADDR_TBL_WDATA_LO, data, resp);
    core_wait(400);

    // Drain so that the pending word lands, then compare every copy.
    sources_off();
    wait_status(1, 1'b0, 60, "table write applied after the bus reset");
    write_reg(ADDR_LANE_EN, 32'h0);
    commit(2'b01);
    wait_lanes_idle('1, 40);
    read_copies(word_addr, words, all_equal);
    if (!all_equal) fail("table copies differ");
    read_copies(10'h3A5, words, all_equal);
    if (!all_equal) fail("table copies differ");

    // A table read that meets a core reset.
    fork
      table_read(1, word_addr, words[0], resp);
      begin
        hclk_wait(3);
        #(0.3);
        core_reset_assert();
        repeat (32) @(posedge clk_core);
        #(period * 0.3);
        core_reset_release();
      end
    join
    wait_core_ready();
    table_read(LANES - 1, word_addr, words[0], resp);
    if (resp != RESP_OKAY) fail("table read after the core reset refused");

    // BUS RESET ALONE, THEN A TABLE READ BEFORE ANY TBL_ADDR WRITE
    hclk_drive();
    bus_reset_pulse();
    unaddressed_read("after an hresetn alone");
    wait_status(1, 1'b0, 20, "table_busy clear");
    if (!table_known[LANES - 1][word_addr]) fail("no known table word to read back after the bus reset");
    table_read(LANES - 1, word_addr, word, resp);
    if (resp != RESP_OKAY || word !== table_word[LANES - 1][word_addr])
      fail($sformatf("table read after hresetn and a TBL_ADDR write ended %s with %h, expected %h",
                     resp.name(), word, table_word[LANES - 1][word_addr]));

    // DATA PHASES IN THE FIRST CYCLE OF HRESETN
    // A TBL_RDATA_LO read returns the last fetched word and starts no fetch.
    reset_transfer(0, ADDR_TBL_RDATA_LO, 32'h0, data, resp);
    if (data !== word[31:0]) fail($sformatf("TBL_RDATA_LO read in the first cycle of hresetn gave %h, expected %h", data, word[31:0]));
    read_status(data);
    if (data[1]) fail("STATUS.table_busy set after a TBL_RDATA_LO read in the first cycle of hresetn");
    read_reg(ADDR_TBL_RDATA_HI, data, resp);
    if (data !== 32'h0) fail($sformatf("TBL_RDATA_HI read %h after hresetn, expected 0", data));

    // A write that would end OKAY takes effect, one that would get ERROR does not.
    value = 32'h0_3C5A;
    reset_transfer(1, ADDR_HYST, value, data, resp);
    read_reg(ADDR_HYST, data, resp);
    if (data !== value) fail($sformatf("HYST read %h after a write of %h in the first cycle of hresetn", data, value));
    wr(ADDR_COMMIT, 32'h2, resp);
    if (resp != RESP_OKAY) fail("COMMIT of the saturation clear refused");
    reset_transfer(1, ADDR_HYST, 32'h0_0777, data, resp);
    wait_status(0, 1'b0, 8, "commit_busy clear");
    read_reg(ADDR_HYST, data, resp);
    if (data !== value) fail($sformatf("HYST read %h after a write refused by commit_busy in the first cycle of hresetn, expected %h", data, value));
    write_reg(ADDR_HYST, 32'(second.hyst));

    // TBL_ADDR written there is staged but does not count for a table read.
    wait_status(1, 1'b0, 20, "table_busy clear");
    reset_transfer(1, ADDR_TBL_ADDR, {13'h0, 3'd2, 6'h0, word_addr}, data, resp);
    read_reg(ADDR_TBL_ADDR, data, resp);
    if (data !== {13'h0, 3'd2, 6'h0, word_addr}) fail($sformatf("TBL_ADDR read %h after a write in the first cycle of hresetn", data));
    unaddressed_read("after a TBL_ADDR write in the first cycle of hresetn");
    table_read(2, word_addr, word, resp);
    if (resp != RESP_OKAY || word !== table_word[2][word_addr]) fail("table read of lane 2 after a new TBL_ADDR write");

    // A COMMIT post there sets its request and the core applies it.
    write_reg(ADDR_LANE_EN, 32'(lane_bit(0)));
    reset_transfer(1, ADDR_COMMIT, 32'h1, data, resp);
    wait_status(0, 1'b0, 8, "commit_busy clear after a COMMIT in the first cycle of hresetn");
    core_wait(60);
    read_status(data);
    if (data[16]) fail("COMMIT posted in the first cycle of hresetn did not enable lane 0");
    write_reg(ADDR_LANE_EN, 32'h0);
    commit(2'b01);
    wait_lanes_idle('1, 40);

    // So does a TBL_WDATA_HI post, and the word reaches every copy.
    word = make_word(10'h2D1, seed + 61);
    wait_status(1, 1'b0, 20, "table_busy clear");
    write_reg(ADDR_TBL_ADDR, 32'h2D1);
    write_reg(ADDR_TBL_WDATA_LO, word[31:0]);
    reset_transfer(1, ADDR_TBL_WDATA_HI, word[63:32], data, resp);
    wait_status(1, 1'b0, 40, "table write posted in the first cycle of hresetn applied");
    read_copies(10'h2D1, words, all_equal);
    for (int l = 0; l < LANES; l++)
      if (words[l] !== word) fail($sformatf("lane %0d table word %h after a post in the first cycle of hresetn, expected %h", l, words[l], word));
  endtask

  // RESETS ACROSS THE HANDSHAKES
  // Kind 0 is rst_core_n alone, 1 is hresetn alone and 2 is both, asserted
  // together. released is the time of the later release.
  task automatic sweep_reset(int kind, int offset, output realtime released);
    hclk_wait(offset);
    if (kind != 1) begin
      core_reset_assert();
    end
    if (kind != 0) bus_reset_assert();
    fork
      if (kind != 1) begin
        repeat (32) @(posedge clk_core);
        #(period * 0.3);
        core_reset_release();
      end
      if (kind != 0) begin
        hclk_wait(16);
        hresetn = 1'b1;
      end
    join
    released = $realtime;
  endtask

  // After both resets a dropped write must leave table_busy within 40 hclk
  // cycles of the later release. A read that starts after the bound samples
  // STATUS after it too.
  task automatic wait_table_settled(realtime released, string what);
    logic [31:0] status;
    realtime started;
    for (int n = 0; n < 60; n++) begin
      started = $realtime;
      read_status(status);
      if (!status[1]) return;
      if (started > released + 40 * 2.5)
        fail($sformatf("STATUS.table_busy still set %0.1f hclk cycles after the later release, %s",
                       (started - released) / 2.5, what));
    end
    fail($sformatf("table_busy clear not reached after 60 STATUS reads, %s", what));
  endtask

  task automatic run_reset_sweep();
    rail_set_t quiet_set, set_a, set_b;
    logic [63:0] new_word;
    logic [63:0] old_words [LANES];
    logic [63:0] words [LANES];
    logic [63:0] later [LANES];
    logic [31:0] data;
    resp_e resp;
    bit all_equal, all_new, all_old;
    realtime released;
    string sweep_case;
    int split_count;
    logic [15:0] probe_i;
    logic [9:0] swept;
    int iterations;

    bring_up();
    quiet_set = reset_set();
    set_a = reset_set();
    set_a.lane_en = lane_bit(0);
    set_b = set_a;
    set_b.lane_en = lane_bit(0) | lane_bit(1);
    set_b.hyst = 20'd3000;
    set_b.recip[0] = 18'd16000;
    probe_i = 16'(rnd_range(3000, 6000));
    alphabet_clear();
    void'(alphabet_add(probe_i, 16'h0));
    need_alphabet(set_a);
    need_alphabet(set_b);
    program_set(quiet_set);
    commit(2'b01);
    write_needed(seed);
    swept = 10'(200 + rnd_range(0, 50));
    for (int l = 0; l < LANES; l++) old_words[l] = make_word(swept, seed);
    table_write(swept, old_words[0]);
    split_count = 0;

    iterations = 30;
    for (int n = 0; n < 2 * iterations; n++) begin
      int kind, offset;
      bit answered, busy_lane;
      kind = (n / 2 + seed) % 3;
      void'($value$plusargs("sweep_kind=%d", kind));
      offset = (n / 6 + n) % 10;
      hclk_shift = 0.05 + 0.31 * (n % 8);
      hclk_wait(2);

      if (n % 2 == 0) begin
        // TABLE WRITE HANDSHAKE
        // In every other handshake lane 0 carries samples in every cycle, so
        // its copy is still pending when the resets come and both resets can
        // leave the copies split.
        busy_lane = (n / 2) % 2 == 1;
        new_word = make_word(swept, seed * 1000 + n);
        sweep_case = $sformatf("reset kind %0d at offset %0d", kind, offset);
        if (busy_lane) sweep_case = {sweep_case, " with lane 0 busy"};
        note($sformatf("sweep %0d: table write, %s, old %h new %h", n, sweep_case, old_words[0], new_word));
        if (busy_lane) begin
          write_reg(ADDR_LANE_EN, 32'(lane_bit(0)));
          commit(2'b01);
          lanes_alphabet(lane_bit(0), 0, 0, 100);
          core_wait(80);
        end
        write_reg(ADDR_TBL_ADDR, 32'(swept));
        write_reg(ADDR_TBL_WDATA_LO, new_word[31:0]);
        fork
          begin
            bus_access(1, ADDR_TBL_WDATA_HI, new_word[63:32], 3'd2, 2'b10, 1, data, resp);
            answered = (resp == RESP_OKAY);
          end
          sweep_reset(kind, offset, released);
        join
        hclk_drive();
        read_reg(ADDR_STATUS, data, resp);
        wait_core_ready();
        if (kind == 2) wait_table_settled(released, sweep_case);
        if (busy_lane) begin
          sources_off();
          write_reg(ADDR_LANE_EN, 32'h0);
          commit(2'b01);
        end
        if (kind != 2) wait_status(1, 1'b0, 40, "table_busy clear after the reset");
        if (busy_lane) wait_lanes_idle('1, 40);
        for (int l = 0; l < LANES; l++) table_known[l][swept] = 0;
        read_copies(swept, words, all_equal);

        // Every lane keeps its own old word or takes the new one.
        all_new = 1;
        all_old = 1;
        for (int l = 0; l < LANES; l++) begin
          if (words[l] !== old_words[l] && words[l] !== new_word)
            fail($sformatf("lane %0d table word %h is neither old %h nor new %h after %s",
                           l, words[l], old_words[l], new_word, sweep_case));
          if (words[l] !== new_word) all_new = 0;
          if (words[l] !== old_words[l]) all_old = 0;
        end

        // One reset alone applies the write to every lane or to none.
        if (kind != 2) begin
          if (!all_new && !all_old) fail($sformatf("table copies differ after %s", sweep_case));
          if (answered && !all_new) fail($sformatf("table write answered OKAY was lost, %s", sweep_case));
        end

        // After both resets nothing may reach the copies once table_busy is clear.
        if (kind == 2) begin
          if (!all_equal) split_count++;
          core_wait(250);
          read_copies(swept, later, all_equal);
          for (int l = 0; l < LANES; l++)
            if (later[l] !== words[l])
              fail($sformatf("lane %0d table word changed from %h to %h after table_busy cleared, %s",
                             l, words[l], later[l], sweep_case));
        end

        for (int l = 0; l < LANES; l++) begin
          table_word[l][swept] = words[l];
          table_known[l][swept] = 1;
          old_words[l] = words[l];
        end
      end else begin
        // COMMIT HANDSHAKE
        note($sformatf("sweep %0d: commit, reset kind %0d at offset %0d", n, kind, offset));
        program_set(set_a);
        commit(2'b01);
        write_reg(ADDR_LANE_EN, 32'(set_b.lane_en));
        write_reg(ADDR_HYST, 32'(set_b.hyst));
        write_reg(ADDR_RECIP, 32'(set_b.recip[0]));
        fork
          wr(ADDR_COMMIT, 32'h1, resp);
          sweep_reset(kind, offset, released);
        join
        hclk_drive();
        read_reg(ADDR_STATUS, data, resp);
        wait_core_ready();
        wait_status(0, 1'b0, 12, "commit_busy clear after the reset");
        for (int l = 0; l < 2; l++)
          for (int t = 0; t < 12; t++) source_queue[l].push_back({1'b1, (t % 2 == 0) ? probe_i : -probe_i, 16'h0});
        core_wait(110);
        program_set(quiet_set);
        commit(2'b01);
        core_wait(70);
      end
    end

    // WITHDRAWAL AT B9
    // A write held on lane 0 meets rst_core_n and then hresetn, and the core
    // is released with R+2 half an hclk cycle before or after B9. The engine
    // takes the request at R+4 from a two-flop synchronizer that sampled it
    // at R+2, so the write is pending over the release in the first case
    // only: then the first clk_sm edge is R+7, otherwise there is none.
    for (int pending = 1; pending >= 0; pending--) begin
      realtime b9, r2, b9_seen;
      hclk_shift = 0.0;
      write_reg(ADDR_LANE_EN, 32'(lane_bit(0)));
      commit(2'b01);
      lanes_alphabet(lane_bit(0), 0, 0, 100);
      core_wait(80);
      new_word = make_word(swept, seed * 1000 + 900 + pending);
      table_post(swept, new_word);
      core_wait(20);
      hclk_drive();
      core_reset_assert();
      hclk_wait(4);
      bus_reset_assert();
      b9 = hclk_rises[$] + 9 * 2.5;
      r2 = b9 + (pending ? -1.25 : 1.25);
      fork
        begin
          hclk_wait(16);
          hresetn = 1'b1;
        end
        begin
          int low_edges;
          low_edges = 0;
          while (low_edges < 9) begin
            @(posedge hclk);
            if (!hresetn) low_edges++;
          end
          b9_seen = $realtime;
        end
        begin
          // R is one period after edge x and R+2 three periods after it.
          @(posedge clk_core);
          while ($realtime + 3.5 * period < r2) @(posedge clk_core);
          release_write_case = pending;
          #(period * 0.25);
          if ($realtime - core_reset_assert_time < 32 * period) fail("core reset before B9 shorter than 32 cycles");
          core_reset_release();
          note($sformatf("R+2 at %0.3f ns, B9 expected at %0.3f ns", $realtime + 2.75 * period, b9));
        end
      join
      released = $realtime;
      release_write_case = -1;
      if (b9_seen < b9 - 0.01 || b9_seen > b9 + 0.01) fail($sformatf("B9 at %0.3f ns, expected %0.3f ns", b9_seen, b9));
      hclk_drive();
      wait_core_ready();
      wait_table_settled(released, pending ? "write pending at the release" : "write withdrawn before the release");
      sources_off();
      write_reg(ADDR_LANE_EN, 32'h0);
      commit(2'b01);
      wait_lanes_idle('1, 40);
      for (int l = 0; l < LANES; l++) table_known[l][swept] = 0;
      read_copies(swept, words, all_equal);
      for (int l = 0; l < LANES; l++)
        if (words[l] !== old_words[l] && words[l] !== new_word)
          fail($sformatf("lane %0d table word %h is neither old %h nor new %h after the B9 case", l, words[l], old_words[l], new_word));
      for (int l = 0; l < LANES; l++) old_words[l] = words[l];
    end
    $display("table copies split by both resets in %0d sweeps", split_count);
  endtask

  // DRAINED LANES AND ONE TABLE COPY
  // One lane is disabled, then every lane, with the sources running on. Once STATUS shows every lane
  // idle their clock gates have closed, so the table write must open every gate and the read of one
  // lane's copy that lane's gate again. Each access must end OKAY within the interface's bound: no wait
  // state, except the table read, whose hreadyout is low for at most 12 hclk cycles.
  task automatic timed_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    resp_e resp;
    int bound;
    bus_access(write, addr, wdata, 3'd2, 2'b10, 1, rdata, resp);
    bound = (!write && addr == ADDR_TBL_RDATA_LO) ? 13 : 1;
    if (resp != RESP_OKAY) fail($sformatf("%s of %h with the lanes drained ended %s", write ? "write" : "read", addr, resp.name()));
    if (last_data_cycles > bound)
      fail($sformatf("%s of %h with the lanes drained took %0d hclk cycles, bound %0d", write ? "write" : "read", addr,
                     last_data_cycles, bound));
    note($sformatf("%s of %h with the lanes drained: data phase of %0d hclk cycles", write ? "write" : "read", addr, last_data_cycles));
  endtask

  task automatic drained_table_access(int lane, logic [9:0] addr, logic [63:0] word);
    logic [31:0] low, high, unused;
    write_reg(ADDR_LANE_EN, 32'(~lane_bit(lane)));
    commit(2'b01);
    core_wait(rnd_range(20, 60));
    write_reg(ADDR_LANE_EN, 32'h0);
    commit(2'b01);
    wait_lanes_idle('1, 40);
    wait_status(1, 1'b0, 60, "earlier table write applied once the lanes drained");
    timed_access(1, ADDR_TBL_ADDR, {13'h0, 3'(lane), 6'h0, addr}, unused);
    timed_access(1, ADDR_TBL_WDATA_LO, word[31:0], unused);
    timed_access(1, ADDR_TBL_WDATA_HI, word[63:32], unused);
    wait_status(1, 1'b0, 40, "table write into the drained lanes");
    timed_access(0, ADDR_TBL_RDATA_LO, 32'h0, low);
    $display("table read of drained lane %0d: data phase of %0d hclk cycles", lane, last_data_cycles);
    timed_access(0, ADDR_TBL_RDATA_HI, 32'h0, high);
    if ({high, low} !== word) fail($sformatf("drained lane %0d: table word %h read back as %h", lane, word, {high, low}));
  endtask

  // LANE DISABLE AND RE-ENABLE
  task automatic run_lane_toggle();
    rail_set_t set;
    logic [15:0] inphase [8];
    logic [19:0] mags [8];
    logic [7:0][19:0] thresh;
    logic [63:0] words [LANES];
    bit all_equal;
    int lane;
    logic [9:0] posted;

    bring_up();
    ladder(40000, 50000, inphase, mags);
    for (int p = 0; p < 7; p++) thresh[p] = mags[p];
    thresh[7] = 20'd1048575;
    set = make_set('1, 20'd5000, thresh);
    alphabet_clear();
    for (int p = 0; p < 8; p++) void'(alphabet_add(inphase[p], 16'(rnd_range(-200, 200))));
    need_alphabet(set);
    program_set(set);
    commit(2'b01);
    write_needed(seed);

    for (int l = 0; l < LANES; l++) begin
      source_mode[l] = SRC_ALPHABET;
      source_density[l] = 100;
      source_low[l] = 0;
      source_high[l] = 3;
    end
    core_wait(200);
    posted = 10'h1F0 + 10'(seed % 8);
    for (int round = 0; round < 6; round++) begin
      lane = (round + seed) % LANES;
      for (int l = 0; l < LANES; l++) source_high[l] = rnd_range(1, 7);
      write_reg(ADDR_LANE_EN, 32'('1 & ~(1 << lane)));
      commit(2'b01);
      if (round == 0) table_post(posted, make_word(posted, seed + 11));
      core_wait(round == 2 ? 120 : rnd_range(5, 20));
      write_reg(ADDR_LANE_EN, 32'('1));
      commit(2'b01);
      core_wait(rnd_range(150, 250));
    end
    drained_table_access((seed + 2) % LANES, 10'h2C0 + 10'(seed % 16), make_word(10'h2C0 + 10'(seed % 16), seed + 29));
    sources_off();
    wait_status(1, 1'b0, 60, "table write applied once the lanes drained");
    write_reg(ADDR_LANE_EN, 32'h0);
    commit(2'b01);
    wait_lanes_idle('1, 40);
    read_copies(posted, words, all_equal);
    if (!all_equal) fail("table copies differ");
  endtask

  // SATURATION AND COMMITS IN TRAFFIC
  task automatic run_saturation();
    rail_set_t first, second;
    logic [15:0] inphase [8];
    logic [19:0] mags [8];
    logic [7:0][19:0] thresh;
    int full_index;

    bring_up();
    ladder(45000, 50000, inphase, mags);
    thresh = '0;
    for (int p = 0; p < 8; p++) thresh[p] = mags[p];
    first = make_set('1, 20'd4096, thresh);
    for (int p = 0; p < 7; p++) thresh[p] = mags[p] + 20'd30000;
    thresh[7] = 20'd1048575;
    second = make_set('1, 20'd12000, thresh);

    alphabet_clear();
    for (int p = 0; p < 8; p++) void'(alphabet_add(inphase[p], 16'h0));
    void'(alphabet_add(16'(rnd_range(500, 3000)), 16'(rnd_range(-900, 900))));
    full_index = alphabet_add(16'h8000, 16'h8000);
    need_alphabet(first);
    need_alphabet(second);
    program_set(first);
    commit(2'b01);
    write_needed(seed);

    // Magnitudes equal to each threshold land on point 127 without saturating.
    lanes_alphabet('1, 0, full_index - 1, 100);
    core_wait(400);
    expect_sat('0);

    // Full scale on every lane saturates every lane.
    for (int l = 0; l < LANES; l++)
      for (int t = 0; t < 6; t++) source_queue[l].push_back({1'b1, 16'h8000, 16'h8000});
    core_wait(200);
    expect_sat('1);
    write_reg(ADDR_HYST, 32'(first.hyst + 20'd5000));
    write_reg(ADDR_THRESH + 16'd12, 32'(first.thresh[3] - 20'd7000));
    write_reg(ADDR_RECIP + 16'd12, 32'(first.recip[3] + 18'd3000));
    commit(2'b10);
    expect_sat('0);

    // Thresholds and reciprocals change in one commit during traffic.
    program_set(second);
    commit(2'b01);
    core_wait(300);
    for (int l = 0; l < LANES; l++)
      for (int t = 0; t < 6; t++) source_queue[l].push_back({1'b1, 16'h8000, 16'h8000});
    core_wait(200);
    expect_sat('0);
    program_set(first);
    commit(2'b11);
    core_wait(300);
    source_queue[LANES - 1].push_back({1'b1, 16'h8000, 16'h8000});
    core_wait(200);
    expect_sat(lane_bit(LANES - 1));
    commit(2'b11);
    core_wait(200);
    expect_sat('0);
  endtask

  // WAKE FROM IDLE
  task automatic run_wake();
    rail_set_t set;
    logic [63:0] words [LANES];
    logic [31:0] data;
    resp_e resp;
    bit all_equal;

    core_wait(40);
    @(posedge clk_core);
    #(period * 0.25);
    core_reset_release();
    core_wait(300);

    // Table write into idle lanes in the first cycle after the bus reset.
    hclk_drive();
    hresetn = 1'b1;
    wr(ADDR_TBL_ADDR, 32'h155, resp);
    write_reg(ADDR_TBL_WDATA_LO, 32'hA5A5_0101);
    write_reg(ADDR_TBL_WDATA_HI, 32'h5A5A_0202);
    wait_status(1, 1'b0, 12, "table write into idle lanes");
    read_copies(10'h155, words, all_equal);
    if (!all_equal) fail("table copies differ");

    set = reset_set();
    set.lane_en = '1;
    alphabet_clear();
    for (int n = 0; n < 6; n++) void'(alphabet_add(16'(rnd_range(-12000, 12000)), 16'(rnd_range(-12000, 12000))));
    need_alphabet(set);
    write_needed(seed);
    program_set(set);
    core_wait(300);

    // Commit in the first cycle after a bus reset, with the control region idle.
    hclk_drive();
    bus_reset_assert();
    hclk_wait(16);
    hresetn = 1'b1;
    wr(ADDR_COMMIT, 32'h1, resp);
    if (resp != RESP_OKAY) fail("commit after the bus reset refused");
    wait_status(0, 1'b0, 7, "commit_busy clear");
    lanes_alphabet('1, 0, alphabet_i.size() - 1, 100);
    core_wait(400);

    // Core reset alone in traffic, with a table write pending over it, then a commit as soon as the
    // bus allows it. The pending write holds the control gate open, so the commit applies on the
    // release's clk_sm edges and each lane takes its first sample at E+4 of that edge.
    table_post(10'h2A7, make_word(10'h2A7, seed + 41));
    core_reset_pulse();
    commit_after_release();
    core_wait(300);

    scan_clock_check();
  endtask

  // BOTH RESETS BETWEEN TESTS OF ONE RUN
  // The next test starts as after power-up. The tables keep their words through the resets, but the
  // bench forgets them, so that the test writes the same words as when it runs alone.
  task automatic power_cycle();
    sources_off();
    core_wait(100);
    hclk_drive();
    core_reset_assert();
    bus_reset_assert();
    for (int l = 0; l < LANES; l++)
      for (int a = 0; a < 1024; a++) table_known[l][a] = 0;
    for (int a = 0; a < 1024; a++) word_listed[a] = 0;
    needed_words.delete();
  endtask

  // MEMORY SELF-TEST
  function automatic transfer_t transfer_of(bit write, logic [15:0] addr, logic [31:0] wdata);
    return '{write: write, addr: addr, wdata: wdata, size: 3'd2, trans: 2'b10, select: 1'b1};
  endfunction

  task automatic mbist_access(bit write, logic [15:0] addr, logic [31:0] wdata, resp_e want, string when);
    logic [31:0] data;
    resp_e resp;
    bus_access(write, addr, wdata, 3'd2, 2'b10, 1, data, resp);
    if (resp != want)
      fail($sformatf("%s of %h %s ended %s, expected %s", write ? "write" : "read", addr, when, resp.name(), want.name()));
  endtask

  // A start followed by reads in each of the next cycles, the first of them taken at A.
  task automatic mbist_start(int reads);
    transfer_t list [$];
    logic [31:0] data [$];
    resp_e resps [$];
    list.push_back(transfer_of(1, ADDR_MBIST_CTRL, 32'h1));
    for (int n = 0; n < reads; n++) list.push_back(transfer_of(0, n % 2 == 0 ? ADDR_MBIST_STATUS : ADDR_MBIST_FAIL, 32'h0));
    burst_access(list, data, resps);
    if (resps[0] != RESP_OKAY) fail("self-test start refused with the block idle");
    if (!mbist_pending) fail("self-test start not recorded");
  endtask

  // Reads MBIST_STATUS in every hclk cycle from a little before the done window until busy clears.
  // A start follows the first read that shows busy with done, while busy must still be set.
  task automatic mbist_finish();
    transfer_t polls [$];
    logic [31:0] data [$];
    resp_e resps [$];
    if (!mbist_pending) fail("no self-test run to finish");
    while ($realtime < mbist_earliest() - 5 * BUS_PERIOD) @(posedge hclk);
    hclk_drive();
    for (int n = 0; n < 20; n++) polls.push_back(transfer_of(0, ADDR_MBIST_STATUS, 32'h0));
    start_on_done = 1;
    burst_access(polls, data, resps);
    if (start_injected < 0) fail("no MBIST_STATUS read showed busy with done");
    if (resps[start_injected + 1] != RESP_ERROR) fail("start in the cycle after busy with done showed was not refused");
    if (mbist_pending) fail("MBIST_STATUS busy still set after the polls");
    note($sformatf("self-test run %0d finished", mbist_runs));
  endtask

  function automatic int latency_spread();
    int spread;
    spread = 0;
    for (int l = 0; l < LANES; l++)
      for (int m = 0; m < LANES; m++)
        if (lane_latency_max[l] >= 0 && lane_latency_min[m] < (1 << 30) && lane_latency_max[l] - lane_latency_min[m] > spread)
          spread = lane_latency_max[l] - lane_latency_min[m];
    return spread;
  endfunction

  task automatic run_mbist();
    logic [15:0] inphase [8];
    logic [19:0] mags [8];
    logic [7:0][19:0] thresh;
    rail_set_t probe_set, traffic_set;
    logic [63:0] words [LANES];
    logic [63:0] word;
    logic [31:0] value, next_value;
    resp_e resp, next_resp;
    bit all_equal;
    logic [9:0] probes [6] = '{10'h000, 10'h001, 10'h155, 10'h2AA, 10'h3FE, 10'h3FF};
    transfer_t list [$];
    logic [31:0] data [$];
    resp_e resps [$];

    bring_up();

    // REGISTERS AFTER RESET
    read_reg(ADDR_MBIST_STATUS, value, resp);
    read_reg(ADDR_MBIST_FAIL, value, resp);
    read_reg(ADDR_MBIST_CTRL, value, resp);
    mbist_access(1, ADDR_MBIST_STATUS, 32'h1, RESP_ERROR, "after reset");
    mbist_access(1, ADDR_MBIST_FAIL, 32'h1, RESP_ERROR, "after reset");
    mbist_access(1, ADDR_MBIST_CTRL, 32'h0, RESP_OKAY, "with bit 0 clear and the block idle");
    mbist_access(1, ADDR_MBIST_CTRL, 32'hFFFF_FFFE, RESP_OKAY, "with bit 0 clear and the block idle");
    read_reg(ADDR_MBIST_STATUS, value, resp);
    if (value !== 32'h0) fail($sformatf("MBIST_STATUS %h after a write with bit 0 clear", value));

    ladder(40000, 50000, inphase, mags);
    for (int p = 0; p < 7; p++) thresh[p] = mags[p];
    thresh[7] = 20'd1048575;
    traffic_set = make_set('1, 20'd5000, thresh);
    probe_set = reset_set();
    probe_set.lane_en = lane_bit(0);
    alphabet_clear();
    for (int p = 0; p < 8; p++) void'(alphabet_add(inphase[p], 16'(rnd_range(-200, 200))));
    need_alphabet(probe_set);
    program_set(probe_set);
    write_needed(seed);

    // START REFUSED
    // In the cycle after a commit that enables a lane, and again once the commit has applied.
    chained_access(1, ADDR_COMMIT, 32'h1, 1, ADDR_MBIST_CTRL, 32'h1, value, resp, next_value, next_resp);
    if (resp != RESP_OKAY || next_resp != RESP_ERROR)
      fail($sformatf("commit, then a start in the next cycle, ended %s and %s", resp.name(), next_resp.name()));
    wait_status(0, 1'b0, 8, "commit_busy clear after the refused start");
    core_wait(100);
    mbist_access(1, ADDR_MBIST_CTRL, 32'h1, RESP_ERROR, "with lane 0 enabled");
    mbist_access(1, ADDR_MBIST_CTRL, 32'h0, RESP_ERROR, "with bit 0 clear and lane 0 enabled");

    // While lane 0, disabled under traffic, still holds samples.
    lanes_alphabet(lane_bit(0), 0, 7, 100);
    core_wait(150);
    write_reg(ADDR_LANE_EN, 32'h0);
    commit(2'b01);
    if (lanes_busy_state() != 1) fail("lane 0 drained before a start could meet it");
    mbist_access(1, ADDR_MBIST_CTRL, 32'h1, RESP_ERROR, "while lane 0 drains");
    sources_off();
    wait_lanes_idle('1, 40);

    // Right after a commit post.
    wr(ADDR_COMMIT, 32'h1, resp);
    mbist_access(1, ADDR_MBIST_CTRL, 32'h1, RESP_ERROR, "right after a commit post");
    wait_status(0, 1'b0, 8, "commit_busy clear");

    // In the cycle after a table post, and right after one. Each post goes on.
    word = make_word(10'h3C3, seed + 17);
    write_reg(ADDR_TBL_ADDR, 32'h3C3);
    write_reg(ADDR_TBL_WDATA_LO, word[31:0]);
    chained_access(1, ADDR_TBL_WDATA_HI, word[63:32], 1, ADDR_MBIST_CTRL, 32'h1, value, resp, next_value, next_resp);
    if (resp != RESP_OKAY || next_resp != RESP_ERROR)
      fail($sformatf("table post, then a start in the next cycle, ended %s and %s", resp.name(), next_resp.name()));
    wait_status(1, 1'b0, 40, "table write applied after the refused start");
    read_copies(10'h3C3, words, all_equal);
    table_post(10'h0C5, make_word(10'h0C5, seed + 18));
    mbist_access(1, ADDR_MBIST_CTRL, 32'h1, RESP_ERROR, "right after a table post");
    wait_status(1, 1'b0, 40, "table write applied");
    read_copies(10'h0C5, words, all_equal);

    // In the cycle after a table read. table_busy may still be set while the read's handshake
    // closes, so the start can go either way, and an accepted one must run as any other.
    write_reg(ADDR_TBL_ADDR, {13'h0, 3'd1, 6'h0, 10'h3C3});
    chained_access(0, ADDR_TBL_RDATA_LO, 32'h0, 1, ADDR_MBIST_CTRL, 32'h1, value, resp, next_value, next_resp);
    $display("start in the cycle after a table read: %s", next_resp.name());
    if (next_resp == RESP_OKAY) mbist_finish();

    // During a core reset.
    core_reset_with_accesses(0);
    commit_after_release();

    // RUN
    // The shadow set for the traffic after the run is written during it.
    mbist_start(8);
    program_set(traffic_set);
    for (int p = 0; p < 8; p++) read_reg(ADDR_THRESH + 16'(4 * p), value, resp);
    read_reg(ADDR_LANE_EN, value, resp);
    read_reg(ADDR_HYST, value, resp);
    write_reg(ADDR_TBL_ADDR, 32'h0001_0155);
    write_reg(ADDR_TBL_WDATA_LO, 32'h1357_9BDF);
    read_reg(ADDR_TBL_ADDR, value, resp);
    read_reg(ADDR_TBL_WDATA_LO, value, resp);
    mbist_access(1, ADDR_COMMIT, 32'h1, RESP_ERROR, "during a run");
    mbist_access(0, ADDR_COMMIT, 32'h0, RESP_ERROR, "during a run");
    mbist_access(1, ADDR_TBL_WDATA_HI, 32'h2468_ACE0, RESP_ERROR, "during a run");
    mbist_access(0, ADDR_TBL_WDATA_HI, 32'h0, RESP_ERROR, "during a run");
    mbist_access(0, ADDR_TBL_RDATA_LO, 32'h0, RESP_ERROR, "during a run");
    mbist_access(1, ADDR_MBIST_CTRL, 32'h1, RESP_ERROR, "during a run");
    mbist_access(1, ADDR_MBIST_CTRL, 32'h0, RESP_ERROR, "with bit 0 clear during a run");
    mbist_access(0, ADDR_MBIST_CTRL, 32'h0, RESP_ERROR, "during a run");
    read_status(value);
    read_reg(ADDR_MBIST_FAIL, value, resp);
    mbist_finish();

    // AFTER THE RUN
    // Every calibration word holds D0 of the checkerboard until the tables are loaded again. Each
    // read follows its TBL_ADDR write in the next cycle.
    for (int l = 0; l < LANES; l++) begin
      foreach (probes[a]) begin
        list.delete();
        list.push_back(transfer_of(1, ADDR_TBL_ADDR, {13'h0, 3'(l), 6'h0, probes[a]}));
        list.push_back(transfer_of(0, ADDR_TBL_RDATA_LO, 32'h0));
        list.push_back(transfer_of(0, ADDR_TBL_RDATA_HI, 32'h0));
        burst_access(list, data, resps);
        word = {data[2], data[1]};
        if (resps[1] != RESP_OKAY || word !== word_after_run(probes[a]))
          fail($sformatf("lane %0d word %h after a run: %s %h, expected %h", l, probes[a], resps[1].name(), word,
                         word_after_run(probes[a])));
      end
    end
    read_reg(ADDR_TBL_WDATA_HI, value, resp);
    for (int a = 0; a < 1024; a++) word_listed[a] = 0;
    need_alphabet(traffic_set);
    write_needed(seed + 1);
    commit(2'b01);

    // Every lane at full load. The model holds the latency at 62 and the rail lead at 8.
    latency_min = 1 << 30;
    latency_max = -1;
    lead_min = 1 << 30;
    lead_max = -1;
    for (int l = 0; l < LANES; l++) begin
      lane_latency_min[l] = 1 << 30;
      lane_latency_max[l] = -1;
    end
    for (int l = 0; l < LANES; l++) begin
      source_mode[l] = SRC_ALPHABET;
      source_density[l] = 100;
      source_low[l] = 0;
      source_high[l] = 3;
    end
    for (int step = 0; step < 12; step++) begin
      for (int l = 0; l < LANES; l++) source_high[l] = rnd_range(1, 7);
      core_wait(rnd_range(80, 160));
    end
    sources_off();
    core_wait(100);
    write_reg(ADDR_LANE_EN, 32'h0);
    commit(2'b01);
    wait_lanes_idle('1, 40);
    for (int l = 0; l < LANES; l++)
      if (lane_latency_max[l] < 0) fail($sformatf("lane %0d delivered no sample after the run", l));
    if (latency_min != LATENCY || latency_max != LATENCY || latency_spread() != 0)
      fail($sformatf("latency %0d to %0d, spread %0d after a run", latency_min, latency_max, latency_spread()));
    if (lead_max < 0 || lead_min != 8 || lead_max != 8)
      fail($sformatf("rail lead %0d to %0d after a run", lead_min, lead_max));

    // A commit, and then a table post, in the cycle after a start. Each run goes on.
    chained_access(1, ADDR_MBIST_CTRL, 32'h1, 1, ADDR_COMMIT, 32'h1, value, resp, next_value, next_resp);
    if (resp != RESP_OKAY || next_resp != RESP_ERROR)
      fail($sformatf("start, then a commit in the next cycle, ended %s and %s", resp.name(), next_resp.name()));
    mbist_finish();
    write_reg(ADDR_TBL_ADDR, 32'h2D2);
    write_reg(ADDR_TBL_WDATA_LO, 32'h0F0F_0F0F);
    chained_access(1, ADDR_MBIST_CTRL, 32'h1, 1, ADDR_TBL_WDATA_HI, 32'h7070_7070, value, resp, next_value, next_resp);
    if (resp != RESP_OKAY || next_resp != RESP_ERROR)
      fail($sformatf("start, then a table post in the next cycle, ended %s and %s", resp.name(), next_resp.name()));
    read_reg(ADDR_TBL_WDATA_HI, value, resp);
    mbist_finish();
    read_status(value);
  endtask

  // SELF-TEST AND THE RESETS
  // A core reset of minimum length with self-test accesses while it is asserted. With first_access
  // the release falls just after the master has taken up a MBIST_STATUS read and a start, so that the
  // read is the first address phase after it.
  task automatic core_reset_with_accesses(bit first_access);
    realtime asserted;
    logic [31:0] value;
    resp_e resp;
    transfer_t list [$];
    logic [31:0] data [$];
    resp_e resps [$];
    @(posedge clk_core);
    #(period * 0.25);
    core_reset_assert();
    asserted = $realtime;
    hclk_wait(5);
    read_reg(ADDR_MBIST_STATUS, value, resp);
    read_reg(ADDR_MBIST_FAIL, value, resp);
    mbist_access(1, ADDR_MBIST_CTRL, 32'h1, RESP_ERROR, "during a core reset");
    mbist_access(1, ADDR_MBIST_CTRL, 32'h0, RESP_ERROR, "with bit 0 clear during a core reset");
    while ($realtime < asserted + 32.5 * period) @(posedge clk_core);
    if (!first_access) begin
      #(period * 0.25);
      core_reset_release();
      return;
    end
    hclk_drive();
    #0.01;
    list.push_back(transfer_of(0, ADDR_MBIST_STATUS, 32'h0));
    list.push_back(transfer_of(1, ADDR_MBIST_CTRL, 32'h1));
    fork
      burst_access(list, data, resps);
      begin
        #0.05;
        if (core_next_rise - $realtime < 0.1) #0.15;
        core_reset_release();
      end
    join
    if (data[0] !== 32'h0 || resps[1] != RESP_ERROR)
      fail($sformatf("first cycle after a core reset: MBIST_STATUS %h, start %s", data[0], resps[1].name()));
  endtask

  // hresetn of minimum length, then a MBIST_STATUS read and a start in the first cycle after it.
  task automatic bus_reset_then_access(output logic [31:0] status, output resp_e start);
    transfer_t list [$];
    logic [31:0] data [$];
    resp_e resps [$];
    hclk_drive();
    bus_reset_assert();
    hclk_wait(16);
    hresetn = 1'b1;
    list.push_back(transfer_of(0, ADDR_MBIST_STATUS, 32'h0));
    list.push_back(transfer_of(1, ADDR_MBIST_CTRL, 32'h1));
    burst_access(list, data, resps);
    status = data[0];
    start = resps[1];
  endtask

  // After a core reset no run restarts from the old request, which would hold clk_sm and so the commit.
  task automatic mbist_cleared();
    logic [31:0] value;
    resp_e resp;
    commit_after_release();
    read_reg(ADDR_MBIST_STATUS, value, resp);
    read_reg(ADDR_MBIST_FAIL, value, resp);
    if (mbist_pending || mbist_done) fail("self-test state left after a core reset");
  endtask

  task automatic run_mbist_reset();
    rail_set_t set;
    logic [31:0] value, status;
    resp_e resp, start;
    transfer_t list [$];
    logic [31:0] data [$];
    resp_e resps [$];
    realtime released;

    bring_up();
    set = reset_set();
    alphabet_clear();
    for (int n = 0; n < 6; n++) void'(alphabet_add(16'(rnd_range(-12000, 12000)), 16'(rnd_range(-12000, 12000))));
    program_set(set);

    // The first commit takes rail_code from 7 to 0, so that a core reset must bring it back to 7.
    commit(2'b01);

    // CORE RESET IN MID-RUN
    // A table read in the cycle after the start is refused for the run alone.
    write_reg(ADDR_TBL_ADDR, {13'h0, 3'd2, 6'h0, 10'h044});
    list.push_back(transfer_of(1, ADDR_MBIST_CTRL, 32'h1));
    list.push_back(transfer_of(0, ADDR_TBL_RDATA_LO, 32'h0));
    burst_access(list, data, resps);
    if (resps[0] != RESP_OKAY || resps[1] != RESP_ERROR)
      fail($sformatf("start, then a table read in the next cycle, ended %s and %s", resps[0].name(), resps[1].name()));
    core_wait(rnd_range(1000, 19000));
    core_reset_with_accesses(1);
    mbist_cleared();
    for (int n = 0; n < 8; n++) begin
      core_wait(20);
      read_reg(ADDR_MBIST_STATUS, value, resp);
    end

    // A new run is accepted and clean, and samples after it keep their latency.
    mbist_start(4);
    mbist_finish();
    write_reg(ADDR_LANE_EN, 32'('1));
    commit(2'b01);
    lanes_alphabet('1, 0, alphabet_i.size() - 1, 100);
    core_wait(300);
    sources_off();
    core_wait(80);
    write_reg(ADDR_LANE_EN, 32'h0);
    commit(2'b01);
    wait_lanes_idle('1, 40);

    // BUS RESET WITH DONE SET, THEN IN MID-RUN
    // Neither changes the self-test state, and the run started in the first cycle after the first
    // goes on through the second.
    bus_reset_then_access(status, start);
    if (status !== 32'h2 || start != RESP_OKAY)
      fail($sformatf("first cycle after hresetn with done set: MBIST_STATUS %h, start %s", status, start.name()));
    core_wait(rnd_range(1000, 19000));
    bus_reset_then_access(status, start);
    if (status !== 32'h1 || start != RESP_ERROR)
      fail($sformatf("first cycle after hresetn in mid-run: MBIST_STATUS %h, start %s", status, start.name()));
    mbist_finish();

    // RESETS IN THE START CROSSING
    // Each reset is asserted in the start's data phase or in one of the three cycles from A on.
    for (int offset = -1; offset <= 2; offset++) begin
      note($sformatf("core reset at A%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset));
      if (offset < 0) begin
        request_core_reset = 1;
        mbist_access(1, ADDR_MBIST_CTRL, 32'h1, RESP_OKAY, "with rst_core_n asserted in its data phase");
      end else begin
        mbist_access(1, ADDR_MBIST_CTRL, 32'h1, RESP_OKAY, "with the block idle");
        if (offset > 0) hclk_wait(offset);
        core_reset_assert();
      end
      repeat (32) @(posedge clk_core);
      #(period * 0.25);
      core_reset_release();
      mbist_cleared();

      note($sformatf("hresetn at A%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset));
      if (offset < 0) begin
        reset_transfer(1, ADDR_MBIST_CTRL, 32'h1, value, resp);
        if (!mbist_pending) fail("start in the first cycle of hresetn did not take effect");
      end else begin
        mbist_access(1, ADDR_MBIST_CTRL, 32'h1, RESP_OKAY, "with the block idle");
        if (offset > 0) hclk_wait(offset);
        bus_reset_assert();
        hclk_wait(16);
        hresetn = 1'b1;
      end
      list.delete();
      list.push_back(transfer_of(0, ADDR_MBIST_STATUS, 32'h0));
      list.push_back(transfer_of(1, ADDR_MBIST_CTRL, 32'h1));
      burst_access(list, data, resps);
      if (data[0] !== 32'h1 || resps[1] != RESP_ERROR)
        fail($sformatf("first cycle after hresetn at A%s%0d: MBIST_STATUS %h, start %s", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                       data[0], resps[1].name()));
      mbist_finish();
    end

    // BOTH RESETS FROM A RANDOM POINT OF A RUN
    mbist_start(2);
    core_wait(rnd_range(10, 20400));
    sweep_reset(2, 0, released);
    hclk_drive();
    wait_core_ready();
    mbist_cleared();
  endtask

  task automatic finish_run();
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_spread());
    end
    if (lead_max >= 0) begin
      if (lead_min != lead_max) fail($sformatf("rail lead varies from %0d to %0d cycles", lead_min, lead_max));
      $display("FIGURE rail_lead_cycles %0d", lead_max);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("outputs checked %0d, without a written table word %0d, bus OKAY %0d ERROR %0d, hypotheses at most %0d",
             outputs_checked, outputs_unchecked, okay_count, error_count, hyps_peak);
    $display("first samples after a core reset release checked at E+4: %0d", release_takes_checked);
    $display("lanes disabled by a commit checked at E+4: %0d", disables_checked);
    if (outputs_checked == 0) fail("no output was checked");
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  // MAIN
  initial begin
    core_model first;
    memory_fault_t no_fault;
    shadow = reset_set();
    for (int p = 0; p < 8; p++) begin
      thresh_known[p] = 0;
      recip_known[p] = 0;
    end
    for (int l = 0; l < LANES; l++)
      for (int a = 0; a < 1024; a++) table_known[l][a] = 0;
    no_fault = '{kind: FAULT_NONE, lane: 0, macro: 0, address: 0, bit_index: 0};
    mbist_clean_fail = mbist_expected_fail(no_fault);
    #0;
    first = new();
    first.reset_assert(0, 0);
    hyps.push_back(first);
    fork
      begin
        #(2_000_000);
        fail("watchdog");
      end
    join_none
    if (test_list.size() == 0) fail("no test given");
    foreach (test_list[t]) begin
      if (t > 0) power_cycle();
      seed = t < seed_list.size() ? seed_list[t] : 1;
      rng_state = mix(32'(seed) + 32'h1234_5678) | 32'h1;
      note($sformatf("test %s, seed %0d", test_list[t], seed));
      case (test_list[t])
        "workload": run_workload();
        "rails": run_rails();
        "tables": run_tables();
        "reset_alone": run_reset_alone();
        "reset_sweep": run_reset_sweep();
        "lane_toggle": run_lane_toggle();
        "saturation": run_saturation();
        "wake": run_wake();
        "mbist": run_mbist();
        "mbist_reset": run_mbist_reset();
        default: fail({"unknown test ", test_list[t]});
      endcase
    end
    finish_run();
  end

endmodule
