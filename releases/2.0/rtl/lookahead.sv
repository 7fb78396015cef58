// Look-ahead delay line that holds each sample while its rail pair is decided.
module lookahead (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [19:0] in_magnitude,
  input  logic [19:0] in_phase,
  input  logic        sm_tick,
  input  logic        scan_mode,
  input  logic        test_select,
  input  logic  [4:0] test_address,
  input  logic        test_write_enable,
  input  logic [45:0] test_write_data,
  input  logic        test_read_enable,
  output logic [19:0] group_max,
  output logic        out_valid,
  output logic [19:0] out_magnitude,
  output logic [15:0] out_theta,
  output logic        active,      // ring, read or wait stage holds a valid sample
  output logic [45:0] wait_word    // first decision-wait register, the whole macro word
);

  localparam int WAITS = 5;

  logic  [4:0] write_pointer;
  logic  [4:0] read_pointer;
  logic [31:0] ring;
  logic        read_valid;
  logic [45:0] read_word;
  logic [19:0] write_magnitude;

  logic [WAITS-1:0] wait_valid;
  logic      [19:0] wait_magnitude [1:WAITS-1];
  logic      [15:0] wait_theta [1:WAITS-1];

  // POINTERS AND VALID RING
  // The read pointer runs one word ahead of the write pointer, so every
  // word is read 31 edges after its write and one edge before it is
  // written again.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd1;
      ring <= '0;
      read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 5'd1;
      read_pointer <= read_pointer + 5'd1;
      ring[write_pointer] <= in_valid;
      read_valid <= ring[read_pointer];
    end
  end

  // MACRO
  lookahead_ram u_lookahead_ram (
    .clk               (clk),
    .scan_mode         (scan_mode),
    .write_address     (write_pointer),
    .write_enable      (in_valid),
    .write_data        ({6'd0, in_phase, in_magnitude}),
    .read_address      (read_pointer),
    .read_enable       (ring[read_pointer]),
    .test_select       (test_select),
    .test_address      (test_address),
    .test_write_enable (test_write_enable),
    .test_write_data   (test_write_data),
    .test_read_enable  (test_read_enable),
    .read_data         (read_word)
  );

  // GROUP MAXIMUM
  assign write_magnitude = in_valid ? in_magnitude : 20'd0;

  always_ff @(posedge clk) begin
    if (rst)
      group_max <= 20'd0;
    else if (sm_tick || write_magnitude > group_max)
      group_max <= write_magnitude;
  end

  // DECISION WAIT
  always_ff @(posedge clk) begin
    if (rst)
      wait_valid <= '0;
    else
      wait_valid <= {wait_valid[WAITS-2:0], read_valid};
  end

  // The first register keeps all 46 bits for the self-test compare. Bits [23:20] and [45:40]
  // go nowhere else.
  always_ff @(posedge clk) begin
    wait_word <= read_word;
    wait_magnitude[1] <= wait_word[19:0];
    wait_theta[1] <= wait_word[39:24];
    for (int i = 2; i < WAITS; i++) begin
      wait_magnitude[i] <= wait_magnitude[i-1];
      wait_theta[i] <= wait_theta[i-1];
    end
  end

  assign out_valid = wait_valid[WAITS-1];
  assign out_magnitude = wait_magnitude[WAITS-1];
  assign out_theta = wait_theta[WAITS-1];
  assign active = (|ring) | read_valid | (|wait_valid);

endmodule
