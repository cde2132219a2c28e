# ============================================================================
# nlc_tile.shift.sdc : scan shift constraints of the tile (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# smp_clk
# ----------------------------------------------------------------------------
create_clock -name smp_clk -period 10000 -waveform {0 5000} [get_ports smp_clk]
set_clock_uncertainty -setup 28 [get_clocks smp_clk]
set_clock_uncertainty -hold  8  [get_clocks smp_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Shift mode holds scan_en and test_mode high for its whole length.
set_case_analysis 1 [get_ports test_mode]

# Scan enable is held at the scan flops' SE pins rather than at its port.
# OpenSTA passes no clock edge through an ICG whose test enable is a constant
# 1, so a constant at the port would leave every register behind a clock gate
# untimed. The gates' test enables stay free and are timed from the port at
# the port budget. A netlist without scan flops has nothing to hold.
set scan_enable_pins {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
        lappend scan_enable_pins $pin
    }
}
if {[llength $scan_enable_pins]} {
    set_case_analysis 1 $scan_enable_pins
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port gets 40% of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival smp_clk]

set shift_inputs [get_ports {srst_in x_in[*] x_valid_in hold_in tap_in[*] adapt_in gx_in[*] ge_in[*] gvalid_in scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0    $shift_inputs

set shift_outputs [get_ports {y_out[*] y_valid_out grad_out[*] grad_valid_out scan_out[*]}]
set_output_delay {*}$outside -max 4000 $shift_outputs
set_output_delay {*}$outside -min 0    $shift_outputs
