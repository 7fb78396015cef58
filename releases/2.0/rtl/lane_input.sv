// Input capture register of one lane at the west edge.
module lane_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        take,
  input  logic [15:0] bb_i,
  input  logic [15:0] bb_q,
  input  logic        bb_valid,
  output logic        capture,    // next state of valid
  output logic        valid,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q
);

  assign capture = bb_valid & take;

  always_ff @(posedge clk) begin
    if (rst)
      valid <= 1'b0;
    else
      valid <= capture;
  end

  // Data is held through bubbles, so the pipeline behind it does not toggle
  always_ff @(posedge clk) begin
    if (capture) begin
      sample_i <= bb_i;
      sample_q <= bb_q;
    end
  end

endmodule
