ECO 1 (release 1.1), netlist benches of the own checks: IDCODE version 0x3.
Applied by make (eco/eco1.mk) to a copy under build/eco1/src.

--- a/tests/four_state_tb.sv
+++ b/tests/four_state_tb.sv
@@ -6,7 +6,7 @@
   localparam real CORE_HALF = 4.3475;
   localparam real EV_HALF = 5.0;
   localparam real TCK_HALF = 20.0;
-  localparam logic [31:0] IDCODE = 32'h2A7C_E0F1;
+  localparam logic [31:0] IDCODE = 32'h3A7C_E0F1;
 
   logic clk_core = 1'b0;
   logic ev_clk = 1'b0;
--- a/tests/mbist_tap_tb.sv
+++ b/tests/mbist_tap_tb.sv
@@ -8,7 +8,7 @@
   localparam real CORE_HALF = 4.3475;
   localparam real EV_HALF = 5.0;
   localparam real TCK_HALF = 20.0;
-  localparam logic [31:0] IDCODE = 32'h2A7C_E0F1;
+  localparam logic [31:0] IDCODE = 32'h3A7C_E0F1;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
