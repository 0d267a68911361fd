Respin: sticky saturation flag of each lane

--- a/rtl/lane/asp_lane.sv
+++ b/rtl/lane/asp_lane.sv
@@ -43,12 +43,16 @@
   logic out_first_q;
   logic [31:0] out_data_q;
 
-  // The spare input flops wait for the respin to use them.
+  // The second spare input flop waits for a later change.
   /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic [1:0] spare_in_q;
   /* verilator lint_on UNUSEDSIGNAL */
   (* keep *) logic [1:0] spare_out_q;
-  logic [1:0] spare_low;
+  logic spare_low;
+
+  // Saturation flag
+  logic saturation_clear;
+  logic saturation_flag;
 
   // Static control copies
   logic [12:0] inverse_station;
@@ -157,10 +161,8 @@
   logic signed [15:0] rotated_i;
   logic signed [15:0] rotated_q;
 
-  // The saturation event drives nothing until the respin adds its sticky flag.
-  /* verilator lint_off UNUSEDSIGNAL */
+  // The saturation event sets the sticky flag.
   (* keep *) logic sat_event;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   // register every port beside its pin
   always_ff @(posedge clk) begin
@@ -177,16 +179,13 @@
     coef_c_q <= coef_c;
     k_limit_q <= k_limit;
     spare_in_q <= spare_in;
-    spare_out_q <= spare_low;
+    spare_out_q[0] <= saturation_flag;
+    spare_out_q[1] <= spare_low;
   end
 
-  // The spare output flops take their D from tie cells, which the respin reconnects.
-  asp_tie_lo u_spare_low0 (
-    .low(spare_low[0])
-  );
-
+  // The second spare output flop takes its D from a tie cell.
   asp_tie_lo u_spare_low1 (
-    .low(spare_low[1])
+    .low(spare_low)
   );
 
   assign spare_out = spare_out_q;
@@ -675,6 +674,20 @@
   // flag a saturated narrowing
   assign sat_event = step && inverse_q && stage_valid[2] && (inverse_saturated_i || inverse_saturated_q);
 
+  // Keep the saturation flag until the top clears it
+  // An event in the cycle of a clear wins, so no event is lost.
+  assign saturation_clear = spare_in_q[0];
+
+  always_ff @(posedge clk) begin
+    if (!reset_n_q) begin
+      saturation_flag <= 1'b0;
+    end else if (sat_event) begin
+      saturation_flag <= 1'b1;
+    end else if (saturation_clear) begin
+      saturation_flag <= 1'b0;
+    end
+  end
+
   asp_rotate_twiddle #(
     .WIDTH        (22),
     .FORWARD_WIDTH(17),
--- a/rtl/top/asp_reg_file.sv
+++ b/rtl/top/asp_reg_file.sv
@@ -24,7 +24,9 @@
   input  logic         stat_held,
   input  logic         stat_late_set,
   input  logic [3:0]   stat_step,
-  input  logic [2:0]   stat_phase
+  input  logic [2:0]   stat_phase,
+  input  logic [3:0]   saturation,
+  output logic [3:0]   saturation_clear
 );
 
   localparam logic [11:0] ID_OFFSET = 12'h000;
@@ -65,13 +67,11 @@
   logic               status_write;
   logic [31:0]        read_value;
 
-  // Keep the reserved decode for the saturation flags of the respin
-  // Both nets have no load in the base, and the keep attribute stops synthesis from
-  // removing them.
-  /* verilator lint_off UNUSEDSIGNAL */
+  // Keep the decode of the saturation flags
+  // The keep attribute holds both nets in the base too, where they have no load.
   (* keep *) logic reserved_read;
   (* keep *) logic reserved_write;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic [31:0]        saturation_read;
 
   // Register the synchronized clk reset
   // rst_n falls at any point of a cycle. Only this flop samples it, so the other flip-flops
@@ -140,6 +140,9 @@
   assign reserved_read = access && !write && address == SATURATION_OFFSET;
   assign reserved_write = access && write && address == SATURATION_OFFSET;
 
+  // Clear the flag of each lane whose bit is written 1
+  assign saturation_clear = {4{reserved_write}} & wdata[3:0];
+
   // Write the settings
   always_ff @(posedge clk) begin
     if (!reset_q) begin
