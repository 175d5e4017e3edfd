// Shortwing-KDT shared sizes, formats and codes
package kdt_pkg;

  // sizing
  localparam int SEARCH_SLOTS = 5;
  localparam int PHASES = 6;
  localparam int STACK_ENTRIES = 128 / (SEARCH_SLOTS + 2);
  localparam int MAX_DEPTH = STACK_ENTRIES;
  localparam int TILES = 4;

  // points and distances
  localparam int COORD_W = 16;
  localparam int POINT_W = 3 * COORD_W;
  localparam int DIST_W = 36;
  localparam int TAG_W = 16;
  localparam int NEIGHBORS = 5;
  localparam logic [DIST_W-1:0] DIST_NONE = '1;

  // node store
  localparam int NODES = 1024;
  localparam int IDX_W = 10;
  localparam int BANKS = 4;
  localparam int BANK_ADDR_W = 8;
  localparam int LIVE_LIMIT = 768;
  localparam int JOB_LIMIT = 512;
  localparam int RECLAIM_NODES = 64;
  localparam int DEEP_LEVEL = 15;

  // top ports
  localparam int Q_W = 64;
  localparam int R_W = 416;
  localparam int U_W = 128;

  // links between levels
  localparam int BEAT_W = 100;
  localparam int BEATS = 6;
  localparam int UPD_W = 112;
  localparam int RB_W = 72;
  localparam int SLOT_W = 3;

  // scan chains per level
  localparam int TILE_CHAINS = 18;
  localparam int REBUILD_CHAINS = 6;
  localparam int TOP_CORE_CHAINS = 16;
  localparam int TOP_FE_CHAINS = 1;
  localparam int TOP_CHAINS = TILES * TILE_CHAINS + REBUILD_CHAINS + TOP_CORE_CHAINS + TOP_FE_CHAINS;

  // update opcodes, u_data[127:124]
  localparam logic [3:0] OP_NOP = 4'h0;
  localparam logic [3:0] OP_INSERT = 4'h1;
  localparam logic [3:0] OP_DELETE = 4'h2;
  localparam logic [3:0] OP_BOX_DELETE = 4'h3;
  localparam logic [3:0] OP_CELL_SIZE = 4'h4;
  localparam logic [3:0] OP_THRESHOLDS = 4'h5;
  localparam logic [3:0] OP_CLEAR = 4'h6;
  localparam logic [3:0] OP_STATUS = 4'h7;

  // configuration defaults
  localparam logic [3:0] CELL_SIZE_DEFAULT = 4'd10;
  localparam logic [3:0] ALPHA_BAL_DEFAULT = 4'd11;
  localparam logic [3:0] ALPHA_DEL_DEFAULT = 4'd8;

  // search request kinds (req_kind, beat 0)
  localparam logic [1:0] KIND_HOME = 2'd0;
  localparam logic [1:0] KIND_FOLLOW_SLOT = 2'd1;
  localparam logic [1:0] KIND_FOLLOW_CONTEXT = 2'd2;

  // resources returned (free_kind)
  localparam logic [1:0] FREE_SLOT = 2'd0;
  localparam logic [1:0] FREE_INBOX = 2'd1;
  localparam logic [1:0] FREE_FOLLOW = 2'd2;

  // offer_slot of the follow-up context
  localparam logic [SLOT_W-1:0] SLOT_FOLLOW = 3'd7;

  // update outcomes (upd_status)
  localparam logic [1:0] UPD_DONE = 2'd0;
  localparam logic [1:0] UPD_REFUSED_FULL = 2'd1;
  localparam logic [1:0] UPD_REFUSED_DEPTH = 2'd2;
  localparam logic [1:0] UPD_DELETE_MISS = 2'd3;

  // rebuild link beat types, bits [71:68]
  localparam logic [3:0] RB_POINT = 4'h1;
  localparam logic [3:0] RB_FLAT_END = 4'h2;
  localparam logic [3:0] RB_INDEX = 4'h3;
  localparam logic [3:0] RB_NODE_A = 4'h4;
  localparam logic [3:0] RB_NODE_B = 4'h5;
  localparam logic [3:0] RB_NODE_C = 4'h6;
  localparam logic [3:0] RB_DONE = 4'h7;

  // Finished searches that a tile buffers for its slots, offered as offer_slot 0 and up. The
  // top picks among these and the follow-up context's entry in four ways, so it is at most 3.
  localparam int FINISHED_SLOTS = 3;

endpackage
