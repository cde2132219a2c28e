# ============================================================================
# flat_timing.tcl : flat setup, hold and smp_clk skew of nlc_top
# ============================================================================
# Run by flat_timing.py in sta, one session for each mode and corner.

set corner       $::env(FLAT_CORNER)
set mode         $::env(FLAT_MODE)
set flavours     $::env(FLAT_FLAVOURS)
set skew_limit   100.0

# ============================================================================
# Design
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

# ============================================================================
# Parasitics
# ============================================================================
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

# A driver is left unannotated when its instance path and the SPEF disagree.
# Only those with a load count, since the tree's dummy loads drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    set in_tiles {}
    set in_top {}
    foreach name $unannotated {
        set level in_top
        foreach tile $tiles {
            if {[string first "[get_full_name $tile]/" [string map {\\ ""} $name]] == 0} {
                set level in_tiles
                break
            }
        }
        lappend $level $name
    }
    puts "FAIL  parasitics $mode $corner  [llength $unannotated] loaded nets have no parasitics,\
        [llength $in_top] in the top (e.g. [lindex $in_top 0]) and [llength $in_tiles] in the tiles\
        (e.g. [lindex $in_tiles 0])"
} else {
    puts "PASS  parasitics $mode $corner  every loaded net is annotated"
}

# ============================================================================
# Constraints
# ============================================================================
set ::clock_tree_built 1
source $::env(FLAT_SDC)

# ============================================================================
# Clocked registers
# ============================================================================
# A register clock pin counts as clocked when an smp_clk edge reaches it. A
# constant 1 on a clock gate's enable stops the edge in OpenSTA, and every
# register behind that gate then drops out of the checks below unseen.
set register_pins [all_registers -clock smp_clk -edge_triggered -clock_pins]
set clocked 0
foreach pin $register_pins {
    set cell [get_property [$pin instance] ref_name]
    set edge [expr {[regexp {^(DFFL|SDFL)} $cell] ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$edge]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
        incr clocked
    }
}
puts [format "INFO  clocked %-5s %-4s  %d of %d smp_clk register clock pins" \
    $mode $corner $clocked [llength $register_pins]]

# ============================================================================
# Setup and hold
# ============================================================================
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts "FAIL  $check $mode $corner  no constrained path was found"
        continue
    }
    set worst [lindex $ends 0]
    set slack [sta::time_sta_ui [$worst slack]]
    set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
    puts [format "%s  %-5s %-5s %-4s  worst slack %8.1f ps  at %s" \
        $verdict $check $mode $corner $slack [get_full_name [$worst pin]]]
}

# ============================================================================
# Clock skew over the registers and memories of both levels
# ============================================================================
# Each clock pin's latency is taken midway between its early and late
# arrival, so the derates widen no pin's spread. The tiles' own clock pins
# and the clock gates are not counted. The registers' spread and the
# memories' lead on the registers' mean are listed beside the figure.
set memory_cell fakeregfile_128x64
if {$mode eq "func"} {
    set smp_clk [get_clocks smp_clk]
    set latencies {}
    set register_latencies {}
    set memory_latencies {}
    foreach pin [all_registers -clock smp_clk -edge_triggered -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        set edge [expr {[regexp {^(DFFL|SDFL)} $cell] ? "fall" : "rise"}]
        set early [get_property $pin arrival_min_$edge]
        set late  [get_property $pin arrival_max_$edge]
        set edge_time [expr {$edge eq "rise" ? 0.0 : [get_property $smp_clk period] / 2}]
        set latency [list [expr {($early + $late) / 2 - $edge_time}] [get_full_name $pin]]
        lappend latencies $latency
        if {$cell eq $memory_cell} {
            lappend memory_latencies $latency
        } else {
            lappend register_latencies $latency
        }
    }
    if {[llength $register_latencies] < 2 || ![llength $memory_latencies]} {
        puts "FAIL  skew  smp_clk $corner  [llength $register_latencies] registers and [llength $memory_latencies] memory clock pins were found"
    } else {
        set latencies [lsort -real -index 0 $latencies]
        lassign [lindex $latencies 0] earliest earliest_pin
        lassign [lindex $latencies end] latest latest_pin
        set skew [expr {$latest - $earliest}]
        set verdict [expr {$skew > $skew_limit ? "FAIL" : "PASS"}]
        puts [format "%s  skew  smp_clk %-4s  %6.1f ps (at most %.0f) over %d clock pins, %.1f ps at %s to %.1f ps at %s" \
            $verdict $corner $skew $skew_limit [llength $latencies] $earliest $earliest_pin $latest $latest_pin]

        set register_latencies [lsort -real -index 0 $register_latencies]
        set mean 0.0
        foreach latency $register_latencies {
            set mean [expr {$mean + [lindex $latency 0]}]
        }
        set mean [expr {$mean / [llength $register_latencies]}]
        puts [format "INFO  registers smp_clk %-4s  %d clock pins within %.1f ps, mean %.1f ps" \
            $corner [llength $register_latencies] \
            [expr {[lindex $register_latencies end 0] - [lindex $register_latencies 0 0]}] $mean]
        set memory_latencies [lsort -real -index 0 $memory_latencies]
        puts [format "INFO  memories smp_clk %-4s  %d clock pins %.1f to %.1f ps ahead of the registers' mean" \
            $corner [llength $memory_latencies] [expr {$mean - [lindex $memory_latencies end 0]}] \
            [expr {$mean - [lindex $memory_latencies 0 0]}]]
    }
}

puts "flat timing session finished: $mode $corner"
