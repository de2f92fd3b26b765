package crs_pkg;

  // lane port widths
  localparam int BUS_DATA_W = 256;
  localparam int BUS_INFO_W = 68;
  localparam int LINK_USER_W = 67;
  localparam int RING_W = 64;
  localparam int LANE_SCAN_W = 4;

  // bus_info fields
  localparam int INFO_START_BYTE = 0;
  localparam int INFO_FIRST_SEQ = 5;
  localparam int INFO_REC0_VALID = 37;
  localparam int INFO_REC0_LENGTH = 38;
  localparam int INFO_REC1_VALID = 52;
  localparam int INFO_REC1_LENGTH = 53;
  localparam int INFO_FILE_END = 67;

  // link_user and col_tuser slot fields
  localparam int USER_NULL = 0;
  localparam int USER_ERROR = 1;
  localparam int USER_CHUNK_FIRST = 2;
  localparam int USER_CHUNK_LAST = 3;
  localparam int USER_FILE_END = 4;
  localparam int USER_SEQ = 5;
  localparam int USER_RECORDS = 37;
  localparam int USER_FIRST_COL = 46;
  localparam int USER_COLS = 58;

  // side bus beat, framer to bus slices
  localparam int SIDE_DATA = 0;
  localparam int SIDE_MASK = 256;
  localparam int SIDE_START_VALID = 260;
  localparam int SIDE_START_LANE = 261;
  localparam int SIDE_START_BYTE = 263;
  localparam int SIDE_FIRST_SEQ = 268;
  localparam int SIDE_END_VALID = 300;
  localparam int SIDE_END_LANE = 301;
  localparam int SIDE_END_BYTES = 303;
  localparam int SIDE_FILE_END = 309;
  localparam int SIDE_REC0_VALID = 310;
  localparam int SIDE_REC0_LANE = 311;
  localparam int SIDE_REC0_LENGTH = 313;
  localparam int SIDE_REC1_VALID = 327;
  localparam int SIDE_REC1_LANE = 328;
  localparam int SIDE_REC1_LENGTH = 330;
  localparam int SIDE_BEAT_W = 344;

  // ring message fields
  localparam int RING_KIND = 62;
  localparam int RING_WRITE = 61;
  localparam int RING_HOP = 57;
  localparam int RING_TAG = 53;
  localparam int RING_UNIT = 49;
  localparam int RING_STATUS = 46;
  localparam int RING_ADDRESS = 32;
  localparam int RING_DATA = 0;

  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_RESPONSE = 2'd1;
  localparam logic [1:0] KIND_BUSY = 2'd2;

  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_ERROR = 3'd1;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'd2;

  // register addresses
  localparam logic [9:0] REG_CONTROL = 10'h100;
  localparam logic [9:0] REG_RECLEN = 10'h101;
  localparam logic [9:0] REG_FIELDS = 10'h101;
  localparam logic [9:0] REG_STRIP_STATUS = 10'h102;
  localparam logic [9:0] REG_COLUMNS = 10'h102;
  localparam logic [9:0] REG_STRIP_ERRORS = 10'h103;
  localparam logic [9:0] REG_LANE_STATUS = 10'h103;
  localparam logic [9:0] REG_STRIP_RECORDS = 10'h104;
  localparam logic [9:0] REG_LANE_ERRORS = 10'h104;
  localparam logic [9:0] REG_LANES = 10'h105;
  localparam logic [9:0] REG_LANE_RECORDS = 10'h105;
  localparam logic [9:0] REG_LANE_ID = 10'h106;

  // descriptor fields
  localparam int DESC_POSITION = 0;
  localparam int DESC_RULE = 14;
  localparam int DESC_LENGTH = 15;
  localparam int DESC_KIND = 19;
  localparam int DESC_SCALE = 22;
  localparam int DESC_COUNT = 26;
  localparam int DESC_COLUMN = 27;
  localparam int DESC_ODO = 14;
  localparam int DESC_OCCURS = 22;
  localparam int DESC_WIDTH = 32;
  localparam int DESC_DEPENDING_ON = 39;
  localparam int DESC_COLUMN_STRIDE = 46;

  localparam logic [2:0] FIELD_CHAR = 3'd0;
  localparam logic [2:0] FIELD_ZONED = 3'd1;
  localparam logic [2:0] FIELD_PACKED = 3'd2;
  localparam logic [2:0] FIELD_SBIN = 3'd3;
  localparam logic [2:0] FIELD_UBIN = 3'd4;
  localparam logic [2:0] FIELD_GROUP = 3'd6;

endpackage
