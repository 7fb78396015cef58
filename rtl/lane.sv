// One lane of the datapath, from baseband sample to branch phases.
module lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        take,
  input  logic [15:0] bb_i,
  input  logic [15:0] bb_q,
  input  logic        bb_valid,
  input  logic        sm_tick,
  input  logic  [2:0] pair,
  input  logic [17:0] recip,
  input  logic        sat_clear,
  output logic [19:0] group_max,
  output logic        busy,
  output logic        quiet,
  output logic        sat,
  input  logic        tbl_we,
  input  logic        tbl_re,
  input  logic  [9:0] tbl_addr,
  input  logic [63:0] tbl_wdata,
  output logic [63:0] tbl_rdata,
  output logic        tbl_rvalid,
  output logic        tbl_read_start,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        test_gate_enable,
  input  logic        write_gate_enable,
  input  logic        read_gate_enable,
  input  logic [14:0] mbist_command,
  output logic  [4:0] mbist_fail,
  output logic [15:0] ph_a,
  output logic [15:0] ph_b,
  output logic        ph_valid
);

  logic        capture;
  logic        input_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;

  logic        cordic_valid;
  logic [19:0] cordic_magnitude;
  logic [19:0] cordic_phase;
  logic        cordic_active;

  logic        wait_valid;
  logic [19:0] wait_magnitude;
  logic [15:0] wait_theta;
  logic        lookahead_active;

  logic        scaled_valid;
  logic  [2:0] scaled_pair;
  logic  [6:0] scaled_point;
  logic  [7:0] scaled_fraction;
  logic [15:0] scaled_theta;
  logic        scale_active;

  logic        word_valid;
  logic [63:0] word;
  logic  [7:0] word_fraction;
  logic [15:0] word_theta;
  logic        read_active;

  logic        interp_valid;
  logic [15:0] interp_angle;
  logic [15:0] interp_offset;
  logic [15:0] interp_theta;
  logic        interp_active;

  logic        upstream_active;

  logic        test_select;
  logic  [3:0] test_bank_enable;
  logic        test_bank_write_enable;
  logic  [7:0] test_bank_address;
  logic  [1:0] test_bank;
  logic [63:0] test_bank_data;
  logic        test_lookahead_write_enable;
  logic        test_lookahead_read_enable;
  logic  [4:0] test_lookahead_address;
  logic [45:0] test_lookahead_data;
  logic [45:0] wait_word;

  // DATAPATH
  lane_input u_lane_input (
    .clk      (clk),
    .rst      (rst),
    .take     (take),
    .bb_i     (bb_i),
    .bb_q     (bb_q),
    .bb_valid (bb_valid),
    .capture  (capture),
    .valid    (input_valid),
    .sample_i (sample_i),
    .sample_q (sample_q)
  );

  cordic_vec u_cordic_vec (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (input_valid),
    .in_i          (sample_i),
    .in_q          (sample_q),
    .out_valid     (cordic_valid),
    .out_magnitude (cordic_magnitude),
    .out_phase     (cordic_phase),
    .active        (cordic_active)
  );

  lookahead u_lookahead (
    .clk               (clk),
    .rst               (rst),
    .in_valid          (cordic_valid),
    .in_magnitude      (cordic_magnitude),
    .in_phase          (cordic_phase),
    .sm_tick           (sm_tick),
    .scan_mode         (scan_mode),
    .test_select       (test_select),
    .test_address      (test_lookahead_address),
    .test_write_enable (test_lookahead_write_enable),
    .test_write_data   (test_lookahead_data),
    .test_read_enable  (test_lookahead_read_enable),
    .group_max         (group_max),
    .out_valid         (wait_valid),
    .out_magnitude     (wait_magnitude),
    .out_theta         (wait_theta),
    .active            (lookahead_active),
    .wait_word         (wait_word)
  );

  rail_scale u_rail_scale (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (wait_valid),
    .in_magnitude (wait_magnitude),
    .in_theta     (wait_theta),
    .pair         (pair),
    .recip        (recip),
    .sat_clear    (sat_clear),
    .out_valid    (scaled_valid),
    .out_pair     (scaled_pair),
    .out_point    (scaled_point),
    .out_fraction (scaled_fraction),
    .out_theta    (scaled_theta),
    .sat          (sat),
    .active       (scale_active)
  );

  cal_read u_cal_read (
    .clk               (clk),
    .rst               (rst),
    .in_valid          (scaled_valid),
    .in_pair           (scaled_pair),
    .in_point          (scaled_point),
    .in_fraction       (scaled_fraction),
    .in_theta          (scaled_theta),
    .tbl_we            (tbl_we),
    .tbl_re            (tbl_re),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .write_gate_enable (write_gate_enable),
    .read_gate_enable  (read_gate_enable),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .test_select       (test_select),
    .test_enable       (test_bank_enable),
    .test_write_enable (test_bank_write_enable),
    .test_address      (test_bank_address),
    .test_bank         (test_bank),
    .test_write_data   (test_bank_data),
    .tbl_rdata         (tbl_rdata),
    .tbl_rvalid        (tbl_rvalid),
    .read_start        (tbl_read_start),
    .out_valid         (word_valid),
    .out_word          (word),
    .out_fraction      (word_fraction),
    .out_theta         (word_theta),
    .active            (read_active)
  );

  cal_interp u_cal_interp (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (word_valid),
    .in_word     (word),
    .in_fraction (word_fraction),
    .in_theta    (word_theta),
    .out_valid   (interp_valid),
    .out_angle   (interp_angle),
    .out_offset  (interp_offset),
    .out_theta   (interp_theta),
    .active      (interp_active)
  );

  phase_out u_phase_out (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (interp_valid),
    .in_angle  (interp_angle),
    .in_offset (interp_offset),
    .in_theta  (interp_theta),
    .ph_a      (ph_a),
    .ph_b      (ph_b),
    .ph_valid  (ph_valid)
  );

  // MEMORY SELF-TEST
  mbist_lane u_mbist_lane (
    .clk                    (clk),
    .scan_en                (scan_en),
    .gate_enable            (test_gate_enable),
    .command                (mbist_command),
    .test_select            (test_select),
    .bank_enable            (test_bank_enable),
    .bank_write_enable      (test_bank_write_enable),
    .bank_address           (test_bank_address),
    .bank                   (test_bank),
    .bank_write_data        (test_bank_data),
    .lookahead_write_enable (test_lookahead_write_enable),
    .lookahead_read_enable  (test_lookahead_read_enable),
    .lookahead_address      (test_lookahead_address),
    .lookahead_write_data   (test_lookahead_data),
    .bank_word              (word),
    .lookahead_word         (wait_word),
    .fail                   (mbist_fail)
  );

  // STATUS
  // quiet is registered from the next state of every valid bit up to the
  // table address register, so it is already low in the cycle after a
  // capture.
  assign upstream_active = capture | input_valid | cordic_active | lookahead_active | scale_active;

  always_ff @(posedge clk) begin
    if (rst)
      quiet <= 1'b0;
    else
      quiet <= ~upstream_active;
  end

  assign busy = input_valid | cordic_active | lookahead_active | scale_active | read_active
              | interp_active | ph_valid | (|group_max);

endmodule
