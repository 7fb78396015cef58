// Four-state reset testbench: both resets from an unknown start, every lane left off.
`timescale 1ns/1ps
module reset_x_tb;

  parameter int LANES = 5;
  parameter int CHAINS = 4*LANES+4;
  parameter int CYCLES_AFTER = 400;
  localparam real CORE_HALF = 0.357;   // clk_core at 714 ps
  localparam real BUS_HALF = 1.25;     // hclk at 2.5 ns
  localparam real SAMPLE_STEP = 0.05;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int BUS_RESET_CYCLES = 16;
  localparam int ACTING_EDGE = 8;
  localparam int SETTLING_EDGES = 16;  // synchronizer, region pipeline and one clk_sm period after release
  localparam int WIDTH = 32*LANES + LANES + 3 + 1 + 32 + 1 + 1 + CHAINS;

  logic                   clk_core = 1'b0;
  logic                   hclk = 1'b0;
  logic                   rst_core_n = 1'b0;
  logic                   hresetn = 1'b0;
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
    .hsel       (1'b0),
    .haddr      ('0),
    .htrans     ('0),
    .hwrite     (1'b0),
    .hsize      ('0),
    .hwdata     ('0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .clk_scan   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #CORE_HALF clk_core = ~clk_core;
  always #BUS_HALF hclk = ~hclk;

  // RESETS
  // Both are asserted at time zero and released on a falling edge of their own clock.
  int core_edges = 0;
  int bus_edges = 0;
  always @(posedge clk_core) core_edges++;
  always @(posedge hclk) bus_edges++;

  initial begin
    wait (core_edges == CORE_RESET_CYCLES);
    @(negedge clk_core) rst_core_n = 1'b1;
  end

  initial begin
    wait (bus_edges == BUS_RESET_CYCLES);
    @(negedge hclk) hresetn = 1'b1;
  end

  // SAMPLING
  logic [WIDTH-1:0] outputs;
  logic [WIDTH-1:0] seen_unknown = '0;
  logic [WIDTH-1:0] settled_unknown = '0;
  realtime first_unknown [WIDTH];
  realtime last_unknown [WIDTH];
  int value_misses = 0;
  int samples = 0;
  int rail_clk_edges = 0;
  bit acting = 1'b0;
  bit settled = 1'b0;
  bit started_unknown;

  assign outputs = {ph_a, ph_b, ph_valid, rail_code, rail_clk, hrdata, hreadyout, hresp, scan_out};

  function automatic string bit_name(int index);
    int position = index;
    if (position < CHAINS) return $sformatf("scan_out[%0d]", position);
    position -= CHAINS;
    if (position == 0) return "hresp";
    if (position == 1) return "hreadyout";
    position -= 2;
    if (position < 32) return $sformatf("hrdata[%0d]", position);
    position -= 32;
    if (position == 0) return "rail_clk";
    position -= 1;
    if (position < 3) return $sformatf("rail_code[%0d]", position);
    position -= 3;
    if (position < LANES) return $sformatf("ph_valid[%0d]", position);
    position -= LANES;
    if (position < 16*LANES) return $sformatf("ph_b[%0d]", position);
    return $sformatf("ph_a[%0d]", position - 16*LANES);
  endfunction

  task automatic value_miss(string text);
    if (value_misses < 10) $display("MISS %0.3f ns: %s", $realtime, text);
    value_misses++;
  endtask

  always @(posedge rail_clk) if (acting && !rst_core_n) rail_clk_edges++;

  initial begin
    #0.001 started_unknown = $isunknown(rail_code);
    wait (core_edges == ACTING_EDGE);
    acting = 1'b1;
  end

  initial begin
    #0.025;
    forever begin
      #SAMPLE_STEP;
      if (acting) begin
        samples++;
        for (int index = 0; index < WIDTH; index++) begin
          if ($isunknown(outputs[index])) begin
            if (!seen_unknown[index]) first_unknown[index] = $realtime;
            last_unknown[index] = $realtime;
            seen_unknown[index] = 1'b1;
            settled_unknown[index] |= settled;
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (ph_valid[lane] !== 1'b1 && (ph_a[16*lane +: 16] !== '0 || ph_b[16*lane +: 16] !== '0)) begin
            value_miss($sformatf("lane %0d ph_a %h ph_b %h while ph_valid is %b", lane,
                                 ph_a[16*lane +: 16], ph_b[16*lane +: 16], ph_valid[lane]));
          end
        end
        if (ph_valid !== '0) value_miss($sformatf("ph_valid %b with every lane off", ph_valid));
        if (!rst_core_n && rail_code !== 3'd7) value_miss($sformatf("rail_code %b in core reset", rail_code));
        if (!hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
          value_miss($sformatf("hreadyout %b hresp %b in bus reset", hreadyout, hresp));
        end
      end
    end
  end

  // END
  initial begin
    wait (rst_core_n && hresetn);
    repeat (SETTLING_EDGES) @(posedge clk_core);
    settled = 1'b1;
    repeat (CYCLES_AFTER) @(posedge clk_core);
    if (!started_unknown) value_miss("rail_code was known before any clock edge, so the run did not start from X");
    if (rail_clk_edges == 0) value_miss("rail_clk stopped during the core reset");
    for (int index = 0, shown = 0; index < WIDTH && shown < 20; index++) begin
      if (seen_unknown[index]) begin
        $display("UNKNOWN %s from %0.3f to %0.3f ns", bit_name(index), first_unknown[index], last_unknown[index]);
        shown++;
      end
    end
    $display("RESULT unknown_bits %0d settled_unknown_bits %0d value_misses %0d samples %0d rail_clk_edges %0d",
             $countones(seen_unknown), $countones(settled_unknown), value_misses, samples, rail_clk_edges);
    $finish;
  end

endmodule
