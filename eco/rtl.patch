--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -53,6 +53,7 @@
   logic [63:0]      fetched_word;
   logic [7:0]       bus_reset_age;
   logic             bus_reset_settled;
+  logic             table_addr_valid;  // TBL_ADDR written since hresetn
   logic [5:0]       word_index;
   logic [2:0]       reg_index;
   logic             in_page;
@@ -174,7 +175,7 @@
                       | (access_write & (is_shadow | is_commit) & commit_busy)
                       | (access_write & is_staging & table_busy)
                       | (needs_core & core_reset_sync)
-                      | (access_table_read & (table_busy | commit_busy | !idle_padded[table_lane]));
+                      | (access_table_read & (!table_addr_valid | table_busy | commit_busy | !idle_padded[table_lane]));
 
   // SHADOW SET AND STAGING
   // These registers have no reset. Software writes every field before a
@@ -211,6 +212,17 @@
 
   assign table_word = {wdata_hi, wdata_lo};
 
+  // The staged lane and address keep their value through hresetn, but a
+  // table read takes them only after a TBL_ADDR write since the release,
+  // so a read never starts from an undefined lane.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      table_addr_valid <= 1'b0;
+    end else if (write_enable && is_table_addr) begin
+      table_addr_valid <= 1'b1;
+    end
+  end
+
   // REQUESTS
   // A post whose data phase ends OKAY in the first cycle of hresetn still
   // sets its request, because the master has seen it answered.
