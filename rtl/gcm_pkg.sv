// Shared sizes and field positions of the engine.
package gcm_pkg;

  // LANE SIZING
  localparam int AES_COLUMNS = 4;
  localparam int LANES = 4;

  // DESCRIPTOR AND JOB FIELDS
  localparam int DESC_W = 260;
  localparam int D_CONN = 0;
  localparam int D_SLOT = 8;
  localparam int D_KIND = 16;
  localparam int D_RETX = 18;
  localparam int D_AES256 = 19;
  localparam int D_OFFSET = 20;
  localparam int D_LENGTH = 52;
  localparam int D_MSG_LEN = 68;
  localparam int D_NONCE = 100;
  localparam int D_SESSION = 196;

  // SEGMENT KINDS
  localparam logic [1:0] KIND_SINGLE = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_LAST = 2'd3;

  // LANE PORT WIDTHS
  localparam int LDREQ_W = 41;
  localparam int LD_W = 384;
  localparam int SAVED_W = 288;
  localparam int SV_W = 296;
  localparam int TAG_W = 144;
  localparam int STATE_W = 384;

  // TOP PORT WIDTHS
  localparam int TUSER_W = 51;
  localparam int PATCH_W = 152;
  localparam int SIGNATURE_OFFSET = 4;

endpackage
