# ============================================================================
# eco_hold.tcl : hold repair after the last route by slower flavours, no new wires
# ============================================================================
# The routed ECO stages repair hold on their own estimate, and their routes
# then take some of it back: in the second clean build 5_eco2 repaired hold
# to +6.0 ps at FF, its route and extraction left +0.1 ps, and the route of
# 5_slew left -0.1 ps on one scan path, which sign-off failed by 0.069 ps.
# 5_vt and 5_skew only keep hold from falling further. This stage reads the
# last extraction, takes the worst hold path at FF while its slack is under
# eco_hold_goal, and swaps a cell of its data part (the launching register
# first, then the cells after it) to a slower threshold flavour of the same
# cell (SL to L to R), which has the same footprint and pins. A swap is kept
# only if the worst hold slack rises and setup stays at or above its floor
# (the smaller of its value before and eco_setup_margin). No cell moves and
# no wire changes, so the routed database and its extraction stay valid.
source flow/lib/platform.tcl
source flow/lib/stage.tcl

set clock_tree_built 1
set eco_source $::env(ECO_SOURCE)
set eco_target $::env(ECO_TARGET)
set eco_spef   $::env(ECO_SPEF)
# Hold slack sought at FF (ps); sign-off asks for 0
set eco_hold_goal 2.0

read_platform_liberty $vt_flavours
if {[info exists macro_liberty]} {
    dict for {corner files} $macro_liberty {
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
}
read_db $build_dir/$eco_source.odb
read_spef -corner slow $build_dir/$eco_spef.spef
read_spef -corner fast $build_dir/$eco_spef.spef
read_flow_sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]

# Data part of the worst hold path: its endpoint, its slack and the cells
# whose outputs it passes, launching register first, from sta's report
proc hold_worst {} {
    sta::redirect_string_begin
    report_checks -path_delay min -group_path_count 1 -format full -digits 4
    set text [sta::redirect_string_end]
    set worst ""
    foreach path [lrange [split [string map {"Startpoint:" "\x01"} $text] "\x01"] 1 end] {
        set cells {}
        set endpoint ""
        set slack ""
        set in_data 0
        foreach line [split $path "\n"] {
            if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} continue
            if {[regexp {clock network delay} $line]} {
                set in_data 1
                continue
            }
            if {[regexp {data arrival time} $line]} {
                set in_data 0
            }
            if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} break
            if {!$in_data || ![regexp {[\^v] (\S+) \((\S+)\)$} $line -> pin_name master]} continue
            set pin [sta::find_pin $pin_name]
            if {$pin eq "NULL" || $pin eq "" || [get_property $pin direction] ne "output"} continue
            if {![regexp {_ASAP7_75t_(L|SL)$} $master]} continue
            lappend cells [list [get_full_name [get_cells -of_objects $pin]] $master]
        }
        if {$slack eq ""} continue
        set slack [expr {double($slack)}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $endpoint $cells]
        }
    }
    return $worst
}

set setup_start [worst_slack -max]
set hold_start  [worst_slack -min]
set setup_floor [expr {min($setup_start, $eco_setup_margin)}]
puts [format "ECO hold start: setup %.1f ps at SS, hold %.1f ps at FF, goal %.1f ps" \
    $setup_start $hold_start $eco_hold_goal]

set swaps 0
for {set attempt 0} {$attempt < 200} {incr attempt} {
    set worst [hold_worst]
    if {$worst eq ""} {
        error "ECO hold: no hold path was reported"
    }
    lassign $worst slack endpoint candidates
    if {$slack >= $eco_hold_goal} break
    set before [worst_slack -min]
    set swapped 0
    foreach candidate $candidates {
        lassign $candidate name master
        regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour
        set slower ${base}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]
        if {[$db findMaster $slower] eq "NULL"} continue
        set cell [get_cells $name]
        replace_cell $cell [lindex [get_lib_cells */$slower] 0]
        set hold  [worst_slack -min]
        set setup [worst_slack -max]
        if {$hold <= $before || $setup < $setup_floor} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            continue
        }
        puts [format "ECO hold: %-32s %s -> %s, %s: hold %.2f -> %.2f ps, setup %.1f ps" \
            $name $master $slower $endpoint $before $hold $setup]
        incr swaps
        set swapped 1
        break
    }
    if {!$swapped} {
        puts "ECO hold: no cell of the path to $endpoint can move slower"
        break
    }
}
puts [format "ECO hold repair: setup %.1f ps at SS, hold %.1f -> %.1f ps at FF, %d swaps" \
    [worst_slack -max] $hold_start [worst_slack -min] $swaps]

save_stage $eco_target
write_report $eco_target {
    report_stage_timing
}
