package wss_pkg;

  // descriptor fields
  localparam int DESC_W = 64;
  localparam int HASH_W = 11;
  localparam int HOME_W = 3;
  localparam int BUCKET_W = 8;
  localparam int CLASS_W = 2;
  localparam int CLASS_LSB = 11;

  // completion and tag
  localparam int CPL_W = 48;
  localparam int SEQ_W = 10;
  localparam int WIN_IDX_W = 6;
  localparam int TAG_W = BUCKET_W + SEQ_W + 1 + WIN_IDX_W;
  localparam int TAG_SEQ_LSB = BUCKET_W;
  localparam int TAG_HEAD_BIT = BUCKET_W + SEQ_W;
  localparam int TAG_WIN_LSB = BUCKET_W + SEQ_W + 1;
  localparam int EGR_W = CPL_W + BUCKET_W + SEQ_W;

  // cluster sizes
  localparam int CLUSTERS = 8;
  localparam int PORTS = 4;
  localparam int CLASSES = 4;
  localparam int QUEUE_DEPTH = 128;
  localparam int QUEUE_PTR_W = 7;
  localparam int QUEUE_COUNT_W = 10;
  localparam int TRACK_DEPTH = 8;
  localparam int BATCH_MAX = 8;
  localparam int BATCH_BUFFERS = 2;
  localparam int WINDOW = 24;

  // status
  localparam int STS_W = 32;
  localparam int SCAN_CHAINS = 4;
  localparam int SRAMS = 6;

endpackage
