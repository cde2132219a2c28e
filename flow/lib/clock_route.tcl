# ============================================================================
# clock_route.tcl : clock nets that the global router left on detours
# ============================================================================
# The global router reroutes a net only while the net crosses an overflowed
# edge, and it gives clock nets no precedence. Where a channel between tiles
# is full, a clock net that must run along it is sent round the tile, and
# keeps that path. At the top this took the last net of tile 0's clock chain
# round the whole tile (guides of about 240 to 285 um for a pin 59 um from
# its driver), and tile 0 then arrived about 170 ps after the other tiles.
# Marking the net for an incremental global route left the same detour.
#
# A net of the clock network with at most detour_max_loads loads (the
# trunk, the spokes, their repeaters, every delay stage, and a spoke that
# also feeds its tile's local clock buffer) is a detour when its guides are
# longer than detour_factor times the sum of its loads' distances from the
# driver plus detour_allowance. Its guides are then replaced by a direct
# path in the global router's own form: a via stack at the driver, M7 up or
# down the driver's column, and M6 along the row of each load's access. A tile's pin on its top or bottom edge
# is reached on M5 from the routing cell row that holds the tile's edge, or
# the row just outside it, so that the M6 run lies along the tile's edge
# (the tile blocks M1 to M5 only). The detailed router then routes the net
# along that path, and the signal nets beside it make room on the detailed
# tracks. Run after the last global route of a stage, since the global
# router rewrites the guides of every net it routes.
set detour_factor    1.5
set detour_allowance 20.0
set detour_max_loads  4

proc guide_length {net} {
    set total 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set total [expr {$total + max([$box dx], [$box dy])}]
    }
    return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Sum of the distances from the driver's pin to each load's pin (um), or
# -1 for a net driven from a port or with more than detour_max_loads loads.
# For a two-pin net this is the distance of its pins; a spoke that also
# feeds a tile's local clock buffer has two or three loads.
proc driver_load_span {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]]} {
        return -1
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
    if {![llength $loads] || [llength $loads] > $::detour_max_loads} {
        return -1
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set total 0.0
    foreach load $loads {
        set box [$load getBBox]
        set total [expr {$total + abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    }
    return [expr {$total / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Nets of the clock network: from each clock's source port through
# buffers, inverters and clock gates, to the registers, memories and tiles
proc clock_network_nets {} {
    set block [ord::get_db_block]
    set nets [dict create]
    set todo {}
    foreach clock [get_clocks *] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend todo [$bterm getNet]
            }
        }
    }
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            foreach output {Y GCLK} {
                set out [$inst findITerm $output]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend todo [$out getNet]
                }
            }
        }
    }
    return [dict values $nets]
}

proc clock_detours {} {
    set detours {}
    foreach net [clock_network_nets] {
        set span [driver_load_span $net]
        if {$span < 0} continue
        set length [guide_length $net]
        if {$length > $::detour_factor * $span + $::detour_allowance} {
            lappend detours [list $net $span $length]
        }
    }
    return $detours
}

# Global routing cells: column and row of a point (dbu), and a cell's box
proc gcell_index {point axis} {
    set grid [[ord::get_db_block] getGCellGrid]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set index 0
    for {set i 1} {$i < [llength $lines]} {incr i} {
        if {[lindex $lines $i] > $point} break
        set index $i
    }
    return $index
}

proc gcell_box {column row {last_column -1} {last_row -1}} {
    set block [ord::get_db_block]
    set grid  [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$block getDieArea]
    if {$last_column < 0} { set last_column $column }
    if {$last_row < 0} { set last_row $row }
    set c1 [expr {min($column, $last_column)}]
    set c2 [expr {max($column, $last_column)}]
    set r1 [expr {min($row, $last_row)}]
    set r2 [expr {max($row, $last_row)}]
    set x2 [expr {$c2 + 1 < [llength $xs] ? [lindex $xs [expr {$c2 + 1}]] : [$die xMax]}]
    set y2 [expr {$r2 + 1 < [llength $ys] ? [lindex $ys [expr {$r2 + 1}]] : [$die yMax]}]
    return [odb::new_Rect [lindex $xs $c1] [lindex $ys $r1] $x2 $y2]
}

proc add_guide {net layer via_layer box {term 0}} {
    set tech [[ord::get_db] getTech]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0]
    if {$term} {
        $guide setIsConnectedToTerm 1
    }
}

