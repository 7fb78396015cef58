// Look-ahead macro model with one fault that the fault bench can switch on.
module fakeregfile_32x46 (
  output reg  [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire        ren_in,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  waddr_in,
  input  wire        wen_in,
  input  wire [45:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);
  import kettledrum_ref_pkg::*;
  import mbist_fault_pkg::*;

  reg [45:0] mem [0:31];
  int lane = -1;
  int macro = -1;

  initial begin
    if (place_of($sformatf("%m"), 1'b1, lane, macro)) found[lane][macro]++;
    else unplaced++;
  end

  // Both ports go through one decoder, so its fault reaches both.
  function automatic int word_of(logic [4:0] address);
    if (faulty(lane, macro, FAULT_DECODER) && int'(address) == (fault.address ^ (1 << fault.bit_index)))
      return fault.address;
    return int'(address);
  endfunction

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      int word, b;
      logic [45:0] old, value;
      count(lane, macro, 1'b1, $realtime);
      b = fault.bit_index;
      word = word_of(waddr_in);
      old = mem[word];
      value = (old & ~wmask_in) | (wdata_in & wmask_in);
      if (word == fault.address) begin
        if (faulty(lane, macro, FAULT_NO_RISE) && old[b] === 1'b0) value[b] = 1'b0;
        if (faulty(lane, macro, FAULT_NO_FALL) && old[b] === 1'b1) value[b] = 1'b1;
        if (faulty(lane, macro, FAULT_BRIDGE)) begin
          value[b] = value[b] & value[b + 1];
          value[b + 1] = value[b];
        end
      end
      mem[word] <= value;
      if (faulty(lane, macro, FAULT_COUPLING) && word == fault.address && value !== old && word < 31)
        mem[word + 1][b] <= ~mem[word + 1][b];
    end else if (wen_in !== 1'b0) begin
      unknown_enables++;
    end
  end

  // A read on the write edge of the same word returns the old word
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      int word;
      logic [45:0] seen;
      count(lane, macro, 1'b0, $realtime);
      word = word_of(raddr_in);
      seen = mem[word];
      if (faulty(lane, macro, FAULT_STUCK_0) && word == fault.address) seen[fault.bit_index] = 1'b0;
      if (faulty(lane, macro, FAULT_STUCK_1) && word == fault.address) seen[fault.bit_index] = 1'b1;
      rdata_out <= seen;
    end else if (ren_in !== 1'b0) begin
      unknown_enables++;
    end
  end

endmodule
