// Branch phase output register at the east edge.
module phase_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [15:0] in_angle,
  input  logic [15:0] in_offset,
  input  logic [15:0] in_theta,
  output logic [15:0] ph_a,
  output logic [15:0] ph_b,
  output logic        ph_valid
);

  logic [15:0] angle_inverse;
  logic [15:0] sum_a;
  logic [15:0] carry_a;
  logic [15:0] sum_b;
  logic [15:0] carry_b;

  // THREE-OPERAND SUMS
  // ph_b adds the inverted angle, and the +1 of the negation goes into
  // the empty lowest carry bit.
  assign angle_inverse = ~in_angle;
  assign sum_a = in_theta ^ in_offset ^ in_angle;
  assign carry_a = {(in_theta[14:0] & in_offset[14:0]) | (in_theta[14:0] & in_angle[14:0])
                    | (in_offset[14:0] & in_angle[14:0]), 1'b0};
  assign sum_b = in_theta ^ in_offset ^ angle_inverse;
  assign carry_b = {(in_theta[14:0] & in_offset[14:0]) | (in_theta[14:0] & angle_inverse[14:0])
                    | (in_offset[14:0] & angle_inverse[14:0]), 1'b1};

  // OUTPUT REGISTER
  // Phases are forced to zero in every bubble
  always_ff @(posedge clk) begin
    if (rst) begin
      ph_a <= 16'd0;
      ph_b <= 16'd0;
      ph_valid <= 1'b0;
    end else begin
      ph_a <= in_valid ? sum_a + carry_a : 16'd0;
      ph_b <= in_valid ? sum_b + carry_b : 16'd0;
      ph_valid <= in_valid;
    end
  end

endmodule
