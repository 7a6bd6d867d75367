// Shared sizes, field positions and constants of the engine.
package mb_pkg;

  // FRAME GEOMETRY
  localparam int FRAME_COLS = 160;
  localparam int FRAME_ROWS = 120;
  localparam int WIN_ROW0 = 28;
  localparam int WIN_COL0 = 48;
  localparam int WIN_SIZE = 64;
  localparam int ROI_ROW0 = 36;
  localparam int ROI_COL0 = 56;
  localparam int ROI_SIZE = 48;
  localparam int ROI_WORDS = 576;
  localparam int GRID_SIZE = 96;

  // SCATTER
  localparam int LANES = 9;
  localparam int BANKS = 9;

  // BIST BUS, broadcast by the controller and registered again in each memory wrapper
  localparam int BIST_ADDR_LSB = 0;   // 10 bits
  localparam int BIST_REQ = 10;       // an operation this cycle
  localparam int BIST_WRITE = 11;     // write, else read and compare
  localparam int BIST_DATA = 12;      // background: every data bit equals this bit
  localparam int BIST_PORT_B = 13;    // two-port memories: use port B
  localparam int BIST_CLEAR = 14;     // clear the sticky fail flag
  localparam int BIST_BUS_W = 15;

  // RING
  localparam logic [3:0] RING_NODE = 4'h5;
  localparam int RING_WAIT_CYCLES = 32;

endpackage
