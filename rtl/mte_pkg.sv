package mte_pkg;

  // network
  localparam int FLIT_BITS = 128;
  localparam int NODE_BITS = 7;
  localparam int FLIT_ADDR_BITS = 10;
  localparam int LENGTH_BITS = 11;
  localparam int SEQ_BITS = 16;
  localparam int EPOCH_BITS = 4;
  localparam int TAG_BITS = EPOCH_BITS + SEQ_BITS;
  localparam int RING_COUNT = 16;
  localparam int DEST_COUNT = 16;
  localparam int LINK_DEPTH = 4;
  localparam int MESH_DEPTH = 8;
  localparam int MAX_RDATA_PAYLOAD = 16;

  // packet kinds
  localparam logic [3:0] KIND_WRITE = 4'd1;
  localparam logic [3:0] KIND_READ = 4'd2;
  localparam logic [3:0] KIND_RDATA = 4'd3;
  localparam logic [3:0] KIND_REJECT = 4'd4;
  localparam logic [3:0] KIND_NOTIFY = 4'd5;

  // common header fields
  localparam int H_KIND_HI = 127;
  localparam int H_KIND_LO = 124;
  localparam int H_TARGET_HI = 123;
  localparam int H_TARGET_LO = 117;
  localparam int H_SOURCE_HI = 116;
  localparam int H_SOURCE_LO = 110;
  localparam int H_TAG_HI = 109;
  localparam int H_TAG_LO = 90;
  localparam int H_ACK_VALID = 89;
  localparam int H_ACK_TAG_HI = 88;
  localparam int H_ACK_TAG_LO = 69;
  localparam int H_CREDIT_VALID = 68;
  localparam int H_CREDIT_RING_HI = 67;
  localparam int H_CREDIT_RING_LO = 64;
  localparam int H_CREDIT_SESSION_HI = 63;
  localparam int H_CREDIT_SESSION_LO = 60;
  localparam int H_CREDIT_COUNT_HI = 59;
  localparam int H_CREDIT_COUNT_LO = 49;

  // WRITE fields
  localparam int H_WRITE_RING_HI = 48;
  localparam int H_WRITE_RING_LO = 45;
  localparam int H_WRITE_SESSION_HI = 44;
  localparam int H_WRITE_SESSION_LO = 41;
  localparam int H_WRITE_LENGTH_HI = 40;
  localparam int H_WRITE_LENGTH_LO = 30;

  // READ fields
  localparam int H_READ_SOURCE_HI = 48;
  localparam int H_READ_SOURCE_LO = 39;
  localparam int H_READ_LENGTH_HI = 38;
  localparam int H_READ_LENGTH_LO = 28;
  localparam int H_READ_TARGET_HI = 27;
  localparam int H_READ_TARGET_LO = 18;

  // RDATA fields
  localparam int H_RDATA_TARGET_HI = 48;
  localparam int H_RDATA_TARGET_LO = 39;
  localparam int H_RDATA_COUNT_HI = 38;
  localparam int H_RDATA_COUNT_LO = 34;
  localparam int H_RDATA_FINAL = 33;

  // REJECT fields
  localparam int H_REJECT_REASON_HI = 48;
  localparam int H_REJECT_REASON_LO = 46;
  localparam int H_REJECT_RING_HI = 45;
  localparam int H_REJECT_RING_LO = 42;
  localparam int H_REJECT_SESSION_HI = 41;
  localparam int H_REJECT_SESSION_LO = 38;
  localparam int H_REJECT_CREDITS_HI = 37;
  localparam int H_REJECT_CREDITS_LO = 27;

  // reject reasons
  localparam logic [2:0] REASON_BUSY = 3'd1;
  localparam logic [2:0] REASON_RANGE = 3'd2;
  localparam logic [2:0] REASON_RING_OFF = 3'd3;
  localparam logic [2:0] REASON_NOT_PRODUCER = 3'd4;
  localparam logic [2:0] REASON_SESSION = 3'd5;
  localparam logic [2:0] REASON_NO_ROOM = 3'd6;
  localparam logic [2:0] REASON_ABORTED = 3'd7;

  // descriptor fields
  localparam int D_TXN_ID_HI = 7;
  localparam int D_TXN_ID_LO = 0;
  localparam int D_OPCODE_HI = 11;
  localparam int D_OPCODE_LO = 8;
  localparam int D_TARGET_HI = 22;
  localparam int D_TARGET_LO = 16;
  localparam int D_SOURCE_ADDR_HI = 41;
  localparam int D_SOURCE_ADDR_LO = 32;
  localparam int D_TARGET_ADDR_HI = 73;
  localparam int D_TARGET_ADDR_LO = 64;
  localparam int D_LENGTH_HI = 106;
  localparam int D_LENGTH_LO = 96;

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;

  // completion status
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd1;
  localparam logic [3:0] STATUS_NO_DEST = 4'd2;
  localparam logic [3:0] STATUS_BAD_LENGTH = 4'd3;
  localparam logic [3:0] STATUS_TIMEOUT = 4'd4;
  localparam logic [3:0] STATUS_ABORTED = 4'd5;
  localparam logic [3:0] STATUS_REJECT_BASE = 4'd8;

  // notification fields
  localparam int N_TXN_ID_HI = 7;
  localparam int N_TXN_ID_LO = 0;
  localparam int N_OPCODE_HI = 11;
  localparam int N_OPCODE_LO = 8;
  localparam int N_STATUS_HI = 15;
  localparam int N_STATUS_LO = 12;

endpackage
