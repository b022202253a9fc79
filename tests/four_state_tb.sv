// Four-state reset check of gregale at its pins, for RTL or a netlist
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF = 4.3475;
  localparam real EV_HALF = 5.0;
  localparam real TCK_HALF = 20.0;
  localparam logic [31:0] IDCODE = 32'h4A7C_E0F1;

  logic clk_core = 1'b0;
  logic ev_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b1;
  logic jtag_trst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic ev_valid = 1'b0;
  logic [29:0] ev_data = '0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;

  wire out_clk;
  wire out_valid;
  wire [31:0] out_data;
  wire jtag_tdo;

  gregale dut (
    .ev_clk(ev_clk),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_trst_n(jtag_trst_n)
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(EV_HALF) ev_clk = ~ev_clk;
  always #(TCK_HALF) jtag_tck = ~jtag_tck;

  // Checker
  // Every output is sampled each nanosecond once both resets have been low
  // for their minimum length. out_data counts as a control output only while
  // out_valid is low. Output words with unknown bits fail as well, because
  // the map is cleared before any word is scored.
  bit checking = 1'b0;
  int samples = 0;
  int unknown_valid = 0;
  int unknown_clk = 0;
  int unknown_tdo = 0;
  int unknown_idle_data = 0;
  int unknown_word = 0;
  int nonzero_idle_data = 0;
  int words = 0;
  int reported = 0;

  task automatic report_unknown(input string name);
    if (reported < 10) begin
      $display("UNKNOWN %s at %t: out_valid=%b out_clk=%b jtag_tdo=%b out_data=%h",
               name, $time, out_valid, out_clk, jtag_tdo, out_data);
    end
    reported++;
  endtask

  always #1 begin
    if (checking) begin
      samples++;
      if ($isunknown(out_valid)) begin
        unknown_valid++;
        report_unknown("out_valid");
      end
      if ($isunknown(out_clk)) begin
        unknown_clk++;
        report_unknown("out_clk");
      end
      if ($isunknown(jtag_tdo)) begin
        unknown_tdo++;
        report_unknown("jtag_tdo");
      end
      if (out_valid === 1'b0) begin
        if ($isunknown(out_data)) begin
          unknown_idle_data++;
          report_unknown("out_data");
        end else if (out_data !== 32'd0) begin
          nonzero_idle_data++;
        end
      end
    end
  end

  always @(negedge out_clk) begin
    if (checking && out_valid === 1'b1) begin
      words++;
      if ($isunknown(out_data)) begin
        unknown_word++;
      end
    end
  end

  // Stimulus
  task automatic send(input logic [29:0] word);
    @(negedge ev_clk);
    ev_valid = 1'b1;
    ev_data = word;
    @(negedge ev_clk);
    ev_valid = 1'b0;
    ev_data = '0;
  endtask

  task automatic tms_step(input logic tms, input logic tdi);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
  endtask

  logic [31:0] idcode_read;

  // IDCODE through the TAP, from Run-Test/Idle back to it. TDO is launched
  // on the rising edge, so the bit of each shift is read in the high phase
  // after that edge.
  task automatic read_idcode();
    tms_step(1'b1, 1'b0);
    tms_step(1'b0, 1'b0);
    tms_step(1'b0, 1'b0);
    for (int i = 0; i < 32; i++) begin
      tms_step(i == 31, 1'b0);
      @(posedge jtag_tck);
      #(TCK_HALF / 2);
      idcode_read[i] = jtag_tdo;
    end
    tms_step(1'b1, 1'b0);
    tms_step(1'b0, 1'b0);
  endtask

  task automatic traffic(input int count, input int base);
    for (int i = 0; i < count; i++) begin
      send({1'b0, 7'(base + 3 * i), 6'((5 * i) % 64), 16'(base * 64 + 97 * i)});
    end
    send({1'b1, 1'b1, 12'h000, 16'h0000});
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #2;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;

    // Minimum lengths: 4 cycles of each core-side clock and 2 of jtag_tck
    #100;
    checking = 1'b1;
    #100;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;

    // Words during the map clear are discarded, the rest come out.
    tms_step(1'b0, 1'b0);
    traffic(8, 10);
    read_idcode();
    #5000;
    traffic(24, 40);
    #1000;

    // Chip reset in mid-traffic, then more words
    fork
      traffic(16, 70);
      begin
        #60;
        rst_n = 1'b0;
        #60;
        rst_n = 1'b1;
      end
    join
    #5200;
    traffic(8, 100);
    #800;
    checking = 1'b0;

    $display("samples %0d, output words %0d, IDCODE read %h", samples, words, idcode_read);
    $display("unknown samples: out_valid %0d, out_clk %0d, jtag_tdo %0d, out_data while idle %0d",
             unknown_valid, unknown_clk, unknown_tdo, unknown_idle_data);
    $display("out_data nonzero while idle %0d, output words with unknown bits %0d",
             nonzero_idle_data, unknown_word);
    if (unknown_valid + unknown_clk + unknown_tdo + unknown_idle_data + unknown_word == 0
        && samples > 0 && words > 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
