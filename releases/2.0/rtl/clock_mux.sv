// Clock root selector built from kit cells so that synthesis keeps its shape.
module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_func;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select_scan),
    .Y (select_func)
  );

  AO22x1_ASAP7_75t_R u_clock_ao (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_scan),
    .B2 (select_scan),
    .Y  (clk_out)
  );

endmodule
