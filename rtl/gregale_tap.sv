// JTAG TAP with IDCODE, BYPASS and the MBIST control and status registers.
// The state machine and the 4-bit instruction register follow IEEE 1149.1.
// All data registers share one 32-bit shift register that is read from bit 0.
// TDO is launched on the rising edge of jtag_tck, half a period later than
// the standard has it, so a host sees the bit of each shift one edge later.
module gregale_tap (
  input  logic       jtag_tck,
  input  logic       jtag_trst_n,
  input  logic       jtag_tms,
  input  logic       jtag_tdi,
  output logic       jtag_tdo,
  output logic       mbist_request,
  input  logic       mbist_done_async,
  input  logic       mbist_aborted,
  input  logic [7:0] mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;
  logic [31:0] dr_capture;
  logic        status_top;
  logic        single_top;
  logic [11:0] status;
  logic [9:0]  result_async;
  logic [9:0]  result;
  logic [9:0]  result_last;
  logic        done;
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;

  // State machine
  always_comb begin
    if (jtag_tms) begin
      case (state)
        TEST_LOGIC_RESET: state_next = TEST_LOGIC_RESET;
        RUN_TEST_IDLE: state_next = SELECT_DR;
        SELECT_DR: state_next = SELECT_IR;
        CAPTURE_DR: state_next = EXIT1_DR;
        SHIFT_DR: state_next = EXIT1_DR;
        EXIT1_DR: state_next = UPDATE_DR;
        PAUSE_DR: state_next = EXIT2_DR;
        EXIT2_DR: state_next = UPDATE_DR;
        UPDATE_DR: state_next = SELECT_DR;
        SELECT_IR: state_next = TEST_LOGIC_RESET;
        CAPTURE_IR: state_next = EXIT1_IR;
        SHIFT_IR: state_next = EXIT1_IR;
        EXIT1_IR: state_next = UPDATE_IR;
        PAUSE_IR: state_next = EXIT2_IR;
        EXIT2_IR: state_next = UPDATE_IR;
        UPDATE_IR: state_next = SELECT_DR;
        default: state_next = TEST_LOGIC_RESET;
      endcase
    end else begin
      case (state)
        TEST_LOGIC_RESET: state_next = RUN_TEST_IDLE;
        RUN_TEST_IDLE: state_next = RUN_TEST_IDLE;
        SELECT_DR: state_next = CAPTURE_DR;
        CAPTURE_DR: state_next = SHIFT_DR;
        SHIFT_DR: state_next = SHIFT_DR;
        EXIT1_DR: state_next = PAUSE_DR;
        PAUSE_DR: state_next = PAUSE_DR;
        EXIT2_DR: state_next = SHIFT_DR;
        UPDATE_DR: state_next = RUN_TEST_IDLE;
        SELECT_IR: state_next = CAPTURE_IR;
        CAPTURE_IR: state_next = SHIFT_IR;
        SHIFT_IR: state_next = SHIFT_IR;
        EXIT1_IR: state_next = PAUSE_IR;
        PAUSE_IR: state_next = PAUSE_IR;
        EXIT2_IR: state_next = SHIFT_IR;
        UPDATE_IR: state_next = RUN_TEST_IDLE;
        default: state_next = TEST_LOGIC_RESET;
      endcase
    end
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift <= 4'd0;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {jtag_tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  assign select_idcode = instruction == IR_IDCODE;
  assign select_ctrl = instruction == IR_MBIST_CTRL;
  assign select_status = instruction == IR_MBIST_STATUS;

  // MBIST status
  // done, aborted and fail each cross through a synchroniser of their own.
  // The core changes them only together, when it answers or when a reset
  // clears all three, but the synchronisers can split such a change over two
  // edges. So done shows only at an edge where no synchronised bit changed,
  // and a capture never holds a mix of old and new bits.
  assign result_async = {mbist_fail, mbist_aborted, mbist_done_async};

  for (genvar i = 0; i < 10; i++) begin : g_result_sync
    gregale_sync u_sync (
      .clk(jtag_tck),
      .rst_n(jtag_trst_n),
      .d(result_async[i]),
      .q(result[i])
    );
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      result_last <= 10'd0;
    end else begin
      result_last <= result;
    end
  end

  assign done = result[0] & (result == result_last);

  assign status[0] = mbist_request;
  assign status[1] = done;
  assign status[2] = done & ~result[1] & ~|result[9:2];
  assign status[3] = done & result[1];
  assign status[11:4] = {8{done}} & result[9:2];

  // Data registers
  // The selected register takes TDI at its own top bit.
  always_comb begin
    dr_capture = 32'd0;
    if (select_idcode) begin
      dr_capture = gregale_pkg::JTAG_IDCODE;
    end else if (select_ctrl) begin
      dr_capture[0] = mbist_request;
    end else if (select_status) begin
      dr_capture[11:0] = status;
    end
  end

  assign status_top = select_status ? jtag_tdi : dr_shift[12];
  assign single_top = (select_idcode | select_status) ? dr_shift[1] : jtag_tdi;
  assign dr_shifted = {jtag_tdi, dr_shift[31:13], status_top, dr_shift[11:2], single_top};

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // MBIST request
  // Test-Logic-Reset drops the request as jtag_trst_n does.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      mbist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_request <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      mbist_request <= dr_shift[0];
    end
  end

  // TDO
  // The bit of each shift stays out until the next rising edge, so the last
  // one is still on the pin in Exit1-DR or Exit1-IR.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= ir_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

endmodule
