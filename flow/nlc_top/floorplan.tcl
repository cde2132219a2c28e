# ============================================================================
# floorplan.tcl : nlc_top die, tile slots, keep-out, memories and pins
# ============================================================================
source flow/lib/platform.tcl
source flow/lib/stage.tcl

read_platform_liberty $vt_flavours
read_platform_lef $vt_flavours
foreach lef $macro_lefs {
    read_lef $lef
}
dict for {corner files} $macro_liberty {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
read_verilog $build_dir/1_synth.v
link_design $design
read_flow_sdc

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap_down {value step} {
    return [expr {round($step * floor($value / $step + 1e-9) * 1000) / 1000.0}]
}

# Instances of a master, in the dictionary order of their names
proc instances_of {master_name} {
    set found [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# Port names without the netlist's escapes, e.g. in_data[3]
proc port_name {bterm} {
    return [string map {\\ ""} [$bterm getName]]
}

# A macro's pins lie on its own routing tracks, and stay on the top's only if
# the macro's origin does. The macro moves by less than half a track pitch,
# so that its first signal pin on each routing direction is centred on a
# track. The router finds no access to some pins otherwise (DRT-0073).
proc align_to_tracks {inst} {
    set location [$inst getLocation]
    set shift {0 0}
    foreach direction {VERTICAL HORIZONTAL} axis {0 1} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
            if {[$layer getDirection] ne $direction} continue
            set box [$iterm getBBox]
            set centre [expr {$axis ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
            set tracks [$::block findTrackGrid $layer]
            set grid [expr {$axis ? [$tracks getGridY] : [$tracks getGridX]}]
            set origin [lindex $grid 0]
            set pitch [expr {[lindex $grid 1] - $origin}]
            set nearest [expr {$origin + $pitch * round(double($centre - $origin) / $pitch)}]
            lset shift $axis [expr {$nearest - $centre}]
            break
        }
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $location 0] + [lindex $shift 0]}] [expr {[lindex $location 1] + [lindex $shift 1]}]
    $inst setPlacementStatus LOCKED
    return [lmap value [$inst getLocation] {microns $value}]
}

# Centre of a placed tile along one axis
proc tile_centre {index axis} {
    set box [[lindex $::tiles $index] getBBox]
    if {$axis eq "x"} {
        return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Die
# ============================================================================
set tile [[ord::get_db] findMaster $tile_master]
set tile_width  [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# Memory groups. Each group holds two pairs, the memories of a pair facing
# each other across a pin channel, and the pairs stand back to back.
set memory_master_db [[ord::get_db] findMaster $memory_master]
set memory_width  [microns [$memory_master_db getWidth]]
set memory_height [microns [$memory_master_db getHeight]]
set pair_width    [expr {2.0 * $memory_width + $memory_pin_channel}]
set group_width   [expr {2.0 * $pair_width + $memory_back_gap}]
set memory_span   [expr {2.0 * $group_width + $memory_group_gap + 2.0 * $memory_side_clearance}]

# Three tiles and two channels across, between the west and east strips.
# Three tiles and two channels also stand under the north strip, and the
# south row of tiles may reach the south edge, since no strip lies there.
# The two memory groups side by side are wider than the middle slot and its
# channels, so the south row's side tiles stand further out and set the
# die's width.
set die_width  [expr {max(3.0 * $tile_width + 2.0 * $channel_width, 2.0 * $tile_width + $memory_span) + 2.0 * $edge_strip}]
set die_height [expr {$die_width / $die_aspect}]
set tile_stack [expr {3.0 * $tile_height + 2.0 * $channel_width + $edge_strip}]
if {$die_height < $tile_stack} {
    set die_height $tile_stack
    set die_width  [expr {$die_height * $die_aspect}]
}
set die_height [expr {$row_height * ceil($die_height / $row_height)}]
set die_width  [expr {$site_width * round($die_height * $die_aspect / $site_width)}]

# The outline frozen with the RTL holds the tiles as long as they do not
# grow, and is kept as it is.
lassign $die_outline frozen_width frozen_height
if {$die_width > $frozen_width + 1e-6 || $die_height > $frozen_height + 1e-6} {
    error [format "the tiles need a die of %.3f x %.3f um, over the frozen %.3f x %.3f um" \
        $die_width $die_height $frozen_width $frozen_height]
}
set die_width  $frozen_width
set die_height $frozen_height

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Tile slots
# ============================================================================
# Channels are rounded down to the site and row grids, and leave a track
# pitch for the tiles' alignment to the routing tracks, so that none is
# wider than the target once the tiles stand on the grid.
set track_pitch    [microns [[$tech findLayer $pin_layer_vertical] getPitch]]
set column_channel [snap_down [expr {$channel_width - $track_pitch}] $site_width]
set row_channel    [snap_down [expr {$channel_width - $track_pitch}] $row_height]
set side_strip [snap_down [expr {($die_width - 3.0 * $tile_width - 2.0 * $column_channel) / 2.0}] $site_width]
set column_x {}
foreach column {0 1 2} {
    lappend column_x [expr {round(($side_strip + $column * ($tile_width + $column_channel)) * 1000) / 1000.0}]
}
set north_y [snap_down [expr {$die_height - $edge_strip - $tile_height}] $row_height]
set row_y {}
foreach row {0 1 2} {
    lappend row_y [expr {round(($north_y - (2 - $row) * ($tile_height + $row_channel)) * 1000) / 1000.0}]
}
set middle_y [snap_down [expr {$north_y - $middle_tile_gap - $tile_height}] $row_height]
if {[lindex $row_y 0] < $core_margin} {
    error "three tile rows do not fit in a die [format %.3f $die_height] um high"
}

# The south row's side tiles leave the memory span free between them
set die_centre_x [expr {$die_width / 2.0}]
set south_west_x [snap_down [expr {min([lindex $column_x 0], $die_centre_x - $memory_span / 2.0 - $tile_width)}] $site_width]
set south_east_x [expr {round(($die_width - $south_west_x - $tile_width) * 1000) / 1000.0}]
if {$south_west_x < $edge_strip - 1e-6} {
    error "the memory groups leave no west strip beside the south row"
}

# The top region lies between the south row's side tiles, south of the
# middle tiles
set region_x1 [expr {$south_west_x + $tile_width}]
set region_x2 $south_east_x
set region_y2 $middle_y
set region_centre_x [expr {($region_x1 + $region_x2) / 2.0}]
set region_centre_y [expr {$region_y2 / 2.0}]

proc slot_origin {slot} {
    lassign $slot column row
    set x [lindex $::column_x $column]
    if {$row == 0 && $column != 1} {
        set x [expr {$column == 0 ? $::south_west_x : $::south_east_x}]
    }
    if {$column == 1} {
        set y [expr {$row == 2 ? $::north_y : $::middle_y}]
    } else {
        set y [lindex $::row_y $row]
    }
    return [list $x $y]
}

proc pin_partner {pin} {
    foreach {patterns side} $::tile_pin_partners {
        foreach pattern $patterns {
            if {[string match $pattern $pin]} {
                return $side
            }
        }
    }
    return none
}

# Sum of the distances from the tile's pins to where their nets lead
proc pin_distance {inst} {
    set total 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch [pin_partner [[$iterm getMTerm] getName]] {
            west   { set total [expr {$total + $x}] }
            east   { set total [expr {$total + $::die_width - $x}] }
            north  { set total [expr {$total + $::die_height - $y}] }
            centre { set total [expr {$total + abs($x - $::region_centre_x) + abs($y - $::region_centre_y)}] }
        }
    }
    return $total
}

set tiles [instances_of $tile_master]
if {[llength $tiles] != [llength $tile_slots]} {
    error "[llength $tiles] $tile_master instances for [llength $tile_slots] slots"
}

# Every signal pin of the hardened tile must be connected. A top synthesized
# at another ORDER2_DEPTH than the tile's leaves bus bits of x_in, tap_in,
# gx_in and grad_out open, and link_design passes that without a word.
set open_pins {}
foreach inst $tiles {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} {
    error "[llength $open_pins] $tile_master pins are not connected, e.g. [lindex $open_pins 0],\
        so the tile and the top were built at different depths"
}
set tile_report {}
foreach inst $tiles slot $tile_slots {
    lassign [slot_origin $slot] x y
    set best_orient R0
    set best_distance Inf
    foreach orient {R0 MX MY R180} {
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        set distance [pin_distance $inst]
        if {$distance < $best_distance} {
            set best_orient $orient
            set best_distance $distance
        }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $best_orient -exact
    lassign [align_to_tracks $inst] x y
    lappend tile_report [format "%-24s slot %s  at %8.3f %8.3f  %s" [$inst getName] $slot $x $y $best_orient]
}

# ============================================================================
# Keep-out
# ============================================================================
# No cells and no wires on M1 to M5 over the monitor: a hard placement
# blockage and a routing obstruction on each of those layers.
lassign $keepout_centre keepout_fx keepout_fy
set keepout_x1 [expr {round(($keepout_fx * $die_width - $keepout_size / 2.0) * 1000) / 1000.0}]
set keepout_y1 [expr {round(($keepout_fy * $die_height - $keepout_size / 2.0) * 1000) / 1000.0}]
set keepout_x2 [expr {$keepout_x1 + $keepout_size}]
set keepout_y2 [expr {$keepout_y1 + $keepout_size}]
set keepout_box [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]

foreach inst $tiles {
    set box [$inst getBBox]
    set dx [expr {max(0.0, [microns [$box xMin]] - $keepout_x2, $keepout_x1 - [microns [$box xMax]])}]
    set dy [expr {max(0.0, [microns [$box yMin]] - $keepout_y2, $keepout_y1 - [microns [$box yMax]])}]
    if {hypot($dx, $dy) < $keepout_clearance} {
        error "keep-out lies [format %.2f [expr {hypot($dx, $dy)}]] um from [$inst getName]"
    }
}

create_blockage -region $keepout_box
set keepout_dbu [lmap value $keepout_box {expr {round($value * $dbu)}}]
foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout_dbu
}

# Rows are cut at the keep-out, so that no tap, filler or rail lies in it.
# The placement blockage alone does not stop them.
lassign $keepout_dbu keepout_x1_dbu keepout_y1_dbu keepout_x2_dbu keepout_y2_dbu
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y1_dbu || [$box yMin] >= $keepout_y2_dbu} continue
    if {[$box xMax] <= $keepout_x1_dbu || [$box xMin] >= $keepout_x2_dbu} continue
    lassign [$row getOrigin] origin_x origin_y
    set row_site  [$row getSite]
    set pitch     [$row getSpacing]
    set west_sites [expr {($keepout_x1_dbu - $origin_x) / $pitch}]
    set east_first [expr {($keepout_x2_dbu - $origin_x + $pitch - 1) / $pitch}]
    set east_sites [expr {[$row getSiteCount] - $east_first}]
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL $west_sites $pitch
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site [expr {$origin_x + $east_first * $pitch}] $origin_y \
            $orient HORIZONTAL $east_sites $pitch
    }
}

