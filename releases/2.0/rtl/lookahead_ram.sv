// Wrapper of the look-ahead register file macro.
module lookahead_ram (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic [4:0]  write_address,
  input  logic        write_enable,
  input  logic [45:0] write_data,
  input  logic [4:0]  read_address,
  input  logic        read_enable,
  input  logic        test_select,
  input  logic [4:0]  test_address,
  input  logic        test_write_enable,
  input  logic [45:0] test_write_data,
  input  logic        test_read_enable,
  output logic [45:0] read_data
);

  logic        function_gate;
  logic        test_gate;
  logic        macro_write_enable;
  logic        macro_read_enable;
  logic [4:0]  macro_write_address;
  logic [4:0]  macro_read_address;
  logic [45:0] macro_write_data;

  // SELF-TEST SELECT
  assign macro_write_address = test_select ? test_address : write_address;
  assign macro_read_address = test_select ? test_address : read_address;
  assign macro_write_data = test_select ? test_write_data : write_data;

  // ENABLES WITH SCAN HOLD
  // scan_mode rather than scan_en holds the enables, so capture cycles leave the macro alone too.
  // Select and hold are folded into two static terms, so that the functional read enable, the
  // valid ring's 32-to-1 read, passes one AO22 level only.
  assign function_gate = ~test_select & ~scan_mode;
  assign test_gate = test_select & ~scan_mode;
  assign macro_write_enable = (write_enable & function_gate) | (test_write_enable & test_gate);
  assign macro_read_enable = (read_enable & function_gate) | (test_read_enable & test_gate);

  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .raddr_in  (macro_read_address),
    .ren_in    (macro_read_enable),
    .wdata_in  (macro_write_data),
    .waddr_in  (macro_write_address),
    .wen_in    (macro_write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
