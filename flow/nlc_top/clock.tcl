# ============================================================================
# clock.tcl : nlc_top clock trees balanced to the tiles' insertion
# ============================================================================
# smp_clk enters on the south edge between the memory groups and runs as one
# trunk to a hub below the middle tile. From the hub a spoke runs to each
# tile, and branches to the top region's clock gates, its free registers and
# the memories. Registers beside a tile take their clock from that tile's
# spoke. The tiles' registers sit their internal insertion delay behind
# their clock pins, so delay stages go in front of each clock gate, register
# group and tree leaf until every group of the top's registers arrives with
# them. ring_clk gets its own small tree in the top region.
set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set branch_buffer   BUFx12_ASAP7_75t_L
set delay_buffer    BUFx2_ASAP7_75t_L
set clock_block     [ord::get_db_block]
set clock_dbu       [$clock_block getDbUnitsPerMicron]
set branch_master   [[ord::get_db] findMaster $branch_buffer]

# Places a clock cell on the free row site nearest x y (um), fixed, so that
# the tree builder does not move a net's driver to its tree's root and the
# legalizer does not scatter chains of delay stages. Free means off every
# macro and its halo, and off every cell fixed so far. Other cells make way
# when the placement is legalized.
set clock_rows {}
set row_blocked [dict create]
set halo [expr {round($macro_halo * $clock_dbu)}]
foreach row [$clock_block getRows] {
    set box [$row getBBox]
    lappend clock_rows [list $row [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    dict set row_blocked $row {}
}
foreach inst [$clock_block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isFixed]} continue
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    foreach record $clock_rows {
        lassign $record row y1 y2
        if {[$box yMax] + $grow > $y1 && [$box yMin] - $grow < $y2} {
            dict lappend row_blocked $row [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
        }
    }
}

proc place_clock_cell {inst x y} {
    set x [expr {round($x * $::clock_dbu)}]
    set y [expr {round($y * $::clock_dbu)}]
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_distance Inf
    foreach record $::clock_rows {
        lassign $record row y1 y2 x1 x2 site
        if {abs($y1 - $y) >= $best_distance} continue
        set start $x1
        foreach span [concat [lsort -integer -index 0 [dict get $::row_blocked $row]] [list [list $x2 $x2]]] {
            lassign $span blocked_start blocked_end
            set low  [expr {$x1 + $site * int(ceil(double($start - $x1) / $site))}]
            set high [expr {$x1 + $site * int(floor(double(min($blocked_start, $x2) - $width - $x1) / $site))}]
            if {$high >= $low} {
                set row_x [expr {min(max($x1 + $site * round(double($x - $x1) / $site), $low), $high)}]
                set distance [expr {abs($row_x - $x) + abs($y1 - $y)}]
                if {$distance < $best_distance} {
                    set best [list $row $row_x $y1]
                    set best_distance $distance
                }
            }
            set start [expr {max($start, $blocked_end)}]
        }
    }
    lassign $best row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::row_blocked $row [list $x [expr {$x + $width}]]
    lappend ::fixed_clock_cells $inst
}
set fixed_clock_cells {}

# New buffer from net input to a new net named output. A buffer named as
# its own output net is given the suffix _buf: the flow's SPEF maps instance
# and net names in one table, and sta read a node of such a net
# (smp_clk_tile_2:20) as a pin of the buffer and dropped it, which left 118
# of the top's nets without parasitics in every stage that reads it.
proc clock_buffer {name input output x y} {
    if {$name eq $output} {
        set name ${name}_buf
    }
    set inst [odb::dbInst_create $::clock_block $::branch_master $name]
    set net  [odb::dbNet_create $::clock_block $output]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    place_clock_cell $inst $x $y
    return $inst
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::clock_dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::clock_dbu}]]
}

