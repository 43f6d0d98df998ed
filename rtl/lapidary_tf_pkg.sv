// ============================================================================
// lapidary_tf_pkg.sv : shared constants of the sector engine
// ============================================================================

package lapidary_tf_pkg;

  // --------------------------------------------------------------------------
  // Event timing
  // --------------------------------------------------------------------------

  localparam int EVENT_PERIOD = 160;
  localparam int AGE_LIMIT    = 364;

  // --------------------------------------------------------------------------
  // Geometry
  // --------------------------------------------------------------------------

  localparam int LAYERS = 4;
  localparam int BINS   = 32;
  localparam int ZWIN   = 384;

  // --------------------------------------------------------------------------
  // Fit gains
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [5:0] kp;
    logic [5:0] kc;
    logic [5:0] kz;
    logic [5:0] kt;
  } gain_t;

  // Row 0 is never selected; it holds zero gains so that a stray index leaves
  // the fit state unchanged.
  localparam logic [5:0] GAIN_KP [16] = '{0, 32, 32, 21, 32, 21, 21, 16, 32, 21, 21, 16, 21, 16, 16, 13};
  localparam logic [5:0] GAIN_KC [16] = '{0, 24, 26, 16, 28, 16, 18, 12, 30, 16, 18, 12, 20, 12, 14, 10};
  localparam logic [5:0] GAIN_KZ [16] = '{0, 32, 32, 21, 32, 21, 21, 16, 32, 21, 21, 16, 21, 16, 16, 13};
  localparam logic [5:0] GAIN_KT [16] = '{0, 20, 21, 14, 22, 14, 15, 10, 23, 14, 15, 10, 16, 10, 11,  8};

  function automatic gain_t gain(input logic [3:0] mask);
    gain_t row;
    row.kp = GAIN_KP[mask];
    row.kc = GAIN_KC[mask];
    row.kz = GAIN_KZ[mask];
    row.kt = GAIN_KT[mask];
    return row;
  endfunction

endpackage
