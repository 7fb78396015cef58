// Rail pair scheduler on clk_sm with the active threshold set.
module rail_sched #(
  parameter int LANES = 5
) (
  input  logic                   clk_sm,
  input  logic                   rst,
  input  logic [LANES-1:0][19:0] group_max,
  input  logic                   apply_set,
  input  logic [LANES-1:0]       shadow_lane_enable,
  input  logic [19:0]            shadow_hyst,
  input  logic [7:0][19:0]       shadow_thresh,
  input  logic [7:0][17:0]       shadow_recip,
  output logic [2:0]             rail_code,
  output logic [LANES-1:0][2:0]  lane_pair,
  output logic [LANES-1:0][17:0] lane_recip,
  output logic [LANES-1:0]       lane_enable
);

  logic [7:0][19:0]       thresh;
  logic [7:0][17:0]       recip;
  logic [LANES-1:0][19:0] group_held;
  logic [6:0][19:0]       history;
  logic [7:0][19:0]       lane_values;
  logic [3:0][19:0]       lane_level1;
  logic [1:0][19:0]       lane_level2;
  logic [19:0]            newest;
  logic [2:0][19:0]       history_level1;
  logic [19:0]            history_older;
  logic [19:0]            history_max;
  logic [19:0]            window;
  logic [7:0][19:0]       down_limit;
  logic [7:0]             down_possible;
  logic [7:0]             fits;
  logic [7:0]             fits_down;
  logic [2:0]             up_pair;
  logic [2:0]             down_pair;
  logic [2:0]             next_pair;

  function automatic logic [19:0] larger(input logic [19:0] a, input logic [19:0] b);
    return (a > b) ? a : b;
  endfunction

  // ACTIVE SET
  // The down limit T[p] - H is loaded with the set, so the decision compares
  // the window once per pair instead of adding H in the clk_sm cycle.
  always_ff @(posedge clk_sm) begin
    if (rst) begin
      for (int p = 0; p < 8; p++) begin
        thresh[p] <= 20'((p + 1) * 131072 - 1);
        recip[p] <= 18'(16384 / (p + 1));
        down_limit[p] <= 20'((p + 1) * 131072 - 1 - 2048);
        down_possible[p] <= 1'b1;
      end
      lane_enable <= '0;
    end else if (apply_set) begin
      thresh <= shadow_thresh;
      recip <= shadow_recip;
      lane_enable <= shadow_lane_enable;
      for (int p = 0; p < 8; p++) begin
        down_limit[p] <= shadow_thresh[p] - shadow_hyst;
        down_possible[p] <= (shadow_thresh[p] >= shadow_hyst);
      end
    end
  end

  // GROUP MAXIMA
  // No reset here, because the lanes clear their group maxima in reset and
  // every clk_sm edge reloads these registers.
  always_ff @(posedge clk_sm) begin
    group_held <= group_max;
  end

  // WINDOW MAXIMUM
  always_comb begin
    lane_values = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_values[l] = group_held[l];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_level1[i] = larger(lane_values[2*i], lane_values[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      lane_level2[i] = larger(lane_level1[2*i], lane_level1[2*i+1]);
    end
    newest = larger(lane_level2[0], lane_level2[1]);
  end

  // history_max is the largest of the seven previous group maxima, kept in a
  // register of its own to take the history tree out of the decision path.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      history_level1[i] = larger(history[2*i], history[2*i+1]);
    end
    history_older = larger(larger(history_level1[0], history_level1[1]), history_level1[2]);
  end

  assign window = larger(newest, history_max);

  // DECISION
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      fits[p] = (window <= thresh[p]);
      fits_down[p] = down_possible[p] & (window <= down_limit[p]);
    end
  end

  always_comb begin
    up_pair = 3'd7;
    down_pair = 3'd7;
    for (int p = 7; p >= 0; p--) begin
      if (fits[p]) begin
        up_pair = 3'(p);
      end
      if (fits_down[p]) begin
        down_pair = 3'(p);
      end
    end
  end

  always_comb begin
    if (!fits[rail_code]) begin
      next_pair = up_pair;
    end else if (down_pair < rail_code) begin
      next_pair = down_pair;
    end else begin
      next_pair = rail_code;
    end
  end

  // PAIR AND RECIPROCAL
  always_ff @(posedge clk_sm) begin
    if (rst) begin
      rail_code <= 3'd7;
      history <= '0;
      history_max <= '0;
    end else begin
      rail_code <= next_pair;
      history <= {history[5:0], newest};
      history_max <= larger(newest, history_older);
    end
  end

  // Each lane gets its own copy of the pair and reciprocal, placed near the
  // lane, because the lanes sample them within one clk_core cycle of the edge.
  // The copies have no reset, which keeps the reset fan-out off this short
  // path. No lane holds a valid sample before the first decision loads them.
  always_ff @(posedge clk_sm) begin
    for (int l = 0; l < LANES; l++) begin
      lane_pair[l] <= next_pair;
      lane_recip[l] <= recip[next_pair];
    end
  end

endmodule