# Centre of a list of pins, and the half perimeter of their box (um)
proc pin_spread {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [iterm_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set count [llength $xs]
    return [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
        [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Distance from a point to an instance's box (um)
proc box_distance {inst x y} {
    set box [$inst getBBox]
    set dx [expr {max(0.0, [$box xMin] / $::clock_dbu - $x, $x - [$box xMax] / $::clock_dbu)}]
    set dy [expr {max(0.0, [$box yMin] / $::clock_dbu - $y, $y - [$box yMax] / $::clock_dbu)}]
    return [expr {hypot($dx, $dy)}]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# The builder puts clock gates, memories and hardened blocks on one macro
# tree ahead of the registers, so every sink leaves the port's net here and
# each kind gets a branch of its own.
set port_net [[$clock_block findBTerm $clock_port] getNet]
set memory_clock_pins {}
foreach inst [$clock_block getInsts] {
    if {[[$inst getMaster] getName] ne $memory_master} continue
    foreach pin_name {rclk wclk} {
        set iterm [$inst findITerm $pin_name]
        if {[$iterm getNet] ne $port_net} {
            error "[$inst getName]/$pin_name is not on $clock_port"
        }
        lappend memory_clock_pins $iterm
    }
}

set tile_pins {}
set gate_pins {}
set free_pins {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tile_pins $iterm
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
        lappend gate_pins $iterm
    } elseif {[[$inst getMaster] getName] ne $memory_master} {
        lappend free_pins $iterm
    }
    $iterm disconnect
}

# Hub below the tile clock pin nearest the die's centre
set die [$clock_block getDieArea]
set die_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $clock_dbu}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $clock_dbu}]
set hub_distance Inf
foreach iterm $tile_pins {
    lassign [iterm_centre $iterm] x y
    if {abs($x - $die_x) + abs($y - $die_y) < $hub_distance} {
        set hub_distance [expr {abs($x - $die_x) + abs($y - $die_y)}]
        set hub_x $x
        set hub_y [expr {$y - $clock_hub_drop}]
    }
}

# The core is the top region around the hub: from the die's south edge up to
# the tile above the hub, and between the tiles left and right of it, grown
# by the local reach. A register outside it is local to the nearest tile and
# the side of the tile it stands on.
set core_x1 [expr {[$die xMin] / double($clock_dbu)}]
set core_x2 [expr {[$die xMax] / double($clock_dbu)}]
set core_y2 [expr {[$die yMax] / double($clock_dbu)}]
foreach iterm $tile_pins {
    set box [[$iterm getInst] getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($clock_dbu)}}] x1 y1 x2 y2
    if {$y1 <= $hub_y && $y2 >= $hub_y && $x2 <= $hub_x} {
        set core_x1 [expr {max($core_x1, $x2)}]
    }
    if {$y1 <= $hub_y && $y2 >= $hub_y && $x1 >= $hub_x} {
        set core_x2 [expr {min($core_x2, $x1)}]
    }
    if {$x1 <= $hub_x && $x2 >= $hub_x && $y1 >= $hub_y} {
        set core_y2 [expr {min($core_y2, $y1)}]
    }
}
set core_box [list [expr {$core_x1 - $local_reach}] [expr {$core_x2 + $local_reach}] [expr {$core_y2 + $local_reach}]]

proc sink_region {iterm} {
    lassign [iterm_centre $iterm] x y
    lassign $::core_box x1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y <= $y2} {
        return core
    }
    set nearest {}
    set nearest_distance Inf
    foreach pin $::tile_pins {
        set distance [box_distance [$pin getInst] $x $y]
        if {$distance < $nearest_distance} {
            set nearest [$pin getInst]
            set nearest_distance $distance
        }
    }
    if {$nearest_distance > $::local_reach} {
        return core
    }
    set box [$nearest getBBox]
    set edges [list \
        W [expr {abs($x - [$box xMin] / $::clock_dbu)}] E [expr {abs($x - [$box xMax] / $::clock_dbu)}] \
        S [expr {abs($y - [$box yMin] / $::clock_dbu)}] N [expr {abs($y - [$box yMax] / $::clock_dbu)}]]
    set side [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    return [list [$nearest getName] $side]
}

