# ============================================================================
# eco_vt.tcl : slew repair by faster flavours of the same cells, no new wires
# ============================================================================
# repair_design judges a net on its own estimate of the wire, and leaves a
# long routed net whose extracted slew is over the limit where the estimate
# is under it (four such pins on the top, 10 to 20 ps over 320 ps at SS).
# This stage reads the extraction, finds every pin over the slew limit less
# eco_slew_margin percent, and swaps the net's driver to a faster threshold
# flavour of the same cell (R to L to SL), which has the same footprint and
# pins, until the net's loads read under that bound. No cell moves and no
# wire changes, so the routed database stays as it is.
source flow/lib/platform.tcl
source flow/lib/stage.tcl

set clock_tree_built 1
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_eco2"}]
set eco_target [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "5_vt"}]

read_platform_liberty $vt_flavours
if {[info exists macro_liberty]} {
    dict for {corner files} $macro_liberty {
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
}
read_db $build_dir/$eco_source.odb
read_spef -corner slow $build_dir/$eco_source.spef
read_spef -corner fast $build_dir/$eco_source.spef
read_flow_sdc
set_propagated_clock [all_clocks]

set slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 0}]
set block [ord::get_db_block]
set db [ord::get_db]

# Slowest flavour first; a cell moves only towards the end of the list
set flavour_order {R L SL}

proc load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# A report's text, or the report's own error
proc capture {body} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $body} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# Sign-off's slew limit, as the worst pin's line of the report gives it
# (the Liberty's default_max_transition, unless the SDC sets a tighter one)
proc slew_limit {} {
    foreach line [split [capture {report_check_types -max_slew}] "\n"] {
        if {[regexp {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> limit]} {
            return $limit
        }
    }
    error "ECO vt: no slew limit in report_check_types"
}

# Pins of standard cells over the bound, listed by report_check_types with
# the limit set to the bound for this session. Pins of hardened blocks are
# left out: their views set no slew limit, and a design-wide one would give
# them one that sign-off does not apply.
proc slew_violators {bound} {
    set_max_transition $bound [current_design]
    set pins {}
    foreach line [split [capture {report_check_types -max_slew -violators}] "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            if {[[[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getMaster] isBlock]} continue
            if {$pin ni $pins} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

set limit [slew_limit]
set bound [expr {$limit * (1.0 - $slew_margin / 100.0)}]

set over [slew_violators $bound]
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
puts [format "ECO vt start: setup %.1f ps at SS, hold %.1f ps at FF, %d pins over %.1f ps" \
    $setup_before $hold_before [llength $over] $bound]

set swapped 0
set left {}
foreach pin_name $over {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
        lappend left $pin_name
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        lappend left $pin_name
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
        lappend left $pin_name
        continue
    }
    foreach next [lrange $flavour_order [expr {[lsearch $flavour_order $flavour] + 1}] end] {
        if {[load_slew $net] < $bound} break
        set faster [$db findMaster ${base}_ASAP7_75t_$next]
        if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth] \
                || [$faster getHeight] != [[$inst getMaster] getHeight]} continue
        set before [load_slew $net]
        replace_cell [get_cells -of_objects $driver] [lindex [get_lib_cells */${base}_ASAP7_75t_$next] 0]
        puts [format "ECO vt: %-24s %s -> %s, loads %.1f -> %.1f ps" \
            [$inst getName] $master ${base}_ASAP7_75t_$next $before [load_slew $net]]
        set master ${base}_ASAP7_75t_$next
        incr swapped
    }
    if {[load_slew $net] >= $bound} {
        lappend left $pin_name
    }
}

set over_limit [slew_violators $limit]
puts [format "ECO vt repair: setup %.1f ps at SS, hold %.1f ps at FF, %d swaps, %d pins over %.1f ps, %d over the limit of %.1f ps" \
    [worst_slack -max] [worst_slack -min] $swapped [llength $left] $bound [llength $over_limit] $limit]
if {[llength $left]} {
    puts "ECO vt: not mended: [join $left {, }]"
}
if {[worst_slack -min] < min($hold_before, 0.0)} {
    error "ECO vt: the swaps broke hold ([worst_slack -min] ps)"
}

save_stage $eco_target
write_report $eco_target {
    report_stage_timing
    puts "pins of standard cells over the slew limit of $limit ps: [llength $over_limit]"
    foreach pin $over_limit {
        puts "  $pin"
    }
}
