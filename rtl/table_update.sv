// Table engine that writes a posted word into every lane's copy and fetches one word for the bus.
module table_update #(
  parameter int LANES = 5
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   write_req,       // synchronized
  input  logic                   read_req,        // synchronized
  input  logic [9:0]             request_addr,    // held by the bus side
  input  logic [2:0]             request_lane,
  input  logic [63:0]            request_word,
  input  logic [LANES-1:0]       lane_quiet,
  input  logic [LANES-1:0]       lane_rvalid,
  input  logic [LANES-1:0][63:0] lane_rdata,
  output logic [LANES-1:0]       lane_we,
  output logic [LANES-1:0]       lane_re,
  output logic [9:0]             lane_addr,
  output logic [63:0]            lane_wdata,
  output logic [LANES-1:0]       access_pending,
  output logic [LANES-1:0]       write_start,     // lane_we at the next edge
  output logic                   engaged,
  output logic                   done,
  output logic [63:0]            read_word
);

  logic             writing;
  logic [LANES-1:0] write_pending;
  logic [LANES-1:0] read_pending;
  logic [LANES-1:0] read_target;     // one-hot lane of a read
  logic             read_issued;
  logic             read_arrived;
  logic [63:0]      read_selected;

  assign access_pending = write_pending | read_pending;
  assign write_start = {LANES{engaged & ~done}} & write_pending & ~lane_we & lane_quiet;

  assign read_arrived = read_issued & (|(lane_rvalid & read_target));

  always_comb begin
    read_selected = '0;
    for (int l = 0; l < LANES; l++) begin
      read_selected = read_selected | (lane_rdata[l] & {64{read_target[l]}});
    end
  end

  // REQUEST COPY
  // Address and word are copied when the engine engages, so the bus side
  // may be reset while the write is still going to the lanes.
  always_ff @(posedge clk) begin
    if (!engaged && (write_req || read_req)) begin
      lane_addr <= request_addr;
      lane_wdata <= request_word;
      for (int l = 0; l < LANES; l++) begin
        read_target[l] <= (request_lane == 3'(l));
      end
    end
  end

  // ENGINE
  always_ff @(posedge clk) begin
    if (rst) begin
      engaged <= 1'b0;
      done <= 1'b0;
      writing <= 1'b0;
      write_pending <= '0;
      read_pending <= '0;
      read_issued <= 1'b0;
      lane_we <= '0;
      lane_re <= '0;
    end else if (!engaged) begin
      if (write_req) begin
        engaged <= 1'b1;
        writing <= 1'b1;
        write_pending <= '1;
      end else if (read_req) begin
        engaged <= 1'b1;
        for (int l = 0; l < LANES; l++) begin
          read_pending[l] <= (request_lane == 3'(l));
        end
      end
    end else if (!done) begin
      for (int l = 0; l < LANES; l++) begin
        lane_we[l] <= write_start[l];
        if (lane_we[l]) begin
          write_pending[l] <= 1'b0;
        end
        lane_re[l] <= read_pending[l] & ~read_issued & ~lane_re[l] & lane_quiet[l];
      end
      if (|lane_re) begin
        read_issued <= 1'b1;
      end
      if (writing && write_pending == '0 && lane_we == '0) begin
        done <= 1'b1;
      end
      if (read_arrived) begin
        read_pending <= '0;
        done <= 1'b1;
      end
    end else if (!write_req && !read_req) begin
      engaged <= 1'b0;
      done <= 1'b0;
      writing <= 1'b0;
      read_issued <= 1'b0;
    end
  end

  // READ WORD
  always_ff @(posedge clk) begin
    if (read_arrived && !done) begin
      read_word <= read_selected;
    end
  end

endmodule