# Clock gates whose registers lie in several regions are cloned, one gate a
# region, so that each region's registers get a tree of their own from the
# nearest source. A region with few registers joins the nearest larger one.
set local_gates [dict create]
set local_free  [dict create]
set core_gates  {}
set core_free   {}
set clone_report {}
foreach iterm $gate_pins {
    set gate [$iterm getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    set regions [dict create]
    foreach sink [$gated_net getITerms] {
        if {[$sink isInputSignal]} {
            dict lappend regions [sink_region $sink] $sink
        }
    }
    set ordered [lsort -integer -decreasing -stride 2 -index 1 \
        [concat {*}[lmap {region sinks} $regions {list $region [llength $sinks]}]]]
    set largest [lindex $ordered 0]
    foreach {region count} [lsort -integer -increasing -stride 2 -index 1 $ordered] {
        if {$region eq $largest || $count >= $min_clone_registers} continue
        lassign [pin_spread [dict get $regions $region]] x y
        set nearest {}
        set nearest_distance Inf
        dict for {other sinks} $regions {
            if {$other eq $region || [llength $sinks] < $min_clone_registers} continue
            lassign [pin_spread $sinks] other_x other_y
            if {abs($other_x - $x) + abs($other_y - $y) < $nearest_distance} {
                set nearest $other
                set nearest_distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            }
        }
        if {$nearest eq "" || $nearest_distance > $merge_reach} continue
        dict set regions $nearest [concat [dict get $regions $nearest] [dict get $regions $region]]
        dict unset regions $region
    }

    dict for {region sinks} $regions {
        if {$region eq $largest} {
            set clock_pin $iterm
        } else {
            set suffix [string map {"\\\[" "" "\\\]" "" "." "_"} [join $region _]]
            set clone [odb::dbInst_create $clock_block [$gate getMaster] [$gate getName]_$suffix]
            set clone_net [odb::dbNet_create $clock_block [$gated_net getName]_$suffix]
            $clone_net setSigType CLOCK
            foreach pin [$gate getITerms] {
                set name [[$pin getMTerm] getName]
                if {$name eq "GCLK"} {
                    [$clone findITerm GCLK] connect $clone_net
                } elseif {$name ne "CLK" && [$pin getNet] ne "NULL" && [$pin isInputSignal]} {
                    [$clone findITerm $name] connect [$pin getNet]
                }
            }
            $clone setLocation {*}[$gate getLocation]
            $clone setPlacementStatus PLACED
            foreach sink $sinks {
                $sink disconnect
                $sink connect $clone_net
            }
            set clock_pin [$clone findITerm CLK]
            lappend gate_pins $clock_pin
            lappend clone_report [format "%-44s %4d registers  %s" [$clone getName] [llength $sinks] $region]
        }
        if {$region eq "core"} {
            lappend core_gates $clock_pin
        } else {
            dict lappend local_gates [lindex $region 0] $clock_pin
        }
    }
}
foreach iterm $free_pins {
    set region [sink_region $iterm]
    if {$region eq "core"} {
        lappend core_free $iterm
    } else {
        dict set local_free [lindex $region 0] [lindex $region 1] \
            [concat [expr {[dict exists $local_free {*}$region] ? [dict get $local_free {*}$region] : {}}] [list $iterm]]
    }
}

# ----------------------------------------------------------------------------
# Trunk, hub, spokes and branches
# ----------------------------------------------------------------------------
set port_box [[lindex [[$clock_block findBTerm $clock_port] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $clock_dbu}]
clock_buffer ${clock_port}_root $port_net ${clock_port}_trunk $port_x 0.0
set trunk_net [$clock_block findNet ${clock_port}_trunk]

set row_pitch [expr {double([[[lindex [$clock_block getRows] 0] getSite] getHeight]) / $clock_dbu}]
set hub_row 0
proc hub_buffer {name input} {
    set inst [clock_buffer $name $input $name [expr {$::hub_x + ($::hub_row % 2)}] \
        [expr {$::hub_y - 2 * ($::hub_row / 2) * $::row_pitch}]]
    incr ::hub_row
    return $inst
}

# Delay stages for the free registers and the memories go in front of their
# branch buffers
set stage_pins [dict create]
foreach branch {tiles gates free memories} {
    set inst [hub_buffer ${clock_port}_$branch $trunk_net]
    if {$branch in {free memories}} {
        dict set stage_pins $branch [$inst findITerm A]
    }
}
foreach iterm $core_gates {
    $iterm connect [$clock_block findNet ${clock_port}_gates]
}
foreach iterm $core_free {
    $iterm connect [$clock_block findNet ${clock_port}_free]
}

# A spoke a tile. The tile's local gates and registers hang on the spoke
# beside the tile's pin, so that they share the whole spoke with the tile.
set tree_nets [list ${clock_port}_gates ${clock_port}_free ${clock_port}_memories]
set tile_groups {}
set local_groups {}
foreach iterm $tile_pins {
    set tile [[$iterm getInst] getName]
    regexp {\[(\d+)} $tile -> index
    set spoke [hub_buffer ${clock_port}_tile_$index [$clock_block findNet ${clock_port}_tiles]]
    set spoke_net [[$spoke findITerm Y] getNet]
    $iterm connect $spoke_net
    lappend tile_groups [list $tile $iterm [list $iterm]]

    set gates [expr {[dict exists $local_gates $tile] ? [dict get $local_gates $tile] : {}}]
    set sides [expr {[dict exists $local_free $tile] ? [dict get $local_free $tile] : {}}]
    set flops [concat {*}[dict values $sides]]
    if {![llength $gates] && ![llength $flops]} continue
    lassign [iterm_centre $iterm] pin_x pin_y
    lassign [pin_spread [concat $gates $flops]] x y
    set local [clock_buffer ${clock_port}_local_$index $spoke_net ${clock_port}_local_$index \
        [expr {$pin_x + 0.3 * ($x - $pin_x)}] [expr {$pin_y + 0.3 * ($y - $pin_y)}]]
    set local_net [[$local findITerm Y] getNet]
    lappend tree_nets [$local_net getName]
    foreach gate $gates {
        $gate connect $local_net
    }
    # Free registers by the side of the tile they stand on, so that no
    # buffer drives registers on two sides
    dict for {side flops} $sides {
        lassign [pin_spread $flops] x y
        set name ${clock_port}_local_${index}_[string tolower $side]
        set free [clock_buffer $name $local_net $name $x $y]
        foreach flop $flops {
            $flop connect [[$free findITerm Y] getNet]
        }
        lappend local_groups [list $name [$free findITerm A] $flops]
    }
}

# Memories: a buffer beside each memory's two clock pins, which load a net
# with 50 fF, on a branch of their own
set memories [dict create]
foreach iterm $memory_clock_pins {
    dict lappend memories [[$iterm getInst] getName] $iterm
}
set memory_index 0
dict for {memory_name iterms} $memories {
    set memory [$clock_block findInst $memory_name]
    lassign [iterm_centre [lindex $iterms 0]] pin_x pin_y
    set box [$memory getBBox]
    set side [expr {$pin_x * $clock_dbu < ([$box xMin] + [$box xMax]) / 2.0 ? -2.0 : 2.0}]
    set tap [clock_buffer ${clock_port}_memory_$memory_index [$clock_block findNet ${clock_port}_memories] \
        ${clock_port}_memory_$memory_index [expr {$pin_x + $side}] $pin_y]
    $tap setPlacementStatus PLACED
    foreach iterm $iterms {
        $iterm connect [[$tap findITerm Y] getNet]
    }
    incr memory_index
}

puts [join $clone_report "\n"]
puts [format "clock hub         %.1f %.1f" $hub_x $hub_y]
puts [format "clock sinks       %d tiles, %d gates (%d local), %d free registers (%d local), %d memory pins" \
    [llength $tile_pins] [llength $gate_pins] [expr {[llength $gate_pins] - [llength $core_gates]}] \
    [llength $free_pins] [expr {[llength $free_pins] - [llength $core_free]}] [llength $memory_clock_pins]]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Each clock gate stands at the centre of its registers, where the builder
# starts its tree, and is held there while the tree is built. With -clk_nets
# the builder builds a tree only on the listed nets and keeps the trunk and
# spokes as they are. It splits the list at blanks, so the escaped names go
# as one plain string.
set gated_nets {}
foreach iterm $gate_pins {
    set gate [$iterm getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    lappend gated_nets $gated_net
    lappend tree_nets [$gated_net getName]
    lassign [pin_spread [lmap sink [$gated_net getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]] x y
    place_clock_cell $gate $x $y
}
foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
        set net [[$clock_block findBTerm [get_full_name $source]] getNet]
        if {$net ne $port_net} {
            lappend tree_nets [$net getName]
        }
    }
}

clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -repair_clock_nets

# The legalizer may move them once the trees are built
foreach inst $fixed_clock_cells {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Leaf spans
# ----------------------------------------------------------------------------
# The builder can hang registers far apart on one leaf: a gate's registers
# along one side of a tile gave a leaf two sinks 90 um apart, and the far
# one had 91 ps of clock slew against sign-off's 60. A leaf whose register
# pins span more than leaf_max_span (half perimeter) is cut at the widest gap
# along its longer side until each part fits, and each part away from the
# leaf's buffer gets a copy of that buffer at its centre, driven from the
# same net, so that it stays at the same depth of the tree.
set leaf_max_span 40.0

proc pin_parts {pins} {
    if {[llength $pins] < 2 || [lindex [pin_spread $pins] 2] <= $::leaf_max_span} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex [iterm_centre $pin] 0}]
    set ys [lmap pin $pins {lindex [iterm_centre $pin] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [iterm_centre $pin] $axis]}]]
    set cut 1
    set widest -1.0
    for {set i 1} {$i < [llength $ordered]} {incr i} {
        set gap [expr {[lindex $ordered $i 1] - [lindex $ordered [expr {$i - 1}] 1]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    set low  [lmap item [lrange $ordered 0 [expr {$cut - 1}]] {lindex $item 0}]
    set high [lmap item [lrange $ordered $cut end] {lindex $item 0}]
    return [concat [pin_parts $low] [pin_parts $high]]
}

set split_report {}
set split_copies [dict create]
set split_index 0
foreach net [$clock_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL"} continue
    set buffer [$driver getInst]
    if {[$buffer findITerm A] eq "NULL" || [[$buffer findITerm A] getNet] eq "NULL"} continue
    set pins {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} {
            set leaf 0
            break
        }
        lappend pins $iterm
    }
    if {!$leaf || [llength $pins] < 2} continue
    set parts [pin_parts $pins]
    if {[llength $parts] < 2} continue
    # The part nearest the buffer keeps it
    lassign [iterm_centre [$buffer findITerm Y]] buffer_x buffer_y
    set keep 0
    set keep_distance Inf
    for {set i 0} {$i < [llength $parts]} {incr i} {
        lassign [pin_spread [lindex $parts $i]] x y
        if {abs($x - $buffer_x) + abs($y - $buffer_y) < $keep_distance} {
            set keep_distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
            set keep $i
        }
    }
    set span [lindex [pin_spread $pins] 2]
    for {set i 0} {$i < [llength $parts]} {incr i} {
        if {$i == $keep} continue
        set part [lindex $parts $i]
        lassign [pin_spread $part] x y
        incr split_index
        set copy [odb::dbInst_create $clock_block [$buffer getMaster] ${clock_port}_split_$split_index]
        set copy_net [odb::dbNet_create $clock_block ${clock_port}_split_${split_index}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$buffer findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        dict lappend split_copies [$buffer getName] [$copy findITerm A]
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $copy_net
        }
        place_clock_cell $copy $x $y
        $copy setPlacementStatus PLACED
        lappend split_report [format "%-16s %-12s %3d of %3d registers, leaf span %.1f um, %s" \
            ${clock_port}_split_$split_index [[$buffer getMaster] getName] [llength $part] [llength $pins] $span [$net getName]]
    }
}
puts "clock leaves      [llength $split_report] copies of leaf buffers for leaves over $leaf_max_span um"
puts [join $split_report "\n"]

# Repeaters on the trunk, the spokes and the leaves' copies
repair_clock_nets -max_wire_length 80

# ----------------------------------------------------------------------------
# Latency balancing
# ----------------------------------------------------------------------------
# Each unit is measured by its mean late arrival at the slow corner with the
# late derate taken off: a tile's pin plus the tile's internal insertion (the
# mean of its Liberty's shortest and longest clock tree path), each group of
# the top's registers behind a gate or free, and the memories plus their
# lead. The latest unit sets the target, and a unit more than half a delay
# stage early gets one more stage in front of it each round.
set late_derate 1.05
set stage_delay 16.0

proc liberty_clock_tree_path {file type} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "timing_type : $type;" $text]
    if {$start < 0 || ![regexp -start $start {values\("([0-9.eE+-]+)"\)} $text -> value]} {
        error "$file has no $type"
    }
    return $value
}

