// Neighbourhood fetch, stages F0 to F3. Every event reads its 3x3 window
// from six of the eight map banks and writes its own entry back one edge
// later, where the next slot's read of that word is sampled. F3 rotates the
// bank words into window order and takes that word from the previous event's
// own results instead. The unit also clears the map after reset and after
// MBIST, and runs the scrub, which reads one address of all banks in an idle
// slot and clears aged entries whenever a bank's write port is free.
module gregale_fetch
  import gregale_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic fifo_empty,
  input  logic [29:0] fifo_word,
  output logic fifo_pop,
  input  logic [14:0] core_time,
  input  logic core_time_loaded,
  input  logic mbist_stop,
  output logic fetch_quiet,
  output logic fetch_ready,
  output logic [7:0] bank_read_en,
  output logic [8*9-1:0] bank_read_addr,
  input  logic [8*32-1:0] bank_read_data,
  output logic [7:0] bank_write_en,
  output logic [8*9-1:0] bank_write_addr,
  output logic [8*32-1:0] bank_write_data,
  output logic [8*32-1:0] bank_write_mask,
  output slot_kind_t s3_kind,
  output logic [29:0] s3_word,
  output logic [9*16-1:0] s3_window
);

  // Window position of a cell, cell index = 3 * (row step) + column step
  function automatic int window_position(input int cell_index);
    case (cell_index)
      0: return 5;
      1: return 1;
      2: return 6;
      3: return 2;
      4: return 0;
      5: return 3;
      6: return 7;
      7: return 4;
      default: return 8;
    endcase
  endfunction

  logic enabled;
  logic clearing;
  logic stop_seen;
  logic quiet;
  logic withhold;
  logic scrub_read;
  logic [8:0] scrub_read_address;
  logic [8:0] scrub_clear_address;

  assign enabled = fetch_ready & ~mbist_stop;

  // F0 pop
  slot_kind_t pop_kind;

  assign fifo_pop = ~fifo_empty & ~withhold;

  always_comb begin
    if (!fifo_pop) begin
      pop_kind = SLOT_NONE;
    end else if (!enabled) begin
      pop_kind = SLOT_DISCARD;
    end else if (!fifo_word[29]) begin
      pop_kind = SLOT_EVENT;
    end else if (fifo_word[28]) begin
      pop_kind = SLOT_READ;
    end else begin
      pop_kind = SLOT_WRITE;
    end
  end

  // F1 slot
  slot_kind_t s1_kind;
  logic [29:0] s1_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_kind <= SLOT_NONE;
      s1_word <= '0;
    end else begin
      s1_kind <= pop_kind;
      s1_word <= fifo_word;
    end
  end

  logic s1_event;
  logic s1_idle;
  logic [6:0] s1_row;
  logic [5:0] s1_column;
  logic [6:0] s1_row_above;
  logic [6:0] s1_row_below;
  logic [5:0] s1_column_left;
  logic [5:0] s1_column_right;

  assign s1_event = s1_kind == SLOT_EVENT;
  assign s1_idle = s1_kind == SLOT_NONE || s1_kind == SLOT_WRITE || s1_kind == SLOT_READ;
  assign s1_row = s1_word[28:22];
  assign s1_column = s1_word[21:16];
  assign s1_row_above = s1_row - 7'd1;
  assign s1_row_below = s1_row + 7'd1;
  assign s1_column_left = s1_column - 6'd1;
  assign s1_column_right = s1_column + 6'd1;

  // Row of each bank group (banks 2g and 2g+1 hold rows with row mod 4 = g)
  logic [3:0][4:0] group_quad;
  logic [3:0] group_used;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      if (s1_row_above[1:0] == 2'(g)) begin
        group_quad[g] = s1_row_above[6:2];
        group_used[g] = s1_row != 7'd0;
      end else if (s1_row[1:0] == 2'(g)) begin
        group_quad[g] = s1_row[6:2];
        group_used[g] = 1'b1;
      end else if (s1_row_below[1:0] == 2'(g)) begin
        group_quad[g] = s1_row_below[6:2];
        group_used[g] = s1_row != 7'd127;
      end else begin
        group_quad[g] = s1_row[6:2];
        group_used[g] = 1'b0;
      end
    end
  end

  // Column pair of each bank parity (pair = column / 2, parity = pair mod 2)
  logic [1:0][3:0] parity_pair;
  logic [1:0] parity_used;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (s1_column[1] == 1'(b)) begin
        parity_pair[b] = s1_column[5:2];
        parity_used[b] = 1'b1;
      end else if (!s1_column[0]) begin
        parity_pair[b] = s1_column_left[5:2];
        parity_used[b] = s1_column != 6'd0;
      end else begin
        parity_pair[b] = s1_column_right[5:2];
        parity_used[b] = s1_column != 6'd63;
      end
    end
  end

  // Bank reads, sampled at the end of F1
  logic [7:0] event_read;
  logic [7:0] read_on_clear;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      event_read[k] = s1_event & group_used[k / 2] & parity_used[k % 2];
      read_on_clear[k] = event_read[k] & (group_quad[k / 2] == scrub_clear_address[8:4]) & (parity_pair[k % 2] == scrub_clear_address[3:0]);
      bank_read_en[k] = event_read[k] | scrub_read;
      bank_read_addr[k*9 +: 9] = s1_event ? {group_quad[k / 2], parity_pair[k % 2]} : scrub_read_address;
    end
  end

  // F2 slot
  slot_kind_t s2_kind;
  logic [29:0] s2_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_kind <= SLOT_NONE;
      s2_word <= '0;
    end else begin
      s2_kind <= s1_kind;
      s2_word <= s1_word;
    end
  end

  // Own entry of the event in F2: bank {row[1:0], column[1]}, half column[0]
  logic s2_event;
  logic [2:0] s2_bank;
  logic [3:0] s2_pixel;
  logic [8:0] s2_address;
  logic [15:0] s2_entry;
  logic [7:0] event_write;
  logic [15:0] event_pixel;

  assign s2_event = s2_kind == SLOT_EVENT;
  assign s2_bank = {s2_word[23:22], s2_word[17]};
  assign s2_pixel = {s2_word[23:22], s2_word[17:16]};
  assign s2_address = {s2_word[28:24], s2_word[21:18]};
  assign s2_entry = {1'b1, s2_word[14:0]};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      event_write[k] = s2_event & (s2_bank == 3'(k));
    end
    for (int h = 0; h < 16; h++) begin
      event_pixel[h] = s2_event & (s2_pixel == 4'(h));
    end
  end

  // F3 slot
  slot_kind_t f3_kind;
  logic [29:0] f3_word;
  logic [8:0] f3_keep;
  logic [8:0] f3_take_own;
  logic [8:0] f3_take_left;
  logic [8:0] f3_take_right;

  // Cells of the F2 window that lie in the word written by the event now in F3
  logic [6:0] s2_row;
  logic [5:0] s2_column;
  logic [2:0][6:0] cell_row;
  logic [2:0][5:0] cell_column;
  logic [2:0] row_inside;
  logic [2:0] column_inside;
  logic [6:0] f3_row;
  logic [5:0] f3_column;
  logic f3_event;
  logic [8:0] keep;
  logic [8:0] take_own;
  logic [8:0] take_left;
  logic [8:0] take_right;

  assign s2_row = s2_word[28:22];
  assign s2_column = s2_word[21:16];
  assign f3_row = f3_word[28:22];
  assign f3_column = f3_word[21:16];
  assign f3_event = f3_kind == SLOT_EVENT;

  assign cell_row[0] = s2_row - 7'd1;
  assign cell_row[1] = s2_row;
  assign cell_row[2] = s2_row + 7'd1;
  assign cell_column[0] = s2_column - 6'd1;
  assign cell_column[1] = s2_column;
  assign cell_column[2] = s2_column + 6'd1;
  assign row_inside = {s2_row != 7'd127, 1'b1, s2_row != 7'd0};
  assign column_inside = {s2_column != 6'd63, 1'b1, s2_column != 6'd0};

  for (genvar i = 0; i < 3; i++) begin : g_hit_row
    for (genvar j = 0; j < 3; j++) begin : g_hit_column
      localparam int P = window_position(3 * i + j);
      logic cell_inside;
      logic word_hit;
      logic pixel_hit;
      assign cell_inside = row_inside[i] & column_inside[j];
      assign word_hit = f3_event & cell_inside & (cell_row[i] == f3_row) & (cell_column[j][5:1] == f3_column[5:1]);
      assign pixel_hit = cell_column[j][0] == f3_column[0];
      assign keep[P] = cell_inside & ~word_hit;
      assign take_own[P] = word_hit & pixel_hit;
      assign take_left[P] = word_hit & ~pixel_hit & f3_column[0];
      assign take_right[P] = word_hit & ~pixel_hit & ~f3_column[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f3_kind <= SLOT_NONE;
      f3_word <= '0;
      f3_keep <= '0;
      f3_take_own <= '0;
      f3_take_left <= '0;
      f3_take_right <= '0;
    end else begin
      f3_kind <= s2_kind;
      f3_word <= s2_word;
      f3_keep <= keep;
      f3_take_own <= take_own;
      f3_take_left <= take_left;
      f3_take_right <= take_right;
    end
  end

  // F3 rotate: row group by row mod 4, then half-word by column mod 4
  logic [2:0][63:0] group_word;
  logic [8:0][15:0] rotated;

  for (genvar i = 0; i < 3; i++) begin : g_rotate_row
    logic [1:0] group_index;
    assign group_index = f3_row[1:0] + 2'(i + 3);
    assign group_word[i] = bank_read_data[group_index*64 +: 64];
    for (genvar j = 0; j < 3; j++) begin : g_rotate_column
      localparam int P = window_position(3 * i + j);
      logic [1:0] half_index;
      assign half_index = f3_column[1:0] + 2'(j + 3);
      assign rotated[P] = group_word[i][half_index*16 +: 16];
    end
  end

  // F3 resolve. The word written by the previous event was read at its write
  // edge and is wrong in both halves, so its pixel takes the written entry and
  // its other half takes the previous event's own left or right result.
  logic [15:0] previous_entry;
  logic [15:0] previous_left;
  logic [15:0] previous_right;
  logic [9*16-1:0] window;

  assign previous_entry = {1'b1, s3_word[14:0]};
  assign previous_left = s3_window[2*16 +: 16];
  assign previous_right = s3_window[3*16 +: 16];

  always_comb begin
    for (int p = 0; p < 9; p++) begin
      window[p*16 +: 16] = ({16{f3_keep[p]}} & rotated[p])
                         | ({16{f3_take_own[p]}} & previous_entry)
                         | ({16{f3_take_left[p]}} & previous_left)
                         | ({16{f3_take_right[p]}} & previous_right);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_kind <= SLOT_NONE;
      s3_word <= '0;
      s3_window <= '0;
    end else begin
      s3_kind <= f3_kind;
      s3_word <= f3_word;
      s3_window <= window;
    end
  end

  // Scrub
  logic scrub_slot;
  logic scrub_reading;
  logic scrub_checking;
  logic scrub_stuck;
  logic [15:0] scrub_pending;
  logic on_read_word;
  logic on_clear_word;
  logic read_collision;
  logic [15:0] written_on_read;
  logic [15:0] written_on_clear;
  logic [7:0] clear_issue;
  logic [15:0] clear_mask;
  logic [15:0] pending_left;
  logic [15:0] pending_busy;
  logic scrub_load;
  logic [15:0] aged;

  assign scrub_slot = enabled & s1_idle;
  assign scrub_read = scrub_slot & ~scrub_reading & ~scrub_checking;
  assign on_read_word = s2_address == scrub_read_address;
  assign on_clear_word = s2_address == scrub_clear_address;
  assign read_collision = s2_event & on_read_word;
  assign written_on_read = event_pixel & {16{on_read_word}};
  assign written_on_clear = event_pixel & {16{on_clear_word}};

  // A clear goes out on any edge where the bank's write port is free and no
  // event read of that word is sampled, so forwarding never meets a clear.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      clear_issue[k] = enabled & (|scrub_pending[2*k +: 2]) & ~event_write[k] & ~read_on_clear[k];
      clear_mask[2*k +: 2] = {2{clear_issue[k]}};
      pending_busy[2*k +: 2] = {2{event_write[k]}};
    end
  end

  assign pending_left = scrub_pending & ~clear_mask & ~written_on_clear;

  // Age check on the words read two edges earlier
  // The window's top leaves room for entries that are ahead of the core's
  // copy of the time base: 1,024 ticks for a late event that set the copy
  // back, and 32 for the copy's own lag. Until an event has loaded the time
  // base after reset, the copy says nothing about the entries, so nothing
  // is cleared.
  localparam logic [14:0] AGE_CLEAR_MIN = 15'd18432;
  localparam logic [14:0] AGE_CLEAR_MAX = 15'd31711;

  always_comb begin
    for (int h = 0; h < 16; h++) begin
      logic [15:0] entry;
      logic [14:0] age;
      entry = bank_read_data[h*16 +: 16];
      age = core_time - entry[14:0];
      aged[h] = core_time_loaded & entry[15] & (age >= AGE_CLEAR_MIN) & (age <= AGE_CLEAR_MAX);
    end
  end

  // The next address is taken only once the last one's clears are all out
  assign scrub_load = enabled & scrub_checking & ~(|pending_left);

  // Withhold a pop so that the next slot is idle too: after a read that met
  // a write of its word, and for a stuck clear whose bank is busy now. A
  // clear is stuck once an event read has blocked it on a free write port,
  // since a pixel that fires in every slot could block it forever. Only an
  // empty slot withholds. Configuration words give the scrub slots as well,
  // but a stream dense with them could withhold faster than idle slots
  // drain the FIFO, and it would overflow.
  assign withhold = scrub_slot & (s1_kind == SLOT_NONE) &
                    ((scrub_read & read_collision) | (scrub_stuck & |(scrub_pending & pending_busy & ~written_on_clear)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_reading <= 1'b0;
      scrub_checking <= 1'b0;
      scrub_stuck <= 1'b0;
      scrub_pending <= '0;
      scrub_read_address <= '0;
    end else begin
      scrub_reading <= scrub_read & ~read_collision;
      scrub_checking <= enabled & scrub_reading;
      if (!enabled || scrub_load) begin
        scrub_stuck <= 1'b0;
      end else begin
        scrub_stuck <= (|pending_left) & (scrub_stuck | ~s2_event);
      end
      if (!enabled) begin
        scrub_pending <= '0;
      end else if (scrub_load) begin
        scrub_pending <= aged & ~written_on_read;
      end else begin
        scrub_pending <= pending_left;
      end
      if (scrub_load) begin
        scrub_read_address <= scrub_read_address + 9'd1;
      end
    end
  end

  // Map clear and MBIST stop. The clear walks the scrub's clear address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ready <= 1'b0;
      clearing <= 1'b0;
      stop_seen <= 1'b0;
      quiet <= 1'b0;
      scrub_clear_address <= '0;
    end else begin
      // The last event pops in the cycle before the stop, reads at the end
      // of the stop's first cycle and writes back at the end of its second.
      stop_seen <= mbist_stop;
      quiet <= mbist_stop & stop_seen;
      if (mbist_stop) begin
        fetch_ready <= 1'b0;
        clearing <= 1'b0;
      end else if (clearing) begin
        if (&scrub_clear_address) begin
          clearing <= 1'b0;
          fetch_ready <= 1'b1;
        end
      end else if (!fetch_ready) begin
        clearing <= 1'b1;
      end
      if (!fetch_ready && !clearing) begin
        scrub_clear_address <= '0;
      end else if (clearing) begin
        scrub_clear_address <= scrub_clear_address + 9'd1;
      end else if (scrub_load) begin
        scrub_clear_address <= scrub_read_address;
      end
    end
  end

  assign fetch_quiet = quiet & mbist_stop;

  // Bank writes, sampled at the end of F2 for an event's own entry
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bank_write_en[k] = clearing | event_write[k] | clear_issue[k];
      bank_write_addr[k*9 +: 9] = event_write[k] ? s2_address : scrub_clear_address;
      bank_write_data[k*32 +: 32] = event_write[k] ? {s2_entry, s2_entry} : 32'd0;
      if (event_write[k]) begin
        bank_write_mask[k*32 +: 32] = {{16{s2_word[16]}}, {16{~s2_word[16]}}};
      end else begin
        bank_write_mask[k*32 +: 32] = {{16{clearing | scrub_pending[2*k+1]}}, {16{clearing | scrub_pending[2*k]}}};
      end
    end
  end

endmodule