# ============================================================================
# Memory groups
# ============================================================================
# The two banks of one 64-bit column share their write data and form a pair,
# which faces itself across a pin channel. Column c holds the lanes of the
# tiles listed in memory_column_tiles, and the pairs are ordered from west to
# east by where those tiles stand: the west group takes the first two.
set memories [instances_of $memory_master]
set columns [dict create]
foreach inst $memories {
    set net [[$inst findITerm {wdata_in[0]}] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no write data"
    }
    dict lappend columns [$net getName] $inst
}
set pairs [dict values $columns]
if {[llength $memories] != 8 || [llength $pairs] != 4 || [lsort -unique [lmap pair $pairs {llength $pair}]] ne "2"} {
    error "expected four pairs of $memory_master sharing write data, found [lmap pair $pairs {llength $pair}]"
}

set keyed_pairs {}
foreach pair $pairs {
    if {![regexp {g_column\[(\d+)\]} [string map {\\ ""} [[lindex $pair 0] getName]] -> column]} {
        error "no column index in [[lindex $pair 0] getName]"
    }
    set tile_x {}
    foreach index [lindex $memory_column_tiles $column] {
        lappend tile_x [tile_centre $index x]
    }
    lappend keyed_pairs [list [expr {[tcl::mathop::+ {*}$tile_x] / [llength $tile_x]}] $column $pair]
}
set ordered_pairs [lmap item [lsort -real -index 0 [lsort -integer -index 1 $keyed_pairs]] {lindex $item 2}]