set tile_shortest  [liberty_clock_tree_path [dict get $tile_liberty ss] min_clock_tree_path]
set tile_longest   [liberty_clock_tree_path [dict get $tile_liberty ss] max_clock_tree_path]
set tile_insertion [expr {($tile_shortest + $tile_longest) / 2.0}]

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
    return [expr {[get_property [sta_pin $iterm] arrival_max_rise] / $::late_derate}]
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}

# Register clock pins on a net and below it, through buffers and gates
proc register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set gated [expr {[$inst findITerm GCLK] ne "NULL"}]
        if {!$gated && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins $iterm
            continue
        }
        set output [$inst findITerm [expr {$gated ? "GCLK" : "Y"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend pins {*}[register_pins [$output getNet]]
        }
    }
    return $pins
}

# Groups: name, the pin that delay stages go in front of, and the clock pins
# behind it
set register_groups $local_groups
foreach net $gated_nets {
    set gate [[$net getFirstOutput] getInst]
    lappend register_groups [list [$gate getName] [$gate findITerm CLK] [register_pins $net]]
}
lappend register_groups [list ${clock_port}_free [dict get $stage_pins free] \
    [register_pins [$clock_block findNet ${clock_port}_free]]]
set memory_group [list memories [dict get $stage_pins memories] $memory_clock_pins]

