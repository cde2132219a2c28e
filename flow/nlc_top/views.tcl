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

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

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
