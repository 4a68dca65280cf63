// Road matcher sizes and word fields
package road_pkg;

  // Array sizes
  localparam int TILES = 8;
  localparam int TRACK_SLOTS = 7;
  localparam int SECTORS = 12;
  localparam int LANES = 4;
  localparam int STATIONS = 4;
  localparam int LAYERS = 8;
  localparam int MAX_TRACKS = TILES * TRACK_SLOTS;
  localparam int SLOT_W = $clog2(TRACK_SLOTS);

  // Geometry and time
  localparam int CELLS_PER_SECTOR = 96;
  localparam int WHEEL_CELLS = SECTORS * CELLS_PER_SECTOR;
  localparam int ORBIT_BINS = 3564 * 32;
  localparam int MAX_DRIFT_BINS = 512;
  localparam int MAX_HALF_WIDTH = 575;

  // Hit word
  localparam int HIT_TIME_LSB = 0;
  localparam int HIT_TIME_W = 17;
  localparam int HIT_CELL_LSB = 18;
  localparam int HIT_CELL_W = 7;
  localparam int HIT_LAYER_LSB = 25;
  localparam int HIT_LAYER_W = 3;
  localparam int HIT_STATION_LSB = 28;
  localparam int HIT_STATION_W = 2;
  localparam int HIT_GROUP_LSB = 30;
  localparam int HIT_GROUP_W = 2;

  // Header beat, lane 0
  localparam int HDR_EVENT_LSB = 0;
  localparam int HDR_BX_LSB = 8;

  // Track word
  localparam int TRK_EVENT_LSB = 0;
  localparam int TRK_ID_LSB = 8;
  localparam int TRK_EMPTY_BIT = 16;
  localparam int TRK_PHI_LSB = 32;
  localparam int TRK_CURV_LSB = 48;
  localparam int TRK_BX_LSB = 64;

  // Broadcast lane
  localparam int BC_LANE_W = 33;
  localparam int BC_TIME_LSB = 0;
  localparam int BC_CELL_LSB = 17;
  localparam int BC_LAYER_LSB = 24;
  localparam int BC_STATION_LSB = 27;
  localparam int BC_SECTOR_LSB = 29;

  // Candidate word
  localparam int CAND_ID_LSB = 0;
  localparam int CAND_EVENT_LSB = 8;
  localparam int CAND_TILE_LSB = 16;
  localparam int CAND_SLOT_LSB = 19;
  localparam int CAND_MASK_LSB = 22;
  localparam int CAND_COUNT_LSB = 54;
  localparam int CAND_RANK_LSB = 60;
  localparam logic [5:0] EMPTY_COUNT = 6'd63;
  localparam int CANDIDATES = 16;

  // Event slots in the banks
  localparam int EVENT_SLOTS = 8;
  localparam int SECTOR_HITS = 64;
  localparam int SECTOR_WORDS = SECTOR_HITS / 2;

  // Event spacing and latency
  localparam int MIN_LAST_READ_GAP = 20;
  localparam int MAX_LATENCY = 24;

  // Ring packet header
  localparam int RING_HOP_LSB = 0;
  localparam int RING_WRITE_BIT = 4;
  localparam int RING_BCAST_BIT = 5;
  localparam int RING_REFUSED_BIT = 6;
  localparam int RING_DONE_BIT = 7;

  // Tile node registers
  localparam logic [7:0] REG_BEND = 8'h00;
  localparam logic [7:0] REG_WIDTH0 = 8'h04;
  localparam logic [7:0] REG_WIDTH1 = 8'h08;
  localparam logic [7:0] REG_TOFF = 8'h0C;
  localparam logic [7:0] REG_TWIDTH = 8'h10;
  localparam logic [7:0] REG_SMASK = 8'h14;
  localparam logic [7:0] REG_STATUS = 8'h20;

  // Top node registers
  localparam logic [7:0] REG_SECTOR_ENABLE = 8'h00;
  localparam logic [7:0] REG_COUNTERS = 8'h40;
  localparam logic [7:0] REG_APPLY = 8'h80;
  localparam logic [7:0] REG_SNAPSHOT = 8'h81;
  localparam int COUNTERS = 6;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TEST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h17D01001;

  // Ring register reset values
  localparam logic [9:0] WIDTH0_RESET = 10'd8;
  localparam logic [9:0] TWIDTH_RESET = 10'd512;
  localparam logic [11:0] SMASK_RESET = 12'hFFF;
  localparam logic [11:0] SECTOR_ENABLE_RESET = 12'hFFF;

  // Ring reset and apply timing, in ring_clk cycles
  localparam int RING_CLEAR_DELAY = 7;
  localparam int APPLY_HOLDOFF = 32;

  // Copies ignored after a core reset, in clk cycles
  localparam int RESET_SETTLE = 255;
  localparam int RESET_NOTICE = 32;

endpackage