set delay_stages [dict create]
set delay_index  0
# A stage stands beside the pin it delays. In front of a macro's pin, which
# may face a channel too narrow for cells, it stands beside the pin's driver.
# The stage in front of a macro's pin drives the wire to it, so it is a
# branch buffer, and later stages go in front of that one.
set macro_stage [dict create]
proc add_delay_stage {input} {
    set inst [$input getInst]
    set cell $::delay_buffer
    set near $input
    if {[[$inst getMaster] isBlock]} {
        if {[dict exists $::macro_stage $input]} {
            add_delay_stage [[dict get $::macro_stage $input] findITerm A]
            dict incr ::delay_stages [$inst getName]
            return
        }
        set cell $::branch_buffer
        set near [[$input getNet] getFirstOutput]
    }
    # A leaf buffer's copies from the span cut share its stages, or their
    # registers stay early by every stage in front of the buffer.
    # A repeater may stand between the net and a copy, and then the
    # repeater's input is the load.
    set loads [list [sta_pin $input]]
    if {[dict exists $::split_copies [$inst getName]]} {
        foreach copy_input [dict get $::split_copies [$inst getName]] {
            for {set depth 0} {$depth < 4 && [$copy_input getNet] ne [$input getNet]} {incr depth} {
                set copy_input [[[$copy_input getNet] getFirstOutput] getInst]
                set copy_input [$copy_input findITerm A]
            }
            if {[$copy_input getNet] eq [$input getNet]} {
                lappend loads [sta_pin $copy_input]
            }
        }
    }
    lassign [iterm_centre $near] x y
    incr ::delay_index
    insert_buffer -buffer_cell $cell -load_pins $loads \
        -buffer_name ${::clock_port}_delay_$::delay_index -net_name ${::clock_port}_delay \
        -location [list $x $y]
    set stage [[[$input getNet] getFirstOutput] getInst]
    place_clock_cell $stage $x $y
    if {[[$inst getMaster] isBlock]} {
        dict set ::macro_stage $input $stage
    }
    dict incr ::delay_stages [$inst getName]
}

