// Posted table writes over hresetn and a later rst_core_n, over both resets together and over hresetn alone.
`timescale 1ns/1ps
module table_resets_tb;
  import kettledrum_ref_pkg::*;

  parameter int LANES = 5;
  localparam int CHAINS = 4*LANES+4;
  localparam real CORE_HALF = 0.357;   // clk_core at 714 ps
  localparam real BUS_HALF = 1.25;     // hclk at 2.5 ns
  localparam real DRIVE = 0.6;         // after each hclk rise
  localparam real SAMPLE = 2.45;       // after each hclk rise
  localparam int CORE_RESET_CYCLES = 40;
  localparam int BUS_RESET_CYCLES = 16;
  localparam int STREAM_LEAD = 100;    // clk_core cycles of samples before the post
  localparam int BUS_RESET_DELAY = 100;
  localparam int CORE_RESET_DELAY = 300;
  localparam int PHASE_SAMPLES = 160;
  localparam int POLL_LIMIT = 2000;
  localparam int DROP_LIMIT = 40;      // hclk cycles from the later release to table_busy clear
  localparam int QUIET_WATCH = 400;    // clk_core cycles watched for a late write
  localparam realtime RUN_LIMIT = 200000.0;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // TABLE WORDS
  // Lane b streams samples whose address is {STREAM_PAIR, STREAM_POINT} under the reset thresholds.
  localparam int STREAM_LANE = LANES / 2;
  localparam logic [2:0] STREAM_PAIR = 3'd2;
  localparam logic [6:0] STREAM_POINT = 7'd110;
  localparam logic [9:0] WORD_ADDRESS = {STREAM_PAIR, STREAM_POINT};
  localparam int WORD_BANK = WORD_ADDRESS[9:8];
  localparam logic [7:0] WORD_INDEX = WORD_ADDRESS[7:0];
  localparam logic [63:0] OLD_WORD = 64'h1C2D_0E4F_0123_FF9A;
  localparam logic [63:0] NEW_WORD = 64'h6B5A_4938_FF40_0077;
  localparam logic [63:0] NEIGHBOUR_BELOW = 64'h1A00_0E00_0100_FF00;
  localparam logic [63:0] NEIGHBOUR_ABOVE = 64'h1E00_0F00_0100_FF00;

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

  // The only slave on the bus, so its own ready comes back as hready.
  assign hready = hreadyout;

  // CLOCKS
  always #CORE_HALF clk_core = ~clk_core;
  always #BUS_HALF hclk = ~hclk;

  longint core_edge = 0;
  always @(posedge clk_core) core_edge++;

  // RESULT
  int checks [string];
  int misses [string];
  string case_name = "power-up";

  function automatic void count(string kind);
    if (!checks.exists(kind)) checks[kind] = 0;
    checks[kind]++;
  endfunction

  function automatic void miss(string kind, string message);
    if (!misses.exists(kind)) misses[kind] = 0;
    misses[kind]++;
    if (misses[kind] <= 5) $display("MISS %s: %s: %s (%0.3f ns)", kind, case_name, message, $realtime);
  endfunction

  // TABLE COPIES
  // The word at the test address in every lane's macro, read through the macro model.
  wire [LANES-1:0][63:0] copy_word;
  for (genvar l = 0; l < LANES; l++) begin : gen_copy
    assign copy_word[l] = dut.gen_lane[l].u_lane.u_cal_read.gen_bank[WORD_BANK].u_cal_ram.u_macro.mem[WORD_INDEX];
  end

  function automatic int copies_holding(logic [63:0] word);
    int found = 0;
    for (int l = 0; l < LANES; l++) if (copy_word[l] === word) found++;
    return found;
  endfunction

  function automatic string copy_list();
    string text = "";
    for (int l = 0; l < LANES; l++)
      text = {text, $sformatf(" %0d:%s", l, copy_word[l] === NEW_WORD ? "new" : copy_word[l] === OLD_WORD ? "old" : "other")};
    return text;
  endfunction

  // LATE WRITES
  // Once table_busy has cleared after a dropped write, no lane takes a table write.
  bit watch_writes = 1'b0;
  always @(posedge clk_core) begin
    if (watch_writes) begin
      count("both");
      if (dut.tbl_we !== '0) miss("both", $sformatf("table write enables %b after table_busy cleared", dut.tbl_we));
    end
  end

  // SAMPLES OF LANE B
  // Every sample has the same magnitude band, so its address under the reset thresholds is the test
  // word's. The phase is drawn at random.
  bit streaming = 1'b0;
  logic signed [15:0] stream_radius;

  function automatic logic [9:0] address_of(logic signed [15:0] i_in, logic signed [15:0] q_in, logic [2:0] pair);
    polar_t polar;
    scaled_t scaled;
    rail_set_t set;
    set = reset_set();
    polar = cordic(i_in, q_in);
    scaled = scale(polar.mag, set.recip[pair]);
    return {pair, scaled.point};
  endfunction

  // The radius sits about 80 above the lower edge of the point's band, so that most rotated samples
  // stay on the point and few are drawn again.
  function automatic void pick_radius();
    stream_radius = 16'sd20000;
    while (address_of(stream_radius, 16'sd0, STREAM_PAIR) != {STREAM_PAIR, STREAM_POINT}
           || address_of(stream_radius - 16'sd40, 16'sd0, STREAM_PAIR) != {STREAM_PAIR, STREAM_POINT})
      stream_radius += 16'sd8;
    stream_radius += 16'sd40;
  endfunction

  function automatic void next_sample(output logic signed [15:0] i_out, output logic signed [15:0] q_out);
    real angle;
    do begin
      angle = 6.283185307179586 * real'($urandom % 65536) / 65536.0;
      i_out = 16'($rtoi($floor(real'(stream_radius) * $cos(angle) + 0.5)));
      q_out = 16'($rtoi($floor(real'(stream_radius) * $sin(angle) + 0.5)));
    end while (address_of(i_out, q_out, STREAM_PAIR) != WORD_ADDRESS);
  endfunction

  always @(negedge clk_core) begin
    logic signed [15:0] i_next, q_next;
    if (streaming) begin
      next_sample(i_next, q_next);
      bb_i[16*STREAM_LANE +: 16] = i_next;
      bb_q[16*STREAM_LANE +: 16] = q_next;
    end
    bb_valid[STREAM_LANE] = streaming;
  end

  // BRANCH PHASES OF LANE B
  // While phase_watch is set, every sample that lane b takes is kept in order, and each phase pair
  // it delivers is held against the model with the pair that rail_code showed 8 cycles before.
  bit phase_watch = 1'b0;
  logic [31:0] taken_samples [$];
  logic [2:0] rail_seen [64];
  int phase_unchecked = 0;
  int phase_outputs = 0;
  int phase_at_word = 0;

  always @(posedge clk_core) begin
    if (phase_watch && bb_valid[STREAM_LANE] === 1'b1)
      taken_samples.push_back({bb_i[16*STREAM_LANE +: 16], bb_q[16*STREAM_LANE +: 16]});
  end

  always @(negedge clk_core) begin
    logic [31:0] sample, phases;
    logic [2:0] pair;
    polar_t polar;
    scaled_t scaled;
    rail_set_t set;
    logic [9:0] address;
    logic [63:0] word;
    rail_seen[core_edge % 64] = rail_code;
    if (phase_watch && ph_valid[STREAM_LANE] === 1'b1) begin
      phase_outputs++;
      if (taken_samples.size() == 0) begin
        count("phases");
        miss("phases", "lane b delivered a sample it never took");
      end else begin
        sample = taken_samples.pop_front();
        pair = rail_seen[(core_edge - 8) % 64];
        set = reset_set();
        polar = cordic(sample[31:16], sample[15:0]);
        scaled = scale(polar.mag, set.recip[pair]);
        address = {pair, scaled.point};
        if (address == WORD_ADDRESS) begin
          word = NEW_WORD;
          phase_at_word++;
        end else if (address == WORD_ADDRESS - 10'd1) begin
          word = NEIGHBOUR_BELOW;
        end else if (address == WORD_ADDRESS + 10'd1) begin
          word = NEIGHBOUR_ABOVE;
        end else begin
          phase_unchecked++;
          word = 'x;
        end
        if (!$isunknown(word)) begin
          count("phases");
          phases = branch_phases(word, scaled.frac, polar.phase);
          if ({ph_a[16*STREAM_LANE +: 16], ph_b[16*STREAM_LANE +: 16]} !== phases)
            miss("phases", $sformatf("lane b phases %h %h at address %h, the new word gives %h %h%s",
                                     ph_a[16*STREAM_LANE +: 16], ph_b[16*STREAM_LANE +: 16], address, phases[31:16],
                                     phases[15:0], branch_phases(OLD_WORD, scaled.frac, polar.phase) ===
                                     {ph_a[16*STREAM_LANE +: 16], ph_b[16*STREAM_LANE +: 16]} ? ", the old word's" : ""));
        end
      end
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
    count("transfer");
    if (error) miss("transfer", $sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] data);
    bit error;
    transfer(1'b0, address, '0, data, error);
    count("transfer");
    if (error) miss("transfer", $sformatf("read of %h refused", address));
  endtask

  // Polls a register until the masked bits read as wanted.
  task automatic wait_for(logic [15:0] address, logic [31:0] mask, logic [31:0] wanted, string what);
    logic [31:0] value;
    for (int n = 0; n < POLL_LIMIT; n++) begin
      read_reg(address, value);
      if ((value & mask) === wanted) return;
    end
    miss("setup", $sformatf("%s: register %h reads %h", what, address, value));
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

  task automatic read_back(string kind, bit either);
    logic [31:0] low, high;
    wait_for(ADDR_STATUS, idle_mask() | 32'h7, idle_mask(), "every lane idle for the read-back");
    for (int l = 0; l < LANES; l++) begin
      write_reg(ADDR_TBL_ADDR, 32'(l << 16) | 32'(WORD_ADDRESS));
      read_reg(ADDR_TBL_RDATA_LO, low);
      read_reg(ADDR_TBL_RDATA_HI, high);
      count(kind);
      if ({high, low} !== NEW_WORD && !(either && {high, low} === OLD_WORD))
        miss(kind, $sformatf("lane %0d reads %h at %h, new word %h%s", l, {high, low}, WORD_ADDRESS, NEW_WORD,
                             {high, low} === OLD_WORD ? ", the old word" : ""));
    end
  endtask

  // RESETS
  task automatic power_up(string name);
    case_name = name;
    streaming = 1'b0;
    fork
      begin
        @(negedge clk_core) rst_core_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core) rst_core_n = 1'b1;
      end
      begin
        @(posedge hclk) #(DRIVE) hresetn = 1'b0;
        repeat (BUS_RESET_CYCLES) @(posedge hclk);
        #(DRIVE) hresetn = 1'b1;
      end
    join
    wait_for(ADDR_STATUS, 32'h7, 32'h0, "out of both resets");
  endtask

  // B1 is the first hclk edge after the drive, B16 the last one with hresetn low.
  task automatic bus_reset();
    @(posedge hclk) #(DRIVE) hresetn = 1'b0;
    repeat (BUS_RESET_CYCLES) @(posedge hclk);
    #(DRIVE) hresetn = 1'b1;
  endtask

  task automatic core_reset();
    @(negedge clk_core) rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core) rst_core_n = 1'b1;
  endtask

  // LOAD AND STREAM
  // The three words around the test address in every copy, the reset set with lane b enabled, and
  // samples on lane b long enough that it never has a transmit-off slot.
  task automatic load_and_stream();
    post_word(WORD_ADDRESS - 10'd1, NEIGHBOUR_BELOW);
    wait_for(ADDR_STATUS, 32'h2, 32'h0, "table load");
    post_word(WORD_ADDRESS, OLD_WORD);
    wait_for(ADDR_STATUS, 32'h2, 32'h0, "table load");
    post_word(WORD_ADDRESS + 10'd1, NEIGHBOUR_ABOVE);
    wait_for(ADDR_STATUS, 32'h2, 32'h0, "table load");
    count("setup");
    if (copies_holding(OLD_WORD) != LANES) miss("setup", $sformatf("copies after the load:%s", copy_list()));
    enable_stream_lane();
    streaming = 1'b1;
    repeat (STREAM_LEAD) @(posedge clk_core);
  endtask

  task automatic enable_stream_lane();
    rail_set_t set;
    set = reset_set();
    write_reg(ADDR_HYST, 32'(set.hyst));
    for (int p = 0; p < 8; p++) begin
      write_reg(ADDR_THRESH + 16'(4 * p), 32'(set.thresh[p]));
      write_reg(ADDR_RECIP + 16'(4 * p), 32'(set.recip[p]));
    end
    write_reg(ADDR_LANE_EN, 32'(1) << STREAM_LANE);
    write_reg(ADDR_COMMIT, 32'h1);
    wait_for(ADDR_STATUS, 32'h1, 32'h0, "commit of lane b");
  endtask

  // The write is pending: every lane but b has the new word and table_busy is set.
  task automatic post_pending();
    logic [31:0] status;
    post_word(WORD_ADDRESS, NEW_WORD);
    repeat (BUS_RESET_DELAY) @(posedge clk_core);
    read_reg(ADDR_STATUS, status);
    count("setup");
    if (status[1] !== 1'b1 || copy_word[STREAM_LANE] !== OLD_WORD || copies_holding(NEW_WORD) != LANES - 1)
      miss("setup", $sformatf("STATUS %h, copies%s, before the resets", status, copy_list()));
  endtask

  // CASE: HRESETN, THEN RST_CORE_N
  task automatic hresetn_then_core_reset();
    logic [31:0] status;
    int polls;
    power_up("hresetn then rst_core_n");
    load_and_stream();
    post_pending();

    // hresetn alone with the core running. The engine still holds the word.
    bus_reset();
    read_reg(ADDR_STATUS, status);
    count("busy");
    if (status[2] !== 1'b0) miss("setup", $sformatf("STATUS %h after hresetn, the core is not running", status));
    if (status[1] !== 1'b1) miss("busy", $sformatf("STATUS %h after hresetn, table_busy clear with copies%s", status,
                                                   copy_list()));

    // rst_core_n alone. After its release table_busy must read set until every copy holds the word.
    repeat (CORE_RESET_DELAY) @(posedge clk_core);
    core_reset();
    polls = 0;
    do begin
      read_reg(ADDR_STATUS, status);
      polls++;
      count("busy");
      if (status[1] === 1'b0 && copies_holding(NEW_WORD) != LANES)
        miss("busy", $sformatf("table_busy clear after the core reset, read %0d, copies%s", polls, copy_list()));
    end while ((status[1] !== 1'b0 || status[2] !== 1'b0) && polls < POLL_LIMIT);
    if (status[1] !== 1'b0) miss("busy", $sformatf("table_busy still set after %0d reads", polls));
    $display("NOTE %s: table_busy clear at read %0d after the core release, copies%s", case_name, polls, copy_list());

    streaming = 1'b0;
    read_back("readback", 1'b0);

    // The same lane enabled again, with its branch phases against the new word.
    enable_stream_lane();
    taken_samples.delete();
    phase_watch = 1'b1;
    streaming = 1'b1;
    repeat (PHASE_SAMPLES) @(posedge clk_core);
    streaming = 1'b0;
    repeat (LATENCY + 8) @(posedge clk_core);
    phase_watch = 1'b0;
    count("phases");
    if (taken_samples.size() != 0) miss("phases", $sformatf("%0d samples of lane b never delivered", taken_samples.size()));
    count("setup");
    if (phase_at_word < PHASE_SAMPLES / 2)
      miss("setup", $sformatf("%0d of %0d phase pairs at the test address", phase_at_word, phase_outputs));
    $display("NOTE %s: %0d phase pairs of lane b, %0d at addresses not loaded", case_name, phase_outputs, phase_unchecked);
  endtask

  // CASE: BOTH RESETS
  // hresetn is asserted once STATUS shows core_reset, and rst_core_n is released after it.
  task automatic both_resets();
    logic [31:0] status;
    realtime released;
    int polls;
    power_up("both resets");
    load_and_stream();
    post_pending();

    @(negedge clk_core) rst_core_n = 1'b0;
    wait_for(ADDR_STATUS, 32'h4, 32'h4, "core_reset seen on the bus side");
    bus_reset();
    repeat (8) @(posedge hclk);
    @(negedge clk_core) rst_core_n = 1'b1;
    released = $realtime;
    streaming = 1'b0;

    polls = 0;
    do begin
      read_reg(ADDR_STATUS, status);
      polls++;
    end while (status[1] !== 1'b0 && polls < POLL_LIMIT);
    count("both");
    if ($realtime - released > DROP_LIMIT * 2 * BUS_HALF)
      miss("both", $sformatf("table_busy cleared %0.1f hclk cycles after the later release",
                             ($realtime - released) / (2 * BUS_HALF)));
    $display("NOTE %s: table_busy clear %0.1f hclk cycles after the later release, copies%s", case_name,
             ($realtime - released) / (2 * BUS_HALF), copy_list());
    watch_writes = 1'b1;
    for (int n = 0; n < 20; n++) begin
      read_reg(ADDR_STATUS, status);
      count("both");
      if (status[1] !== 1'b0) miss("both", $sformatf("table_busy set again, STATUS %h", status));
    end
    read_back("both", 1'b1);
    repeat (QUIET_WATCH) @(posedge clk_core);
    watch_writes = 1'b0;
  endtask

  // CASE: HRESETN ALONE, EVERY LANE IDLE
  // The reset follows the post at once, so the bus side is in reset while the engine writes.
  task automatic bus_reset_idle();
    logic [31:0] status;
    power_up("hresetn alone, lanes idle");
    post_word(WORD_ADDRESS, OLD_WORD);
    wait_for(ADDR_STATUS, 32'h2, 32'h0, "table load");
    post_word(WORD_ADDRESS, NEW_WORD);
    bus_reset();
    read_reg(ADDR_STATUS, status);
    count("bus");
    if (status[2] !== 1'b0) miss("setup", $sformatf("STATUS %h after hresetn, the core is not running", status));
    wait_for(ADDR_STATUS, 32'h2, 32'h0, "table write after hresetn");
    read_back("bus", 1'b0);
  endtask

  // SEQUENCE
  initial begin
    pick_radius();
    hresetn_then_core_reset();
    both_resets();
    bus_reset_idle();
    report();
  end

  task automatic report();
    int total, missed;
    string kinds [$];
    kinds = '{"setup", "busy", "readback", "phases", "both", "bus", "transfer"};
    total = 0;
    missed = 0;
    foreach (kinds[k]) begin
      int seen, lost;
      seen = checks.exists(kinds[k]) ? checks[kinds[k]] : 0;
      lost = misses.exists(kinds[k]) ? misses[kinds[k]] : 0;
      $display("FIGURE table_checks_%s %0d", kinds[k], seen);
      $display("FIGURE table_misses_%s %0d", kinds[k], lost);
      total += seen;
      missed += lost;
    end
    $display("RESULT lanes %0d checks %0d misses %0d", LANES, total, missed);
    $finish;
  endtask

  initial begin
    #RUN_LIMIT;
    $display("TIMEOUT at %0.3f ns", $realtime);
    $finish;
  end

endmodule
