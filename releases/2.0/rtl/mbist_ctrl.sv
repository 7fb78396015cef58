// Memory self-test controller that steps March C- and sends one command a cycle to every lane.
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,        // synchronized request
  input  logic        scan_mode,
  output logic [14:0] command,
  output logic        run,          // RUN state, holds the lane gates open
  output logic        active,       // RUN or DONE
  output logic        done
);

  // COMMAND FIELDS
  // {select, operation, background, complement, address}
  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] CLEAR = 2'd1;
  localparam logic [1:0] READ = 2'd2;
  localparam logic [1:0] WRITE = 2'd3;

  // The step counter holds i - 4, the number of the operation in the command taken at the next
  // edge, so the decode needs no subtraction. Steps 0 to 3 are -4 to -1.
  localparam logic [14:0] FIRST_STEP = 15'h7FFC;
  localparam logic [14:0] OPERATIONS = 15'd20480;
  localparam logic [14:0] FUNCTION_STEP = 15'd20486;
  localparam logic [14:0] DONE_STEP = 15'd20492;

  logic        running;
  logic        launch;
  logic        finish;
  logic [14:0] step;
  logic  [4:0] block;
  logic        background;
  logic  [3:0] element_block;
  logic        second;              // second operation at one address
  logic [1:0]  operation;
  logic        complement;
  logic [9:0]  address;
  logic        select;
  logic [1:0]  next_operation;

  // STATE
  // IDLE is neither running nor done.
  assign launch = !running && !done && start && !scan_mode;
  assign finish = running && (step == DONE_STEP);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      step <= FIRST_STEP;
    end else begin
      if (launch) begin
        running <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
        done <= 1'b1;
      end else if (done && !start) begin
        done <= 1'b0;
      end
      step <= (launch || (running && !finish)) ? step + 15'd1 : FIRST_STEP;
    end
  end

  assign run = running;
  assign active = running | done;

  // OPERATION DECODE
  // A background is ten blocks of 1024 operations, one each for M0 and M5 and two each for M1 to
  // M4. A background is also a multiple of 2048 operations, so step bits 10 to 0 place an
  // operation alike in both. The two operations at one address of M1 to M4 differ in bit 0, and
  // those elements start at odd blocks, so the address is bits 10 to 1 with address bit 9
  // inverted going up and address bits 8 to 0 inverted going down.
  assign block = step[14:10];
  assign background = (block >= 5'd10);
  assign element_block = background ? 4'(block - 5'd10) : block[3:0];
  assign second = step[0];

  always_comb begin
    operation = second ? WRITE : READ;
    complement = 1'b0;
    address = {~step[10], step[9:1]};
    case (element_block)
      4'd0: begin
        operation = WRITE;
        address = step[9:0];
      end
      4'd1, 4'd2: begin
        complement = second;
      end
      4'd3, 4'd4: begin
        complement = ~second;
      end
      4'd5, 4'd6: begin
        complement = second;
        address = {step[10], ~step[9:1]};
      end
      4'd7, 4'd8: begin
        complement = ~second;
        address = {step[10], ~step[9:1]};
      end
      default: begin
        operation = READ;
        address = step[9:0];
      end
    endcase
  end

  // COMMAND REGISTER
  always_comb begin
    select = 1'b0;
    next_operation = NONE;
    if (launch || running) begin
      if (step >= FIRST_STEP) begin
        select = 1'b1;
        next_operation = CLEAR;
      end else if (step < OPERATIONS) begin
        select = 1'b1;
        next_operation = operation;
      end else if (step < FUNCTION_STEP) begin
        select = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command <= '0;
    end else begin
      command <= {select, next_operation, background, complement, address};
    end
  end

endmodule
