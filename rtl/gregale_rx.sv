// Input side of the chip. We capture the bus on ev_clk and write it into a
// 16-entry asynchronous FIFO, and count the words lost at a full FIFO in a
// Gray-coded counter that the core reads through per-bit synchronisers.
// A 15-bit time base follows the sensor's timestamps on ev_clk and reaches
// the core as a whole snapshot under a toggle request and acknowledge,
// with a flag that tells whether an event has loaded it since reset.
module gregale_rx (
  input  logic        ev_clk,
  input  logic        ev_rst_n,
  input  logic        ev_valid,
  input  logic [29:0] ev_data,

  input  logic        clk,
  input  logic        rst_n,

  output logic        fifo_empty,
  output logic [29:0] fifo_word,
  input  logic        fifo_pop,

  output logic [14:0] core_time,
  output logic        core_time_loaded,
  output logic [15:0] overflow_count
);

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic        capture_valid;
  logic [29:0] capture_data;
  logic        fifo_full;
  logic        fifo_write;
  logic        word_lost;

  logic [15:0] overflow_gray;
  logic [15:0] overflow_binary_next;
  logic [15:0] overflow_gray_at_core;

  logic [14:0] time_base;
  logic        time_loaded;
  logic [14:0] time_snapshot;
  logic        time_snapshot_loaded;
  logic        time_request;
  logic        time_request_at_core;
  logic        time_acknowledge;
  logic        time_acknowledge_at_ev;

  // Input capture
  always_ff @(posedge ev_clk or negedge ev_rst_n) begin
    if (!ev_rst_n) begin
      capture_valid <= 1'b0;
      capture_data <= '0;
    end else begin
      capture_valid <= ev_valid;
      capture_data <= ev_data;
    end
  end

  // Input FIFO
  assign fifo_write = capture_valid & !fifo_full;
  assign word_lost = capture_valid & fifo_full;

  gregale_async_fifo #(
    .WIDTH(30),
    .DEPTH(16)
  ) u_fifo (
    .write_clk(ev_clk),
    .write_rst_n(ev_rst_n),
    .write_en(fifo_write),
    .write_data(capture_data),
    .full(fifo_full),
    .read_clk(clk),
    .read_rst_n(rst_n),
    .read_en(fifo_pop),
    .read_data(fifo_word),
    .empty(fifo_empty)
  );

  // Overflow counter
  // The count stops at 0xFFFF: its Gray code, 0x8000, takes no further
  // step, so the synchronised copy in the core never wraps either.
  localparam logic [15:0] OVERFLOW_GRAY_FULL = 16'h8000;

  assign overflow_binary_next = gray_to_binary(overflow_gray) + 16'd1;

  always_ff @(posedge ev_clk or negedge ev_rst_n) begin
    if (!ev_rst_n) begin
      overflow_gray <= '0;
    end else if (word_lost && overflow_gray != OVERFLOW_GRAY_FULL) begin
      overflow_gray <= overflow_binary_next ^ (overflow_binary_next >> 1);
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_overflow_sync
    gregale_sync u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(overflow_gray[i]),
      .q(overflow_gray_at_core[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
    end else begin
      overflow_count <= gray_to_binary(overflow_gray_at_core);
    end
  end

  // Time base
  // The count restarts from zero at reset while the sensor's does not, so
  // the scrub must not trust it until an event has loaded it.
  always_ff @(posedge ev_clk or negedge ev_rst_n) begin
    if (!ev_rst_n) begin
      time_base <= '0;
      time_loaded <= 1'b0;
    end else if (capture_valid && !capture_data[29]) begin
      time_base <= capture_data[14:0];
      time_loaded <= 1'b1;
    end else begin
      time_base <= time_base + 15'd1;
    end
  end

  // Time snapshot, ev_clk side
  // A new snapshot is taken only once the core has acknowledged the last
  // one, so the snapshot is stable whenever the core can sample it.
  always_ff @(posedge ev_clk or negedge ev_rst_n) begin
    if (!ev_rst_n) begin
      time_snapshot <= '0;
      time_snapshot_loaded <= 1'b0;
      time_request <= 1'b0;
    end else if (time_acknowledge_at_ev == time_request) begin
      time_snapshot <= time_base;
      time_snapshot_loaded <= time_loaded;
      time_request <= !time_request;
    end
  end

  gregale_sync u_time_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(time_request),
    .q(time_request_at_core)
  );

  // Time snapshot, core side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_time <= '0;
      core_time_loaded <= 1'b0;
      time_acknowledge <= 1'b0;
    end else if (time_request_at_core != time_acknowledge) begin
      core_time <= time_snapshot;
      core_time_loaded <= time_snapshot_loaded;
      time_acknowledge <= time_request_at_core;
    end
  end

  gregale_sync u_time_acknowledge_sync (
    .clk(ev_clk),
    .rst_n(ev_rst_n),
    .d(time_acknowledge),
    .q(time_acknowledge_at_ev)
  );

endmodule
