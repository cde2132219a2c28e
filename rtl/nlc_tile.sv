// ============================================================================
// nlc_tile.sv : four-sample corrector tile with one gradient lane
// ============================================================================
module nlc_tile
  import nlc_pkg::*;
(
  input  logic                                           smp_clk,
  input  logic                                           srst_in,

  input  logic [SAMPLE_WIDTH*(ORDER2_DEPTH + 3)-1:0]     x_in,
  input  logic                                           x_valid_in,
  input  logic                                           hold_in,
  input  logic [TAP_WIDTH*(ORDER2_DEPTH + 2)-1:0]        tap_in,
  input  logic                                           adapt_in,

  input  logic [SAMPLE_WIDTH*ORDER2_DEPTH-1:0]           gx_in,
  input  logic [ERROR_WIDTH-1:0]                         ge_in,
  input  logic                                           gvalid_in,

  output logic [SAMPLE_WIDTH*TILE_SAMPLES-1:0]           y_out,
  output logic                                           y_valid_out,
  output logic [GRADIENT_WIDTH*(ORDER2_DEPTH + 2)-1:0]   grad_out,
  output logic                                           grad_valid_out,

  input  logic                                           scan_en,
  input  logic                                           test_mode,
  input  logic [3:0]                                     scan_in,
  output logic [3:0]                                     scan_out
);

  // ==========================================================================
  // Control registers
  // ==========================================================================
  logic srst_q;
  logic hold_h1;
  logic adapt_q;
  logic held;

  always_ff @(posedge smp_clk) begin
    srst_q <= srst_in;
  end

  always_ff @(posedge smp_clk) begin
    if (srst_q) begin
      hold_h1 <= 1'b0;
      adapt_q <= 1'b0;
    end else begin
      hold_h1 <= hold_in;
      adapt_q <= adapt_in;
    end
  end

  // Hold is masked while reset acts, so reset always reaches the pipeline.
  assign held = hold_h1 & ~srst_q;

  // ==========================================================================
  // Sample clock gate
  // ==========================================================================
  logic sample_enable;
  logic sample_clk;

  assign sample_enable = ~held;

  nlc_clock_gate u_sample_gate (
    .clk         (smp_clk),
    .enable      (sample_enable),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  // ==========================================================================
  // T0 input registers
  // ==========================================================================
  logic [SAMPLE_WIDTH*(ORDER2_DEPTH + 3)-1:0] x_q;
  logic [TAP_WIDTH*(ORDER2_DEPTH + 2)-1:0]    tap_q;

  always_ff @(posedge sample_clk) begin
    x_q   <= x_in;
    tap_q <= tap_in;
  end

  // ==========================================================================
  // Correctors
  // ==========================================================================
  for (genvar j = 0; j < TILE_SAMPLES; j++) begin : g_corrector
    nlc_corrector #(
      .ORDER2_DEPTH (ORDER2_DEPTH)
    ) u_corrector (
      .clk       (sample_clk),
      .sample_in (x_q[SAMPLE_WIDTH*j +: SAMPLE_WIDTH*ORDER2_DEPTH]),
      .tap_in    (tap_q),
      .y_out     (y_out[SAMPLE_WIDTH*j +: SAMPLE_WIDTH])
    );
  end

  // ==========================================================================
  // Sample valid pipeline
  // ==========================================================================
  // valid_t[k] is the valid of stage Tk
  logic [5:0] valid_t;

  always_ff @(posedge smp_clk) begin
    if (srst_q)
      valid_t <= '0;
    else if (!held)
      valid_t <= {valid_t[4:0], x_valid_in};
  end

  assign y_valid_out = valid_t[5];

  // ==========================================================================
  // Gradient lane
  // ==========================================================================
  nlc_grad_lane #(
    .ORDER2_DEPTH (ORDER2_DEPTH)
  ) u_grad_lane (
    .smp_clk        (smp_clk),
    .srst           (srst_q),
    .held           (held),
    .adapt          (adapt_q),
    .scan_en        (scan_en),
    .gx_in          (gx_in),
    .ge_in          (ge_in),
    .gvalid_in      (gvalid_in),
    .grad_out       (grad_out),
    .grad_valid_out (grad_valid_out)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched at scan insertion, so the outputs are tied low here.
  assign scan_out = '0;

endmodule
