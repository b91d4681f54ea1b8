// ============================================================================
// pbs_pkg.sv
// Shared sizes, formats and bus types
// ============================================================================

package pbs_pkg;

  // Sizes
  localparam int N_GROUPS      = 8;
  localparam int N_COLUMNS     = 64;
  localparam int SEQ_BITS      = 5;
  localparam int MAX_IN_FLIGHT = 16;
  localparam int RECORD_BYTES  = 2048;
  localparam int ROW_BYTES     = 32;
  localparam int ROWS          = 64;
  localparam int STACK_DEPTH   = 4;
  localparam int TOKEN_DEPTH   = 4;
  localparam int BANK_WORDS    = 128;
  localparam int SLOT_BITS     = 80;

  // Schema entry kinds
  localparam logic [1:0] KIND_ABSENT  = 2'd0;
  localparam logic [1:0] KIND_SCALAR  = 2'd1;
  localparam logic [1:0] KIND_BYTES   = 2'd2;
  localparam logic [1:0] KIND_MESSAGE = 2'd3;

  // Scalar encodings
  localparam logic [2:0] ENC_VARINT  = 3'd0;
  localparam logic [2:0] ENC_ZIGZAG  = 3'd1;
  localparam logic [2:0] ENC_FIXED32 = 3'd2;
  localparam logic [2:0] ENC_FIXED64 = 3'd3;

  // Schema table entry, 28 bits
  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  encoding;
    logic [5:0]  column;
    logic [2:0]  rep;
    logic [2:0]  def;
    logic [10:0] reserved;
  } schema_entry_t;

  // Output slot, 80 bits
  typedef struct packed {
    logic        last;
    logic        error;
    logic        is_null;
    logic        valid;
    logic [2:0]  def;
    logic [2:0]  rep;
    logic [5:0]  column;
    logic [63:0] value;
  } slot_t;

  // Lane tuple toward the groups, 81 bits
  typedef struct packed {
    logic [4:0]  seq;
    logic [2:0]  def;
    logic [2:0]  rep;
    logic [5:0]  column;
    logic [63:0] value;
  } tuple_t;

  // End-of-record token, 70 bits
  typedef struct packed {
    logic        error;
    logic [4:0]  seq;
    logic [63:0] present;
  } token_t;

  // Record descriptor from the framer to a lane
  typedef struct packed {
    logic        half;
    logic        error;
    logic [4:0]  seq;
    logic [4:0]  offset;
    logic [11:0] length;
  } record_t;

  // Register map
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0001;
  localparam logic [15:0] ADDR_STATUS      = 16'h0002;
  localparam logic [15:0] ADDR_COUNTS      = 16'h0003;
  localparam logic [3:0]  REGION_CONTROL   = 4'h0;
  localparam logic [3:0]  REGION_SCHEMA    = 4'h1;
  localparam logic [3:0]  REGION_COLUMN    = 4'h2;
  localparam logic [11:0] LANE_STATUS_BASE = 12'h100;
  localparam logic [3:0]  ALL_LANES        = 4'hF;

  // Ring frame opcodes
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ  = 4'h2;

endpackage
