diff -ru a/rtl/ptm_bank.sv b/rtl/ptm_bank.sv
--- a/rtl/ptm_bank.sv	2026-12-22 01:36:37.101447686 +0000
+++ b/rtl/ptm_bank.sv	2026-12-22 01:36:37.157749896 +0000
@@ -506,6 +506,7 @@
     .select_fill_good    (select_fill_good),
     .select_bad          (select_bad),
     .select_bad_way      (select_bad_way),
+    .select_error_read   (select_error_read),
     .write_entry         (write_entry),
     .write_good          (write_good),
     .write_age           (write_age),
diff -ru a/rtl/ptm_bank_write.sv b/rtl/ptm_bank_write.sv
--- a/rtl/ptm_bank_write.sv	2026-12-22 01:36:35.010325327 +0000
+++ b/rtl/ptm_bank_write.sv	2026-12-22 01:36:35.069653013 +0000
@@ -32,6 +32,7 @@
   input  logic                            select_fill_good,
   input  logic                            select_bad,
   input  logic [3:0]                      select_bad_way,
+  input  logic                            select_error_read,
 
   output logic [NUM_WAYS-1:0][WAY_W-1:0]  write_entry,
   output logic [NUM_WAYS-1:0]             write_good,
@@ -190,9 +191,12 @@
     history_age <= write_age;
   end
 
-  // error log: the first bad way seen, and a saturating count of ops that saw one
+  // error log: the first bad way seen, and a saturating count of ops that saw one.
+  // An error read takes the log at this edge and empties it, so the op behind
+  // it in ingress order, one edge later, starts a new log. A read and an op
+  // that found a bad way never stand in this stage together.
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (!reset_n || select_error_read) begin
       error_seen <= 1'b0;
       error_way <= '0;
       error_set <= '0;
