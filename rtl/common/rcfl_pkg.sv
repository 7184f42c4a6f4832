// =============================================================================
// rcfl_pkg.sv: sizes shared by every level
// =============================================================================

package rcfl_pkg;

  // Identifiers
  localparam int ID_W    = 14;
  localparam int LID_W   = 12;
  localparam int POOL_W  = 3;
  localparam int COUNT_W = 7;
  localparam int AMOUNT_W = 4;

  // Ports and lanes
  localparam int DEQ_PORTS   = 8;
  localparam int SET_PORTS   = 4;
  localparam int ALLOC_PORTS = 4;
  localparam int LANES       = 12;
  localparam int PARTITIONS  = 4;
  localparam int BANKS       = 16;

  // Queues and credits
  localparam int BANK_QUEUE_DEPTH = 16;
  localparam int FENCE_DEPTH      = 48;
  localparam int SET_FIFO_DEPTH   = 8;
  localparam int OUTSTANDING_MAX  = 32;
  localparam int ALLOC_CREDITS    = 5;

  // Scan
  localparam int CORE_CHAINS = 15;

endpackage
