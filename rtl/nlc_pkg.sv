// ============================================================================
// nlc_pkg.sv : corrector formats, depth and rounding functions
// ============================================================================
`ifndef NLC_ORDER2_DEPTH
`define NLC_ORDER2_DEPTH 4
`endif

package nlc_pkg;

  // ==========================================================================
  // Depth
  // ==========================================================================
  // Second-order memory depth, 2 to 4, set only here (NLC_ORDER2_DEPTH), so
  // that the hardened tile and the top are always built at the same depth.
  localparam int ORDER2_DEPTH   = `NLC_ORDER2_DEPTH;

  // ==========================================================================
  // Formats
  // ==========================================================================
  localparam int SAMPLE_WIDTH   = 8;
  localparam int TERM_FRACTION  = 7;
  localparam int SQUARE_WIDTH   = 2 * SAMPLE_WIDTH;
  localparam int TAP_WIDTH      = 10;
  localparam int TAP_FRACTION   = 9;
  localparam int PRODUCT_WIDTH  = TAP_WIDTH + SAMPLE_WIDTH;
  localparam int SUM_WIDTH      = 20;
  localparam int ERROR_WIDTH    = 10;
  localparam int GRADIENT_WIDTH = ERROR_WIDTH + SAMPLE_WIDTH;
  localparam int TILE_SAMPLES   = 4;
  localparam int TERM_SCALED    = SQUARE_WIDTH - TERM_FRACTION + 1;
  localparam int OUTPUT_SCALED  = SUM_WIDTH - TAP_FRACTION + 1;

  // ==========================================================================
  // Rounding constants
  // ==========================================================================
  localparam logic signed [SAMPLE_WIDTH-1:0] SAMPLE_MAX  = {1'b0, {(SAMPLE_WIDTH - 1){1'b1}}};
  localparam logic signed [SAMPLE_WIDTH-1:0] SAMPLE_MIN  = {1'b1, {(SAMPLE_WIDTH - 1){1'b0}}};
  localparam logic signed [SQUARE_WIDTH:0]   TERM_HALF   = (SQUARE_WIDTH + 1)'(1) <<< (TERM_FRACTION - 1);
  localparam logic signed [SUM_WIDTH:0]      OUTPUT_HALF = (SUM_WIDTH + 1)'(1) <<< (TAP_FRACTION - 1);

  // ==========================================================================
  // Term rounding
  // ==========================================================================
  // Half-up rounding of a 16-bit product to 2^-7, clipped only from above.
  // The lowest reachable result is -127, so no lower clip is built.
  function automatic logic signed [SAMPLE_WIDTH-1:0] round_term(
    input logic signed [SQUARE_WIDTH-1:0] product
  );
    logic signed [SQUARE_WIDTH:0]  biased;
    logic signed [TERM_SCALED-1:0] scaled;

    biased = product + TERM_HALF;
    scaled = TERM_SCALED'(biased >>> TERM_FRACTION);
    if (scaled > TERM_SCALED'(SAMPLE_MAX))
      return SAMPLE_MAX;
    return scaled[SAMPLE_WIDTH-1:0];
  endfunction

  // ==========================================================================
  // Output rounding and saturation
  // ==========================================================================
  function automatic logic signed [SAMPLE_WIDTH-1:0] round_output(
    input logic signed [SUM_WIDTH-1:0] sum
  );
    logic signed [SUM_WIDTH:0]       biased;
    logic signed [OUTPUT_SCALED-1:0] scaled;

    biased = sum + OUTPUT_HALF;
    scaled = OUTPUT_SCALED'(biased >>> TAP_FRACTION);
    if (scaled > OUTPUT_SCALED'(SAMPLE_MAX))
      return SAMPLE_MAX;
    if (scaled < OUTPUT_SCALED'(SAMPLE_MIN))
      return SAMPLE_MIN;
    return scaled[SAMPLE_WIDTH-1:0];
  endfunction

endpackage
