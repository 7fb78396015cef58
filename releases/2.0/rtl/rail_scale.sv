// Scales the magnitude by the rail pair's reciprocal and saturates it to a table point.
module rail_scale (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [19:0] in_magnitude,
  input  logic [15:0] in_theta,
  input  logic  [2:0] pair,
  input  logic [17:0] recip,
  input  logic        sat_clear,
  output logic        out_valid,
  output logic  [2:0] out_pair,
  output logic  [6:0] out_point,
  output logic  [7:0] out_fraction,
  output logic [15:0] out_theta,
  output logic        sat,
  output logic        active
);

  localparam int WIDTH = 38;

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                  input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [WIDTH-1:0] rows [18];
  logic [WIDTH-1:0] level1 [12];
  logic [WIDTH-1:0] level2 [8];
  logic [WIDTH-1:0] level3 [6];
  logic [WIDTH-1:0] level4 [4];
  logic [WIDTH-1:0] level5 [3];
  logic [WIDTH-1:0] level6 [2];

  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;
  logic       [2:0] product_pair;
  logic      [15:0] product_theta;
  logic             product_valid;

  logic [WIDTH-1:0] product;
  logic             overflow;

  // PARTIAL PRODUCTS
  always_comb begin
    for (int j = 0; j < 18; j++)
      rows[j] = recip[j] ? ({18'd0, in_magnitude} << j) : '0;
  end

  // CARRY-SAVE TREE
  always_comb begin
    for (int j = 0; j < 6; j++)
      {level1[2*j+1], level1[2*j]} = compress(rows[3*j], rows[3*j+1], rows[3*j+2]);
    for (int j = 0; j < 4; j++)
      {level2[2*j+1], level2[2*j]} = compress(level1[3*j], level1[3*j+1], level1[3*j+2]);
    for (int j = 0; j < 2; j++)
      {level3[2*j+1], level3[2*j]} = compress(level2[3*j], level2[3*j+1], level2[3*j+2]);
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int j = 0; j < 2; j++)
      {level4[2*j+1], level4[2*j]} = compress(level3[3*j], level3[3*j+1], level3[3*j+2]);
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  end

  // CARRY-SAVE PRODUCT REGISTER (C+55)
  // pair and recip are sampled here, while they are stable after a clk_sm edge
  always_ff @(posedge clk) begin
    product_sum <= level6[0];
    product_carry <= level6[1];
    product_pair <= pair;
    product_theta <= in_theta;
  end

  // FINAL ADD AND SATURATION (C+56)
  assign product = product_sum + product_carry;
  assign overflow = |product[37:31];

  always_ff @(posedge clk) begin
    out_pair <= product_pair;
    out_theta <= product_theta;
    out_point <= overflow ? 7'h7f : product[30:24];
    out_fraction <= overflow ? 8'hff : product[23:16];
  end

  // VALID BITS AND STICKY FLAG
  // A saturation in the clearing cycle wins, so no event is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      out_valid <= 1'b0;
      sat <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid <= product_valid;
      sat <= (product_valid & overflow) | (sat & ~sat_clear);
    end
  end

  assign active = product_valid | out_valid;

endmodule