# Where a pin is reached: a cell's pin by a via stack from M1 to M7 in its
# own routing cell; a macro's pin (a tile's on M5 at its top or bottom edge,
# a memory's on M4 at its left edge) on its own layer out to the routing
# cell that holds the macro's nearest edge, or the one just outside it, and
# a via stack from there to M7. Returns the column and row of the stack.
proc pin_access_guides {net iterm} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [gcell_index $x x]
    set row    [gcell_index $y y]
    set inst   [$iterm getInst]
    set layers {M1 M2 M3 M4 M5 M6 M7}
    if {![[$inst getMaster] isBlock]} {
        for {set i 0} {$i < 6} {incr i} {
            add_guide $net [lindex $layers $i] [lindex $layers [expr {$i + 1}]] [gcell_box $column $row] [expr {$i == 0}]
        }
        return [list $column $row]
    }
    set pin_layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set level [lsearch -exact $layers $pin_layer]
    if {$level < 0} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on $pin_layer, outside M1 to M7"
    }
    set outline [$inst getBBox]
    set edges [list \
        S [expr {abs([$box yMin] - [$outline yMin])}] N [expr {abs([$box yMax] - [$outline yMax])}] \
        W [expr {abs([$box xMin] - [$outline xMin])}] E [expr {abs([$box xMax] - [$outline xMax])}]]
    lassign [lsort -real -stride 2 -index 1 $edges] edge
    switch $edge {
        S { set outside_column $column; set outside_row [gcell_index [expr {[$outline yMin] - 1}] y] }
        N { set outside_column $column; set outside_row [gcell_index [expr {[$outline yMax] + 1}] y] }
        W { set outside_row $row; set outside_column [gcell_index [expr {[$outline xMin] - 1}] x] }
        E { set outside_row $row; set outside_column [gcell_index [expr {[$outline xMax] + 1}] x] }
    }
    add_guide $net $pin_layer $pin_layer [gcell_box $column $row $outside_column $outside_row] 1
    for {set i $level} {$i < 6} {incr i} {
        add_guide $net [lindex $layers $i] [lindex $layers [expr {$i + 1}]] [gcell_box $outside_column $outside_row]
    }
    return [list $outside_column $outside_row]
}

proc direct_guides {net} {
    set driver [$net getFirstOutput]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    lassign [pin_access_guides $net $driver] driver_column driver_row
    set accesses [lmap load $loads {pin_access_guides $net $load}]
    set rows [concat $driver_row [lmap access $accesses {lindex $access 1}]]
    set low  [tcl::mathfunc::min {*}$rows]
    set high [tcl::mathfunc::max {*}$rows]
    if {$low != $high} {
        add_guide $net M7 M7 [gcell_box $driver_column $low $driver_column $high]
    }
    foreach access $accesses {
        lassign $access load_column load_row
        add_guide $net M6 M7 [gcell_box $driver_column $load_row]
        if {$driver_column != $load_column} {
            add_guide $net M6 M6 [gcell_box $driver_column $load_row $load_column $load_row]
        }
    }
}

# Replaces the guides of every detoured clock net by its direct path, with
# its wire taken off where it has one, and stops the stage if one is left on
# a detour. The route stage and the ECO stages that route again call it
# between their last global route and their detailed route.
proc straighten_clock_detours {} {
    set detours [clock_detours]
    set ::straightened_nets {}
    foreach detour $detours {
        lassign $detour net span length
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        direct_guides $net
        lappend ::straightened_nets [list $net $span]
        puts [format "clock detour      %-40s loads %.1f um from the driver, guides %.1f um, direct path %.1f um" \
            [$net getName] $span $length [guide_length $net]]
    }
    set left [clock_detours]
    if {[llength $left]} {
        error "[llength $left] clock nets still on detours after their direct paths, first [[lindex $left 0 0] getName]"
    }
    puts "clock detours     [llength $detours] clock nets given direct paths, none left"
}

# Wire length of each net given a direct path, once detail routed
proc report_straightened {} {
    foreach record $::straightened_nets {
        lassign $record net span
        puts [format "clock detour      %-40s loads %.1f um from the driver, routed:" [$net getName] $span]
        report_wire_length -net [list [$net getName]] -detailed_route
    }
}
