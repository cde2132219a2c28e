# ============================================================================
# place_registers.tcl : port and per-tile registers placed ahead of the rest
# ============================================================================
# The port registers P0, P9 and E0 go beside their pins in the edge strips,
# with the gate or inverter between pin and register, and the per-tile
# registers F1, G1, D1 and B1 beside their tile's pins, each with the
# inverter between its QN and the pin. They are placed on free sites
# nearest their pins and fixed, with the clock gates that drive them alone.
# Blockages then hold every other cell to the top region while the global
# placement runs. place_release.tcl removes them and frees the registers
# before repair, so that repeaters can go into the channels.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]}]
}

proc is_inverter {inst} {
    return [string match {INVx*} [[$inst getMaster] getName]]
}

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Row segments and occupied spans by row origin y, in database units. The
# floorplan cut the rows at the macros' halos and at the keep-out.
set row_segments [dict create]
set row_orients  [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend row_segments $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}]]
    dict set row_orients $y [$row getOrient]
    set site_step [$row getSpacing]
    set row_step  [[$row getSite] getHeight]
}
set row_ys   [lsort -integer [dict keys $row_segments]]
set row_low  [lindex $row_ys 0]
set occupied [dict create]

proc occupy {x1 y1 x2 y2} {
    foreach y $::row_ys {
        if {$y + $::row_step <= $y1 || $y >= $y2} continue
        dict lappend ::occupied $y [list $x1 $x2]
    }
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Left edge of the free span in row y nearest to centring a cell of the
# given width on target_x, or "" where the row has no room
proc nearest_in_row {y width target_x} {
    set spans [expr {[dict exists $::occupied $y] ? [lsort -integer -index 0 [dict get $::occupied $y]] : {}}]
    set best ""
    set best_distance Inf
    foreach segment [dict get $::row_segments $y] {
        lassign $segment segment_x1 segment_x2
        set free_x1 $segment_x1
        foreach span [concat $spans [list [list $segment_x2 $segment_x2]]] {
            lassign $span span_x1 span_x2
            if {$span_x2 <= $free_x1} continue
            set free_x2 [expr {min($span_x1, $segment_x2)}]
            if {$free_x2 - $free_x1 >= $width} {
                set x [expr {$target_x - $width / 2}]
                set x [expr {max($free_x1, min($free_x2 - $width, $x))}]
                set x [expr {$segment_x1 + $::site_step * (($x - $segment_x1 + $::site_step - 1) / $::site_step)}]
                if {$x + $width > $free_x2} {
                    set x [expr {$x - $::site_step}]
                }
                set distance [expr {abs($x + $width / 2 - $target_x)}]
                if {$x >= $free_x1 && $distance < $best_distance} {
                    set best $x
                    set best_distance $distance
                }
            }
            set free_x1 [expr {max($free_x1, $span_x2)}]
            if {$free_x1 >= $segment_x2} break
        }
    }
    return $best
}

# Places a cell on the free sites nearest to a point and fixes it
set fixed_insts {}
proc place_near {inst target_x target_y} {
    set width  [[$inst getMaster] getWidth]
    set centre [expr {max(0, min([llength $::row_ys], ($target_y - $::row_low) / $::row_step))}]
    set best ""
    set best_cost Inf
    for {set step 0} {$step < [llength $::row_ys]} {incr step} {
        set candidates {}
        foreach index [list [expr {$centre + $step}] [expr {$centre - $step - 1}]] {
            if {$index >= 0 && $index < [llength $::row_ys]} {
                lappend candidates [lindex $::row_ys $index]
            }
        }
        set nearest_dy Inf
        foreach y $candidates {
            set dy [expr {abs($y + $::row_step / 2 - $target_y)}]
            set nearest_dy [expr {min($nearest_dy, $dy)}]
            if {![dict exists $::row_segments $y]} continue
            set x [nearest_in_row $y $width $target_x]
            if {$x eq ""} continue
            set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
            if {$cost < $best_cost} {
                set best [list $x $y]
                set best_cost $cost
            }
        }
        if {$nearest_dy > $best_cost || ($step > [llength $::row_ys] - $centre && $step > $centre)} break
    }
    if {$best eq ""} {
        error "no free site for [$inst getName]"
    }
    lassign $best x y
    $inst setOrient [dict get $::row_orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    occupy $x $y [expr {$x + $width}] [expr {$y + $::row_step}]
    lappend ::fixed_insts $inst
}

# A register and its output inverter, by the pin that they serve
set placed_registers [dict create]
proc place_chain {insts target_x target_y} {
    foreach inst $insts {
        if {[dict exists $::placed_registers [$inst getName]]} continue
        place_near $inst $target_x $target_y
        dict set ::placed_registers [$inst getName] 1
    }
}

# Register chain that drives a net: the register alone, or the register
# behind an inverter
proc driving_chain {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return {}
    }
    if {[is_register $driver]} {
        return [list $driver]
    }
    if {[is_inverter $driver]} {
        set input [[$driver findITerm A] getNet]
        if {$input ne "NULL"} {
            set register [net_driver $input]
            if {$register ne "NULL" && [is_register $register] && [llength [$net getITerms]] <= 2} {
                return [list $driver $register]
            }
        }
    }
    return {}
}

# Register chain that a port or tile output feeds: the register alone, or
# the register behind the one gate that forms its next value. At a tile
# output the gate is left to the placer, since only registers and
# repeaters stand in the channels.
proc loading_chain {iterm} {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
        return [expr {[[$iterm getMTerm] getName] eq "D" ? [list $inst] : {}}]
    }
    set outputs [lmap output [$inst getITerms] {expr {[$output isOutputSignal] ? $output : [continue]}}]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
        return {}
    }
    set loads [lmap load [[[lindex $outputs 0] getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1} {
        return {}
    }
    set register [[lindex $loads 0] getInst]
    if {[is_register $register] && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        return [list $inst $register]
    }
    return {}
}

# ============================================================================
# Port registers in the edge strips
# ============================================================================
set port_register_count 0
foreach bterm [$block getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    if {![string match in_* $name] && ![string match out_* $name] && ![string match err_* $name]} continue
    set net [$bterm getNet]
    lassign [box_centre [$bterm getBBox]] x y
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            set chain [loading_chain $iterm]
            place_chain $chain $x $y
            incr port_register_count [llength $chain]
        }
    } else {
        set chain [driving_chain $net]
        place_chain $chain $x $y
        incr port_register_count [llength $chain]
    }
}

