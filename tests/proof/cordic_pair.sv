// Release 2.0 CORDIC beside the current one, with the stage registers of both brought out.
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
  output logic signed [21:0] reference_y [17],
  output logic        [19:0] reference_z [17],
  output logic signed [21:0] trimmed_x [16],
  output logic signed [21:0] trimmed_y [16],
  output logic        [19:0] trimmed_z [16]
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

  // STAGE REGISTERS
  // The current stages are read at full width, with their constant bits in place.
  assign reference_stages = u_reference.valid;

  for (genvar s = 0; s < 17; s++) begin : probe
    assign reference_x[s] = u_reference.x[s];
    assign reference_y[s] = u_reference.y[s];
    assign reference_z[s] = u_reference.z[s];
  end

  for (genvar s = 0; s < 16; s++) begin : probe_trimmed
    assign trimmed_x[s] = u_trimmed.x[s];
    assign trimmed_y[s] = u_trimmed.y[s];
    assign trimmed_z[s] = u_trimmed.z[s];
  end

endmodule
