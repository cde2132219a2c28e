# ============================================================================
# route.tcl : global route, repair on routed wires, detailed route
# ============================================================================
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/clock_route.tcl

# A block may route on more threads than its other stages (FLOW_THREADS);
# the count is fixed in the block's make file, so that a rerun repeats.
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

set clock_tree_built 1
open_stage 4_cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
global_route -congestion_report_file $report_dir/5_congestion.rpt
estimate_parasitics -global_routing

repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

write_report 5_global_route {
    report_stage_timing
    report_vt_mix
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
straighten_clock_detours
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
report_straightened

save_stage 5_route

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# Extraction comes after the database is written, since it drops the
# router's patches. The ECO stage reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef -corner slow $build_dir/5_route.spef
read_spef -corner fast $build_dir/5_route.spef
write_report 5_route {
    report_clock_skew
    report_stage_timing
    report_vt_mix
}
