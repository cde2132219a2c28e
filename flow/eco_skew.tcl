# ============================================================================
# eco_skew.tcl : clock arrivals balanced by flavours of the delay stages
# ============================================================================
# First the tiles and memories are balanced against the top's registers on
# the flat latencies (flow/eco_skew_flat.tcl). Then the port registers:
# Sign-off holds every port register's clock arrival within 5% of the period
# of their mean. A register that the routed tree left later than that, by a
# long spoke wire the tree builder's estimate did not see, has its own delay
# stages (buffers that clock it alone) swapped to a faster flavour of the
# same footprint until it arrives within eco_port_skew of the mean. No cell
# moves and no wire changes.
source flow/lib/platform.tcl
source flow/lib/stage.tcl

set clock_tree_built 1
# Sign-off allows 47 ps (5% of the period); the rest is kept for the finish
set eco_port_skew 30.0
# The specification allows 100 ps over every register and memory, flat
set eco_flat_skew 85.0
set tile_netlist  build/nlc_tile/6_final.v
set eco_source $::env(ECO_SOURCE)
set eco_target $::env(ECO_TARGET)
set eco_spef   $::env(ECO_SPEF)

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

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Setup margin
# ----------------------------------------------------------------------------
# The routed top met setup by under a picosecond on paths of slow-flavour
# repeaters (srst_reg to valid_g1[7] of run top_signoff_7, seven RVT cells).
# While the worst setup slack is under eco_setup_margin, the cells of the
# worst path move one flavour step faster (R to L to SL), one at a time,
# slowest flavour first; a swap that leaves hold below its floor is taken
# back. This leaves room for the clock moves below.
# Cells of the worst setup path's data part, RVT first, from sta's report
# of the worst path of each group
proc setup_worst {} {
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count 1 -format full -digits 4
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
            if {![regexp {_ASAP7_75t_(R|L)$} $master -> flavour]} continue
            lappend cells [list [expr {$flavour eq "R" ? 0 : 1}] [get_full_name [get_cells -of_objects $pin]] $master]
        }
        if {$slack eq ""} continue
        set slack [expr {double($slack)}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $endpoint [lsort -integer -index 0 $cells]]
        }
    }
    return $worst
}

set setup_hold_floor [expr {min([worst_slack -min], $eco_hold_margin)}]
set setup_swaps 0
set setup_start [worst_slack -max]
for {set attempt 0} {$attempt < 200} {incr attempt} {
    set worst [setup_worst]
    if {$worst eq ""} {
        error "ECO setup: no setup path was reported"
    }
    lassign $worst slack endpoint candidates
    if {$slack >= $eco_setup_margin} break
    set swapped 0
    foreach candidate $candidates {
        lassign $candidate order name master
        regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour
        set faster ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]
        if {[$db findMaster $faster] eq "NULL"} continue
        set cell [get_cells $name]
        replace_cell $cell [lindex [get_lib_cells */$faster] 0]
        if {[worst_slack -min] < $setup_hold_floor} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            continue
        }
        puts [format "ECO setup: %-32s %s -> %s, %s at %.1f ps" $name $master $faster $endpoint [worst_slack -max]]
        incr setup_swaps
        set swapped 1
        break
    }
    if {!$swapped} {
        puts "ECO setup: no cell of the path to $endpoint can move faster"
        break
    }
}
puts [format "ECO setup repair: setup %.1f -> %.1f ps at SS, hold %.1f ps at FF, %d swaps" \
    $setup_start [worst_slack -max] [worst_slack -min] $setup_swaps]

source flow/eco_skew_flat.tcl

# Port registers of smp_clk, as sign-off's clock check takes them: the
# registers at the end of a timed path from an input port and at the start
# of one to an output port. The scan enable reaches every flop's SE pin and
# the resets their synchronizers, and neither counts. An earlier search by
# netlist, six cells deep, counted 373 where sign-off counts 627 and left
# out the err_data registers (u_delay_buffer.error_e0), which sign-off
# found 55.7 ps before the mean in the build of 0f8219e.
set reset_ports [get_ports -quiet {smp_rst_n ring_rst_n}]
set clock_pin_names [dict create]
foreach end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {[lindex [split [get_full_name $pin] /] end] eq "SE"} continue
    if {[get_property $end startpoint] in $reset_ports} continue
    set clock [get_property $end endpoint_clock]
    if {$clock eq "NULL" || $clock eq "" || [get_name $clock] ne $clock_port} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_hierarchical]} continue
    set clock_pin [sta::find_pin [get_full_name $cell]/CLK]
    if {$clock_pin ne "NULL" && $clock_pin ne ""} {
        dict set clock_pin_names [get_full_name $clock_pin] 1
    }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    set clock [get_property $end startpoint_clock]
    if {$clock eq "NULL" || $clock eq "" || [get_name $clock] ne $clock_port} continue
    set cell [get_cells -of_objects $start]
    if {[get_property $cell is_macro] || [get_property $cell is_hierarchical]} continue
    set clock_pin [sta::find_pin [get_full_name $cell]/CLK]
    if {$clock_pin ne "NULL" && $clock_pin ne ""} {
        dict set clock_pin_names [get_full_name $clock_pin] 1
    }
}
set clock_pins [lmap name [dict keys $clock_pin_names] {sta::find_pin $name}]
if {![llength $clock_pins]} {
    error "ECO skew: no port register of $clock_port was found"
}

