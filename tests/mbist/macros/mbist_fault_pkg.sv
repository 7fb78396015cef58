package mbist_fault_pkg;
  import kettledrum_ref_pkg::*;

  localparam int MAX_LANES = 8;

  // INJECTED FAULT
  // The bench sets it from its plusargs, and only the macro at its lane and macro index applies it.
  memory_fault_t fault = '{kind: FAULT_NONE, lane: -1, macro: -1, address: -1, bit_index: 0};
  bit fault_on = 1'b0;

  // MACRO INSTANCES
  int found [MAX_LANES][MBIST_MACROS];
  int unplaced = 0;                     // instances whose path names no lane or bank

  // OPERATIONS
  int operations [MAX_LANES][MBIST_MACROS];
  int writes [MAX_LANES][MBIST_MACROS];
  realtime first_edge [MAX_LANES][MBIST_MACROS];
  realtime last_edge [MAX_LANES][MBIST_MACROS];
  realtime lane_edge [MAX_LANES];       // last calibration operation of the lane
  int shared_edges [MAX_LANES];         // calibration operations on an edge that had one already
  int unknown_enables = 0;

  function automatic void clear_counts();
    for (int l = 0; l < MAX_LANES; l++) begin
      for (int m = 0; m < MBIST_MACROS; m++) begin
        operations[l][m] = 0;
        writes[l][m] = 0;
        first_edge[l][m] = -1.0;
        last_edge[l][m] = -1.0;
      end
      lane_edge[l] = -1.0;
      shared_edges[l] = 0;
    end
    unknown_enables = 0;
  endfunction

  function automatic bit index_after(string path, string key, output int value);
    value = -1;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        int j;
        j = i + key.len();
        value = 0;
        while (j < path.len() && path[j] >= "0" && path[j] <= "9") begin
          value = value * 10 + (path[j] - "0");
          j++;
        end
        return j > i + key.len() && j < path.len() && path[j] == "]";
      end
    end
    return 0;
  endfunction

  // Lane and macro of an instance: gen_lane[l] with gen_bank[b] for a bank, or the look-ahead macro.
  function automatic bit place_of(string path, bit lookahead, output int lane, output int macro);
    macro = MACRO_LOOKAHEAD;
    if (!index_after(path, "gen_lane[", lane) || lane >= MAX_LANES) return 0;
    if (lookahead) return 1;
    return index_after(path, "gen_bank[", macro) && macro < MACRO_LOOKAHEAD;
  endfunction

  function automatic void count(int lane, int macro, bit write, realtime now);
    if (lane < 0) return;
    if (operations[lane][macro] == 0) first_edge[lane][macro] = now;
    last_edge[lane][macro] = now;
    operations[lane][macro]++;
    if (write) writes[lane][macro]++;
    if (macro != MACRO_LOOKAHEAD) begin
      if (lane_edge[lane] == now) shared_edges[lane]++;
      lane_edge[lane] = now;
    end
  endfunction

  function automatic bit faulty(int lane, int macro, fault_kind_e kind);
    return fault_on && fault.kind == kind && fault.lane == lane && fault.macro == macro;
  endfunction

endpackage
