// ============================================================================
// grad_lane_miter.sv : nlc_grad_lane against its mutant copy
// ============================================================================
module grad_lane_miter
  import nlc_pkg::*;
#(
  parameter  int ORDER2_DEPTH = 4,
  localparam int GRAD_BITS    = GRADIENT_WIDTH * (ORDER2_DEPTH + 2)
) (
  input  logic                                 smp_clk,
  input  logic                                 srst,
  input  logic                                 held,
  input  logic                                 adapt,
  input  logic                                 scan_en,
  input  logic [SAMPLE_WIDTH*ORDER2_DEPTH-1:0] gx_in,
  input  logic [ERROR_WIDTH-1:0]               ge_in,
  input  logic                                 gvalid_in
);

  logic [GRAD_BITS-1:0] grad_original;
  logic [GRAD_BITS-1:0] grad_mutant;
  logic                 valid_original;
  logic                 valid_mutant;

  nlc_grad_lane #(
    .ORDER2_DEPTH (ORDER2_DEPTH)
  ) u_original (
    .smp_clk        (smp_clk),
    .srst           (srst),
    .held           (held),
    .adapt          (adapt),
    .scan_en        (scan_en),
    .gx_in          (gx_in),
    .ge_in          (ge_in),
    .gvalid_in      (gvalid_in),
    .grad_out       (grad_original),
    .grad_valid_out (valid_original)
  );

  nlc_grad_lane_mutant #(
    .ORDER2_DEPTH (ORDER2_DEPTH)
  ) u_mutant (
    .smp_clk        (smp_clk),
    .srst           (srst),
    .held           (held),
    .adapt          (adapt),
    .scan_en        (scan_en),
    .gx_in          (gx_in),
    .ge_in          (ge_in),
    .gvalid_in      (gvalid_in),
    .grad_out       (grad_mutant),
    .grad_valid_out (valid_mutant)
  );

  always_comb begin
    assert (grad_original == grad_mutant);
    assert (valid_original == valid_mutant);
  end

  // The gradient gate can freeze a differing U2 register for any number of
  // edges, so the induction also needs the mutated register itself equal.
  always_comb begin
    assert (u_original.regressor_u2[ORDER2_DEPTH + 1] == u_mutant.regressor_u2[ORDER2_DEPTH + 1]);
  end

endmodule
