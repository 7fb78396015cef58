// Release 2.0 CORDIC beside the current one, with the 2.0 stage registers brought out.
module cordic_pair (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic        [15:0] in_i,
  input  logic        [15:0] in_q,
  output logic               reference_valid,
  output logic        [19:0] reference_magnitude,
  output logic        [19:0] reference_phase,
  output logic               reference_active,
  output logic               trimmed_valid,
  output logic        [19:0] trimmed_magnitude,
  output logic        [19:0] trimmed_phase,
  output logic               trimmed_active,
  output logic        [16:0] reference_stages,      // valid bit of each 2.0 stage
  output logic signed [21:0] reference_x [17],
  output logic signed [21:0] reference_y [17]
);

  cordic_vec_2_0 u_reference (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
    .out_valid     (reference_valid),
    .out_magnitude (reference_magnitude),
    .out_phase     (reference_phase),
    .active        (reference_active)
  );

  cordic_vec u_trimmed (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
    .out_valid     (trimmed_valid),
    .out_magnitude (trimmed_magnitude),
    .out_phase     (trimmed_phase),
    .active        (trimmed_active)
  );

  // 2.0 STAGE REGISTERS
  assign reference_stages = u_reference.valid;

  for (genvar s = 0; s < 17; s++) begin : probe
    assign reference_x[s] = u_reference.x[s];
    assign reference_y[s] = u_reference.y[s];
  end

endmodule
