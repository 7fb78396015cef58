// AHB-Lite slave protocol for the register file.
module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,      // only bit 1 decides a transfer
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic        write_enable,
  output logic        read_start,
  input  logic        access_error,
  input  logic        access_table_read,
  input  logic [31:0] read_data,
  input  logic        read_done,
  input  logic        read_abort
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,          // first data-phase cycle
    ERROR_FIRST,     // hreadyout low, hresp high
    ERROR_LAST,      // hreadyout high, hresp high
    READ_WAIT,
    READ_LAST
  } state_t;

  state_t state;
  state_t state_next;
  logic   taken;
  logic   size_ok;
  logic   error;
  logic   stall;

  assign taken = hsel & hready & htrans[1];

  // ADDRESS PHASE
  always_ff @(posedge clk) begin
    if (taken) begin
      access_write <= hwrite;
      access_addr <= haddr;
      size_ok <= (hsize == 3'd2);
    end
  end

  // DATA PHASE
  assign error = (state == ACCESS) & (access_error | ~size_ok);
  assign stall = (state == ACCESS) & access_table_read & ~error;
  assign write_enable = (state == ACCESS) & access_write & ~error;
  assign read_start = stall & rst_n;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (taken) begin
          state_next = ACCESS;
        end
      end
      ACCESS: begin
        if (error) begin
          state_next = ERROR_LAST;
        end else if (stall) begin
          state_next = READ_WAIT;
        end else if (taken) begin
          state_next = ACCESS;
        end else begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      READ_WAIT: begin
        if (read_abort) begin
          state_next = ERROR_FIRST;
        end else if (read_done) begin
          state_next = READ_LAST;
        end
      end
      default: begin
        if (taken) begin
          state_next = ACCESS;
        end else begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // RESPONSE
  // hresetn is synchronous but still forces the response straight away, so
  // the bus sees a ready, OKAY slave in every cycle of the reset.
  assign hreadyout = ~rst_n | ~(error | stall | (state == ERROR_FIRST) | (state == READ_WAIT));
  assign hresp = rst_n & (error | (state == ERROR_FIRST) | (state == ERROR_LAST));

  always_comb begin
    hrdata = '0;
    if ((state == ACCESS && !access_write) || state == READ_LAST) begin
      hrdata = read_data;
    end
  end

endmodule
