// MBIST controller for the eight map macros.
// A request from the TAP stops the fetch, switches the macros to their BIST
// ports with idle cycles around each enable change, and runs March C- twice,
// first writing through port B and reading through port A, then the reverse.
// The fetch then clears the map, and the core answers with done and the fail
// bits. A request that is already high when the core leaves reset is answered
// at once with aborted, and no test runs. A test whose request fell before
// the end finishes without done.
module gregale_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       request_async,
  output logic       done,
  output logic       aborted,
  output logic [7:0] fail,
  output logic       mbist_stop,
  input  logic       fetch_quiet,
  input  logic       fetch_ready,
  output logic       bist_en,
  output logic       bist_valid,
  output logic       bist_write,
  output logic       bist_read,
  output logic       bist_write_port_b,
  output logic [8:0] bist_addr,
  output logic       bist_data,
  output logic       bist_expect,
  output logic       bist_clear,
  input  logic [7:0] bist_fail
);

  typedef enum logic [3:0] {
    RESET,
    SETTLE,
    DECIDE,
    IDLE,
    STOP,
    ENABLE,
    CLEAR,
    MARCH,
    BEFORE_DISABLE,
    DISABLE,
    AFTER_DISABLE,
    RESUME,
    ANSWER
  } state_t;

  // March C- elements, each over all 512 addresses:
  // 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1),
  // 4 down (r1, w0), 5 up (r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  state_t     state_next;
  logic       request;
  logic       withdrawn;
  logic [2:0] element;
  logic       step;
  logic [2:0] element_next;
  logic       step_next;
  logic [8:0] addr_next;
  logic       port_b_next;
  logic       pair_element;
  logic       down;
  logic       last_op;
  logic       last_addr;
  logic       march_over;
  logic       pair_element_next;
  logic       read_next;
  logic       write_next;

  // Request from the TAP
  gregale_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_async),
    .q(request)
  );

  // Position in the March
  // element and step name the operation presented this cycle: step 0 is
  // the read and step 1 the write of a two-operation element.
  assign pair_element = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign last_op = step || !pair_element;
  assign last_addr = down ? (bist_addr == 9'd0) : (bist_addr == 9'd511);
  assign march_over = last_op && last_addr && (element == LAST_ELEMENT) && !bist_write_port_b;

  always_comb begin
    element_next = element;
    step_next = 1'b0;
    addr_next = bist_addr;
    port_b_next = bist_write_port_b;

    if (state != MARCH) begin
      element_next = 3'd0;
      addr_next = 9'd0;
      port_b_next = 1'b1;
    end else if (!last_op) begin
      step_next = 1'b1;
    end else if (!last_addr) begin
      addr_next = down ? bist_addr - 9'd1 : bist_addr + 9'd1;
    end else if (element == LAST_ELEMENT) begin
      element_next = 3'd0;
      addr_next = 9'd0;
      port_b_next = 1'b0;
    end else begin
      element_next = element + 3'd1;
      addr_next = ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
    end
  end

  // Sequence
  // The macros allow no access at the edge before, at or after the edge that
  // samples a new BIST enable. On entry the cycle with fetch_quiet high is the
  // idle edge before, and ENABLE and CLEAR are idle. On exit BEFORE_DISABLE,
  // DISABLE and AFTER_DISABLE are idle, and the fetch may start its clear in
  // RESUME. After reset the request synchroniser needs two edges before it
  // shows the TAP, so the decision on an early request waits in RESET and
  // SETTLE.
  always_comb begin
    state_next = state;
    case (state)
      RESET: state_next = SETTLE;
      SETTLE: state_next = DECIDE;
      DECIDE: begin
        if (request) begin
          state_next = ANSWER;
        end else begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (request) begin
          state_next = STOP;
        end
      end
      STOP: begin
        if (fetch_quiet) begin
          state_next = ENABLE;
        end
      end
      ENABLE: state_next = CLEAR;
      CLEAR: state_next = MARCH;
      MARCH: begin
        if (march_over) begin
          state_next = BEFORE_DISABLE;
        end
      end
      BEFORE_DISABLE: state_next = DISABLE;
      DISABLE: state_next = AFTER_DISABLE;
      AFTER_DISABLE: state_next = RESUME;
      RESUME: begin
        if (fetch_ready && request && !withdrawn) begin
          state_next = ANSWER;
        end else if (fetch_ready) begin
          state_next = IDLE;
        end
      end
      ANSWER: begin
        if (!request) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  // Operation for the next cycle
  assign pair_element_next = (element_next != 3'd0) && (element_next != LAST_ELEMENT);
  assign read_next = (state_next == MARCH) && (element_next != 3'd0) && !step_next;
  assign write_next = (state_next == MARCH) && (element_next != LAST_ELEMENT) && (step_next || !pair_element_next);

  // Registers
  // Every output is a flop, since the BIST signals cross the core to all
  // eight collars and the status crosses into jtag_tck.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESET;
      element <= 3'd0;
      step <= 1'b0;
      bist_addr <= 9'd0;
      bist_write_port_b <= 1'b1;
      bist_valid <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_data <= 1'b0;
      bist_expect <= 1'b0;
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
      mbist_stop <= 1'b0;
      done <= 1'b0;
    end else begin
      state <= state_next;
      element <= element_next;
      step <= step_next;
      bist_addr <= addr_next;
      bist_write_port_b <= port_b_next;
      bist_valid <= read_next | write_next;
      bist_read <= read_next;
      bist_write <= write_next;
      bist_data <= write_next && ((element_next == 3'd1) || (element_next == 3'd3));
      bist_expect <= read_next && ((element_next == 3'd2) || (element_next == 3'd4));
      bist_en <= (state_next == ENABLE) || (state_next == CLEAR) || (state_next == MARCH) || (state_next == BEFORE_DISABLE);
      bist_clear <= state_next == CLEAR;
      mbist_stop <= (state_next != RESET) && (state_next != SETTLE) && (state_next != DECIDE) && (state_next != IDLE) && (state_next != RESUME) && (state_next != ANSWER);
      done <= state_next == ANSWER;
    end
  end

  // Withdrawn request
  // A request seen low during a test can come back high as a new one after
  // jtag_trst_n, and must not take this test's done. The test then ends in
  // IDLE, where a request that is still high starts a test of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      withdrawn <= 1'b0;
    end else begin
      withdrawn <= (state != IDLE) && (withdrawn || !request);
    end
  end

  // Result
  // aborted and fail change only when the state leaves DECIDE or RESUME,
  // never in ANSWER, so they are steady while done is high until a reset
  // clears all three at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted <= 1'b0;
      fail <= 8'd0;
    end else begin
      if (state == DECIDE && request) begin
        aborted <= 1'b1;
      end
      if (state == RESUME && fetch_ready) begin
        aborted <= 1'b0;
        fail <= bist_fail;
      end
    end
  end

endmodule
