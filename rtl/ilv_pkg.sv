// Interleaver shared constants
package ilv_pkg;

  // lanes, banks, partitions
  localparam int LANES = 16;
  localparam int PARTITIONS = 4;
  localparam int LANES_PER_PART = 4;

  // bank storage
  localparam int OFFSET_W = 9;
  localparam int BANK_W = 4;
  localparam int VALUE_W = 8;
  localparam int WORD_ADDR_W = 7;
  localparam int BANK_CAPACITY = 384;

  // write request {valid, bank, offset, value}
  localparam int REQ_W = 1 + BANK_W + OFFSET_W + VALUE_W;

  // write FIFO per bank, set from the first synthesis
  localparam int FIFO_DEPTH = 24;

  // reservation queue per lane in the spine
  localparam int RES_QUEUE_DEPTH = 4;

  // AGU address queue per lane
  localparam int AGU_QUEUE_DEPTH = 8;

  // parameter bus
  localparam int PRM_ADDR_W = 12;
  localparam int PRM_DATA_W = 32;

  // MBIST command broadcast
  localparam int MBIST_CMD_W = 16;

  // scan chains, declared here and stitched by the flow
  localparam int SCAN_CHAINS_PART = 16;
  localparam int SCAN_CHAINS_TOP = 8;
  localparam int SCAN_CHAINS_TOTAL = PARTITIONS * SCAN_CHAINS_PART + SCAN_CHAINS_TOP;

  // LLR pass-through
  localparam int LLR_W = 72;

  // block size
  localparam int K_W = 13;

endpackage
