// Quena-PFE shared constants

package pfe_pkg;

  // engine size
  localparam int LANES = 8;
  localparam int TILES = 8;
  localparam int COEFF_BANKS = 16;
  localparam int OWNER_BANKS = 8;
  localparam int OWNER_ROWS = 128;

  // tile parameters
  localparam int TILE_SLOTS = 4;
  localparam int TILE_SCAN_CHAINS = 12;
  localparam int TOP_OWN_SCAN_CHAINS = 36;

  // scan ports of the top: the tiles' chains first, then the top's own, the last on ring_clk
  localparam int TILE_SCAN_PORTS = TILES * TILE_SCAN_CHAINS;
  localparam int TOP_SCAN_CHAINS = TILE_SCAN_PORTS + TOP_OWN_SCAN_CHAINS;

  // record and word widths
  localparam int RECORD_BITS = 128;
  localparam int COEFF_BITS = 34;
  localparam int OWNER_BITS = 10;
  localparam int FORCE_BITS = 32;
  localparam int COUNT_BITS = 10;
  localparam int BOX_BITS = 20;
  localparam int EXPORT_BITS = 128;

  // lane credits
  localparam int LANE_CREDITS = 6;

  // record operations
  localparam logic [1:0] OP_PAIR = 2'b00;
  localparam logic [1:0] OP_FLUSH = 2'b01;
  localparam logic [1:0] OP_END = 2'b10;
  localparam logic [1:0] OP_RESERVED = 2'b11;

  // lane record fields
  localparam int REC_XI = 0;
  localparam int REC_YI = 16;
  localparam int REC_ZI = 32;
  localparam int REC_TYPE_I = 48;
  localparam int REC_SIGN_I = 54;
  localparam int REC_XJ = 55;
  localparam int REC_YJ = 71;
  localparam int REC_ZJ = 87;
  localparam int REC_TYPE_J = 103;
  localparam int REC_SIGN_J = 109;
  localparam int REC_OWNER = 110;
  localparam int REC_RESTRAINT = 120;
  localparam int REC_SLOT = 121;
  localparam int REC_OP = 125;

  // The fields that a record carries past the head: the types and the
  // reserved bit stay behind, since the head holds their bank and address
  // and the tile does not use them.
  localparam logic [RECORD_BITS-1:0] TILE_FIELDS = ~((RECORD_BITS'(6'h3F) << REC_TYPE_I)
                                                   | (RECORD_BITS'(6'h3F) << REC_TYPE_J)
                                                   | (RECORD_BITS'(1) << 127));

  // ring registers
  localparam logic [15:0] REG_CONTROL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_SLOTS = 16'h0002;
  localparam logic [15:0] REG_ID = 16'h0003;
  localparam logic [15:0] REG_BOX_X = 16'h0004;
  localparam logic [15:0] REG_BOX_Y = 16'h0005;
  localparam logic [15:0] REG_BOX_Z = 16'h0006;
  localparam logic [15:0] REG_COEFF_HIGH = 16'h0008;
  localparam logic [15:0] REG_PAIRS = 16'h0010;
  localparam logic [15:0] REG_FLUSHES = 16'h0011;
  localparam logic [15:0] REG_DROPPED = 16'h0012;
  localparam logic [15:0] REG_CONFLICTS = 16'h0013;
  localparam logic [15:0] REG_SCATTER_STALLS = 16'h0014;
  localparam logic [15:0] REG_CYCLES = 16'h0015;
  localparam logic [31:0] ENGINE_ID = 32'h51E0_0001;

  // ring status codes
  localparam logic [1:0] RING_PENDING = 2'b00;
  localparam logic [1:0] RING_DONE = 2'b01;
  localparam logic [1:0] RING_REFUSED = 2'b10;
  localparam logic [1:0] RING_NO_RESPONSE = 2'b11;
  localparam int RING_DELAY = 6;

endpackage
