diff --git a/tb/kettledrum_ref_pkg.sv b/tb/kettledrum_ref_pkg.sv
index 5e35435..7ff2b53 100644
--- a/tb/kettledrum_ref_pkg.sv
+++ b/tb/kettledrum_ref_pkg.sv
@@ -185,7 +185,7 @@ package kettledrum_ref_pkg;
 
     bit in_reset;
     int quiet_from;                   // first edge at which outputs must be quiet
-    int tail_until;                   // rail code may still show the reset code
+    int decide_from;                  // first clk_sm edge that decides after a core reset release
     int last_taken [LANES];
     bit idle [LANES];
     realtime idle_time [LANES];
@@ -221,7 +221,7 @@ package kettledrum_ref_pkg;
       window = '0;
       in_reset = 0;
       quiet_from = 0;
-      tail_until = -1;
+      decide_from = 0;
       for (int l = 0; l < LANES; l++) begin
         last_taken[l] = -1000;
         idle[l] = 1;
@@ -298,11 +298,11 @@ package kettledrum_ref_pkg;
       for (int l = 0; l < LANES; l++) last_taken[l] = -1000;
     endfunction
 
-    // The synchronizer and reset pipelines hide the exact release edge, so
-    // the rail code may keep the reset code for a few clk_sm edges.
+    // k is R, the first clk_core edge after rst_core_n rises. The scheduler
+    // is held until R+3, so a clk_sm edge up to there keeps pair 7.
     function void reset_release(int k);
       in_reset = 0;
-      tail_until = k + 24;
+      decide_from = k + 4;
     endfunction
 
     function bit dont_care(int k);
@@ -322,8 +322,7 @@ package kettledrum_ref_pkg;
       // SCHEDULER
       if (sm_edge && !in_reset) begin
         logic [2:0] chosen;
