Respin: read credits from 16 to 24

--- a/rtl/top/asp_credit_limit.sv
+++ b/rtl/top/asp_credit_limit.sv
@@ -4,7 +4,7 @@
   output logic [4:0] limit
 );
 
-  localparam logic [4:0] BASE_LIMIT = 5'd16;
+  localparam logic [4:0] LIMIT = 5'd24;
 
   logic [4:0] tie;
 
@@ -14,7 +14,7 @@
   (* keep *) logic [4:0] limit_q;
 
   for (genvar b = 0; b < 5; b++) begin : bit_tie
-    if (BASE_LIMIT[b]) begin : high
+    if (LIMIT[b]) begin : high
       asp_tie_hi u_tie (
         .high (tie[b])
       );
