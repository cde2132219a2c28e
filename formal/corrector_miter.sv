// ============================================================================
// corrector_miter.sv : nlc_corrector against its mutant copy
// ============================================================================
module corrector_miter
  import nlc_pkg::*;
#(
  parameter int ORDER2_DEPTH = 4
) (
  input  logic                                    clk,
  input  logic [SAMPLE_WIDTH*ORDER2_DEPTH-1:0]    sample_in,
  input  logic [TAP_WIDTH*(ORDER2_DEPTH + 2)-1:0] tap_in
);

  logic signed [SAMPLE_WIDTH-1:0] y_original;
  logic signed [SAMPLE_WIDTH-1:0] y_mutant;

  nlc_corrector #(
    .ORDER2_DEPTH (ORDER2_DEPTH)
  ) u_original (
    .clk       (clk),
    .sample_in (sample_in),
    .tap_in    (tap_in),
    .y_out     (y_original)
  );

  nlc_corrector_mutant #(
    .ORDER2_DEPTH (ORDER2_DEPTH)
  ) u_mutant (
    .clk       (clk),
    .sample_in (sample_in),
    .tap_in    (tap_in),
    .y_out     (y_mutant)
  );

  always_comb begin
    assert (y_original == y_mutant);
  end

  // The mutated T1 register is compared too, so that the induction closes
  // within the depth of the pipeline.
  always_comb begin
    assert (u_original.term2_t1[1] == u_mutant.term2_t1[1]);
  end

endmodule
