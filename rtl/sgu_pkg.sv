// Sizes and codes shared by the top and the partition.
package sgu_pkg;

  // LANES AND MEMORY
  localparam int LANES               = 16;
  localparam int PARTITIONS          = 4;
  localparam int SLOTS               = 4;
  localparam int BANKS_PER_PARTITION = 8;
  localparam int BANKS               = PARTITIONS * BANKS_PER_PARTITION;
  localparam int ADDR_BITS           = 13;
  localparam int ROW_BITS            = 8;
  localparam int BANK_BITS           = 3;
  localparam int INDEX_BITS          = 16;
  localparam int DATA_BITS           = 32;
  localparam int LANE_IN_SLOT_BITS   = 2;

  // QUEUES AND CREDITS
  localparam int BANK_QUEUE_DEPTH    = 4;   // entries per bank queue, 4 to 12; 4 brings the total nearest 113,000 cells
  localparam int CREDIT_BITS         = 4;
  localparam int QUEUE_ENTRIES       = 128;
  localparam int RETURN_ENTRIES      = 10;  // eight cover the reserve-to-free loop, two spare for return-side stages
  localparam int TAG_BITS            = 4;

  // SCAN
  localparam int PART_SCAN_CHAINS     = 10;
  localparam int TOP_CLK_SCAN_CHAINS  = 20;
  localparam int TOP_PCLK_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS          = PARTITIONS * PART_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + TOP_PCLK_SCAN_CHAINS;

  // OPCODES
  localparam logic [1:0] OP_GATHER      = 2'd0;
  localparam logic [1:0] OP_SCATTER     = 2'd1;
  localparam logic [1:0] OP_SCATTER_ADD = 2'd2;
  localparam logic [1:0] OP_HISTOGRAM   = 2'd3;

endpackage
