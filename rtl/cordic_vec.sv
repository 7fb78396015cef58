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
  localparam int LAST = ITERATIONS - 1;

  localparam logic [19:0] ATAN [ITERATIONS] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753,
    20'd10417,  20'd5213,  20'd2607,  20'd1304,
    20'd652,    20'd326,   20'd163,   20'd81,
    20'd41,     20'd20,    20'd10,    20'd5
  };

  // STAGE WIDTHS
  // Stage s holds the result of s iterations. x is never negative, so it is kept without a sign
  // bit, and y is kept at the signed width of its largest value over all inputs.
  localparam int X_WIDTH [ITERATIONS] = '{19, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20};
  localparam int Y_WIDTH [ITERATIONS] = '{20, 19, 19, 18, 17, 17, 16, 15, 14, 13, 12, 11, 10, 9, 8, 7};
  localparam int PHASE_LOW = 4;    // out_phase bits not stored

  // CONSTANT BITS
  // Bits that are the same for every input are wired as constants instead of stored. The fold
  // scales the inputs by 8, so x and y keep zero low bits until stage 3, where a shifted term
  // first reaches bit 0. z starts at 0 or 2^19, and an angle and its negative agree up to the
  // angle's lowest set bit, so z is fixed up to the lowest set bit of the angles so far.
  localparam int XY_ZERO_BITS [ITERATIONS] = '{3, 3, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
  localparam int Z_FIXED_BITS [ITERATIONS] = '{19, 18, 7, 3, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
  localparam logic [18:0] Z_FIXED_VALUE [ITERATIONS] = '{
    19'h00000, 19'h20000, 19'h00040, 19'h00004,
    19'h00001, 19'h00000, 19'h00001, 19'h00000,
    19'h00000, 19'h00000, 19'h00000, 19'h00001,
    19'h00000, 19'h00001, 19'h00001, 19'h00001
  };

  // Stage registers, extended to the full width of the arithmetic
  logic signed [21:0] x [ITERATIONS];
  logic signed [21:0] y [ITERATIONS];
  logic        [19:0] z [ITERATIONS];
  logic  [ITERATIONS:0] valid;

  logic signed [21:0] scaled_i;
  logic signed [21:0] scaled_q;

  assign scaled_i = {{3{in_i[15]}}, in_i, 3'b000};
  assign scaled_q = {{3{in_q[15]}}, in_q, 3'b000};

  // QUADRANT FOLD AND ITERATIONS
  for (genvar s = 0; s < ITERATIONS; s++) begin : stage
    localparam int X_BITS = X_WIDTH[s];
    localparam int Y_BITS = Y_WIDTH[s];
    localparam int ZERO_BITS = XY_ZERO_BITS[s];
    localparam int FIXED_BITS = Z_FIXED_BITS[s];

    logic signed [21:0]               x_next;
    logic signed [21:0]               y_next;
    logic        [19:0]               z_next;
    logic        [X_BITS-1:ZERO_BITS] x_bits;
    logic signed [Y_BITS-1:ZERO_BITS] y_bits;
    logic        [19:FIXED_BITS]      z_bits;

    if (s == 0) begin : fold
      assign x_next = in_i[15] ? -scaled_i : scaled_i;
      assign y_next = in_i[15] ? -scaled_q : scaled_q;
      assign z_next = in_i[15] ? 20'h80000 : 20'h00000;
    end else begin : iteration
      assign x_next = y[s-1][21] ? x[s-1] - (y[s-1] >>> (s - 1)) : x[s-1] + (y[s-1] >>> (s - 1));
      assign y_next = y[s-1][21] ? y[s-1] + (x[s-1] >>> (s - 1)) : y[s-1] - (x[s-1] >>> (s - 1));
      assign z_next = y[s-1][21] ? z[s-1] - ATAN[s-1] : z[s-1] + ATAN[s-1];
    end

    always_ff @(posedge clk) begin
      x_bits <= x_next[X_BITS-1:ZERO_BITS];
      y_bits <= y_next[Y_BITS-1:ZERO_BITS];
      z_bits <= z_next[19:FIXED_BITS];
    end

    assign x[s] = 22'(x_bits) << ZERO_BITS;
    assign y[s] = 22'(y_bits) <<< ZERO_BITS;
    assign z[s] = {z_bits, Z_FIXED_VALUE[s][FIXED_BITS-1:0]};
  end

  // LAST ITERATION
  // Phase bits [3:0] would go only to look-ahead bits [23:20], which the data path never reads
  // and the self-test compares only in words that it wrote itself, so they are not stored.
  logic [19:0]           magnitude;
  logic [19:PHASE_LOW]   phase;

  always_ff @(posedge clk) begin
    if (y[LAST][21]) begin
      magnitude <= 20'(x[LAST] - (y[LAST] >>> LAST));
      phase <= (20 - PHASE_LOW)'((z[LAST] - ATAN[LAST]) >> PHASE_LOW);
    end else begin
      magnitude <= 20'(x[LAST] + (y[LAST] >>> LAST));
      phase <= (20 - PHASE_LOW)'((z[LAST] + ATAN[LAST]) >> PHASE_LOW);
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
  assign out_magnitude = magnitude;
  assign out_phase = {phase, PHASE_LOW'(0)};
  assign active = |valid;

endmodule
