// Miter of the BIST collar against a changed copy of it
// formal/collar_equiv.py writes the changed copy as module
// gregale_bist_collar_changed and proves with SymbiYosys that every output
// of the two is the same at every cycle after a first reset, with the same
// inputs, resets included.
module collar_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_write_port_b,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  input  logic [31:0] port_a_data,
  input  logic [31:0] port_b_dout
);

  localparam int WIDTH = 1 + 1 + 1 + 9 + 32 + 32 + 1 + 1 + 1 + 9 + 32 + 32 + 1;

  logic [WIDTH-1:0] outputs_rtl;
  logic [WIDTH-1:0] outputs_changed;

  gregale_bist_collar u_rtl (
    .clk, .rst_n, .bist_valid, .bist_write, .bist_read, .bist_write_port_b,
    .bist_addr, .bist_data, .bist_expect, .bist_clear, .port_a_data, .port_b_dout,
    .a_bist_men(outputs_rtl[0]),
    .a_bist_wen(outputs_rtl[1]),
    .a_bist_ren(outputs_rtl[2]),
    .a_bist_addr(outputs_rtl[11:3]),
    .a_bist_din(outputs_rtl[43:12]),
    .a_bist_mask(outputs_rtl[75:44]),
    .b_bist_men(outputs_rtl[76]),
    .b_bist_wen(outputs_rtl[77]),
    .b_bist_ren(outputs_rtl[78]),
    .b_bist_addr(outputs_rtl[87:79]),
    .b_bist_din(outputs_rtl[119:88]),
    .b_bist_mask(outputs_rtl[151:120]),
    .bist_fail(outputs_rtl[152])
  );

  gregale_bist_collar_changed u_changed (
    .clk, .rst_n, .bist_valid, .bist_write, .bist_read, .bist_write_port_b,
    .bist_addr, .bist_data, .bist_expect, .bist_clear, .port_a_data, .port_b_dout,
    .a_bist_men(outputs_changed[0]),
    .a_bist_wen(outputs_changed[1]),
    .a_bist_ren(outputs_changed[2]),
    .a_bist_addr(outputs_changed[11:3]),
    .a_bist_din(outputs_changed[43:12]),
    .a_bist_mask(outputs_changed[75:44]),
    .b_bist_men(outputs_changed[76]),
    .b_bist_wen(outputs_changed[77]),
    .b_bist_ren(outputs_changed[78]),
    .b_bist_addr(outputs_changed[87:79]),
    .b_bist_din(outputs_changed[119:88]),
    .b_bist_mask(outputs_changed[151:120]),
    .bist_fail(outputs_changed[152])
  );

  // The proof runs with multiclock on: each solver step is half a clock
  // period, clk toggles at every step, and the asynchronous reset acts
  // whenever rst_n is low, between edges too. Every register of both copies
  // starts unknown; rst_n is low until the first rising edge, as the chip's
  // power-on reset holds it. After that, rst_n and every other input are
  // free at every step, and the outputs must agree at every step.
  logic first = 1'b1;
  logic clk_last;
  always @($global_clock) begin
    first <= 1'b0;
    clk_last <= clk;
  end

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!first) assume (clk != clk_last);
    if (!started) assume (!rst_n);
    assert (outputs_rtl == outputs_changed);
  end

endmodule