set memory_y [snap_down $memory_south_edge $row_height]
if {$memory_y + $memory_height > $keepout_y1 - $macro_halo} {
    error "memories reach the keep-out"
}

# In each pair the west memory is mirrored (MY), so that its pins face east
# across the channel to the east memory's, which stands as R0 with its pins
# on its west edge.
set west_x [expr {$region_centre_x - $memory_group_gap / 2.0 - $group_width}]
set east_x [expr {$region_centre_x + $memory_group_gap / 2.0}]
set memory_slots {}
foreach pair $ordered_pairs pair_x [list \
        $west_x [expr {$west_x + $pair_width + $memory_back_gap}] \
        $east_x [expr {$east_x + $pair_width + $memory_back_gap}]] {
    lassign [lsort -dictionary [lmap inst $pair {$inst getName}]] west_name east_name
    lappend memory_slots [$block findInst $west_name] $pair_x MY
    lappend memory_slots [$block findInst $east_name] [expr {$pair_x + $memory_width + $memory_pin_channel}] R0
}

set memory_report {}
foreach {inst x orient} $memory_slots {
    set x [snap_down $x $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $memory_y] -orientation $orient -exact
    lassign [align_to_tracks $inst] x y
    lappend memory_report [format "%-48s at %8.3f %8.3f  %s" [$inst getName] $x $y $orient]
}
if {$west_x < $region_x1 + $memory_side_clearance - 0.1 || $east_x + $group_width > $region_x2 - $memory_side_clearance + 0.1} {
    error "memory groups do not fit in the top region"
}

