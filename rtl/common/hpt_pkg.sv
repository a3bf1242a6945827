// Shared widths, field positions and register addresses.
package hpt_pkg;

  // ADDRESS SPLIT
  localparam int PAGE_W    = 26;
  localparam int SET_W     = 7;
  localparam int TAG_W     = 19;
  localparam int SEG_W     = 4;
  localparam int EPOCH_W   = 4;
  localparam int COUNT_W   = 18;
  localparam int DIRTY_W   = 16;

  // WAY RAM ENTRY
  localparam int ENTRY_VALID = 63;
  localparam int ENTRY_TAG_LSB   = 44;   // 62:44
  localparam int ENTRY_EPOCH_LSB = 40;   // 43:40
  localparam int ENTRY_COUNT_LSB = 22;   // 39:22
  localparam int ENTRY_DIRTY_LSB = 6;    // 21:6
  localparam int ENTRY_PARITY    = 0;    // 5:1 always zero

  // RECORD
  localparam int REC_PAGE_LSB  = 38;     // 63:38
  localparam int REC_COUNT_LSB = 20;     // 37:20
  localparam int REC_DIRTY_LSB = 4;      // 19:4
  localparam int REC_EPOCH_LSB = 0;      // 3:0

  // LINK
  localparam int LINK_CREDITS = 6;

  // HOST RING
  localparam int INDEX_W = 24;
  localparam int SIZE_W  = 25;

  // REGISTER RING
  localparam logic [9:0] RING_STOP = 10'h004;   // addresses 0x0100 to 0x013F
  localparam logic [5:0] REG_CTRL        = 6'h00;
  localparam logic [5:0] REG_STATUS      = 6'h01;
  localparam logic [5:0] REG_EPOCH       = 6'h02;
  localparam logic [5:0] REG_BASE_LO     = 6'h03;
  localparam logic [5:0] REG_BASE_HI     = 6'h04;
  localparam logic [5:0] REG_SIZE        = 6'h05;
  localparam logic [5:0] REG_HEAD        = 6'h06;
  localparam logic [5:0] REG_TAIL        = 6'h07;
  localparam logic [5:0] REG_LOST0       = 6'h08;
  localparam logic [5:0] REG_PARITY0     = 6'h0C;
  localparam logic [5:0] REG_LOST_LINES  = 6'h10;
  localparam logic [5:0] REG_BIST_STATUS = 6'h11;

endpackage
