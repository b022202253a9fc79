// Self-checking top-level testbench of the chip
`timescale 1ns/1ps

module gregale_tb;

  import gregale_tb_model::*;

  // Limits and fixed timing
  localparam int STIM_MAX = 1 << 18;
  localparam int EXPECT_MAX = 1 << 18;
  localparam real TCK_PERIOD = 40.0;
  localparam real DRIVE_DELAY = 2.0;
  localparam int ERROR_LIMIT = 20;

  // Kinds of disturbance that may lose words between two outputs
  localparam int QUIET = 0;
  localparam int OVERFLOW = 1;
  localparam int MBIST_RUN = 2;
  localparam int MBIST_MAYBE = 3;
  localparam int CHIP_RESET = 4;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h4A7C_E0F1;

  // Pins
  wire ev_clk;
  wire ev_valid;
  wire [29:0] ev_data;
  wire out_clk;
  wire out_valid;
  wire [31:0] out_data;
  wire clk_core;
  wire rst_n;
  wire test_mode;
  wire scan_en;
  wire jtag_tck;
  wire jtag_tms;
  wire jtag_tdi;
  wire jtag_tdo;
  wire jtag_trst_n;

  logic drive_ev_clk = 1'b0;
  logic drive_ev_valid = 1'b0;
  logic [29:0] drive_ev_data = '0;
  logic drive_clk_core = 1'b0;
  logic drive_rst_n = 1'b1;
  logic drive_test_mode = 1'b0;
  logic drive_tck = 1'b0;
  logic drive_tms = 1'b1;
  logic drive_tdi = 1'b0;
  logic drive_trst_n = 1'b1;

  assign ev_clk = drive_ev_clk;
  assign ev_valid = drive_ev_valid;
  assign ev_data = drive_ev_data;
  assign clk_core = drive_clk_core;
  assign rst_n = drive_rst_n;
  assign test_mode = drive_test_mode;
  assign scan_en = 1'b0;
  assign jtag_tck = drive_tck;
  assign jtag_tms = drive_tms;
  assign jtag_tdi = drive_tdi;
  assign jtag_trst_n = drive_trst_n;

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

  // Run settings. A run names one test, or several separated by commas.
  string run_name = "";
  string test_name = "";
  string tests [$];
  string case_folder = "tests/cases";
  real core_period = 8.695;
  real ev_period = 10.0;
  real watchdog_ns = 1.0e6;
  int errors = 0;

  // Clock state
  bit ev_running = 1'b1;
  bit tck_running = 1'b1;
  real tck_period = TCK_PERIOD;
  real tck_stretch = 0.0;
  longint ev_cycle = 0;
  longint core_cycle = 0;
  realtime last_ev_rise = 0;
  realtime last_tck_rise = 0;
  longint tck_rises = 0;
  logic tdo_before_rise = 1'b0;
  bit shifting_before_rise = 1'b0;

  // TAP controller state as the bench follows it
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;
  tap_state_t launch_state = TEST_LOGIC_RESET;
  event update_dr_entered;
  realtime capture_dr_time = 0;
  longint capture_dr_edge = 0;
  logic shifted [$];

  // Output checking starts once a reset has acted
  bit judging = 1'b0;
  bit tap_judging = 1'b0;
  longint out_count = 0;
  longint last_out_cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns (%s): %s", $realtime, test_name, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in run %s", errors, run_name);
      $finish;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Clocks

  task automatic core_clock_loop();
    forever begin
      #(core_period / 2.0);
      core_cycle++;
      drive_clk_core = 1'b1;
      #(core_period / 2.0);
      drive_clk_core = 1'b0;
    end
  endtask

  // ev_clk finishes the cycle it is in when ev_running falls
  task automatic ev_clock_loop();
    #0.37;
    forever begin
      if (!ev_running) wait (ev_running);
      #(ev_period / 2.0);
      last_ev_rise = $realtime;
      ev_cycle++;
      drive_ev_clk = 1'b1;
      #(ev_period / 2.0);
      drive_ev_clk = 1'b0;
    end
  endtask

  task automatic tck_loop();
    #3.1;
    forever begin
      if (!tck_running) wait (tck_running);
      #(tck_period / 2.0 + tck_stretch);
      tck_stretch = 0.0;
      tdo_before_rise = jtag_tdo;
      shifting_before_rise = launch_state == SHIFT_DR || launch_state == SHIFT_IR;
      last_tck_rise = $realtime;
      tck_rises++;
      drive_tck = 1'b1;
      #(tck_period / 2.0);
      drive_tck = 1'b0;
    end
  endtask

  task automatic wait_ev(input int cycles);
    repeat (cycles) @(posedge drive_ev_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge drive_clk_core);
  endtask

  //--------------------------------------------------------------------------
  // Output bus: sampled on the falling edge of out_clk

  // Vector runs
  bit vector_mode = 1'b0;
  logic [63:0] stim [STIM_MAX];
  logic [31:0] expect_words [EXPECT_MAX];
  longint out_cycles [EXPECT_MAX];
  real out_times [EXPECT_MAX];
  int stim_count = 0;
  int expect_count = 0;

  always @(negedge out_clk) begin
    if (judging) begin
      if (out_valid === 1'b1) begin
        if (drive_rst_n !== 1'b1) fail($sformatf("out_valid high during reset, out_data %h", out_data));
        else begin
          last_out_cycle = ev_cycle;
          if (vector_mode) check_vector_output(out_data);
          if (!vector_mode || shadow) take_output(out_data);
          out_count++;
        end
      end else if (out_valid !== 1'b0 || out_data !== 32'h0) begin
        fail($sformatf("out_valid %b with out_data %h", out_valid, out_data));
      end
    end
  end

  // The output bus changes only with out_clk rising, apart from an asserting reset
  always @(out_valid or out_data) begin
    if (judging && drive_rst_n && $realtime != last_ev_rise) fail("out_valid or out_data changed away from out_clk's rising edge");
  end

  // out_clk is ev_clk forwarded
  always @(posedge drive_ev_clk) begin
    #0.5;
    if (judging && out_clk !== 1'b1) fail("out_clk does not follow ev_clk high");
  end

  always @(negedge drive_ev_clk) begin
    #0.5;
    if (judging && out_clk !== 1'b0) fail("out_clk does not follow ev_clk low");
  end

  function automatic void check_vector_output(input logic [31:0] word);
    if (out_count >= expect_count) fail($sformatf("output %0d (%h) beyond the %0d expected", out_count, word, expect_count));
    else begin
      if (word !== expect_words[out_count]) begin
        fail($sformatf("output %0d: expected %h, seen %h", out_count, expect_words[out_count], word));
      end
      out_cycles[out_count] = ev_cycle;
      out_times[out_count] = $realtime;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Own traffic, checked against the reference behaviour

  typedef struct packed {
    logic [29:0] word;
    longint stamp;
    longint capture_cycle;
    longint capture_core;
    bit may_overflow;
  } sent_t;

  sent_t sent [$];
  int disturbance = QUIET;
  longint reset_release_cycle = 0;
  longint reset_release_core = 0;
  longint gaps = 0;
  int mbist_aborts = 0;
  longint classes_seen [3] = '{0, 0, 0};
  int mbist_passes = 0;
  int mbist_untouched = 0;
  longint lost_words = 0;

  function automatic bit answers(input sent_t item, input logic [31:0] word);
    if (word[31:30] == 2'd3) return item.word[29:28] == 2'b11 && item.word[27:16] == word[27:16];
    return !item.word[29] && item.word == word[29:0];
  endfunction

  function automatic bit gives_output(input sent_t item);
    if (item.word[29:28] == 2'b11) return 1'b1;
    if (item.word[29]) return 1'b0;
    return tag_enable[event_class(item.word, item.stamp, 1'b0)];
  endfunction

  // Words ahead of the matched one that gave no output are applied when
  // they give none by the model; the rest are lost, which is legal only
  // during a stated disturbance. All tagged words are lost from the first
  // missing one on, since the bench keeps writes clear of disturbances.
  function automatic void take_output(input logic [31:0] word);
    int match = -1;
    int lost = 0;
    longint counted_low = 0;
    longint counted_high = 0;
    bit gap = 1'b0;
    bit all_may_overflow = 1'b1;
    sent_t first_lost;
    sent_t item;

    for (int k = 0; k < sent.size(); k++) begin
      if (answers(sent[k], word)) begin
        match = k;
        break;
      end
    end
    if (match < 0) begin
      fail($sformatf("unexpected output %h (%0d words outstanding)", word, sent.size()));
      return;
    end

    for (int k = 0; k < match; k++) begin
      item = sent[k];
      if (!gap && item.word[29:28] == 2'b10) begin
        write_register(item.word[27:16], item.word[15:0]);
        continue;
      end
      if (!gap && !item.word[29] && !gives_output(item)) begin
        void'(event_class(item.word, item.stamp, 1'b1));
        continue;
      end
      if (!gap) first_lost = item;
      gap = 1'b1;
      lost++;
      if (!item.may_overflow) all_may_overflow = 1'b0;
      if (item.capture_cycle >= reset_release_cycle + 4) counted_low++;
      if (item.capture_cycle >= reset_release_cycle + 1) counted_high++;
    end

    // Words sent into a full input FIFO stay a loss to overflow even when
    // the output that shows the gap comes after the stream has gone quiet.
    if (gap) begin
      gaps++;
      lost_words += lost;
      case (disturbance == QUIET && all_may_overflow ? OVERFLOW : disturbance)
        OVERFLOW: overflow_lost += lost;
        MBIST_RUN, MBIST_MAYBE: begin
          discard_low += lost;
          discard_high += lost;
          clear_map();
          disturbance = QUIET;
        end
        CHIP_RESET: begin
          reset_all();
          discard_low = counted_low;
          discard_high = counted_high;
          disturbance = QUIET;
        end
        default: fail($sformatf("%0d words lost ahead of output %h, the first %h captured in ev_clk cycle %0d",
                                lost, word, first_lost.word, first_lost.capture_cycle));
      endcase
    end

    repeat (match) void'(sent.pop_front());
    item = sent.pop_front();
    if (word[31:30] == 2'd3) check_readback(item, word);
    else check_event(item, word);
  endfunction

  function automatic void check_event(input sent_t item, input logic [31:0] word);
    logic [1:0] class_id = event_class(item.word, item.stamp, 1'b1);
    classes_seen[class_id]++;
    if (!tag_enable[class_id]) fail($sformatf("event %h came out as %h, but its class %0d is dropped", item.word, word, class_id));
    else if (word[31:30] != class_id) fail($sformatf("event %h (ev_clk cycle %0d): expected class %0d, seen %h",
                                                     item.word, item.capture_cycle, class_id, word));
  endfunction

  function automatic void check_readback(input sent_t item, input logic [31:0] word);
    logic [11:0] address = item.word[27:16];
    longint cycle_low = item.capture_core - reset_release_core - 4;
    longint cycle_high = core_cycle - reset_release_core;
    longint low;
    longint high;
    longint found = -1;

    if (address == 12'h01A) overflow_readback = int'(word[15:0]);
    if (word[29:28] != 2'b00) fail($sformatf("readback %h has bits 29:28 set", word));
    if (cycle_low < 0) cycle_low = 0;
    read_range(address, cycle_low, cycle_high, low, high);
    for (longint value = low; value <= high; value++) begin
      if (value[15:0] == word[15:0]) begin
        found = value;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("read of %h: expected %0d to %0d, seen %h", address, low, high, word[15:0]));
      return;
    end
    if (is_counter_low(address)) holding = found[31:16];
    if (address == 12'h016) begin
      discard_low = found;
      discard_high = found;
    end
  endfunction

  // Every word still outstanding must be one that gives no output
  function automatic void settle_stream();
    sent_t item;
    while (sent.size() > 0) begin
      item = sent.pop_front();
      if (item.word[29:28] == 2'b10) write_register(item.word[27:16], item.word[15:0]);
      else if (gives_output(item)) fail($sformatf("no output for word %h captured in ev_clk cycle %0d", item.word, item.capture_cycle));
      else void'(event_class(item.word, item.stamp, 1'b1));
    end
  endfunction

  //--------------------------------------------------------------------------
  // Input bus: driven 2 ns after ev_clk rises, captured at the next rising edge

  logic [29:0] special [$];
  longint sensor_offset = 0;
  event special_sent;
  int special_spacing = 0;
  int special_wait = 0;
  bit traffic_on = 1'b0;
  bit vector_active = 1'b0;
  int vector_position = 0;
  int vector_idle = 0;
  longint last_capture_cycle = 0;
  bit shadow = 1'b0;
  bit stamp_known = 1'b0;
  longint stamp_offset = 0;

  // Time base as the pins define it: the latest event's timestamp plus the
  // ev_clk cycles since its capture
  longint stamp_latest = 0;
  longint capture_latest = 0;
  longint stamp_next = 0;
  longint capture_next = 0;
  bit stamp_waiting = 1'b0;

  function automatic longint time_base();
    if (stamp_waiting && ev_cycle >= capture_next) begin
      stamp_latest = stamp_next;
      capture_latest = capture_next;
      stamp_waiting = 1'b0;
    end
    return stamp_latest + (ev_cycle - capture_latest);
  endfunction

  // Recently hit pixels, for afterpulse and crosstalk patterns
  logic [12:0] recent [256];
  int recent_count = 0;
  int recent_next = 0;

  function automatic void send(input logic [29:0] word, input longint stamp);
    sent_t item;
    if (!word[29]) begin
      void'(time_base());
      stamp_next = stamp;
      capture_next = ev_cycle + 1;
      stamp_waiting = 1'b1;
    end
    drive_ev_valid = 1'b1;
    drive_ev_data = word;
    last_capture_cycle = ev_cycle + 1;
    if (!vector_mode || shadow) begin
      item.word = word;
      item.stamp = stamp;
      item.capture_cycle = ev_cycle + 1;
      item.capture_core = core_cycle;
      item.may_overflow = disturbance == OVERFLOW;
      sent.push_back(item);
    end
  endfunction

  // Full timestamp of a vector word, taking ev_clk cycles as the time base
  function automatic longint unwrap(input logic [15:0] stamp);
    longint reference;
    if (!stamp_known) begin
      stamp_offset = longint'(stamp) - (ev_cycle + 1);
      stamp_known = 1'b1;
    end
    reference = ev_cycle + 1 + stamp_offset;
    return reference + longint'(signed'(16'(stamp - reference[15:0])));
  endfunction

  function automatic void idle();
    drive_ev_valid = 1'b0;
    drive_ev_data = 30'($urandom);
  endfunction

  function automatic logic [12:0] random_pixel();
    int row = $urandom_range(0, ROWS - 1);
    int column = $urandom_range(0, COLUMNS - 1);
    case ($urandom_range(0, 9))
      0: row = 0;
      1: row = ROWS - 1;
      2: column = 0;
      3: column = COLUMNS - 1;
      default: ;
    endcase
    return 13'(row * COLUMNS + column);
  endfunction

  function automatic void make_event();
    longint stamp = ev_cycle + 1;
    int choice = $urandom_range(0, 99);
    logic [12:0] pixel;
    if (choice < 25 && recent_count > 0) begin
      pixel = recent[$urandom_range(0, recent_count - 1)];
    end else if (choice < 55 && recent_count > 0) begin
      int row;
      int column;
      pixel = recent[$urandom_range(0, recent_count - 1)];
      row = int'(pixel / COLUMNS) + $urandom_range(0, 2) - 1;
      column = int'(pixel % COLUMNS) + $urandom_range(0, 2) - 1;
      if (row < 0 || row >= ROWS || column < 0 || column >= COLUMNS) pixel = random_pixel();
      else pixel = 13'(row * COLUMNS + column);
    end else begin
      bit seen_lately = 1'b0;
      pixel = random_pixel();
      for (int k = 0; k < recent_count; k++) if (recent[k] == pixel) seen_lately = 1'b1;
      if (!seen_lately && $urandom_range(0, 7) == 0) stamp = stamp - $urandom_range(1, 12);
    end
    recent[recent_next] = pixel;
    recent_next = (recent_next + 1) % 256;
    if (recent_count < 256) recent_count++;
    send({1'b0, 7'(pixel / COLUMNS), 6'(pixel % COLUMNS), stamp[15:0]}, stamp);
  endfunction

  task automatic drive_loop();
    forever begin
      @(posedge drive_ev_clk);
      #(DRIVE_DELAY);
      if (vector_active) begin
        if (vector_idle > 0) begin
          vector_idle--;
          idle();
        end else begin
          send(stim[vector_position][29:0], unwrap(stim[vector_position][15:0]));
          vector_position++;
          if (vector_position > stim_count) vector_active = 1'b0;
          else vector_idle = int'(stim[vector_position][47:32]);
        end
      end else if (special.size() > 0 && special_wait == 0) begin
        logic [29:0] word = special.pop_front();
        longint stamp = ev_cycle + 1 + sensor_offset - longint'(word[15:0]);
        if (!word[29]) word[15:0] = stamp[15:0];
        send(word, stamp);
        special_wait = special_spacing;
        -> special_sent;
      end else begin
        if (special_wait > 0) special_wait--;
        if (scrub_traffic) scrub_event();
        else if (config_traffic) config_word();
        else if (block_traffic) block_event();
        else if (traffic_on) make_event();
        else idle();
      end
    end
  endtask

  // An event from the special queue carries the sensor's count at its
  // capture, less a lag. The sensor counts ev_clk cycles from sensor_offset.
  task automatic event_word(input int row, input int column, input int lag);
    special.push_back({1'b0, 7'(row), 6'(column), 16'(lag)});
  endtask

  task automatic write_word(input logic [11:0] address, input logic [15:0] data);
    special.push_back({2'b10, address, data});
  endtask

  task automatic read_word(input logic [11:0] address);
    special.push_back({2'b11, address, 16'h0000});
  endtask

  task automatic wait_special();
    while (special.size() > 0) @(posedge drive_ev_clk);
  endtask

  // Returns at the edge after which the next special word is driven, so
  // that the word is captured in the given ev_clk cycle
  task automatic until_capture(input longint cycle);
    while (ev_cycle + 1 < cycle) @(posedge drive_ev_clk);
  endtask

  // ev_clk stops low after its rising edge of the given cycle, with
  // clk_core running, and starts again after the given time
  task automatic stop_ev_clk(input longint cycle, input real length);
    if (ev_cycle >= cycle) fail($sformatf("ev_clk stop asked for after cycle %0d, in cycle %0d", cycle, ev_cycle));
    while (ev_cycle < cycle) @(posedge drive_ev_clk);
    ev_running = 1'b0;
    @(negedge drive_ev_clk);
    #(length);
    ev_running = 1'b1;
  endtask

  // Wait until the stream has come out: the last word needs about 17 ev_clk cycles
  task automatic drain();
    wait_special();
    wait_ev(48);
  endtask

  // Kernels and thresholds that give all three classes on the bench's
  // traffic. The upper own bins make any entry younger than 2^14 ticks
  // count, so that one left over from before a map clear changes a class.
  task automatic configure();
    for (int j = 0; j < BINS; j++) begin
      write_word(12'h200 + 12'(j), j < 8 ? 16'(48 - 5 * j) : 16'd30);
      write_word(12'h280 + 12'(j), 16'(20 - 3 * j));
      write_word(12'h300 + 12'(j), 16'(14 - 2 * j));
    end
    write_word(12'h100, 16'd40);
    write_word(12'h180, 16'd8);
    write_word(12'h181, 16'd20);
    write_word(12'h005, 16'd20);
    write_word(12'h006, 16'd12);
    write_word(12'h002, 16'd1);
    wait_special();
  endtask

  task automatic read_counters();
    for (int a = 'h010; a <= 'h01A; a++) read_word(12'(a));
    for (int j = 0; j < BINS; j += 3) read_word(12'h400 + 12'(j));
    read_word(12'h000);
    read_word(12'h001);
    read_word(12'h003);
    read_word(12'h00F);
    wait_special();
  endtask

  //--------------------------------------------------------------------------
  // Resets

  function automatic real reset_length();
    return 4.0 * (core_period > ev_period ? core_period : ev_period) + 0.2;
  endfunction

  task automatic check_quiet_in_reset();
    #0.5;
    if (out_valid !== 1'b0 || out_data !== 32'h0) fail($sformatf("out_valid %b, out_data %h just after rst_n fell", out_valid, out_data));
  endtask

  // rst_n alone at its minimum length; a stated disturbance allows the loss
  task automatic pulse_rst();
    disturbance = CHIP_RESET;
    drive_rst_n = 1'b0;
    judging = 1'b1;
    check_quiet_in_reset();
    #(reset_length() - 0.5);
    drive_rst_n = 1'b1;
    reset_release_cycle = ev_cycle + 1;
    reset_release_core = core_cycle;
  endtask

  task automatic pulse_trst();
    drive_trst_n = 1'b0;
    tap_judging = 1'b1;
    #(2.0 * TCK_PERIOD + 0.5);
    drive_trst_n = 1'b1;
  endtask

  // Both resets together at their minimum lengths
  task automatic pulse_both();
    fork
      pulse_rst();
      pulse_trst();
    join
  endtask

  // After a reset, reads every fourth cycle are discarded until the map
  // clear is over, and the first answer ends the disturbance. Each read
  // takes another unused address, so that the answer tells which it was.
  task automatic await_clear();
    longint start = ev_cycle;
    int probe = 0;
    while (disturbance != QUIET) begin
      if (ev_cycle - start > 20000) begin
        fail("no output within 20,000 ev_clk cycles of a reset");
        disturbance = QUIET;
      end
      if (!traffic_on && special.size() == 0) begin
        read_word(12'h020 + 12'(probe));
        probe = (probe + 1) % 224;
      end
      wait_ev(4);
    end
    drain();
  endtask

  // Both resets fall ahead of the first clock edge, whatever state the
  // simulator starts in, and are released at their minimum lengths. The
  // falling edge matters: without it the asynchronous resets would act only
  // at the first clock edge. Outputs are judged once every clock has had an
  // edge in reset.
  task automatic power_on();
    disturbance = CHIP_RESET;
    #0.1;
    drive_rst_n = 1'b0;
    drive_trst_n = 1'b0;
    fork
      begin
        #20.0;
        judging = 1'b1;
        #(reset_length() - 20.0);
        drive_rst_n = 1'b1;
        reset_release_cycle = ev_cycle + 1;
        reset_release_core = core_cycle;
      end
      begin
        #(TCK_PERIOD + 1.0);
        tap_judging = 1'b1;
        #(TCK_PERIOD - 0.5);
        drive_trst_n = 1'b1;
      end
    join
  endtask

  task automatic start_up();
    reset_all();
    power_on();
    await_clear();
  endtask

  //--------------------------------------------------------------------------
  // TAP

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(posedge drive_tck or negedge drive_trst_n) begin
    if (!drive_trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
      launch_state <= TEST_LOGIC_RESET;
    end else begin
      launch_state <= tap_state;
      tap_state <= tap_next(tap_state, drive_tms);
      if (tap_state == CAPTURE_DR) begin
        capture_dr_time = $realtime;
        capture_dr_edge = tck_rises;
      end
      if (tap_next(tap_state, drive_tms) == UPDATE_DR) -> update_dr_entered;
    end
  end

  // TDO is 0 unless the last rising edge shifted
  always @(negedge drive_tck) begin
    if (tap_judging && drive_trst_n && launch_state != SHIFT_DR && launch_state != SHIFT_IR && jtag_tdo !== 1'b0) begin
      fail($sformatf("jtag_tdo is %b after a rising edge in state %s", jtag_tdo, launch_state.name()));
    end
  end

  // TDO is launched on the rising edge of jtag_tck
  always @(jtag_tdo) begin
    if (tap_judging && drive_trst_n && $realtime != last_tck_rise) fail("jtag_tdo changed away from jtag_tck's rising edge");
  end

  // One TCK cycle, entered and left at the falling edge. TDO is taken just
  // before the rising edge, where it shows the bit that the previous rising
  // edge shifted out.
  task automatic tap_cycle(input logic tms, input logic tdi);
    drive_tms = tms;
    drive_tdi = tdi;
    @(posedge drive_tck);
    if (shifting_before_rise) shifted.push_back(tdo_before_rise);
    @(negedge drive_tck);
  endtask

  task automatic tap_align();
    @(negedge drive_tck);
  endtask

  // First rising edge after jtag_trst_n moves to Run-Test/Idle
  task automatic tap_leave_reset();
    tap_align();
    tap_cycle(1'b0, 1'b0);
  endtask

  task automatic tap_reset_by_tms();
    tap_align();
    repeat (5) tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
  endtask

  // From Run-Test/Idle through a scan and back. A pause of pause_cycles is
  // taken after bit pause_after when pause_cycles is not zero.
  task automatic tap_scan(input bit instruction, input logic [63:0] data_in, input int length,
                          input int pause_after, input int pause_cycles, output logic [63:0] data_out);
    shifted.delete();
    tap_align();
    tap_cycle(1'b1, 1'b0);
    if (instruction) tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    for (int k = 0; k < length; k++) begin
      bit leave = (k == length - 1) || (pause_cycles > 0 && k == pause_after);
      tap_cycle(leave, data_in[k]);
      if (leave && k != length - 1) begin
        repeat (pause_cycles) tap_cycle(1'b0, 1'b0);
        tap_cycle(1'b1, 1'b0);
        tap_cycle(1'b0, 1'b0);
      end
    end
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    data_out = '0;
    if (shifted.size() != length) fail($sformatf("scan of %0d bits gave %0d samples", length, shifted.size()));
    for (int k = 0; k < length && k < shifted.size(); k++) data_out[k] = shifted[k];
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 64'(code), 4, 0, 0, captured);
    if (captured[3:0] !== 4'b0101) fail($sformatf("instruction register captured %b, not 0101", captured[3:0]));
  endtask

  task automatic tap_data(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    tap_scan(1'b0, data_in, length, 0, 0, data_out);
  endtask

  task automatic check_idcode(input string where);
    logic [63:0] seen;
    logic [63:0] pattern = {$urandom, $urandom};
    tap_data(pattern, 64, seen);
    if (seen[31:0] !== IDCODE) fail($sformatf("%s: IDCODE read %h", where, seen[31:0]));
    if (seen[63:32] !== pattern[31:0]) fail($sformatf("%s: IDCODE register is not 32 bits long", where));
  endtask

  // Length of the selected data register, and what it captured
  task automatic measure_register(output int length, output logic [63:0] captured);
    logic [63:0] seen;
    logic [63:0] pattern = {$urandom, $urandom};
    pattern[63:48] = 16'h0000;
    pattern[23:0] = 24'hC5A3E1;
    tap_data(pattern, 64, seen);
    length = -1;
    for (int shift = 1; shift <= 40; shift++) begin
      if (length < 0 && (seen >> shift) == (pattern & (64'hFFFF_FFFF_FFFF_FFFF >> shift))) length = shift;
    end
    captured = seen;
  endtask

  task automatic mbist_status(output logic [11:0] status);
    logic [63:0] seen;
    tap_data(64'h0, 12, seen);
    status = seen[11:0];
  endtask

  task automatic mbist_request(input logic level);
    logic [63:0] seen;
    tap_instruction(IR_MBIST_CTRL);
    tap_data(64'(level), 1, seen);
    tap_instruction(IR_MBIST_STATUS);
  endtask

  // Polls MBIST_STATUS until done reaches the level
  task automatic mbist_wait(input logic level, input real timeout_us, output logic [11:0] status);
    realtime start = $realtime;
    mbist_status(status);
    while (status[1] !== level) begin
      if ($realtime - start > timeout_us * 1000.0) begin
        fail($sformatf("MBIST done did not reach %b within %0.0f us, status %b", level, timeout_us, status));
        return;
      end
      repeat (40) tap_cycle(1'b0, 1'b0);
      mbist_status(status);
    end
  endtask

  task automatic check_pass(input logic [11:0] status, input string where);
    if (status !== 12'b0000_0000_0111) fail($sformatf("%s: MBIST status %b (bit 0 first: request, done, pass, aborted, fails), expected a pass", where, status));
  endtask

  //--------------------------------------------------------------------------
  // Runs

  task automatic run_vectors(input string name, input bit measure);
    string stim_file = {case_folder, "/", name, ".stim"};
    string expect_file = {case_folder, "/", name, ".expect"};
    longint start_cycle;
    longint input_cycles = 0;

    stim[0] = '1;
    expect_words[0] = '1;
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expect_words);
    if (stim[0] >= STIM_MAX || stim[0] == 0) begin
      fail($sformatf("%s holds no usable entry count", stim_file));
      return;
    end
    if (expect_words[0] >= EXPECT_MAX) begin
      fail($sformatf("%s holds no usable entry count", expect_file));
      return;
    end
    stim_count = int'(stim[0]);
    expect_count = int'(expect_words[0]);
    for (int k = 1; k <= stim_count; k++) input_cycles += longint'(stim[k][47:32]) + 1;
    watchdog_ns = $realtime + 2.0e4 + 1.5 * ev_period * real'(input_cycles);
    for (int k = 0; k < expect_count; k++) expect_words[k] = expect_words[k + 1];

    vector_mode = 1'b1;
    start_up_vectors();
    vector_position = 1;
    vector_idle = int'(stim[1][47:32]);
    start_cycle = ev_cycle;
    vector_active = 1'b1;
    wait (!vector_active);
    wait_ev(64);
    if (out_count != expect_count) fail($sformatf("%0d output words, %0d expected", out_count, expect_count));
    $display("%s: %0d input words, %0d output words in %0d ev_clk cycles", name, stim_count, out_count, ev_cycle - start_cycle);
    if (measure) report_rate();
  endtask

  // Vector runs wait out the map clear rather than probing it, so that the
  // discard counter stays at zero.
  task automatic start_up_vectors();
    power_on();
    disturbance = QUIET;
    wait_core(560);
  endtask

  // Classified words per microsecond. The output's latency moves by a
  // cycle now and then as the clocks slip against each other, so the rate
  // is taken between the mean output times of the first and the last
  // thousand words of the steady window (the tenth to the ninetieth
  // percentile of the output).
  task automatic report_rate();
    int first = expect_count / 10;
    int last = expect_count - expect_count / 10;
    int group = 1000;
    longint events = 0;
    real early_events = 0.0;
    real late_events = 0.0;
    real early_cycle = 0.0;
    real late_cycle = 0.0;
    real rate;
    if (last - first < 4 * group) begin
      fail("too few output words to measure the sustained rate");
      return;
    end
    for (int k = first; k < last; k++) begin
      if (k < first + group) begin
        early_events += real'(events);
        early_cycle += real'(out_cycles[k]);
      end
      if (k >= last - group) begin
        late_events += real'(events);
        late_cycle += real'(out_cycles[k]);
      end
      if (expect_words[k][31:30] != 2'd3) events++;
    end
    rate = (late_events - early_events) * 1000.0 / ((late_cycle - early_cycle) * ev_period);
    $display("steady window: outputs %0d to %0d, %0d events in %0d ev_clk cycles", first, last, events,
             out_cycles[last] - out_cycles[first]);
    $display("FIGURE sustained_mevents_per_s %0.3f", rate);
    $display("FIGURE steady_start_ns %0.1f", out_times[first]);
    $display("FIGURE steady_end_ns %0.1f", out_times[last]);
  endtask

  task automatic run_saturate();
    longint window_start;
    longint count_start;
    ev_period = 7.5;
    start_up();
    special_spacing = 1;
    configure();
    for (int a = 0; a < BINS; a += 5) read_word(12'h200 + 12'(a));
    drain();
    special_spacing = 0;

    disturbance = OVERFLOW;
    traffic_on = 1'b1;
    wait_ev(300);
    wait_core(1);
    window_start = core_cycle;
    count_start = out_count;
    wait_core(10240);
    $display("saturate: %0d output words in %0d core cycles, %0d words lost so far", out_count - count_start, core_cycle - window_start, lost_words);
    $display("FIGURE events_per_core_cycle %0.5f", real'(out_count - count_start) / real'(core_cycle - window_start));
    traffic_on = 1'b0;
    wait_ev(200);
    if (lost_words == 0) fail("no word was lost with ev_clk faster than clk_core");
    disturbance = QUIET;
    special_spacing = 1;
    read_counters();
    drain();
    settle_stream();
  endtask

  // A quiet pixel and its busy word-mate in each map bank in turn. The
  // quiet pixel fires once, and 18,256 ticks later the mate starts firing
  // in every ev_clk cycle for 6,000 ticks. The quiet entry enters the clear
  // window early in that burst and is visited within it, while the mate
  // reads its word at nearly every edge. Each mate event after the first
  // sees its own last entry one tick old, so it is an afterpulse only if
  // no clear met its read. That is seen only with the collision model.
  task automatic run_scrub_clear();
    localparam int LEAD = 18256;
    localparam int BURST = 6000;
    int bank;
    int row;
    int column;
    start_up();
    configure();
    drain();

    for (int tick = 0; tick < 8 * BURST + LEAD; tick++) begin
      @(posedge drive_ev_clk);
      if (tick % BURST == 0 && tick < 8 * BURST) begin
        bank = tick / BURST;
        column = 0;
      end else if (tick >= LEAD) begin
        bank = (tick - LEAD) / BURST;
        column = 1;
      end else begin
        continue;
      end
      row = 17 * (bank / 2) + 4;
      column += bank % 2 == 1 ? 30 : 8;
      event_word(row, column, 0);
    end

    drain();
    read_counters();
    drain();
    settle_stream();
  endtask

  // Worst stream for the scrub, at full rate. Every event but the quiet
  // ones goes to the busy word-mate of a quiet pixel, in the bank holding
  // that word's oldest entry. The word is the one whose read the pins show
  // last while it still holds an aged entry, and then the next one. So the
  // events read and write the bank of the waiting clear, which holds the
  // clear up until a withheld pop frees a slot, and they write the word
  // that the scrub reads next, which drops its visit. One quiet
  // pixel per address is written QUIET_TRAIL addresses behind the scrub,
  // in a bank that changes with each sweep. It is not quite in the window
  // two sweeps later, so it is cleared on the third, about 18,432 ticks
  // plus one slow sweep after its event, and every visit has a clear.
  localparam int QUIET_TRAIL = 128;

  logic [12:0] quiet_pixels [$];
  bit scrub_traffic = 1'b0;
  int sweeps_seen = 0;

  function automatic logic [12:0] map_pixel(input int bank, input int address, input int half);
    int row = 4 * (address / 16) + bank / 2;
    int column = 2 * (2 * (address % 16) + bank % 2) + half;
    return 13'(row * COLUMNS + column);
  endfunction

  // The bank whose word at the address holds the oldest entry aged 2^14 or more
  function automatic int busy_bank(input int address);
    longint now = time_base();
    longint oldest = 1 << 14;
    int bank = sweeps_seen % 8;
    for (int b = 0; b < 8; b++) begin
      for (int half = 0; half < 2; half++) begin
        int index = (b * 512 + address) * 2 + half;
        if (entry_valid[index] && now - entry_time[index] >= oldest) begin
          oldest = now - entry_time[index];
          bank = b;
        end
      end
    end
    return bank;
  endfunction

  // Called as the scrub's read moves on to the next address
  function automatic void scrub_moved(input int address);
    int trailing = (address + 512 - QUIET_TRAIL) % 512;
    int sweep = address >= QUIET_TRAIL ? sweeps_seen : sweeps_seen - 1;
    if (address == 0) sweeps_seen++;
    if (scrub_traffic && sweep >= 0) quiet_pixels.push_back(map_pixel(sweep % 8, trailing, 0));
  endfunction

  function automatic bit word_aged(input int address);
    longint now = time_base();
    for (int index = address * 2; index < 8192; index += 1024) begin
      if (entry_valid[index] && now - entry_time[index] >= CLEAR_LOW) return 1'b1;
      if (entry_valid[index + 1] && now - entry_time[index + 1] >= CLEAR_LOW) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The word that the scrub has read while its clear waits, else the next one
  function automatic void scrub_event();
    longint stamp = ev_cycle + 1;
    int address = word_aged(scrub_address) ? scrub_address : (scrub_address + 1) % 512;
    logic [12:0] pixel;
    if (quiet_pixels.size() > 0) pixel = quiet_pixels.pop_front();
    else pixel = map_pixel(busy_bank(address), address, 1);
    send({1'b0, 7'(pixel / COLUMNS), 6'(pixel % COLUMNS), stamp[15:0]}, stamp);
  endfunction

  task automatic run_scrub_worst();
    localparam int JUDGED_TICKS = 66000;
    localparam int RUN_LIMIT = 120000;
    localparam int SCAN_STEP = 256;
    longint start;
    longint entered = -1;
    string sweeps = "";

    start_up();
    if (collision_probes != 8) begin
      fail($sformatf("%0d of 8 macro models pass their pins to the bench (gregale_tb_collisions, bound in by the collision bench)", collision_probes));
      return;
    end
    configure();
    drain();

    map_judging = 1'b1;
    scrub_traffic = 1'b1;
    start = ev_cycle;
    wait_ev(64);
    slots_judging = 1'b1;
    while (ev_cycle - start < RUN_LIMIT && (entered < 0 || ev_cycle - start - entered < JUDGED_TICKS)) begin
      wait_ev(SCAN_STEP);
      scan_entries();
      if (entered < 0 && clears > 0) entered = ev_cycle - start;
    end
    slots_judging = 1'b0;
    scrub_traffic = 1'b0;
    drain();
    scan_entries();
    map_judging = 1'b0;

    foreach (sweep_ticks[k]) sweeps = {sweeps, $sformatf(" %0d/%0d", sweep_ticks[k], sweep_read_counts[k])};
    $display("scrub_worst: sweeps in ticks/reads:%s", sweeps);
    $display("scrub_worst: %0d clears, oldest cleared age %0d ticks, youngest %0d, oldest valid entry seen %0d, bound %0d",
             clears, oldest_clear, youngest_clear, oldest_entry, scrub_bound);
    $display("scrub_worst: %0d scrub reads, %0d met a write-back, %0d pops withheld, first clear after %0d ticks of %0d",
             scrub_reads, dropped, withheld, entered, ev_cycle - start);
    if (clears == 0) fail("the scrub cleared no entry");
    else if (ev_cycle - start - entered < 65536) fail($sformatf("only %0d ticks of the run followed the first clear", ev_cycle - start - entered));
    read_counters();
    drain();
    settle_stream();
  endtask

  // Events and configuration words in turn at full rate. Every event writes
  // the word that the scrub reads as the event reaches the map, so that a
  // scrub read in a configuration slot meets the write-back of the event
  // just ahead. Such a read must not withhold a pop, because the input would
  // then outrun the core and the input FIFO would overflow. The configuration
  // words are reads of ID and SIGNAL_COUNT, a write to an unused address and
  // a write of HIST_SOURCE with the value it holds.
  //
  // An event takes longer from the pins to its write-back than the scrub
  // takes per address, so the address has to be predicted. We take the
  // latency of the last event seen at the macro pins and assume the scrub
  // moves on one address every LOCK_PERIOD core cycles after its last read
  // that met no write-back, as it does once every read meets one. With a
  // larger offset the stream never catches the scrub.
  localparam int LOCK_OFFSET = 2;
  localparam int LOCK_PERIOD = 5;

  bit config_traffic = 1'b0;
  int config_step = 0;
  int config_latency = 7;
  longint in_flight [$];
  int overflow_readback = -1;

  function automatic int predicted_read(input longint arrival);
    longint elapsed = arrival - success_cycle - LOCK_OFFSET;
    if (!read_collided && word_aged(scrub_address)) return scrub_address;
    if (elapsed < 0) elapsed = 0;
    return (success_address + 1 + int'(elapsed / LOCK_PERIOD)) % 512;
  endfunction

  function automatic void config_word();
    longint stamp = ev_cycle + 1;
    int address = predicted_read(core_cycle + config_latency);
    logic [12:0] pixel = map_pixel(busy_bank(address), address, 1);
    case (config_step % 8)
      1: send({2'b11, 12'h000, 16'h0000}, stamp);
      3: send({2'b10, 12'h007, 16'h5A5A}, stamp);
      5: send({2'b11, 12'h010, 16'h0000}, stamp);
      7: send({2'b10, 12'h002, 16'h0001}, stamp);
      default: begin
        send({1'b0, 7'(pixel / COLUMNS), 6'(pixel % COLUMNS), stamp[15:0]}, stamp);
        in_flight.push_back(core_cycle);
      end
    endcase
    config_step++;
  endfunction

  task automatic run_scrub_config();
    localparam int RUN_TICKS = 24000;
    localparam int SCAN_STEP = 256;
    longint start;

    start_up();
    if (collision_probes != 8) begin
      fail($sformatf("%0d of 8 macro models pass their pins to the bench (gregale_tb_collisions, bound in by the collision bench)", collision_probes));
      return;
    end
    configure();
    drain();

    map_judging = 1'b1;
    config_traffic = 1'b1;
    start = ev_cycle;
    while (ev_cycle - start < RUN_TICKS) begin
      wait_ev(SCAN_STEP);
      scan_entries();
    end
    config_traffic = 1'b0;
    drain();
    map_judging = 1'b0;

    $display("scrub_config: %0d words in %0d ev_clk cycles, %0d scrub reads, %0d met a write-back, last event latency %0d core cycles",
             config_step, ev_cycle - start, config_reads, config_dropped, config_latency);
    read_counters();
    drain();
    $display("scrub_config: OVERFLOW_COUNT %0d", overflow_readback);
    if (overflow_readback != 0) fail($sformatf("OVERFLOW_COUNT reads %0d after the run, expected 0", overflow_readback));
    if (config_dropped * 4 < config_reads) fail("fewer than a quarter of the scrub reads met a write-back, so the stream missed the scrub");
    settle_stream();
  endtask

  // Words lost at a full input FIFO, past the 16-bit count. ev_clk runs at
  // 2.5 ns, which still leaves DRIVE_DELAY inside its cycle, and about 70%
  // of the words are lost. The scrub then gets no empty slot, so the events
  // stay in one 8 x 8 block whose entries are renewed long before they
  // reach 2^14 ticks. An entry elsewhere would alias after 2^15 ticks and
  // change a class.
  localparam int BLOCK_ROW = 60;
  localparam int BLOCK_COLUMN = 28;
  localparam int BLOCK_SIZE = 8;

  bit block_traffic = 1'b0;

  function automatic void block_event();
    longint stamp = ev_cycle + 1;
    int row = BLOCK_ROW + $urandom_range(0, BLOCK_SIZE - 1);
    int column = BLOCK_COLUMN + $urandom_range(0, BLOCK_SIZE - 1);
    send({1'b0, 7'(row), 6'(column), stamp[15:0]}, stamp);
  endfunction

  // Block traffic at full input rate until the bench has seen the given
  // number of words lost to overflow, then OVERFLOW_COUNT once the input is
  // quiet
  task automatic lose_words(input longint target);
    disturbance = OVERFLOW;
    block_traffic = 1'b1;
    while (overflow_lost < target) wait_ev(256);
    block_traffic = 1'b0;
    disturbance = QUIET;
    wait_core(40);
    overflow_readback = -1;
    read_word(12'h01A);
    wait_special();
    wait_core(80);
    $display("overflow_stop: %0d words lost by %0.1f ns, OVERFLOW_COUNT %h", overflow_lost, $realtime, overflow_readback);
    if (overflow_readback != 'hFFFF) fail($sformatf("OVERFLOW_COUNT reads %h after %0d lost words, expected ffff",
                                                    overflow_readback, overflow_lost));
  endtask

  task automatic run_overflow_stop();
    localparam int QUIET_TICKS = 3000;
    realtime fast_start;
    longint classes_before [3];

    start_up();
    configure();
    drain();

    // Past 65,536 lost words, then more with the count held
    ev_period = 2.5;
    fast_start = $realtime;
    lose_words(65600);
    lose_words(overflow_lost + 3000);
    $display("overflow_stop: %0.1f ns at ev_clk 2.5 ns", $realtime - fast_start);

    // Quiet stream at the specified rate, every word checked
    ev_period = 10.0;
    wait_ev(4);
    classes_before = classes_seen;
    traffic_on = 1'b1;
    wait_ev(QUIET_TICKS);
    traffic_on = 1'b0;
    read_counters();
    drain();
    settle_stream();
    $display("overflow_stop: quiet stream gave %0d signal, %0d afterpulse, %0d crosstalk",
             classes_seen[0] - classes_before[0], classes_seen[1] - classes_before[1], classes_seen[2] - classes_before[2]);
    for (int k = 0; k < 3; k++) if (classes_seen[k] == classes_before[k]) fail($sformatf("no event of class %0d in the quiet stream", k));
    if (overflow_readback != 'hFFFF) fail($sformatf("OVERFLOW_COUNT reads %h after the quiet stream, expected ffff", overflow_readback));

    // rst_n alone clears the count
    pulse_rst();
    await_clear();
    overflow_readback = -1;
    read_word(12'h01A);
    drain();
    settle_stream();
    if (overflow_readback != 0) fail($sformatf("OVERFLOW_COUNT reads %h after rst_n, expected 0", overflow_readback));
  endtask

  task automatic run_flush();
    longint stop_cycle;
    start_up();
    configure();
    drain();
    for (int round = 0; round < 3; round++) begin
      traffic_on = 1'b1;
      wait_ev(40 + 7 * round);
      traffic_on = 1'b0;
      if (round == 1) read_word(12'h010);
      if (round == 2) begin
        write_word(12'h001, 16'h0003);
        event_word(5, 9, 0);
      end
      wait_special();
      stop_cycle = last_capture_cycle + 32;
      while (ev_cycle < stop_cycle) @(posedge drive_ev_clk);
      ev_running = 1'b0;
      #3000;
      settle_stream();
      if (drive_ev_clk !== 1'b0) fail("ev_clk did not stop low");
      ev_running = 1'b1;
      wait_ev(20);
    end
    write_word(12'h001, 16'h0007);
    read_counters();
    drain();
    settle_stream();

    // After a long idle, events up to 1,024 ticks late still see entries
    // that are past 2^14 ticks against the time base, so the scrub must
    // leave them. Entries written 17,300 cycles back, long enough for two
    // scrub passes, are probed with lags that put their true ages on both
    // sides of 2^14.
    for (int k = 0; k < 6; k++) event_word(20, 4 + 4 * k, 0);
    wait_special();
    wait_ev(17300);
    event_word(20, 4, 1020);
    event_word(20, 8, 960);
    event_word(20, 12, 900);
    event_word(20, 16, 0);
    event_word(20, 20, 1000);
    event_word(20, 24, 0);
    read_counters();
    drain();
    settle_stream();

    // CYCLE_COUNT past 2^20 core cycles, read low then high. Only clk_core
    // runs through the 9.1 ms, since that is the cheapest stretch to simulate.
    ev_running = 1'b0;
    tck_running = 1'b0;
    wait_core((1 << 20) + 1000 - int'(core_cycle - reset_release_core));
    ev_running = 1'b1;
    tck_running = 1'b1;
    wait_ev(20);
    read_word(12'h018);
    read_word(12'h019);
    drain();
    settle_stream();
  endtask

  //--------------------------------------------------------------------------
  // Scrub against late events, clock stops and resets

  // A stop of ev_clk that covers a whole scrub sweep with every slot empty
  // (512 addresses at three clk_core cycles each, 13.4 us)
  localparam real SWEEP_NS = 14000.0;

  // Own and orthogonal kernels flat over every bin, so that an event is an
  // afterpulse while its own entry is live and crosstalk when only an
  // orthogonal neighbour's is
  task automatic flat_kernels();
    for (int j = 0; j < BINS; j++) begin
      write_word(12'h200 + 12'(j), 16'd40);
      write_word(12'h280 + 12'(j), 16'd20);
    end
    wait_special();
  endtask

  int late_probes = 0;

  // An on-time event at A's pixel, then A itself exactly 1,024 ticks late,
  // and after the gap in ev_clk cycles an on-time event B. With stop_after
  // above zero, ev_clk stops for a sweep that many edges after B's capture.
  // Events beside B and at B follow 90 and 100 ticks after it, and both
  // must see B's entry. B's entry is ahead of the time base that A left by
  // at least 1,025 ticks, and the chip's copy of it may still hold A's.
  task automatic late_pair(input int a_row, input int a_column, input int b_row, input int b_column,
                           input int gap, input int stop_after);
    longint a_capture;
    longint b_capture;
    int side_row = b_row < ROWS - 1 ? b_row + 1 : b_row - 1;

    event_word(a_row, a_column, 0);
    event_word(a_row, a_column, 1024);
    wait_special();
    a_capture = last_capture_cycle;

    until_capture(a_capture + gap);
    event_word(b_row, b_column, 0);
    wait_special();
    b_capture = last_capture_cycle;
    if (b_capture != a_capture + gap) fail($sformatf("B captured %0d cycles after A, not %0d", b_capture - a_capture, gap));
    if (stop_after > 0) stop_ev_clk(b_capture + stop_after, SWEEP_NS);

    until_capture(b_capture + 90);
    event_word(side_row, b_column, 0);
    until_capture(b_capture + 100);
    event_word(b_row, b_column, 0);
    wait_special();
    late_probes++;
  endtask

  task automatic run_scrub_late();
    localparam int SPREAD = 48;
    longint classes_before [3];

    start_up();
    flat_kernels();
    drain();
    classes_before = classes_seen;

    // ev_clk stopped for a sweep after B. With a gap of six cycles or more
    // a snapshot of the time base falls between A and B, so with the stop
    // at the edge after B's capture the core keeps one that A set back.
    // The first pair is A and B back to back, where that takes a lucky phase.
    late_pair(125, 0, 70, 2, 1, 1);
    late_pair(40, 10, 40, 11, 7, 1);
    late_pair(12, 33, 13, 33, 12, 1);
    late_pair(127, 63, 0, 0, 9, 1);
    late_pair(90, 20, 91, 48, 6, 2);
    late_pair(61, 7, 61, 6, 3, 2);
    drain();

    // No stop, over many words and banks: B in A's word for every third pair
    for (int k = 0; k < SPREAD; k++) begin
      int row = (37 * k + 5) % ROWS;
      int column = (23 * k + 3) % COLUMNS;
      if (k % 3 == 0) late_pair(row, column ^ 1, row, column, 1 + k % 9, 0);
      else late_pair((row + 64) % ROWS, (column + 17) % COLUMNS, row, column, 1 + k % 9, 0);
    end
    read_counters();
    drain();
    settle_stream();

    $display("scrub_late: %0d pairs, %0d afterpulse and %0d crosstalk results", late_probes,
             classes_seen[1] - classes_before[1], classes_seen[2] - classes_before[2]);
    if (classes_seen[1] - classes_before[1] < late_probes || classes_seen[2] - classes_before[2] < late_probes) begin
      fail("fewer afterpulse or crosstalk results than pairs, so the kernels did not take");
    end
  endtask

  // rst_n alone at its minimum length, at a random phase, then an event at
  // a random pixel and another there 100 ticks later, which must be an
  // afterpulse. The chip's time base restarts from 0 at reset while the
  // sensor's count does not, so each trial restarts the sensor's count at
  // the release 19,000 to 30,000 ticks short of a multiple of 2^15 (bit 15
  // at random): the first entry is then 19,000 to 30,000 ticks ahead of the
  // time base that the reset left, modulo 2^15, inside the scrub's clear
  // window. Three trials in four stop ev_clk for a sweep, one or two edges
  // after the first event's capture.
  task automatic run_scrub_reset();
    localparam int TRIALS = 40;
    longint first_capture;
    longint afterpulses_before;
    logic [12:0] pixel;
    int row;
    int column;

    start_up();
    afterpulses_before = classes_seen[1];

    for (int trial = 0; trial < TRIALS; trial++) begin
      #(real'($urandom_range(0, 99)) * ev_period / 100.0);
      pulse_rst();
      reset_all();
      sensor_offset = longint'(65536) * 4 - reset_release_cycle - longint'($urandom_range(19000, 30000))
                      + longint'(32768) * longint'($urandom_range(0, 1));
      disturbance = QUIET;
      wait_core(600);

      for (int j = 0; j < BINS; j++) write_word(12'h200 + 12'(j), 16'd40);
      pixel = random_pixel();
      row = int'(pixel / COLUMNS);
      column = int'(pixel % COLUMNS);
      wait_ev(trial % 7);
      event_word(row, column, 0);
      wait_special();
      first_capture = last_capture_cycle;
      // The stop comes before the time base takes the event's timestamp, or
      // just after it, while a snapshot taken before it may still be on its
      // way to the core.
      if (trial % 4 == 1) stop_ev_clk(first_capture + 1, SWEEP_NS);
      if (trial % 4 >= 2) stop_ev_clk(first_capture + 2, SWEEP_NS);

      until_capture(first_capture + 100);
      event_word(row, column, 0);
      drain();
      settle_stream();
    end

    $display("scrub_reset: %0d resets, %0d afterpulse results", TRIALS, classes_seen[1] - afterpulses_before);
    if (classes_seen[1] - afterpulses_before < TRIALS) fail("fewer afterpulse results than resets, so the kernel did not take");
    sensor_offset = 0;
  endtask

  // One word on its way from the pins to the output, cut by rst_n
  task automatic reset_sweep(input real offset);
    event_word(64, 31, 0);
    @(special_sent);
    #(ev_period - DRIVE_DELAY + offset);
    pulse_rst();
    await_clear();
    read_word(12'h016);
    read_word(12'h017);
    read_word(12'h010);
    drain();
    settle_stream();
  endtask

  task automatic run_reset();
    logic [63:0] seen;
    start_up();
    tap_leave_reset();
    check_idcode("after both resets");

    // rst_n alone in mid-traffic, at varied phases
    for (int trial = 0; trial < 3; trial++) begin
      configure();
      traffic_on = 1'b1;
      tap_instruction(IR_BYPASS);
      wait_ev(300 + trial * 17);
      #(real'($urandom_range(0, 99)) * ev_period / 100.0);
      pulse_rst();
      await_clear();
      tap_data(64'h5, 3, seen);
      if (seen[2:0] !== 3'b010) fail($sformatf("rst_n disturbed the TAP: bypass scan gave %b", seen[2:0]));
      configure();
      wait_ev(400);
      traffic_on = 1'b0;
      read_counters();
      drain();
      settle_stream();
      tap_reset_by_tms();
    end

    // jtag_trst_n alone, then both together, in mid-traffic
    traffic_on = 1'b1;
    wait_ev(200);
    tap_instruction(IR_BYPASS);
    pulse_trst();
    tap_leave_reset();
    check_idcode("after jtag_trst_n alone");
    wait_ev(100);
    #3.3;
    pulse_both();
    tap_leave_reset();
    check_idcode("after both resets in mid-traffic");
    await_clear();
    traffic_on = 1'b0;
    read_counters();
    drain();
    settle_stream();

    // A histogram bin held at 0xFFFF and counters past 16 bits, all
    // returned to zero by rst_n. Every event lands in own bin 0 and is
    // dropped, so that the output stays quiet.
    configure();
    write_word(12'h001, 16'h0000);
    write_word(12'h002, 16'h0000);
    write_word(12'h003, 16'h0003);
    for (int k = 0; k < 65540; k++) event_word(70, 33, 0);
    write_word(12'h001, 16'h0007);
    read_counters();
    drain();
    settle_stream();
    pulse_rst();
    await_clear();
    read_counters();
    drain();
    settle_stream();

    // Reset start swept over a word's path, in fine steps across the input
    // FIFO's crossing and in coarser ones up to the output pins
    for (int step = 0; step < 20; step++) reset_sweep(-5.0 + 2.5 * real'(step));
    for (int step = 0; step < 20; step++) reset_sweep(45.0 + 7.3 * real'(step));
  endtask

  task automatic run_tap();
    logic [63:0] seen;
    logic [63:0] captured;
    int length;
    logic [11:0] status;

    start_up();

    tap_leave_reset();
    check_idcode("after jtag_trst_n");

    // Instruction by instruction
    for (int code = 0; code < 16; code++) begin
      tap_instruction(4'(code));
      measure_register(length, captured);
      if (code == IR_IDCODE) begin
        if (length != 32 || captured[31:0] !== IDCODE) fail($sformatf("IDCODE: length %0d, captured %h", length, captured[31:0]));
      end else if (code == IR_MBIST_STATUS) begin
        if (length != 12) fail($sformatf("MBIST_STATUS is %0d bits long", length));
        if (captured[2:0] !== 3'b000) fail($sformatf("MBIST_STATUS after reset: %b", captured[11:0]));
      end else if (code == IR_MBIST_CTRL) begin
        if (length != 1) fail($sformatf("MBIST_CTRL is %0d bits long", length));
      end else begin
        if (length != 1 || captured[0] !== 1'b0) fail($sformatf("instruction %b: length %0d, captured %b, not BYPASS", 4'(code), length, captured[0]));
      end
    end

    // Test-Logic-Reset by TMS selects IDCODE
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    check_idcode("after five TMS ones");

    // Pauses in both scans
    tap_scan(1'b1, 64'(IR_BYPASS), 4, 1, 3, captured);
    if (captured[3:0] !== 4'b0101) fail($sformatf("paused instruction scan captured %b", captured[3:0]));
    tap_scan(1'b0, 64'hA, 4, 1, 2, seen);
    if (seen[3:0] !== 4'b0100) fail($sformatf("paused bypass scan gave %b", seen[3:0]));
    tap_instruction(IR_IDCODE);
    tap_scan(1'b0, 64'h0, 32, 13, 4, seen);
    if (seen[31:0] !== IDCODE) fail($sformatf("paused IDCODE scan gave %h", seen[31:0]));

    // Capture straight to Exit1: the instruction register then takes its
    // captured 0101, a BYPASS code, and a data register keeps its capture
    // through a pause before the shift.
    tap_align();
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    measure_register(length, captured);
    if (length != 1 || captured[0] !== 1'b0) fail($sformatf("instruction 0101 from Capture-IR: length %0d, captured %b", length, captured[0]));
    tap_instruction(IR_IDCODE);
    shifted.delete();
    tap_align();
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    for (int k = 0; k < 32; k++) tap_cycle(k == 31, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    seen = '0;
    for (int k = 0; k < 32 && k < shifted.size(); k++) seen[k] = shifted[k];
    if (shifted.size() != 32 || seen[31:0] !== IDCODE) fail($sformatf("IDCODE through Exit1-DR and Pause-DR: %0d bits, %h", shifted.size(), seen[31:0]));

    tap_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    if (status[2:0] !== 3'b000) fail($sformatf("MBIST_STATUS before any request: %b", status));

    // rst_n leaves the TAP alone
    tap_instruction(IR_BYPASS);
    pulse_rst();
    disturbance = QUIET;
    tap_data(64'h3, 3, seen);
    if (seen[2:0] !== 3'b110) fail($sformatf("rst_n disturbed the TAP: bypass scan gave %b", seen[2:0]));

    // jtag_trst_n with jtag_tck stopped, and in the middle of a scan
    tap_align();
    tck_running = 1'b0;
    #(TCK_PERIOD);
    drive_trst_n = 1'b0;
    #80.5;
    drive_trst_n = 1'b1;
    #7.0;
    tck_running = 1'b1;
    tap_leave_reset();
    check_idcode("after jtag_trst_n with jtag_tck stopped");
    tap_instruction(IR_BYPASS);
    tap_align();
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    repeat (5) tap_cycle(1'b0, 1'b1);
    fork
      repeat (4) tap_cycle(1'b0, 1'b1);
      pulse_trst();
    join
    tap_leave_reset();
    check_idcode("after jtag_trst_n in a scan");

    // Test mode, entered and left under reset. The event domain's root
    // clock is then clk_core, and out_clk forwards it.
    drive_rst_n = 1'b0;
    judging = 1'b0;
    wait_core(2);
    drive_test_mode = 1'b1;
    wait_core(4);
    drive_rst_n = 1'b1;
    repeat (8) begin
      @(posedge drive_clk_core);
      #0.5;
      if (out_clk !== 1'b1) fail("out_clk does not follow clk_core high in test mode");
      @(negedge drive_clk_core);
      #0.5;
      if (out_clk !== 1'b0) fail("out_clk does not follow clk_core low in test mode");
    end
    drive_rst_n = 1'b0;
    wait_core(2);
    drive_test_mode = 1'b0;
    wait_core(2);
    pulse_rst();
    disturbance = QUIET;
    wait_core(600);
  endtask

  // MBIST started at several offsets against a full-rate stream
  task automatic mbist_trial(input int trial);
    logic [11:0] status;
    traffic_on = 1'b1;
    wait_ev(200 + 13 * trial);
    tck_stretch = 2.9 * real'(trial);
    disturbance = MBIST_RUN;
    mbist_request(1'b1);
    mbist_status(status);
    if (status[0] !== 1'b1) fail($sformatf("MBIST request not shown in the status: %b", status));
    mbist_wait(1'b1, 400.0, status);
    check_pass(status, $sformatf("MBIST trial %0d", trial));
    mbist_request(1'b0);
    mbist_wait(1'b0, 5.0, status);
    if (status[0] !== 1'b0) fail($sformatf("MBIST request still shown after it was lowered: %b", status));
    wait_ev(300);
    if (disturbance != QUIET) fail($sformatf("MBIST trial %0d discarded no word", trial));
    disturbance = QUIET;
    traffic_on = 1'b0;
    read_counters();
    drain();
    settle_stream();
  endtask

  // jtag_trst_n during the handshake: the core either never starts or
  // completes on its own
  task automatic mbist_trst_trial(input int phase, input real delay);
    logic [11:0] status;
    logic [63:0] seen;
    longint quiet_since;
    traffic_on = 1'b1;
    wait_ev(150);
    disturbance = MBIST_MAYBE;
    if (phase == 0) begin
      tap_instruction(IR_MBIST_CTRL);
      fork
        tap_data(64'h1, 1, seen);
        begin
          @(update_dr_entered);
          #(delay);
          pulse_trst();
        end
      join
    end else begin
      mbist_request(1'b1);
      if (phase == 1) #(delay * 1000.0);
      else mbist_wait(1'b1, 400.0, status);
      pulse_trst();
    end

    // A running test stops the output; wait for it to resume
    wait_ev(200);
    quiet_since = ev_cycle;
    if (ev_cycle - last_out_cycle > 20) begin
      while (ev_cycle - last_out_cycle > 20 && ev_cycle - quiet_since < 40000) wait_ev(100);
      if (ev_cycle - last_out_cycle > 20) fail("no output for 400 us after jtag_trst_n in an MBIST handshake");
    end
    wait_ev(200);
    if (phase > 0 && disturbance != QUIET) fail("an MBIST that the core had seen did not complete");
    if (disturbance == QUIET) mbist_passes++;
    else mbist_untouched++;
    disturbance = QUIET;
    tap_leave_reset();
    tap_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    if (status[1:0] !== 2'b00) fail($sformatf("after jtag_trst_n in the MBIST handshake the status is %b", status));
    traffic_on = 1'b0;
    read_counters();
    drain();
    settle_stream();
  endtask

  task automatic run_mbist();
    start_up();
    tap_leave_reset();
    configure();

    for (int trial = 0; trial < 3; trial++) mbist_trial(trial);

    // From entering Update-DR, across the rise of the request and its
    // crossing into the core, then in the run and with done high
    mbist_trst_trial(0, 25.0);
    mbist_trst_trial(0, 42.0);
    mbist_trst_trial(0, 50.0);
    mbist_trst_trial(0, 60.0);
    mbist_trst_trial(1, 20.0);
    mbist_trst_trial(2, 0.0);

    // rst_n at the Update-DR that raises the request, 1 us and 15 us into
    // the run, then swept across the request's crossing
    mbist_reset_trial(10.0, 1'b1);
    mbist_reset_trial(1000.0, 1'b1);
    mbist_reset_trial(15000.0, 1'b1);
    for (int step = 0; step < 5; step++) mbist_reset_trial(20.0 + 15.0 * real'(step), 1'b0);

    mbist_orphan_trial();
    mbist_trial(3);
  endtask

  // rst_n at a delay from the Update-DR that raises the request. A request
  // that is high when the core leaves reset is answered as aborted, and the
  // events after the map clear are classified, not discarded by a second
  // test. In the sweep the request may also rise after the core has left
  // reset, and then a test runs and passes.
  task automatic mbist_reset_trial(input real delay, input bit strict);
    logic [11:0] status;
    logic [63:0] seen;
    traffic_on = 1'b1;
    wait_ev(100);
    disturbance = MBIST_RUN;
    tap_instruction(IR_MBIST_CTRL);
    fork
      tap_data(64'h1, 1, seen);
      begin
        @(update_dr_entered);
        #(delay);
        pulse_rst();
      end
    join
    tap_instruction(IR_MBIST_STATUS);
    await_clear();
    if (!strict) disturbance = MBIST_MAYBE;
    mbist_wait(1'b1, 400.0, status);
    if (status[3:0] == 4'b1011) mbist_aborts++;
    else if (!strict && status == 12'b0000_0000_0111) mbist_passes++;
    else fail($sformatf("MBIST request against rst_n %0.0f ns after Update-DR: status %b, expected request, done and aborted%s",
                        delay, status, strict ? "" : ", or a pass"));
    mbist_request(1'b0);
    mbist_wait(1'b0, 5.0, status);
    if (status[2:0] !== 3'b000) fail($sformatf("after the MBIST answer the status is %b", status));
    wait_ev(300);
    disturbance = QUIET;
    configure();
    traffic_on = 1'b0;
    read_counters();
    drain();
    settle_stream();
  endtask

  // jtag_trst_n 1 us into a test, then a new request at once. The cut-off
  // test must finish without answering, so done for the new request can
  // come no earlier than a full March test and map clear after its
  // Update-DR. The status is scanned back to back to time done closely.
  task automatic mbist_orphan_trial();
    logic [11:0] status;
    logic [63:0] seen;
    realtime raised = 0;
    realtime shortest = real'(10240 + 512) * core_period;
    tap_instruction(IR_MBIST_CTRL);
    fork
      tap_data(64'h1, 1, seen);
      begin
        @(update_dr_entered);
        #1000.0;
        pulse_trst();
      end
    join
    tap_leave_reset();
    tap_instruction(IR_MBIST_CTRL);
    fork
      tap_data(64'h1, 1, seen);
      begin
        @(update_dr_entered);
        raised = $realtime;
      end
    join
    tap_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    while (status[1] !== 1'b1 && $realtime - raised < 400000.0) mbist_status(status);
    if (status[1] === 1'b1) $display("done for the request raised after jtag_trst_n cut a test: seen %0.1f ns after its Update-DR", capture_dr_time - raised);
    if (status[1] !== 1'b1) fail($sformatf("no done within 400 us of a request raised after jtag_trst_n cut a test, status %b", status));
    else if (capture_dr_time - raised < shortest) begin
      fail($sformatf("done for a request raised after jtag_trst_n cut a test seen %0.1f ns after its Update-DR at %0.1f ns, before a full March test and map clear (%0.1f ns), status %b",
                     capture_dr_time - raised, raised, shortest, status));
    end else check_pass(status, "request raised after jtag_trst_n cut a test");
    mbist_request(1'b0);
    mbist_wait(1'b0, 5.0, status);
    if (status[2:0] !== 3'b000) fail($sformatf("after the MBIST answer the status is %b", status));
    clear_map();
    traffic_on = 1'b1;
    wait_ev(300);
    traffic_on = 1'b0;
    read_counters();
    drain();
    settle_stream();
  endtask

  //--------------------------------------------------------------------------
  // MBIST status under rst_n

  // A status scan with rst_n falling offset ns ahead of its Capture-DR edge.
  // tap_scan leaves Run-Test/Idle at the first falling edge, so Capture-DR
  // is the third rising edge after it.
  task automatic status_reset_trial(input real offset, output logic [11:0] status);
    logic [63:0] seen;
    realtime fall = 0;
    fork
      tap_data(64'h0, 12, seen);
      begin
        @(negedge drive_tck);
        #(2.5 * TCK_PERIOD - offset);
        fall = $realtime;
        pulse_rst();
        disturbance = QUIET;
      end
    join
    status = seen[11:0];
    if (capture_dr_time - fall < offset - 0.01 || capture_dr_time - fall > offset + 0.01) begin
      fail($sformatf("rst_n fell %0.1f ns before Capture-DR, not %0.1f ns", capture_dr_time - fall, offset));
    end
  endtask

  // A status scan whose Capture-DR is the given rising edge of jtag_tck
  // after rst_n rises. lead is the time from the edge before the rise.
  task automatic status_release_trial(input real delay, input int edges, output logic [11:0] status, output real lead);
    logic [63:0] seen;
    longint released;
    @(posedge drive_tck);
    #(delay);
    pulse_rst();
    disturbance = QUIET;
    released = tck_rises;
    lead = $realtime - last_tck_rise;
    repeat (edges - 3) @(posedge drive_tck);
    tap_data(64'h0, 12, seen);
    status = seen[11:0];
    if (capture_dr_edge - released != edges) begin
      fail($sformatf("Capture-DR came at edge %0d after rst_n rose, not %0d", capture_dr_edge - released, edges));
    end
  endtask

  function automatic void check_aborted_status(input logic [11:0] status, input string where);
    if (status !== 12'h00B && status !== 12'h001) begin
      fail($sformatf("%s: MBIST_STATUS %b%s, expected request, done and aborted, or request alone",
                     where, status, status[2] === 1'b1 ? " shows pass" : ""));
    end
  endfunction

  // A pass answer, then rst_n with the request still high while jtag_tck
  // is stopped (period 0) or too slow to have an edge in the pulse. The
  // core answers aborted again before the TAP samples done low, so the
  // status must take the new answer from the synchronised bits alone.
  task automatic status_unseen_reset_trial(input real period);
    logic [11:0] status;
    string where = period == 0.0 ? "jtag_tck stopped" : $sformatf("jtag_tck at %0.0f ns", period);

    mbist_request(1'b1);
    mbist_wait(1'b1, 400.0, status);
    check_pass(status, {"MBIST ahead of rst_n with ", where});

    // rst_n between two edges
    if (period == 0.0) begin
      tap_align();
      tck_running = 1'b0;
      #(TCK_PERIOD + 5.0);
      pulse_rst();
      disturbance = QUIET;
      #2000.0;
      tck_running = 1'b1;
    end else begin
      tck_period = period;
      repeat (2) @(posedge drive_tck);
      #5.0;
      pulse_rst();
      disturbance = QUIET;
    end

    // Reads after the reset
    for (int k = 0; k < 4; k++) begin
      mbist_status(status);
      check_aborted_status(status, $sformatf("read %0d after rst_n with %s", k, where));
    end
    if (status !== 12'h00B) fail($sformatf("MBIST_STATUS %b in the last read after rst_n with %s, expected request, done and aborted", status, where));
    tck_period = TCK_PERIOD;

    mbist_request(1'b0);
    mbist_wait(1'b0, 5.0, status);
    if (status !== 12'h000) fail($sformatf("MBIST_STATUS %b after the request fell", status));
  endtask

  // The request stays high throughout, so every rst_n ends in another
  // aborted answer and no test runs.
  task automatic run_status_reset();
    logic [11:0] status;
    logic [63:0] seen;
    int held = 0;
    int dropped = 0;
    int first_edge = 0;
    int earliest = 0;
    int latest = 0;
    real lead = 0.0;

    start_up();
    tap_leave_reset();

    // Aborted answer
    tap_instruction(IR_MBIST_CTRL);
    tap_data(64'h1, 1, seen);
    tap_instruction(IR_MBIST_STATUS);
    pulse_rst();
    disturbance = QUIET;
    mbist_wait(1'b1, 5.0, status);
    if (status !== 12'h00B) fail($sformatf("MBIST_STATUS %b after rst_n with the request high, expected request, done and aborted", status));

    // rst_n ahead of Capture-DR with the answer shown, up to the falling
    // edge at which the scan leaves Run-Test/Idle
    for (int step = 0; step < 50; step++) begin
      real offset = 1.0 + 2.0 * real'(step);
      status_reset_trial(offset, status);
      check_aborted_status(status, $sformatf("rst_n %0.0f ns before Capture-DR", offset));
      if (status === 12'h00B) held++;
      if (status === 12'h001) dropped++;
      mbist_status(status);
      if (status !== 12'h00B) begin
        fail($sformatf("MBIST_STATUS %b in the scan after rst_n %0.0f ns before Capture-DR, expected request, done and aborted", status, offset));
      end
    end
    $display("MBIST_STATUS under rst_n: %0d reads kept the aborted answer, %0d showed the request alone", held, dropped);

    // Edges from rst_n rising to the first capture that shows done, with
    // the rise at eight points of the jtag_tck period
    for (int phase = 0; phase < 8; phase++) begin
      real delay = 1.3 + 5.0 * real'(phase);
      first_edge = 0;
      for (int edges = 4; edges <= 16 && first_edge == 0; edges++) begin
        status_release_trial(delay, edges, status, lead);
        check_aborted_status(status, $sformatf("capture at edge %0d after rst_n rose", edges));
        if (status[1] === 1'b1) first_edge = edges;
      end
      if (first_edge == 0) fail($sformatf("no done within 16 jtag_tck edges of rst_n rising %0.1f ns after an edge", lead));
      else $display("aborted answer: done first captured at jtag_tck edge %0d after rst_n rose %0.1f ns after an edge", first_edge, lead);
      if (earliest == 0 || first_edge < earliest) earliest = first_edge;
      if (first_edge > latest) latest = first_edge;
    end
    $display("aborted answer: done first captured %0d to %0d jtag_tck edges after rst_n rose", earliest, latest);

    mbist_request(1'b0);
    mbist_wait(1'b0, 5.0, status);
    if (status !== 12'h000) fail($sformatf("MBIST_STATUS %b after the request fell", status));

    // Pass answer replaced while jtag_tck has no edge
    status_unseen_reset_trial(0.0);
    status_unseen_reset_trial(200.0);
  endtask

  //--------------------------------------------------------------------------
  // MBIST against faulty macros

  // The faults are applied by gregale_tb_faults, which the fault bench
  // binds into every instance of the kit's macro model.

  // Kinds of planted fault
  localparam int NO_FAULT = 0;
  localparam int STUCK_CELL = 1;
  localparam int PORT_A_READ = 2;
  localparam int PORT_B_READ = 3;
  localparam int COUPLING = 4;

  int fault_kind = NO_FAULT;
  int fault_bank = 0;
  int fault_address = 0;
  int fault_bit = 0;
  logic fault_value = 1'b0;
  int aggressor_address = 0;
  int aggressor_bit = 0;
  logic aggressor_start = 1'b0;
  logic aggressor_last = 1'bx;
  int faults_found = 0;
  int fault_probes = 0;

  // Read-write collisions in the macro models, from gregale_tb_collisions
  bit collision_model = 1'b0;
  int collision_probes = 0;
  longint collisions = 0;

  task automatic plant(input int kind, input int bank, input int address, input int bit_index, input logic value);
    fault_kind = kind;
    fault_bank = bank;
    fault_address = address;
    fault_bit = bit_index;
    fault_value = value;
  endtask

  // The aggressor's change away from start sets the victim to value
  task automatic plant_coupling(input int bank, input int aggressor, input int aggressor_index, input logic start,
                                input int victim, input int victim_index, input logic value);
    aggressor_address = aggressor;
    aggressor_bit = aggressor_index;
    aggressor_start = start;
    aggressor_last = 1'bx;
    plant(COUPLING, bank, victim, victim_index, value);
  endtask

  // One fresh request against the planted fault. Only the faulty macro may
  // fail, and with no fault the test must pass. The fault stays until done,
  // since the pins do not show where the March ends. What it leaves in the
  // map is rewritten by the next test, so the run ends on a clean test
  // before any event is sent.
  //
  // With the answer shown and the request still high, rst_n then falls
  // offset ns ahead of a Capture-DR. The core clears done, aborted and the
  // fail bits at once and answers aborted, so the capture must hold the old
  // answer, the request alone or the aborted answer, never a pass that no
  // test gave.
  task automatic mbist_fault_trial(input string name, input real offset);
    logic [11:0] status;
    logic [11:0] expected = 12'b0000_0000_0111;
    if (fault_kind != NO_FAULT) expected = {8'(1 << fault_bank), 4'b0011};
    mbist_request(1'b1);
    mbist_wait(1'b1, 400.0, status);
    fault_kind = NO_FAULT;
    if (status !== expected) begin
      fail($sformatf("MBIST with %s: status %b, expected %b (fails 7 to 0, aborted, pass, done, request)", name, status, expected));
    end else if (expected[2] !== 1'b1) begin
      faults_found++;
    end

    // rst_n ahead of a capture of the answer
    status_reset_trial(offset, status);
    if (status !== expected && status !== 12'h001 && status !== 12'h00B) begin
      fail($sformatf("MBIST_STATUS %b with rst_n %0.0f ns before Capture-DR after the answer to %s, expected %b, request alone, or request, done and aborted",
                     status, offset, name, expected));
    end
    mbist_status(status);
    if (status !== 12'h00B) begin
      fail($sformatf("MBIST_STATUS %b in the scan after rst_n %0.0f ns before Capture-DR, expected request, done and aborted", status, offset));
    end

    mbist_request(1'b0);
    mbist_wait(1'b0, 5.0, status);
    if (status !== 12'b0) fail($sformatf("after the MBIST answer with %s the status is %b", name, status));
    clear_map();
  endtask

  // March C- reads every cell in both directions with both values, once
  // through each port. Each coupled pair is caught by one element alone:
  // a rising aggressor above its victim by the down (r0, w1), a falling
  // one below its victim by the closing r0, and a rise at address 0 that
  // clears the top address by the down (r1, w0).
  task automatic run_mbist_fault();
    start_up();
    tap_leave_reset();
    configure();
    if (fault_probes != 8) fail($sformatf("%0d of 8 macro models hold a fault probe (gregale_tb_faults, bound in by the fault bench)", fault_probes));

    plant(STUCK_CELL, 0, 137, 5, 1'b0);
    mbist_fault_trial("a stuck-at-0 cell in macro 0", 1.0);
    plant(STUCK_CELL, 1, 402, 26, 1'b1);
    mbist_fault_trial("a stuck-at-1 cell in macro 1", 13.0);
    plant_coupling(2, 0, 0, 1'b0, 511, 0, 1'b0);
    mbist_fault_trial("a rise at address 0 clearing address 511 in macro 2", 25.0);
    plant(PORT_A_READ, 3, 0, 9, 1'b0);
    mbist_fault_trial("port A read bit 9 stuck at 0 in macro 3", 37.0);
    plant(PORT_B_READ, 4, 0, 19, 1'b1);
    mbist_fault_trial("port B read bit 19 stuck at 1 in macro 4", 49.0);
    plant_coupling(5, 400, 12, 1'b0, 100, 12, 1'b1);
    mbist_fault_trial("a rise at address 400 setting address 100 in macro 5", 61.0);
    plant_coupling(6, 20, 3, 1'b1, 300, 3, 1'b1);
    mbist_fault_trial("a fall at address 20 setting address 300 in macro 6", 73.0);
    plant(STUCK_CELL, 7, 511, 31, 1'b0);
    mbist_fault_trial("a stuck-at-0 top cell in macro 7", 85.0);
    mbist_fault_trial("no fault", 97.0);

    // Events after the last test see a cleared map. The resets in the
    // trials set the registers back, and the map clear after the last one
    // is still discarding words when its request has fallen, so we wait for
    // the clear to end before writing the registers again.
    reset_all();
    disturbance = CHIP_RESET;
    await_clear();
    configure();
    traffic_on = 1'b1;
    wait_ev(300);
    traffic_on = 1'b0;
    read_counters();
    drain();
    settle_stream();
  endtask

  //--------------------------------------------------------------------------
  // Map entries at the macro pins

  // gregale_tb_collisions passes every macro edge to map_pins. Each entry
  // is kept with its full timestamp, taken as the one nearest the time base
  // that matches its 15 bits, so its true age is known when a clear of
  // zero meets it.
  localparam int CLEAR_LOW = 18432;
  localparam int CLEAR_HIGH = 31711;
  localparam int SCRUB_BOUND = 28813;
  localparam int ALIAS_AGE = 1 << 15;

  // A clear lands a few slots after the read that judged it, against a
  // copy of the time base that trails the pins by its handshake, so the
  // upper edge of the window is given this many ticks of slack.
  localparam int CLEAR_SLACK = 64;

  int scrub_bound = SCRUB_BOUND;
  bit map_judging = 1'b0;
  bit entry_valid [8192];
  longint entry_time [8192];
  bit entry_reported [8192];

  longint clears = 0;
  longint oldest_clear = -1;
  longint youngest_clear = -1;
  longint oldest_entry = 0;

  // Scrub reads: port A of all eight banks at one address and one edge
  realtime edge_time = -1.0;
  longint edge_cycle = 0;
  int edge_reads = 0;
  int edge_address = 0;
  bit edge_same = 1'b1;
  int scrub_address = 0;
  longint scrub_reads = 0;
  longint sweep_start = -1;
  longint sweep_reads = 0;
  longint sweep_ticks [$];
  longint sweep_read_counts [$];

  // Empty slots and withheld pops. At full rate two empty slots in a row
  // mean a withheld pop, since a word arrives within every 10 ns.
  bit slots_judging = 1'b0;
  int edge_written = -1;
  bit empty_before = 1'b0;
  bit empty_twice_before = 1'b0;
  bit read_before = 1'b0;
  bit collided_before = 1'b0;
  int empties_before = 0;
  int empties_since_read = 0;
  int empties_in_visit = 0;
  int last_read_address = -1;
  longint withheld = 0;
  longint dropped = 0;
  bit read_collided = 1'b0;
  int success_address = 0;
  longint success_cycle = 0;
  longint config_reads = 0;
  longint config_dropped = 0;

  function automatic void check_entry_age(input int index, input longint age, input string what);
    if (entry_reported[index] || errors >= ERROR_LIMIT) return;
    if (age >= ALIAS_AGE) begin
      entry_reported[index] = 1'b1;
      fail($sformatf("bank %0d address %0d half %0d %s at age %0d, past 2^15 ticks, so it aliases",
                     index / 1024, (index / 2) % 512, index % 2, what, age));
    end else if (age > scrub_bound) begin
      entry_reported[index] = 1'b1;
      fail($sformatf("bank %0d address %0d half %0d %s at age %0d, past the scrub's bound of %0d ticks",
                     index / 1024, (index / 2) % 512, index % 2, what, age, scrub_bound));
    end
  endfunction

  // A withheld pop must follow an empty slot whose read met a write-back
  // of its word, or one at which a clear had already waited through an
  // empty slot since the visit's read, which then is at least the second
  // empty slot after the read of the address before.
  function automatic void judge_slot();
    bit empty = edge_reads == 0 || (edge_reads == 8 && edge_same);
    bit read = edge_reads == 8 && edge_same;
    bit collided = read && edge_written == edge_address;
    int empties = 0;
    if (read) begin
      if (edge_address != last_read_address) empties = empties_since_read;
      else empties = empties_in_visit + 1 + empties_since_read;
    end
    if (slots_judging && empty && empty_before) begin
      withheld++;
      if (empty_twice_before) fail("three empty slots in a row at full rate, so a withheld slot withheld again");
      else if (read_before && !collided_before && empties_before == 0) begin
        fail($sformatf("pop withheld after the first empty slot since the read of address %0d, though the read of %0d there met no write-back",
                       (last_read_address + 511) % 512, last_read_address));
      end
    end
    if (slots_judging && collided) dropped++;
    if (config_traffic && read) begin
      config_reads++;
      if (collided) config_dropped++;
    end
    if (read && !collided) begin
      success_address = edge_address;
      success_cycle = edge_cycle;
    end
    if (read) begin
      read_collided = collided;
      empties_in_visit = empties;
      empties_since_read = 0;
      last_read_address = edge_address;
    end else if (empty) begin
      empties_since_read++;
    end
    empty_twice_before = empty_before;
    empty_before = empty;
    read_before = read;
    collided_before = collided;
    empties_before = empties;
  endfunction

  // The address moves on only after a complete visit. So once the scrub
  // reads the address after next, every entry that was in the window at
  // the last read of an address, and was written before that read, must
  // have been cleared. The core's copy of the time base may trail by up to
  // CORE_LAG ticks.
  localparam int CORE_LAG = 10;
  realtime visit_read_time = 0.0;
  longint visit_time_base = 0;
  realtime passed_read_time = -1.0;
  longint passed_time_base = 0;
  realtime entry_written [8192];

  function automatic void check_passed(input int address);
    if (passed_read_time < 0) return;
    for (int bank = 0; bank < 8; bank++) begin
      for (int half = 0; half < 2; half++) begin
        int index = (bank * 512 + address) * 2 + half;
        longint age = passed_time_base - entry_time[index];
        if (entry_valid[index] && entry_written[index] < passed_read_time && age >= CLEAR_LOW + CORE_LAG && age <= CLEAR_HIGH) begin
          fail($sformatf("the scrub left address %0d with bank %0d half %0d uncleared, aged %0d ticks at its last read",
                         address, bank, half, age));
        end
      end
    end
  endfunction

  function automatic void finish_edge();
    longint now;
    if (edge_time >= 0) judge_slot();
    if (edge_reads != 8 || !edge_same) return;
    if (!map_judging) begin
      scrub_address = edge_address;
      return;
    end
    now = time_base();
    scrub_reads++;
    sweep_reads++;
    if (edge_address != scrub_address) begin
      if (edge_address != (scrub_address + 1) % 512) begin
        fail($sformatf("scrub read address %0d after %0d", edge_address, scrub_address));
      end
      check_passed((scrub_address + 511) % 512);
      passed_read_time = visit_read_time;
      passed_time_base = visit_time_base;
      scrub_moved(edge_address);
      if (edge_address == 0) begin
        if (sweep_start >= 0) begin
          sweep_ticks.push_back(now - sweep_start);
          sweep_read_counts.push_back(sweep_reads);
        end
        sweep_start = now;
        sweep_reads = 0;
      end
      scrub_address = edge_address;
    end
    visit_read_time = edge_time;
    visit_time_base = now;
  endfunction

  function automatic void map_pins(input int bank, input bit a_read, input logic [8:0] a_address,
                                   input bit b_write, input logic [8:0] b_address,
                                   input logic [31:0] b_data, input logic [31:0] b_mask);
    longint now;
    if ($realtime != edge_time) begin
      finish_edge();
      edge_time = $realtime;
      edge_cycle = core_cycle;
      edge_reads = 0;
      edge_same = 1'b1;
      edge_written = -1;
    end
    if (a_read) begin
      if (edge_reads == 0) edge_address = int'(a_address);
      else if (int'(a_address) != edge_address) edge_same = 1'b0;
      edge_reads++;
    end
    if (!b_write) return;

    now = time_base();
    for (int half = 0; half < 2; half++) begin
      int index = (bank * 512 + int'(b_address)) * 2 + half;
      logic [15:0] mask = b_mask[16 * half +: 16];
      logic [15:0] value = b_data[16 * half +: 16];
      longint age = now - entry_time[index];
      if (mask == 16'h0000) continue;
      if (mask != 16'hFFFF && map_judging) fail($sformatf("bank %0d address %0d written with mask %h", bank, b_address, b_mask));

      if (value[15]) begin
        edge_written = int'(b_address);
        if (config_traffic && in_flight.size() > 0) config_latency = int'(core_cycle - in_flight.pop_front());
        if (map_judging && entry_valid[index]) check_entry_age(index, age, "rewritten by an event");
        entry_valid[index] = 1'b1;
        entry_written[index] = $realtime;
        entry_time[index] = now - longint'(15'(now[14:0] - value[14:0]));
        entry_reported[index] = 1'b0;
      end else begin
        if (map_judging && value != 16'h0000) fail($sformatf("bank %0d address %0d half %0d written with %h", bank, b_address, half, value));
        if (map_judging && entry_valid[index]) begin
          clears++;
          if (age > oldest_clear) oldest_clear = age;
          if (youngest_clear < 0 || age < youngest_clear) youngest_clear = age;
          if (age < CLEAR_LOW || age > CLEAR_HIGH + CLEAR_SLACK) begin
            fail($sformatf("bank %0d address %0d half %0d cleared at age %0d, outside the window of %0d to %0d ticks",
                           bank, b_address, half, age, CLEAR_LOW, CLEAR_HIGH));
          end
          check_entry_age(index, age, "cleared");
        end
        entry_valid[index] = 1'b0;
      end
    end
  endfunction

  // Every valid entry against the bound, between the checks at its clear
  function automatic void scan_entries();
    longint now = time_base();
    for (int index = 0; index < 8192; index++) begin
      if (entry_valid[index]) begin
        if (now - entry_time[index] > oldest_entry) oldest_entry = now - entry_time[index];
        check_entry_age(index, now - entry_time[index], "still valid");
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Main

  // Each test starts from its own power-on. A vector run leaves the bench
  // in vector mode, so it can only end a run.
  task automatic run_test();
    if (vector_mode) fail($sformatf("%s follows a vector run", test_name));
    case (test_name)
      "workload": run_vectors("workload", 1'b1);
      "config": run_vectors("config", 1'b0);
      "neighbours": run_vectors("neighbours", 1'b0);
      "time": run_vectors("time", 1'b0);
      "random": run_vectors("random", 1'b0);
      "scrub": run_vectors("scrub", 1'b0);
      "scrub_clear": run_scrub_clear();
      "scrub_worst": run_scrub_worst();
      "scrub_config": run_scrub_config();
      "scrub_late": run_scrub_late();
      "scrub_reset": run_scrub_reset();
      "saturate": run_saturate();
      "overflow_stop": run_overflow_stop();
      "flush": run_flush();
      "reset": run_reset();
      "tap": run_tap();
      "mbist": run_mbist();
      "mbist_fault": run_mbist_fault();
      "status_reset": run_status_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!vector_mode || shadow) settle_stream();
  endtask

  function automatic void split_run();
    int start = 0;
    for (int k = 0; k <= run_name.len(); k++) begin
      if (k == run_name.len() || run_name.getc(k) == ",") begin
        tests.push_back(run_name.substr(start, k - 1));
        start = k + 1;
      end
    end
  endfunction

  function automatic bit in_run(input string name);
    foreach (tests[k]) if (tests[k] == name) return 1'b1;
    return 1'b0;
  endfunction

  function automatic real watchdog_budget(input string name);
    case (name)
      "workload": return 3.0e6;
      "saturate": return 4.0e5;
      "mbist": return 3.0e6;
      "mbist_fault": return 2.0e6;
      "reset": return 1.0e6;
      "flush": return 1.2e7;
      "scrub_clear": return 1.5e6;
      "scrub_worst": return 1.4e6;
      "overflow_stop": return 6.0e5;
      "scrub_late": return 4.0e5;
      "scrub_reset": return 9.0e5;
      "status_reset": return 7.0e5;
      default: return 1.0e6;
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("scrub_bound=%d", scrub_bound)) scrub_bound = SCRUB_BOUND;
    shadow = $test$plusargs("shadow");
    collision_model = $test$plusargs("collisions");
    reset_all();
    split_run();
    watchdog_ns = 0.0;
    foreach (tests[k]) watchdog_ns += watchdog_budget(tests[k]);

    fork
      core_clock_loop();
      ev_clock_loop();
      tck_loop();
      drive_loop();
      begin
        while ($realtime < watchdog_ns) #10000;
        $display("BENCH FAIL: watchdog at %0.1f ns in run %s, test %s", $realtime, run_name, test_name);
        $finish;
      end
    join_none

    foreach (tests[k]) begin
      test_name = tests[k];
      run_test();
    end

    if (!vector_mode) $display("classes seen: %0d signal, %0d afterpulse, %0d crosstalk", classes_seen[0], classes_seen[1], classes_seen[2]);
    if (in_run("mbist")) $display("MBIST answers: %0d aborted, %0d completed under resets, %0d requests never seen", mbist_aborts, mbist_passes, mbist_untouched);
    if (in_run("mbist_fault")) $display("MBIST faults: %0d of 8 reported in their own macro alone", faults_found);
    if (collision_model) begin
      $display("map words read and written at one edge: %0d", collisions);
      if (collision_probes != 8) fail($sformatf("%0d of 8 macro models hold a collision probe (gregale_tb_collisions, bound in by the collision bench)", collision_probes));
      else if (collisions == 0) fail("no map word was read and written at one edge, so the collision model was never used");
    end
    $display("%s: %0d output words, %0d gaps holding %0d lost words, %0.0f ns simulated", run_name, out_count, gaps, lost_words, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", errors, run_name);
    $finish;
  end

endmodule
