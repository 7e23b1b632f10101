// ============================================================================
// atr_pkg.sv : Calistoga-ATR shared parameters and field widths
// ============================================================================

package atr_pkg;

  // Slice datapath width
  // LANES pixel-components are evaluated per cycle (4 pixels by LANES/4
  // components). Accepted values are 4 and 8.
  localparam int LANES          = 8;

  // Slots and layouts
  localparam int SLOTS          = 128;
  localparam int SLOT_W         = 7;
  localparam int NI_W           = 4;
  localparam int NF_W           = 3;
  localparam int LAYOUT_W       = NI_W + NF_W;
  localparam int MAX_NI         = 8;
  localparam int MAX_NF         = 4;

  // Quad fields
  localparam int OFFSET_W       = 12;
  localparam int COVERAGE_W     = 4;

  // Stream and output widths
  localparam int SETUP_W        = 256;
  localparam int STATUS_W       = 64;
  localparam int BEAT_W         = 256;
  localparam int MASK_W         = 32;
  localparam int COEF_W         = 96;
  localparam int FLAT_W         = 64;

  // Setup packet types
  localparam logic [3:0] PKT_PRIMITIVE = 4'h1;
  localparam logic [3:0] PKT_LAYOUT    = 4'h2;
  localparam logic [3:0] PKT_STATUS    = 4'h3;

  // Wave closing and latency window
  localparam int WAVE_QUADS     = 8;
  localparam int WAVE_TIMEOUT   = 128;
  localparam int QUAD_WINDOW    = 20;

  // Coefficient write credits held by the top for each slice
  localparam int COEF_CREDITS   = 4;

  // Flat read requests a slice may have outstanding, and the depth of each
  // slice's request queue at the top
  localparam int FLAT_OUTSTANDING = 4;

endpackage
