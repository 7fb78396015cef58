// Local clock gates of the lanes: the edges they pass in a run, on a table write or read, in reset and in scan shift.
`timescale 1ns/1ps
module gates_tb;
  import kettledrum_ref_pkg::*;
  import mbist_fault_pkg::*;

  parameter int LANES = 5;
  localparam int CHAINS = 4*LANES+4;
  localparam real CORE_HALF = 0.357;   // clk_core at 714 ps
  localparam real BUS_HALF = 1.25;     // hclk at 2.5 ns
  localparam real SCAN_HALF = 2.5;     // clk_scan at 5 ns
  localparam real DRIVE = 0.6;         // after each hclk rise
  localparam real SAMPLE = 2.45;       // after each hclk rise
  localparam real SETTLE = 0.05;       // after a lane clock rise, before any gated clock can fall
  localparam int CORE_RESET_CYCLES = 40;
  localparam int BUS_RESET_CYCLES = 16;
  localparam int TRAFFIC_CYCLES = 200;
  localparam int SCAN_CYCLES = 40;
  localparam int POLL_LIMIT = 7000;
  localparam int RUN_WINDOW = 20496;   // lane edges S+2 to S+20,497
  localparam int FAULT_LANE = 3;
  localparam int FAULT_BANK = 2;
  localparam realtime RUN_LIMIT = 100000.0;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // GATE INDEX
  localparam int GATES = 6;
  localparam int TEST_ADDRESS = 0;
  localparam int TEST_CONTROL = 1;
  localparam int WRITE_LOW = 2;
  localparam int WRITE_HIGH = 3;
  localparam int READ_LOW = 4;
  localparam int READ_HIGH = 5;

  logic                   clk_core = 1'b0;
  logic                   hclk = 1'b0;
  logic                   clk_scan = 1'b0;
  logic                   rst_core_n = 1'b0;
  logic                   hresetn = 1'b0;
  logic                   hsel = 1'b0;
  logic [15:0]            haddr = '0;
  logic [1:0]             htrans = HTRANS_IDLE;
  logic                   hwrite = 1'b0;
  logic [31:0]            hwdata = '0;
  logic                   hready;
  logic [16*LANES-1:0]    bb_i = '0;
  logic [16*LANES-1:0]    bb_q = '0;
  logic [LANES-1:0]       bb_valid = '0;
  logic [16*LANES-1:0]    ph_a;
  logic [16*LANES-1:0]    ph_b;
  logic [LANES-1:0]       ph_valid;
  logic [2:0]             rail_code;
  logic                   rail_clk;
  logic [31:0]            hrdata;
  logic                   hreadyout;
  logic                   hresp;
  logic                   scan_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [CHAINS-1:0]      scan_out;

  kettledrum #(
    .LANES (LANES)
  ) dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .bb_i       (bb_i),
    .bb_q       (bb_q),
    .bb_valid   (bb_valid),
    .ph_a       (ph_a),
    .ph_b       (ph_b),
    .ph_valid   (ph_valid),
    .rail_code  (rail_code),
    .rail_clk   (rail_clk),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (3'd2),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .clk_scan   (clk_scan),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // The only slave on the bus, so its own ready comes back as hready.
  assign hready = hreadyout;

`ifdef GATES_REFERENCE
  // RELEASE 2.0 IN LOCKSTEP
  // The 2.0 RTL, its modules renamed, takes the same inputs. Its ports and fail bits must match in
  // every cycle, unknown bits included.
  logic [16*LANES-1:0]    reference_ph_a;
  logic [16*LANES-1:0]    reference_ph_b;
  logic [LANES-1:0]       reference_ph_valid;
  logic [2:0]             reference_rail_code;
  logic                   reference_rail_clk;
  logic [31:0]            reference_hrdata;
  logic                   reference_hreadyout;
  logic                   reference_hresp;
  logic [CHAINS-1:0]      reference_scan_out;

  kettledrum_2_0 #(
    .LANES (LANES)
  ) reference (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .bb_i       (bb_i),
    .bb_q       (bb_q),
    .bb_valid   (bb_valid),
    .ph_a       (reference_ph_a),
    .ph_b       (reference_ph_b),
    .ph_valid   (reference_ph_valid),
    .rail_code  (reference_rail_code),
    .rail_clk   (reference_rail_clk),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (3'd2),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (reference_hrdata),
    .hreadyout  (reference_hreadyout),
    .hresp      (reference_hresp),
    .clk_scan   (clk_scan),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   (reference_scan_out)
  );

  always @(negedge clk_core) begin
    count("lockstep");
    if ({ph_a, ph_b, ph_valid, rail_code} !== {reference_ph_a, reference_ph_b, reference_ph_valid, reference_rail_code})
      miss("lockstep", $sformatf("ph_valid %b rail_code %h, release 2.0 %b %h", ph_valid, rail_code,
                                 reference_ph_valid, reference_rail_code));
    if (dut.lane_fail !== reference.lane_fail)
      miss("lockstep", $sformatf("lane fail bits %h, release 2.0 %h", dut.lane_fail, reference.lane_fail));
  end

  always @(posedge clk_core or posedge clk_scan) begin
    #(SETTLE);
    count("lockstep");
    if (rail_clk !== reference_rail_clk || scan_out !== reference_scan_out)
      miss("lockstep", $sformatf("rail_clk %b, release 2.0 %b", rail_clk, reference_rail_clk));
  end

  always @(negedge hclk) begin
    count("lockstep");
    if ({hrdata, hreadyout, hresp} !== {reference_hrdata, reference_hreadyout, reference_hresp})
      miss("lockstep", $sformatf("hrdata %h hreadyout %b hresp %b, release 2.0 %h %b %b", hrdata, hreadyout, hresp,
                                 reference_hrdata, reference_hreadyout, reference_hresp));
  end
`endif

  // CLOCKS
  // clk_core stops before scan mode is entered, so the root mux never sees both clocks toggle.
  bit core_running = 1'b1;
  bit scan_running = 1'b0;

  always #CORE_HALF if (core_running) clk_core = ~clk_core;
  always #BUS_HALF hclk = ~hclk;
  always #SCAN_HALF if (scan_running) clk_scan = ~clk_scan;

  // SAMPLES
  always @(negedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      bb_i[16*l +: 16] = 16'($urandom);
      bb_q[16*l +: 16] = 16'($urandom);
    end
  end

  // RESULT
  int checks [string];
  int misses [string];

  function automatic void count(string kind);
    if (!checks.exists(kind)) checks[kind] = 0;
    checks[kind]++;
  endfunction

  function automatic void miss(string kind, string message);
    if (!misses.exists(kind)) misses[kind] = 0;
    misses[kind]++;
    if (misses[kind] <= 5) $display("MISS %s: %s (%0.3f ns)", kind, message, $realtime);
  endfunction

  // PHASES
  // traffic marks cycles in which every lane streams with nothing for the gates to do.
  bit traffic = 1'b0;
  bit fail_watch = 1'b0;
  logic [63:0] posted = '0;             // last word posted to every lane
  int lane_writes [LANES];
  int lane_reads [LANES];

  event flush_point;
  event report_point;
  string flush_when = "";

  // RUN WINDOW
  // S is the first clk_core edge at which the controller sees the synchronized start. The lanes
  // need every edge from S+2, where their gates first pass the run level, to S+20,497, at which
  // the stage takes the last command of the run.
  longint core_edge = 0;
  longint run_start = -1;
  int run_edges [LANES];
  bit core_reset_before = 1'b0;         // core_reset ahead of the last edge

  // core_edge numbers the next rising edge, so every monitor reads the same number at that edge.
  always @(negedge clk_core) core_edge++;

  always @(posedge clk_core) begin
    if (!dut.u_mbist_ctrl.running && dut.u_mbist_ctrl.launch) run_start = core_edge;
  end

  function automatic bit in_run(longint edge_number);
    return run_start >= 0 && edge_number >= run_start + 2 && edge_number <= run_start + 1 + RUN_WINDOW;
  endfunction

  // LANE MONITORS
  // Each lane clock edge is classed by the values ahead of it. A gate passed the edge if its output
  // is high just after the lane clock rose.
  for (genvar l = 0; l < LANES; l++) begin : gen_watch
    wire lane_clk = dut.lane_clk[l];
    wire [GATES-1:0] gated = {dut.gen_lane[l].u_lane.u_cal_read.read_high_clk,
                              dut.gen_lane[l].u_lane.u_cal_read.read_low_clk,
                              dut.gen_lane[l].u_lane.u_cal_read.write_high_clk,
                              dut.gen_lane[l].u_lane.u_cal_read.write_low_clk,
                              dut.gen_lane[l].u_lane.u_mbist_lane.control_clk,
                              dut.gen_lane[l].u_lane.u_mbist_lane.address_clk};
    wire [53:0] test_state = {dut.gen_lane[l].u_lane.u_mbist_lane.stage,
                              dut.gen_lane[l].u_lane.u_mbist_lane.test_select,
                              dut.gen_lane[l].u_lane.u_mbist_lane.bank_enable,
                              dut.gen_lane[l].u_lane.u_mbist_lane.bank_write_enable,
                              dut.gen_lane[l].u_lane.u_mbist_lane.bank_address,
                              dut.gen_lane[l].u_lane.u_mbist_lane.bank,
                              dut.gen_lane[l].u_lane.u_mbist_lane.lookahead_write_enable,
                              dut.gen_lane[l].u_lane.u_mbist_lane.lookahead_read_enable,
                              dut.gen_lane[l].u_lane.u_mbist_lane.lookahead_address,
                              dut.gen_lane[l].u_lane.u_mbist_lane.write_even,
                              dut.gen_lane[l].u_lane.u_mbist_lane.write_odd,
                              dut.gen_lane[l].u_lane.u_mbist_lane.check,
                              dut.gen_lane[l].u_lane.u_mbist_lane.expected_even,
                              dut.gen_lane[l].u_lane.u_mbist_lane.expected_odd,
                              dut.gen_lane[l].u_lane.u_mbist_lane.compare,
                              dut.gen_lane[l].u_lane.u_mbist_lane.compare_even,
                              dut.gen_lane[l].u_lane.u_mbist_lane.compare_odd};
    wire [63:0] write_data = dut.gen_lane[l].u_lane.u_cal_read.write_data;
    wire [63:0] read_data = dut.gen_lane[l].u_lane.u_cal_read.tbl_rdata;
    wire [63:0] out_word = dut.gen_lane[l].u_lane.u_cal_read.out_word;
    int passed [GATES] = '{0, 0, 0, 0, 0, 0};
    int lane_edges = 0;

    // Flush check, just before rst_core_n rises. Every self-test register but the fail bits holds
    // the controller's reset command, the write data the engine's word and the read data the word
    // that out_word took at the same edge, whatever they held before the reset.
    always @(flush_point) begin
      count("flush");
      if (test_state !== '0)
        miss("flush", $sformatf("%s: lane %0d self-test registers %h, not flushed", flush_when, l, test_state));
      if (write_data !== dut.tbl_wdata)
        miss("flush", $sformatf("%s: lane %0d write data %h, engine word %h", flush_when, l, write_data, dut.tbl_wdata));
      if (read_data !== out_word)
        miss("flush", $sformatf("%s: lane %0d read data %h, out_word %h", flush_when, l, read_data, out_word));
    end

    always @(report_point) begin
      $display("lane %0d: %0d lane clock edges, gate edges %0d %0d %0d %0d %0d %0d, %0d table writes, %0d reads", l,
               lane_edges, passed[TEST_ADDRESS], passed[TEST_CONTROL], passed[WRITE_LOW], passed[WRITE_HIGH],
               passed[READ_LOW], passed[READ_HIGH], lane_writes[l], lane_reads[l]);
    end

    always @(posedge lane_clk) begin
      longint number;
      bit region_reset, core_reset_held, shift, write_edge, read_edge, read_ahead, run_edge;
      logic [14:0] command;
      logic [63:0] word;
      logic [GATES-1:0] through;

      number = core_edge;
      region_reset = dut.lane_reset_early[l] | dut.lane_reset[l];
      core_reset_held = dut.core_reset & core_reset_before;
      shift = scan_en;
      write_edge = dut.tbl_we[l];
      read_edge = dut.gen_lane[l].u_lane.u_cal_read.read_table;
      read_ahead = dut.gen_lane[l].u_lane.u_cal_read.read_start;
      run_edge = in_run(number);
      command = dut.mbist_command;
      word = dut.tbl_wdata;
      #(SETTLE);
      through = gated;
      lane_edges++;
      for (int g = 0; g < GATES; g++) if (through[g]) passed[g]++;

      // Reset and scan shift: every gate passes every edge.
      if (region_reset || core_reset_held) begin
        count("reset");
        if (through != '1) miss("reset", $sformatf("lane %0d gates %b shut at a reset edge", l, through));
      end
      if (shift) begin
        count("shift");
        if (through != '1) miss("shift", $sformatf("lane %0d gates %b shut at a shift edge", l, through));
      end

      // Run: the self-test gates pass every edge of the window and the stage takes each command.
      if (run_edge) begin
        count("run");
        run_edges[l]++;
        if (through[TEST_CONTROL:TEST_ADDRESS] != '1)
          miss("run", $sformatf("lane %0d self-test gates %b shut at S+%0d", l, through[1:0], number - run_start));
        else if (dut.gen_lane[l].u_lane.u_mbist_lane.stage !== command)
          miss("run", $sformatf("lane %0d stage %h at S+%0d, command %h", l, dut.gen_lane[l].u_lane.u_mbist_lane.stage,
                                number - run_start, command));
      end

      // Table write: the edge that raises write_enable takes the posted word.
      if (write_edge) begin
        count("write");
        lane_writes[l]++;
        if (through[WRITE_HIGH:WRITE_LOW] != '1)
          miss("write", $sformatf("lane %0d write-data gates %b shut at the write edge", l, through[3:2]));
        if (dut.gen_lane[l].u_lane.u_cal_read.write_data !== posted || word !== posted)
          miss("write", $sformatf("lane %0d write data %h at the write edge, posted %h", l,
                                  dut.gen_lane[l].u_lane.u_cal_read.write_data, posted));
      end

      // Table read: the edge where read_table is high takes the word that out_word takes, and the
      // read-data gates stay shut at the edge before it.
      if (read_edge) begin
        count("read");
        lane_reads[l]++;
        if (through[READ_HIGH:READ_LOW] != '1)
          miss("read", $sformatf("lane %0d read-data gates %b shut at the read edge", l, through[5:4]));
        if (read_data !== out_word)
          miss("read", $sformatf("lane %0d read data %h at the read edge, out_word %h", l, read_data, out_word));
      end
      if (read_ahead && !region_reset && !core_reset_held && !shift) begin
        count("read");
        if (through[READ_HIGH:READ_LOW] != '0)
          miss("read", $sformatf("lane %0d read-data gates %b open one edge ahead of the read", l, through[5:4]));
      end

      // Steady traffic: no gate has anything to take.
      if (traffic && !region_reset && !core_reset_held && !shift && !write_edge && !read_edge && !run_edge) begin
        count("traffic");
        if (through != '0) miss("traffic", $sformatf("lane %0d gates %b open in steady traffic", l, through));
      end
    end
  end

  always @(posedge clk_core) core_reset_before <= dut.core_reset;

  // FAIL BITS
  // From the controller's done until the next start the lanes' fail bits do not change.
  logic [LANES-1:0][4:0] fail_held;

  always @(posedge clk_core) begin
    if (dut.u_mbist_ctrl.done && !fail_watch && !scan_mode) begin
      fail_watch <= 1'b1;
      fail_held <= dut.lane_fail;
    end else if (dut.u_mbist_ctrl.launch || scan_mode) begin
      fail_watch <= 1'b0;
    end else if (fail_watch) begin
      count("fail");
      if (dut.lane_fail !== fail_held) miss("fail", $sformatf("lane fail bits %h, held %h at done", dut.lane_fail, fail_held));
    end
  end

  // BUS
  // One transfer from a rising hclk edge, sampled just before each later rise until hreadyout is high.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit error);
    @(posedge hclk);
    #(DRIVE);
    hsel = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr = address;
    hwrite = write;
    @(posedge hclk);
    #(DRIVE);
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwdata = data;
    for (int n = 0; n < 20; n++) begin
      #(SAMPLE - DRIVE);
      if (hreadyout === 1'b1) break;
      @(posedge hclk);
      #(DRIVE);
    end
    rdata = hrdata;
    error = hresp !== 1'b0 || hreadyout !== 1'b1;
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    transfer(1'b1, address, data, rdata, error);
    count("bus");
    if (error) miss("bus", $sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] data);
    bit error;
    transfer(1'b0, address, '0, data, error);
    count("bus");
    if (error) miss("bus", $sformatf("read of %h refused", address));
  endtask

  // Polls a register until the masked bits read as wanted.
  task automatic wait_for(logic [15:0] address, logic [31:0] mask, logic [31:0] wanted, string what);
    logic [31:0] value;
    for (int n = 0; n < POLL_LIMIT; n++) begin
      read_reg(address, value);
      if ((value & mask) === wanted) return;
    end
    miss("bus", $sformatf("%s: register %h reads %h", what, address, value));
  endtask

  task automatic post_word(logic [9:0] address, logic [63:0] word);
    write_reg(ADDR_TBL_ADDR, 32'(address));
    write_reg(ADDR_TBL_WDATA_LO, word[31:0]);
    posted = word;
    write_reg(ADDR_TBL_WDATA_HI, word[63:32]);
  endtask

  // RESETS
  task automatic check_flushed(string when);
    flush_when = when;
    -> flush_point;
    #(SETTLE);
  endtask

  task automatic core_reset_pulse(string when);
    @(negedge clk_core) rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    check_flushed(when);
    @(negedge clk_core) rst_core_n = 1'b1;
    wait_for(ADDR_STATUS, 32'h7, 32'h0, {when, ": core out of reset"});
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic [LANES-1:0] all_lanes;
    all_lanes = '1;
    foreach (lane_writes[l]) lane_writes[l] = 0;
    foreach (run_edges[l]) run_edges[l] = 0;
    fault = '{kind: FAULT_STUCK_1, lane: FAULT_LANE, macro: FAULT_BANK, address: 10, bit_index: 5};
    fault_on = 1'b1;

    // Power-up: both resets, then a table word while the lanes are quiet.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        check_flushed("power-up");
        @(negedge clk_core) rst_core_n = 1'b1;
      end
      begin
        repeat (BUS_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk) hresetn = 1'b1;
      end
    join
    wait_for(ADDR_STATUS, 32'h7, 32'h0, "power-up: core out of reset");
    post_word(10'h011, 64'h0123_4567_89AB_CDEF);
    wait_for(ADDR_STATUS, 32'h2, 32'h0, "first table write");

    // Every lane streams, and a table word posted meanwhile stays pending.
    write_reg(ADDR_HYST, 32'd2048);
    for (int p = 0; p < 8; p++) begin
      write_reg(ADDR_THRESH + 16'(4 * p), 32'((p + 1) * (1 << 17) - 1));
      write_reg(ADDR_RECIP + 16'(4 * p), 32'(16384 / (p + 1)));
    end
    write_reg(ADDR_LANE_EN, 32'(all_lanes));
    write_reg(ADDR_COMMIT, 32'h1);
    wait_for(ADDR_STATUS, 32'h1, 32'h0, "commit");
    bb_valid = '1;
    repeat (TRAFFIC_CYCLES) @(posedge clk_core);
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk_core);
    post_word(10'h2C5, 64'hFEDC_BA98_7654_3210);
    repeat (TRAFFIC_CYCLES) @(posedge clk_core);
    traffic = 1'b0;

    // A core reset under traffic: the write-data registers take the pending word within the reset,
    // and the engine writes it after the release.
    core_reset_pulse("reset under traffic");
    bb_valid = '0;
    wait_for(ADDR_STATUS, 32'h2, 32'h0, "pending write after the reset");

    // A new word into quiet lanes, read back from every lane.
    post_word(10'h3A6, 64'h5A5A_0F0F_C3C3_9669);
    wait_for(ADDR_STATUS, 32'h2, 32'h0, "table write into quiet lanes");
    for (int l = LANES - 1; l >= 0; l--) begin
      write_reg(ADDR_TBL_ADDR, 32'(l << 16) | 32'h3A6);
      read_reg(ADDR_TBL_RDATA_LO, value);
      count("readback");
      if (value !== posted[31:0])
        miss("readback", $sformatf("lane %0d table word low half %h, posted %h", l, value, posted[31:0]));
      read_reg(ADDR_TBL_RDATA_HI, value);
      if (value !== posted[63:32])
        miss("readback", $sformatf("lane %0d table word high half %h, posted %h", l, value, posted[63:32]));
    end

    // A self-test run with one stuck bit, then a core reset while the fail bits hold.
    write_reg(ADDR_MBIST_CTRL, 32'h1);
    wait_for(ADDR_MBIST_STATUS, 32'h3, 32'h2, "self-test run");
    read_reg(ADDR_MBIST_FAIL, value);
    count("result");
    if (value !== 32'h1 << (5 * FAULT_LANE + FAULT_BANK))
      miss("result", $sformatf("MBIST_FAIL %h, expected bank %0d of lane %0d", value, FAULT_BANK, FAULT_LANE));
    for (int l = 0; l < LANES; l++) begin
      count("run_length");
      if (run_edges[l] != RUN_WINDOW) miss("run_length", $sformatf("lane %0d took %0d run edges", l, run_edges[l]));
    end
    repeat (50) @(posedge clk_core);
    core_reset_pulse("reset after a run");
    repeat (50) @(posedge clk_core);

    // Scan shift on clk_scan with every functional enable low.
    @(negedge clk_core) core_running = 1'b0;
    #(2 * CORE_HALF);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(SCAN_HALF);
    scan_running = 1'b1;
    repeat (SCAN_CYCLES) @(posedge clk_scan);
    @(negedge clk_scan) scan_running = 1'b0;
    #(SCAN_HALF);
    scan_en = 1'b0;
    scan_mode = 1'b0;

    report();
  end

  task automatic report();
    int total, missed;
    string kinds [$];
    kinds = '{"run", "run_length", "write", "read", "reset", "flush", "shift", "traffic", "fail", "result", "readback",
              "bus", "lockstep"};
    total = 0;
    missed = 0;
    foreach (kinds[k]) begin
      int seen, lost;
      seen = checks.exists(kinds[k]) ? checks[kinds[k]] : 0;
      lost = misses.exists(kinds[k]) ? misses[kinds[k]] : 0;
      $display("FIGURE gates_checks_%s %0d", kinds[k], seen);
      $display("FIGURE gates_misses_%s %0d", kinds[k], lost);
      total += seen;
      missed += lost;
    end
    -> report_point;
    #(SETTLE);
    $display("RESULT lanes %0d checks %0d misses %0d", LANES, total, missed);
    $finish;
  endtask

  initial begin
    #RUN_LIMIT;
    $display("TIMEOUT at %0.3f ns", $realtime);
    $finish;
  end

endmodule
