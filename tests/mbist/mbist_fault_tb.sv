// Memory self-test runs with one fault injected into a macro model.
`timescale 1ns/1ps
module mbist_fault_tb;
  import kettledrum_ref_pkg::*;
  import mbist_fault_pkg::*;

  parameter int LANES = 5;
  parameter int CHAINS = 4*LANES+4;
  localparam real CORE_HALF = 0.357;   // clk_core at 714 ps
  localparam real BUS_HALF = 1.25;     // hclk at 2.5 ns
  localparam real CORE_PERIOD = 2.0 * CORE_HALF;
  localparam real BUS_PERIOD = 2.0 * BUS_HALF;
  localparam real DRIVE = 0.6;         // after each hclk rise
  localparam real SAMPLE = 2.45;       // after each hclk rise
  localparam real EDGE_SLACK = 0.01;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int BUS_RESET_CYCLES = 16;
  localparam int AFTER_START_READS = 8;
  localparam int POLL_LEAD = 4;        // hclk cycles of polling before the done window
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
  logic [16*LANES-1:0]    ph_a;
  logic [16*LANES-1:0]    ph_b;
  logic [LANES-1:0]       ph_valid;
  logic [2:0]             rail_code;
  logic                   rail_clk;
  logic [31:0]            hrdata;
  logic                   hreadyout;
  logic                   hresp;
  logic [CHAINS-1:0]      scan_out;

  kettledrum dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .bb_i       ('0),
    .bb_q       ('0),
    .bb_valid   ('0),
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

  // The only slave on the bus, so its own ready comes back as hready.
  assign hready = hreadyout;

  // CLOCKS
  always #CORE_HALF clk_core = ~clk_core;
  always #BUS_HALF hclk = ~hclk;

  // RESULT
  string case_name = "none";

  task automatic finish_case(string message);
    $display("CASE PASS %s: %s", case_name, message);
    $finish;
  endtask

  function automatic void miss(string message);
    $display("CASE FAIL %s: %s (%0.3f ns)", case_name, message, $realtime);
    $finish;
  endfunction

  initial begin
    #RUN_LIMIT;
    $display("CASE BROKEN %s: no result by %0.0f ns", case_name, RUN_LIMIT);
    $finish;
  end

  // BUS MASTER
  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] wdata;
  } access_t;

  typedef struct {
    logic [31:0] rdata;
    bit error;
    realtime address_edge;
  } result_t;

  function automatic access_t read_of(logic [15:0] addr);
    return '{write: 1'b0, addr: addr, wdata: '0};
  endfunction

  function automatic access_t write_of(logic [15:0] addr, logic [31:0] data);
    return '{write: 1'b1, addr: addr, wdata: data};
  endfunction

  // Address phases back to back, each taken at the first rising edge with hready high after the one
  // before it. Only table reads may insert wait states, and this bench makes none.
  task automatic bus_run(input access_t list [$], output result_t results [$]);
    int driven, in_data;
    bit error_cycle;
    results = {};
    foreach (list[i]) results.push_back('{rdata: '0, error: 1'b0, address_edge: -1.0});
    @(posedge hclk);
    #(DRIVE);
    driven = 0;
    in_data = -1;
    error_cycle = 1'b0;
    hsel = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr = list[0].addr;
    hwrite = list[0].write;
    while (driven >= 0 || in_data >= 0) begin
      bit ready;
      #(SAMPLE - DRIVE);
      ready = hreadyout === 1'b1;
      if (hreadyout !== 1'b1 && hreadyout !== 1'b0) miss($sformatf("hreadyout %b", hreadyout));
      if (in_data >= 0) begin
        if (error_cycle && !(ready && hresp === 1'b1)) miss("ERROR response not held for its second cycle");
        if (!ready && hresp !== 1'b1) miss($sformatf("wait state on the access to %h", list[in_data].addr));
        if (ready) begin
          results[in_data].rdata = hrdata;
          results[in_data].error = hresp === 1'b1;
        end
        error_cycle = !ready;
      end else if (!ready || hresp !== 1'b0) begin
        miss($sformatf("hreadyout %b hresp %b with no transfer", hreadyout, hresp));
      end
      @(posedge hclk);
      if (ready) begin
        in_data = driven;
        if (driven >= 0) begin
          results[driven].address_edge = $realtime;
          driven = driven + 1 < list.size() ? driven + 1 : -1;
        end
      end
      #(DRIVE);
      if (in_data >= 0) hwdata = list[in_data].wdata;
      if (driven >= 0) begin
        haddr = list[driven].addr;
        hwrite = list[driven].write;
      end else begin
        hsel = 1'b0;
        htrans = HTRANS_IDLE;
      end
    end
  endtask

  task automatic read_reg(logic [15:0] addr, output logic [31:0] data);
    result_t results [$];
    bus_run('{read_of(addr)}, results);
    if (results[0].error) miss($sformatf("read of %h refused", addr));
    data = results[0].rdata;
  endtask

  // RESETS
  task automatic power_up();
    logic [31:0] status;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core) rst_core_n = 1'b1;
      end
      begin
        repeat (BUS_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk) hresetn = 1'b1;
      end
    join
    for (int n = 0; n < 20; n++) begin
      read_reg(ADDR_STATUS, status);
      if (status === 32'(((1 << LANES) - 1) << 16)) return;
    end
    miss($sformatf("STATUS %h after both resets, expected every lane idle and nothing under way", status));
  endtask

  // RUN
  realtime accepted;                    // A, the edge that ends the start's data phase
  realtime done_at;                     // edge of the first read that showed done

  function automatic string status_text(logic [31:0] value);
    return $sformatf("busy %b done %b fail %b", value[0], value[1], value[2]);
  endfunction

  // A start, then MBIST_STATUS and MBIST_FAIL read in turn in each of the hclk cycles after it, the
  // first of them taken at A. No read may show done or a fail bit, since no run has finished since
  // the start.
  task automatic start_run(bit fail_first);
    access_t list [$];
    result_t results [$];
    list.push_back(write_of(ADDR_MBIST_CTRL, 32'h1));
    for (int n = 0; n < AFTER_START_READS; n++)
      list.push_back(read_of((n % 2 == int'(fail_first)) ? ADDR_MBIST_STATUS : ADDR_MBIST_FAIL));
    bus_run(list, results);
    if (results[0].error) miss("start refused");
    accepted = results[1].address_edge;
    for (int n = 1; n <= AFTER_START_READS; n++) begin
      int after;
      after = int'((results[n].address_edge - accepted) / BUS_PERIOD);
      if (results[n].error) miss($sformatf("read of %h at A+%0d refused", list[n].addr, after));
      if (list[n].addr == ADDR_MBIST_STATUS && results[n].rdata !== 32'h1)
        miss($sformatf("MBIST_STATUS at A+%0d shows %s (%h), expected busy only", after,
                       status_text(results[n].rdata), results[n].rdata));
      if (list[n].addr == ADDR_MBIST_FAIL && results[n].rdata !== 32'h0)
        miss($sformatf("MBIST_FAIL at A+%0d shows %h from an earlier run, expected 0", after, results[n].rdata));
    end
  endtask

  // Reads MBIST_STATUS in every hclk cycle from before the done window until busy clears, and checks
  // the steps busy only, busy with done and done only against the interface's window and tail.
  task automatic finish_run(logic [31:0] want);
    realtime earliest, latest, done_edge, clear_edge;
    access_t list [$];
    result_t results [$];
    logic [31:0] value;
    int step, both;
    bit fail_wrong;
    logic fail_seen;                    // fail bit of the first done read that disagrees

    earliest = mbist_done_earliest(accepted, CORE_PERIOD, BUS_PERIOD);
    latest = mbist_done_latest(accepted, CORE_PERIOD, BUS_PERIOD);
    while ($realtime < earliest - (POLL_LEAD + 1) * BUS_PERIOD) @(posedge hclk);
    for (int n = 0; n < POLL_LEAD + 4 + MBIST_BUSY_TAIL + 4; n++) list.push_back(read_of(ADDR_MBIST_STATUS));
    bus_run(list, results);

    step = 0;
    both = 0;
    fail_wrong = 1'b0;
    fail_seen = 1'b0;
    done_edge = -1.0;
    clear_edge = -1.0;
    foreach (results[n]) begin
      logic [31:0] seen;
      realtime at;
      seen = results[n].rdata;
      at = results[n].address_edge;
      if (results[n].error) miss("MBIST_STATUS read refused");
      if ((seen & ~32'h7) != 0) miss($sformatf("MBIST_STATUS unused bits set: %h", seen));
      case (seen[1:0])
        2'b01: if (step != 0) miss($sformatf("MBIST_STATUS back to busy only after %s", step == 1 ? "busy with done" : "done only"));
        2'b11: begin
          if (step == 2) miss("MBIST_STATUS back to busy with done after done only");
          step = 1;
          both++;
        end
        2'b10: step = 2;
        default: miss($sformatf("MBIST_STATUS %h during a run", seen));
      endcase
      if (seen[1] && done_edge < 0) begin
        done_edge = at;
        if (at < earliest - EDGE_SLACK || at > latest + EDGE_SLACK)
          miss($sformatf("done set at A+%0.1f hclk cycles, outside A+%0.1f to A+%0.1f", (at - accepted) / BUS_PERIOD,
                         (earliest - accepted) / BUS_PERIOD, (latest - accepted) / BUS_PERIOD));
      end
      if (!seen[0] && clear_edge < 0) clear_edge = at;
      if (seen[1] && seen[2] !== (want != 0) && !fail_wrong) begin
        fail_wrong = 1'b1;
        fail_seen = seen[2];
      end
    end

    // The RUN line comes ahead of the checks below, so that a refused run still shows what it read.
    read_reg(ADDR_MBIST_FAIL, value);
    $display("RUN fault %s: expected %h read %h done %0d cycles %0d", fault_on ? "on" : "off", want, value,
             done_edge >= 0, done_edge >= 0 ? int'((done_edge - accepted) / CORE_PERIOD) : -1);
    if (done_edge < 0) miss("done not set by the end of the window");
    done_at = done_edge;
    if (fail_wrong) miss($sformatf("MBIST_STATUS fail %b at done, reference model MBIST_FAIL %h", fail_seen, want));
    if (both == 0) miss("busy cleared at the edge that set done, so busy with done never showed");
    if (clear_edge < 0 || clear_edge > done_edge + MBIST_BUSY_TAIL * BUS_PERIOD + EDGE_SLACK)
      miss($sformatf("busy still set %0d hclk cycles after done", MBIST_BUSY_TAIL));
    if (value !== want) miss($sformatf("MBIST_FAIL %h, reference model %h", value, want));
    $display("run: done at A+%0d, busy clear at A+%0d, MBIST_FAIL %h", int'((done_edge - accepted) / BUS_PERIOD),
             int'((clear_edge - accepted) / BUS_PERIOD), value);
  endtask

  // Every run issues its operations on consecutive clk_core cycles, one macro of a lane at a time,
  // from S+7 to S+20486, and the core raises done at S+20496. The reads and writes of each macro
  // are those of the reference model's March C-.
  int march_operations [MBIST_MACROS];
  int march_writes [MBIST_MACROS];

  task automatic check_operations();
    realtime start;
    start = -1.0;
    if (unknown_enables != 0) miss($sformatf("%0d macro operations with an unknown enable", unknown_enables));
    for (int l = 0; l < LANES; l++) begin
      realtime first, last;
      int total, span;
      first = -1.0;
      last = -1.0;
      total = 0;
      for (int m = 0; m < MBIST_MACROS; m++) begin
        int want;
        want = m == MACRO_LOOKAHEAD ? MBIST_LOOKAHEAD_OPERATIONS : MBIST_BANK_OPERATIONS;
        if (operations[l][m] != want || march_operations[m] != want || writes[l][m] != march_writes[m])
          miss($sformatf("lane %0d macro %0d saw %0d operations, %0d of them writes, expected %0d with %0d writes", l, m,
                         operations[l][m], writes[l][m], want, march_writes[m]));
        if (m == MACRO_LOOKAHEAD) continue;
        total += operations[l][m];
        if (first < 0 || first_edge[l][m] < first) first = first_edge[l][m];
        if (last_edge[l][m] > last) last = last_edge[l][m];
      end
      span = int'((last - first) / CORE_PERIOD) + 1;
      if (total != MBIST_OPERATIONS || span != MBIST_LAST_OPERATION - MBIST_FIRST_OPERATION + 1 || shared_edges[l] != 0)
        miss($sformatf("lane %0d: %0d calibration operations over %0d cycles, %0d of them on a shared edge",
                       l, total, span, shared_edges[l]));
      if (first_edge[l][MACRO_LOOKAHEAD] < first || last_edge[l][MACRO_LOOKAHEAD] > last)
        miss($sformatf("lane %0d: look-ahead operations outside the run", l));
      if (start < 0) start = first;
      else if (first != start) miss($sformatf("lane %0d starts at %0.3f ns, lane 0 at %0.3f ns", l, first, start));
    end
    if (start - MBIST_FIRST_OPERATION * CORE_PERIOD <= accepted)
      miss($sformatf("first operation %0.3f ns after A, before the start can have reached the core", start - accepted));
    if (done_at <= start + (MBIST_DONE_LEVEL - MBIST_FIRST_OPERATION) * CORE_PERIOD)
      miss($sformatf("done set %0.3f ns after the first operation, before the core's done level", done_at - start));
  endtask

  // SEQUENCE
  initial begin
    string kind_name;
    logic [31:0] want, single;
    int pairs;

    kind_name = "none";
    pairs = 2;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("fault=%s", kind_name));
    void'($value$plusargs("fault_lane=%d", fault.lane));
    void'($value$plusargs("fault_macro=%d", fault.macro));
    void'($value$plusargs("fault_address=%d", fault.address));
    void'($value$plusargs("fault_bit=%d", fault.bit_index));
    void'($value$plusargs("pairs=%d", pairs));
    if (!fault_kind_of(kind_name, fault.kind)) begin
      $display("CASE BROKEN %s: unknown fault %s", case_name, kind_name);
      $finish;
    end

    // The reference model must see the fault in its own macro and nowhere else.
    begin
      memory_fault_t none;
      logic [MBIST_MACROS-1:0] failed;
      none = '{kind: FAULT_NONE, lane: 0, macro: 0, address: 0, bit_index: 0};
      march_lane(none, 0, failed, march_operations, march_writes);
    end
    want = mbist_expected_fail(fault);
    single = fault.kind == FAULT_NONE ? 32'h0 : 32'h1 << (MBIST_MACROS * fault.lane + fault.macro);
    if (fault.kind != FAULT_NONE && fault.lane >= LANES) begin
      $display("CASE BROKEN %s: lane %0d in a block of %0d lanes", case_name, fault.lane, LANES);
      $finish;
    end
    if (want !== single) begin
      $display("CASE BROKEN %s: the reference model gives MBIST_FAIL %h for this fault, not %h", case_name, want, single);
      $finish;
    end
    $display("case %s: %s, lane %0d macro %0d address %0d bit %0d, expected MBIST_FAIL %h", case_name,
             fault_name(fault.kind), fault.lane, fault.macro, fault.address, fault.bit_index, want);

    power_up();
    for (int l = 0; l < MAX_LANES; l++)
      for (int m = 0; m < MBIST_MACROS; m++)
        if (found[l][m] != (l < LANES))
          miss($sformatf("%0d macro models at lane %0d macro %0d, expected %0d", found[l][m], l, m, l < LANES));
    if (unplaced != 0) miss($sformatf("%0d macro models outside gen_lane[l] and gen_bank[b]", unplaced));

    // A faulty run, then the same models with the fault off. The second pair reads the registers
    // in the other order, so that each is read in each cycle after a start.
    for (int pair = 0; pair < pairs; pair++) begin
      fault_on = 1'b1;
      clear_counts();
      start_run(pair % 2 == 1);
      finish_run(want);
      check_operations();

      fault_on = 1'b0;
      clear_counts();
      start_run(pair % 2 == 0);
      finish_run(32'h0);
      check_operations();
    end
    finish_case($sformatf("MBIST_FAIL %h", want));
  end

endmodule
