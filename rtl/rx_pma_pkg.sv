// Receive PMA shared constants
package rx_pma_pkg;

  // lane counts
  localparam int SERDES_LANES = 8;
  localparam int PCS_LANES = 32;
  localparam int SERDES_WIDTH = 128;
  localparam int GEARBOX_WIDTH = 100;
  localparam int PCS_WIDTH = 25;

  // alignment marker
  localparam logic [39:0] MARKER_PATTERN = 40'hC53A96F02D;
  localparam int MARKER_POSITIONS = 25;
  localparam int LOCK_BAD_MARKERS = 3;
  localparam logic [15:0] MIN_SPACING = 16'd256;
  localparam logic [15:0] DEFAULT_SPACING = 16'd16384;

  // deskew
  localparam int FIFO_DEPTH = 128;
  localparam int RESTART_WAIT = 128;

  // crossbar selects, by block of physical lanes and lane within the block
  localparam int SELECT_LOW = 8;
  localparam int SELECT_HIGH = PCS_LANES / SELECT_LOW;

  // breakout modes
  localparam logic [1:0] MODE_1X800G = 2'd0;
  localparam logic [1:0] MODE_2X400G = 2'd1;
  localparam logic [1:0] MODE_4X200G = 2'd2;
  localparam logic [1:0] MODE_8X100G = 2'd3;

  // scan chains
  localparam int SLICE_SCAN_CHAINS = 16;
  localparam int CROSSBAR_SCAN_CHAINS = 12;
  localparam int TOP_CORE_SCAN_CHAINS = 10;
  localparam int TOP_REG_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = 4 * SLICE_SCAN_CHAINS + CROSSBAR_SCAN_CHAINS
                               + TOP_CORE_SCAN_CHAINS + TOP_REG_SCAN_CHAINS;

  // register addresses
  localparam logic [7:0] ADDR_MODE = 8'h00;
  localparam logic [7:0] ADDR_SPACE = 8'h01;
  localparam logic [7:0] ADDR_LOCK = 8'h02;
  localparam logic [7:0] ADDR_GROUP = 8'h03;
  localparam logic [7:0] ADDR_ERROR = 8'h04;
  localparam logic [7:0] ADDR_MAP = 8'h05;

endpackage
