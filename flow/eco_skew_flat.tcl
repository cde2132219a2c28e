# ============================================================================
# eco_skew_flat.tcl : smp_clk arrivals of tiles and memories balanced flat
# ============================================================================
# Sourced by eco_skew.tcl. The skew target counts every smp_clk register and
# memory clock pin of both levels, flat. The top's tree builder balanced the
# tile spokes on placement estimates; routed, a spoke that ends in a long
# wire reaches its tile later and with a slower edge, which the tile's own
# first buffer stretches again (tile 4 of run top_signoff_7: 51 ps after
# tile 3). The flat latencies are read in sta with the tile's netlist and
# extraction in each slot (flow/flat_clock.tcl). The latest tiles then get
# faster flavours of the delay stages that clock them alone, and the
# memories, the earliest pins, slower flavours of theirs, until the flat
# spread is within eco_flat_skew or no stage is left. A swap that leaves the
# top's worst setup or hold below its margin (or below its value before,
# where that was lower) is taken back. No cell moves and no wire changes.

set flat_goal     $eco_flat_skew
set flat_top_spef $build_dir/$eco_spef.spef
set flat_netlist  $build_dir/${eco_target}_flat.v
set flat_order    {R L SL}

proc flat_physical_only {} {
    set masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend masters [$master getName]
            }
        }
    }
    return $masters
}

# Flat latency of every smp_clk register and memory clock pin at SS, by group
proc flat_latencies {} {
    write_verilog -remove_cells [flat_physical_only] $::flat_netlist
    set ::env(FLAT_CORNER)       slow
    set ::env(FLAT_TOP_NETLIST)  $::flat_netlist
    set ::env(FLAT_TILE_NETLIST) $::tile_netlist
    set ::env(FLAT_TOP_SPEF)     $::flat_top_spef
    set ::env(FLAT_TILE_SPEF)    $::tile_view_dir/nlc_tile_ss.spef
    set ::env(FLAT_SDC)          $::sdc_func
    if {[catch {exec sta -no_init -no_splash -threads 1 -exit flow/flat_clock.tcl 2>@1} output]} {
        error "flat clock session failed: [string range $output end-2000 end]"
    }
    if {[string first "flat clock session finished" $output] < 0} {
        error "flat clock session did not finish"
    }
    # A SPEF node that sta cannot place leaves its net without parasitics
    set lost [regexp -all -inline {\.spef line \d+, [^\n]* not found} $output]
    if {[llength $lost]} {
        error "flat clock session: [llength $lost] SPEF names are not in the netlist, e.g. [lindex $lost 0]"
    }
    set groups [dict create]
    foreach line [split $output "\n"] {
        if {[regexp {^LATENCY (\S+) (\S+) (\S+)$} $line -> group latency pin]} {
            dict lappend groups $group [list $latency $pin]
        }
    }
    foreach group {top memory tile0 tile1 tile2 tile3 tile4 tile5 tile6 tile7} {
        if {![dict exists $groups $group]} {
            error "flat clock session gave no latency for group $group"
        }
    }
    return $groups
}

proc flat_summary {groups} {
    set summary [dict create]
    set low  1e9
    set high -1e9
    dict for {group pins} $groups {
        set values [lsort -real [lmap pin $pins {lindex $pin 0}]]
        set total 0.0
        foreach value $values {
            set total [expr {$total + $value}]
        }
        dict set summary $group [list [lindex $values 0] [lindex $values end] [expr {$total / [llength $values]}]]
        set low  [expr {min($low, [lindex $values 0])}]
        set high [expr {max($high, [lindex $values end])}]
    }
    return [list $summary $low $high]
}

proc flat_report {label groups} {
    lassign [flat_summary $groups] summary low high
    set all [lsort -real -index 0 [concat {*}[dict values $groups]]]
    puts [format "ECO flat %s: smp_clk spread %.1f ps at SS, %.1f ps at %s to %.1f ps at %s" $label \
        [expr {$high - $low}] $low [lindex $all 0 1] $high [lindex $all end 1]]
    dict for {group values} $summary {
        lassign $values min max mean
        puts [format "ECO flat %s:   %-7s %.1f to %.1f ps, mean %.1f ps" $label $group $min $max $mean]
    }
}

# The master one flavour step faster (+1) or slower (-1), or "" at the end
proc flat_step {master step} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
        return ""
    }
    set index [expr {[lsearch $::flat_order $flavour] + $step}]
    if {$index < 0 || $index >= [llength $::flat_order]} {
        return ""
    }
    set name ${base}_ASAP7_75t_[lindex $::flat_order $index]
    if {[$::db findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

# Clock sinks that an instance's output reaches through buffers, inverters
# and clock gates; dummy loads add none. Stops past limit sinks.
proc flat_cone {inst limit} {
    set sinks {}
    set todo [list $inst]
    set seen [dict create]
    while {[llength $todo] && [llength $sinks] <= $limit} {
        set todo [lassign $todo current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                set master [[$next getMaster] getName]
                if {[[$next getMaster] isBlock] || [[$next getMaster] isSequential]} {
                    lappend sinks [string map {\\ ""} "[$next getName]/[[$load getMTerm] getName]"]
                } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
                    if {![dict exists $seen [$next getName]]} {
                        dict set seen [$next getName] 1
                        lappend todo $next
                    }
                } else {
                    lappend sinks [string map {\\ ""} "[$next getName]/[[$load getMTerm] getName]"]
                }
            }
        }
    }
    return $sinks
}

