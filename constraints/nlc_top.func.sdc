# ============================================================================
# nlc_top.func.sdc : functional-mode constraints of the top (ps, fF)
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
set smp_period  941
set ring_period 4000

create_clock -name smp_clk  -period $smp_period  [get_ports smp_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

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
# The flow sets flow_test_free and leaves scan_en and test_mode free, so that
# its one functional session also repairs hold on the shift paths.
if {![info exists ::flow_test_free]} {
    # Scan enable and test mode are static low in functional use.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# ============================================================================
# Port drive and load
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# smp_clk ports
# ============================================================================
source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival smp_clk]

# Samples in, west edge
set sample_inputs [get_ports in_*]
set_input_delay {*}$smp_outside -max 425 $sample_inputs
set_input_delay {*}$smp_outside -min 0   $sample_inputs

# Errors in, north edge
set error_inputs [get_ports err_*]
set_input_delay {*}$smp_outside -max 515 $error_inputs
set_input_delay {*}$smp_outside -min 0   $error_inputs

# Samples out, east edge
set sample_outputs [get_ports out_*]
set_output_delay {*}$smp_outside -max 375 $sample_outputs
set_output_delay {*}$smp_outside -min 0   $sample_outputs

# ============================================================================
# ring_clk ports
# ============================================================================
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports ring_in_*]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0    $ring_inputs

set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================
# Each reset is asserted without a clock and released through the two-stage
# reset synchronizer of its domain. Its input delay of 0 on that domain's
# clock, without the tree's arrival, only marks the port as timed. Its wire
# to the synchronizer is bounded by one period of that domain, and the
# removal check against an unrelated edge is cut.
set_input_delay 0 -clock smp_clk [get_ports smp_rst_n]
set_max_delay $smp_period -ignore_clock_latency -from [get_ports smp_rst_n]
set_false_path -hold -from [get_ports smp_rst_n]

# ring_rst_n, bounded and cut in the same way in the ring_clk domain.
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ============================================================================
# Clock-domain crossings
# ============================================================================
# smp_clk and ring_clk are asynchronous. Every path between them ends in the
# first stage of a synchronizer or leaves a handshake register whose data is
# held while its request or acknowledge is high. Each is bounded by one
# smp_clk period, so held data settles before the synchronized control that
# releases it is first used, and its hold check against an unrelated edge is
# cut. The request and acknowledge legs of the handshakes get the tighter
# bound below.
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
# Scan ports
# ============================================================================
# Budgeted at 40% of the period of the chain's clock, as in shift mode.
# Chain 36 runs on ring_clk, every other chain on smp_clk.
set ring_chain [get_ports {scan_in[36] scan_out[36]}]
set smp_chain_inputs  {}
set smp_chain_outputs {}
foreach port [get_ports {scan_en test_mode scan_in*}] {
    if {$port ni $ring_chain} { lappend smp_chain_inputs $port }
}
foreach port [get_ports scan_out*] {
    if {$port ni $ring_chain} { lappend smp_chain_outputs $port }
}

set smp_test_budget [expr {round(0.4 * $smp_period)}]
set_input_delay  {*}$smp_outside -max $smp_test_budget $smp_chain_inputs
set_input_delay  {*}$smp_outside -min 0                $smp_chain_inputs
set_output_delay {*}$smp_outside -max $smp_test_budget $smp_chain_outputs
set_output_delay {*}$smp_outside -min 0                $smp_chain_outputs

if {[info exists ::flow_test_free]} {
    # Free in the flow's session only. Scan enable and test mode change in
    # shift mode alone, whose period is ten cycles, and reach about 4,000
    # flops across the die, so they get ten cycles here.
    set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
    set_multicycle_path 9  -hold  -from [get_ports {scan_en test_mode}]

    # Their paths to ring_clk registers would fall under the one-period
    # crossing bound, where their input delay, counted from the tree's mean
    # arrival, leaves the wire nothing. Both are static in every sign-off
    # mode.
    set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
}

set ring_test_budget [expr {round(0.4 * $ring_period)}]
set_input_delay  {*}$ring_outside -max $ring_test_budget [get_ports {scan_in[36]}]
set_input_delay  {*}$ring_outside -min 0                 [get_ports {scan_in[36]}]
set_output_delay {*}$ring_outside -max $ring_test_budget [get_ports {scan_out[36]}]
set_output_delay {*}$ring_outside -min 0                 [get_ports {scan_out[36]}]
