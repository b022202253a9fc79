// Shared sizes, slot kinds and register map
package gregale_pkg;

  // Kernel depth, set from the first synthesis (16 to 48)
  localparam int KERNEL_BINS = 17;
  localparam int EDGES = KERNEL_BINS - 1;
  localparam int BIN_BITS = $clog2(KERNEL_BINS);

  // Array and map
  localparam int ROWS = 128;
  localparam int COLUMNS = 64;
  localparam int BANKS = 8;
  localparam int MAP_WORDS = 512;
  localparam int MAP_ADDR_BITS = 9;

  // Word formats
  localparam int EVENT_BITS = 30;
  localparam int OUT_BITS = 32;
  localparam int ENTRY_BITS = 16;
  localparam int DIFF_BITS = 15;
  localparam int TERM_BITS = 8;
  localparam int SCORE_BITS = 12;

  // Slot kinds in the core pipeline
  typedef enum logic [2:0] {
    SLOT_NONE    = 3'd0,
    SLOT_EVENT   = 3'd1,
    SLOT_WRITE   = 3'd2,
    SLOT_READ    = 3'd3,
    SLOT_DISCARD = 3'd4
  } slot_kind_t;

  // Output kinds
  localparam logic [1:0] KIND_SIGNAL = 2'd0;
  localparam logic [1:0] KIND_AFTERPULSE = 2'd1;
  localparam logic [1:0] KIND_CROSSTALK = 2'd2;
  localparam logic [1:0] KIND_READBACK = 2'd3;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_TAG_ENABLE = 12'h001;
  localparam logic [11:0] REG_HIST_SOURCE = 12'h002;
  localparam logic [11:0] REG_CLEAR = 12'h003;
  localparam logic [11:0] REG_TOTAL_THRESHOLD = 12'h004;
  localparam logic [11:0] REG_AP_THRESHOLD = 12'h005;
  localparam logic [11:0] REG_XT_THRESHOLD = 12'h006;
  localparam logic [11:0] REG_COUNT_BASE = 12'h010;
  localparam logic [11:0] REG_OVERFLOW = 12'h01A;
  localparam logic [11:0] REG_OWN_EDGE_BASE = 12'h100;
  localparam logic [11:0] REG_NBR_EDGE_BASE = 12'h180;
  localparam logic [11:0] REG_AP_KERNEL_BASE = 12'h200;
  localparam logic [11:0] REG_ORTHO_KERNEL_BASE = 12'h280;
  localparam logic [11:0] REG_DIAG_KERNEL_BASE = 12'h300;
  localparam logic [11:0] REG_HIST_BASE = 12'h400;

  localparam logic [15:0] CHIP_ID = 16'h0A51;
  localparam logic [31:0] JTAG_IDCODE = 32'h4A7C_E0F1;

endpackage