# Clock-path cells on the way to pin start, nearest first, whose every sink
# is one of the allowed pins
proc flat_private_stages {start allowed_pins} {
    set allowed [dict create]
    foreach name $allowed_pins {
        dict set allowed $name 1
    }
    set stages {}
    set pin [sta::find_pin $start]
    if {$pin eq "NULL" || $pin eq ""} {
        error "flat balance: no pin $start"
    }
    set iterm [sta::sta_to_db_pin $pin]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} break
        set private 1
        foreach sink [flat_cone $inst [dict size $allowed]] {
            if {![dict exists $allowed $sink]} {
                set private 0
                break
            }
        }
        if {!$private} break
        lappend stages $inst
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} break
    }
    return $stages
}

proc flat_arrival {pin_names} {
    set total 0.0
    foreach name $pin_names {
        set total [expr {$total + [get_property [sta::find_pin $name] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pin_names]}]
}

# Swaps the stages one flavour step each, nearest first, twice over, until
# the pins' late arrival at SS reaches target (ps); faster when the target
# is earlier. A swap that takes setup or hold below its floor is taken back,
# and the walk stops.
proc flat_shift {label pin_names stages target} {
    set start [flat_arrival $pin_names]
    set step [expr {$target < $start ? 1 : -1}]
    set swaps 0
    foreach pass {1 2} {
        foreach inst $stages {
            set now [flat_arrival $pin_names]
            if {($step > 0 && $now <= $target) || ($step < 0 && $now >= $target)} {
                return $swaps
            }
            set master [[$inst getMaster] getName]
            set next [flat_step $master $step]
            if {$next eq ""} continue
            set cell [get_cells [$inst getName]]
            replace_cell $cell [lindex [get_lib_cells */$next] 0]
            set setup [worst_slack -max]
            set hold  [worst_slack -min]
            if {$setup < $::flat_setup_floor || $hold < $::flat_hold_floor} {
                replace_cell $cell [lindex [get_lib_cells */$master] 0]
                puts [format "ECO flat: %-9s %-28s %s -> %s taken back (setup %.1f, hold %.1f ps)" $label \
                    [$inst getName] $master $next $setup $hold]
                return $swaps
            }
            incr swaps
            puts [format "ECO flat: %-9s %-28s %s -> %s, arrival %+.1f ps" $label [$inst getName] $master $next \
                [expr {[flat_arrival $pin_names] - $start}]]
        }
    }
    return $swaps
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Each round reads the flat latencies. The late side: tiles and top
# registers later than the earliest pin plus eco_flat_skew move earlier by
# their own stages. The early side: memories and top registers earlier than
# the latest pin less eco_flat_skew move later by theirs, up to that bound.
# Late arrivals at SS carry the 5% derate that the flat reading takes out,
# so each move is scaled by 1.05.
set flat_setup_floor [expr {min([worst_slack -max], $eco_setup_margin)}]
set flat_hold_floor  [expr {min([worst_slack -min], $eco_hold_margin)}]
set memory_clock_pins {}
foreach cell [get_cells -filter "ref_name == $memory_master" *] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        lappend memory_clock_pins [get_full_name $pin]
    }
}

proc flat_move {label pin latency bound allowed} {
    set stages [flat_private_stages $pin $allowed]
    if {![llength $stages]} {
        return 0
    }
    set target [expr {[flat_arrival [list $pin]] + ($bound - $latency) * 1.05}]
    return [flat_shift $label [list $pin] $stages $target]
}

set groups [flat_latencies]
flat_report before $groups
set flat_swaps 0
foreach round {1 2 3} {
    lassign [flat_summary $groups] summary low high
    if {$high - $low <= $flat_goal} break
    set window_high [expr {$low + $flat_goal}]
    set window_low  [expr {$high - $flat_goal}]
    set moved 0
    dict for {group values} $summary {
        if {![regexp {^tile(\d+)$} $group -> slot]} continue
        lassign $values min max
        if {$max > $window_high} {
            incr moved [flat_move tile$slot "g_tile\[$slot\].u_tile/$clock_port" $max $window_high \
                [list "g_tile\[$slot\].u_tile/$clock_port"]]
        }
    }
    foreach item [dict get $groups top] {
        lassign $item latency pin
        if {$latency > $window_high} {
            incr moved [flat_move late $pin $latency $window_high [list $pin]]
        } elseif {$latency < $window_low} {
            incr moved [flat_move early $pin $latency [expr {min($window_low, $window_high)}] [list $pin]]
        }
    }
    # A memory's clock pins share their stages, so each memory moves by the
    # pin that the flat reading counts
    foreach item [dict get $groups memory] {
        lassign $item latency pin
        if {$latency < $window_low} {
            incr moved [flat_move memory $pin $latency [expr {min($window_low, $window_high)}] $memory_clock_pins]
        }
    }
    incr flat_swaps $moved
    set groups [flat_latencies]
    flat_report "round $round" $groups
    if {!$moved} break
}
lassign [flat_summary $groups] summary low high
puts [format "ECO flat repair: setup %.1f ps at SS, hold %.1f ps at FF, %d swaps, flat smp_clk spread %.1f ps at SS" \
    [worst_slack -max] [worst_slack -min] $flat_swaps [expr {$high - $low}]]
file delete $flat_netlist
