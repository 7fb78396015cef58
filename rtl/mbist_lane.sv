// Lane side of the memory self-test, from the command stage to the sticky fail bits.
module mbist_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        gate_enable,            // run level or reset, registered in the control region
  input  logic [14:0] command,
  output logic        test_select,
  output logic  [3:0] bank_enable,
  output logic        bank_write_enable,
  output logic  [7:0] bank_address,
  output logic  [1:0] bank,
  output logic [63:0] bank_write_data,
  output logic        lookahead_write_enable,
  output logic        lookahead_read_enable,
  output logic  [4:0] lookahead_address,
  output logic [45:0] lookahead_write_data,
  input  logic [63:0] bank_word,              // out_word of cal_read
  input  logic [45:0] lookahead_word,         // first decision-wait register
  output logic  [4:0] fail                    // banks 0 to 3, then the look-ahead
);

  localparam logic [1:0] CLEAR = 2'd1;
  localparam logic [1:0] READ = 2'd2;
  localparam logic [1:0] WRITE = 2'd3;

  logic        address_clk;                   // stage and addresses, 30 flops
  logic        control_clk;                   // enables, data, compare and fail bits, 29 flops

  logic [14:0] stage;
  logic        stage_select;
  logic  [1:0] stage_operation;
  logic        stage_background;
  logic        stage_complement;
  logic  [9:0] stage_address;
  logic        stage_access;
  logic        stage_lookahead;

  logic        write_even;
  logic        write_odd;

  logic  [4:0] check;
  logic        expected_even;
  logic        expected_odd;
  logic  [4:0] compare;
  logic        compare_even;
  logic        compare_odd;
  logic        bank_mismatch;
  logic        lookahead_mismatch;

  // LOCAL CLOCK GATES
  // Outside a run nothing here changes what the macros or the bus see, so the gates pass edges only
  // with the lane gate's run and reset terms. No register has a reset. The core reset opens the
  // gates while the controller sends its idle command, which flushes both stages, and every run
  // clears the fail bits before its first compare.
  clock_gate u_test_gate_address (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  clock_gate u_test_gate_control (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // COMMAND STAGE
  always_ff @(posedge address_clk) begin
    stage <= command;
  end

  assign {stage_select, stage_operation, stage_background, stage_complement, stage_address} = stage;
  assign stage_access = (stage_operation == READ) || (stage_operation == WRITE);
  assign stage_lookahead = (stage_address[9:5] == 5'd0);

  // MACRO COMMANDS
  always_ff @(posedge address_clk) begin
    bank_address <= stage_address[7:0];
    bank <= stage_address[9:8];
    lookahead_address <= stage_address[4:0];
  end

  // Bit j of the background word is g & ((j + a) mod 2), so the word is fixed by its even and odd bits.
  always_ff @(posedge control_clk) begin
    test_select <= stage_select;
    for (int b = 0; b < 4; b++)
      bank_enable[b] <= stage_access & (stage_address[9:8] == 2'(b));
    bank_write_enable <= (stage_operation == WRITE);
    lookahead_write_enable <= (stage_operation == WRITE) & stage_lookahead;
    lookahead_read_enable <= (stage_operation == READ) & stage_lookahead;
    write_even <= (stage_background & stage_address[0]) ^ stage_complement;
    write_odd <= (stage_background & ~stage_address[0]) ^ stage_complement;
  end

  assign bank_write_data = {32{write_odd, write_even}};
  assign lookahead_write_data = {23{write_odd, write_even}};

  // EXPECTED WORD
  always_ff @(posedge control_clk) begin
    check <= {lookahead_read_enable, bank_enable & {4{~bank_write_enable}}};
    expected_even <= write_even;
    expected_odd <= write_odd;
    compare <= check;
    compare_even <= expected_even;
    compare_odd <= expected_odd;
  end

  // COMPARE AND FAIL BITS
  assign bank_mismatch = |(bank_word ^ {32{compare_odd, compare_even}});
  assign lookahead_mismatch = |(lookahead_word ^ {23{compare_odd, compare_even}});

  always_ff @(posedge control_clk) begin
    if (stage_operation == CLEAR)
      fail <= '0;
    else
      fail <= fail | (compare & {lookahead_mismatch, {4{bank_mismatch}}});
  end

endmodule
