# ============================================================================
# nlc_top.views.sdc : top constraints for its hand-off timing views (ps, fF)
# ============================================================================
# The views count from the top's pins. They carry no driving cell, which
# write_timing_model would count into every arc from an input, no clock
# uncertainty and no port delays, which the chip applies itself. scan_en and
# test_mode stay free, so that the views hold the scan arcs for shift mode as
# well as the functional ones.

# ============================================================================
# Clocks
# ============================================================================
set smp_period  941
set ring_period 4000

create_clock -name smp_clk  -period $smp_period  [get_ports smp_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have only a typical view, so they take twice the derate of the
# cells and the hardened tiles, which are characterised at every corner.
set memory_cells [get_lib_cells */fakeregfile_128x64]
if {![llength $memory_cells]} {
    error "no fakeregfile_128x64 view is loaded, so its derate would fall on every cell"
}
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late  1.10 -cell_delay $memory_cells

# ============================================================================
# Clock-domain crossings
# ============================================================================
# Every path between the two clocks ends in the first stage of a
# synchronizer or leaves a handshake register whose data is held while its
# request or acknowledge is high. Each is bounded by one smp_clk period, and
# its hold check against an unrelated edge is cut.
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks ring_clk]

# ring_clk to smp_clk, bounded and cut for the same reason.
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks smp_clk]

# Handshake legs
# Each edge of a write or refresh acknowledge must reach the ring side's first
# synchronizer stage within one ring_clk period of the request edge that
# caused it. In between lie the request leg, up to one smp_clk period waiting
# for the first stage's edge, two more smp_clk edges through the second stage
# and the acknowledge register, and the acknowledge leg. That leaves
# 4,000 - 3 x 941 - 28 (setup uncertainty) = 1,149 ps for both legs together.
# Each leg is bounded at 560 ps with clock latency counted, so that the two
# bounds added hold the clock skew of the round trip as well as each leg's
# clock-to-output, wire and setup.
set handshake_leg 560
set handshake_legs {
    u_ring_slave.u_ring_frame.write_request_reg    u_ring_slave.u_write_request_sync.first_stage_reg
    u_ring_slave.u_config.write_acknowledge_reg    u_ring_slave.u_write_acknowledge_sync.first_stage_reg
    u_ring_slave.refresh_request_reg               u_ring_slave.u_refresh_request_sync.first_stage_reg
    u_ring_slave.refresh_acknowledge_reg           u_ring_slave.u_refresh_acknowledge_sync.first_stage_reg
}
foreach {launch capture} $handshake_legs {
    set launch_cell  [get_cells $launch]
    set capture_cell [get_cells $capture]
    if {![llength $launch_cell] || ![llength $capture_cell]} {
        error "handshake leg $launch to $capture is not in the netlist"
    }
    set_max_delay $handshake_leg -from $launch_cell -to $capture_cell
}

# ============================================================================
# Input transitions
# ============================================================================
# The views' checks are scalars, each taken at the transition given here, so
# they bound what the chip may deliver: data inputs from 0 to the
# specification's slew limit of 320 ps, and the clocks from 0 to the 60 ps
# clock-pin slew limit of sign-off. Setup checks then take the slowest data
# edge with the fastest clock edge, and hold checks the fastest data edge
# with the slowest clock edge. The fast view takes its clock-to-output
# tables from a second model at the clocks' fastest edge
# (flow/nlc_top/views.tcl).
set view_data_slew_max  320
set view_clock_slew_max 60
set view_clock_ports [get_ports {smp_clk ring_clk}]
set data_inputs [all_inputs]
foreach clock_port $view_clock_ports {
    set data_inputs [lsearch -all -inline -not $data_inputs $clock_port]
}
set_input_transition -min 0                    $data_inputs
set_input_transition -max $view_data_slew_max  $data_inputs
set_input_transition -min 0                    $view_clock_ports
set_input_transition -max $view_clock_slew_max $view_clock_ports

# ============================================================================
# Port loads
# ============================================================================
set_load 4 [all_outputs]
