// Clock gate enables against their gates' clock edges, with both resets asserted at arbitrary times.
`timescale 1ns/1ps
package gate_watch_pkg;

  string names [$];
  realtime root_rise = -1.0;           // last rising edge of the ungated core clock
  bit watching = 1'b0;
  int changes = 0;
  int held = 0;                        // at a root edge while the gate's own clock was held low
  int misses = 0;
  event report_point;

  function automatic void enrol(string name);
    names.push_back(name);
  endfunction

endpackage

// Bound to every clock_gate instance. A change of the enable must fall in the time step of a rising
// edge of the gate's own clock, or of the core clock while the gate's clock is held low by the gate
// above it. The check waits 1 ps, so the edge and the change may come in either order within
// their step.
module gate_watch (
  input logic clk,
  input logic enable
);
  import gate_watch_pkg::*;

  localparam realtime STEP_END = 0.001;

  string name;
  realtime own_rise = -1.0;
  int own_changes = 0;
  int own_held = 0;

  initial begin
    name = $sformatf("%m");
    enrol(name);
  end

  always @(posedge clk) own_rise = $realtime;

  always @(report_point) $display("GATE %s %0d enable changes, %0d with its clock held", name, own_changes, own_held);

  always @(enable) begin
    realtime changed;
    logic value;
    changed = $realtime;
    value = enable;
    if (watching) begin
      #(STEP_END);
      changes++;
      own_changes++;
      if ($isunknown(value)) begin
        misses++;
        if (misses <= 10) $display("MISS enable: %s unknown at %0.3f ns", name, changed);
      end else if (own_rise == changed) begin
      end else if (root_rise == changed && clk === 1'b0) begin
        held++;
        own_held++;
      end else begin
        misses++;
        if (misses <= 10)
          $display("MISS enable: %s changed to %b at %0.3f ns, last clock rise %0.3f ns, last core clock rise %0.3f ns",
                   name, value, changed, own_rise, root_rise);
      end
    end
  end

endmodule

module gate_enables_tb;
  import kettledrum_ref_pkg::*;
  import gate_watch_pkg::*;

  parameter int LANES = 5;
  localparam int CHAINS = 4*LANES+4;
  localparam int GATES = 7*LANES+2;    // lane and control gates, the clk_sm gate, six local gates a lane
  localparam real CORE_PERIOD = 0.714;
  localparam real CORE_HALF = 0.357;
  localparam real BUS_HALF = 1.25;
  localparam real DRIVE = 0.6;         // after each hclk rise
  localparam real SAMPLE = 2.45;       // after each hclk rise
  localparam int CORE_RESET_CYCLES = 40;
  localparam int BUS_RESET_CYCLES = 16;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int OFFSETS = 16;         // reset times within the clk_core period
  localparam int REPEATS = 64;
  localparam int POLL_LIMIT = 7000;
  localparam realtime RUN_LIMIT = 200000.0;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  logic                   clk_core = 1'b0;
  logic                   hclk = 1'b0;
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
    .clk_scan   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  bind clock_gate gate_watch u_gate_watch (
    .clk    (clk),
    .enable (enable)
  );

  // The only slave on the bus, so its own ready comes back as hready.
  assign hready = hreadyout;

  // CLOCKS
  always #CORE_HALF clk_core = ~clk_core;
  always #BUS_HALF hclk = ~hclk;

  always @(posedge dut.core_clk) root_rise = $realtime;

  // SAMPLES
  always @(negedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      bb_i[16*l +: 16] = 16'($urandom);
      bb_q[16*l +: 16] = 16'($urandom);
    end
  end

  // RESULT
  int bus_misses = 0;
  int core_resets = 0;
  int bus_resets = 0;
  int tick_resets = 0;                 // core resets asserted while the clk_sm divider's tick was high
  int run_resets = 0;                  // core resets asserted while the self-test hold was up

  function automatic void bus_miss(string message);
    bus_misses++;
    if (bus_misses <= 5) $display("MISS bus: %s (%0.3f ns)", message, $realtime);
  endfunction

  // BUS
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
    if (error) bus_miss($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] data);
    bit error;
    transfer(1'b0, address, '0, data, error);
    if (error) bus_miss($sformatf("read of %h refused", address));
  endtask

  task automatic wait_for(logic [15:0] address, logic [31:0] mask, logic [31:0] wanted, string what);
    logic [31:0] value;
    for (int n = 0; n < POLL_LIMIT; n++) begin
      read_reg(address, value);
      if ((value & mask) === wanted) return;
    end
    bus_miss($sformatf("%s: register %h reads %h", what, address, value));
  endtask

  task automatic post_word(logic [9:0] address, logic [63:0] word);
    write_reg(ADDR_TBL_ADDR, 32'(address));
    write_reg(ADDR_TBL_WDATA_LO, word[31:0]);
    write_reg(ADDR_TBL_WDATA_HI, word[63:32]);
  endtask

  function automatic logic [31:0] idle_mask();
    logic [31:0] mask = '0;
    for (int l = 0; l < LANES; l++) mask[16+l] = 1'b1;
    return mask;
  endfunction

  // RESETS AT ARBITRARY TIMES
  // offset is the time after a clk_core rising edge, never on an edge of either clock.
  task automatic core_reset_at(real offset, real release_offset);
    @(posedge clk_core);
    #(offset);
    if (dut.u_core_ctrl.tick === 1'b1) tick_resets++;
    if (dut.u_core_ctrl.sm_hold === 1'b1) run_resets++;
    rst_core_n = 1'b0;
    core_resets++;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(release_offset);
    rst_core_n = 1'b1;
    wait_for(ADDR_STATUS, 32'h7, 32'h0, "core out of reset");
  endtask

  task automatic bus_reset_at(real offset, int cycles);
    @(posedge hclk);
    #(offset);
    hresetn = 1'b0;
    bus_resets++;
    repeat (cycles) @(posedge hclk);
    #(offset);
    hresetn = 1'b1;
  endtask

  // An offset in (0, period) that keeps 10 ps off the falling edge and off both ends.
  function automatic real sweep(int step);
    real offset;
    offset = CORE_PERIOD * (real'(step) + 0.5) / real'(OFFSETS);
    if (offset > CORE_HALF - 0.01 && offset < CORE_HALF + 0.01) offset += 0.02;
    return offset;
  endfunction

  // GATE LIST
  // Every clock_gate instance enrols its watch at time 0. The list must hold exactly the gates of
  // the block at this lane count.
  int list_misses = 0;

  task automatic check_list();
    string expected [$];
    expected = '{"dut.u_ctrl_gate", "dut.u_sm_gate"};
    for (int l = 0; l < LANES; l++) begin
      expected.push_back($sformatf("dut.gen_lane[%0d].u_lane_gate", l));
      expected.push_back($sformatf("dut.gen_lane[%0d].u_lane.u_cal_read.u_write_gate_low", l));
      expected.push_back($sformatf("dut.gen_lane[%0d].u_lane.u_cal_read.u_write_gate_high", l));
      expected.push_back($sformatf("dut.gen_lane[%0d].u_lane.u_cal_read.u_read_gate_low", l));
      expected.push_back($sformatf("dut.gen_lane[%0d].u_lane.u_cal_read.u_read_gate_high", l));
      expected.push_back($sformatf("dut.gen_lane[%0d].u_lane.u_mbist_lane.u_test_gate_address", l));
      expected.push_back($sformatf("dut.gen_lane[%0d].u_lane.u_mbist_lane.u_test_gate_control", l));
    end
    $display("NOTE %0d clock gates enrolled, %0d expected", names.size(), GATES);
    if (names.size() != GATES || expected.size() != GATES) begin
      list_misses++;
      $display("LIST %0d clock gates enrolled, %0d expected", names.size(), GATES);
    end
    foreach (expected[e]) begin
      bit found = 1'b0;
      foreach (names[n]) if (names[n] == {"gate_enables_tb.", expected[e], ".u_gate_watch"}) found = 1'b1;
      if (!found) begin
        list_misses++;
        $display("LIST no watch on %s", expected[e]);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic [LANES-1:0] all_lanes;
    all_lanes = '1;

    #(0.001);
    check_list();

    // Power-up, then the watch starts.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core) rst_core_n = 1'b1;
      end
      begin
        repeat (BUS_RESET_CYCLES) @(posedge hclk);
        #(DRIVE) hresetn = 1'b1;
      end
    join
    wait_for(ADDR_STATUS, 32'h7, 32'h0, "power-up");
    watching = 1'b1;

    // Traffic in every lane with a table write pending, then a core reset and a bus reset at
    // arbitrary times, the pending write after the release and a table read of each lane.
    post_word(10'h011, 64'h0123_4567_89AB_CDEF);
    wait_for(ADDR_STATUS, 32'h2, 32'h0, "first table write");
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
    post_word(10'h2C5, 64'hFEDC_BA98_7654_3210);
    repeat (TRAFFIC_CYCLES) @(posedge clk_core);
    bus_reset_at(1.93, BUS_RESET_CYCLES);
    repeat (TRAFFIC_CYCLES) @(posedge clk_core);
    core_reset_at(0.211, 0.488);
    bb_valid = '0;
    wait_for(ADDR_STATUS, idle_mask() | 32'h7, idle_mask(), "pending write after the reset");
    for (int l = 0; l < LANES; l++) begin
      write_reg(ADDR_TBL_ADDR, 32'(l << 16) | 32'h2C5);
      read_reg(ADDR_TBL_RDATA_LO, value);
    end

    // Self-test runs, each stopped by a core reset at an arbitrary time. Consecutive runs go one
    // clk_core cycle further in, so each offset meets every phase of the clk_sm divider. Every other
    // run also takes an hresetn at an arbitrary time before its core reset.
    for (int r = 0; r < REPEATS; r++) begin
      write_reg(ADDR_MBIST_CTRL, 32'h1);
      repeat (100 + r) @(posedge clk_core);
      if (r % 2 == 1) begin
        bus_reset_at(0.13 + 2.2 * real'(r) / real'(REPEATS), BUS_RESET_CYCLES + r % 5);
        repeat (20 + r % 7) @(posedge clk_core);
      end
      core_reset_at(sweep((r / 4) % OFFSETS), sweep((r * 7) % OFFSETS));
    end

    // A whole run, with the hold lifted by the end of the run.
    write_reg(ADDR_MBIST_CTRL, 32'h1);
    wait_for(ADDR_MBIST_STATUS, 32'h3, 32'h2, "self-test run");
    repeat (50) @(posedge clk_core);
    watching = 1'b0;
    #(0.01);
    report();
  end

  task automatic report();
    -> report_point;
    #(0.001);
    $display("FIGURE gate_enables_gates %0d", names.size());
    $display("FIGURE gate_enables_list_misses %0d", list_misses);
    $display("FIGURE gate_enables_changes %0d", changes);
    $display("FIGURE gate_enables_held %0d", held);
    $display("FIGURE gate_enables_core_resets %0d", core_resets);
    $display("FIGURE gate_enables_tick_resets %0d", tick_resets);
    $display("FIGURE gate_enables_run_resets %0d", run_resets);
    $display("FIGURE gate_enables_bus_resets %0d", bus_resets);
    $display("FIGURE gate_enables_bus_misses %0d", bus_misses);
    $display("FIGURE gate_enables_misses %0d", misses);
    $display("RESULT lanes %0d gates %0d changes %0d misses %0d", LANES, names.size(), changes, misses + bus_misses);
    $finish;
  endtask

  initial begin
    #RUN_LIMIT;
    $display("TIMEOUT at %0.3f ns", $realtime);
    $finish;
  end

endmodule
