// Reference behaviour at the pins, applied one word at a time, for the bench's own traffic
package gregale_tb_model;

  // Kernel depth of this build
  localparam int BINS = gregale_pkg::KERNEL_BINS;
  localparam int ROWS = 128;
  localparam int COLUMNS = 64;
  localparam int PIXELS = ROWS * COLUMNS;

  // Window offsets by position: own, up, left, right, down, then diagonals
  localparam int ROW_STEP [9] = '{0, -1, 0, 0, 1, -1, -1, 1, 1};
  localparam int COLUMN_STEP [9] = '{0, 0, -1, 1, 0, -1, 1, -1, 1};

  // Registers
  logic [2:0] tag_enable;
  logic [1:0] hist_source;
  logic [11:0] total_threshold;
  logic [11:0] ap_threshold;
  logic [11:0] xt_threshold;
  logic [13:0] own_edge [BINS-1];
  logic [13:0] nbr_edge [BINS-1];
  logic [7:0] ap_kernel [BINS];
  logic [7:0] ortho_kernel [BINS];
  logic [7:0] diag_kernel [BINS];

  // Counters and histogram
  longint class_count [3];
  longint hist [BINS];
  logic [15:0] holding;

  // The bench knows these within a range only
  longint discard_low;
  longint discard_high;
  longint overflow_lost;

  // Map, kept as the last event's full timestamp so that true ages are used
  bit map_valid [PIXELS];
  longint map_time [PIXELS];

  function automatic void clear_map();
    for (int i = 0; i < PIXELS; i++) begin
      map_valid[i] = 1'b0;
      map_time[i] = 0;
    end
  endfunction

  function automatic void reset_all();
    tag_enable = 3'h7;
    hist_source = 2'd0;
    total_threshold = 12'h010;
    ap_threshold = 12'h010;
    xt_threshold = 12'h010;
    for (int i = 0; i < BINS - 1; i++) begin
      own_edge[i] = 14'(64 * (i + 1));
      nbr_edge[i] = 14'(32 * (i + 1));
    end
    for (int j = 0; j < BINS; j++) begin
      ap_kernel[j] = 8'h00;
      ortho_kernel[j] = 8'h00;
      diag_kernel[j] = 8'h00;
      hist[j] = 0;
    end
    for (int k = 0; k < 3; k++) class_count[k] = 0;
    holding = 16'h0000;
    discard_low = 0;
    discard_high = 0;
    overflow_lost = 0;
    clear_map();
  endfunction

  function automatic int bin_of(input int difference, input bit own);
    int bin = 0;
    for (int i = 0; i < BINS - 1; i++) begin
      if (own && difference >= int'(own_edge[i])) bin++;
      if (!own && difference >= int'(nbr_edge[i])) bin++;
    end
    return bin;
  endfunction

  function automatic int signed_threshold(input logic [11:0] value);
    return int'(signed'(value));
  endfunction

  // Class of an event at its full timestamp. With commit set, the event also
  // counts, feeds the histogram and writes its map entry.
  function automatic logic [1:0] event_class(input logic [29:0] word, input longint stamp, input bit commit);
    int row = int'(word[28:22]);
    int column = int'(word[21:16]);
    int ap = 0;
    int xt = 0;
    int total;
    int ortho_best = -1;
    int ortho_bin = 0;
    int diag_best = -1;
    int diag_bin = 0;
    int own_bin = -1;
    logic [1:0] result;

    for (int p = 0; p < 9; p++) begin
      int r = row + ROW_STEP[p];
      int c = column + COLUMN_STEP[p];
      int index;
      longint age;
      int bin;
      if (r < 0 || r >= ROWS || c < 0 || c >= COLUMNS) continue;
      index = r * COLUMNS + c;
      if (!map_valid[index]) continue;
      age = stamp - map_time[index];
      if (age < 0 || age >= 16384) continue;
      bin = bin_of(int'(age), p == 0);
      if (p == 0) begin
        ap = int'(signed'(ap_kernel[bin]));
        own_bin = bin;
      end else if (p <= 4) begin
        xt += int'(signed'(ortho_kernel[bin]));
        if (ortho_best < 0 || int'(age) < ortho_best) begin
          ortho_best = int'(age);
          ortho_bin = bin;
        end
      end else begin
        xt += int'(signed'(diag_kernel[bin]));
        if (diag_best < 0 || int'(age) < diag_best) begin
          diag_best = int'(age);
          diag_bin = bin;
        end
      end
    end

    total = ap + xt;
    if (total >= signed_threshold(total_threshold) && ap >= signed_threshold(ap_threshold) && ap >= xt) result = 2'd1;
    else if (total >= signed_threshold(total_threshold) && xt >= signed_threshold(xt_threshold)) result = 2'd2;
    else result = 2'd0;

    if (commit) begin
      int hist_bin = -1;
      class_count[result]++;
      case (hist_source)
        2'd0: hist_bin = own_bin;
        2'd1: if (ortho_best >= 0) hist_bin = ortho_bin;
        2'd2: if (diag_best >= 0) hist_bin = diag_bin;
        default: hist_bin = -1;
      endcase
      if (hist_bin >= 0 && hist[hist_bin] < 65535) hist[hist_bin]++;
      map_valid[row * COLUMNS + column] = 1'b1;
      map_time[row * COLUMNS + column] = stamp;
    end
    return result;
  endfunction

  function automatic void write_register(input logic [11:0] address, input logic [15:0] data);
    if (address == 12'h001) tag_enable = data[2:0];
    else if (address == 12'h002) hist_source = data[1:0];
    else if (address == 12'h003) begin
      if (data[0]) begin
        for (int k = 0; k < 3; k++) class_count[k] = 0;
        discard_low = 0;
        discard_high = 0;
      end
      if (data[1]) for (int j = 0; j < BINS; j++) hist[j] = 0;
    end
    else if (address == 12'h004) total_threshold = data[11:0];
    else if (address == 12'h005) ap_threshold = data[11:0];
    else if (address == 12'h006) xt_threshold = data[11:0];
    else if (address >= 12'h100 && address < 12'h100 + BINS - 1) own_edge[address - 12'h100] = data[13:0];
    else if (address >= 12'h180 && address < 12'h180 + BINS - 1) nbr_edge[address - 12'h180] = data[13:0];
    else if (address >= 12'h200 && address < 12'h200 + BINS) ap_kernel[address - 12'h200] = data[7:0];
    else if (address >= 12'h280 && address < 12'h280 + BINS) ortho_kernel[address - 12'h280] = data[7:0];
    else if (address >= 12'h300 && address < 12'h300 + BINS) diag_kernel[address - 12'h300] = data[7:0];
  endfunction

  // Whether a read is of the low half of a 32-bit counter
  function automatic bit is_counter_low(input logic [11:0] address);
    return address >= 12'h010 && address <= 12'h019 && !address[0];
  endfunction

  function automatic bit is_counter_high(input logic [11:0] address);
    return address >= 12'h010 && address <= 12'h019 && address[0];
  endfunction

  // Range of a register's value at a read. A counter's range is of the whole
  // 32-bit count; the cycle counter's range comes from the bench's timing.
  function automatic void read_range(input logic [11:0] address, input longint cycle_low, input longint cycle_high,
                                     output longint low, output longint high);
    longint value = 0;
    low = -1;
    if (address == 12'h000) value = 'h0A51;
    else if (address == 12'h001) value = tag_enable;
    else if (address == 12'h002) value = hist_source;
    else if (address == 12'h004) value = total_threshold;
    else if (address == 12'h005) value = ap_threshold;
    else if (address == 12'h006) value = xt_threshold;
    else if (address == 12'h010 || address == 12'h012 || address == 12'h014) value = class_count[(address - 12'h010) / 2];
    else if (address == 12'h016) begin
      low = discard_low;
      high = discard_high;
    end
    else if (address == 12'h018) begin
      low = cycle_low;
      high = cycle_high;
    end
    else if (is_counter_high(address)) value = holding;
    // OVERFLOW_COUNT stops at 0xFFFF from release 1.1
    else if (address == 12'h01A) value = overflow_lost < 65535 ? overflow_lost : 65535;
    else if (address >= 12'h100 && address < 12'h100 + BINS - 1) value = own_edge[address - 12'h100];
    else if (address >= 12'h180 && address < 12'h180 + BINS - 1) value = nbr_edge[address - 12'h180];
    else if (address >= 12'h200 && address < 12'h200 + BINS) value = ap_kernel[address - 12'h200];
    else if (address >= 12'h280 && address < 12'h280 + BINS) value = ortho_kernel[address - 12'h280];
    else if (address >= 12'h300 && address < 12'h300 + BINS) value = diag_kernel[address - 12'h300];
    else if (address >= 12'h400 && address < 12'h400 + BINS) value = hist[address - 12'h400];
    if (low < 0) begin
      low = value;
      high = value;
    end
  endfunction

endpackage
