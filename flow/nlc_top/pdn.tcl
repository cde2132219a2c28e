# ============================================================================
# pdn.tcl : nlc_top grid from cell rails to the bump mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------------
# Each rail has bumps on a 50 um square array and VSS is shifted 25 um in x
# and y. The array is aligned so that a VDD and a VSS bump stand over each
# memory group, which draws about 12 mW from about 1,800 um2. The offset is
# searched on a 0.5 um step for the largest margin inside both groups.
set pdn_block [ord::get_db_block]
set pdn_dbu   [$pdn_block getDbUnitsPerMicron]
set die_box   [$pdn_block getDieArea]
set die_x2    [expr {double([$die_box xMax]) / $pdn_dbu}]
set die_y2    [expr {double([$die_box yMax]) / $pdn_dbu}]

set memory_boxes {}
foreach inst [$pdn_block getInsts] {
    if {[[$inst getMaster] getName] ne $memory_master} continue
    set box [$inst getBBox]
    lappend memory_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $pdn_dbu}}]
}
set memory_boxes [lsort -real -index 0 $memory_boxes]
set group_boxes {}
set group_size [expr {[llength $memory_boxes] / 2}]
foreach group [list [lrange $memory_boxes 0 [expr {$group_size - 1}]] [lrange $memory_boxes $group_size end]] {
    lappend group_boxes [list \
        [tcl::mathfunc::min {*}[lmap box $group {lindex $box 0}]] \
        [tcl::mathfunc::min {*}[lmap box $group {lindex $box 1}]] \
        [tcl::mathfunc::max {*}[lmap box $group {lindex $box 2}]] \
        [tcl::mathfunc::max {*}[lmap box $group {lindex $box 3}]]]
}

# Margin of a diagonal VDD-VSS bump pair inside a box, for an array origin.
# The lower-left bump of the pair may be of either rail.
proc bump_pair_margin {box origin_x origin_y} {
    lassign $box x1 y1 x2 y2
    set best -Inf
    set half $::bump_rail_offset
    for {set column [expr {int(ceil(($x1 - $origin_x) / $half))}]} {$origin_x + $column * $half + $half <= $x2} {incr column} {
        for {set row [expr {int(ceil(($y1 - $origin_y) / $half))}]} {$origin_y + $row * $half + $half <= $y2} {incr row} {
            if {($column + $row) % 2} continue
            set x [expr {$origin_x + $column * $half}]
            set y [expr {$origin_y + $row * $half}]
            set margin [expr {min($x - $x1, $y - $y1, $x2 - $x - $half, $y2 - $y - $half)}]
            set best [expr {max($best, $margin)}]
        }
    }
    return $best
}

set bump_origin {}
set bump_margin -Inf
for {set origin_x 0.0} {$origin_x < $bump_pitch} {set origin_x [expr {$origin_x + 0.5}]} {
    for {set origin_y 0.0} {$origin_y < $bump_pitch} {set origin_y [expr {$origin_y + 0.5}]} {
        set margin [tcl::mathfunc::min {*}[lmap box $group_boxes {bump_pair_margin $box $origin_x $origin_y}]]
        if {$margin > $bump_margin} {
            set bump_margin $margin
            set bump_origin [list $origin_x $origin_y]
        }
    }
}
if {$bump_margin < 0} {
    error "no bump array places a VDD and a VSS bump over both memory groups"
}
lassign $bump_origin bump_x0 bump_y0

set bump_sites {}
for {set x $bump_x0} {$x < $die_x2} {set x [expr {$x + $bump_rail_offset}]} {
    for {set y $bump_y0} {$y < $die_y2} {set y [expr {$y + $bump_rail_offset}]} {
        set column [expr {round(($x - $bump_x0) / $bump_rail_offset)}]
        set row    [expr {round(($y - $bump_y0) / $bump_rail_offset)}]
        if {($column + $row) % 2} continue
        lappend bump_sites [list [expr {$column % 2 ? "VSS" : "VDD"}] $x $y]
    }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, M5 straps over the top's own cells, M6 and M7 across
# the whole die, M8 and M9 mesh under the bumps. Each rail's M9 straps
# repeat every 12.5 um, so a 16 um bump pad spans at least one whole strap
# of its rail wherever the array stands.
set core_x1      [expr {double([[$pdn_block getCoreArea] xMin]) / $pdn_dbu}]
set mesh_pitch   $pdn_mesh_pitch
set mesh_offset  [expr {fmod($bump_x0 - $mesh_pitch / 4.0 - $pdn_mesh_width / 2.0 - $core_x1 + $bump_pitch, $mesh_pitch)}]
set mesh_spacing [expr {$mesh_pitch / 2.0 - $pdn_mesh_width}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $pdn_core_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_stripe -grid core -layer M8 -width $pdn_mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $pdn_mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

# Via arrays above M6 are spread out to keep the cut spacing of V6 to V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The tile's power pins are its M5 straps, joined from the M6 straps above.
# The halo is kept under the rows' own halo, so that the core's M5 straps
# still reach the last rail before a macro's edge. With the rows' halo of
# 1 um they stopped one rail short, and that rail fed the channel's edge row
# from the channel's ends only.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE \
    -halo [lrepeat 4 $pdn_macro_halo]
add_pdn_connect -grid tiles -layers {M5 M6}

# The memory's pins are M4 bars across its width. Its own M5 straps join
# them to the M6 straps above.
define_pdn_grid -name memories -macro -cells $memory_master -voltage_domains CORE \
    -halo [lrepeat 4 $pdn_macro_halo]
foreach {layer width spacing pitch offset} $pdn_memory_straps {
    add_pdn_stripe -grid memories -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Bump pins
# ----------------------------------------------------------------------------
# A pin on the M9 strap of its rail under each bump pad, so that the IR
# analysis feeds each rail at its bumps only.
set m9 [[[ord::get_db] getTech] findLayer M9]
set bump_index 0
foreach site $bump_sites {
    lassign $site net_name x y
    set net [$pdn_block findNet $net_name]
    set pad_x1 [expr {round(($x - $bump_pad / 2.0) * $pdn_dbu)}]
    set pad_x2 [expr {round(($x + $bump_pad / 2.0) * $pdn_dbu)}]
    set pad_y1 [expr {max(0, round(($y - $bump_pad / 2.0) * $pdn_dbu))}]
    set pad_y2 [expr {min([$die_box yMax], round(($y + $bump_pad / 2.0) * $pdn_dbu))}]
    set bterm [odb::dbBTerm_create $net ${net_name}_bump_$bump_index]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne $m9} continue
            if {[$wire xMax] < $pad_x1 || [$wire xMin] > $pad_x2} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $m9 [expr {max([$wire xMin], $pad_x1)}] $pad_y1 \
                [expr {min([$wire xMax], $pad_x2)}] $pad_y2
            $pin setPlacementStatus FIRM
        }
    }
    if {![llength [$bterm getBPins]]} {
        error "no $net_name strap on M9 under the bump at $x $y"
    }
    incr bump_index
}

set bump_file [open $report_dir/bumps.rpt w]
puts $bump_file [format "origin_um  %.2f %.2f  margin_um %.2f" $bump_x0 $bump_y0 $bump_margin]
foreach site $bump_sites {
    puts $bump_file [format "%-4s %8.2f %8.2f" {*}$site]
}
close $bump_file
