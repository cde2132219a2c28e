# ============================================================================
# routed.tcl : a stage that routes must leave no net without its wire
# ============================================================================
# A detailed route reports the violations of the wires it drew, not the nets
# it never saw: a net created after the global router's incremental start
# gets no route guide, and the router passes it over without a word. Every
# net with two or more pins (cell pins and ports) other than the supplies
# must have a wire once a stage has routed; require_routed stops the stage
# otherwise, listing the first nets.
proc open_nets {block} {
    set open {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    return $open
}

proc require_routed {block what} {
    set open [open_nets $block]
    if {[llength $open]} {
        error "$what: [llength $open] nets with two or more pins have no wire, among them [lrange $open 0 9]"
    }
    puts "$what: every net with two or more pins has a wire"
}
