// ============================================================================
// delay_buffer_miter.sv : nlc_delay_buffer against its mutant copy
// ============================================================================
module delay_buffer_miter
  import nlc_pkg::*;
#(
  parameter  int ORDER2_DEPTH = 4,
  localparam int TILE_COUNT   = 8,
  localparam int LANE_WIDTH   = SAMPLE_WIDTH * ORDER2_DEPTH,
  localparam int DELAY_WIDTH  = 8
) (
  input  logic                                   smp_clk,
  input  logic                                   smp_reset,
  input  logic                                   hold_p0,
  input  logic                                   scan_en,
  input  logic [TILE_COUNT-1:0][LANE_WIDTH-1:0]  lane_w1,
  input  logic [TILE_COUNT-1:0][ERROR_WIDTH-1:0] err_data,
  input  logic                                   err_valid,
  input  logic                                   ctrl_adapt,
  input  logic [DELAY_WIDTH-1:0]                 delay,
  input  logic                                   fill_restart
);

  localparam int BANK_COUNT   = 2;
  localparam int COLUMN_COUNT = TILE_COUNT * LANE_WIDTH / 64;

  logic                                   filled_original;
  logic [TILE_COUNT-1:0][LANE_WIDTH-1:0]  gx_original;
  logic [TILE_COUNT-1:0][ERROR_WIDTH-1:0] ge_original;
  logic [TILE_COUNT-1:0]                  gvalid_original;
  logic                                   filled_mutant;
  logic [TILE_COUNT-1:0][LANE_WIDTH-1:0]  gx_mutant;
  logic [TILE_COUNT-1:0][ERROR_WIDTH-1:0] ge_mutant;
  logic [TILE_COUNT-1:0]                  gvalid_mutant;

  nlc_delay_buffer #(
    .ORDER2_DEPTH (ORDER2_DEPTH)
  ) u_original (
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
    .filled       (filled_original),
    .tile_gx      (gx_original),
    .tile_ge      (ge_original),
    .tile_gvalid  (gvalid_original)
  );

  nlc_delay_buffer_mutant #(
    .ORDER2_DEPTH (ORDER2_DEPTH)
  ) u_mutant (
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
    .filled       (filled_mutant),
    .tile_gx      (gx_mutant),
    .tile_ge      (ge_mutant),
    .tile_gvalid  (gvalid_mutant)
  );

  // ==========================================================================
  // Inputs from nlc_config
  // ==========================================================================
  // ADAPT rises only at an edge that applies a CTRL write, which also
  // restarts the fill counter.
  logic adapt_before;
  logic restart_before;

  always_ff @(posedge smp_clk) begin
    adapt_before   <= ctrl_adapt;
    restart_before <= fill_restart;
  end

  always_comb begin
    if (ctrl_adapt && !adapt_before)
      assume (restart_before);
  end

  // Functional mode. With scan_en high the lane gates open at held edges
  // and load whatever the memories hold.
  always_comb begin
    assume (!scan_en);
  end

  // ==========================================================================
  // Memories
  // ==========================================================================
  // Both copies write the same words to the same addresses, so a memory
  // that both copies read at one edge returns one word to both.
  for (genvar b = 0; b < BANK_COUNT; b++) begin : g_bank
    for (genvar c = 0; c < COLUMN_COUNT; c++) begin : g_column
      logic both_read;

      always_ff @(posedge smp_clk) begin
        both_read <= u_original.g_bank[b].g_column[c].u_sram.read_enable
                   & u_mutant.g_bank[b].g_column[c].u_sram.read_enable;
      end

      always_comb begin
        if (both_read)
          assume (u_original.g_bank[b].g_column[c].u_sram.read_data
                  == u_mutant.g_bank[b].g_column[c].u_sram.read_data);
        assert (u_original.g_bank[b].g_column[c].u_sram.write_enable
                == u_mutant.g_bank[b].g_column[c].u_sram.write_enable);
        assert (u_original.g_bank[b].g_column[c].u_sram.write_address
                == u_mutant.g_bank[b].g_column[c].u_sram.write_address);
        assert (u_original.g_bank[b].g_column[c].u_sram.write_data
                == u_mutant.g_bank[b].g_column[c].u_sram.write_data);
        if (u_original.g_bank[b].g_column[c].u_sram.read_enable)
          assert (u_mutant.g_bank[b].g_column[c].u_sram.read_enable
                  && u_original.g_bank[b].g_column[c].u_sram.read_address
                     == u_mutant.g_bank[b].g_column[c].u_sram.read_address);
      end
    end
  end

  // ==========================================================================
  // Registers outside the mutation
  // ==========================================================================
  // These agree at every edge. They are proved with the outputs, because the
  // induction cannot close on the outputs alone.
  always_comb begin
    assert (u_original.srst == u_mutant.srst);
    assert (u_original.hold_h1 == u_mutant.hold_h1);
    assert (u_original.write_pointer == u_mutant.write_pointer);
    assert (u_original.read_bank == u_mutant.read_bank);
    assert (u_original.valid_e0 == u_mutant.valid_e0);
    assert (u_original.error_e0 == u_mutant.error_e0);
    assert (u_original.fill_count == u_mutant.fill_count);
  end

  for (genvar b = 0; b < BANK_COUNT; b++) begin : g_read_bank
    for (genvar c = 0; c < COLUMN_COUNT; c++) begin : g_read_column
      if (b != 1 || c != 3) begin : g_unchanged
        always_comb begin
          assert (u_original.g_bank[b].g_column[c].u_sram.read_data
                  == u_mutant.g_bank[b].g_column[c].u_sram.read_data);
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  // A tile uses its gradient sample only with the lane valid loaded at the
  // same edge, so tile_gx must agree only while tile_gvalid is high.
  always_comb begin
    assert (filled_original == filled_mutant);
    assert (ge_original == ge_mutant);
    assert (gvalid_original == gvalid_mutant);
    for (int t = 0; t < TILE_COUNT; t++)
      if (gvalid_original[t])
        assert (gx_original[t] == gx_mutant[t]);
  end

endmodule