proc balance {groups} {
    set previous [dict create]
    set increments {}
    for {set round 1} {$round <= 60} {incr round} {
        estimate_parasitics -placement
        set units [dict create]
        foreach group $::tile_groups {
            lassign $group name input pins
            dict set units $input [expr {[mean_arrival $pins] + $::tile_insertion}]
        }
        foreach group $groups {
            lassign $group name input pins
            dict set units $input [mean_arrival $pins]
        }
        lassign $::memory_group name input pins
        dict set units $input [expr {[mean_arrival $pins] + $::memory_clock_lead}]

        # Stage delay, from what the last round's stages added
        dict for {input before} $previous {
            lappend increments [expr {[dict get $units $input] - $before}]
        }
        if {[llength $increments]} {
            set ::stage_delay [lindex [lsort -real $increments] [expr {[llength $increments] / 2}]]
        }

        # The latest unit without a stage of its own is the target, so that
        # a delayed unit which overshoots by less than half a stage never
        # raises it.
        set ::target -Inf
        dict for {input arrival} $units {
            if {[dict exists $::delay_stages [[$input getInst] getName]] || [dict exists $::leaf_delayed $input]} {
                set arrival [expr {$arrival - $::stage_delay / 2.0}]
            }
            if {$arrival > $::target} {
                set ::target $arrival
                set reference [[$input getInst] getName]
            }
        }
        if {$round == 1} {
            puts [format "clock balance     target %.1f ps from %s" $::target $reference]
        }
        set inputs {}
        dict for {input arrival} $units {
            if {$::target - $arrival > $::stage_delay / 2.0} {
                lappend inputs $input
            }
        }
        if {![llength $inputs]} {
            return $round
        }
        set previous [dict create]
        foreach input $inputs {
            dict set previous $input [dict get $units $input]
            add_delay_stage $input
        }
    }
    error "clock latencies did not settle in 60 rounds"
}

