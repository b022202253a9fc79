// Faults in the map macros for the mbist_fault run of gregale_tb
module gregale_tb_faults (
  input wire clock
);

  int bank = -1;
  logic aggressor_now;

  // Macro number from the instance path (g_bank[k])
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") bank = path[i + 7] - "0";
    end
    if (bank >= 0 && bank < 8) gregale_tb.fault_probes++;
  end

  // The model holds one array for both ports and a read register for each.
  // A fault is applied again at every falling edge of the macro clock,
  // after the write edge and before the next read edge, so every read sees
  // the cell as a faulty one would show it. A coupled victim takes its
  // value at the falling edge after the aggressor's transition.
  always @(negedge clock) begin
    if (bank == gregale_tb.fault_bank) begin
      case (gregale_tb.fault_kind)
        gregale_tb.STUCK_CELL: begin
          SRAM_2P_behavioral_bm_bist.mem_arr[gregale_tb.fault_address][gregale_tb.fault_bit] = gregale_tb.fault_value;
        end
        gregale_tb.PORT_A_READ: begin
          SRAM_2P_behavioral_bm_bist.dr_a_r[gregale_tb.fault_bit] = gregale_tb.fault_value;
        end
        gregale_tb.PORT_B_READ: begin
          SRAM_2P_behavioral_bm_bist.dr_b_r[gregale_tb.fault_bit] = gregale_tb.fault_value;
        end
        gregale_tb.COUPLING: begin
          aggressor_now = SRAM_2P_behavioral_bm_bist.mem_arr[gregale_tb.aggressor_address][gregale_tb.aggressor_bit];
          if (gregale_tb.aggressor_last === gregale_tb.aggressor_start && aggressor_now === !gregale_tb.aggressor_start) begin
            SRAM_2P_behavioral_bm_bist.mem_arr[gregale_tb.fault_address][gregale_tb.fault_bit] = gregale_tb.fault_value;
          end
          gregale_tb.aggressor_last = aggressor_now;
        end
        default: ;
      endcase
    end
  end

endmodule

bind SRAM_2P_behavioral_bm_bist gregale_tb_faults u_faults (.clock(A_CLK));
