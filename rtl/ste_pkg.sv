// Fulmar-STE shared settings

package ste_pkg;

  // Samples costed per cycle
  localparam int SAMPLES = 3;

  // Lanes and link buffers
  localparam int LANES = 4;
  localparam int LINK_DEPTH = 4;

  // Image limits
  localparam int MAX_WIDTH = 1024;
  localparam int MAX_HEIGHT = 768;

endpackage
