// Four-state bus testbench: the first table read after power-up and after hresetn alone.
`timescale 1ns/1ps
module first_read_tb;

  parameter int LANES = 5;
  parameter int CHAINS = 4*LANES+4;
  localparam real CORE_HALF = 0.357;   // clk_core at 714 ps
  localparam real BUS_HALF = 1.25;     // hclk at 2.5 ns
  localparam real SAMPLE_LEAD = 0.05;  // before each hclk rise
  localparam int CORE_RESET_CYCLES = 32;
  localparam int BUS_RESET_CYCLES = 16;
  localparam int READ_WAIT_LIMIT = 12;
  localparam int RESPONSE_LIMIT = 16;
  localparam int QUIET_CYCLES = 16;
  localparam realtime RUN_LIMIT = 2000.0;
  localparam logic [15:0] TBL_ADDR = 16'h0080;
  localparam logic [15:0] TBL_RDATA_LO = 16'h008C;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  typedef enum {ERROR_RESPONSE, OKAY_AT_ONCE, OKAY_AFTER_FETCH} response_t;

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

  // POWER-UP RESETS
  int core_edges = 0;
  int bus_edges = 0;
  bit core_reset_clear = 1'b0;
  bit started_unknown;
  always @(posedge clk_core) core_edges++;
  always @(posedge hclk) bus_edges++;

  initial begin
    #0.001 started_unknown = $isunknown(rail_code);
  end

  initial begin
    wait (core_edges == CORE_RESET_CYCLES);
    @(negedge clk_core) rst_core_n = 1'b1;
  end

  initial begin
    wait (bus_edges == BUS_RESET_CYCLES);
    @(negedge hclk) hresetn = 1'b1;
  end

  // The table read must not meet core_reset, or it ends with ERROR for that
  // reason alone. Edges R to R+4 on clk_core, then H to H+2 on hclk.
  initial begin
    wait (rst_core_n);
    repeat (5) @(posedge clk_core);
    repeat (3) @(posedge hclk);
    core_reset_clear = 1'b1;
  end

  // UNKNOWN RESPONSE
  bit released = 1'b0;
  int cycles = 0;
  int unknown_cycles = 0;

  initial begin
    wait (hresetn);
    released = 1'b1;
  end

  always @(negedge hclk) begin
    #(BUS_HALF - SAMPLE_LEAD);
    if (released) begin
      cycles++;
      if ($isunknown({hreadyout, hresp})) begin
        if (unknown_cycles < 10) begin
          $display("UNKNOWN hreadyout %b hresp %b at %0.3f ns, hclk cycle %0d after the power-up release",
                   hreadyout, hresp, $realtime, cycles);
        end
        unknown_cycles++;
      end
    end
  end

  // TRANSFERS
  int first_read_misses = 0;
  int table_read_misses = 0;

  // Drives one single transfer from a falling edge of hclk and samples the
  // response just before each rising edge until hreadyout is high.
  task automatic transfer(input string name, input bit write, input logic [15:0] address,
                          input logic [31:0] data, input response_t expected, output bit pass);
    logic ready [1:RESPONSE_LIMIT];
    logic response [1:RESPONSE_LIMIT];
    int length = 0;
    string seen = "";
    string wanted;

    hsel = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr = address;
    hwrite = write;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwdata = data;

    do begin
      length++;
      #(BUS_HALF - SAMPLE_LEAD);
      ready[length] = hreadyout;
      response[length] = hresp;
      seen = {seen, $sformatf(" %b/%b", ready[length], response[length])};
      if (ready[length] !== 1'b1) @(negedge hclk);
    end while (ready[length] !== 1'b1 && length < RESPONSE_LIMIT);

    case (expected)
      ERROR_RESPONSE: begin
        wanted = "ERROR, 0/1 then 1/1";
        pass = length == 2 && ready[1] === 1'b0 && response[1] === 1'b1
               && ready[2] === 1'b1 && response[2] === 1'b1;
      end
      OKAY_AT_ONCE: begin
        wanted = "OKAY, 1/0";
        pass = length == 1 && ready[1] === 1'b1 && response[1] === 1'b0;
      end
      default: begin
        wanted = $sformatf("OKAY after 1 to %0d cycles of 0/0", READ_WAIT_LIMIT);
        pass = length >= 2 && length <= READ_WAIT_LIMIT + 1 && ready[length] === 1'b1;
        for (int cycle = 1; cycle <= length; cycle++) begin
          if (response[cycle] !== 1'b0 || (cycle < length && ready[cycle] !== 1'b0)) pass = 1'b0;
        end
      end
    endcase

    $display("TRANSFER %0.3f ns %s: hreadyout/hresp%s", $realtime, name, seen);
    if (!pass) $display("MISS %s: expected %s", name, wanted);
  endtask

  // Writes TBL_ADDR with lane 0 and address 0, then reads the word.
  task automatic table_read(input string when);
    bit pass;
    @(negedge hclk);
    transfer({when, " TBL_ADDR write"}, 1'b1, TBL_ADDR, 32'h0000_0000, OKAY_AT_ONCE, pass);
    if (!pass) table_read_misses++;
    @(negedge hclk);
    transfer({when, " TBL_RDATA_LO read"}, 1'b0, TBL_RDATA_LO, '0, OKAY_AFTER_FETCH, pass);
    if (!pass) table_read_misses++;
  endtask

  // SEQUENCE
  initial begin
    bit pass;

    wait (hresetn && core_reset_clear);
    @(negedge hclk);
    transfer("power-up first TBL_RDATA_LO read", 1'b0, TBL_RDATA_LO, '0, ERROR_RESPONSE, pass);
    if (!pass) first_read_misses++;
    table_read("power-up");

    repeat (QUIET_CYCLES) @(negedge hclk);
    hresetn = 1'b0;
    repeat (BUS_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk) hresetn = 1'b1;
    transfer("hresetn first TBL_RDATA_LO read", 1'b0, TBL_RDATA_LO, '0, ERROR_RESPONSE, pass);
    if (!pass) first_read_misses++;
    table_read("hresetn");

    repeat (QUIET_CYCLES) @(negedge hclk);
    $display("RESULT first_read_misses %0d table_read_misses %0d unknown_cycles %0d cycles %0d started_unknown %0d",
             first_read_misses, table_read_misses, unknown_cycles, cycles, started_unknown);
    $finish;
  end

  // A hung sequence ends without a RESULT line.
  initial begin
    #RUN_LIMIT;
    $display("TIMEOUT at %0.3f ns", $realtime);
    $finish;
  end

endmodule
