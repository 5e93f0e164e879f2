package ebp_pkg;

  // reconstruction lanes per slice (8 or 16)
  localparam int LANES = 16;

  localparam int SLICES = 4;
  localparam int SUBS_PER_SLICE = 4;
  localparam int SUBSPACES = SLICES * SUBS_PER_SLICE;
  localparam int CODE_BITS = 8;
  localparam int DIMS = 8;
  localparam int WEIGHT_BITS = 16;
  localparam int COUNT_BITS = 32;
  localparam int RESULT_BITS = DIMS * 32;

  localparam int ROW_BITS = 32;
  localparam int MISS_ENTRIES = 64;
  localparam int AXI_ADDR_BITS = 40;
  localparam int AXI_ID_BITS = 6;
  localparam int AXI_DATA_BITS = 128;

  localparam int PART_SCAN = 4;
  localparam int TOP_SCAN = 24;

endpackage