# ============================================================================
# Per-tile registers beside their tile's pins
# ============================================================================
# A chain on a net that reaches more than one tile is left to the placer.
set tile_register_count 0
foreach tile [$block getInsts] {
    if {![[$tile getMaster] isBlock] || [[$tile getMaster] getName] ne $tile_master} continue
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        set tile_pins 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                incr tile_pins
            }
        }
        if {$tile_pins != 1} continue
        if {![matches_any $tile_register_pins [[$iterm getMTerm] getName]]} continue
        lassign [box_centre [$iterm getBBox]] x y
        if {[$iterm isInputSignal]} {
            set chain [driving_chain $net]
        } else {
            set chain {}
            foreach other [$net getITerms] {
                if {$other ne $iterm} {
                    lappend chain {*}[lrange [loading_chain $other] end end]
                }
            }
        }
        place_chain $chain $x $y
        incr tile_register_count [llength $chain]
    }
}

# ============================================================================
# Clock gates of fixed registers
# ============================================================================
set gate_count 0
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm ne $output} {
            lappend loads [$iterm getInst]
        }
    }
    set free_loads 0
    foreach load $loads {
        if {![dict exists $placed_registers [$load getName]]} {
            incr free_loads
        }
    }
    if {![llength $loads] || $free_loads} continue
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [box_centre [$load getBBox]] x y
        incr sum_x $x
        incr sum_y $y
    }
    place_near $inst [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    incr gate_count
}

# ============================================================================
# Top region
# ============================================================================
# The region lies between the tiles beside the memories and under the
# middle column's tiles. Everything else is blocked for the global placement.
set memory_x1 Inf
set memory_x2 -Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $memory_master} continue
    set box [$inst getBBox]
    set memory_x1 [expr {min($memory_x1, [$box xMin])}]
    set memory_x2 [expr {max($memory_x2, [$box xMax])}]
}
set die [$block getDieArea]
set region_x1 [$die xMin]
set region_x2 [$die xMax]
set region_y2 [$die yMax]
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne $tile_master} continue
    set box [$tile getBBox]
    if {[$box xMax] <= $memory_x1} {
        set region_x1 [expr {max($region_x1, [$box xMax])}]
    } elseif {[$box xMin] >= $memory_x2} {
        set region_x2 [expr {min($region_x2, [$box xMin])}]
    }
}
set region_centre_x [expr {($region_x1 + $region_x2) / 2}]
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne $tile_master} continue
    set box [$tile getBBox]
    if {[$box xMin] < $region_centre_x && [$box xMax] > $region_centre_x} {
        set region_y2 [expr {min($region_y2, [$box yMin])}]
    }
}

# The held areas reach into the region by a margin, so that later
# legalization and repair, which move cells by a few sites, leave none at
# the region's edge in a channel.
set held_x1 [expr {$region_x1 + round($region_margin * $dbu)}]
set held_x2 [expr {$region_x2 - round($region_margin * $dbu)}]
set held_y2 [expr {$region_y2 - round($region_margin * $dbu)}]
set held_blockages {}
foreach area [list \
        [list [$die xMin] [$die yMin] $held_x1 [$die yMax]] \
        [list $held_x2 [$die yMin] [$die xMax] [$die yMax]] \
        [list $held_x1 $held_y2 $held_x2 [$die yMax]]] {
    lappend held_blockages [odb::dbBlockage_create $block {*}$area]
}

puts [format "fixed ahead       %d port registers, %d per-tile registers and inverters, %d clock gates" \
    $port_register_count $tile_register_count $gate_count]
puts [format "top region        x %.3f to %.3f um, y 0 to %.3f um" \
    [expr {double($region_x1) / $dbu}] [expr {double($region_x2) / $dbu}] [expr {double($region_y2) / $dbu}]]
