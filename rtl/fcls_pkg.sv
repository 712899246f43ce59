// Shared sizes and types of the Fitzroy-CLS core
package fcls_pkg;

  // sizing parameter: live labels (64 to 128)
  localparam int LIVE_LABELS = 64;
  localparam int LABEL_W = 7;

  // crossing counts
  localparam int EXT_W = 14;
  localparam int STAMP_W = 8;
  localparam int LATENCY_W = 5;
  localparam int LATENCY_RESET = 16;

  // module geometry
  localparam int PCOL_W = 10;
  localparam int PROW_W = 9;
  localparam int MCOL_W = 10;
  localparam int MROW_W = 9;
  localparam int PIXEL_COLUMNS = 800;
  localparam int BAND_COLUMNS = 100;
  localparam int GAP_ROW_LOW = 191;
  localparam int GAP_ROW_HIGH = 192;
  localparam int IDLE_COLUMN = 511;

  // row buffers and eviction buffer
  localparam int BANKS = 8;
  localparam int EVICT_ENTRIES = 32;
  localparam int SWEEP_AGE = 8192;

  // Receivers: a hit word at the pins, and in the FIFO with the low bits of its extended crossing in place
  // of the stamp. A valid row fits 8 bits.
  localparam int HIT_W = 30;
  localparam int RX_EXT_W = 10;
  localparam int RX_HIT_W = 9 + 8 + 4 + RX_EXT_W;
  localparam int RX_FIFO_DEPTH = 8;

  // records
  localparam int RECORD_W = 48;
  localparam int ENTRY_W = 48;
  localparam int NB_SLOTS = 4;

  // memories: eight row buffers, cluster table, record queue
  localparam int MACROS = 10;

  // register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_WINDOW_LATENCY = 7'h02;
  localparam logic [6:0] REG_STATUS = 7'h03;
  localparam logic [6:0] REG_HITS_TAKEN = 7'h04;
  localparam logic [6:0] REG_BUSY_CYCLES = 7'h05;
  localparam logic [6:0] REG_LOST_HITS = 7'h06;
  localparam logic [6:0] REG_LATE_HITS = 7'h07;
  localparam logic [6:0] REG_RECORDS = 7'h08;
  localparam logic [6:0] REG_EVICT_DROPS = 7'h09;
  localparam logic [6:0] REG_LABEL_WAITS = 7'h0A;
  localparam logic [6:0] REG_CONFIG = 7'h0B;
  localparam logic [31:0] CHIP_ID = 32'h4643_4C53;

  // hit as it leaves admission
  typedef struct packed {
    logic [PCOL_W-1:0] pcol;
    logic [PROW_W-1:0] prow;
    logic [MCOL_W-1:0] mcol;
    logic [MROW_W-1:0] mrow;
    logic wide;
    logic tall;
    logic [3:0] charge;
    logic [EXT_W-1:0] ext;
    logic [LABEL_W-1:0] label;
  } hit_t;

  // cluster table operations
  typedef enum logic [1:0] {
    OP_HIT = 2'd0,
    OP_MERGE = 2'd1,
    OP_COMPLETE = 2'd2
  } ct_op_t;

  // SRAM BIST port bundle, 48 bits wide (32-bit macros take the low bits)
  typedef struct packed {
    logic en;
    logic men;
    logic wen;
    logic ren;
    logic [7:0] addr;
    logic [47:0] din;
  } bist_port_t;

endpackage
