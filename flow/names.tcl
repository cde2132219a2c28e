# ============================================================================
# names.tcl : instances renamed apart from nets, then extracted
# ============================================================================
source flow/lib/platform.tcl
source flow/lib/stage.tcl

set clock_tree_built 1
open_stage 5_route
set_propagated_clock [all_clocks]

# SPEF maps nets and instances through one name table, so a reader takes the
# nodes of a net for the pins of an instance of the same name and leaves that
# net without parasitics. Such instances (the top's clock trunk buffers) get
# a suffix. The extraction runs in a session of its own, since it drops the
# router's patches that a later detailed route still needs.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename ${name}_cell
        incr renamed
    }
}
puts "names: $renamed instances renamed apart from nets"
save_stage 5_names

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_names.spef
