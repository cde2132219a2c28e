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

# Port registers of smp_clk: the registers that an input port reaches, or
# that reach an output port, through logic alone
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]}]
}

proc reach {net direction depth} {
    set found {}
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {$direction eq "forward" && [$iterm isInputSignal]} {
            if {[is_register $inst]} {
                lappend found [$inst getName]
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend found {*}[reach [$output getNet] forward [expr {$depth - 1}]]
                    }
                }
            }
        } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
            if {[is_register $inst]} {
                lappend found [$inst getName]
            } else {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend found {*}[reach [$input getNet] backward [expr {$depth - 1}]]
                    }
                }
            }
        }
    }
    return $found
}

set port_registers [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    foreach name [reach [$bterm getNet] $direction 6] {
        dict set port_registers $name 1
    }
}
set clock_pins {}
dict for {name flag} $port_registers {
    set pin [sta::find_pin $name/CLK]
    if {$pin eq "NULL" || $pin eq ""} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [get_name [lindex $clocks 0]] eq $clock_port} {
        lappend clock_pins $pin
    }
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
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

set mean [mean_arrival $clock_pins]
set spread 0.0
foreach pin $clock_pins {
    set spread [expr {max($spread, abs([arrival $pin] - $mean))}]
}
puts [format "ECO skew repair: setup %.1f ps at SS, hold %.1f ps at FF, %d swaps, port registers within %.1f ps of their mean" \
    [worst_slack -max] [worst_slack -min] $swapped $spread]

save_stage $eco_target
write_report $eco_target {
    report_stage_timing
}
