// -----------------------------------------------------------------------------
// wiq_pkg.sv  Shared sizes and micro-op field positions
// -----------------------------------------------------------------------------

package wiq_pkg;

  // ---------------------------------------------------------------- sizes

  localparam int SLOTS          = 6;
  localparam int CLUSTERS       = 4;
  localparam int COLUMNS        = 4;
  localparam int ISSUE_WIDTH    = 2;
  localparam int UOP_BITS       = 92;
  localparam int HEADER_BITS    = 28;
  localparam int PAYLOAD_BITS   = 64;
  localparam int TAG_BITS       = 8;
  localparam int TAGS           = 256;
  localparam int REG_BITS       = 6;
  localparam int REGS           = 64;
  localparam int GROUP_BITS     = SLOTS * UOP_BITS;
  localparam int QUEUE_DEPTH    = 32;
  localparam int QUEUE_ADDRESS  = 5;
  localparam int HALF_BITS      = 46;
  localparam int COUNT_BITS     = 2;
  localparam int RP_ADDR_BITS   = 4;
  localparam int RP_DATA_BITS   = 32;
  localparam int TOP_CHAINS     = 24;
  localparam int CLUSTER_CHAINS = 5;
  localparam int ENTRY_BITS     = 6;
  localparam int BROADCASTS     = 8;

  // ---------------------------------------------------------------- header fields

  localparam int DST_TAG_LSB    = 0;
  localparam int DST_VALID      = 8;
  localparam int SRC1_TAG_LSB   = 9;
  localparam int SRC1_VALID     = 17;
  localparam int SRC2_TAG_LSB   = 18;
  localparam int SRC2_VALID     = 26;
  // verilator lint_off UNUSEDPARAM
  localparam int HINT           = 27;
  // verilator lint_on UNUSEDPARAM

  // ---------------------------------------------------------------- payload fields

  localparam int DST_REG_LSB    = 28;
  localparam int SRC1_REG_LSB   = 34;
  localparam int SRC2_REG_LSB   = 40;
  // verilator lint_off UNUSEDPARAM
  localparam int OPERATION_LSB  = 46;
  // verilator lint_on UNUSEDPARAM

  // ---------------------------------------------------------------- window

  localparam int WINDOW_ENTRIES = 24;
  localparam int OCCUPANCY_BITS = $clog2(WINDOW_ENTRIES + 1);

  // ---------------------------------------------------------------- steering

  localparam int SOURCES        = 2 * SLOTS;
  localparam int WRITEBACKS     = 8;
  localparam int SLOT_COUNT     = $clog2(SLOTS + 1);

  // Source facts found in Q1 that stay fixed while the group waits
  typedef struct packed {
    logic             valid;
    logic [SLOTS-1:0] group_producer;
    logic             group_written;
    logic             group_neighbor;
    logic             earlier_read;
    logic [SLOTS-1:0] previous_writer;
    logic             previous_written;
    logic [1:0]       previous_reads;
  } source_facts_t;

  // Map state of a source as the group sees it
  typedef struct packed {
    logic [1:0]       cluster;
    logic             pending;
    logic [COUNT_BITS-1:0] count;
  } map_state_t;

endpackage
