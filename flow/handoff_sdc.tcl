# ============================================================================
# handoff_sdc.tcl : mode constraints written with every value resolved
# ============================================================================
source flow/lib/platform.tcl
source flow/lib/stage.tcl

set mode    $::env(HANDOFF_MODE)
set sdc_dir $build_dir/views
if {[info exists ::env(HANDOFF_SDC_DIR)]} {
    set sdc_dir $::env(HANDOFF_SDC_DIR)
}
file mkdir $sdc_dir

# ----------------------------------------------------------------------------
# Slow corner views
# ----------------------------------------------------------------------------
source $platform_dir/liberty_suppressions.tcl
foreach file [liberty_files SS $vt_flavours] {
    read_liberty $file
}
if {[info exists tile_liberty]} {
    read_liberty [dict get $tile_liberty ss]
    read_liberty $memory_liberty
}
read_db $build_dir/6_final.odb
read_spef $build_dir/views/${design}_ss.spef

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------
# The port budget procedures measure the clock arrival only on a built tree
set clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------------
# Times go out with three decimals in ps, since four show the single
# precision that OpenSTA keeps (941 ps as 940.9999).
set sdc_file $sdc_dir/$design.$mode.sdc
write_sdc -no_timestamp -digits 3 $sdc_file

set channel [open $sdc_file]
set body [read $channel]
close $channel
if {[regexp -line {^\s*(source|read_sdc)\s|/opt/} $body line]} {
    error "$sdc_file still reads a file: $line"
}
if {![string match *-reference_pin* $body]} {
    error "$sdc_file: no port delay counts from a register, so the clock arrival was not measured"
}

set note "# Resolved from constraints/$design.$mode.sdc on the final layout
# at the slow corner. Port delays are that file's budgets. Each counts from
# the clock arrival at the register clock pin named by -reference_pin, the
# register of that clock whose arrival lies nearest the mean over its
# registers, macros left out. The reasons for the exceptions stand in the
# source file.
"
set channel [open $sdc_file w]
puts -nonewline $channel $note$body
close $channel
