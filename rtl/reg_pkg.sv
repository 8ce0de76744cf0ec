package reg_pkg;

  localparam logic [31:0] ID_VALUE      = 32'h5049_5244;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;

  // qspi commands
  localparam logic [7:0] QSPI_READ    = 8'h0b;
  localparam logic [7:0] QSPI_WRITE   = 8'h02;
  localparam int         DUMMY_CLOCKS = 2;

  // register addresses
  localparam logic [15:0] ADDR_ID              = 16'h0000;
  localparam logic [15:0] ADDR_VERSION         = 16'h0001;
  localparam logic [15:0] ADDR_SCRATCH         = 16'h0002;
  localparam logic [15:0] ADDR_CONTROL         = 16'h0004;
  localparam logic [15:0] ADDR_LINK_STATUS     = 16'h0005;
  localparam logic [15:0] ADDR_INT_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_INT_ENABLE      = 16'h0009;
  localparam logic [15:0] ADDR_ECC_INJECT      = 16'h000c;
  localparam logic [15:0] ADDR_COUNTER_CONTROL = 16'h0010;
  localparam logic [15:0] ADDR_LOG_STATUS      = 16'h0014;
  localparam logic [15:0] ADDR_LOG_HEAD        = 16'h0015;
  localparam logic [15:0] ADDR_LOG_POP         = 16'h0016;
  localparam logic [15:0] ADDR_TABLE_STATUS    = 16'h0017;
  localparam logic [15:0] ADDR_CORE_COUNTERS   = 16'h0100;
  localparam logic [15:0] ADDR_LANE_COUNTERS   = 16'h0200;
  localparam logic [15:0] ADDR_LOCAL_COUNTERS  = 16'h0300;
  localparam logic [15:0] ADDR_VOLUME_TABLE    = 16'h1000;
  localparam int          LANE_STRIDE          = 16;

  // control bits
  localparam int CONTROL_RX_RESET     = 0;
  localparam int CONTROL_ENGINE_RESET = 1;
  localparam int CONTROL_CORE_RESET   = 2;
  localparam int CONTROL_REG_RESET    = 3;

  // interrupt causes
  localparam int INT_LOG  = 0;
  localparam int INT_ECC  = 1;
  localparam int INT_LINK = 2;

  // ecc injection fields
  localparam int INJECT_ADDRESS     = 0;
  localparam int INJECT_DOUBLE      = 16;
  localparam int INJECT_LANE        = 20;
  localparam int INJECT_MEMORY      = 24;
  localparam int INJECT_CORE_BUSY   = 28;
  localparam int INJECT_ENGINE_BUSY = 29;
  localparam int INJECT_REFUSED     = 31;

  // memories reached through each injection crossing, one bit a memory code
  localparam logic [7:0] INJECT_CORE_MEMORIES =
    (8'd1 << pi_pkg::INJ_STAGE) | (8'd1 << pi_pkg::INJ_STASH) | (8'd1 << pi_pkg::INJ_BUFFER) | (8'd1 << pi_pkg::INJ_SLOT);
  localparam logic [7:0] INJECT_ENGINE_MEMORIES = (8'd1 << pi_pkg::INJ_WINDOW) | (8'd1 << pi_pkg::INJ_LANE);
  localparam logic [7:0] INJECT_LANE_MEMORIES =
    (8'd1 << pi_pkg::INJ_STAGE) | (8'd1 << pi_pkg::INJ_WINDOW) | (8'd1 << pi_pkg::INJ_STASH) | (8'd1 << pi_pkg::INJ_LANE);

  // word address width of each memory, indexed by memory code
  function automatic int inject_address_bits(input logic [2:0] memory);
    case (memory)
      pi_pkg::INJ_STAGE:  return 9;
      pi_pkg::INJ_WINDOW: return 11;
      pi_pkg::INJ_STASH:  return 5;
      pi_pkg::INJ_LANE:   return 9;
      pi_pkg::INJ_BUFFER: return 13;
      pi_pkg::INJ_SLOT:   return 5;
      pi_pkg::INJ_TABLE:  return 8;
      default:            return 0;
    endcase
  endfunction

  // counter control bits
  localparam int COUNTER_COPY  = 0;
  localparam int COUNTER_CLEAR = 1;

  // error log
  localparam int LOG_ENTRIES = 256;
  localparam int LOG_WIDTH   = 36;
  localparam int LOG_VALID   = 31;
  localparam int LOG_PARITY  = 30;

  // volume table, in the upper half of the log ebr
  localparam int TABLE_ENTRIES = 256;

  // core_clk counters
  localparam int CORE_FRAME_ACCEPTED       = 0;
  localparam int CORE_STALE_FRAME          = 1;
  localparam int CORE_UNKNOWN_TAG          = 2;
  localparam int CORE_SEQUENCE_ERROR       = 3;
  localparam int CORE_BEYOND_CREDIT        = 4;
  localparam int CORE_PROTOCOL_VIOLATION   = 5;
  localparam int CORE_NEW_EPOCH            = 6;
  localparam int CORE_RESYNC               = 7;
  localparam int CORE_CRC_ERROR            = 8;
  localparam int CORE_LENGTH_ERROR         = 9;
  localparam int CORE_OVERFLOW             = 10;
  localparam int CORE_FRAMING_LOST         = 11;
  localparam int CORE_RELOCKED             = 12;
  localparam int CORE_SECTOR_SENT          = 13;
  localparam int CORE_SECTOR_FAILED        = 14;
  localparam int CORE_EXTENT_END           = 15;
  localparam int CORE_EXTENT_ERROR         = 16;
  localparam int CORE_LANE_CORRECTED       = 17;
  localparam int CORE_LANE_UNCORRECTABLE   = 18;
  localparam int CORE_BUFFER_CORRECTED     = 19;
  localparam int CORE_BUFFER_UNCORRECTABLE = 20;
  localparam int CORE_FRAME_PARITY         = 21;
  localparam int CORE_LOG_LOST             = 22;
  localparam int CORE_APP_TAG_MISMATCH     = 23;
  localparam int CORE_UNCHECKED_OPEN       = 24;
  localparam int CORE_TABLE_ERROR          = 25;
  localparam int CORE_COUNTERS             = 26;

  localparam logic [CORE_COUNTERS-1:0] CORE_ALERT_MASK =
    (1 << CORE_LANE_UNCORRECTABLE) | (1 << CORE_BUFFER_UNCORRECTABLE) | (1 << CORE_FRAME_PARITY);

  // engine_clk counters, one set a lane
  localparam int LANE_STAGE_CORRECTED      = 0;
  localparam int LANE_STAGE_UNCORRECTABLE  = 1;
  localparam int LANE_WINDOW_CORRECTED     = 2;
  localparam int LANE_WINDOW_UNCORRECTABLE = 3;
  localparam int LANE_STASH_CORRECTED      = 4;
  localparam int LANE_STASH_UNCORRECTABLE  = 5;
  localparam int LANE_COUNTERS             = 6;

  localparam logic [LANE_COUNTERS-1:0] LANE_ALERT_MASK =
    (1 << LANE_STAGE_UNCORRECTABLE) | (1 << LANE_WINDOW_UNCORRECTABLE) | (1 << LANE_STASH_UNCORRECTABLE);

  // reg_clk counters, inside reg_block
  localparam int LOCAL_LOG_DROPPED     = 0;
  localparam int LOCAL_COMMAND_ABORTED = 1;
  localparam int LOCAL_COMMAND_UNKNOWN = 2;
  localparam int LOCAL_COUNTERS        = 3;

endpackage
