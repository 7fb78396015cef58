// Calibration table read for samples and table access for the control side.
module cal_read (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic  [2:0] in_pair,
  input  logic  [6:0] in_point,
  input  logic  [7:0] in_fraction,
  input  logic [15:0] in_theta,
  input  logic        tbl_we,
  input  logic        tbl_re,
  input  logic  [9:0] tbl_addr,
  input  logic [63:0] tbl_wdata,
  input  logic        write_gate_enable,      // open for the edge that takes a table write, and in reset
  input  logic        read_gate_enable,       // open for the edge that takes a table read, and in reset
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        test_select,
  input  logic  [3:0] test_enable,
  input  logic        test_write_enable,
  input  logic  [7:0] test_address,
  input  logic  [1:0] test_bank,
  input  logic [63:0] test_write_data,
  output logic [63:0] tbl_rdata,
  output logic        tbl_rvalid,
  output logic        read_start,             // read_table at the next edge
  output logic        out_valid,
  output logic [63:0] out_word,
  output logic  [7:0] out_fraction,
  output logic [15:0] out_theta,
  output logic        active
);

  localparam int BANKS = 4;

  logic             table_access;
  logic       [9:0] next_address;

  logic       [9:0] address;
  logic [BANKS-1:0] bank_enable;
  logic             write_enable;
  logic      [63:0] write_data;
  logic      [31:0] write_data_low;
  logic      [31:0] write_data_high;
  logic             write_low_clk;
  logic             write_high_clk;
  logic             address_valid;
  logic             address_read;
  logic       [7:0] address_fraction;
  logic      [15:0] address_theta;

  logic      [63:0] bank_word [BANKS];
  logic       [1:0] selected_bank;
  logic       [1:0] read_bank;
  logic             read_valid;
  logic             read_table;
  logic       [7:0] read_fraction;
  logic      [15:0] read_theta;
  logic      [31:0] read_data_low;
  logic      [31:0] read_data_high;
  logic             read_low_clk;
  logic             read_high_clk;

  // TABLE ADDRESS REGISTER (C+57)
  // A table access takes the address register. The control side issues one
  // only while the lane is quiet, so it never meets a valid sample here.
  assign table_access = tbl_we | tbl_re;
  assign next_address = table_access ? tbl_addr : {in_pair, in_point};

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= '0;
      write_enable <= 1'b0;
      address_valid <= 1'b0;
      address_read <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++)
        bank_enable[b] <= (table_access | in_valid) & (next_address[9:8] == 2'(b));
      write_enable <= tbl_we;
      address_valid <= in_valid;
      address_read <= tbl_re;
    end
  end

  always_ff @(posedge clk) begin
    address <= next_address;
    address_fraction <= in_fraction;
    address_theta <= in_theta;
  end

  // WRITE DATA
  // The word is taken only at the edge that raises write_enable. Self-test writes come through the
  // test path, so a run leaves these gates shut. Each half word has its own gate, beside the pins
  // of that half on the four banks.
  clock_gate u_write_gate_low (
    .clk         (clk),
    .enable      (write_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (write_low_clk)
  );

  clock_gate u_write_gate_high (
    .clk         (clk),
    .enable      (write_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (write_high_clk)
  );

  always_ff @(posedge write_low_clk) begin
    write_data_low <= tbl_wdata[31:0];
  end

  always_ff @(posedge write_high_clk) begin
    write_data_high <= tbl_wdata[63:32];
  end

  assign write_data = {write_data_high, write_data_low};

  // BANKS (C+58)
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    cal_ram u_cal_ram (
      .clk               (clk),
      .scan_mode         (scan_mode),
      .enable            (bank_enable[b]),
      .write_enable      (write_enable),
      .address           (address[7:0]),
      .write_data        (write_data),
      .test_select       (test_select),
      .test_enable       (test_enable[b]),
      .test_write_enable (test_write_enable),
      .test_address      (test_address),
      .test_write_data   (test_write_data),
      .read_data         (bank_word[b])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_table <= 1'b0;
    end else begin
      read_valid <= address_valid;
      read_table <= address_read;
    end
  end

  // read_bank follows the bank that the macros were given, which in a self-test run is the
  // test bank, so the bank mux also serves the compare.
  assign selected_bank = test_select ? test_bank : address[9:8];
  assign read_start = address_read;

  always_ff @(posedge clk) begin
    read_bank <= selected_bank;
    read_fraction <= address_fraction;
    read_theta <= address_theta;
  end

  // BANK MUX REGISTER (C+59)
  // Only the bank selected by the registered pair bits is read, so the
  // held outputs of the other banks never reach the word.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      tbl_rvalid <= 1'b0;
    end else begin
      out_valid <= read_valid;
      tbl_rvalid <= read_table;
    end
  end

  always_ff @(posedge clk) begin
    out_word <= bank_word[read_bank];
    out_fraction <= read_fraction;
    out_theta <= read_theta;
  end

  // TABLE READ DATA
  // The gates pass the edge where read_table is high, which takes the word as in 2.0. They also pass
  // every reset edge and load a word there that nothing reads, since the engine takes tbl_rdata only
  // while tbl_rvalid is high. Each half word has its own gate, about one leaf of flops.
  clock_gate u_read_gate_low (
    .clk         (clk),
    .enable      (read_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (read_low_clk)
  );

  clock_gate u_read_gate_high (
    .clk         (clk),
    .enable      (read_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (read_high_clk)
  );

  always_ff @(posedge read_low_clk) begin
    read_data_low <= bank_word[read_bank][31:0];
  end

  always_ff @(posedge read_high_clk) begin
    read_data_high <= bank_word[read_bank][63:32];
  end

  assign tbl_rdata = {read_data_high, read_data_low};

  assign active = address_valid | read_valid | out_valid;

endmodule