# The registers of a tree leaf that arrive more than a stage early get
# stages of their own, which drive those registers alone, so that a buffer
# further down the same net is not delayed with them.
set leaf_groups {}
foreach group $register_groups {
    set leaves [dict create]
    foreach iterm [lindex $group 2] {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
            dict lappend leaves [[$driver getInst] getName] $iterm
        }
    }
    dict for {name pins} $leaves {
        lappend leaf_groups [list $name $pins [lindex $group 1]]
    }
}

# First stage of a leaf: a new buffer between the leaf's net and its early
# registers. Later stages go in front of the first.
set leaf_stage [dict create]
proc add_leaf_stage {name pins} {
    if {[dict exists $::leaf_stage $name]} {
        add_delay_stage [[dict get $::leaf_stage $name] findITerm A]
        return
    }
    lassign [pin_spread $pins] x y
    incr ::delay_index
    insert_buffer -buffer_cell $::delay_buffer -load_pins [lmap pin $pins {sta_pin $pin}] \
        -buffer_name ${::clock_port}_delay_$::delay_index -net_name ${::clock_port}_delay \
        -location [list $x $y]
    set stage [[[lindex $pins 0] getNet] getFirstOutput]
    place_clock_cell [$stage getInst] $x $y
    dict set ::leaf_stage $name [$stage getInst]
}

# Groups whose leaves got stages, which count as delayed for the target
set leaf_delayed [dict create]

