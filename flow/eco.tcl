# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/clock_route.tcl

if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

set clock_tree_built 1
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
set eco_target [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "5_eco"}]
# The source stage's extraction is read for each corner ahead of the SDC,
# so that the port budgets' reference register (the one nearest the mean
# clock arrival) is chosen on extracted delays, as sign-off chooses it.
# Chosen on estimates, it sat 13 ps late at FF on the routed top and hid
# input hold misses of that size.
read_platform_liberty $vt_flavours
if {[info exists macro_liberty]} {
    dict for {corner files} $macro_liberty {
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
}
read_db $build_dir/$eco_source.odb
set_dont_use $platform_dont_use
read_spef -corner slow $build_dir/$eco_source.spef
read_spef -corner fast $build_dir/$eco_source.spef
read_flow_sdc
set_flow_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Pins over their slew or capacitance limit, at any corner
proc count_electrical {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Register clock pins over eco_clock_slew, by net. Sign-off bounds the slew
# at register clock pins, which repair_design leaves alone. Macros are left
# out, since their clock pins are balanced as trunk ends.
proc clock_pins_over {} {
    set over [dict create]
    if {![info exists ::eco_clock_slew]} {
        return $over
    }
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $::eco_clock_slew} {
            dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    return $over
}

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
lassign [count_electrical] slew_pins capacitance_pins
set clock_nets_over [dict size [clock_pins_over]]
puts [format "ECO start: setup %.1f ps at SS, hold %.1f ps at FF, %d pins over slew, %d over capacitance, %d clock nets over" \
    $setup_slack $hold_slack $slew_pins $capacitance_pins $clock_nets_over]

if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin && $slew_pins == 0 && $capacitance_pins == 0 \
        && $clock_nets_over == 0} {
    puts "ECO: nothing to repair"
    save_stage $eco_target
    write_report $eco_target {
        report_stage_timing
    }
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
set slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 0}]
if {$slew_pins || $capacitance_pins} {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
}
# A register whose clock pin is over eco_clock_slew gets a buffer beside it,
# one for the over pins of each clock net.
set buffer_index 0
dict for {net_name pins} [clock_pins_over] {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set x [expr {$x + double($pin_x) / [$block getDbUnitsPerMicron] / [llength $pins]}]
        set y [expr {$y + double($pin_y) / [$block getDbUnitsPerMicron] / [llength $pins]}]
    }
    insert_buffer -buffer_cell $eco_clock_buffer -net [get_nets $net_name] -load_pins $pins \
        -location [list $x $y] -buffer_name eco_clock_buffer_$buffer_index -net_name eco_clock_net_$buffer_index
    puts [format "ECO: clock net %s, %d pins over %.0f ps, buffer at %.1f %.1f" \
        $net_name [llength $pins] $eco_clock_slew $x $y]
    incr buffer_index
}

repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin

# Timing repair can leave a resized driver over its slew limit again
lassign [count_electrical] slew_pins capacitance_pins
if {$slew_pins || $capacitance_pins} {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
}
lassign [count_electrical] slew_pins capacitance_pins
puts [format "ECO repair: setup %.1f ps at SS, hold %.1f ps at FF, %d pins over slew, %d over capacitance, %d clock nets over" \
    [worst_slack -max] [worst_slack -min] $slew_pins $capacitance_pins [dict size [clock_pins_over]]]

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "ECO: [llength $changed] cells added or resized"

# Only added and resized cells move. The rest are locked around legalization
# and placed again after it.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    error "check_placement: the ECO left the placement illegal ($message)"
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}

# A cell beside a new or moved one can lose the access of its pins to the
# old wires, and the router then stops (DRT-1231). Where a block sets a reach,
# the signal nets of cells that near are routed again too. Clock nets keep
# their wires, so the tree's latencies stay as built.
if {[info exists eco_neighbour_reach]} {
    set reach [expr {round($eco_neighbour_reach * [$block getDbUnitsPerMicron])}]
    set windows {}
    foreach inst $changed {
        set box [$inst getBBox]
        lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                              [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set neighbours 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window x1 y1 x2 y2
            if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
            incr neighbours
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                    dict set touched [$net getName] $net
                }
            }
            break
        }
    }
    puts "ECO: $neighbours cells within $eco_neighbour_reach um of a changed cell"
}

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets routed again"

global_route -end_incremental

# Where a block sets eco_reroute to all, every signal and clock wire is
# destroyed and the detailed route is run again in full on the global
# routes, the ECO's new ones and the rest as they were. On the top, routing
# the touched nets alone stalled: kept clock wires left hundreds of spacing
# markers against the rails, and cells beside the ECO's lost pin access.
if {[info exists eco_reroute] && $eco_reroute eq "all"} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "ECO: all $destroyed routed nets routed again on their global routes"
}

# The router can still stop on a pin that lost its access (DRT-1231). The
# nets of that pin's cell are then routed again and the route is repeated.
straighten_clock_detours
utl::teeStringBegin
set route_failed [catch {detailed_route -output_drc $report_dir/${eco_target}_drc.rpt -verbose 1} route_message]
set route_log [utl::teeStringEnd]
if {$route_failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![llength $pins]} {
        error "ECO detailed route: $route_message"
    }
    foreach {match pin_name} $pins {
        set instance_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
        set inst [$block findInst $instance_name]
        if {$inst eq "NULL"} {
            error "ECO detailed route: no cell $instance_name for pin $pin_name"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "ECO: [$net getName] routed again for $pin_name"
            }
        }
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $report_dir/${eco_target}_drc.rpt -verbose 1
}
report_straightened
check_supply

save_stage $eco_target

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_target.spef
read_spef -corner slow $build_dir/$eco_target.spef
read_spef -corner fast $build_dir/$eco_target.spef
write_report $eco_target {
    report_clock_skew
    report_stage_timing
    report_vt_mix
}
