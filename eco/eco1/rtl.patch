ECO 1 (release 1.1), RTL: OVERFLOW_COUNT stops at 0xFFFF, IDCODE version 0x3.
Applied by make (eco/eco1.mk) to a copy under build/eco1/src; rtl/ itself
stays release 1.0's.

--- a/rtl/gregale_pkg.sv
+++ b/rtl/gregale_pkg.sv
@@ -54,6 +54,7 @@
   localparam logic [11:0] REG_HIST_BASE = 12'h400;
 
   localparam logic [15:0] CHIP_ID = 16'h0A51;
-  localparam logic [31:0] JTAG_IDCODE = 32'h2A7C_E0F1;
+  // IDCODE version (bits 31:28): 0x2 in release 1.0, 0x3 from release 1.1
+  localparam logic [31:0] JTAG_IDCODE = 32'h3A7C_E0F1;
 
 endpackage
--- a/rtl/gregale_rx.sv
+++ b/rtl/gregale_rx.sv
@@ -1,6 +1,8 @@
 // Input side of the chip. We capture the bus on ev_clk and write it into a
 // 16-entry asynchronous FIFO, and count the words lost at a full FIFO in a
 // Gray-coded counter that the core reads through per-bit synchronisers.
+// From release 1.1 the count stops at 0xFFFF, as the histogram bins do,
+// and only reset clears it; release 1.0 wrapped to zero.
 // A 15-bit time base follows the sensor's timestamps on ev_clk and reaches
 // the core as a whole snapshot under a toggle request and acknowledge.
 module gregale_rx (
@@ -78,12 +80,16 @@
   );
 
   // Overflow counter
+  // The count stops at 0xFFFF: its Gray code, 0x8000, takes no further
+  // step, so the synchronised copy in the core never wraps either.
+  localparam logic [15:0] OVERFLOW_GRAY_FULL = 16'h8000;
+
   assign overflow_binary_next = gray_to_binary(overflow_gray) + 16'd1;
 
   always_ff @(posedge ev_clk or negedge ev_rst_n) begin
     if (!ev_rst_n) begin
       overflow_gray <= '0;
-    end else if (word_lost) begin
+    end else if (word_lost && overflow_gray != OVERFLOW_GRAY_FULL) begin
       overflow_gray <= overflow_binary_next ^ (overflow_binary_next >> 1);
     end
   end
