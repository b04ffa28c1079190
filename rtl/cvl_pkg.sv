// Chip-wide sizes shared by the correlator units.
package cvl_pkg;

  localparam int LANES = 4;            // covariance lanes
  localparam int ELEMENTS = 32;        // receive elements, e = 8*x + y
  localparam int WINDOW = 256;         // instants in a range window
  localparam int CELLS = 8;            // range cells of 32 instants
  localparam int PING_BUFFERS = 4;     // 512x64 ping buffers
  localparam int MACROS = PING_BUFFERS + LANES + 1;

  // BIST fail flag order
  localparam int BIST_PB0 = 0;
  localparam int BIST_LANE0 = PING_BUFFERS;
  localparam int BIST_SCRATCH = PING_BUFFERS + LANES;

endpackage
