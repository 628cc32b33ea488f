// ----------------------------------------------------------------------------
// lkf_pkg.sv -- shared sizes and pipeline types
// ----------------------------------------------------------------------------

package lkf_pkg;

  // Sizes
  localparam int LANES        = 17;
  localparam int BYTES        = 16;
  localparam int CP_BITS      = 21;
  localparam int SLOTS        = 8;
  localparam int BANKS        = 8;
  localparam int ROW_BITS     = 8;
  localparam int INDEX_BITS   = 13;
  localparam int RANGES       = 8;
  localparam int PATTERN_CPS  = 16;
  localparam int TABLE_LIMIT  = 6144;
  localparam int COLUMN_BITS  = 8;

  // Configuration register indices on cfg_addr
  localparam int CFG_RANGE_BASE   = 0;
  localparam int CFG_LENGTHS      = 8;
  localparam int CFG_PREFIX_BASE  = 16;
  localparam int CFG_SUFFIX_BASE  = 24;

  // One lane of a lane word; lane 0 is the carry lane
  typedef struct packed {
    logic               present;
    logic               invalid;
    logic               string_end;
    logic               lookup;
    logic [2:0]         slot;
    logic [CP_BITS-1:0] cp;
  } lane_t;

  // One pipeline beat
  typedef struct packed {
    logic                  word;
    logic                  extra;
    logic                  last;
    logic [4:0]            ends;
    lane_t [LANES-1:0]     lanes;
  } beat_t;

  // Range map entry
  typedef struct packed {
    logic                  enable;
    logic [CP_BITS-1:0]    low;
    logic [CP_BITS-1:0]    high;
    logic [INDEX_BITS-1:0] delta;
  } range_t;

  // Active configuration
  typedef struct packed {
    range_t [RANGES-1:0]                   ranges;
    logic [4:0]                            prefix_length;
    logic [4:0]                            suffix_length;
    logic [PATTERN_CPS-1:0][CP_BITS-1:0]   prefix;
    logic [PATTERN_CPS-1:0][CP_BITS-1:0]   suffix;
  } config_t;

  // Request slot after compaction
  typedef struct packed {
    logic               valid;
    logic [CP_BITS-1:0] cp;
  } slot_cp_t;

  // Request slot after the range map
  typedef struct packed {
    logic                request;
    logic [2:0]          bank;
    logic [ROW_BITS-1:0] row;
    logic [1:0]          entry;
  } slot_request_t;

endpackage
