// Map macro pins for the bench, and reads and writes of one word at one edge as the real macro answers them
module gregale_tb_collisions (
  input wire clock,
  input wire a_enable,
  input wire a_write,
  input wire a_read,
  input wire [8:0] a_address,
  input wire b_enable,
  input wire b_write,
  input wire b_read,
  input wire [8:0] b_address,
  input wire [31:0] b_data,
  input wire [31:0] b_mask
);

  logic a_wrong = 1'b0;
  logic b_wrong = 1'b0;
  int bank = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") bank = path[i + 7] - "0";
    end
    if (bank >= 0 && bank < 8) gregale_tb.collision_probes++;
  end

  // Ports as the model sees them, after its BIST multiplexers. The pins
  // still hold the values that this edge samples.
  always @(posedge clock) begin
    a_wrong = a_enable && a_read && !a_write && b_enable && b_write && a_address == b_address;
    b_wrong = b_enable && b_read && !b_write && a_enable && a_write && a_address == b_address;
    if (a_wrong || b_wrong) gregale_tb.collisions++;
    if (bank >= 0 && bank < 8) begin
      gregale_tb.map_pins(bank, a_enable && a_read && !a_write, a_address, b_enable && b_write, b_address, b_data, b_mask);
    end
  end

  // The kit's model returns the old word on such a read, but the macro has
  // no collision handling. We invert that word before the next edge takes
  // it, so that no bit of it passes for the old contents.
  always @(negedge clock) begin
    if (a_wrong) SRAM_2P_behavioral_bm_bist.dr_a_r = ~SRAM_2P_behavioral_bm_bist.dr_a_r;
    if (b_wrong) SRAM_2P_behavioral_bm_bist.dr_b_r = ~SRAM_2P_behavioral_bm_bist.dr_b_r;
    a_wrong = 1'b0;
    b_wrong = 1'b0;
  end

endmodule

bind SRAM_2P_behavioral_bm_bist gregale_tb_collisions u_collisions (
  .clock(A_CLK_MUX),
  .a_enable(A_MEN_MUX),
  .a_write(A_WEN_MUX),
  .a_read(A_REN_MUX),
  .a_address(A_ADDR_MUX),
  .b_enable(B_MEN_MUX),
  .b_write(B_WEN_MUX),
  .b_read(B_REN_MUX),
  .b_address(B_ADDR_MUX),
  .b_data(B_DIN_MUX),
  .b_mask(B_BM_MUX)
);
