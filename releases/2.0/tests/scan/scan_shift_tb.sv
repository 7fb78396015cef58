// Scan shift testbench: drives one pattern word per clk_scan cycle and records scan_out.
`timescale 1ns/1ps
module scan_shift_tb;

  parameter int LANES = 5;
  parameter int CHAINS = 4*LANES+4;
  parameter int CYCLES = 1024;
  localparam real HALF_PERIOD = 2.5;  // clk_scan at 5 ns

  logic                   clk_core = 1'b0;
  logic                   hclk = 1'b0;
  logic                   clk_scan = 1'b0;
  logic                   scan_mode = 1'b1;
  logic                   scan_en = 1'b1;
  logic [CHAINS-1:0]      scan_in = '0;
  logic [CHAINS-1:0]      scan_out;
  logic [16*LANES-1:0]    ph_a;
  logic [16*LANES-1:0]    ph_b;
  logic [LANES-1:0]       ph_valid;
  logic [2:0]             rail_code;
  logic                   rail_clk;
  logic [31:0]            hrdata;
  logic                   hreadyout;
  logic                   hresp;

  logic [CHAINS-1:0] pattern [CYCLES];
  string pattern_file;
  string out_file;
  int out;

  kettledrum dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .bb_i       ('0),
    .bb_q       ('0),
    .bb_valid   ('0),
    .ph_a       (ph_a),
    .ph_b       (ph_b),
    .ph_valid   (ph_valid),
    .rail_code  (rail_code),
    .rail_clk   (rail_clk),
    .hclk       (hclk),
    .hresetn    (1'b1),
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
    .clk_scan   (clk_scan),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // LOAD CHECK
  // scan_shift.py writes the include, one read of the model state register per loaded flop.
  parameter int LOAD_CYCLES = 1;
  string peek_file;
  int peek;

  task automatic peek_loaded();
    `include "scan_load_peek.svh"
  endtask

  // SCAN-MODE HOLD
  // With +hold=FILE, scan_shift.py's includes fill every macro word before the first edge and dump
  // every word after the shift, two capture edges (scan_en low) and the fall of scan_mode.
  string hold_file;
  int hold;

  task automatic hold_fill();
    `include "scan_hold_fill.svh"
  endtask

  task automatic hold_dump();
    `include "scan_hold_dump.svh"
  endtask

  // SHIFT
  // scan_in changes while clk_scan is low, and scan_out is read 1 ns after the rising edge.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("out=%s", out_file)
        || !$value$plusargs("peek=%s", peek_file)) begin
      $fatal(1, "usage: +pattern=FILE +out=FILE +peek=FILE");
    end
    $readmemh(pattern_file, pattern);
    out = $fopen(out_file, "w");
    peek = $fopen(peek_file, "w");
    if (out == 0 || peek == 0) begin
      $fatal(1, "cannot write %s or %s", out_file, peek_file);
    end
    if ($value$plusargs("hold=%s", hold_file)) begin
      hold_fill();
    end
    #10;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #HALF_PERIOD clk_scan = 1'b1;
      #1 $fwrite(out, "%h\n", scan_out);
      if (cycle == LOAD_CYCLES - 1) begin
        peek_loaded();
      end
      #(HALF_PERIOD - 1) clk_scan = 1'b0;
    end
    $fclose(out);
    $fclose(peek);
    if (hold_file != "") begin
      scan_en = 1'b0;
      repeat (2) begin
        #HALF_PERIOD clk_scan = 1'b1;
        #HALF_PERIOD clk_scan = 1'b0;
      end
      scan_en = 1'b1;
      #HALF_PERIOD scan_mode = 1'b0;
      #HALF_PERIOD;
      hold = $fopen(hold_file, "w");
      if (hold == 0) begin
        $fatal(1, "cannot write %s", hold_file);
      end
      hold_dump();
      $fclose(hold);
    end
    $finish;
  end

endmodule
