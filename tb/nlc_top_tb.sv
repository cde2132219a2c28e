// ============================================================================
// nlc_top_tb.sv : self-checking testbench replaying reference-model vectors
// ============================================================================

`timescale 1ns / 100fs

module nlc_top_tb #(
  parameter int ORDER2_DEPTH = 4
);

  localparam int    INPUT_SAMPLES  = 32 + ORDER2_DEPTH - 1;
  localparam int    INPUT_BITS     = 8 * INPUT_SAMPLES;
  localparam int    INPUT_WORDS    = (INPUT_BITS + 31) / 32;
  localparam int    SMP_PERIOD_PS  = 941;
  localparam real   SMP_FIRST_NS   = 1.0005;
  localparam real   RING_HALF_NS   = 2.0;
  localparam int    MISMATCH_LINES = 20;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                  smp_clk;
  logic                  ring_clk;
  logic                  smp_rst_n;
  logic                  ring_rst_n;
  logic [INPUT_BITS-1:0] in_data;
  logic                  in_valid;
  logic                  in_hold;
  logic [255:0]          out_data;
  logic                  out_valid;
  logic [79:0]           err_data;
  logic                  err_valid;
  logic [7:0]            ring_in_data;
  logic                  ring_in_frame;
  logic [7:0]            ring_out_data;
  logic                  ring_out_frame;
  logic                  scan_en;
  logic                  test_mode;
  logic [36:0]           scan_in;
  logic [36:0]           scan_out;

  nlc_top dut (
    .smp_clk        (smp_clk),
    .ring_clk       (ring_clk),
    .smp_rst_n      (smp_rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_hold        (in_hold),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .err_data       (err_data),
    .err_valid      (err_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name;
  real         period_ns;
  int          smp_file;
  int          ring_file;
  int          smp_cycles;
  int          ring_cycles;
  longint      ring_phase;
  logic [31:0] prng_state;

  logic        smp_done;
  logic        ring_done;
  int          mismatches;
  int          smp_compared;
  int          ring_compared;
  int          ring_masked;

  // tap update windows
  logic         window_open;
  logic [255:0] window_last;
  int           window_changes;
  int           window_kind;
  int           window_start;
  int           window_change_line;
  int           windows_checked;

  // figures
  int           throughput_cycles;
  int           throughput_words;
  int           marker_line;
  int           latency;

  // ==========================================================================
  // Sample generator shared with the model
  // ==========================================================================

  function automatic logic [31:0] prng_next();
    logic [31:0] value;
    value = prng_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    prng_state = value;
    return value;
  endfunction

  function automatic logic [INPUT_BITS-1:0] prng_input_word(input logic half_scale);
    logic [32*INPUT_WORDS-1:0] bits;
    logic [INPUT_BITS-1:0]     word;
    for (int index = 0; index < INPUT_WORDS; index++)
      bits[32*index +: 32] = prng_next();
    word = bits[INPUT_BITS-1:0];
    if (half_scale)
      for (int sample = 0; sample < INPUT_SAMPLES; sample++)
        word[8*sample +: 8] = {word[8*sample + 7], word[8*sample + 7 -: 7]};
    return word;
  endfunction

  function automatic logic [79:0] prng_error_word();
    logic [95:0] bits;
    for (int index = 0; index < 3; index++)
      bits[32*index +: 32] = prng_next();
    return bits[79:0];
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail_now(input string message);
    $display("%s", message);
    $display("BENCH FAIL");
    $finish(0);
  endtask

  task automatic report_mismatch(input string message);
    if (mismatches < MISMATCH_LINES)
      $display("MISMATCH %s", message);
    mismatches++;
  endtask

  // ==========================================================================
  // smp_clk stream
  // ==========================================================================

  task automatic check_window(input int line, input logic [15:0] flags);
    int kind;
    int changed;
    kind = flags[10] ? 1 : (flags[11] ? 2 : 0);

    // window closes
    if (window_open && kind == 0) begin
      window_open = 1'b0;
      windows_checked++;
      if (window_kind == 1 && window_changes != 1)
        report_mismatch($sformatf("tap update window from smp edge %0d: %0d output changes, expected 1",
                                  window_start, window_changes));
      else if (window_kind == 2 && window_changes > 1)
        report_mismatch($sformatf("tap update window from smp edge %0d: %0d output changes, expected at most 1",
                                  window_start, window_changes));
      else if (window_kind == 1)
        $display("tap update at smp edge %0d: all 32 outputs changed together", window_change_line);
      else
        $display("tap update window from smp edge %0d: no torn tap value on any output", window_start);
    end
    if (kind == 0)
      return;

    // window opens
    if (!window_open) begin
      window_open = 1'b1;
      window_kind = kind;
      window_start = line;
      window_changes = 0;
      window_last = out_data;
      return;
    end

    // one change of the constant word's outputs
    if (out_data != window_last) begin
      changed = 0;
      for (int sample = 0; sample < 32; sample++)
        if (out_data[8*sample +: 8] != window_last[8*sample +: 8])
          changed++;
      window_changes++;
      window_change_line = line;
      if (kind == 1 && changed != 32)
        report_mismatch($sformatf("tap update at smp edge %0d changed %0d of 32 outputs",
                                  line, changed));
      window_last = out_data;
    end
  endtask

  task automatic smp_stream();
    logic [15:0]           flags;
    logic [79:0]           error_word;
    logic [INPUT_BITS-1:0] input_word;
    logic [255:0]          expected;
    int                    count;

    for (int line = 0; line < smp_cycles; line++) begin
      count = $fscanf(smp_file, "%h %h %h %h\n", flags, error_word, input_word, expected);
      if (count != 4)
        fail_now($sformatf("smp vector line %0d unreadable", line));

      // inputs for this edge
      if (flags[4])
        input_word = prng_input_word(flags[5]);
      if (flags[6])
        error_word = prng_error_word();
      smp_rst_n = flags[0];
      in_valid  = flags[1];
      in_hold   = flags[2];
      err_valid = flags[3];
      test_mode = flags[7];
      in_data   = input_word;
      err_data  = error_word;
      if (flags[13])
        marker_line = line;

      @(negedge smp_clk);

      // outputs after this edge
      if (flags[8]) begin
        smp_compared++;
        if (out_valid !== flags[9] || out_data !== expected)
          report_mismatch($sformatf("smp edge %0d: out_valid %b expected %b, out_data %h expected %h",
                                    line, out_valid, flags[9], out_data, expected));
      end
      check_window(line, flags);
      if (flags[12]) begin
        throughput_cycles++;
        if (out_valid)
          throughput_words++;
      end
      if (marker_line >= 0 && latency < 0 && line > marker_line && out_valid && out_data == '0)
        latency = line + 1 - marker_line;
    end
  endtask

  // ==========================================================================
  // ring_clk stream
  // ==========================================================================

  task automatic ring_stream();
    logic [3:0] flags;
    logic [7:0] data;
    logic [7:0] expected;
    logic [7:0] mask;
    int         count;

    for (int line = 0; line < ring_cycles; line++) begin
      count = $fscanf(ring_file, "%h %h %h %h\n", flags, data, expected, mask);
      if (count != 4)
        fail_now($sformatf("ring vector line %0d unreadable", line));

      // inputs for this edge
      ring_rst_n    = flags[0];
      ring_in_frame = flags[1];
      ring_in_data  = data;

      @(negedge ring_clk);

      // outputs after this edge
      if (flags[2]) begin
        ring_compared++;
        if (mask != 8'hFF)
          ring_masked++;
        if (ring_out_frame !== flags[3] || (ring_out_data & mask) !== (expected & mask))
          report_mismatch($sformatf("ring edge %0d: ring_out_frame %b expected %b, ring_out_data %h expected %h (mask %h)",
                                    line, ring_out_frame, flags[3], ring_out_data, expected, mask));
      end
    end
  endtask

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  task automatic smp_clock();
    real half;
    half = period_ns / 2.0;
    #(SMP_FIRST_NS);
    forever begin
      smp_clk = 1'b1;
      #(half);
      smp_clk = 1'b0;
      #(half);
    end
  endtask

  task automatic ring_clock();
    #(ring_phase * 1.0e-4);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  endtask

  task automatic watchdog();
    #(SMP_FIRST_NS + (smp_cycles + 20) * period_ns);
    fail_now("watchdog: the vectors did not finish in time");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    string       header;
    int          period_ps;
    int          count;
    logic [31:0] seed;

    // idle ports
    smp_clk       = 1'b0;
    ring_clk      = 1'b0;
    smp_rst_n     = 1'b1;
    ring_rst_n    = 1'b1;
    in_data       = '0;
    in_valid      = 1'b0;
    in_hold       = 1'b0;
    err_data      = '0;
    err_valid     = 1'b0;
    ring_in_data  = '0;
    ring_in_frame = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    smp_done           = 1'b0;
    ring_done          = 1'b0;
    mismatches         = 0;
    smp_compared       = 0;
    ring_compared      = 0;
    ring_masked        = 0;
    window_open        = 1'b0;
    window_last        = '0;
    window_changes     = 0;
    window_kind        = 0;
    window_start       = 0;
    window_change_line = 0;
    windows_checked    = 0;
    throughput_cycles  = 0;
    throughput_words   = 0;
    marker_line        = -1;
    latency            = -1;

    // run settings
    if (!$value$plusargs("test=%s", test_name))
      fail_now("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", period_ns))
      fail_now("no +period_ns given");

    // vector files and their headers
    smp_file = $fopen({"tests/cases/", test_name, "_smp.txt"}, "r");
    ring_file = $fopen({"tests/cases/", test_name, "_ring.txt"}, "r");
    if (smp_file == 0 || ring_file == 0)
      fail_now({"no vectors for test ", test_name, " under tests/cases"});
    count = $fgets(header, smp_file);
    count = $fscanf(smp_file, "P %d %d %h %d\n", period_ps, ring_phase, seed, smp_cycles);
    if (count != 4)
      fail_now("smp vector header unreadable");
    count = $fgets(header, ring_file);
    count = $fscanf(ring_file, "R %d\n", ring_cycles);
    if (count != 1)
      fail_now("ring vector header unreadable");

    // The clock relation is built into the expected values, so both periods
    // must be the ones the model was run with.
    if (period_ps != SMP_PERIOD_PS || period_ns * 1000.0 < period_ps - 0.01
        || period_ns * 1000.0 > period_ps + 0.01)
      fail_now($sformatf("+period_ns=%f does not match the vectors' %0d ps", period_ns, period_ps));
    prng_state = (seed == 0) ? 32'd1 : seed;

    fork
      smp_clock();
      ring_clock();
      watchdog();
    join_none

    // Each stream raises a done flag instead of a plain fork-join, because
    // the simulator loses the join of a fork in a split initial block.
    fork
      begin
        smp_stream();
        smp_done = 1'b1;
      end
      begin
        ring_stream();
        ring_done = 1'b1;
      end
    join_none
    wait (smp_done && ring_done);
    check_window(smp_cycles, '0);

    // figures
    if (throughput_cycles > 0) begin
      if ((32 * throughput_words) % throughput_cycles == 0)
        $display("FIGURE samples_per_cycle %0d", 32 * throughput_words / throughput_cycles);
      else
        $display("FIGURE samples_per_cycle %.3f", 32.0 * throughput_words / throughput_cycles);
    end
    if (marker_line >= 0) begin
      if (latency < 0)
        report_mismatch("latency marker never reached out_data");
      else
        $display("FIGURE sample_latency_cycles %0d", latency);
    end

    $display("test %s: %0d smp edges and %0d ring edges compared (%0d with masked bits), %0d tap update windows, %0d mismatches",
             test_name, smp_compared, ring_compared, ring_masked, windows_checked, mismatches);
    if (mismatches > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish(0);
  end

endmodule
