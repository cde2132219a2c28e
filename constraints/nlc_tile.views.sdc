# ============================================================================
# nlc_tile.views.sdc : tile constraints for its hand-off timing views (ps, fF)
# ============================================================================
# The views count from the tile's pins. They carry no driving cell, which
# write_timing_model would count into every arc from an input, no clock
# uncertainty, which the top applies itself, and no port delays. scan_en
# stays free, so that the views hold the scan arcs for the top's shift mode
# as well as the functional ones.

# ----------------------------------------------------------------------------
# smp_clk
# ----------------------------------------------------------------------------
create_clock -name smp_clk -period 941 -waveform {0 470.5} [get_ports smp_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Input transitions
# ----------------------------------------------------------------------------
# The views' checks are scalars, each taken at the transition given here, so
# they bound what the top may deliver: a slow data edge delays the path
# inside the tile (setup), and a slow clock edge clocks the tile's registers
# later (hold). Data inputs are taken from 0 to the specification's slew
# limit of 320 ps, which sign-off holds at every pin of the top, the tile's
# pins among them; the clock from 0 to sign-off's clock-pin slew limit of
# 60 ps. Setup checks then take the slowest data edge with the fastest
# clock edge, and hold checks the fastest data edge with the slowest clock
# edge. Taken at zero transition, a check left out the delay that a slow
# edge adds inside the tile (about 20 ps at SS for 80 ps of data slew at
# hold_in). The fast view takes its clock-to-output tables from a second
# model at the fastest clock edge (flow/nlc_tile/views.tcl).
set view_data_slew_max  320
set view_clock_slew_max 60
set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports smp_clk]]
set_input_transition -min 0                    $data_inputs
set_input_transition -max $view_data_slew_max  $data_inputs
set_input_transition -min 0                    [get_ports smp_clk]
set_input_transition -max $view_clock_slew_max [get_ports smp_clk]

# ----------------------------------------------------------------------------
# Port loads
# ----------------------------------------------------------------------------
set_load 4 [all_outputs]