-        chosen = decide(window, pair, active);
-        if (k <= tail_until && rail_seen == 3'd7 && chosen != 3'd7 && pair == 3'd7) chosen = 3'd7;
+        chosen = (k < decide_from) ? 3'd7 : decide(window, pair, active);
         pair = chosen;
         recip = active.recip[chosen];
         for (int l = 0; l < LANES; l++) begin
diff --git a/tb/kettledrum_tb.sv b/tb/kettledrum_tb.sv
index 156be43..aed2f1f 100644
--- a/tb/kettledrum_tb.sv
+++ b/tb/kettledrum_tb.sv
@@ -32,7 +32,9 @@ module kettledrum_tb;
   logic [SCAN_CHAINS-1:0] scan_in = '0;
   wire [SCAN_CHAINS-1:0] scan_out;
 
-  assign hready = hreadyout;
+  logic other_ready = 1'b1;             // hreadyout of another slave in its data phase
+
+  assign hready = hreadyout & other_ready;
 
   kettledrum dut (
     .clk_core(clk_core),
@@ -282,7 +284,16 @@ module kettledrum_tb;
   int grid_broken_at = 1 << 30;         // first R+7+4n without a clk_sm edge
   bit first_take_pending [LANES];       // lane has shown no sample since the release
   int release_takes_checked = 0;
+  int disables_checked = 0;
   logic [LANES-1:0] offered [RING];     // bb_valid at each capture edge
+  logic [LANES-1:0] delivered [RING];   // ph_valid at each edge
+  bit sm_at [RING];                     // clk_sm edge at each edge
+  bit release_quiet = 0;                // nothing pending over the release and no request since
+  bit quiet_at_release = 0;
+  int release_write_case = -1;          // a write that both resets met: 1 pending at the release, 0 withdrawn
+  int first_decision_edge = -1;         // first clk_sm edge after R+3
+  bit disable_watch [LANES];            // lane disabled by a posted commit
+  int disable_posted [LANES];
   realtime rst_fall_time = 0;
   realtime rst_rise_time = 0;
 
@@ -378,6 +389,8 @@ module kettledrum_tb;
     if (rst_fall_pending && rst_fall_time <= edge_time) begin
       rst_fall_pending = 0;
       release_edge = -1000;
+      release_quiet = 0;
+      for (int l = 0; l < LANES; l++) disable_watch[l] = 0;
       reset_met_write = table_pending && !table_maybe;
       foreach (hyps[h]) if (hyps[h].slot_seen == '1) reset_met_write = 0;
       foreach (hyps[h]) hyps[h].reset_assert(k - 1, now);
@@ -391,15 +404,21 @@ module kettledrum_tb;
     end
     if (rst_rise_pending && rst_rise_time <= edge_time) begin
       rst_rise_pending = 0;
-      foreach (hyps[h]) hyps[h].reset_release(k - 1);
+      foreach (hyps[h]) hyps[h].reset_release(k);
       sm_check_from = k + 24;
       release_edge = k;
       release_held = reset_met_write && table_pending && !table_maybe && !table_met_bus_reset && hresetn === 1'b1;
+      release_quiet = !table_pending && !table_read_active;
+      if (release_write_case == 0) release_quiet = 1;
+      quiet_at_release = release_quiet;
+      first_decision_edge = -1;
       grid_broken_at = 1 << 30;
       for (int l = 0; l < LANES; l++) first_take_pending[l] = 1;
       note($sformatf("core reset released before edge R = %0d%s", k, release_held ? ", table write pending" : ""));
     end
     offered[k % RING] = valid_in;
+    delivered[k % RING] = ph_valid;
+    sm_at[k % RING] = sm_edge;
 
     // CLK_SM AFTER THE RELEASE
     if (release_edge >= 0 && !rst_fall_pending) begin
@@ -407,6 +426,14 @@ module kettledrum_tb;
       after = k - release_edge;
       if (after >= 4 && after <= 6 && sm_edge)
         fail($sformatf("rail_clk rose at R+%0d, before the first clk_sm edge R+7 after the core reset release", after));
+      if (after >= 4 && sm_edge && first_decision_edge < 0) first_decision_edge = k;
+
+      // With nothing pending the control gate closes after R+5 and stays
+      // closed until a bus request opens it.
+      if (after >= 7 && sm_edge && release_quiet)
+        fail($sformatf("clk_sm edge at R+%0d after a core reset release with nothing pending and no request since", after));
+      if (after == 7 && !sm_edge && release_write_case == 1)
+        fail("no clk_sm edge at R+7, though the table write was still pending at the core reset release");
       if (after >= 7 && k < grid_broken_at) begin
         if ((after - 7) % 4 == 0) begin
           if (!sm_edge) begin
@@ -588,6 +615,9 @@ module kettledrum_tb;
                      lane, c - release_edge, c - 1 - release_edge, hyps[0].enabled_at[lane] - release_edge));
     if (e < grid_broken_at && (e - release_edge - 7) % 4 != 0)
       fail($sformatf("lane %0d: commit applied at R+%0d, off the clk_sm edges R+7+4n of the release", lane, e - release_edge));
+    if (quiet_at_release && e != first_decision_edge)
+      fail($sformatf("lane %0d: first commit after a quiet core reset release applied at R+%0d, but rail_code left 7 at R+%0d",
+                     lane, e - release_edge, first_decision_edge - release_edge));
     release_takes_checked++;
     note($sformatf("lane %0d: first sample after the release taken at R+%0d = E+4, offered at E+3 and ignored, commit at clk_sm edge E = R+%0d%s",
                    lane, c - release_edge, e - release_edge, e < grid_broken_at ? " on the release's grid" : ""));
@@ -598,6 +628,24 @@ module kettledrum_tb;
     n = k % RING;
     for (int l = 0; l < LANES; l++) begin
       bit agree;
+
+      // A lane disabled by a commit at clk_sm edge E ignores bb_valid from
+      // E+4, so its first ignored sample after a taken one is four edges
+      // after a clk_sm edge.
+      if (disable_watch[l] && !hyps[0].in_reset) begin
+        int c;
+        c = k - LATENCY;
+        if (c > disable_posted[l] && offered[c % RING][l] && ph_valid[l] !== 1'b1) begin
+          disable_watch[l] = 0;
+          if (offered[(c - 1) % RING][l] && delivered[(k - 1) % RING][l] === 1'b1) begin
+            if (!sm_at[(c - 4) % RING])
+              fail($sformatf("lane %0d: disabled lane first ignored bb_valid at %0d, not at E+4 of a clk_sm edge E", l, c));
+            disables_checked++;
+            note($sformatf("lane %0d: disabled from capture edge %0d = E+4", l, c));
+          end
+        end
+      end
+
       agree = 1;
       foreach (hyps[h]) if (hyps[h].taken[n][l] != hyps[0].taken[n][l]) agree = 0;
       if (!agree) fifo_unsure[l] = 1;
@@ -650,8 +698,11 @@ module kettledrum_tb;
   bit staging_addr_known = 0;
   bit staging_lo_known = 0;
   bit staging_hi_known = 0;
-  logic [31:0] fetched_hi;
-  bit fetched_hi_known = 0;
+  logic [31:0] fetched_lo = '0;         // last fetched word, cleared by hresetn
+  logic [31:0] fetched_hi = '0;
+  bit fetched_lo_known = 1;
+  bit fetched_hi_known = 1;
+  int table_addr_state = 0;             // TBL_ADDR written since hresetn
   int commit_busy_state = 0;
   bit commit_timed = 0;
   int table_busy_state = 0;
@@ -764,14 +815,13 @@ module kettledrum_tb;
     if (size != 3'd2 || addr[1:0] != 2'b00 || !mapped(addr)) return 1;
     if (write && read_only(addr)) return 1;
     e = 0;
-    if (write && shadow_reg(addr)) e = or3(e, commit_busy_state);
-    // A COMMIT write of zero while busy is listed both as an ERROR and as a no-op.
-    if (write && addr == ADDR_COMMIT) e = or3(e, (wdata[1:0] == 2'b00 && commit_busy_state != 0) ? 2 : commit_busy_state);
+    if (write && (shadow_reg(addr) || addr == ADDR_COMMIT)) e = or3(e, commit_busy_state);
     if (write && staging_reg(addr)) e = or3(e, table_busy_now());
     if (addr == ADDR_COMMIT || addr == ADDR_TBL_WDATA_HI || addr == ADDR_TBL_RDATA_LO) e = or3(e, core_reset_state(hclk_next_rise));
     if (!write && addr == ADDR_TBL_RDATA_LO) begin
       int lane;
       e = or3(e, or3(table_busy_now(), commit_busy_state));
+      e = or3(e, table_addr_state == 2 ? 2 : int'(table_addr_state == 0));
       if (!staging_addr_known) e = or3(e, 2);
       else begin
         lane = int'(staging_addr[18:16]);
@@ -870,6 +920,8 @@ module kettledrum_tb;
         word_addr = staging_addr[9:0];
         known = table_known[lane][word_addr];
         want = table_word[lane][word_addr][31:0];
+        fetched_lo = value;
+        fetched_lo_known = 1;
         fetched_hi = table_word[lane][word_addr][63:32];
         fetched_hi_known = known;
       end
@@ -889,8 +941,15 @@ module kettledrum_tb;
   // WRITE EFFECTS
   function automatic void post_commit(logic [1:0] bits, bit maybe);
     if (bits == 2'b00) return;
+    release_quiet = 0;
     note($sformatf("commit %b posted%s, lanes %b hyst %0d T0 %0d T7 %0d R0 %0d R7 %0d", bits, maybe ? " (maybe)" : "", shadow.lane_en, shadow.hyst, shadow.thresh[0], shadow.thresh[7], shadow.recip[0], shadow.recip[7]));
     foreach (hyps[h]) hyps[h].post_commit(shadow, bits);
+    for (int l = 0; l < LANES; l++) begin
+      if (bits[0] && !shadow.lane_en[l] && hyps[0].enable[l]) begin
+        disable_watch[l] = 1;
+        disable_posted[l] = cycle;
+      end
+    end
     commit_busy_state = maybe ? 2 : 1;
     commit_post_time = $realtime;
     commit_done_seen = 0;
@@ -902,6 +961,7 @@ module kettledrum_tb;
 
   function automatic void post_table(bit maybe);
     note($sformatf("table write posted%s", maybe ? " (maybe)" : ""));
+    release_quiet = 0;
     table_pending = 1;
     table_maybe = maybe;
     table_touched = 1;
@@ -947,6 +1007,7 @@ module kettledrum_tb;
     end else if (addr == ADDR_TBL_ADDR) begin
       staging_addr = data & 32'h0007_03FF;
       staging_addr_known = !maybe;
+      table_addr_state = maybe ? or3(table_addr_state, 2) : 1;
     end else if (addr == ADDR_TBL_WDATA_LO) begin
       staging_lo = data;
       staging_lo_known = !maybe;
@@ -966,6 +1027,15 @@ module kettledrum_tb;
       @(posedge hclk);
       hclk_edges++;
       reset_at_edge = !hresetn;
+
+      // Every edge of hresetn clears the fetched word and the record of a TBL_ADDR write.
+      if (!hresetn) begin
+        fetched_lo = '0;
+        fetched_hi = '0;
+        fetched_lo_known = 1;
+        fetched_hi_known = 1;
+        table_addr_state = 0;
+      end
       #(HCLK_SAMPLE - 0.05);
       if (hclk_edges > 2) begin
         if (reset_at_edge || !bus_in_data) begin
@@ -1000,49 +1070,60 @@ module kettledrum_tb;
     hsize = 3'd2;
   endtask
 
-  // Starts a little after a drive point and ends at the drive point after
-  // the transfer. Only this process touches the bus, because Verilator
-  // copies a task with delays into every place that calls it.
-  task automatic bus_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
-                              input logic [2:0] size, input logic [1:0] trans, input bit select,
-                              output logic [31:0] rdata, output resp_e resp);
-    realtime address_time;
-    int expect_error;
-    int waits;
+  // One transfer as the master drives it.
+  typedef struct packed {
+    logic write;
+    logic [15:0] addr;
+    logic [31:0] wdata;
+    logic [2:0] size;
+    logic [1:0] trans;
+    logic select;
+  } transfer_t;
+
+  function automatic void address_drive(transfer_t t);
+    hsel = t.select;
+    haddr = t.addr;
+    htrans = t.trans;
+    hwrite = t.write;
+    hsize = t.size;
+  endfunction
+
+  // Called just before the hclk edge that ends an address phase.
+  function automatic bit address_sample(transfer_t t, output int expect_error, output realtime address_time);
     bit taken;
-    hsel = select;
-    haddr = addr;
-    htrans = trans;
-    hwrite = write;
-    hsize = size;
-    #(HCLK_SAMPLE - HCLK_DRIVE);
-    taken = select && trans[1] && hreadyout === 1'b1 && hresetn === 1'b1;
-    expect_error = taken ? error_expect(write, addr, size, wdata) : 0;
+    taken = t.select && t.trans[1] && hready === 1'b1 && hresetn === 1'b1;
+    expect_error = taken ? error_expect(t.write, t.addr, t.size, t.wdata) : 0;
     address_time = $realtime;
-    table_read_active = taken && !write && addr == ADDR_TBL_RDATA_LO;
+    table_read_active = taken && !t.write && t.addr == ADDR_TBL_RDATA_LO;
+    if (taken && !t.write && t.addr == ADDR_TBL_RDATA_LO) release_quiet = 0;
     if (commit_busy_state == 1) commit_busy_state = 2;
     if (table_busy_state == 1) table_busy_state = 2;
-    @(posedge hclk);
-    #(HCLK_DRIVE);
-    bus_idle_drive();
-    hwdata = write ? wdata : rnd();
+    return taken;
+  endfunction
+
+  // Runs from the drive point after the address edge to the sample point of
+  // the last data-phase cycle. in_reset marks a data phase that hresetn met
+  // in its first cycle.
+  task automatic data_phase(transfer_t t, output logic [31:0] rdata, output resp_e resp, output int waits,
+                            output bit in_reset);
+    string what;
+    what = $sformatf("%s of %h", t.write ? "write" : "read", t.addr);
+    hwdata = t.write ? t.wdata : rnd();
     rdata = '0;
-    resp = RESP_SKIPPED;
-    last_data_cycles = 0;
-    if (!taken) return;
-    bus_in_data = 1;
     waits = 0;
+    in_reset = 0;
+    bus_in_data = 1;
     forever begin
       #(HCLK_SAMPLE - HCLK_DRIVE);
       if (hresetn !== 1'b1) begin
-        resp = RESP_ABORT;
-        bus_in_data = 0;
-        table_read_active = 0;
-        if (write) write_effect(addr, wdata, 1);
-        if (!write && addr == ADDR_TBL_RDATA_LO) fetched_hi_known = 0;
-        @(posedge hclk);
-        #(HCLK_DRIVE);
-        return;
+        if (waits == 0) begin
+          if (hreadyout !== 1'b1 || hresp !== 1'b0)
+            fail($sformatf("hreadyout %b hresp %b on the %s in the first cycle of hresetn, expected OKAY", hreadyout, hresp, what));
+          in_reset = 1;
+          resp = RESP_OKAY;
+          rdata = hrdata;
+        end else resp = RESP_ABORT;
+        break;
       end
       if (hreadyout === 1'b1 && hresp === 1'b0) begin
         resp = RESP_OKAY;
@@ -1057,7 +1138,7 @@ module kettledrum_tb;
         break;
       end
       if (hreadyout === 1'b0 && hresp === 1'b0) begin
-        if (write || addr != ADDR_TBL_RDATA_LO) fail($sformatf("wait state on %s of %h", write ? "write" : "read", addr));
+        if (t.write || t.addr != ADDR_TBL_RDATA_LO) fail($sformatf("wait state on %s", what));
         waits++;
         if (waits > 12) fail("table read held hreadyout low for more than 12 cycles");
         @(posedge hclk);
@@ -1067,43 +1148,159 @@ module kettledrum_tb;
       fail($sformatf("illegal response hreadyout %b hresp %b", hreadyout, hresp));
     end
     bus_in_data = 0;
-    last_data_cycles = waits + (resp == RESP_ERROR ? 2 : 1);
+  endtask
 
+  // Bench state after a response, at the sample point of its last cycle.
+  function automatic void transfer_done(transfer_t t, int expect_error, realtime address_time,
+                                        logic [31:0] rdata, resp_e resp, int waits, bit in_reset);
+    string what;
+    what = $sformatf("%s of %h (size %0d)", t.write ? "write" : "read", t.addr, t.size);
     table_read_active = 0;
+    last_data_cycles = waits + (resp == RESP_ERROR ? 2 : 1);
+
+    // A table read under way is abandoned by hresetn.
+    if (resp == RESP_ABORT) return;
+
+    // Data phase in the first cycle of hresetn: the write takes effect
+    // unless it would have got ERROR, and a read returns the register.
+    if (in_reset) begin
+      okay_count++;
+      note($sformatf("%s answered OKAY in the first cycle of hresetn", what));
+      if (t.write && expect_error != 1) write_effect(t.addr, t.wdata, expect_error == 2);
+      if (!t.write && t.addr == ADDR_TBL_RDATA_LO) begin
+        if (fetched_lo_known && rdata !== fetched_lo)
+          fail($sformatf("TBL_RDATA_LO read in the first cycle of hresetn gave %h, last fetched word has %h", rdata, fetched_lo));
+      end else if (!t.write) check_read(t.addr, rdata);
+      if (commit_busy_state == 1) commit_busy_state = 2;
+      if (table_busy_state == 1) table_busy_state = 2;
+      return;
+    end
+
     if (resp == RESP_OKAY) okay_count++;
     else error_count++;
-    if (resp == RESP_ERROR) note($sformatf("ERROR on %s of %h", write ? "write" : "read", addr));
-    if (resp == RESP_OKAY && expect_error == 1)
-      fail($sformatf("%s of %h (size %0d) ended OKAY, expected ERROR", write ? "write" : "read", addr, size));
+    if (resp == RESP_ERROR) note($sformatf("ERROR on %s", what));
+    if (resp == RESP_OKAY && expect_error == 1) fail($sformatf("%s ended OKAY, expected ERROR", what));
     // A table read that meets a core reset ends with ERROR.
-    if (!write && addr == ADDR_TBL_RDATA_LO && core_reset_assert_time >= address_time) begin
+    if (!t.write && t.addr == ADDR_TBL_RDATA_LO && core_reset_assert_time >= address_time) begin
+      fetched_lo_known = 0;
       fetched_hi_known = 0;
       if (resp == RESP_ERROR) expect_error = 1;
     end
-    if (resp == RESP_ERROR && expect_error == 0)
-      fail($sformatf("%s of %h (size %0d) ended ERROR, expected OKAY", write ? "write" : "read", addr, size));
-    if (!write && addr == ADDR_TBL_RDATA_LO) begin
+    if (resp == RESP_ERROR && expect_error == 0) fail($sformatf("%s ended ERROR, expected OKAY", what));
+    if (!t.write && t.addr == ADDR_TBL_RDATA_LO) begin
       table_busy_state = or3(table_busy_state, 2);
       table_touched = 1;
     end
     if (resp == RESP_OKAY) begin
-      if (write) write_effect(addr, wdata, 0);
-      else check_read(addr, rdata);
+      if (t.write) write_effect(t.addr, t.wdata, 0);
+      else check_read(t.addr, rdata);
     end
+  endfunction
+
+  // Starts a little after a drive point and ends at the drive point after
+  // the last data phase. Only this process touches the bus, because a task
+  // with delays is copied by Verilator into every place that calls it.
+  // A chained transfer is driven as the next address phase during the data
+  // phase of the first, so it is taken at the edge that ends that data
+  // phase. other_waits puts a transfer to another slave first, whose data
+  // phase holds hready low while the first transfer's address is driven.
+  // reset_in_data drops hresetn in the first data-phase cycle.
+  task automatic bus_transfer(input transfer_t first, input bit chained, input transfer_t second,
+                              input int other_waits, input bit reset_in_data,
+                              output logic [31:0] rdata, output resp_e resp,
+                              output logic [31:0] second_rdata, output resp_e second_resp);
+    transfer_t current;
+    bit taken, second_taken;
+    int expect_error, second_expect;
+    realtime address_time, second_time;
+    logic [31:0] data;
+    resp_e outcome;
+    int waits;
+    bit in_reset;
+
+    rdata = '0;
+    resp = RESP_SKIPPED;
+    second_rdata = '0;
+    second_resp = RESP_SKIPPED;
+    second_taken = 0;
+    second_expect = 0;
+    second_time = 0;
+
+    if (other_waits > 0) begin
+      logic [31:0] r;
+      r = rnd();
+      hsel = 1'b0;
+      haddr = r[15:0];
+      htrans = 2'b10;
+      hwrite = r[16];
+      hsize = 3'd2;
+      @(posedge hclk);
+      #(HCLK_DRIVE);
+      other_ready = 1'b0;
+      address_drive(first);
+      repeat (other_waits) begin
+        #(HCLK_SAMPLE - HCLK_DRIVE);
+        if (hreadyout !== 1'b1 || hresp !== 1'b0)
+          fail($sformatf("hreadyout %b hresp %b while another slave holds hready low over an address phase to %h",
+                         hreadyout, hresp, first.addr));
+        @(posedge hclk);
+        #(HCLK_DRIVE);
+      end
+      other_ready = 1'b1;
+    end else address_drive(first);
+
+    #(HCLK_SAMPLE - HCLK_DRIVE);
+    taken = address_sample(first, expect_error, address_time);
     @(posedge hclk);
     #(HCLK_DRIVE);
+    if (reset_in_data && taken) bus_reset_assert();
+    current = first;
+    for (int n = 0; n < (chained ? 2 : 1); n++) begin
+      if (n == 0 && chained) address_drive(second);
+      else bus_idle_drive();
+      data = '0;
+      outcome = RESP_SKIPPED;
+      if (!taken) begin
+        hwdata = rnd();
+        last_data_cycles = 0;
+        if (n == 0 && chained) begin
+          #(HCLK_SAMPLE - HCLK_DRIVE);
+          second_taken = address_sample(second, second_expect, second_time);
+          @(posedge hclk);
+          #(HCLK_DRIVE);
+        end
+      end else begin
+        data_phase(current, data, outcome, waits, in_reset);
+        transfer_done(current, expect_error, address_time, data, outcome, waits, in_reset);
+        if (n == 0 && chained) second_taken = address_sample(second, second_expect, second_time);
+        @(posedge hclk);
+        #(HCLK_DRIVE);
+      end
+      if (n == 0) begin
+        rdata = data;
+        resp = outcome;
+      end else begin
+        second_rdata = data;
+        second_resp = outcome;
+      end
+      current = second;
+      taken = second_taken;
+      expect_error = second_expect;
+      address_time = second_time;
+    end
   endtask
 
   bit request_valid = 0;
   bit request_done = 0;
-  bit request_write;
-  logic [15:0] request_addr;
-  logic [31:0] request_wdata;
-  logic [2:0] request_size;
-  logic [1:0] request_trans;
-  bit request_select;
+  transfer_t request;
+  bit request_chained = 0;
+  transfer_t request_second;
+  int request_other_waits = 0;
+  bit request_reset = 0;
   logic [31:0] response_data;
   resp_e response;
+  logic [31:0] second_data;
+  resp_e second_response;
 
   initial begin
     forever begin
@@ -1111,8 +1308,8 @@ module kettledrum_tb;
       #(HCLK_DRIVE + 0.02);
       while (request_valid) begin
         request_valid = 0;
-        bus_transfer(request_write, request_addr, request_wdata, request_size, request_trans, request_select,
-                     response_data, response);
+        bus_transfer(request, request_chained, request_second, request_other_waits, request_reset,
+                     response_data, response, second_data, second_response);
         #0.02;
         request_done = 1;
         #0.01;
@@ -1123,15 +1320,13 @@ module kettledrum_tb;
   task automatic bus_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                             input logic [2:0] size, input logic [1:0] trans, input bit select,
                             output logic [31:0] rdata, output resp_e resp);
-    request_write = write;
-    request_addr = addr;
-    request_wdata = wdata;
-    request_size = size;
-    request_trans = trans;
-    request_select = select;
+    request = '{write: write, addr: addr, wdata: wdata, size: size, trans: trans, select: select};
     request_valid = 1;
     wait (request_done);
     request_done = 0;
+    request_chained = 0;
+    request_other_waits = 0;
+    request_reset = 0;
     rdata = response_data;
     resp = response;
   endtask
@@ -1198,6 +1393,38 @@ module kettledrum_tb;
     word = {high, low};
   endtask
 
+  // BUS SEQUENCES
+  task automatic other_slave_access(int waits, bit write, logic [15:0] addr, logic [31:0] wdata,
+                                    output logic [31:0] rdata, output resp_e resp);
+    request_other_waits = waits;
+    bus_access(write, addr, wdata, 3'd2, 2'b10, 1, rdata, resp);
+  endtask
+
+  task automatic chained_access(bit write, logic [15:0] addr, logic [31:0] wdata,
+                                bit next_write, logic [15:0] next_addr, logic [31:0] next_wdata,
+                                output logic [31:0] rdata, output resp_e resp,
+                                output logic [31:0] next_rdata, output resp_e next_resp);
+    request_chained = 1;
+    request_second = '{write: next_write, addr: next_addr, wdata: next_wdata, size: 3'd2, trans: 2'b10, select: 1'b1};
+    bus_access(write, addr, wdata, 3'd2, 2'b10, 1, rdata, resp);
+    next_rdata = second_data;
+    next_resp = second_response;
+  endtask
+
+  // A TBL_RDATA_LO read with no TBL_ADDR write since hresetn.
+  task automatic unaddressed_read(string when);
+    logic [31:0] data;
+    resp_e resp;
+    read_reg(ADDR_TBL_RDATA_LO, data, resp);
+    if (resp != RESP_ERROR || last_data_cycles != 2)
+      fail($sformatf("TBL_RDATA_LO read %s before a TBL_ADDR write ended %s after %0d cycles, expected a two-cycle ERROR",
+                     when, resp.name(), last_data_cycles));
+    read_reg(ADDR_STATUS, data, resp);
+    if (data[1] !== 1'b0) fail($sformatf("STATUS.table_busy set after the refused TBL_RDATA_LO read %s", when));
+    read_reg(ADDR_TBL_RDATA_HI, data, resp);
+    if (resp != RESP_OKAY || data !== 32'h0) fail($sformatf("TBL_RDATA_HI read %h %s, expected 0", data, when));
+  endtask
+
   task automatic core_wait(int count);
     repeat (count) @(posedge clk_core);
   endtask
@@ -1231,7 +1458,26 @@ module kettledrum_tb;
     if (commit_busy_state == 1) commit_busy_state = 2;
     if (table_busy_state == 1) table_busy_state = 2;
     if (table_pending) table_met_bus_reset = 1;
-    fetched_hi_known = 0;
+  endtask
+
+  // hresetn of 16 cycles from a drive point.
+  task automatic bus_reset_pulse();
+    bus_reset_assert();
+    hclk_wait(16);
+    hresetn = 1'b1;
+  endtask
+
+  // A transfer whose data phase is the first cycle of hresetn, then the
+  // rest of a reset of minimum length.
+  task automatic reset_transfer(bit write, logic [15:0] addr, logic [31:0] wdata,
+                                output logic [31:0] rdata, output resp_e resp);
+    request_reset = 1;
+    bus_access(write, addr, wdata, 3'd2, 2'b10, 1, rdata, resp);
+    if (hresetn !== 1'b0) fail($sformatf("transfer to %h for the first cycle of hresetn not taken", addr));
+    if (resp != RESP_OKAY)
+      fail($sformatf("%s of %h in the first cycle of hresetn ended %s, expected OKAY", write ? "write" : "read", addr, resp.name()));
+    hclk_wait(15);
+    hresetn = 1'b1;
   endtask
 
   // Core reset of its minimum length, asserted a quarter period after an edge.
@@ -1889,8 +2135,28 @@ module kettledrum_tb;
     resp_e resp;
     bit all_equal;
     logic [9:0] busy_word;
+    logic [31:0] value, next_data;
+    resp_e next_resp;
 
     bring_up();
+
+    // TABLE READ BEFORE ANY TBL_ADDR WRITE
+    unaddressed_read("after power-up");
+
+    // COMMIT WITH NEITHER BIT SET
+    wr(ADDR_COMMIT, 32'h2, resp);
+    if (resp != RESP_OKAY) fail("COMMIT of the saturation clear refused");
+    wr(ADDR_COMMIT, 32'h0, resp);
+    if (resp != RESP_ERROR || last_data_cycles != 2)
+      fail($sformatf("COMMIT write of zero while commit_busy ended %s, expected ERROR", resp.name()));
+    wr(ADDR_COMMIT, 32'hFFFF_FFFC, resp);
+    if (resp != RESP_ERROR) fail($sformatf("COMMIT write of FFFFFFFC while commit_busy ended %s, expected ERROR", resp.name()));
+    wait_status(0, 1'b0, 8, "commit_busy clear");
+    wr(ADDR_COMMIT, 32'h0, resp);
+    if (resp != RESP_OKAY) fail($sformatf("COMMIT write of zero with commit_busy clear ended %s, expected OKAY", resp.name()));
+    read_status(status);
+    if (status[0]) fail("COMMIT write of zero set commit_busy");
+
     bus_error_cases();
     register_readback();
 
@@ -1908,6 +2174,64 @@ module kettledrum_tb;
     busy_word = needed_words.size() > 0 ? needed_words[0] : {3'd0, scale(mag_of(alphabet_i[0], alphabet_q[0]), set.recip[0]).point};
     busy_word = {3'd0, scale(mag_of(alphabet_i[0], alphabet_q[0]), set.recip[0]).point};
     for (int l = 0; l < 8; l++) table_read(l, busy_word, word, resp);
+    if (resp != RESP_ERROR) fail("table read of a lane that does not exist was not refused");
+
+    // TABLE READ ONCE TBL_ADDR IS WRITTEN
+    wait_status(1, 1'b0, 20, "table_busy clear");
+    table_read(LANES - 1, busy_word, word, resp);
+    if (resp != RESP_OKAY) fail("table read of an idle lane after a TBL_ADDR write refused");
+    if (!table_known[LANES - 1][busy_word] || word !== table_word[LANES - 1][busy_word])
+      fail($sformatf("table read of lane %0d word %h gave %h", LANES - 1, busy_word, word));
+
+    // HREADY LOW FROM ANOTHER SLAVE
+    // The address phase to this slave is held while another slave's data
+    // phase keeps hready low, and must be taken once, when hready is high.
+    for (int waits = 1; waits <= 3; waits++) begin
+      other_slave_access(waits, 1, ADDR_ID, rnd(), data, resp);
+      if (resp != RESP_ERROR || last_data_cycles != 2)
+        fail($sformatf("write of ID after %0d cycles of hready low ended %s in %0d cycles, expected a two-cycle ERROR",
+                       waits, resp.name(), last_data_cycles));
+      value = rnd() & 32'hF_FFFF;
+      other_slave_access(waits, 1, ADDR_HYST, value, data, resp);
+      if (resp != RESP_OKAY) fail($sformatf("HYST write after %0d cycles of hready low ended %s", waits, resp.name()));
+      read_reg(ADDR_HYST, data, resp);
+      if (data !== value) fail($sformatf("HYST read %h after a write of %h behind hready low", data, value));
+    end
+    wait_status(1, 1'b0, 20, "table_busy clear");
+    write_reg(ADDR_TBL_ADDR, {13'h0, 3'(LANES - 1), 6'h0, busy_word});
+    other_slave_access(2, 0, ADDR_TBL_RDATA_LO, 32'h0, data, resp);
+    if (resp != RESP_OKAY || data !== table_word[LANES - 1][busy_word][31:0])
+      fail($sformatf("table read behind hready low ended %s with %h", resp.name(), data));
+
+    // NEW TRANSFER IN THE SECOND CYCLE OF AN ERROR
+    chained_access(1, ADDR_ID, rnd(), 0, ADDR_HYST, 32'h0, data, resp, next_data, next_resp);
+    if (resp != RESP_ERROR || next_resp != RESP_OKAY || next_data !== value)
+      fail($sformatf("HYST read behind an ERROR ended %s with %h, expected OKAY with %h", next_resp.name(), next_data, value));
+    value = rnd() & 32'hF_FFFF;
+    chained_access(1, 16'h0800, rnd(), 1, ADDR_HYST, value, data, resp, next_data, next_resp);
+    if (resp != RESP_ERROR || next_resp != RESP_OKAY)
+      fail($sformatf("HYST write behind an ERROR ended %s, expected OKAY", next_resp.name()));
+    read_reg(ADDR_HYST, data, resp);
+    if (data !== value) fail($sformatf("HYST read %h after a write of %h behind an ERROR", data, value));
+    chained_access(0, 16'h0060, 32'h0, 1, ADDR_ID, rnd(), data, resp, next_data, next_resp);
+    if (resp != RESP_ERROR || next_resp != RESP_ERROR || last_data_cycles != 2)
+      fail($sformatf("write of ID behind an ERROR ended %s, expected a two-cycle ERROR", next_resp.name()));
+
+    // NEW TRANSFER IN THE LAST CYCLE OF A TABLE READ
+    wait_status(1, 1'b0, 20, "table_busy clear");
+    write_reg(ADDR_TBL_ADDR, {13'h0, 3'(LANES - 2), 6'h0, busy_word});
+    chained_access(0, ADDR_TBL_RDATA_LO, 32'h0, 0, ADDR_TBL_RDATA_HI, 32'h0, data, resp, next_data, next_resp);
+    if (resp != RESP_OKAY || next_resp != RESP_OKAY || {next_data, data} !== table_word[LANES - 2][busy_word])
+      fail($sformatf("table read then TBL_RDATA_HI in its last cycle ended %s %s with %h, expected %h",
+                     resp.name(), next_resp.name(), {next_data, data}, table_word[LANES - 2][busy_word]));
+    wait_status(1, 1'b0, 20, "table_busy clear");
+    write_reg(ADDR_TBL_ADDR, {13'h0, 3'(LANES - 3), 6'h0, busy_word});
+    value = 32'(set.hyst);
+    chained_access(0, ADDR_TBL_RDATA_LO, 32'h0, 1, ADDR_HYST, value, data, resp, next_data, next_resp);
+    if (resp != RESP_OKAY || next_resp != RESP_OKAY || data !== table_word[LANES - 3][busy_word][31:0])
+      fail($sformatf("table read then HYST write in its last cycle ended %s %s", resp.name(), next_resp.name()));
+    read_reg(ADDR_HYST, data, resp);
+    if (data !== value) fail($sformatf("HYST read %h after a write of %h in the last cycle of a table read", data, value));
 
     // Write, then read of the same word while busy, then after.
     write_reg(ADDR_TBL_ADDR, {13'h0, 3'(LANES - 1), 6'h0, 10'h3FF});
@@ -1972,6 +2296,9 @@ module kettledrum_tb;
     resp_e resp;
     bit all_equal;
     logic [9:0] word_addr;
+    logic [31:0] value;
+    logic [63:0] word;
+    int takes;
 
     bring_up();
     set = reset_set();
@@ -2002,6 +2329,8 @@ module kettledrum_tb;
         // Accesses that need the core, while it is in reset.
         hclk_wait(4);
         read_reg(ADDR_STATUS, data, resp);
+        wr(ADDR_COMMIT, 32'h0, resp);
+        if (resp != RESP_ERROR) fail($sformatf("COMMIT write of zero during a core reset ended %s, expected ERROR", resp.name()));
         wr(ADDR_COMMIT, 32'h1, resp);
         read_reg(ADDR_TBL_RDATA_LO, data, resp);
         read_reg(ADDR_TBL_WDATA_HI, data, resp);
@@ -2016,6 +2345,20 @@ module kettledrum_tb;
     else wait_status(0, 1'b0, 8, "commit_busy clear");
     core_wait(400);
 
+    // CORE RESET ALONE, NOTHING PENDING
+    // The control gate closes after the release, so rail_code stays 7 until
+    // the commit opens it and leaves 7 at the clk_sm edge where it applies.
+    wait_status(1, 1'b0, 60, "table write applied before the second core reset");
+    lanes_alphabet('1, 0, alphabet_i.size() - 1, 100);
+    core_wait(20);
+    takes = release_takes_checked;
+    core_reset_pulse();
+    commit_after_release();
+    core_wait(200);
+    if (release_takes_checked == takes) fail("no first sample checked after the core reset with nothing pending");
+    lanes_alphabet('1, 0, alphabet_i.size() - 1, 95);
+    core_wait(200);
+
     // BUS RESET ALONE, WITH A COMMIT AND A TABLE WRITE ANSWERED BEFORE IT
     table_post(word_addr, make_word(word_addr, seed + 5));
     for (int p = 0; p < 8; p++) write_reg(ADDR_THRESH + 16'(4 * p), 32'(second.thresh[p]));
@@ -2058,6 +2401,70 @@ module kettledrum_tb;
     wait_core_ready();
     table_read(LANES - 1, word_addr, words[0], resp);
     if (resp != RESP_OKAY) fail("table read after the core reset refused");
+
+    // BUS RESET ALONE, THEN A TABLE READ BEFORE ANY TBL_ADDR WRITE
+    hclk_drive();
+    bus_reset_pulse();
+    unaddressed_read("after an hresetn alone");
+    wait_status(1, 1'b0, 20, "table_busy clear");
+    if (!table_known[LANES - 1][word_addr]) fail("no known table word to read back after the bus reset");
+    table_read(LANES - 1, word_addr, word, resp);
+    if (resp != RESP_OKAY || word !== table_word[LANES - 1][word_addr])
+      fail($sformatf("table read after hresetn and a TBL_ADDR write ended %s with %h, expected %h",
+                     resp.name(), word, table_word[LANES - 1][word_addr]));
+
+    // DATA PHASES IN THE FIRST CYCLE OF HRESETN
+    // A TBL_RDATA_LO read returns the last fetched word and starts no fetch.
+    reset_transfer(0, ADDR_TBL_RDATA_LO, 32'h0, data, resp);
+    if (data !== word[31:0]) fail($sformatf("TBL_RDATA_LO read in the first cycle of hresetn gave %h, expected %h", data, word[31:0]));
+    read_status(data);
+    if (data[1]) fail("STATUS.table_busy set after a TBL_RDATA_LO read in the first cycle of hresetn");
+    read_reg(ADDR_TBL_RDATA_HI, data, resp);
+    if (data !== 32'h0) fail($sformatf("TBL_RDATA_HI read %h after hresetn, expected 0", data));
+
+    // A write that would end OKAY takes effect, one that would get ERROR does not.
+    value = 32'h0_3C5A;
+    reset_transfer(1, ADDR_HYST, value, data, resp);
+    read_reg(ADDR_HYST, data, resp);
+    if (data !== value) fail($sformatf("HYST read %h after a write of %h in the first cycle of hresetn", data, value));
+    wr(ADDR_COMMIT, 32'h2, resp);
+    if (resp != RESP_OKAY) fail("COMMIT of the saturation clear refused");
+    reset_transfer(1, ADDR_HYST, 32'h0_0777, data, resp);
+    wait_status(0, 1'b0, 8, "commit_busy clear");
+    read_reg(ADDR_HYST, data, resp);
+    if (data !== value) fail($sformatf("HYST read %h after a write refused by commit_busy in the first cycle of hresetn, expected %h", data, value));
+    write_reg(ADDR_HYST, 32'(second.hyst));
+
+    // TBL_ADDR written there is staged but does not count for a table read.
+    wait_status(1, 1'b0, 20, "table_busy clear");
+    reset_transfer(1, ADDR_TBL_ADDR, {13'h0, 3'd2, 6'h0, word_addr}, data, resp);
+    read_reg(ADDR_TBL_ADDR, data, resp);
+    if (data !== {13'h0, 3'd2, 6'h0, word_addr}) fail($sformatf("TBL_ADDR read %h after a write in the first cycle of hresetn", data));
+    unaddressed_read("after a TBL_ADDR write in the first cycle of hresetn");
+    table_read(2, word_addr, word, resp);
+    if (resp != RESP_OKAY || word !== table_word[2][word_addr]) fail("table read of lane 2 after a new TBL_ADDR write");
+
+    // A COMMIT post there sets its request and the core applies it.
+    write_reg(ADDR_LANE_EN, 32'(lane_bit(0)));
+    reset_transfer(1, ADDR_COMMIT, 32'h1, data, resp);
+    wait_status(0, 1'b0, 8, "commit_busy clear after a COMMIT in the first cycle of hresetn");
+    core_wait(60);
+    read_status(data);
+    if (data[16]) fail("COMMIT posted in the first cycle of hresetn did not enable lane 0");
+    write_reg(ADDR_LANE_EN, 32'h0);
+    commit(2'b01);
+    wait_lanes_idle('1, 40);
+
+    // So does a TBL_WDATA_HI post, and the word reaches every copy.
+    word = make_word(10'h2D1, seed + 61);
+    wait_status(1, 1'b0, 20, "table_busy clear");
+    write_reg(ADDR_TBL_ADDR, 32'h2D1);
+    write_reg(ADDR_TBL_WDATA_LO, word[31:0]);
+    reset_transfer(1, ADDR_TBL_WDATA_HI, word[63:32], data, resp);
+    wait_status(1, 1'b0, 40, "table write posted in the first cycle of hresetn applied");
+    read_copies(10'h2D1, words, all_equal);
+    for (int l = 0; l < LANES; l++)
+      if (words[l] !== word) fail($sformatf("lane %0d table word %h after a post in the first cycle of hresetn, expected %h", l, words[l], word));
   endtask
 
   // RESETS ACROSS THE HANDSHAKES
@@ -2243,6 +2650,71 @@ module kettledrum_tb;
         core_wait(70);
       end
     end
+
+    // WITHDRAWAL AT B9
+    // A write held on lane 0 meets rst_core_n and then hresetn, and the core
+    // is released with R+2 half an hclk cycle before or after B9. The engine
+    // takes the request at R+4 from a two-flop synchronizer that sampled it
+    // at R+2, so the write is pending over the release in the first case
+    // only: then the first clk_sm edge is R+7, otherwise there is none.
+    for (int pending = 1; pending >= 0; pending--) begin
+      realtime b9, r2, b9_seen;
+      hclk_shift = 0.0;
+      write_reg(ADDR_LANE_EN, 32'(lane_bit(0)));
+      commit(2'b01);
+      lanes_alphabet(lane_bit(0), 0, 0, 100);
+      core_wait(80);
+      new_word = make_word(swept, seed * 1000 + 900 + pending);
+      table_post(swept, new_word);
+      core_wait(20);
+      hclk_drive();
+      core_reset_assert();
+      hclk_wait(4);
+      bus_reset_assert();
+      b9 = hclk_rises[$] + 9 * 2.5;
+      r2 = b9 + (pending ? -1.25 : 1.25);
+      fork
+        begin
+          hclk_wait(16);
+          hresetn = 1'b1;
+        end
+        begin
+          int low_edges;
+          low_edges = 0;
+          while (low_edges < 9) begin
+            @(posedge hclk);
+            if (!hresetn) low_edges++;
+          end
+          b9_seen = $realtime;
+        end
+        begin
+          // R is one period after edge x and R+2 three periods after it.
+          @(posedge clk_core);
+          while ($realtime + 3.5 * period < r2) @(posedge clk_core);
+          release_write_case = pending;
+          #(period * 0.25);
+          if ($realtime - core_reset_assert_time < 32 * period) fail("core reset before B9 shorter than 32 cycles");
+          core_reset_release();
+          note($sformatf("R+2 at %0.3f ns, B9 expected at %0.3f ns", $realtime + 2.75 * period, b9));
+        end
+      join
+      released = $realtime;
+      release_write_case = -1;
+      if (b9_seen < b9 - 0.01 || b9_seen > b9 + 0.01) fail($sformatf("B9 at %0.3f ns, expected %0.3f ns", b9_seen, b9));
+      hclk_drive();
+      wait_core_ready();
+      wait_table_settled(released, pending ? "write pending at the release" : "write withdrawn before the release");
+      sources_off();
+      write_reg(ADDR_LANE_EN, 32'h0);
+      commit(2'b01);
+      wait_lanes_idle('1, 40);
+      for (int l = 0; l < LANES; l++) table_known[l][swept] = 0;
+      read_copies(swept, words, all_equal);
+      for (int l = 0; l < LANES; l++)
+        if (words[l] !== old_words[l] && words[l] !== new_word)
+          fail($sformatf("lane %0d table word %h is neither old %h nor new %h after the B9 case", l, words[l], old_words[l], new_word));
+      for (int l = 0; l < LANES; l++) old_words[l] = words[l];
+    end
     $display("table copies split by both resets in %0d sweeps", split_count);
   endtask
 
@@ -2470,6 +2942,7 @@ module kettledrum_tb;
     $display("outputs checked %0d, without a written table word %0d, bus OKAY %0d ERROR %0d, hypotheses at most %0d",
              outputs_checked, outputs_unchecked, okay_count, error_count, hyps_peak);
     $display("first samples after a core reset release checked at E+4: %0d", release_takes_checked);
+    $display("lanes disabled by a commit checked at E+4: %0d", disables_checked);
     if (outputs_checked == 0) fail("no output was checked");
     finished = 1;
     $display("BENCH PASS");
diff --git a/tests/reset/first_read_tb.sv b/tests/reset/first_read_tb.sv
new file mode 100644
index 0000000..55366c6
--- /dev/null
+++ b/tests/reset/first_read_tb.sv
@@ -0,0 +1,232 @@
+// Four-state bus testbench: the first table read after power-up and after hresetn alone.
+`timescale 1ns/1ps
+module first_read_tb;
+
+  parameter int LANES = 5;
+  parameter int CHAINS = 4*LANES+4;
+  localparam real CORE_HALF = 0.357;   // clk_core at 714 ps
+  localparam real BUS_HALF = 1.25;     // hclk at 2.5 ns
+  localparam real SAMPLE_LEAD = 0.05;  // before each hclk rise
+  localparam int CORE_RESET_CYCLES = 32;
+  localparam int BUS_RESET_CYCLES = 16;
+  localparam int READ_WAIT_LIMIT = 12;
+  localparam int RESPONSE_LIMIT = 16;
+  localparam int QUIET_CYCLES = 16;
+  localparam realtime RUN_LIMIT = 2000.0;
+  localparam logic [15:0] TBL_ADDR = 16'h0080;
+  localparam logic [15:0] TBL_RDATA_LO = 16'h008C;
+  localparam logic [1:0] HTRANS_IDLE = 2'b00;
+  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
+
+  typedef enum {ERROR_RESPONSE, OKAY_AT_ONCE, OKAY_AFTER_FETCH} response_t;
+
+  logic                   clk_core = 1'b0;
+  logic                   hclk = 1'b0;
+  logic                   rst_core_n = 1'b0;
+  logic                   hresetn = 1'b0;
+  logic                   hsel = 1'b0;
+  logic [15:0]            haddr = '0;
+  logic [1:0]             htrans = HTRANS_IDLE;
+  logic                   hwrite = 1'b0;
+  logic [31:0]            hwdata = '0;
+  logic                   hready;
+  logic [16*LANES-1:0]    ph_a;
+  logic [16*LANES-1:0]    ph_b;
+  logic [LANES-1:0]       ph_valid;
+  logic [2:0]             rail_code;
+  logic                   rail_clk;
+  logic [31:0]            hrdata;
+  logic                   hreadyout;
+  logic                   hresp;
+  logic [CHAINS-1:0]      scan_out;
+
+  kettledrum dut (
+    .clk_core   (clk_core),
+    .rst_core_n (rst_core_n),
+    .bb_i       ('0),
+    .bb_q       ('0),
+    .bb_valid   ('0),
+    .ph_a       (ph_a),
+    .ph_b       (ph_b),
+    .ph_valid   (ph_valid),
+    .rail_code  (rail_code),
+    .rail_clk   (rail_clk),
+    .hclk       (hclk),
+    .hresetn    (hresetn),
+    .hsel       (hsel),
+    .haddr      (haddr),
+    .htrans     (htrans),
+    .hwrite     (hwrite),
+    .hsize      (3'd2),
+    .hwdata     (hwdata),
+    .hready     (hready),
+    .hrdata     (hrdata),
+    .hreadyout  (hreadyout),
+    .hresp      (hresp),
+    .clk_scan   (1'b0),
+    .scan_mode  (1'b0),
+    .scan_en    (1'b0),
+    .scan_in    ('0),
+    .scan_out   (scan_out)
+  );
+
+  // The only slave on the bus, so its own ready comes back as hready.
+  assign hready = hreadyout;
+
+  // CLOCKS
+  always #CORE_HALF clk_core = ~clk_core;
+  always #BUS_HALF hclk = ~hclk;
+
+  // POWER-UP RESETS
+  int core_edges = 0;
+  int bus_edges = 0;
+  bit core_reset_clear = 1'b0;
+  bit started_unknown;
+  always @(posedge clk_core) core_edges++;
+  always @(posedge hclk) bus_edges++;
+
+  initial begin
+    #0.001 started_unknown = $isunknown(rail_code);
+  end
+
+  initial begin
+    wait (core_edges == CORE_RESET_CYCLES);
+    @(negedge clk_core) rst_core_n = 1'b1;
+  end
+
+  initial begin
+    wait (bus_edges == BUS_RESET_CYCLES);
+    @(negedge hclk) hresetn = 1'b1;
+  end
+
+  // The table read must not meet core_reset, or it ends with ERROR for that
+  // reason alone. Edges R to R+4 on clk_core, then H to H+2 on hclk.
+  initial begin
+    wait (rst_core_n);
+    repeat (5) @(posedge clk_core);
+    repeat (3) @(posedge hclk);
+    core_reset_clear = 1'b1;
+  end
+
+  // UNKNOWN RESPONSE
+  bit released = 1'b0;
+  int cycles = 0;
+  int unknown_cycles = 0;
+
+  initial begin
+    wait (hresetn);
+    released = 1'b1;
+  end
+
+  always @(negedge hclk) begin
+    #(BUS_HALF - SAMPLE_LEAD);
+    if (released) begin
+      cycles++;
+      if ($isunknown({hreadyout, hresp})) begin
+        if (unknown_cycles < 10) begin
+          $display("UNKNOWN hreadyout %b hresp %b at %0.3f ns, hclk cycle %0d after the power-up release",
+                   hreadyout, hresp, $realtime, cycles);
+        end
+        unknown_cycles++;
+      end
+    end
+  end
+
+  // TRANSFERS
+  int first_read_misses = 0;
+  int table_read_misses = 0;
+
+  // Drives one single transfer from a falling edge of hclk and samples the
+  // response just before each rising edge until hreadyout is high.
+  task automatic transfer(input string name, input bit write, input logic [15:0] address,
+                          input logic [31:0] data, input response_t expected, output bit pass);
+    logic ready [1:RESPONSE_LIMIT];
+    logic response [1:RESPONSE_LIMIT];
+    int length = 0;
+    string seen = "";
+    string wanted;
+
+    hsel = 1'b1;
+    htrans = HTRANS_NONSEQ;
+    haddr = address;
+    hwrite = write;
+    @(negedge hclk);
+    hsel = 1'b0;
+    htrans = HTRANS_IDLE;
+    hwdata = data;
+
+    do begin
+      length++;
+      #(BUS_HALF - SAMPLE_LEAD);
+      ready[length] = hreadyout;
+      response[length] = hresp;
+      seen = {seen, $sformatf(" %b/%b", ready[length], response[length])};
+      if (ready[length] !== 1'b1) @(negedge hclk);
+    end while (ready[length] !== 1'b1 && length < RESPONSE_LIMIT);
+
+    case (expected)
+      ERROR_RESPONSE: begin
+        wanted = "ERROR, 0/1 then 1/1";
+        pass = length == 2 && ready[1] === 1'b0 && response[1] === 1'b1
+               && ready[2] === 1'b1 && response[2] === 1'b1;
+      end
+      OKAY_AT_ONCE: begin
+        wanted = "OKAY, 1/0";
+        pass = length == 1 && ready[1] === 1'b1 && response[1] === 1'b0;
+      end
+      default: begin
+        wanted = $sformatf("OKAY after 1 to %0d cycles of 0/0", READ_WAIT_LIMIT);
+        pass = length >= 2 && length <= READ_WAIT_LIMIT + 1 && ready[length] === 1'b1;
+        for (int cycle = 1; cycle <= length; cycle++) begin
+          if (response[cycle] !== 1'b0 || (cycle < length && ready[cycle] !== 1'b0)) pass = 1'b0;
+        end
+      end
+    endcase
+
+    $display("TRANSFER %0.3f ns %s: hreadyout/hresp%s", $realtime, name, seen);
+    if (!pass) $display("MISS %s: expected %s", name, wanted);
+  endtask
+
+  // Writes TBL_ADDR with lane 0 and address 0, then reads the word.
+  task automatic table_read(input string when);
+    bit pass;
+    @(negedge hclk);
+    transfer({when, " TBL_ADDR write"}, 1'b1, TBL_ADDR, 32'h0000_0000, OKAY_AT_ONCE, pass);
+    if (!pass) table_read_misses++;
+    @(negedge hclk);
+    transfer({when, " TBL_RDATA_LO read"}, 1'b0, TBL_RDATA_LO, '0, OKAY_AFTER_FETCH, pass);
+    if (!pass) table_read_misses++;
+  endtask
+
+  // SEQUENCE
+  initial begin
+    bit pass;
+
+    wait (hresetn && core_reset_clear);
+    @(negedge hclk);
+    transfer("power-up first TBL_RDATA_LO read", 1'b0, TBL_RDATA_LO, '0, ERROR_RESPONSE, pass);
+    if (!pass) first_read_misses++;
+    table_read("power-up");
+
+    repeat (QUIET_CYCLES) @(negedge hclk);
+    hresetn = 1'b0;
+    repeat (BUS_RESET_CYCLES) @(posedge hclk);
+    @(negedge hclk) hresetn = 1'b1;
+    transfer("hresetn first TBL_RDATA_LO read", 1'b0, TBL_RDATA_LO, '0, ERROR_RESPONSE, pass);
+    if (!pass) first_read_misses++;
+    table_read("hresetn");
+
+    repeat (QUIET_CYCLES) @(negedge hclk);
+    $display("RESULT first_read_misses %0d table_read_misses %0d unknown_cycles %0d cycles %0d started_unknown %0d",
+             first_read_misses, table_read_misses, unknown_cycles, cycles, started_unknown);
+    $finish;
+  end
+
+  // A hung sequence ends without a RESULT line.
+  initial begin
+    #RUN_LIMIT;
+    $display("TIMEOUT at %0.3f ns", $realtime);
+    $finish;
+  end
+
+endmodule
