// ============================================================================
// nlc_top.sv : Markethill-NLC slice, eight tiles and top logic
// ============================================================================
module nlc_top
  import nlc_pkg::*;
#(
  localparam int TILE_COUNT    = 8,
  localparam int TILE_CHAINS   = 4,
  localparam int TOP_CHAINS    = 5,
  localparam int SCAN_CHAINS   = TILE_COUNT * TILE_CHAINS + TOP_CHAINS,
  localparam int INPUT_WIDTH   = SAMPLE_WIDTH * (TILE_COUNT * TILE_SAMPLES + ORDER2_DEPTH - 1),
  localparam int OUTPUT_WIDTH  = SAMPLE_WIDTH * TILE_COUNT * TILE_SAMPLES,
  localparam int ERR_WIDTH     = ERROR_WIDTH * TILE_COUNT
) (
  input  logic                    smp_clk,
  input  logic                    ring_clk,
  input  logic                    smp_rst_n,
  input  logic                    ring_rst_n,

  input  logic [INPUT_WIDTH-1:0]  in_data,
  input  logic                    in_valid,
  input  logic                    in_hold,

  output logic [OUTPUT_WIDTH-1:0] out_data,
  output logic                    out_valid,

  input  logic [ERR_WIDTH-1:0]    err_data,
  input  logic                    err_valid,

  input  logic [7:0]              ring_in_data,
  input  logic                    ring_in_frame,
  output logic [7:0]              ring_out_data,
  output logic                    ring_out_frame,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int TAP_COUNT     = ORDER2_DEPTH + 2;
  localparam int TILE_X_WIDTH  = SAMPLE_WIDTH * (TILE_SAMPLES + ORDER2_DEPTH - 1);
  localparam int TILE_Y_WIDTH  = SAMPLE_WIDTH * TILE_SAMPLES;
  localparam int LANE_WIDTH    = SAMPLE_WIDTH * ORDER2_DEPTH;
  localparam int REDUCED_WIDTH = GRADIENT_WIDTH + 3;
  localparam int UPDATE_WIDTH  = REDUCED_WIDTH + 9 - 4;
  localparam int STEP_WIDTH    = 4;
  localparam int DELAY_WIDTH   = 8;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  logic smp_reset;
  logic smp_rst_n_sync;
  logic ring_reset;

  nlc_reset_sync u_smp_reset_sync (
    .clk        (smp_clk),
    .rst_n      (smp_rst_n),
    .test_mode  (test_mode),
    .reset_out  (smp_reset),
    .rst_n_sync (smp_rst_n_sync)
  );

  nlc_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .reset_out  (ring_reset),
    .rst_n_sync ()
  );

  // ==========================================================================
  // Interconnect
  // ==========================================================================
  logic                                                      hold_p0;
  logic [TILE_COUNT-1:0][TILE_X_WIDTH-1:0]                   tile_x;
  logic [TILE_COUNT-1:0]                                     tile_x_valid;
  logic [TILE_COUNT-1:0][LANE_WIDTH-1:0]                     lane_w1;
  logic [TILE_COUNT-1:0][TILE_Y_WIDTH-1:0]                   tile_y;
  logic [TILE_COUNT-1:0]                                     tile_y_valid;
  logic [TILE_COUNT-1:0][LANE_WIDTH-1:0]                     tile_gx;
  logic [TILE_COUNT-1:0][ERROR_WIDTH-1:0]                    tile_ge;
  logic [TILE_COUNT-1:0]                                     tile_gvalid;
  logic [TILE_COUNT-1:0][TAP_COUNT-1:0][GRADIENT_WIDTH-1:0]  tile_grad;
  logic [TILE_COUNT-1:0]                                     tile_grad_valid;
  logic [TILE_COUNT-1:0][TAP_COUNT*TAP_WIDTH-1:0]            tile_tap;
  logic [TILE_COUNT-1:0]                                     tile_adapt;
  logic [TAP_COUNT-1:0][UPDATE_WIDTH-1:0]                    update;
  logic                                                      update_valid;
  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0]                       taps;
  logic [TAP_COUNT-1:0]                                      tap_pending;
  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0]                       tap_pending_value;
  logic                                                      ctrl_adapt;
  logic [STEP_WIDTH-1:0]                                     step;
  logic [DELAY_WIDTH-1:0]                                    delay;
  logic                                                      fill_restart;
  logic                                                      filled;

  // ==========================================================================
  // Input feeder
  // ==========================================================================
  nlc_feed_in #(
    .ORDER2_DEPTH (ORDER2_DEPTH)
  ) u_feed_in (
    .smp_clk      (smp_clk),
    .smp_reset    (smp_reset),
    .scan_en      (scan_en),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .in_hold      (in_hold),
    .hold_p0      (hold_p0),
    .tile_x       (tile_x),
    .tile_x_valid (tile_x_valid),
    .lane_w1      (lane_w1)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================
  for (genvar t = 0; t < TILE_COUNT; t++) begin : g_tile
    nlc_tile u_tile (
      .smp_clk        (smp_clk),
      .srst_in        (smp_reset),
      .x_in           (tile_x[t]),
      .x_valid_in     (tile_x_valid[t]),
      .hold_in        (hold_p0),
      .tap_in         (tile_tap[t]),
      .adapt_in       (tile_adapt[t]),
      .gx_in          (tile_gx[t]),
      .ge_in          (tile_ge[t]),
      .gvalid_in      (tile_gvalid[t]),
      .y_out          (tile_y[t]),
      .y_valid_out    (tile_y_valid[t]),
      .grad_out       (tile_grad[t]),
      .grad_valid_out (tile_grad_valid[t]),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (scan_in[TILE_CHAINS*t +: TILE_CHAINS]),
      .scan_out       (scan_out[TILE_CHAINS*t +: TILE_CHAINS])
    );
  end

  // ==========================================================================
  // Output feeder
  // ==========================================================================
  nlc_feed_out u_feed_out (
    .smp_clk      (smp_clk),
    .smp_reset    (smp_reset),
    .hold_p0      (hold_p0),
    .scan_en      (scan_en),
    .tile_y       (tile_y),
    .tile_y_valid (tile_y_valid),
    .out_data     (out_data),
    .out_valid    (out_valid)
  );

  // ==========================================================================
  // Gradient path
  // ==========================================================================
  nlc_delay_buffer #(
    .ORDER2_DEPTH (ORDER2_DEPTH)
  ) u_delay_buffer (
    .smp_clk      (smp_clk),
    .smp_reset    (smp_reset),
    .hold_p0      (hold_p0),
    .scan_en      (scan_en),
    .lane_w1      (lane_w1),
    .err_data     (err_data),
    .err_valid    (err_valid),
    .ctrl_adapt   (ctrl_adapt),
    .delay        (delay),
    .fill_restart (fill_restart),
    .filled       (filled),
    .tile_gx      (tile_gx),
    .tile_ge      (tile_ge),
    .tile_gvalid  (tile_gvalid)
  );

  nlc_grad_reduce #(
    .ORDER2_DEPTH (ORDER2_DEPTH)
  ) u_grad_reduce (
    .smp_clk         (smp_clk),
    .smp_reset       (smp_reset),
    .hold_p0         (hold_p0),
    .scan_en         (scan_en),
    .ctrl_adapt      (ctrl_adapt),
    .step            (step),
    .tile_grad       (tile_grad),
    .tile_grad_valid (tile_grad_valid),
    .update          (update),
    .update_valid    (update_valid)
  );

  nlc_tap_accum #(
    .ORDER2_DEPTH (ORDER2_DEPTH)
  ) u_tap_accum (
    .smp_clk           (smp_clk),
    .smp_reset         (smp_reset),
    .hold_p0           (hold_p0),
    .ctrl_adapt        (ctrl_adapt),
    .update            (update),
    .update_valid      (update_valid),
    .tap_pending       (tap_pending),
    .tap_pending_value (tap_pending_value),
    .taps              (taps)
  );

  nlc_distribute #(
    .ORDER2_DEPTH (ORDER2_DEPTH)
  ) u_distribute (
    .smp_clk    (smp_clk),
    .smp_reset  (smp_reset),
    .hold_p0    (hold_p0),
    .scan_en    (scan_en),
    .ctrl_adapt (ctrl_adapt),
    .taps       (taps),
    .tile_tap   (tile_tap),
    .tile_adapt (tile_adapt)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================
  nlc_ring_slave #(
    .ORDER2_DEPTH (ORDER2_DEPTH)
  ) u_ring_slave (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .smp_clk           (smp_clk),
    .smp_reset         (smp_reset),
    .smp_rst_n_sync    (smp_rst_n_sync),
    .hold_p0           (hold_p0),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .taps              (taps),
    .filled            (filled),
    .ctrl_adapt        (ctrl_adapt),
    .step              (step),
    .delay             (delay),
    .fill_restart      (fill_restart),
    .tap_pending       (tap_pending),
    .tap_pending_value (tap_pending_value)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The top's own chains are stitched at scan insertion
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
