package tl1_pkg;

  localparam int BANKS = 8;
  localparam int WAYS = BANKS;
  localparam int WAY_BITS = 3;
  localparam int SETS = 128;
  localparam int SET_BITS = 7;
  localparam int SLOT_BITS = SET_BITS + WAY_BITS;
  localparam int ROW_BITS = 8;
  localparam int LINE_ADDR_BITS = 39;
  localparam int TAG_BITS = LINE_ADDR_BITS - SET_BITS;
  localparam int LINES = 4;
  localparam int LANES = 32;
  localparam int WORD_BITS = 5;
  localparam int SECTORS = 4;
  localparam int PARTITIONS = 4;

  localparam int FILL_ENTRIES = 32;
  localparam int FILL_ID_BITS = 5;
  localparam int FIFO_DEPTH = 128;
  localparam int HEAD_CREDITS = 8;
  localparam int LANDING_DEPTH = 8;
  localparam int WB_DEPTH = 2;

  localparam int SCAN_CHAINS_TOP = 12;
  localparam int SCAN_CHAINS_TAG = 16;
  localparam int SCAN_CHAINS_BANK = 8;
  localparam int SCAN_CHAINS = SCAN_CHAINS_TOP + SCAN_CHAINS_TAG + PARTITIONS * SCAN_CHAINS_BANK;

endpackage
