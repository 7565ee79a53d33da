package dm_pkg;

  // interval width, the sizing parameter (14 to 18)
  localparam int W = 16;

  localparam int BLOCK_LEN = 128;
  localparam int SLOTS = 5;
  localparam int TILES = 8;
  localparam int FIELD_BITS = 128;
  localparam int FRAME_BITS = 256;

  // synthesis translate_off
  // Simulation only. The RTL checks wait until a reset has reached every
  // register: gate-level runs start each register at random, and a check
  // made before the reset has passed the synchronizers and the reset
  // pipeline would judge that random state. dm_reset_pipeline arms the
  // core_clk checks and dm_regs the fab_clk checks, from the reset pins.
  bit core_checks_armed;
  bit fabric_checks_armed;
  // synthesis translate_on

endpackage