@@ -230,12 +233,18 @@
     endcase
   end
 
+  // Add the saturation flags to the read value
+  // SATURATION reads zero from the address decode, so the flags join it behind the
+  // reserved decode. Bit 31 reads 1 so that software can tell the respin from the base,
+  // which reads 0 here.
+  assign saturation_read = {reserved_read, 27'd0, {4{reserved_read}} & saturation};
+
   // Answer the handshake
   // The response registers have no reset and load only while the acknowledge is low, so
   // they are stable whenever hclk can see the acknowledge high, across a clk reset too.
   always_ff @(posedge clk) begin
     if (access) begin
-      response_rdata <= read_value;
+      response_rdata <= read_value | saturation_read;
       response_error <= write && setting && settings_locked;
     end
   end
--- a/rtl/top/asp_regs.sv
+++ b/rtl/top/asp_regs.sv
@@ -37,7 +37,9 @@
   input  logic         stat_held,
   input  logic         stat_late_set,
   input  logic [3:0]   stat_step,
-  input  logic [2:0]   stat_phase
+  input  logic [2:0]   stat_phase,
+  input  logic [3:0]   saturation,
+  output logic [3:0]   saturation_clear
 );
 
   logic        hreset_n;
@@ -111,7 +113,9 @@
     .stat_held      (stat_held),
     .stat_late_set  (stat_late_set),
     .stat_step      (stat_step),
-    .stat_phase     (stat_phase)
+    .stat_phase     (stat_phase),
+    .saturation     (saturation),
+    .saturation_clear (saturation_clear)
   );
 
 endmodule
--- a/rtl/top/asp_top.sv
+++ b/rtl/top/asp_top.sv
@@ -57,6 +57,8 @@
   logic                stat_late_set;
   logic [3:0]          stat_step;
   logic [2:0]          stat_phase;
+  logic [3:0]          saturation;
+  logic [3:0]          saturation_clear;
 
   // step constants
   logic                derive_start;
@@ -186,7 +188,9 @@
     .stat_held      (stat_held),
     .stat_late_set  (stat_late_set),
     .stat_step      (stat_step),
-    .stat_phase     (stat_phase)
+    .stat_phase     (stat_phase),
+    .saturation     (saturation),
+    .saturation_clear (saturation_clear)
   );
 
   // step constants
@@ -347,15 +351,17 @@
 
   // four lanes
   for (genvar k = 0; k < 4; k++) begin : lane
-    // Spare ports are registered at both ends, so the respin only reconnects the outer
-    // D and Q of these flip-flops. Each input flip-flop has its own tie cell to stay a
-    // separate cell through synthesis.
-    logic [1:0] spare_low;
+    // Spare port 0 carries the lane's saturation flag out and its clear in, registered at
+    // both ends. The second input flip-flop keeps its own tie cell to stay a separate cell
+    // through synthesis.
+    logic spare_low;
     logic [1:0] spare_out;
     (* keep *) logic [1:0] spare_in_q;
     /* verilator lint_off UNUSEDSIGNAL */
     (* keep *) logic [1:0] spare_out_q;
     /* verilator lint_on UNUSEDSIGNAL */
+    logic flag_stage;
+    logic clear_stage;
 
     asp_staging #(
       .LANE (2'(k))
@@ -393,19 +399,26 @@
       .in_data      (lane_in_data[k])
     );
 
-    asp_tie_lo u_spare_low_0 (
-      .low (spare_low[0])
-    );
-
     asp_tie_lo u_spare_low_1 (
-      .low (spare_low[1])
+      .low (spare_low)
     );
 
     always_ff @(posedge clk) begin
-      spare_in_q <= spare_low;
+      spare_in_q[0] <= clear_stage;
+      spare_in_q[1] <= spare_low;
       spare_out_q <= spare_out;
     end
 
+    // Pipeline the flag and its clear
+    // A lane's port registers lie up to 450 um from the register block, too far for one
+    // cycle over x1 spare gates, so each path takes a register near its middle.
+    always_ff @(posedge clk) begin
+      flag_stage <= spare_out_q[0];
+      clear_stage <= saturation_clear[k];
+    end
+
+    assign saturation[k] = flag_stage;
+
     asp_lane u_lane (
       .clk       (clk),
       .rst_n     (lane_reset_two),
