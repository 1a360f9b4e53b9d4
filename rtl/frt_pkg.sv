package frt_pkg;

  // table geometry
  localparam int WAYS = 3;
  localparam int SETS = 128;
  localparam int SET_BITS = 7;
  localparam int SLICES = 8;
  localparam int SLICE_BITS = 3;

  // descriptor fields
  localparam int KEY_BITS = 128;
  localparam int OFFSET_BITS = 13;
  localparam int LENGTH_BITS = 16;
  localparam int PROTOCOL_BITS = 8;
  localparam int TAG_BITS = 9;
  localparam int END_BITS = 14;
  localparam int EPOCH_BITS = 4;

  // slice queue and credits
  localparam int CREDITS = 12;
  localparam int RESERVE = 2;
  localparam int QUEUE_DEPTH = CREDITS + RESERVE;
  localparam int SLICE_CHAINS = 2;
  localparam int TOP_CHAINS = 17;

  // operation kinds on the dispatch bus
  localparam logic [1:0] OP_DESCRIPTOR = 2'd0;
  localparam logic [1:0] OP_SETTINGS = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;

  // verdict codes
  localparam logic [3:0] CODE_STORED = 4'd0;
  localparam logic [3:0] CODE_NEW_ENTRY = 4'd1;
  localparam logic [3:0] CODE_COMPLETE = 4'd2;
  localparam logic [3:0] CODE_OVERLAP = 4'd3;
  localparam logic [3:0] CODE_TINY = 4'd4;
  localparam logic [3:0] CODE_SLOT_OVERFLOW = 4'd5;
  localparam logic [3:0] CODE_MALFORMED = 4'd6;
  localparam logic [3:0] CODE_SLOW_PATH = 4'd7;
  localparam logic [3:0] CODE_CONFIGURATION = 4'd8;
  localparam logic [3:0] CODE_WHOLE = 4'd9;
  localparam logic [3:0] CODE_TINY_MISS = 4'd10;
  localparam logic [3:0] CODE_MALFORMED_MISS = 4'd11;

  // completion kinds
  localparam logic [1:0] KIND_COMPLETE = 2'd0;
  localparam logic [1:0] KIND_EXPIRED = 2'd1;
  localparam logic [1:0] KIND_DROPPED = 2'd2;
  localparam logic [1:0] KIND_ANSWER = 2'd3;

  // configuration opcodes
  localparam logic [3:0] OPCODE_READ = 4'd0;
  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_FLUSH = 4'd2;
  localparam logic [3:0] OPCODE_REKEY = 4'd3;

  // settings reset values
  localparam logic [2:0] TIMEOUT_RESET = 3'd3;
  localparam logic [7:0] TINY_TCP_RESET = 8'd20;
  localparam logic [7:0] TINY_OTHER_RESET = 8'd8;
  localparam logic [23:0] EPOCH_DIVIDER_RESET = 24'h0FFFFF;
  localparam logic [136:0] SECRET_RESET = 137'h0DAB4ADB44AB61D8482CE4A7A87471F61A1;

endpackage
