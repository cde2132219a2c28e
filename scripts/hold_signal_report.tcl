# ============================================================================
# hold_signal_report.tcl : hold signal slack to every tile, flat
# ============================================================================
# Run by flat_timing.py in sta, one session for each corner.

set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set flavours $::env(FLAT_FLAVOURS)

# ============================================================================
# Design, parasitics and constraints
# ============================================================================
source flow/lib/platform.tcl

set corner_code [dict get {slow SS fast FF} $corner]
foreach file [liberty_files $corner_code $flavours] {
    read_liberty $file
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design nlc_top

set tiles [get_cells -filter "ref_name == nlc_tile" *]
if {[llength $tiles] != 8} {
    error "nlc_top holds [llength $tiles] nlc_tile instances, expected 8"
}
# The top's SPEF is read first. Read after the tiles', its nets that end on
# tile pins were left without parasitics (2,509 of them), since sta joins a
# tile's port nets to the top's nets only in this order.
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

set ::clock_tree_built 1
source $::env(FLAT_SDC)

# ============================================================================
# Hold port register, H1 and its loads
# ============================================================================
set port_register [get_cells -quiet *hold_p0_reg]
if {[llength $port_register] != 1} {
    error "[llength $port_register] cells match *hold_p0_reg, expected the one hold port register"
}
set port_clock [get_pins [get_full_name $port_register]/CLK]

set gates_by_tile [dict create]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set gate_name [get_full_name $gate]
    foreach tile $tiles {
        if {[string first "[get_full_name $tile]/" $gate_name] == 0} {
            dict lappend gates_by_tile [get_full_name $tile] [get_pins $gate_name/ENA]
        }
    }
}

# Worst slack of paths from one clock pin, split by the kind of endpoint:
# clock gate enables, register data pins (the enable muxes) and the rest.
proc worst_by_endpoint {from side tile_name} {
    set worst [dict create gate {} enable {} count 0]
    set ends [find_timing_paths -from $from -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
        set pin [$end pin]
        set name [get_full_name $pin]
        if {[string first "$tile_name/" $name] != 0} continue
        set ref [get_property [$pin instance] ref_name]
        if {[string match ICG* $ref] && [string match */ENA $name]} {
            set kind gate
        } elseif {[string match */D $name]} {
            set kind enable
            dict incr worst count
        } else {
            continue
        }
        set slack [sta::time_sta_ui [$end slack]]
        if {[dict get $worst $kind] eq "" || $slack < [dict get $worst $kind]} {
            dict set worst $kind $slack
        }
    }
    return $worst
}

proc slack_to {from to side} {
    set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# ============================================================================
# Table
# ============================================================================
puts "      Hold signal slack in ps, $mode mode, $corner corner"
puts [format "      %-18s %10s %10s %10s %10s %10s %10s %10s" \
    tile "P0-H1 set" "P0-H1 hold" "gate set" "gate hold" "enab set" "enab hold" registers]

foreach tile $tiles {
    set tile_name [get_full_name $tile]
    set h1_clock [get_pins -quiet $tile_name/hold_h1_reg/CLK]
    set h1_data  [get_pins -quiet $tile_name/hold_h1_reg/D]
    if {$h1_clock eq "" || $h1_data eq "" || ![dict exists $gates_by_tile $tile_name]} {
        puts "FAIL  $tile_name  no hold_h1_reg or no clock gate was found"
        continue
    }

    set row [list [slack_to $port_clock $h1_data max] [slack_to $port_clock $h1_data min]]
    set setup [worst_by_endpoint $h1_clock max $tile_name]
    set hold  [worst_by_endpoint $h1_clock min $tile_name]
    lappend row [dict get $setup gate] [dict get $hold gate] [dict get $setup enable] [dict get $hold enable]

    set verdict PASS
    set cells {}
    foreach slack $row {
        if {$slack eq ""} {
            set verdict FAIL
            lappend cells "none"
        } else {
            if {$slack < 0} {
                set verdict FAIL
            }
            lappend cells [format %.1f $slack]
        }
    }
    puts [format "%s  %-18s %10s %10s %10s %10s %10s %10s %10d" \
        $verdict $tile_name {*}$cells [dict get $setup count]]
}

puts "hold signal session finished: $mode $corner"
