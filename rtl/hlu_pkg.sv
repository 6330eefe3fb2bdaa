package hlu_pkg;

  // table geometry
  localparam int KEY_WIDTH = 46;
  localparam int RESULT_WIDTH = 16;
  localparam int SUBTABLES = 4;
  localparam int BANKS = 4;
  localparam int BANK_WIDTH = 2;
  localparam int ROW_WIDTH = 8;
  localparam int INDEX_WIDTH = BANK_WIDTH + ROW_WIDTH;
  localparam int SLOTS = 4;
  localparam int SLOT_WIDTH = 64;
  localparam int BUCKET_WIDTH = SLOTS * SLOT_WIDTH;
  localparam int SEED_WIDTH = SUBTABLES * KEY_WIDTH * INDEX_WIDTH;

  // reorder buffer
  localparam int SEQ_WIDTH = 5;
  localparam int REORDER_DEPTH = 1 << SEQ_WIDTH;

  // update operations
  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_DELETE = 2'd1;

  // update status codes
  localparam logic [2:0] STATUS_INSERTED = 3'd0;
  localparam logic [2:0] STATUS_REPLACED = 3'd1;
  localparam logic [2:0] STATUS_DELETED = 3'd2;
  localparam logic [2:0] STATUS_NOT_FOUND = 3'd3;
  localparam logic [2:0] STATUS_FULL = 3'd4;
  localparam logic [2:0] STATUS_BAD_OP = 3'd5;

endpackage
