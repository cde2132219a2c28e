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
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
foreach port [get_ports {in_* err_* smp_rst_n scan_in*}] {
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
