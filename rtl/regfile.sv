// Bus register file with the shadow set, table staging, request flags, self-test registers and status synchronizers.
module regfile #(
  parameter int LANES = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   access_write,
  input  logic [15:0]            access_addr,
  input  logic                   write_enable,
  input  logic                   read_start,
  input  logic [31:0]            write_data,
  output logic                   access_error,
  output logic                   access_table_read,
  output logic [31:0]            read_data,
  output logic                   read_done,
  output logic                   read_abort,
  output logic                   commit_req,
  output logic [1:0]             commit_bits,
  output logic                   write_req,
  output logic                   read_req,
  output logic [LANES-1:0]       shadow_lane_enable,
  output logic [19:0]            shadow_hyst,
  output logic [7:0][19:0]       shadow_thresh,
  output logic [7:0][17:0]       shadow_recip,
  output logic [9:0]             table_addr,
  output logic [2:0]             table_lane,
  output logic [63:0]            table_word,
  input  logic                   commit_engaged,  // core flops, synchronized here
  input  logic                   commit_done,
  input  logic                   table_engaged,
  input  logic                   table_done,
  input  logic                   core_reset_status,
  input  logic [LANES-1:0]       lane_sat,
  input  logic [LANES-1:0]       lane_idle,
  input  logic [63:0]            core_read_word,  // held while table_done is high
  output logic                   mbist_req,
  input  logic                   mbist_done,
  input  logic [5*LANES-1:0]     mbist_result     // held by the lanes from mbist_done until the next start
);

  localparam logic [15:0] ID_VALUE = 16'h4B44;
  localparam logic [7:0]  REVISION = 8'h02;

  logic             commit_engaged_sync;
  logic             commit_done_sync;
  logic             table_engaged_sync;
  logic             table_done_sync;
  logic             core_reset_sync;
  logic [LANES-1:0] sat_sync;
  logic [LANES-1:0] idle_sync;
  logic [7:0]       idle_padded;
  logic             mbist_done_sync;
  logic             mbist_done_delayed;
  logic             mbist_done_edge;
  logic             mbist_start;
  logic             mbist_busy;
  logic             mbist_complete;      // done bit of MBIST_STATUS
  logic [5*LANES-1:0] mbist_fail;
  logic             commit_busy;
  logic             table_busy;
  logic [31:0]      status;
  logic [31:0]      wdata_lo;
  logic [31:0]      wdata_hi;
  logic [63:0]      fetched_word;
  logic [7:0]       bus_reset_age;
  logic             bus_reset_settled;
  logic             table_addr_valid;  // TBL_ADDR written since hresetn
  logic [5:0]       word_index;
  logic [2:0]       reg_index;
  logic             in_page;
  logic             is_id;
  logic             is_status;
  logic             is_commit;
  logic             is_lane_enable;
  logic             is_hyst;
  logic             is_thresh;
  logic             is_recip;
  logic             is_table_addr;
  logic             is_wdata_lo;
  logic             is_wdata_hi;
  logic             is_rdata_lo;
  logic             is_rdata_hi;
  logic             is_mbist_ctrl;
  logic             is_mbist_status;
  logic             is_mbist_fail;
  logic             mapped;
  logic             read_only;
  logic             is_shadow;
  logic             is_staging;
  logic             needs_core;

  // STATUS SYNCHRONIZERS
  sync_cell u_commit_engaged_sync (
    .clk (clk),
    .d   (commit_engaged),
    .q   (commit_engaged_sync)
  );

  sync_cell u_commit_done_sync (
    .clk (clk),
    .d   (commit_done),
    .q   (commit_done_sync)
  );

  sync_cell u_table_engaged_sync (
    .clk (clk),
    .d   (table_engaged),
    .q   (table_engaged_sync)
  );

  sync_cell u_table_done_sync (
    .clk (clk),
    .d   (table_done),
    .q   (table_done_sync)
  );

  sync_cell u_core_reset_sync (
    .clk (clk),
    .d   (core_reset_status),
    .q   (core_reset_sync)
  );

  for (genvar l = 0; l < LANES; l++) begin : gen_lane_status
    sync_cell u_sat_sync (
      .clk (clk),
      .d   (lane_sat[l]),
      .q   (sat_sync[l])
    );

    sync_cell u_idle_sync (
      .clk (clk),
      .d   (lane_idle[l]),
      .q   (idle_sync[l])
    );
  end

  // The done flags count as busy too, so a new request never meets the
  // acknowledge of the previous one.
  assign commit_busy = commit_req | commit_engaged_sync | commit_done_sync;
  assign table_busy = write_req | read_req | table_engaged_sync | table_done_sync;

  always_comb begin
    status = '0;
    status[0] = commit_busy;
    status[1] = table_busy;
    status[2] = core_reset_sync;
    for (int l = 0; l < LANES; l++) begin
      status[8+l] = sat_sync[l];
      status[16+l] = idle_sync[l];
    end
  end

  always_comb begin
    idle_padded = '0;
    for (int l = 0; l < LANES; l++) begin
      idle_padded[l] = idle_sync[l];
    end
  end

  // ADDRESS DECODE
  assign in_page = (access_addr[15:8] == 8'h00) && (access_addr[1:0] == 2'b00);
  assign word_index = access_addr[7:2];
  assign reg_index = access_addr[4:2];

  assign is_id = in_page && (word_index == 6'h00);
  assign is_status = in_page && (word_index == 6'h01);
  assign is_commit = in_page && (word_index == 6'h04);
  assign is_lane_enable = in_page && (word_index == 6'h05);
  assign is_hyst = in_page && (word_index == 6'h06);
  assign is_thresh = in_page && (word_index[5:3] == 3'b001);
  assign is_recip = in_page && (word_index[5:3] == 3'b010);
  assign is_table_addr = in_page && (word_index == 6'h20);
  assign is_wdata_lo = in_page && (word_index == 6'h21);
  assign is_wdata_hi = in_page && (word_index == 6'h22);
  assign is_rdata_lo = in_page && (word_index == 6'h23);
  assign is_rdata_hi = in_page && (word_index == 6'h24);
  assign is_mbist_ctrl = in_page && (word_index == 6'h28);
  assign is_mbist_status = in_page && (word_index == 6'h29);
  assign is_mbist_fail = in_page && (word_index == 6'h2A);

  assign read_only = is_id | is_status | is_rdata_lo | is_rdata_hi | is_mbist_status | is_mbist_fail;
  assign is_shadow = is_lane_enable | is_hyst | is_thresh | is_recip;
  assign is_staging = is_table_addr | is_wdata_lo | is_wdata_hi;
  assign needs_core = is_commit | is_wdata_hi | is_rdata_lo;
  assign mapped = read_only | is_shadow | is_staging | is_commit | is_mbist_ctrl;

  // ACCESS CHECK
  assign access_table_read = !access_write && is_rdata_lo;

  assign access_error = !mapped
                      | (access_write & read_only)
                      | (access_write & (is_shadow | is_commit) & commit_busy)
                      | (access_write & is_staging & table_busy)
                      | (needs_core & core_reset_sync)
                      | (access_table_read & (!table_addr_valid | table_busy | commit_busy | !idle_padded[table_lane]))
                      | ((needs_core | is_mbist_ctrl) & mbist_busy)
                      | (access_write & is_mbist_ctrl & (commit_busy | table_busy | core_reset_sync | !(&idle_sync)));

  // SHADOW SET AND STAGING
  // These registers have no reset. Software writes every field before a
  // commit or a post, and hresetn must not disturb a word the core is taking.
  always_ff @(posedge clk) begin
    if (write_enable) begin
      if (is_commit) begin
        commit_bits <= write_data[1:0];
      end
      if (is_lane_enable) begin
        shadow_lane_enable <= write_data[LANES-1:0];
      end
      if (is_hyst) begin
        shadow_hyst <= write_data[19:0];
      end
      if (is_thresh) begin
        shadow_thresh[reg_index] <= write_data[19:0];
      end
      if (is_recip) begin
        shadow_recip[reg_index] <= write_data[17:0];
      end
      if (is_table_addr) begin
        table_lane <= write_data[18:16];
        table_addr <= write_data[9:0];
      end
      if (is_wdata_lo) begin
        wdata_lo <= write_data;
      end
      if (is_wdata_hi) begin
        wdata_hi <= write_data;
      end
    end
  end

  assign table_word = {wdata_hi, wdata_lo};

  // The staged lane and address keep their value through hresetn, but a
  // table read takes them only after a TBL_ADDR write since the release,
  // so a read never starts from an undefined lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_addr_valid <= 1'b0;
    end else if (write_enable && is_table_addr) begin
      table_addr_valid <= 1'b1;
    end
  end

  // REQUESTS
  // A post whose data phase ends OKAY in the first cycle of hresetn still
  // sets its request, because the master has seen it answered.
  always_ff @(posedge clk) begin
    if (write_enable && is_commit && write_data[1:0] != 2'b00) begin
      commit_req <= 1'b1;
    end else if (!rst_n) begin
      commit_req <= 1'b0;
    end else if (commit_done_sync || core_reset_sync) begin
      commit_req <= 1'b0;
    end
  end

  // A core reset alone does not withdraw a posted table write, and the
  // engine writes every lane again after the release. hresetn withdraws the
  // request at B9 only where the core cannot finish it: the core is in reset,
  // or it has not engaged the write. A running core that has engaged the
  // write keeps the request, so a later core reset still finds it. A write
  // that both resets meet is dropped, and so is the undefined power-up request.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      bus_reset_age <= '0;
    end else begin
      bus_reset_age <= {bus_reset_age[6:0], 1'b1};
    end
  end

  assign bus_reset_settled = bus_reset_age[7];

  always_ff @(posedge clk) begin
    if (write_enable && is_wdata_hi) begin
      write_req <= 1'b1;
    end else if (!rst_n && bus_reset_settled && (core_reset_sync || !table_engaged_sync)) begin
      write_req <= 1'b0;
    end else if (table_done_sync) begin
      write_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_req <= 1'b0;
    end else if (read_start) begin
      read_req <= 1'b1;
    end else if (table_done_sync || core_reset_sync) begin
      read_req <= 1'b0;
    end
  end

  assign read_done = read_req & table_done_sync & ~core_reset_sync;
  assign read_abort = read_req & core_reset_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched_word <= '0;
    end else if (read_done) begin
      fetched_word <= core_read_word;
    end
  end

  // SELF-TEST HANDSHAKE
  // None of these registers takes hresetn. The synchronized core reset clears them, also at power-up.
  sync_cell u_mbist_done_sync (
    .clk (clk),
    .d   (mbist_done),
    .q   (mbist_done_sync)
  );

  always_ff @(posedge clk) begin
    mbist_done_delayed <= mbist_done_sync;
  end

  assign mbist_done_edge = mbist_done_sync & ~mbist_done_delayed;
  assign mbist_start = write_enable & is_mbist_ctrl & write_data[0];

  always_ff @(posedge clk) begin
    if (core_reset_sync) begin
      mbist_req <= 1'b0;
      mbist_busy <= 1'b0;
      mbist_complete <= 1'b0;
      mbist_fail <= '0;
    end else if (mbist_start) begin
      mbist_req <= 1'b1;
      mbist_busy <= 1'b1;
      mbist_complete <= 1'b0;
      mbist_fail <= '0;
    end else begin
      if (mbist_done_edge) begin
        mbist_req <= 1'b0;
        mbist_complete <= 1'b1;
        mbist_fail <= mbist_result;
      end
      mbist_busy <= mbist_busy & (mbist_req | mbist_done_sync);
    end
  end

  // READ DATA
  always_comb begin
    read_data = '0;
    if (is_id) begin
      read_data = {ID_VALUE, 8'(LANES), REVISION};
    end
    if (is_status) begin
      read_data = status;
    end
    if (is_lane_enable) begin
      read_data[LANES-1:0] = shadow_lane_enable;
    end
    if (is_hyst) begin
      read_data[19:0] = shadow_hyst;
    end
    if (is_thresh) begin
      read_data[19:0] = shadow_thresh[reg_index];
    end
    if (is_recip) begin
      read_data[17:0] = shadow_recip[reg_index];
    end
    if (is_table_addr) begin
      read_data[18:16] = table_lane;
      read_data[9:0] = table_addr;
    end
    if (is_wdata_lo) begin
      read_data = wdata_lo;
    end
    if (is_wdata_hi) begin
      read_data = wdata_hi;
    end
    if (is_rdata_lo) begin
      read_data = fetched_word[31:0];
    end
    if (is_rdata_hi) begin
      read_data = fetched_word[63:32];
    end
    if (is_mbist_status) begin
      read_data[2:0] = {|mbist_fail, mbist_complete, mbist_busy};
    end
    if (is_mbist_fail) begin
      read_data[5*LANES-1:0] = mbist_fail;
    end
  end

endmodule