# ============================================================================
# Scan flops
# ============================================================================
source flow/scan_replace.tcl

# ============================================================================
# Taps
# ============================================================================
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Pins
# ============================================================================
# Each bus bit belongs to the tile whose samples, outputs or error lane it
# carries, and goes to the part of its edge that faces that tile. Pins of
# one edge are ordered by their tile's place along the edge, then by bit,
# and spread evenly.
# Sample i of in_data is slice sample i - history, and tile t corrects
# slice samples 4t to 4t+3.
set history_samples [expr {[llength [lsearch -all -glob [lmap bterm [$block getBTerms] {port_name $bterm}] {in_data\[*}]] / 8 - 32}]

proc pin_tile {name} {
    if {[regexp {^in_data\[(\d+)\]$} $name -> bit]} {
        return [expr {min(7, max(0, ($bit / 8 - $::history_samples) / 4))}]
    }
    if {[regexp {^out_data\[(\d+)\]$} $name -> bit]} {
        return [expr {$bit / 32}]
    }
    if {[regexp {^err_data\[(\d+)\]$} $name -> bit]} {
        return [expr {$bit / 10}]
    }
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain < 32} {
        return [expr {$chain / 4}]
    }
    return ""
}

# Places the pins evenly from low to high along one edge
proc place_pin_row {bterms edge low high} {
    set count [llength $bterms]
    set pitch [expr {($high - $low) / $count}]
    set index 0
    foreach bterm $bterms {
        set along [expr {$low + ($index + 0.5) * $pitch}]
        switch $edge {
            west  { set location [list 0 $along];                 set layer $::pin_layer_horizontal }
            east  { set location [list $::die_width $along];      set layer $::pin_layer_horizontal }
            north { set location [list $along $::die_height];     set layer $::pin_layer_vertical }
            south { set location [list $along 0];                 set layer $::pin_layer_vertical }
        }
        set size [expr {$layer eq $::pin_layer_horizontal ? [list $::pin_length 0.024] : [list 0.024 $::pin_length]}]
        place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Sorts pins by their tile's centre along the edge, then by bit; pins of no
# tile sort at the middle of the span.
proc ordered_pins {bterms axis middle} {
    set keyed {}
    foreach bterm $bterms {
        set name [port_name $bterm]
        set tile_index [pin_tile $name]
        set key [expr {$tile_index eq "" ? $middle : [tile_centre $tile_index $axis]}]
        regexp {\[(\d+)\]$} $name -> bit
        lappend keyed [list $key [expr {[info exists bit] ? $bit : 0}] $bterm]
        unset -nocomplain bit
    }
    return [lmap item [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set edge_pins [dict create west {} east {} north {} south_middle {} south_west {} south_east {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [port_name $bterm]
    set tile_index [pin_tile $name]
    switch -glob $name {
        in_*    { dict lappend edge_pins west $bterm }
        out_*   { dict lappend edge_pins east $bterm }
        err_*   { dict lappend edge_pins north $bterm }
        scan_in* -
        scan_out* {
            if {$tile_index eq ""} {
                dict lappend edge_pins south_middle $bterm
            } elseif {[tile_centre $tile_index x] <= $region_centre_x} {
                dict lappend edge_pins south_west $bterm
            } else {
                dict lappend edge_pins south_east $bterm
            }
        }
        default { dict lappend edge_pins south_middle $bterm }
    }
}

set middle_y_span [expr {$die_height / 2.0}]
place_pin_row [ordered_pins [dict get $edge_pins west] y $middle_y_span]  west  $edge_strip [expr {$die_height - $edge_strip}]
place_pin_row [ordered_pins [dict get $edge_pins east] y $middle_y_span]  east  $edge_strip [expr {$die_height - $edge_strip}]
place_pin_row [ordered_pins [dict get $edge_pins north] x [expr {$die_width / 2.0}]] north $edge_strip [expr {$die_width - $edge_strip}]

# Ring, clocks, resets, test controls and the top's own chains lie between
# the memory groups. Tile chains lie to either side, under the groups.
set gap_x1 [expr {$region_centre_x - $memory_group_gap / 2.0 + $macro_halo}]
set gap_x2 [expr {$region_centre_x + $memory_group_gap / 2.0 - $macro_halo}]
place_pin_row [ordered_pins [dict get $edge_pins south_middle] x $region_centre_x] south $gap_x1 $gap_x2
place_pin_row [ordered_pins [dict get $edge_pins south_west] x $region_centre_x]   south [expr {$region_x1 + $macro_halo}] [expr {$gap_x1 - $macro_halo}]
place_pin_row [ordered_pins [dict get $edge_pins south_east] x $region_centre_x]   south [expr {$gap_x2 + $macro_halo}] [expr {$region_x2 - $macro_halo}]

# ============================================================================
# Power grid
# ============================================================================
source flow/$design/pdn.tcl

save_stage 2_floorplan
write_report 2_floorplan {
    puts [format "die_um            %.3f x %.3f" $die_width $die_height]
    puts [format "tile_um           %.3f x %.3f" $tile_width $tile_height]
    puts [format "top_region_um     %.3f %.3f %.3f %.3f" $region_x1 0.0 $region_x2 $region_y2]
    puts [format "columns_x_um      %.3f %.3f %.3f  south row %.3f %.3f" {*}$column_x $south_west_x $south_east_x]
    puts [format "channels_um       %.3f across, %.3f up" $column_channel $row_channel]
    puts [format "memory_span_um    %.3f  groups at %.3f and %.3f, %.3f wide" $memory_span $west_x $east_x $group_width]
    puts [format "keepout_um        %.3f %.3f %.3f %.3f" {*}$keepout_box]
    puts [join $tile_report "\n"]
    puts [join $memory_report "\n"]
    report_utilization
    check_power_grid -net VDD -floorplanning
    check_power_grid -net VSS -floorplanning
}
