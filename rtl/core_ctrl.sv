// Control region housekeeping: core reset, request synchronizers, gate enables, divider, lane take and commit engine.
module core_ctrl #(
  parameter int LANES = 5
) (
  input  logic             core_clk,           // ungated clk_core
  input  logic             ctrl_clk,           // control gate output
  input  logic             rst_core_n,
  input  logic             commit_req,
  input  logic [1:0]       commit_bits,
  input  logic             write_req,
  input  logic             read_req,
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] lane_reset_active,
  input  logic [LANES-1:0] lane_enable,
  input  logic [LANES-1:0] access_pending,
  input  logic [LANES-1:0] write_start,        // table write enable at the next edge
  input  logic [LANES-1:0] read_start,         // lane read_table at the next lane edge
  input  logic             table_engaged,
  input  logic             mbist_req,
  input  logic             mbist_run,
  input  logic             mbist_active,
  output logic             core_reset,
  output logic             ctrl_reset,
  output logic [LANES-1:0] lane_gate_enable,
  output logic [LANES-1:0] test_gate_enable,   // lane self-test flops
  output logic [LANES-1:0] write_gate_enable,  // lane table write data
  output logic [LANES-1:0] read_gate_enable,   // lane table read data
  output logic             ctrl_gate_enable,
  output logic             write_req_sync,
  output logic             read_req_sync,
  output logic             mbist_req_sync,
  output logic             sm_tick,
  output logic [LANES-1:0] take,
  output logic             apply_set,
  output logic             sat_clear,
  output logic             commit_engaged,
  output logic             commit_done,
  output logic             core_reset_status,
  output logic [LANES-1:0] lane_idle
);

  logic             ctrl_reset_early;
  logic             ctrl_reset_active;
  logic             commit_req_sync;
  logic [LANES-1:0] lane_gate_next;
  logic [LANES-1:0] test_gate_next;
  logic [LANES-1:0] write_gate_next;
  logic [LANES-1:0] read_gate_next;
  logic             ctrl_gate_next;
  logic [1:0]       sm_phase;
  logic             tick;
  logic             sm_hold;
  logic             realign;
  logic             clear_pending;

  // RESET
  reset_sync u_reset_sync (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .rst   (core_reset)
  );

  reset_pipe u_ctrl_reset (
    .clk       (ctrl_clk),
    .rst_in    (core_reset),
    .rst_early (ctrl_reset_early),
    .rst_out   (ctrl_reset)
  );

  assign ctrl_reset_active = ctrl_reset_early | ctrl_reset;

  // REQUEST SYNCHRONIZERS
  sync_cell u_commit_sync (
    .clk (core_clk),
    .d   (commit_req),
    .q   (commit_req_sync)
  );

  sync_cell u_write_sync (
    .clk (core_clk),
    .d   (write_req),
    .q   (write_req_sync)
  );

  sync_cell u_read_sync (
    .clk (core_clk),
    .d   (read_req),
    .q   (read_req_sync)
  );

  sync_cell u_mbist_sync (
    .clk (core_clk),
    .d   (mbist_req),
    .q   (mbist_req_sync)
  );

  // GATE ENABLES
  assign lane_gate_next = {LANES{core_reset | commit_engaged | mbist_run}} | lane_reset_active | lane_enable | take
                        | lane_busy | access_pending;

  assign ctrl_gate_next = core_reset | ctrl_reset_active | (|lane_gate_enable) | (|lane_enable) | (|take)
                        | commit_req_sync | write_req_sync | read_req_sync | commit_engaged | table_engaged
                        | mbist_req_sync | mbist_active;

  // The local gates inside a lane take the lane gate's reset terms, so every lane reset still sees
  // edges. The self-test gates add the run level, and the write-data gates the table write that
  // reaches the lane at the next edge, so they pass exactly the edge that takes the word. The
  // read-data gates add the lane's own read request register, one edge ahead of read_table, which
  // the lane gate passes because a read keeps access_pending high.
  assign test_gate_next = {LANES{core_reset | mbist_run}} | lane_reset_active;
  assign write_gate_next = {LANES{core_reset}} | lane_reset_active | write_start;
  assign read_gate_next = {LANES{core_reset}} | lane_reset_active | read_start;

  always_ff @(posedge core_clk) begin
    lane_gate_enable <= lane_gate_next;
    test_gate_enable <= test_gate_next;
    write_gate_enable <= write_gate_next;
    read_gate_enable <= read_gate_next;
    ctrl_gate_enable <= ctrl_gate_next;
  end

  // STATUS FOR THE BUS
  always_ff @(posedge core_clk) begin
    core_reset_status <= core_reset | ctrl_reset_active | (|lane_reset_active);
    lane_idle <= ~(lane_enable | take | lane_busy);
  end

  // CLK_SM DIVIDER
  // The phase counter has no reset so that clk_sm runs through a core reset.
  // It is restarted on both reset pipeline transitions, which only ever
  // lengthens a clk_sm period and gives a known phase after release.
  assign realign = ctrl_reset_early ^ ctrl_reset;

  always_ff @(posedge ctrl_clk) begin
    if (realign) begin
      sm_phase <= 2'd0;
      tick <= 1'b0;
    end else begin
      sm_phase <= sm_phase + 2'd1;
      tick <= (sm_phase == 2'd2);
    end
  end

  // The self-test hold acts after the tick register, because the control gate can close on a high
  // tick and would then pass a clk_sm edge at the first control edge after the start. A core reset
  // lifts it, so rail_clk runs through the reset while the bus side still holds the request. The
  // reset comes from the first stage of the region's reset pipeline, because core_reset is set
  // asynchronously and would change the gate enable between edges.
  assign sm_hold = (mbist_req_sync | mbist_active) & ~ctrl_reset_early;
  assign sm_tick = tick & ~sm_hold;

  // LANE TAKE
  // Loaded one edge before each clk_sm edge E, so enables applied at E
  // decide the captures from E+4 on.
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      take <= '0;
    end else if (sm_phase == 2'd2) begin
      take <= lane_enable;
    end
  end

  // COMMIT ENGINE
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      commit_engaged <= 1'b0;
      commit_done <= 1'b0;
      apply_set <= 1'b0;
      clear_pending <= 1'b0;
    end else if (!commit_engaged) begin
      if (commit_req_sync) begin
        commit_engaged <= 1'b1;
        apply_set <= commit_bits[0];
        clear_pending <= commit_bits[1];
      end
    end else if (!commit_done) begin
      if (sm_tick) begin
        commit_done <= 1'b1;
        apply_set <= 1'b0;
        clear_pending <= 1'b0;
      end
    end else if (!commit_req_sync) begin
      commit_engaged <= 1'b0;
      commit_done <= 1'b0;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      sat_clear <= 1'b0;
    end else begin
      sat_clear <= clear_pending & sm_tick;
    end
  end

endmodule
