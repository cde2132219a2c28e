# ============================================================================
# flat_clock.tcl : smp_clk arrival at every register and memory, read flat
# ============================================================================
# Run in sta by eco_skew.tcl. Reads the top's netlist with the tile's routed
# netlist in each slot, the top's and the tile's extraction, and prints the
# latency of every smp_clk register and memory clock pin at one corner,
# taken midway between its early and late arrival as the flat timing check
# takes it. One line a pin: "LATENCY <group> <latency ps> <pin>", the group
# being tile<N> for the pins inside tile slot N, memory, or top.
source flow/lib/platform.tcl

set corner $::env(FLAT_CORNER)
foreach file [liberty_files [dict get {slow SS fast FF} $corner] {R L SL}] {
    read_liberty $file
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design nlc_top
# The top's extraction first, so that the nets ending on tile pins keep theirs
read_spef $::env(FLAT_TOP_SPEF)
foreach tile [get_cells -filter "ref_name == nlc_tile" *] {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}
set ::clock_tree_built 1
source $::env(FLAT_SDC)

set smp_clk [get_clocks smp_clk]
foreach pin [all_registers -clock smp_clk -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    set edge [expr {[regexp {^(DFFL|SDFL)} $cell] ? "fall" : "rise"}]
    set edge_time [expr {$edge eq "rise" ? 0.0 : [get_property $smp_clk period] / 2}]
    set latency [expr {([get_property $pin arrival_min_$edge] + [get_property $pin arrival_max_$edge]) / 2 - $edge_time}]
    set name [get_full_name $pin]
    if {[regexp {^g_tile\[(\d+)\]\.u_tile/} $name -> slot]} {
        set group tile$slot
    } elseif {$cell eq "fakeregfile_128x64"} {
        set group memory
    } else {
        set group top
    }
    puts [format "LATENCY %s %.2f %s" $group $latency $name]
}
puts "flat clock session finished"