# A register's arrival midway between its early and late arrival at SS, as
# sign-off's port skew and the flat reading take it, so that the derates
# widen no register's distance from the mean. The session holds both
# corners, so the early arrival is read off the late one: every clock-path
# cell and net is derated 0.95 early and 1.05 late.
proc arrival {pin} {
    return [expr {[get_property $pin arrival_max_rise] / 1.05}]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Delay stages that clock this register alone, nearest first
proc own_stages {pin} {
    set stages {}
    set net [get_nets -of_objects $pin]
    while {1} {
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
        if {$driver eq "" || [llength $loads] != 1} break
        set cell [get_cells -of_objects $driver]
        if {![string match "*_delay_*" [get_full_name $cell]]} {
            if {[llength $stages]} break
            set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
            continue
        }
        lappend stages $cell
        set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    }
    return $stages
}

set mean  [mean_arrival $clock_pins]
set bound [expr {$mean + $eco_port_skew}]
set late {}
foreach pin $clock_pins {
    if {[arrival $pin] > $bound} {
        lappend late $pin
    }
}
puts [format "ECO skew start: %d port registers of %s, mean %.1f ps at SS, %d later than %.1f ps" \
    [llength $clock_pins] $clock_port $mean [llength $late] $bound]

set swapped 0
foreach pin $late {
    foreach cell [own_stages $pin] {
        if {[arrival $pin] <= $bound} break
        set master [get_property $cell ref_name]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} continue
        set faster [$db findMaster ${base}_ASAP7_75t_SL]
        if {$faster eq "NULL"} continue
        set before [arrival $pin]
        replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
        incr swapped
        puts [format "ECO skew: %-32s %s -> %s, %s %.1f -> %.1f ps" [get_full_name $cell] $master \
            ${base}_ASAP7_75t_SL [get_full_name $pin] $before [arrival $pin]]
    }
}

# Port registers earlier than the mean less eco_port_skew move later by
# slower flavours of the clock stages whose every sink is a register of the
# top earlier than the mean, so that no register of the group passes the
# mean by more than the move. A swap that takes setup or hold below its floor
# is taken back (flat_shift, flow/eco_skew_flat.tcl).
set mean [mean_arrival $clock_pins]
set low_bound [expr {$mean - $eco_port_skew}]
set early_names {}
foreach pin $clock_pins {
    if {[arrival $pin] < $low_bound} {
        lappend early_names [get_full_name $pin]
    }
}
# A stage may also clock registers that are not port registers, such as
# the err_data pipeline behind the same clock gate: any of the top's own
# registers that lies before the port registers' mean may move with them.
set below_mean {}
foreach pin [all_registers -clock $clock_port -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match "g_tile*" $name]} continue
    if {[arrival $pin] < $mean} {
        lappend below_mean $name
    }
}
puts [format "ECO skew early: %d port registers earlier than %.1f ps" [llength $early_names] $low_bound]
set early_swaps 0
foreach name $early_names {
    if {[arrival [sta::find_pin $name]] >= $low_bound} continue
    set stages [flat_private_stages $name $below_mean]
    if {![llength $stages]} {
        puts "ECO skew early: $name has no clock stage of its own among the early port registers"
        continue
    }
    # flat_shift walks on the late arrival, which carries the 5% derate
    set pin [sta::find_pin $name]
    set target [expr {$low_bound * 1.05}]
    incr early_swaps [flat_shift port [list $name] $stages $target]
}
incr swapped $early_swaps

set mean [mean_arrival $clock_pins]
set spread 0.0
set spread_pin ""
foreach pin $clock_pins {
    if {abs([arrival $pin] - $mean) > $spread} {
        set spread [expr {abs([arrival $pin] - $mean)}]
        set spread_pin [get_full_name $pin]
    }
}
puts [format "ECO skew repair: setup %.1f ps at SS, hold %.1f ps at FF, %d swaps, port registers within %.1f ps of their mean %.1f ps (%s)" \
    [worst_slack -max] [worst_slack -min] $swapped $spread $mean $spread_pin]

save_stage $eco_target
write_report $eco_target {
    report_stage_timing
}
