// Core logic inside the pad ring. Words come in on ev_clk through the
// receiver, take one slot each of the F0 to F9 pipeline on clk_core and
// leave on ev_clk through the output FIFO and the output registers. In test
// mode clk_core also drives the ev_clk domain, and the reset synchronisers
// pass rst_n straight through.
module gregale_core (
  input  logic        ev_clk,
  input  logic        ev_valid,
  input  logic [29:0] ev_data,

  output logic        out_clk,
  output logic        out_valid,
  output logic [31:0] out_data,

  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        jtag_trst_n
);

  import gregale_pkg::*;

  logic ev_clk_root;
  logic core_rst_n;
  logic ev_rst_n;

  logic        fifo_empty;
  logic [29:0] fifo_word;
  logic        fifo_pop;
  logic [14:0] core_time;
  logic        core_time_loaded;
  logic [15:0] overflow_count;

  logic                      fetch_quiet;
  logic                      fetch_ready;
  logic [BANKS-1:0]          bank_read_en;
  logic [BANKS*9-1:0]        bank_read_addr;
  logic [BANKS*32-1:0]       bank_read_data;
  logic [BANKS-1:0]          bank_write_en;
  logic [BANKS*9-1:0]        bank_write_addr;
  logic [BANKS*32-1:0]       bank_write_data;
  logic [BANKS*32-1:0]       bank_write_mask;
  logic [BANKS-1:0]          bank_bist_fail;

  slot_kind_t                s3_kind;
  logic [29:0]               s3_word;
  logic [9*16-1:0]           s3_window;
  slot_kind_t                s8_kind;
  logic [29:0]               s8_word;
  logic [1:0]                s8_class;
  logic [3*(BIN_BITS+1)-1:0] s8_hist;
  logic                      s8_read_hit;
  logic [15:0]               s8_read_data;

  logic        out_write;
  logic [31:0] out_word;
  logic        out_fifo_empty;
  logic [31:0] out_fifo_word;
  logic        out_valid_reg;
  logic [31:0] out_data_reg;
  logic [7:0]  scan_out;

  logic       mbist_request;
  logic       mbist_done;
  logic       mbist_aborted;
  logic [7:0] mbist_fail;
  logic       mbist_stop;
  logic       bist_en;
  logic       bist_valid;
  logic       bist_write;
  logic       bist_read;
  logic       bist_write_port_b;
  logic [8:0] bist_addr;
  logic       bist_data;
  logic       bist_expect;
  logic       bist_clear;

  // Clocks and resets
  gregale_clock_mux u_ev_clk_mux (
    .clk0(ev_clk),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(ev_clk_root)
  );

  assign out_clk = ev_clk_root;

  gregale_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  gregale_reset_sync u_ev_reset_sync (
    .clk(ev_clk_root),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(ev_rst_n)
  );

  // Receiver
  gregale_rx u_rx (
    .ev_clk(ev_clk_root),
    .ev_rst_n(ev_rst_n),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .clk(clk_core),
    .rst_n(core_rst_n),
    .fifo_empty(fifo_empty),
    .fifo_word(fifo_word),
    .fifo_pop(fifo_pop),
    .core_time(core_time),
    .core_time_loaded(core_time_loaded),
    .overflow_count(overflow_count)
  );

  // F0 to F3
  gregale_fetch u_fetch (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .fifo_empty(fifo_empty),
    .fifo_word(fifo_word),
    .fifo_pop(fifo_pop),
    .core_time(core_time),
    .core_time_loaded(core_time_loaded),
    .mbist_stop(mbist_stop),
    .fetch_quiet(fetch_quiet),
    .fetch_ready(fetch_ready),
    .bank_read_en(bank_read_en),
    .bank_read_addr(bank_read_addr),
    .bank_read_data(bank_read_data),
    .bank_write_en(bank_write_en),
    .bank_write_addr(bank_write_addr),
    .bank_write_data(bank_write_data),
    .bank_write_mask(bank_write_mask),
    .s3_kind(s3_kind),
    .s3_word(s3_word),
    .s3_window(s3_window)
  );

  // Map banks
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    gregale_map_bank u_bank (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .read_en(bank_read_en[k]),
      .read_addr(bank_read_addr[k*9 +: 9]),
      .read_data(bank_read_data[k*32 +: 32]),
      .write_en(bank_write_en[k]),
      .write_addr(bank_write_addr[k*9 +: 9]),
      .write_data(bank_write_data[k*32 +: 32]),
      .write_mask(bank_write_mask[k*32 +: 32]),
      .bist_en(bist_en),
      .bist_valid(bist_valid),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_write_port_b(bist_write_port_b),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail(bank_bist_fail[k])
    );
  end

  // F4 to F8
  gregale_score u_score (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .s3_kind(s3_kind),
    .s3_word(s3_word),
    .s3_window(s3_window),
    .s8_kind(s8_kind),
    .s8_word(s8_word),
    .s8_class(s8_class),
    .s8_hist(s8_hist),
    .s8_read_hit(s8_read_hit),
    .s8_read_data(s8_read_data)
  );

  // F9
  gregale_classify u_classify (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .s8_kind(s8_kind),
    .s8_word(s8_word),
    .s8_class(s8_class),
    .s8_hist(s8_hist),
    .s8_read_hit(s8_read_hit),
    .s8_read_data(s8_read_data),
    .overflow_count(overflow_count),
    .out_write(out_write),
    .out_word(out_word)
  );

  // Output FIFO
  // It cannot fill (16 input entries and 10 slots fit in 32, and it drains
  // one word per ev_clk cycle), so its full flag is left open.
  gregale_async_fifo #(
    .WIDTH(32),
    .DEPTH(32)
  ) u_out_fifo (
    .write_clk(clk_core),
    .write_rst_n(core_rst_n),
    .write_en(out_write),
    .write_data(out_word),
    .full(),
    .read_clk(ev_clk_root),
    .read_rst_n(ev_rst_n),
    .read_en(!out_fifo_empty),
    .read_data(out_fifo_word),
    .empty(out_fifo_empty)
  );

  // Output registers
  always_ff @(posedge ev_clk_root or negedge ev_rst_n) begin
    if (!ev_rst_n) begin
      out_valid_reg <= 1'b0;
      out_data_reg <= '0;
    end else begin
      out_valid_reg <= !out_fifo_empty;
      out_data_reg <= out_fifo_empty ? '0 : out_fifo_word;
    end
  end

  // Scan outputs
  // Scan insertion connects the chain ends to scan_out, which is tied low
  // until then. The scan inputs on ev_data[7:0] need no logic here.
  assign scan_out = '0;

  assign out_valid = out_valid_reg;
  assign out_data[31:8] = out_data_reg[31:8];
  assign out_data[7:0] = test_mode ? scan_out : out_data_reg[7:0];

  // Test
  gregale_mbist u_mbist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .request_async(mbist_request),
    .done(mbist_done),
    .aborted(mbist_aborted),
    .fail(mbist_fail),
    .mbist_stop(mbist_stop),
    .fetch_quiet(fetch_quiet),
    .fetch_ready(fetch_ready),
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_write_port_b(bist_write_port_b),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_bist_fail)
  );

  gregale_tap u_tap (
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .mbist_request(mbist_request),
    .mbist_done_async(mbist_done),
    .mbist_aborted(mbist_aborted),
    .mbist_fail(mbist_fail)
  );

endmodule
