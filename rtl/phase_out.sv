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

  logic [15:0] phase;

  assign phase = in_theta + in_offset;

  // Phases are forced to zero in every bubble
  always_ff @(posedge clk) begin
    if (rst) begin
      ph_a <= 16'd0;
      ph_b <= 16'd0;
      ph_valid <= 1'b0;
    end else begin
      ph_a <= in_valid ? phase + in_angle : 16'd0;
      ph_b <= in_valid ? phase - in_angle : 16'd0;
      ph_valid <= in_valid;
    end
  end

endmodule
