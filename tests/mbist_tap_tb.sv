// TAP and MBIST of gregale through its pins, for RTL or a netlist.
// +fault_bank=N names the macro whose model carries a planted fault, so the
// run requires exactly that fail bit instead of a pass.
`timescale 1ns/1ps

module mbist_tap_tb;

  localparam real CORE_HALF = 4.3475;
  localparam real EV_HALF = 5.0;
  localparam real TCK_HALF = 20.0;
  localparam logic [31:0] IDCODE = 32'h4A7C_E0F1;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // March C- takes 10,240 cycles and the map clear 512, about 94 us.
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
  // TMS and TDI change on the falling edge. TDO is launched on the rising
  // edge, so the bit of each shift is read halfway through the high phase
  // that follows the edge that shifted it.
  task automatic step(input logic tms, input logic tdi);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
  endtask

  // From Run-Test/Idle through one shift of LENGTH bits back to Run-Test/Idle
  task automatic scan(input bit instruction, input int length, input logic [63:0] data_in,
                      output logic [63:0] data_out);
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

  logic [63:0] shifted;

  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    scan(1'b1, 4, {60'd0, code}, shifted);
    captured = shifted[3:0];
  endtask

  logic [11:0] status;

  task automatic read_status();
    scan(1'b0, 12, 64'd0, shifted);
    status = shifted[11:0];
  endtask

  // Test
  int fault_bank = -1;
  logic [7:0] expected_fail;
  logic [3:0] captured;
  logic [63:0] pattern;
  real started;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("fault_bank=%d", fault_bank));
    expected_fail = fault_bank >= 0 ? 8'(1 << fault_bank) : 8'd0;

    // Both resets at once, well past their minimum lengths
    #2;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (5) step(1'b1, 1'b0);
    step(1'b0, 1'b0);

    // IDCODE, selected in Test-Logic-Reset, then 8 bits of TDI behind it
    pattern = 64'h0000_0000_0000_00A5;
    scan(1'b0, 40, pattern, shifted);
    check("idcode", shifted[31:0] === IDCODE, $sformatf("read %h, expected %h", shifted[31:0], IDCODE));
    check("idcode_length", shifted[39:32] === 8'hA5, $sformatf("TDI came back as %h after 32 bits", shifted[39:32]));

    // BYPASS: one bit that captures 0
    load_instruction(IR_BYPASS, captured);
    check("ir_capture", captured === IR_CAPTURE, $sformatf("IR captured %b", captured));
    pattern = 64'h0000_0000_0000_B38D;
    scan(1'b0, 17, pattern, shifted);
    check("bypass", shifted[16:0] === {pattern[15:0], 1'b0},
          $sformatf("read %h, expected %h", shifted[16:0], {pattern[15:0], 1'b0}));

    // Status before any request
    load_instruction(IR_MBIST_STATUS, captured);
    read_status();
    check("status_idle", status === 12'd0, $sformatf("status %b", status));

    // MBIST request, then poll until done
    load_instruction(IR_MBIST_CTRL, captured);
    scan(1'b0, 1, 64'd1, shifted);
    load_instruction(IR_MBIST_STATUS, captured);
    started = $realtime;
    read_status();
    while (status[1] !== 1'b1 && $realtime - started < MBIST_TIMEOUT_NS) begin
      #2000;
      read_status();
    end
    $display("MBIST done after %.1f us, status %b", ($realtime - started) / 1000.0, status);
    check("mbist_done", status[1:0] === 2'b11, $sformatf("request %b, done %b", status[0], status[1]));
    check("mbist_aborted", status[3] === 1'b0, $sformatf("aborted %b", status[3]));
    check("mbist_fail_bits", status[11:4] === expected_fail,
          $sformatf("fail bits %b, expected %b", status[11:4], expected_fail));
    check("mbist_pass", status[2] === (expected_fail == 8'd0),
          $sformatf("pass %b, expected %b", status[2], expected_fail == 8'd0));

    // End of the handshake
    load_instruction(IR_MBIST_CTRL, captured);
    scan(1'b0, 1, 64'd0, shifted);
    load_instruction(IR_MBIST_STATUS, captured);
    started = $realtime;
    read_status();
    while (status[1] !== 1'b0 && $realtime - started < 10000.0) begin
      #1000;
      read_status();
    end
    check("mbist_release", status[1:0] === 2'b00, $sformatf("status %b after the request fell", status));

    if (errors == 0) begin
      $display("MBIST-TAP PASS");
    end else begin
      $display("MBIST-TAP FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(MBIST_TIMEOUT_NS + 50000.0);
    $display("MBIST-TAP FAIL: watchdog");
    $finish;
  end

endmodule
