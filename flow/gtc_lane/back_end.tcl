# ===========================================================================
# back_end.tcl  Lane procedures for the stages after placement
# ===========================================================================

# ---------------------------------------------------------------------------
# Loading
# ---------------------------------------------------------------------------

# Opens a saved stage with one Liberty view per corner. Set
# ::clock_tree_built first on a stage that has a tree, so the port budgets
# count from the mean clock arrival.
proc lane_open_corners {stage corners} {
    read_db [flow_result $stage.odb]
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [dict get $::block(corner_libs) $corner]
    }
    flow_read_constraints
}

# Extracts the routed wires once for each corner with that corner's rules,
# keeps a SPEF file of each and hands it to the timer.
proc lane_extract {stage corners} {
    foreach corner $corners {
        set rules $::block(rc_rules).[dict get $::block(corner_rc) $corner].calibre
        extract_parasitics -ext_model_file $rules
        set spef [flow_result ${stage}_$corner.spef]
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

proc lane_ns {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

# Latency range and skew of the rising clock at the registers of one
# corner. Derates are taken off for the reading, so each pin counts with
# its plain delay as sign-off measures it, and the constraints are read
# again afterwards.
proc lane_clock_spread {corner} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    with_output_to_variable text {
        report_clock_latency -scenes $corner -digits 3
    }
    read_sdc $::block(sdc)
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $text -> early late]} {
        error "no clock latency reported at the corner $corner"
    }
    return [list $early $late [format %.3f [expr {$late - $early}]]]
}

# Counts and slacks of a stage in one file, the corners side by side, with
# the worst paths of each corner beside it. Extra lines of the stage come
# first.
proc lane_report {stage corners {extra {}}} {
    set cells 0
    set clock_buffers 0
    set hold_buffers 0
    set area 0.0
    foreach inst [[flow_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $::kit(fill_cells)} {
            continue
        }
        set area [expr {$area + [flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        if {[string match clkbuf_* [$inst getName]]} {
            incr clock_buffers
        } elseif {[string match hold* [$inst getName]]} {
            incr hold_buffers
        }
    }
    set lines [list \
        [format "%-22s %s" stage $stage] \
        [format "%-22s %d" cells $cells] \
        [format "%-22s %d" "clock buffers" $clock_buffers] \
        [format "%-22s %d" "hold buffers" $hold_buffers] \
        [format "%-22s %.1f %%" utilization [expr {100.0 * $area / [flow_core_area]}]]]
    foreach line $extra {
        lappend lines $line
    }

    foreach corner $corners {
        set scene [sta::find_scene $corner]
        dict lappend values setup_worst [lane_ns [sta::worst_slack_scene $scene max]]
        dict lappend values setup_total [lane_ns [sta::total_negative_slack_scene_cmd $scene max]]
        dict lappend values hold_worst  [lane_ns [sta::worst_slack_scene $scene min]]
        dict lappend values hold_total  [lane_ns [sta::total_negative_slack_scene_cmd $scene min]]
        report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} > [flow_report_file $stage.setup_$corner.rpt]
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
            > [flow_report_file $stage.hold_$corner.rpt]
    }
    set slew_misses [sta::max_slew_violation_count]
    set load_misses [sta::max_capacitance_violation_count]
    foreach corner $corners {
        lassign [lane_clock_spread $corner] early late skew
        dict lappend values latency_min $early
        dict lappend values latency_max $late
        dict lappend values skew $skew
    }

    set rows {
        setup_worst "worst setup (ns)"
        setup_total "setup TNS (ns)"
        hold_worst  "worst hold (ns)"
        hold_total  "hold TNS (ns)"
        latency_min "latency min (ns)"
        latency_max "latency max (ns)"
        skew        "skew (ns)"
    }
    lappend lines [format "%-22s %s" corner [join [lmap corner $corners { format %10s $corner }] ""]]
    foreach {key label} $rows {
        lappend lines [format "%-22s %s" $label [join [lmap value [dict get $values $key] { format %10s $value }] ""]]
    }
    lappend lines [format "%-22s %d" "slew misses" $slew_misses]
    lappend lines [format "%-22s %d" "load misses" $load_misses]

    set channel [open [flow_report_file $stage.rpt] w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# Markers in a report of the router or its checker
proc lane_count_markers {file} {
    set markers 0
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $channel
    return $markers
}

proc lane_wire_length {kind} {
    with_output_to_variable text {
        report_wire_length -summary $kind
    }
    set total 0.0
    foreach {-> length} [regexp -all -inline -line {^met\d+\s+([0-9.]+)um} $text] {
        set total [expr {$total + $length}]
    }
    return [format %.0f $total]
}
