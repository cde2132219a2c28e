# ============================================================================
# nlc_top.shift.sdc : scan shift constraints of the top (ps, fF)
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
set shift_period 10000

create_clock -name smp_clk  -period $shift_period [get_ports smp_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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
# Mode
# ============================================================================
# Shift holds scan enable high, and test mode bypasses both reset
# synchronizers so that the tester drives the resets directly.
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

# ============================================================================
# Port drive and load
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# smp_clk ports
# ============================================================================
# The tester drives and strobes every port 40% of the period from the edge.
# Chain 36 and the ring ports run on ring_clk, every other port on smp_clk.
source /opt/signoff/sdc.tcl
set port_budget [expr {0.4 * $shift_period}]
set smp_outside [at_mean_arrival smp_clk]

set ring_ports [get_ports {ring_* scan_in[36] scan_out[36]}]
set smp_inputs  {}
set smp_outputs {}
foreach port [get_ports {in_* err_* smp_rst_n scan_en scan_in*}] {
    if {$port ni $ring_ports} { lappend smp_inputs $port }
}
foreach port [get_ports {out_* scan_out*}] {
    if {$port ni $ring_ports} { lappend smp_outputs $port }
}

set_input_delay  {*}$smp_outside -max $port_budget $smp_inputs
set_input_delay  {*}$smp_outside -min 0            $smp_inputs
set_output_delay {*}$smp_outside -max $port_budget $smp_outputs
set_output_delay {*}$smp_outside -min 0            $smp_outputs

# The tester holds both resets inactive while it shifts, so their removal
# check against a shift edge is cut, and their wires are bounded by one shift
# period.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {smp_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {smp_rst_n ring_rst_n}]

# ============================================================================
# ring_clk ports
# ============================================================================
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_* ring_rst_n scan_in[36]}]
set ring_outputs [get_ports {ring_out_* scan_out[36]}]

set_input_delay  {*}$ring_outside -max $port_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_inputs
set_output_delay {*}$ring_outside -max $port_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0            $ring_outputs

# ============================================================================
# Clock-domain crossings
# ============================================================================
# The two clocks come from separate tester channels and are not aligned, and
# the functional crossings between them stay in place during shift. They keep
# the functional bound of one smp_clk period at the synchronizer or held-data
# register, and their hold check against an unrelated edge is cut.
set crossing_bound 941
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks ring_clk]

# ring_clk to smp_clk, bounded and cut for the same reason.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks smp_clk]

# Handshake legs, bounded as in functional mode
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
