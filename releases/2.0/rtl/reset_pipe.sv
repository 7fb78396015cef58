// Two-stage synchronous reset pipeline for one clock region.
module reset_pipe (
  input  logic clk,
  input  logic rst_in,
  output logic rst_early,
  output logic rst_out
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first <= rst_in;
    second <= first;
  end

  assign rst_early = first;
  assign rst_out = second;

endmodule
