ECO 1 (release 1.1), testbench: IDCODE version 0x3, OVERFLOW_COUNT held at
0xFFFF, and the overflow_stop run that loses more than 65,536 words.
Applied by make (eco/eco1.mk) to a copy under build/eco1/src.

--- a/tb/gregale_tb.sv
+++ b/tb/gregale_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE = 32'h2A7C_E0F1;
+  localparam logic [31:0] IDCODE = 32'h3A7C_E0F1;
 
   // Pins
   wire ev_clk;
@@ -529,6 +529,7 @@
         if (special_wait > 0) special_wait--;
         if (scrub_traffic) scrub_event();
         else if (config_traffic) config_word();
+        else if (block_traffic) block_event();
         else if (traffic_on) make_event();
         else idle();
       end
@@ -1191,6 +1192,85 @@
     settle_stream();
   endtask
 
+  // Words lost at a full input FIFO, past the 16-bit count. ev_clk runs at
+  // 2.5 ns, which still leaves DRIVE_DELAY inside its cycle, and about 70%
+  // of the words are lost. The scrub then gets no empty slot, so the events
+  // stay in one 8 x 8 block whose entries are renewed long before they
+  // reach 2^14 ticks. An entry elsewhere would alias after 2^15 ticks and
+  // change a class.
+  localparam int BLOCK_ROW = 60;
+  localparam int BLOCK_COLUMN = 28;
+  localparam int BLOCK_SIZE = 8;
+
+  bit block_traffic = 1'b0;
+
+  function automatic void block_event();
+    longint stamp = ev_cycle + 1;
+    int row = BLOCK_ROW + $urandom_range(0, BLOCK_SIZE - 1);
+    int column = BLOCK_COLUMN + $urandom_range(0, BLOCK_SIZE - 1);
+    send({1'b0, 7'(row), 6'(column), stamp[15:0]}, stamp);
+  endfunction
+
+  // Block traffic at full input rate until the bench has seen the given
+  // number of words lost to overflow, then OVERFLOW_COUNT once the input is
+  // quiet
+  task automatic lose_words(input longint target);
+    disturbance = OVERFLOW;
+    block_traffic = 1'b1;
+    while (overflow_lost < target) wait_ev(256);
+    block_traffic = 1'b0;
+    disturbance = QUIET;
+    wait_core(40);
+    overflow_readback = -1;
+    read_word(12'h01A);
+    wait_special();
+    wait_core(80);
+    $display("overflow_stop: %0d words lost by %0.1f ns, OVERFLOW_COUNT %h", overflow_lost, $realtime, overflow_readback);
+    if (overflow_readback != 'hFFFF) fail($sformatf("OVERFLOW_COUNT reads %h after %0d lost words, expected ffff",
+                                                    overflow_readback, overflow_lost));
+  endtask
+
+  task automatic run_overflow_stop();
+    localparam int QUIET_TICKS = 3000;
+    realtime fast_start;
+    longint classes_before [3];
+
+    start_up();
+    configure();
+    drain();
+
+    // Past 65,536 lost words, then more with the count held
+    ev_period = 2.5;
+    fast_start = $realtime;
+    lose_words(65600);
+    lose_words(overflow_lost + 3000);
+    $display("overflow_stop: %0.1f ns at ev_clk 2.5 ns", $realtime - fast_start);
+
+    // Quiet stream at the specified rate, every word checked
+    ev_period = 10.0;
+    wait_ev(4);
+    classes_before = classes_seen;
+    traffic_on = 1'b1;
+    wait_ev(QUIET_TICKS);
+    traffic_on = 1'b0;
+    read_counters();
+    drain();
+    settle_stream();
+    $display("overflow_stop: quiet stream gave %0d signal, %0d afterpulse, %0d crosstalk",
+             classes_seen[0] - classes_before[0], classes_seen[1] - classes_before[1], classes_seen[2] - classes_before[2]);
+    for (int k = 0; k < 3; k++) if (classes_seen[k] == classes_before[k]) fail($sformatf("no event of class %0d in the quiet stream", k));
+    if (overflow_readback != 'hFFFF) fail($sformatf("OVERFLOW_COUNT reads %h after the quiet stream, expected ffff", overflow_readback));
+
+    // rst_n alone clears the count
+    pulse_rst();
+    await_clear();
+    overflow_readback = -1;
+    read_word(12'h01A);
+    drain();
+    settle_stream();
+    if (overflow_readback != 0) fail($sformatf("OVERFLOW_COUNT reads %h after rst_n, expected 0", overflow_readback));
+  endtask
+
   task automatic run_flush();
     longint stop_cycle;
     start_up();
@@ -2022,6 +2102,7 @@
       "flush": watchdog_ns = 1.2e7;
       "scrub_clear": watchdog_ns = 1.5e6;
       "scrub_worst": watchdog_ns = 1.4e6;
+      "overflow_stop": watchdog_ns = 6.0e5;
       default: watchdog_ns = 1.0e6;
     endcase
 
@@ -2048,6 +2129,7 @@
       "scrub_worst": run_scrub_worst();
       "scrub_config": run_scrub_config();
       "saturate": run_saturate();
+      "overflow_stop": run_overflow_stop();
       "flush": run_flush();
       "reset": run_reset();
       "tap": run_tap();
--- a/tb/gregale_tb_model.sv
+++ b/tb/gregale_tb_model.sv
@@ -199,7 +199,8 @@
       high = cycle_high;
     end
     else if (is_counter_high(address)) value = holding;
-    else if (address == 12'h01A) value = overflow_lost % 65536;
+    // OVERFLOW_COUNT stops at 0xFFFF from release 1.1
+    else if (address == 12'h01A) value = overflow_lost < 65535 ? overflow_lost : 65535;
     else if (address >= 12'h100 && address < 12'h100 + BINS - 1) value = own_edge[address - 12'h100];
     else if (address >= 12'h180 && address < 12'h180 + BINS - 1) value = nbr_edge[address - 12'h180];
     else if (address >= 12'h200 && address < 12'h200 + BINS) value = ap_kernel[address - 12'h200];
