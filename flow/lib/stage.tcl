# ============================================================================
# stage.tcl : stage databases, constraints and reports
# ============================================================================

# Block settings come first. FLOW_BLOCK names the block's folder under flow/.
source flow/$::env(FLOW_BLOCK)/setup.tcl
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count 4

# The flow's reading sets flow_test_free, and the sign-off reading leaves it
# unset. OpenSTA only warns about a name that matches nothing, so the
# warnings are caught and the stage stops on the first of them.
proc read_flow_sdc {{reading flow}} {
    if {$reading eq "flow"} {
        set ::flow_test_free 1
    } else {
        unset -nocomplain ::flow_test_free
    }
    utl::teeStringBegin
    set failed [catch {read_sdc $::sdc_func} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .* not found\.$} $log]
    if {[llength $unmatched]} {
        error "read_sdc: $::sdc_func names [llength $unmatched] objects that do not exist, first [lindex $unmatched 0]"
    }
}

# Supply pins left off their nets after global_connect, and grid continuity
proc check_supply {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "supply pins: [llength $open] unconnected after global_connect, first [lindex $open 0]"
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            if {[catch {check_power_grid -net [$net getName]} message]} {
                error "check_power_grid: [$net getName] is not one connected grid ($message)"
            }
        }
    }
}

proc open_stage {previous} {
    read_platform_liberty $::vt_flavours
    if {[info exists ::macro_liberty]} {
        dict for {corner files} $::macro_liberty {
            foreach file $files {
                read_liberty -corner $corner $file
            }
        }
    }
    read_db $::build_dir/$previous.odb
    set_dont_use $::platform_dont_use
    read_flow_sdc
    set_flow_rc
}

# An instance named as a net stops the stage: the SPEF that the stages
# read maps instance and net names in one table, and sta then reads the
# net's nodes as pins of the instance and drops them.
proc check_instance_names {} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach net [$block getNets] {
        dict set nets [$net getName] 1
    }
    set clashes {}
    foreach inst [$block getInsts] {
        if {[dict exists $nets [$inst getName]]} {
            lappend clashes [$inst getName]
        }
    }
    if {[llength $clashes]} {
        error "[llength $clashes] instances are named as a net, e.g. [lindex $clashes 0]"
    }
}

proc save_stage {name} {
    check_instance_names
    write_db $::build_dir/$name.odb
}

# Runs body and writes what its commands print to the stage's report file.
proc write_report {name body} {
    set file $::report_dir/$name.rpt
    sta::redirect_file_begin $file
    set failed [catch {uplevel 1 $body} message]
    sta::redirect_file_end
    if {$failed} {
        error $message
    }
    puts "Report $file"
}

# Cell area and core utilization, with taps, in the terms of the layout check.
proc report_utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macro_boxes [$inst getBBox]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }

    # Rows under macros are no part of the core
    set core_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {double([$box dx]) * [$box dy]}]
        foreach macro $macro_boxes {
            set dx [expr {min([$box xMax], [$macro xMax]) - max([$box xMin], [$macro xMin])}]
            set dy [expr {min([$box yMax], [$macro yMax]) - max([$box yMin], [$macro yMin])}]
            if {$dx > 0 && $dy > 0} {
                set row_area [expr {$row_area - double($dx) * $dy}]
            }
        }
        set core_area [expr {$core_area + $row_area / $dbu / $dbu}]
    }
    puts [format "cell_area_um2     %.1f" $cell_area]
    puts [format "core_area_um2     %.1f" $core_area]
    puts [format "utilization_pct   %.1f" [expr {100.0 * $cell_area / $core_area}]]
}

# Share of each threshold flavour among the standard cells, taps aside
proc report_vt_mix {} {
    set counts [dict create]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} continue
        dict incr counts $flavour
        incr total
    }
    dict for {flavour count} $counts {
        puts [format "vt_%-4s cells %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
    }
}

# Slow-corner setup and fast-corner hold with the worst paths of each.
proc report_stage_timing {} {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 1
    report_checks -path_delay min -group_path_count 1 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    report_utilization
}
