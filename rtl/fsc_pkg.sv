// =============================================================================
// fsc_pkg.sv : sizes, field layouts and pipeline types
// =============================================================================

package fsc_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int LANES           = 4;
  localparam int BLOCKS          = 8;
  localparam int BLOCKS_PER_LANE = BLOCKS / LANES;
  localparam int BLK_W           = (BLOCKS_PER_LANE > 1) ? $clog2(BLOCKS_PER_LANE) : 1;
  localparam int SCAN_CHAINS     = 28;

  // ---------------------------------------------------------------------------
  // Pixels and strip buffers
  // ---------------------------------------------------------------------------
  localparam int PIX_W        = 10;
  localparam int PORT_W       = 8 * PIX_W;
  localparam int SB_ADDR_W    = 7;
  localparam int SB_DATA_W    = 64;
  localparam int ROW_PTR_W    = 5;
  localparam int FRAME_NO_W   = 16;
  localparam int TRIG_AGE_W   = 6;

  // buffer 0 spare bits
  localparam int SB0_SOF      = 40;
  localparam int SB0_DROP     = 41;
  localparam int SB0_TRIG     = 42;
  localparam int SB0_AGE_LSB  = 43;
  // buffer 1 spare bits
  localparam int SB1_FNO_LSB  = 40;

  // ---------------------------------------------------------------------------
  // Coding
  // ---------------------------------------------------------------------------
  localparam int Q_W          = 3;
  localparam int K_W          = 4;
  localparam int K_INIT       = 2;
  localparam int K_MAX        = 10;
  localparam int RES_W        = 11;
  localparam int MAP_W        = 11;
  localparam int ESC_UNARY    = 20;
  localparam int CODE_W       = 32;
  localparam int LEN_W        = 6;
  localparam int HDR_W        = 8;
  localparam int FRAME_HDR_W  = 64;
  localparam logic [7:0] FRAME_SYNC = 8'hF5;
  localparam int BUDGET_W     = 20;

  // ---------------------------------------------------------------------------
  // Frame store
  // ---------------------------------------------------------------------------
  localparam int WORD_W       = 256;
  localparam int BANKS        = 8;
  localparam int BANK_ADDR_W  = 8;
  localparam int RING_ADDR_W  = 11;
  localparam int FRAME_SLOTS  = 64;
  localparam int SLOT_W       = 6;
  localparam int BEAT_W       = 64;
  localparam int RING_WORDS   = 1 << RING_ADDR_W;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  localparam int REG_ADDR_W   = 12;
  localparam int REG_DATA_W   = 32;

  // byte offsets
  localparam logic [REG_ADDR_W-1:0] REG_ID      = 12'h000;
  localparam logic [REG_ADDR_W-1:0] REG_PARAM   = 12'h004;
  localparam logic [REG_ADDR_W-1:0] REG_CTRL    = 12'h010;
  localparam logic [REG_ADDR_W-1:0] REG_BUDGET  = 12'h014;
  localparam logic [REG_ADDR_W-1:0] REG_QINIT   = 12'h018;
  localparam logic [REG_ADDR_W-1:0] REG_POST    = 12'h01C;
  localparam logic [REG_ADDR_W-1:0] REG_CMD     = 12'h020;
  localparam logic [REG_ADDR_W-1:0] REG_STATUS  = 12'h024;
  localparam logic [REG_ADDR_W-1:0] REG_TRIGGER = 12'h028;
  localparam logic [REG_ADDR_W-1:0] REG_FRAMES  = 12'h02C;

  // values
  localparam logic [REG_DATA_W-1:0] ID_VALUE     = 32'h4653_4302;   // low byte: revision of the register function (0x02 since release 1.2)
  localparam logic [BUDGET_W-1:0]   BUDGET_RESET = 20'd10240;
  localparam logic [SLOT_W-1:0]     POST_RESET   = 6'd32;

  // ---------------------------------------------------------------------------
  // Pipeline operation, one per core cycle
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    OP_IDLE  = 3'd0,
    OP_HDR   = 3'd1,
    OP_PIX   = 3'd2,
    OP_END   = 3'd3,
    OP_ABORT = 3'd4
  } op_t;

  typedef struct packed {
    logic                  restart;
    logic [FRAME_NO_W-1:0] frame_no;
    logic                  trig;
    logic [TRIG_AGE_W-1:0] trig_age;
    logic                  drop;
  } frame_info_t;

  typedef struct packed {
    op_t               op;
    logic [BLK_W-1:0]  blk;
    logic [2:0]        x;
    logic [2:0]        y;
    logic [2:0]        strip;
    logic              strip_start;
    logic              frame_start;
    logic [Q_W-1:0]    q;
    frame_info_t       info;
  } pix_ctl_t;

endpackage
