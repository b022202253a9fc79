// rst_n in the middle of an MBIST run of gregale, through its pins, for RTL
// or a netlist
`timescale 1ns/1ps

module mbist_reset_tb;

  localparam real CORE_HALF = 4.3475;
  localparam real EV_HALF = 5.0;
  localparam real TCK_HALF = 20.0;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // rst_n at its minimum length, 4 cycles of ev_clk (and so more than 4
  // of clk_core), asserted 10 us into the 89 us March test and off both
  // clocks' edges.
  localparam real RESET_AT_NS = 10000.0;
  localparam real RESET_NS = 40.0;

  // The aborted answer needs no test, so it must come well before a whole
  // test and map clear (10,752 core cycles, 93 us) could have run.
  localparam real ABORT_TIMEOUT_NS = 20000.0;
  localparam real MBIST_TIMEOUT_NS = 250000.0;

  logic clk_core = 1'b0;
  logic ev_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b1;
  logic jtag_trst_n = 1'b1;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;

  wire out_clk;
  wire out_valid;
  wire [31:0] out_data;
  wire jtag_tdo;

  gregale dut (
    .ev_clk(ev_clk),
    .ev_valid(1'b0),
    .ev_data(30'd0),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_trst_n(jtag_trst_n)
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(EV_HALF) ev_clk = ~ev_clk;
  always #(TCK_HALF) jtag_tck = ~jtag_tck;

  int errors = 0;

  task automatic check(input string name, input logic ok, input string detail);
    if (ok === 1'b1) begin
      $display("ok   %s: %s", name, detail);
    end else begin
      $display("FAIL %s: %s", name, detail);
      errors++;
    end
  endtask

  // TAP access
  // TDO is launched on the rising edge, so each shifted bit is read
  // halfway through the high phase after the edge that shifted it.
  task automatic step(input logic tms, input logic tdi);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
  endtask

  task automatic scan(input bit instruction, input int length, input logic [11:0] data_in,
                      output logic [11:0] data_out);
    data_out = '0;
    step(1'b1, 1'b0);
    if (instruction) begin
      step(1'b1, 1'b0);
    end
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i]);
      #(TCK_HALF / 2);
      data_out[i] = jtag_tdo;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  logic [11:0] shifted;
  logic [11:0] status;

  task automatic request(input logic level);
    scan(1'b1, 4, {8'd0, IR_MBIST_CTRL}, shifted);
    scan(1'b0, 1, {11'd0, level}, shifted);
    scan(1'b1, 4, {8'd0, IR_MBIST_STATUS}, shifted);
  endtask

  task automatic read_status();
    scan(1'b0, 12, 12'd0, shifted);
    status = shifted;
  endtask

  // Polls MBIST_STATUS until done reaches the level, for at most timeout_ns
  task automatic await_done(input logic level, input real timeout_ns, output real waited);
    real started;
    started = $realtime;
    read_status();
    while (status[1] !== level && $realtime - started < timeout_ns) begin
      #1000;
      read_status();
    end
    waited = $realtime - started;
  endtask

  real waited;
  real released;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    #2;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (5) step(1'b1, 1'b0);
    step(1'b0, 1'b0);

    // A run under way
    request(1'b1);
    #(RESET_AT_NS);
    read_status();
    check("running", status[1:0] === 2'b01, $sformatf("status %b before rst_n", status));

    // rst_n alone, the request still high
    #3.3;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    released = $realtime;
    $display("rst_n low for %.1f ns at %t", RESET_NS, released - RESET_NS);
    await_done(1'b1, ABORT_TIMEOUT_NS, waited);
    $display("done %.1f us after rst_n rose, status %b", ($realtime - released) / 1000.0, status);
    check("aborted", status === 12'b0000_0000_1011,
          $sformatf("status %b, expected request, done and aborted with no fail bit", status));

    request(1'b0);
    await_done(1'b0, 10000.0, waited);
    check("aborted_release", status === 12'd0, $sformatf("status %b after the request fell", status));

    // The next request gets a whole test, which passes
    request(1'b1);
    await_done(1'b1, MBIST_TIMEOUT_NS, waited);
    $display("MBIST done after %.1f us, status %b", waited / 1000.0, status);
    check("rerun", status === 12'b0000_0000_0111, $sformatf("status %b, expected a pass", status));
    request(1'b0);
    await_done(1'b0, 10000.0, waited);
    check("rerun_release", status === 12'd0, $sformatf("status %b after the request fell", status));

    if (errors == 0) begin
      $display("MBIST-RESET PASS");
    end else begin
      $display("MBIST-RESET FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(RESET_AT_NS + ABORT_TIMEOUT_NS + MBIST_TIMEOUT_NS + 50000.0);
    $display("MBIST-RESET FAIL: watchdog");
    $finish;
  end

endmodule
