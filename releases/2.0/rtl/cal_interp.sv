// Interpolates the outphasing angle and the AM-PM offset between table points.
module cal_interp (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [63:0] in_word,
  input  logic  [7:0] in_fraction,
  input  logic [15:0] in_theta,
  output logic        out_valid,
  output logic [15:0] out_angle,
  output logic [15:0] out_offset,
  output logic [15:0] out_theta,
  output logic        active
);

  localparam int WIDTH = 24;

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                  input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Base value shifted up by 8 plus the eight rows of slope * fraction.
  // Bits [23:8] of the total are then base + ((slope * fraction) >>> 8).
  function automatic logic [2*WIDTH-1:0] interpolate(input logic [15:0] base,
                                                     input logic [15:0] slope,
                                                     input logic  [7:0] fraction);
    logic [WIDTH-1:0] rows [9];
    logic [WIDTH-1:0] level1 [6];
    logic [WIDTH-1:0] level2 [4];
    logic [WIDTH-1:0] level3 [3];
    logic [WIDTH-1:0] level4 [2];
    for (int j = 0; j < 8; j++)
      rows[j] = fraction[j] ? ({{8{slope[15]}}, slope} << j) : '0;
    rows[8] = {base, 8'd0};
    for (int j = 0; j < 3; j++)
      {level1[2*j+1], level1[2*j]} = compress(rows[3*j], rows[3*j+1], rows[3*j+2]);
    for (int j = 0; j < 2; j++)
      {level2[2*j+1], level2[2*j]} = compress(level1[3*j], level1[3*j+1], level1[3*j+2]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    return {level4[1], level4[0]};
  endfunction

  logic [WIDTH-1:0] angle_sum;
  logic [WIDTH-1:0] angle_carry;
  logic [WIDTH-1:0] offset_sum;
  logic [WIDTH-1:0] offset_carry;
  logic      [15:0] product_theta;
  logic             product_valid;

  logic [WIDTH-1:0] angle_total;
  logic [WIDTH-1:0] offset_total;

  // CARRY-SAVE SLOPE PRODUCTS (C+60)
  always_ff @(posedge clk) begin
    {angle_carry, angle_sum} <= interpolate(in_word[63:48], in_word[31:16], in_fraction);
    {offset_carry, offset_sum} <= interpolate(in_word[47:32], in_word[15:0], in_fraction);
    product_theta <= in_theta;
  end

  // FINAL ADD (C+61)
  assign angle_total = angle_sum + angle_carry;
  assign offset_total = offset_sum + offset_carry;

  always_ff @(posedge clk) begin
    out_angle <= angle_total[23:8];
    out_offset <= offset_total[23:8];
    out_theta <= product_theta;
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid <= product_valid;
    end
  end

  assign active = product_valid | out_valid;

endmodule
