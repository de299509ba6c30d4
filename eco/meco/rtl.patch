Metal-only change, RTL: CONTROL bit 1 holds grant issue (doc/spec.rst, Metal-only change: grant hold). Applied on
top of the late change.
- tgen_config: the grant_hold bit, written with enable by a CONTROL write, reset to 0 and read back in bit 1. It is
  clocked by the ungated clock with a load enable, as the spare flop that implements it.
- tgen_grant_issue: while grant_hold is 1 the first-K window register loads zeros, one cycle late as it follows
  OVERCOMMIT. No entry is then picked, no pending bit or age is cleared and no idle entry is removed.
- tgen: the cfg_grant_hold connection.
Applied by make meco-src to the copy in build/tgen_meco/src with patch -p1, after eco/*.patch.

--- a/rtl/tgen.sv
+++ b/rtl/tgen.sv
@@ -42,6 +42,7 @@
   logic [1:0]  ring_status;
 
   logic        cfg_enable;
+  logic        cfg_grant_hold;
   logic [3:0]  cfg_overcommit;
   logic [7:0]  cfg_grant_window;
   logic [31:0] cfg_reuse_delay;
@@ -157,6 +158,7 @@
     .ring_read_data    (ring_read_data),
     .ring_status       (ring_status),
     .cfg_enable        (cfg_enable),
+    .cfg_grant_hold    (cfg_grant_hold),
     .cfg_overcommit    (cfg_overcommit),
     .cfg_grant_window  (cfg_grant_window),
     .cfg_reuse_delay   (cfg_reuse_delay),
@@ -262,6 +264,7 @@
     .core_reset     (core_reset),
     .scan_en        (scan_en),
     .cfg_overcommit (cfg_overcommit),
+    .cfg_grant_hold (cfg_grant_hold),
     .head_valid     (head_valid),
     .head_pending   (head_pending),
     .head_flow      (head_flow),
--- a/rtl/tgen_config.sv
+++ b/rtl/tgen_config.sv
@@ -10,6 +10,7 @@
   output logic [31:0] ring_read_data,
   output logic [1:0]  ring_status,
   output logic        cfg_enable,
+  output logic        cfg_grant_hold,
   output logic [3:0]  cfg_overcommit,
   output logic [7:0]  cfg_grant_window,
   output logic [31:0] cfg_reuse_delay,
@@ -114,7 +115,7 @@
     case (access_address)
       ADDRESS_CONTROL: begin
         write_control = access_write;
-        read_value = {31'd0, access_write ? access_data[0] : cfg_enable};
+        read_value = {30'd0, access_write ? access_data[1:0] : {cfg_grant_hold, cfg_enable}};
       end
       ADDRESS_OVERCOMMIT: begin
         write_overcommit = access_write && overcommit_in_range;
@@ -222,4 +223,13 @@
     end
   end
 
+  // grant hold on the ungated clock, as the spare flop that implements it
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      cfg_grant_hold <= 1'b0;
+    end else if (access_pending && write_control) begin
+      cfg_grant_hold <= access_data[1];
+    end
+  end
+
 endmodule
--- a/rtl/tgen_grant_issue.sv
+++ b/rtl/tgen_grant_issue.sv
@@ -7,6 +7,7 @@
   input  logic                        core_reset,
   input  logic                        scan_en,
   input  logic [3:0]                  cfg_overcommit,
+  input  logic                        cfg_grant_hold,
   input  logic [7:0]                  head_valid,
   input  logic [7:0]                  head_pending,
   input  logic [7:0][FLOW_BITS-1:0]   head_flow,
@@ -37,8 +38,9 @@
   logic                  cancel_picked;
 
   // the window follows the overcommit register one cycle late, which keeps the compare off the pick path
+  // a grant hold empties the window, so no pending bit is cleared and no entry is removed as idle
   always_ff @(posedge clk) begin
-    if (core_reset) begin
+    if (core_reset || cfg_grant_hold) begin
       window <= '0;
     end else begin
       for (int i = 0; i < 8; i++) begin
