# ============================================================================
# views.tcl : nlc_top abstract and timing view of one corner
# ============================================================================
# One corner a session. With several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses in the chip.
source flow/lib/platform.tcl
source flow/lib/stage.tcl

set corner   $::env(VIEW_CORNER)
set view_dir $build_dir/views

source $platform_dir/liberty_suppressions.tcl
foreach file [liberty_files [string toupper $corner] $vt_flavours] {
    read_liberty $file
}
read_liberty [dict get $tile_liberty $corner]
read_liberty $memory_liberty
read_db $build_dir/6_final.odb

read_sdc $sdc_views
set_propagated_clock [all_clocks]
read_spef $view_dir/${design}_$corner.spef

# The views SDC takes each input from its fastest to its slowest edge. The
# fast view's clock-to-output tables, which bound hold in the chip, are
# taken again at the clocks' fastest edge and merged in (flow/view_merge.py).
if {$corner eq "ff"} {
    set checks_model $view_dir/${design}_${corner}.checks.lib
    set arcs_model   $view_dir/${design}_${corner}.arcs.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $checks_model
    set_input_transition -max 0 [get_ports {smp_clk ring_clk}]
    write_timing_model -library_name ${design}_$corner -cell_name $design $arcs_model
    exec python3 flow/view_merge.py --checks $checks_model --arcs $arcs_model --name ${design}_$corner \
        --out $view_dir/${design}_$corner.lib >@ stdout 2>@ stderr
    file delete $checks_model $arcs_model
} else {
    write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
}

# The bloated abstract covers every used layer over the die, pins included.
# Each signal pin then gets a window to the die edge on its own layer, so
# that a router outside can reach it.
if {$corner eq "ss"} {
    set bloated_lef $view_dir/$design.bloated.lef
    write_abstract_lef -bloat_occupied_layers $bloated_lef
    exec python3 flow/lef_pin_windows.py --lef $bloated_lef \
        --tech $platform_dir/lef/asap7_tech_1x_201209.lef --out $view_dir/$design.lef >@ stdout 2>@ stderr
    file delete $bloated_lef
}
