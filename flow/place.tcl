# ============================================================================
# place.tcl : global placement, scan chains, repair and legal placement
# ============================================================================
source flow/lib/platform.tcl
source flow/lib/stage.tcl

open_stage 2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# SLVT is kept for timing repair once the tree is built.
set_dont_use *_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Registers placed ahead of the rest
# ----------------------------------------------------------------------------
if {[info exists place_ahead_script]} {
    source $place_ahead_script
}

# ----------------------------------------------------------------------------
# Scan chains on a first placement
# ----------------------------------------------------------------------------
global_placement -density $place_density
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# Held areas opened to repeaters and repair, and the registers placed ahead
# freed to make room
if {[info exists place_release_script]} {
    source $place_release_script
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs
repair_design
foreach tie_port $tie_cells {
    repair_tie_fanout -separation 2 $tie_port
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
# No optimize_mirroring: on the top it chose different flips for a few
# registers at the die edge from run to run, with equal wire length either
# way, so that two builds from the same inputs parted from here on (four
# placements of one floorplan database, four results; without it, two
# placements gave the same database).
detailed_placement
estimate_parasitics -placement

write_report 3_place {
    report_stage_timing
}

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    error "check_placement: cells or macros placed illegally ($message)"
}
check_supply

# Endpoints are checked with the constraints as sign-off reads them, scan_en
# and test_mode held low, since the flow's false path from scan_en leaves
# every scan enable pin unchecked. Shift mode is left to sign-off, because
# OpenSTA passes no clock through an ICG whose test enable is held high.
read_flow_sdc signoff
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
          -no_input_delay -no_output_delay -loops -generated_clocks]} {
    error "check_setup: the constraints leave endpoints, inputs or clocks unchecked"
}

save_stage 3_place
write_def $build_dir/3_place.def

# Routing settings for the floorplan check
set settings [open $report_dir/3_place.settings w]
puts $settings "signal_layers $signal_layers"
puts $settings "clock_layers  $clock_layers"
close $settings
