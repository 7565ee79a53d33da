package dm_pkg;

  // interval width, the sizing parameter (14 to 18)
  localparam int W = 16;

  localparam int BLOCK_LEN = 128;
  localparam int SLOTS = 5;
  localparam int TILES = 8;
  localparam int FIELD_BITS = 128;
  localparam int FRAME_BITS = 256;

endpackage
