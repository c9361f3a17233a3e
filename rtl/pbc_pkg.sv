package pbc_pkg;

  // sizing
  localparam int STRIP_WINDOW = 12;
  localparam int FIFO_DEPTH = 32;
  localparam int BLOCK_TRIS = 64;
  localparam int BLOCK_VERTS = 128;
  localparam int HEADER_RECORDS = 3;
  localparam int FOOTPRINT = 32;
  localparam int TILES = 1024;
  localparam int CHUNK_ENTRIES = 64;

  // widths
  localparam int SLOT_W = 8;
  localparam int REC_W = 128;
  localparam int BOX_W = 32;
  localparam int ADDR_W = 40;
  localparam int DATA_W = 256;
  localparam int CHUNK_W = 28;
  localparam int FILL_W = 6;
  localparam int CODE_W = 22;
  localparam int CODE_LEN_W = 5;

  // frame states
  localparam logic [2:0] FRAME_IDLE = 3'd0;
  localparam logic [2:0] FRAME_CLEAR = 3'd1;
  localparam logic [2:0] FRAME_RUN = 3'd2;
  localparam logic [2:0] FRAME_FLUSH = 3'd3;
  localparam logic [2:0] FRAME_STOP = 3'd4;

  // error codes
  localparam logic [3:0] ERR_BRESP = 4'd1;
  localparam logic [3:0] ERR_BLOCK_REGION = 4'd2;
  localparam logic [3:0] ERR_CHUNK_POOL = 4'd3;

endpackage
