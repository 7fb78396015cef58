// Vectoring CORDIC with a quadrant fold and one iteration per stage.
module cordic_vec (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [19:0] out_magnitude,
  output logic [19:0] out_phase,
  output logic        active       // any stage holds a valid sample
);

  localparam int ITERATIONS = 16;

  localparam logic [19:0] ATAN [ITERATIONS] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753,
    20'd10417,  20'd5213,  20'd2607,  20'd1304,
    20'd652,    20'd326,   20'd163,   20'd81,
    20'd41,     20'd20,    20'd10,    20'd5
  };

  logic signed [21:0] x [ITERATIONS+1];
  logic signed [21:0] y [ITERATIONS+1];
  logic        [19:0] z [ITERATIONS+1];
  logic  [ITERATIONS:0] valid;

  logic signed [21:0] scaled_i;
  logic signed [21:0] scaled_q;

  assign scaled_i = {{3{in_i[15]}}, in_i, 3'b000};
  assign scaled_q = {{3{in_q[15]}}, in_q, 3'b000};

  // QUADRANT FOLD AND ITERATIONS
  always_ff @(posedge clk) begin
    if (in_i[15]) begin
      x[0] <= -scaled_i;
      y[0] <= -scaled_q;
      z[0] <= 20'h80000;
    end else begin
      x[0] <= scaled_i;
      y[0] <= scaled_q;
      z[0] <= 20'h00000;
    end

    for (int i = 0; i < ITERATIONS; i++) begin
      if (y[i][21]) begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
        z[i+1] <= z[i] - ATAN[i];
      end else begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
        z[i+1] <= z[i] + ATAN[i];
      end
    end
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[ITERATIONS-1:0], in_valid};
  end

  assign out_valid = valid[ITERATIONS];
  assign out_magnitude = x[ITERATIONS][19:0];
  assign out_phase = z[ITERATIONS];
  assign active = |valid;

endmodule
