// Kettledrum outphasing controller top level.
module kettledrum #(
  parameter int LANES = 5,
  parameter int SCAN_CHAINS = 4*LANES+4
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic [16*LANES-1:0]    bb_i,
  input  logic [16*LANES-1:0]    bb_q,
  input  logic [LANES-1:0]       bb_valid,
  output logic [16*LANES-1:0]    ph_a,
  output logic [16*LANES-1:0]    ph_b,
  output logic [LANES-1:0]       ph_valid,
  output logic [2:0]             rail_code,
  output logic                   rail_clk,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [15:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,
  input  logic                   clk_scan,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,     // stitched after the floorplan
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // CLOCK ROOTS
  logic core_clk;
  logic bus_clk;
  logic ctrl_clk;
  logic clk_sm;

  // CONTROL
  logic                   core_reset;
  logic                   ctrl_reset;
  logic [LANES-1:0]       lane_gate_enable;
  logic [LANES-1:0]       test_gate_enable;
  logic [LANES-1:0]       write_gate_enable;
  logic [LANES-1:0]       read_gate_enable;
  logic                   ctrl_gate_enable;
  logic                   write_req_sync;
  logic                   read_req_sync;
  logic                   sm_tick;
  logic [LANES-1:0]       take;
  logic                   apply_set;
  logic                   sat_clear;
  logic                   commit_engaged;
  logic                   commit_done;
  logic                   core_reset_status;
  logic [LANES-1:0]       lane_idle;
  logic [LANES-1:0]       lane_enable;
  logic [LANES-1:0][2:0]  lane_pair;
  logic [LANES-1:0][17:0] lane_recip;

  // MEMORY SELF-TEST
  logic                   mbist_req;
  logic                   mbist_req_sync;
  logic [14:0]            mbist_command;
  logic                   mbist_run;
  logic                   mbist_active;
  logic                   mbist_done;
  logic [LANES-1:0][4:0]  lane_fail;

  // TABLE
  logic [LANES-1:0]       tbl_we;
  logic [LANES-1:0]       tbl_re;
  logic [9:0]             tbl_addr;
  logic [63:0]            tbl_wdata;
  logic [LANES-1:0]       access_pending;
  logic [LANES-1:0]       write_start;
  logic                   table_engaged;
  logic                   table_done;
  logic [63:0]            table_read_word;

  // LANE STATUS
  logic [LANES-1:0]       lane_clk;
  logic [LANES-1:0]       lane_reset;
  logic [LANES-1:0]       lane_reset_early;
  logic [LANES-1:0][19:0] group_max;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       lane_quiet;
  logic [LANES-1:0]       lane_sat;
  logic [LANES-1:0][63:0] tbl_rdata;
  logic [LANES-1:0]       tbl_rvalid;
  logic [LANES-1:0]       tbl_read_start;

  // BUS
  logic                   access_write;
  logic [15:0]            access_addr;
  logic                   write_enable;
  logic                   read_start;
  logic                   access_error;
  logic                   access_table_read;
  logic [31:0]            read_data;
  logic                   read_done;
  logic                   read_abort;
  logic                   commit_req;
  logic [1:0]             commit_bits;
  logic                   write_req;
  logic                   read_req;
  logic [LANES-1:0]       shadow_lane_enable;
  logic [19:0]            shadow_hyst;
  logic [7:0][19:0]       shadow_thresh;
  logic [7:0][17:0]       shadow_recip;
  logic [9:0]             table_addr;
  logic [2:0]             table_lane;
  logic [63:0]            table_word;

  // CLOCKS
  clock_mux u_core_mux (
    .clk_func    (clk_core),
    .clk_scan    (clk_scan),
    .select_scan (scan_mode),
    .clk_out     (core_clk)
  );

  clock_mux u_hclk_mux (
    .clk_func    (hclk),
    .clk_scan    (clk_scan),
    .select_scan (scan_mode),
    .clk_out     (bus_clk)
  );

  clock_gate u_ctrl_gate (
    .clk         (core_clk),
    .enable      (ctrl_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  // clk_sm is a second gate after the control gate, enabled one cycle in four.
  clock_gate u_sm_gate (
    .clk         (ctrl_clk),
    .enable      (sm_tick),
    .test_enable (scan_en),
    .gated_clk   (clk_sm)
  );

  assign rail_clk = clk_sm;

  // CONTROL REGION
  core_ctrl #(
    .LANES (LANES)
  ) u_core_ctrl (
    .core_clk          (core_clk),
    .ctrl_clk          (ctrl_clk),
    .rst_core_n        (rst_core_n),
    .commit_req        (commit_req),
    .commit_bits       (commit_bits),
    .write_req         (write_req),
    .read_req          (read_req),
    .lane_busy         (lane_busy),
    .lane_reset_active (lane_reset_early | lane_reset),
    .lane_enable       (lane_enable),
    .access_pending    (access_pending),
    .write_start       (write_start),
    .read_start        (tbl_read_start),
    .table_engaged     (table_engaged),
    .mbist_req         (mbist_req),
    .mbist_run         (mbist_run),
    .mbist_active      (mbist_active),
    .core_reset        (core_reset),
    .ctrl_reset        (ctrl_reset),
    .lane_gate_enable  (lane_gate_enable),
    .test_gate_enable  (test_gate_enable),
    .write_gate_enable (write_gate_enable),
    .read_gate_enable  (read_gate_enable),
    .ctrl_gate_enable  (ctrl_gate_enable),
    .write_req_sync    (write_req_sync),
    .read_req_sync     (read_req_sync),
    .mbist_req_sync    (mbist_req_sync),
    .sm_tick           (sm_tick),
    .take              (take),
    .apply_set         (apply_set),
    .sat_clear         (sat_clear),
    .commit_engaged    (commit_engaged),
    .commit_done       (commit_done),
    .core_reset_status (core_reset_status),
    .lane_idle         (lane_idle)
  );

  rail_sched #(
    .LANES (LANES)
  ) u_rail_sched (
    .clk_sm             (clk_sm),
    .rst                (ctrl_reset),
    .group_max          (group_max),
    .apply_set          (apply_set),
    .shadow_lane_enable (shadow_lane_enable),
    .shadow_hyst        (shadow_hyst),
    .shadow_thresh      (shadow_thresh),
    .shadow_recip       (shadow_recip),
    .rail_code          (rail_code),
    .lane_pair          (lane_pair),
    .lane_recip         (lane_recip),
    .lane_enable        (lane_enable)
  );

  table_update #(
    .LANES (LANES)
  ) u_table_update (
    .clk            (ctrl_clk),
    .rst            (ctrl_reset),
    .write_req      (write_req_sync),
    .read_req       (read_req_sync),
    .request_addr   (table_addr),
    .request_lane   (table_lane),
    .request_word   (table_word),
    .lane_quiet     (lane_quiet),
    .lane_rvalid    (tbl_rvalid),
    .lane_rdata     (tbl_rdata),
    .lane_we        (tbl_we),
    .lane_re        (tbl_re),
    .lane_addr      (tbl_addr),
    .lane_wdata     (tbl_wdata),
    .access_pending (access_pending),
    .write_start    (write_start),
    .engaged        (table_engaged),
    .done           (table_done),
    .read_word      (table_read_word)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk       (ctrl_clk),
    .rst       (ctrl_reset),
    .start     (mbist_req_sync),
    .scan_mode (scan_mode),
    .command   (mbist_command),
    .run       (mbist_run),
    .active    (mbist_active),
    .done      (mbist_done)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    clock_gate u_lane_gate (
      .clk         (core_clk),
      .enable      (lane_gate_enable[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[l])
    );

    reset_pipe u_lane_reset (
      .clk       (lane_clk[l]),
      .rst_in    (core_reset),
      .rst_early (lane_reset_early[l]),
      .rst_out   (lane_reset[l])
    );

    lane u_lane (
      .clk               (lane_clk[l]),
      .rst               (lane_reset[l]),
      .take              (take[l]),
      .bb_i              (bb_i[16*l +: 16]),
      .bb_q              (bb_q[16*l +: 16]),
      .bb_valid          (bb_valid[l]),
      .sm_tick           (sm_tick),
      .pair              (lane_pair[l]),
      .recip             (lane_recip[l]),
      .sat_clear         (sat_clear),
      .group_max         (group_max[l]),
      .busy              (lane_busy[l]),
      .quiet             (lane_quiet[l]),
      .sat               (lane_sat[l]),
      .tbl_we            (tbl_we[l]),
      .tbl_re            (tbl_re[l]),
      .tbl_addr          (tbl_addr),
      .tbl_wdata         (tbl_wdata),
      .tbl_rdata         (tbl_rdata[l]),
      .tbl_rvalid        (tbl_rvalid[l]),
      .tbl_read_start    (tbl_read_start[l]),
      .scan_mode         (scan_mode),
      .scan_en           (scan_en),
      .test_gate_enable  (test_gate_enable[l]),
      .write_gate_enable (write_gate_enable[l]),
      .read_gate_enable  (read_gate_enable[l]),
      .mbist_command     (mbist_command),
      .mbist_fail        (lane_fail[l]),
      .ph_a              (ph_a[16*l +: 16]),
      .ph_b              (ph_b[16*l +: 16]),
      .ph_valid          (ph_valid[l])
    );

    // A calibration macro is clocked through its lane's gate, so its chip enable is never high at a
    // clk_core edge that the gate holds back (enable and test enable low), as it would be if the gate
    // closed on a drained lane during a table access or a self-test run.
    for (genvar b = 0; b < 4; b++) begin : gen_cal_gate_check     // the four banks of cal_read
      assert property (@(posedge core_clk) disable iff (core_reset)
                       u_lane.u_cal_read.gen_bank[b].u_cal_ram.macro_enable |-> (lane_gate_enable[l] | scan_en));
    end

    // The self-test never writes the look-ahead pointers, so their one-word offset, and with it the
    // latency, survives a run. The check runs on the lane clock, whose gate passes no edge before
    // the core reset opens it, so the pointers are never seen before their reset.
    assert property (@(posedge lane_clk[l]) disable iff (core_reset)
                     !mbist_active
                     |-> (u_lane.u_lookahead.read_pointer == 5'(u_lane.u_lookahead.write_pointer + 5'd1)));
  end

  // BUS REGION
  ahb_slave u_ahb_slave (
    .clk               (bus_clk),
    .rst_n             (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .write_enable      (write_enable),
    .read_start        (read_start),
    .access_error      (access_error),
    .access_table_read (access_table_read),
    .read_data         (read_data),
    .read_done         (read_done),
    .read_abort        (read_abort)
  );

  regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk                (bus_clk),
    .rst_n              (hresetn),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .write_enable       (write_enable),
    .read_start         (read_start),
    .write_data         (hwdata),
    .access_error       (access_error),
    .access_table_read  (access_table_read),
    .read_data          (read_data),
    .read_done          (read_done),
    .read_abort         (read_abort),
    .commit_req         (commit_req),
    .commit_bits        (commit_bits),
    .write_req          (write_req),
    .read_req           (read_req),
    .shadow_lane_enable (shadow_lane_enable),
    .shadow_hyst        (shadow_hyst),
    .shadow_thresh      (shadow_thresh),
    .shadow_recip       (shadow_recip),
    .table_addr         (table_addr),
    .table_lane         (table_lane),
    .table_word         (table_word),
    .commit_engaged     (commit_engaged),
    .commit_done        (commit_done),
    .table_engaged      (table_engaged),
    .table_done         (table_done),
    .core_reset_status  (core_reset_status),
    .lane_sat           (lane_sat),
    .lane_idle          (lane_idle),
    .core_read_word     (table_read_word),
    .mbist_req          (mbist_req),
    .mbist_done         (mbist_done),
    .mbist_result       (lane_fail)
  );

  // SCAN
  assign scan_out = '0;

endmodule
