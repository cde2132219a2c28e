# ============================================================================
# eco_slew.tcl : long nets still over the slew limit split by repeaters
# ============================================================================
# repair_design judges a net on its own wire estimate (the kit's average of
# the routing layers). A few long top nets between the top region and the
# channels are routed on the thin layers at two to three times that
# resistance per micron (net5138 of run top_signoff_7: 7.4 kOhm and 47 fF
# over 100 um), and the faster flavours of 5_vt leave them over the limit.
# Each net whose load reads over the limit less eco_slew_margin percent on
# the extraction gets repeaters along an L-shaped path from driver to load,
# one every eco_slew_span um (see below).
# The repeaters are inserted inside the global router's incremental window,
# so that their nets get global routes; the new cells alone are legalized,
# every wire is routed again on its global route, as in the ECO rounds, and
# the stage stops if any net with two or more pins is left without a wire.
# The result is extracted.
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/routed.tcl
source flow/lib/clock_route.tcl

# The make rule routes this stage on the routing thread count
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

set clock_tree_built 1
set eco_source $::env(ECO_SOURCE)
set eco_target $::env(ECO_TARGET)
# 5_vt changes no wire, so its extraction is the one before it
set eco_spef   $::env(ECO_SPEF)
set eco_slew_buffer BUFx6f_ASAP7_75t_L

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
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc capture {body} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $body} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# Sign-off's limit, from the worst pin's line of the report
set limit ""
foreach line [split [capture {report_check_types -max_slew}] "\n"] {
    if {[regexp {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> limit]} break
}
if {$limit eq ""} {
    error "ECO slew: no slew limit in report_check_types"
}
set bound [expr {$limit * (1.0 - $eco_slew_margin / 100.0)}]

# Load pins of standard cells over the bound
set_max_transition $bound [current_design]
set over {}
foreach line [split [capture {report_check_types -max_slew -violators}] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "input"} continue
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    lappend over $pin_name
}
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
puts [format "ECO slew start: setup %.1f ps at SS, hold %.1f ps at FF, %d load pins over %.1f ps" \
    $setup_before $hold_before [llength $over] $bound]

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
# The global router records the nets that change from here on and routes
# them at its incremental end. Nets made before this point get no route
# guide, and the detailed router leaves them open without a violation: the
# clean build of 9f5b588 ended with all 31 repeater output nets unrouted
# and each repeater's input net routed on its old guide.
global_route -start_incremental
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
# Repeaters go along an L-shaped path from the driver to the load, turning
# at the corner that lies outside the tiles and memories, one every
# eco_slew_span um. In run top_signoff_7's database one repeater at the
# straight midpoint of net5138 left its first half to a detour of about
# 250 um of wire in the channel over tile 0 (0.616 ns at the repeater).
set eco_slew_span 35.0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc inside_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}
# The point at distance along the path of corners (dbu)
proc along_path {points distance} {
    foreach {x1 y1} [lrange $points 0 1] break
    foreach {x2 y2} [lrange $points 2 end] {
        set leg [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$distance <= $leg && $leg > 0} {
            set f [expr {double($distance) / $leg}]
            return [list [expr {$x1 + ($x2 - $x1) * $f}] [expr {$y1 + ($y2 - $y1) * $f}]]
        }
        set distance [expr {$distance - $leg}]
        set x1 $x2
        set y1 $y2
    }
    return [list $x1 $y1]
}

set index 0
foreach pin_name $over {
    set load [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$load getNet]
    if {[$net getSigType] eq "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$load getAvgXY] found load_x load_y
    if {![inside_macro $driver_x $load_y]} {
        set path [list $driver_x $driver_y $driver_x $load_y $load_x $load_y]
    } elseif {![inside_macro $load_x $driver_y]} {
        set path [list $driver_x $driver_y $load_x $driver_y $load_x $load_y]
    } else {
        set path [list $driver_x $driver_y $load_x $load_y]
    }
    set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    set count [expr {max(1, int(ceil($length / ($eco_slew_span * $dbu))) - 1)}]
    # From the load back to the driver, each repeater taking the last one's
    # input as its load
    set loads [list [get_pins $pin_name]]
    set net_name [$net getName]
    for {set k $count} {$k >= 1} {incr k -1} {
        lassign [along_path $path [expr {$length * double($k) / ($count + 1)}]] x y
        set x [expr {$x / $dbu}]
        set y [expr {$y / $dbu}]
        incr index
        set name eco_slew_$index
        insert_buffer -buffer_cell $eco_slew_buffer -net [get_nets $net_name] -load_pins $loads \
            -location [list $x $y] -buffer_name $name -net_name eco_slew_net_$index
        set inserted [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
        set loads [list [get_pins [$inserted getName]/A]]
        puts [format "ECO slew: %-40s %s, repeater %d of %d at %.1f %.1f" $pin_name $net_name \
            [expr {$count - $k + 1}] $count $x $y]
    }
}

# New cells alone are legalized
set changed {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        lappend changed $inst
    }
}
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
# Routing
# ----------------------------------------------------------------------------
# The cut nets get global routes; then every signal and clock wire is routed
# again on its global route, since routing the cut nets alone stopped on a
# lost pin access (DRT-1231) beside a new repeater.
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO slew: all $destroyed routed nets routed again on their global routes"

# The router can still stop on a pin that lost its access (DRT-1231). The
# nets of that pin's cell are then routed again and the route is repeated.
straighten_clock_detours
utl::teeStringBegin
set route_failed [catch {detailed_route -output_drc $report_dir/${eco_target}_drc.rpt -verbose 1} route_message]
set route_log [utl::teeStringEnd]
if {$route_failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![llength $pins]} {
        error "ECO slew detailed route: $route_message"
    }
    foreach {match pin_name} $pins {
        set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        if {$inst eq "NULL"} {
            error "ECO slew detailed route: no cell for pin $pin_name"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "ECO slew: [$net getName] routed again for $pin_name"
            }
        }
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $report_dir/${eco_target}_drc.rpt -verbose 1
}
report_straightened
require_routed $block "ECO slew route"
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
set_max_transition $limit [current_design]
set left 0
foreach line [split [capture {report_check_types -max_slew -violators}] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]] getMaster] isBlock]} continue
        incr left
    }
}
puts [format "ECO slew repair: setup %.1f ps at SS, hold %.1f ps at FF, %d repeaters, %d pins over the limit of %.1f ps" \
    [worst_slack -max] [worst_slack -min] [llength $changed] $left $limit]
write_report $eco_target {
    report_stage_timing
}
