// ============================================================================
// ancud_ce_pkg.sv : shared sizes, register map and macro indices
// ============================================================================

package ancud_ce_pkg;

  // ==========================================================================
  // Carrier and pilot layout
  // ==========================================================================
  localparam int ANTENNAS        = 4;
  localparam int SYMBOLS         = 14;
  localparam int SUBCARRIERS     = 3276;
  localparam int PILOTS          = 819;
  localparam int LAST_PILOT      = 818;
  localparam int HISTORY_WORDS   = 164;
  localparam int HISTORY_SLOTS   = 4;
  localparam int FIELDS_PER_WORD = 5;
  localparam int RES_PER_SLOT    = 45864;
  localparam int SLOTS_PER_FRAME = 20;
  localparam int TRS_SPACING     = 4;
  localparam int LAST_PAIR_START = 5;

  // ==========================================================================
  // Word formats
  // ==========================================================================
  localparam int SAMPLE_BITS     = 12;
  localparam int ESTIMATE_BITS   = 24;
  localparam int HISTORY_BITS    = 128;
  localparam int COEF_BITS       = 64;
  localparam int MAP_BITS        = 32;
  localparam int SINR_BITS       = 12;

  // ==========================================================================
  // Register addresses
  // ==========================================================================
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CTRL         = 16'h0004;
  localparam logic [15:0] ADDR_STATUS       = 16'h0008;
  localparam logic [15:0] ADDR_SCRAMBLE     = 16'h000C;
  localparam logic [15:0] ADDR_LAYOUT       = 16'h0010;
  localparam logic [15:0] ADDR_LOOP_GAIN    = 16'h0014;
  localparam logic [15:0] ADDR_LOCK         = 16'h0018;
  localparam logic [15:0] ADDR_LOCK_COUNT   = 16'h001C;
  localparam logic [15:0] ADDR_CLASS_THRESH = 16'h0020;
  localparam logic [15:0] ADDR_ICI_COEF     = 16'h0024;
  localparam logic [15:0] ADDR_ICI_RATIO01  = 16'h0028;
  localparam logic [15:0] ADDR_ICI_RATIO23  = 16'h002C;
  localparam logic [15:0] ADDR_EESM_OFFSET  = 16'h0030;
  localparam logic [15:0] ADDR_QIN01        = 16'h0034;
  localparam logic [15:0] ADDR_QIN23        = 16'h0038;
  localparam logic [15:0] ADDR_QOUT01       = 16'h003C;
  localparam logic [15:0] ADDR_QOUT23       = 16'h0040;
  localparam logic [15:0] ADDR_DOPPLER      = 16'h0044;
  localparam logic [15:0] ADDR_NOISE        = 16'h0048;
  localparam logic [15:0] ADDR_RLM          = 16'h004C;
  localparam logic [15:0] ADDR_MBIST_CTRL   = 16'h0050;
  localparam logic [15:0] ADDR_MBIST_STATUS = 16'h0054;
  localparam logic [15:0] ADDR_MBIST_FAIL   = 16'h0058;
  localparam logic [15:0] ADDR_MBIST_ADDR   = 16'h0080;
  localparam logic [15:0] ADDR_COEF_WINDOW  = 16'h4000;
  localparam logic [15:0] ADDR_EESM_WINDOW  = 16'h2000;
  localparam logic [15:0] ADDR_BLER_WINDOW  = 16'h2400;

  localparam logic [31:0] BLOCK_ID          = 32'h4143_4501;

  // ==========================================================================
  // Register reset values
  // ==========================================================================
  localparam logic [1:0]  RESET_K0          = 2'd0;
  localparam logic [3:0]  RESET_TAP_SPLIT   = 4'd5;
  localparam logic [15:0] RESET_LOOP_GAIN   = 16'h5231;
  localparam logic [15:0] RESET_LOCK_THRESH = 16'h0400;
  localparam logic [15:0] RESET_UNLOCK      = 16'h1000;
  localparam logic [3:0]  RESET_LOCK_COUNT  = 4'd4;
  localparam logic [31:0] RESET_CLASS       = 32'h08_8C_B4_C8;
  localparam logic [11:0] RESET_EESM_OFFSET = 12'hF60;
  localparam logic [15:0] RESET_QIN         = 16'h199A;
  localparam logic [15:0] RESET_QOUT        = 16'h6666;

  // ==========================================================================
  // Macro indices for BIST results
  // ==========================================================================
  localparam int MACROS          = 22;
  localparam int HISTORY_MACROS  = 16;
  localparam int COEF_MACRO_BASE = 16;
  localparam int EESM_MACRO      = 20;
  localparam int BLER_MACRO      = 21;

  // ==========================================================================
  // Table selects on the window request
  // ==========================================================================
  localparam logic [1:0] TABLE_COEF = 2'd0;
  localparam logic [1:0] TABLE_EESM = 2'd1;
  localparam logic [1:0] TABLE_BLER = 2'd2;

endpackage
