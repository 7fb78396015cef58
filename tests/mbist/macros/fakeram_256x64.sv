// Calibration macro model with one fault that the fault bench can switch on.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);
  import kettledrum_ref_pkg::*;
  import mbist_fault_pkg::*;

  reg [63:0] mem [0:255];
  int lane = -1;
  int bank = -1;

  initial begin
    if (place_of($sformatf("%m"), 1'b0, lane, bank)) found[lane][bank]++;
    else unplaced++;
  end

  // A write cycle also reads, and returns the old word
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      int word, b;
      logic [63:0] old, seen, value;
      count(lane, bank, we_in === 1'b1, $realtime);
      b = fault.bit_index;
      word = addr_in;
      if (faulty(lane, bank, FAULT_DECODER) && word == (fault.address ^ (1 << b))) word = fault.address;
      old = mem[word];

      seen = old;
      if (faulty(lane, bank, FAULT_STUCK_0) && word == fault.address) seen[b] = 1'b0;
      if (faulty(lane, bank, FAULT_STUCK_1) && word == fault.address) seen[b] = 1'b1;
      rd_out <= seen;

      if (we_in === 1'b1) begin
        value = wd_in;
        if (word == fault.address) begin
          if (faulty(lane, bank, FAULT_NO_RISE) && old[b] === 1'b0) value[b] = 1'b0;
          if (faulty(lane, bank, FAULT_NO_FALL) && old[b] === 1'b1) value[b] = 1'b1;
          if (faulty(lane, bank, FAULT_BRIDGE)) begin
            value[b] = wd_in[b] & wd_in[b + 1];
            value[b + 1] = value[b];
          end
        end
        mem[word] <= value;
        if (faulty(lane, bank, FAULT_COUPLING) && word == fault.address && value !== old && word < 255)
          mem[word + 1][b] <= ~mem[word + 1][b];
      end else if (we_in !== 1'b0) begin
        unknown_enables++;
      end
    end else if (ce_in !== 1'b0) begin
      unknown_enables++;
    end
  end

endmodule