proc balance_leaves {} {
    set delayed 0
    for {set round 1} {$round <= 20} {incr round} {
        estimate_parasitics -placement
        set early {}
        foreach group $::leaf_groups {
            lassign $group name pins parent
            if {$::target - [mean_arrival $pins] > $::stage_delay} {
                lappend early $name $pins
                dict set ::leaf_delayed $parent 1
            }
        }
        if {![llength $early]} break
        foreach {name pins} $early {
            add_leaf_stage $name $pins
            incr delayed
        }
    }
    return $delayed
}

# Every cell of the trees is fixed once legal, so that delay stages keep off
# it and repair and legalizing later move none of them.
proc fix_tree {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {![$inst isFixed]} {
            $inst setPlacementStatus FIRM
            set box [$inst getBBox]
            foreach record $::clock_rows {
                lassign $record row y1 y2
                if {[$box yMax] > $y1 && [$box yMin] < $y2} {
                    dict lappend ::row_blocked $row [list [$box xMin] [$box xMax]]
                }
            }
        }
        fix_tree [$output getNet]
    }
}
proc fix_trees {} {
    foreach clock [get_clocks *] {
        foreach source [get_property $clock sources] {
            fix_tree [[$::clock_block findBTerm [get_full_name $source]] getNet]
        }
    }
}

# The trees are legalized first, since the legalizer moves the builder's
# buffers by up to tens of microns. Then groups, leaves and groups again.
estimate_parasitics -placement
detailed_placement
fix_trees
set_propagated_clock [all_clocks]
set rounds [balance $register_groups]
set leaves [balance_leaves]
puts [format "clock balance     groups in %d rounds, %d leaf stages, groups again in %d rounds" \
    $rounds $leaves [balance $register_groups]]

# ----------------------------------------------------------------------------
# Balance report
# ----------------------------------------------------------------------------
# Slow corner, late derate taken off
estimate_parasitics -placement
proc group_line {group {offset 0.0}} {
    lassign $group name input pins
    set stages [dict exists $::delay_stages [[$input getInst] getName]]
    if {$stages} {
        set stages [dict get $::delay_stages [[$input getInst] getName]]
    }
    set latencies [lmap pin $pins {arrival $pin}]
    return [format "%-52s %5d %6d %8.1f %8.1f %8.1f %8.1f" $name [llength $pins] $stages \
        [tcl::mathfunc::min {*}$latencies] [mean_arrival $pins] [tcl::mathfunc::max {*}$latencies] \
        [expr {[mean_arrival $pins] + $offset - $::target}]]
}
set balance_report [list [format "%-52s %5s %6s %8s %8s %8s %8s" group pins stages min_ps mean_ps max_ps to_target]]
foreach group $tile_groups {
    lappend balance_report [group_line $group $tile_insertion]
}
foreach group $register_groups {
    lappend balance_report [group_line $group]
}
lappend balance_report [group_line $memory_group $memory_clock_lead]

# Spread of every smp_clk register of both levels, the tiles' registers
# taken between their shortest and longest internal path
set top_latencies  [lsort -real [lmap pin [concat {*}[lmap group $register_groups {lindex $group 2}]] {arrival $pin}]]
set tile_latencies [lsort -real [lmap pin $tile_pins {arrival $pin}]]
set earliest [expr {min([lindex $top_latencies 0], [lindex $tile_latencies 0] + $tile_shortest)}]
set latest   [expr {max([lindex $top_latencies end], [lindex $tile_latencies end] + $tile_longest)}]
lappend balance_report [format "target %.1f ps: tile pins %.1f to %.1f, top registers %.1f to %.1f, all registers %.1f to %.1f (%.1f ps)" \
    $target [lindex $tile_latencies 0] [lindex $tile_latencies end] [lindex $top_latencies 0] [lindex $top_latencies end] \
    $earliest $latest [expr {$latest - $earliest}]]
lappend balance_report [format "delay stages      %d" $delay_index]
puts [join $balance_report "\n"]
