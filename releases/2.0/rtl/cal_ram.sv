// Wrapper of one 256-word bank of the calibration table.
module cal_ram (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic  [7:0] address,
  input  logic [63:0] write_data,
  input  logic        test_select,
  input  logic        test_enable,
  input  logic        test_write_enable,
  input  logic  [7:0] test_address,
  input  logic [63:0] test_write_data,
  output logic [63:0] read_data
);

  logic        function_gate;
  logic        test_gate;
  logic        macro_enable;
  logic        macro_write_enable;
  logic  [7:0] macro_address;
  logic [63:0] macro_write_data;

  // SELF-TEST SELECT
  assign macro_address = test_select ? test_address : address;
  assign macro_write_data = test_select ? test_write_data : write_data;

  // ENABLES WITH SCAN HOLD
  // scan_mode rather than scan_en holds the enables, so capture cycles leave the table alone too.
  // Select and hold are folded into two static terms, one AO22 level on each enable.
  assign function_gate = ~test_select & ~scan_mode;
  assign test_gate = test_select & ~scan_mode;
  assign macro_enable = (enable & function_gate) | (test_enable & test_gate);
  assign macro_write_enable = (write_enable & function_gate) | (test_write_enable & test_gate);

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (macro_address),
    .we_in   (macro_write_enable),
    .wd_in   (macro_write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
