# ===========================================================================
# flat_timing.tcl  Flat timing of the top with its routed lanes
# ===========================================================================

source [file join [file dirname [info script]] .. flow kit.tcl]

set flat(start) [clock milliseconds]

# The commit of the run, with the constraints and flat timing scripts
# that differ from it
if {[catch {exec git rev-parse --short=12 HEAD} flat(commit)]} {
    set flat(commit) unknown
} else {
    set changed [exec git diff --name-only HEAD -- constraints scripts/flat_top.tcl [info script]]
    if {$changed ne ""} {
        append flat(commit) " with local changes to [join $changed {, }]"
    }
}

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

set flat(corner)       $::env(FLAT_CORNER)
set flat(mode)         $::env(FLAT_MODE)
set flat(results)      $::env(FLAT_RESULTS)
set flat(top_stage)    $::env(FLAT_TOP_STAGE)
set flat(top_netlist)  $::env(FLAT_TOP_NETLIST)
set flat(top_spef)     $::env(FLAT_TOP_SPEF)
set flat(top_wires)    $::env(FLAT_TOP_WIRES)
set flat(lane_netlist) $::env(FLAT_LANE_NETLIST)
set flat(lane_spef)    $::env(FLAT_LANE_SPEF)
set flat(lane_ports)   $::env(FLAT_LANE_PORTS)
set flat(top_sdc)      [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "constraints"}]/gtc_top_$flat(mode).sdc

set flat(libs)     [dict create slow $kit(slow_lib) fast $kit(fast_lib)]
set flat(lanes)    {u_lane0 u_lane1 u_lane2 u_lane3}
set flat(physical) [concat $kit(tap_cell) $kit(fill_cells)]

# The destination segment of a feedthrough is the channel hop, the top's
# wire and the collector's or merge's input logic to its register, with
# setup. Slot k gets what the cycle leaves after the source, k crossings
# and the setup uncertainty, less 0.5 ns of margin. The cycle is the
# constraints' clock, and the source, crossing and uncertainty are read
# from the lane's port constraints: 9.933 - 1.5 k ns at 13.333 ns (5.433 ns
# for slot 3) and 9.1 - 1.4 k ns at 12.0 ns (4.9 ns). The first estimate
# of 3.0 ns left the valid bits' input logic out.
set flat(grade_period) [expr {[info exists ::env(FLAT_PERIOD)] ? $::env(FLAT_PERIOD) : 13.333}]
set flat(margin)       0.5

# Rows of the port budget table. The feedthrough buses get a row for
# each slot, since every slot has a budget of its own.
set flat(input_rows) {
    {^tr_}         tr_
    {^px_lb_}      px_lb_
    {^px_mr\[}     px_mr
    {^px_live_}    px_live_
    {^px_pr_}      px_pr_
    {^al_}         al_
    {^cf_}         cf_
    {^hold$}       hold
    {^rst_n$}      rst_n
    {^hx_w_in_}    hx_w_in
    {^hx_e_in_}    hx_e_in
    {^scan_en$}    scan_en
    {^test_mode$}  test_mode
    {^scan_in\[}   scan_in
}
set flat(output_rows) {
    {^sc_}         sc_
    {^hx_w_out_}   hx_w_out
    {^hx_e_out_}   hx_e_out
    {^scan_out\[}  scan_out
}

# ---------------------------------------------------------------------------
# Verdicts and units
# ---------------------------------------------------------------------------

set flat(faults) {}

proc flat_fault {message} {
    lappend ::flat(faults) $message
    puts "FAULT $message"
}

# A check that can't run fails at once.
proc flat_stop {message} {
    puts "FAULT $message"
    puts "flat timing $::flat(corner) $::flat(mode): FAIL, the check can't run"
    exit 1
}

# Property values are in ns, path values in seconds. Unconstrained
# and constant pins give INF or -INF.
proc flat_finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc flat_ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc flat_format {value} {
    if {$value eq ""} {
        return --
    }
    return [format %.3f $value]
}

proc flat_write {name lines} {
    set channel [open [file join $::flat(results) $name] w]
    puts $channel [join $lines \n]
    close $channel
}

# Comma-separated rows for the document generators
proc flat_csv {name header rows} {
    set lines {}
    foreach row [linsert $rows 0 $header] {
        set cells {}
        foreach cell $row {
            if {[regexp {[,"]} $cell]} {
                set cell "\"[string map {\" \"\"} $cell]\""
            }
            lappend cells $cell
        }
        lappend lines [join $cells ,]
    }
    flat_write $name $lines
}

# Aligned columns: numbers to the right, text to the left
proc flat_table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set lines {}
    foreach row [linsert $rows 0 $header] {
        set cells {}
        set index 0
        foreach cell $row {
            set width [lindex $widths $index]
            if {[string is double -strict $cell] || $cell eq "--"} {
                lappend cells [format "%${width}s" $cell]
            } else {
                lappend cells [format "%-${width}s" $cell]
            }
            incr index
        }
        lappend lines [string trimright [join $cells "  "]]
        if {$row eq $header} {
            lappend lines [string repeat - [string length [lindex $lines end]]]
        }
    }
    return $lines
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

if {![dict exists $flat(libs) $flat(corner)]} {
    flat_stop "no corner named $flat(corner)"
}
if {$flat(mode) ni {func shift}} {
    flat_stop "no mode named $flat(mode)"
}
foreach path [list $flat(top_netlist) $flat(top_spef) $flat(lane_netlist) $flat(lane_spef) $flat(lane_ports) $flat(top_sdc)] {
    if {![file exists $path]} {
        flat_stop "$path is missing"
    }
}
file mkdir $flat(results)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_liberty [dict get $flat(libs) $flat(corner)]

# The SRAM has a typical view only, which the top's constraints derate.
read_liberty $kit(sram_lib)

# The lane enters as its routed netlist, not as its timing view. The
# layout tools link against the cells' LEF and keep the lane as a module
# of its own only with -hier, where the timer alone needs neither.
read_verilog $flat(top_netlist)
read_verilog $flat(lane_netlist)
if {[info commands read_lef] ne ""} {
    read_lef $kit(tech_lef)
    read_lef $kit(cell_lef)
    read_lef $kit(sram_lef)
    link_design -hier gtc_top
} else {
    link_design gtc_top
}

foreach lane $flat(lanes) {
    set cell [get_cells -quiet $lane]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
        flat_stop "$lane is not linked to the lane's netlist"
    }
}

set flat(cells) 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell ref_name] in $flat(physical)} {
        continue
    }
    incr flat(cells)
    if {[get_property $cell liberty_cell] in {"" NULL}} {
        lappend unlinked [get_full_name $cell]
    }
}
if {[llength $unlinked]} {
    flat_stop "[llength $unlinked] instances have no timing view, such as [lindex $unlinked 0]"
}
if {[llength [get_lib_cells -quiet */$kit(sram_name)]] != 1} {
    flat_stop "the SRAM's timing view does not match its derate"
}

# ---------------------------------------------------------------------------
# Wires and constraints
# ---------------------------------------------------------------------------

# Some timers drop the wires read before when a file is read, so the
# lanes' files always follow the top's.
proc flat_read_wires {} {
    read_spef $::flat(top_spef)
    foreach lane $::flat(lanes) {
        read_spef -path $lane $::flat(lane_spef)
    }
}

flat_read_wires

# Both levels have their clock trees, so the port budgets of the top's
# constraints count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $flat(top_sdc)
set_propagated_clock [all_clocks]

# A load that the constraints set after the wires were read is timed
# wrongly until the wires are read again.
flat_read_wires

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------

# Drivers without wires count only where a path is timed through them,
# or for a port, where its net reaches a pin. Unloaded nets and the tie
# cells' constant nets are left out. A port's own slack is no guide, since
# a timer may give one to an unconnected input.
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set timed [expr {[flat_finite [get_property $pin slack_max]] || [flat_finite [get_property $pin slack_min]]}]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
        set timed [expr {![llength $net] || [llength [get_pins -quiet -of_objects $net]]}]
    } else {
        set timed 1
    }
    if {$timed} {
        lappend unannotated $name
    }
}
if {![regexp {Found (\d+) unannotated} $text]} {
    flat_stop "the annotation report can't be read"
}
if {[llength $unannotated]} {
    flat_stop "[llength $unannotated] timed nets have no wires, such as [lindex $unannotated 0]"
}

# ---------------------------------------------------------------------------
# Flat slack
# ---------------------------------------------------------------------------

set flat(side)   [expr {$flat(corner) eq "slow" ? "max" : "min"}]
set flat(check)  [expr {$flat(side) eq "max" ? "setup" : "hold"}]
set flat(worst)  [sta::worst_slack -$flat(side)]
set flat(total)  [sta::total_negative_slack -$flat(side)]
set flat(missed) [sta::endpoint_violation_count $flat(side)]
if {![flat_finite $flat(worst)]} {
    flat_stop "no path is constrained"
}
if {$flat(worst) < 0} {
    flat_fault "worst $flat(check) slack [flat_format $flat(worst)] ns at $flat(missed) endpoints"
}

report_checks -path_delay $flat(side) -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 3 > [file join $flat(results) paths.txt]

set worst_paths {}
set ends [find_timing_paths -path_delay $flat(side) -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $ends 0 9] {
    lappend worst_paths [list [flat_format [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# ---------------------------------------------------------------------------
# Lane budgets
# ---------------------------------------------------------------------------

# The lane's port constraints are evaluated in an interpreter of their
# own, which records each port's maximum and minimum delay and leaves the
# timer alone. The interpreter never sets clock_tree_built, so the lane's
# clock reference stays a plain '-clock clk'.
proc flat_match_ports {ports args} {
    set found {}
    foreach argument $args {
        foreach pattern $argument {
            if {[string match -* $pattern]} {
                continue
            }
            set pattern [string map {[ \\[ ] \\] \\ \\\\} $pattern]
            foreach port $ports {
                if {[string match $pattern $port]} {
                    lappend found $port
                }
            }
        }
    }
    return $found
}

# A delay without -min or -max sets both.
proc flat_record_delay {kind args} {
    set side ""
    set clock ""
    set values {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-max -min}} {
            set side [string range $word 1 end]
        } elseif {$word eq "-clock"} {
            incr index
            set clock [lindex $args $index]
        } elseif {$word eq "-reference_pin"} {
            incr index
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            continue
        } else {
            lappend values $word
        }
    }
    # Port lists built with lappend hold one-element lists, since the
    # names carry brackets.
    lassign $values delay ports
    foreach item $ports {
        foreach port $item {
            if {$side in {"" max}} {
                dict set ::flat_budgets $port [list $kind $delay]
            }
            if {$side in {"" min}} {
                dict set ::flat_min_budgets $port [list $kind $delay]
            }
            dict set ::flat_clocks $port $clock
        }
    }
}

proc flat_record_uncertainty {args} {
    if {[lindex $args 0] eq "-setup"} {
        set ::flat(lane_uncertainty) [lindex $args 1]
    } elseif {[lindex $args 0] eq "-hold"} {
        set ::flat(lane_hold_uncertainty) [lindex $args 1]
    }
}

proc flat_lane_budgets {file ports} {
    set ::flat_budgets [dict create]
    set ::flat_min_budgets [dict create]
    set ::flat_clocks [dict create]
    set child [interp create]
    $child eval [list set mode $::flat(mode)]
    $child eval {proc unknown {args} { return "" }}
    $child alias get_ports flat_match_ports $ports
    $child alias set_input_delay flat_record_delay input
    $child alias set_output_delay flat_record_delay output
    $child alias set_clock_uncertainty flat_record_uncertainty
    if {[catch {$child eval [list source $file]} message]} {
        flat_stop "the lane's port constraints can't be read: $message"
    }
    foreach name {core_period source_time crossing} {
        if {[catch {$child eval [list set $name]} value] || ![string is double -strict $value]} {
            flat_stop "the lane's port constraints set no $name"
        }
        set ::flat($name) $value
    }
    interp delete $child
    if {abs($::flat(core_period) - $::flat(grade_period)) > 1e-3} {
        flat_stop "the lane's port constraints count from a [flat_format $::flat(core_period)] ns period, not [flat_format $::flat(grade_period)] ns"
    }
    if {![info exists ::flat(lane_uncertainty)] || ![info exists ::flat(lane_hold_uncertainty)]} {
        flat_stop "the lane's port constraints set no setup or no hold uncertainty"
    }
    return $::flat_budgets
}

set flat(lane_ports_list) {}
foreach pin [get_pins u_lane0/*] {
    lappend flat(lane_ports_list) [string range [get_full_name $pin] [string length u_lane0/] end]
}
set flat(budgets) [flat_lane_budgets $flat(lane_ports) $flat(lane_ports_list)]
set flat(min_budgets) $flat_min_budgets

# ---------------------------------------------------------------------------
# Top budgets
# ---------------------------------------------------------------------------

# The top's constraints of the mode are evaluated the same way, for the
# budget table only. Ports are filtered by direction, and a maximum delay
# from ports is kept as the bound of those ports.
proc flat_match_top_ports {ports args} {
    set direction ""
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word eq "-filter"} {
            incr index
            if {![regexp {^direction\s*==\s*(input|output)$} [lindex $args $index] -> direction]} {
                error "unknown filter [lindex $args $index]"
            }
        } elseif {![string match -* $word]} {
            foreach item $word {
                lappend patterns {*}$item
            }
        }
    }
    set found {}
    foreach port [flat_match_ports [dict keys $ports] $patterns] {
        if {$direction eq "" || [dict get $ports $port] eq $direction} {
            lappend found $port
        }
    }
    return $found
}

proc flat_record_bound {args} {
    set bound [lindex $args 0]
    set index [lsearch -exact $args -from]
    if {![string is double -strict $bound] || $index < 0} {
        return
    }
    foreach item [lindex $args $index+1] {
        foreach port $item {
            dict set ::flat_bounds $port $bound
        }
    }
}

proc flat_top_budgets {file ports} {
    set ::flat_budgets [dict create]
    set ::flat_min_budgets [dict create]
    set ::flat_clocks [dict create]
    set ::flat_bounds [dict create]
    set child [interp create]
    $child eval {proc unknown {args} { return "" }}
    $child alias get_ports flat_match_top_ports $ports
    $child alias set_input_delay flat_record_delay input
    $child alias set_output_delay flat_record_delay output
    $child alias set_max_delay flat_record_bound
    if {[catch {$child eval [list source $file]} message]} {
        flat_stop "the top's constraints can't be read: $message"
    }
    interp delete $child
    set budgets [dict create]
    foreach port [dict keys $ports] {
        set kind [dict get $ports $port]
        set values {}
        foreach {name table} [list max $::flat_budgets min $::flat_min_budgets] {
            if {[dict exists $table $port]} {
                lassign [dict get $table $port] recorded delay
                if {$recorded ne $kind} {
                    flat_stop "the top's constraints give the $kind $port an $recorded delay"
                }
                dict set values $name $delay
            }
        }
        if {![dict size $values]} {
            continue
        }
        dict set budgets $port [list $kind [dict get $::flat_clocks $port] \
            [expr {[dict exists $values min] ? [dict get $values min] : ""}] \
            [expr {[dict exists $values max] ? [dict get $values max] : ""}] \
            [expr {[dict exists $::flat_bounds $port] ? [dict get $::flat_bounds $port] : ""}]]
    }
    return $budgets
}

set top_ports [dict create]
foreach port [get_ports *] {
    dict set top_ports [get_full_name $port] [get_property $port direction]
}
set flat(top_budgets) [flat_top_budgets $flat(top_sdc) $top_ports]

# Data bits of one feedthrough slot
foreach bus {ftw fte} {
    set data [llength [lsearch -all -glob $flat(lane_ports_list) "${bus}_out_data\\\[*"]]
    set valid [llength [lsearch -all -glob $flat(lane_ports_list) "${bus}_out_valid\\\[*"]]
    if {$valid == 0 || $data % $valid} {
        flat_stop "the lane's $bus outputs do not split into slots"
    }
    set flat(slot_width,$bus) [expr {$data / $valid}]
    set flat(slots,$bus) $valid
}

# ---------------------------------------------------------------------------
# Clock references
# ---------------------------------------------------------------------------

# A speed grade's runs must read that grade's constraints. In shift mode
# the clock is the shift clock, so only the lane's budgets are held to the
# grade's period.
set flat(period) [get_property [get_clocks clk] period]
if {$flat(mode) eq "func" && abs($flat(period) - $flat(grade_period)) > 1e-3} {
    flat_stop "the clock of $flat(top_sdc) has a period of [flat_format $flat(period)] ns, not [flat_format $flat(grade_period)] ns"
}

# Mean arrival of the rising clock at each lane's registers, midway
# between early and late, as the lane's budgets count it
set arrivals [dict create]
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    if {![regexp {^(u_lane\d)/} [get_full_name $pin] -> lane]} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[flat_finite $early] && [flat_finite $late]} {
        dict lappend arrivals $lane [expr {($early + $late) / 2.0}]
    }
}
foreach lane $flat(lanes) {
    if {![dict exists $arrivals $lane]} {
        flat_stop "no clocked register in $lane"
    }
    set times [dict get $arrivals $lane]
    set flat(mean,$lane) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# ---------------------------------------------------------------------------
# Feedthrough segments
# ---------------------------------------------------------------------------

# Lane pins of one slot, or of one bit of it (a data bit or valid)
proc flat_slot_pins {lane bus side slot {bit ""}} {
    set width $::flat(slot_width,$bus)
    set names {}
    if {$bit in {"" valid}} {
        lappend names "$lane/${bus}_${side}_valid\[$slot\]"
    }
    if {$bit eq ""} {
        for {set index [expr {$slot * $width}]} {$index < ($slot + 1) * $width} {incr index} {
            lappend names "$lane/${bus}_${side}_data\[$index\]"
        }
    } elseif {$bit ne "valid"} {
        lappend names "$lane/${bus}_${side}_data\[[expr {$slot * $width + $bit}]\]"
    }
    return [get_pins $names]
}

proc flat_launch_clock {pin} {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $clock_pin is_register_clock]} {
            return [get_property $clock_pin arrival_max_rise]
        }
    }
    return ""
}

# The lanes that a slot passes: its source, those it crosses in order,
# the last one and the top's destination with its instance
proc flat_slot_route {bus slot} {
    if {$bus eq "ftw"} {
        set source u_lane$slot
        set crossed {}
        for {set lane [expr {$slot - 1}]} {$lane >= 0} {incr lane -1} {
            lappend crossed u_lane$lane
        }
        return [list $source $crossed u_lane0 collector u_writeback_collector]
    }
    set source u_lane[expr {3 - $slot}]
    set crossed {}
    for {set lane [expr {4 - $slot}]} {$lane <= 3} {incr lane} {
        lappend crossed u_lane$lane
    }
    return [list $source $crossed u_lane3 merge u_defect_merge]
}

# The worst path of one slot, or of one bit of it, split at the lane pins
# it passes. A pin's time is taken at the leaf pin that drives it, so the
# short wire from the driver to the pin and across the channel counts to
# the next segment.
proc flat_feedthrough {bus slot {bit ""}} {
    lassign [flat_slot_route $bus $slot] source crossed last destination instance
    set label "$bus slot $slot[expr {$bit eq "" ? "" : " bit $bit"}]"
    set through [list -through [flat_slot_pins $source $bus out 0 $bit]]
    if {$slot > 0} {
        lappend through -through [flat_slot_pins $last $bus out $slot $bit]
    }
    set ends [find_timing_paths -path_delay max {*}$through -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        flat_fault "$label: no timed path from $source to the $destination"
        return {}
    }
    # Everything is taken from the path before the next query, which may
    # free it.
    set end [lindex $ends 0]
    set start_pin [get_property $end startpoint]
    set startpoint [get_full_name $start_pin]
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set setup [flat_ns [$end margin]]
    set points [get_property $end points]
    foreach point $points {
        if {[regexp {^(u_lane\d)/} [get_full_name [get_property $point pin]] -> lane]} {
            set leave($lane) [get_property $point arrival]
        }
    }
    set arrival [get_property [lindex $points end] arrival]

    if {![string match $source/* $startpoint]} {
        flat_fault "$label: the worst path starts at $startpoint, outside $source"
        return {}
    }
    if {![string match $instance.* $endpoint]} {
        flat_fault "$label: the worst path ends at $endpoint, outside the $destination"
        return {}
    }
    set launch [flat_launch_clock $start_pin]
    if {![flat_finite $launch]} {
        flat_fault "$label: no clock arrival at the register of $startpoint"
        return {}
    }

    set segments [list [list source $source "register to slot 0 out" \
        [expr {$leave($source) - $launch}] $::flat(source_time)]]
    set previous $source
    set entry 0
    foreach lane $crossed {
        if {![info exists leave($lane)]} {
            flat_fault "$label: the worst path does not pass $lane"
            return {}
        }
        lappend segments [list crossing $lane "slot $entry in to slot [expr {$entry + 1}] out" \
            [expr {$leave($lane) - $leave($previous)}] $::flat(crossing)]
        set previous $lane
        incr entry
    }
    set destination_budget [expr {$::flat(period) - $::flat(lane_uncertainty) - $::flat(source_time) \
        - $entry * $::flat(crossing) - $::flat(margin)}]
    lappend segments [list destination $destination "slot $slot out to register, with setup" \
        [expr {$arrival - $leave($previous) + $setup}] $destination_budget]

    set path [list $label $startpoint $endpoint [flat_format $arrival] [flat_format $slack]]
    return [list $segments $path]
}

# Worst path of each slot
set segment_rows {}
set path_rows {}
set flat(segments) 0
set flat(over) 0
foreach bus {ftw fte} {
    for {set slot 0} {$slot < $flat(slots,$bus)} {incr slot} {
        set result [flat_feedthrough $bus $slot]
        if {![llength $result]} {
            continue
        }
        lassign $result segments path
        lappend path_rows $path
        foreach segment $segments {
            lassign $segment name lane span delay budget
            set margin [expr {$budget - $delay}]
            set flag ""
            if {$margin < 0} {
                set flag OVER
                incr flat(over)
                flat_fault "$bus slot $slot: $name segment at $lane takes [flat_format $delay] ns of [flat_format $budget] ns"
            }
            lappend segment_rows [list $bus $slot $name $lane $span [flat_format $delay] [flat_format $budget] [flat_format $margin] $flag]
            incr flat(segments)
        }
    }
}

# Every net of every slot: each data bit and the valid on its own. A net
# is over when one of its segments is, and the first 20 are listed as
# faults.
set net_rows {}
set flat(nets) 0
set flat(nets_over) 0
set flat(nets_unloaded) 0
foreach bus {ftw fte} {
    for {set slot 0} {$slot < $flat(slots,$bus)} {incr slot} {
        lassign [flat_slot_route $bus $slot] source crossed last destination
        set bits {}
        for {set bit 0} {$bit < $flat(slot_width,$bus)} {incr bit} {
            lappend bits $bit
        }
        lappend bits valid
        foreach bit $bits {
            incr flat(nets)
            set pin [flat_slot_pins $last $bus out $slot $bit]
            set pin_name [get_full_name $pin]
            set crossed_text [expr {[llength $crossed] ? [join $crossed ,] : "--"}]

            # The collector reads the valid of slot 0 alone, so the other
            # valids end unloaded at the top.
            set loads [lmap load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
                expr {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical] ? $load : [continue]}
            }]
            if {![llength $loads]} {
                lappend net_rows [list $bus $slot $bit $source $crossed_text -- $pin_name -- -- -- -- -- -- -- -- unloaded]
                incr flat(nets_unloaded)
                continue
            }
            set result [flat_feedthrough $bus $slot $bit]
            if {![llength $result]} {
                lappend net_rows [list $bus $slot $bit $source $crossed_text -- $pin_name -- -- -- -- -- -- -- -- "no path"]
                flat_fault "$bus slot $slot bit $bit: no timed path through $pin_name"
                continue
            }
            lassign $result segments path
            set delays [dict create source -- crossing {} destination --]
            set worst ""
            set over {}
            foreach segment $segments {
                lassign $segment name lane span delay budget
                set margin [expr {$budget - $delay}]
                if {$worst eq "" || $margin < $worst} {
                    set worst $margin
                }
                if {$margin < 0} {
                    lappend over "$name at $lane [flat_format $delay] ns of [flat_format $budget] ns"
                }
                if {$name eq "crossing"} {
                    dict lappend delays crossing [flat_format $delay]
                } else {
                    dict set delays $name [flat_format $delay]
                    dict set delays ${name}_budget [flat_format $budget]
                }
            }
            set crossings [dict get $delays crossing]
            while {[llength $crossings] < 3} {
                lappend crossings --
            }
            set flag ""
            if {[llength $over]} {
                set flag OVER
                incr flat(nets_over)
                if {$flat(nets_over) <= 20} {
                    flat_fault "$bus slot $slot bit $bit: [join $over {, }]"
                }
            }
            lappend net_rows [list $bus $slot $bit $source $crossed_text \
                $destination $pin_name [dict get $delays source] {*}$crossings [dict get $delays destination] \
                [dict get $delays destination_budget] [flat_format $worst] [lindex $path 4] $flag]
        }
    }
}
if {$flat(nets_over) > 20} {
    flat_fault "[expr {$flat(nets_over) - 20}] more feedthrough nets over budget"
}

set heading "$flat(corner) corner, $flat(mode) mode, top at $flat(top_stage) with $flat(top_wires) wires"
set lines [list "Feedthrough segments, $heading" "" \
    "Segment delays of the worst path of each slot against their budgets (ns)" ""]
lappend lines {*}[flat_table {Bus Slot Segment Where Span Delay Budget Margin Flag} $segment_rows]
lappend lines "" "Worst path of each slot (ns)" ""
lappend lines {*}[flat_table {Slot Startpoint Endpoint Arrival Slack} $path_rows]
flat_write feedthrough.txt $lines

set net_header {Bus Slot Bit Source Crossed Destination Pin Source Crossing1 Crossing2 Crossing3 Destination Budget Margin Slack Flag}
set lines [list "Feedthrough nets, $heading" "" \
    "Segments of the worst path through each net (ns). The source budget is [flat_format $flat(source_time)] ns," \
    "each crossing's [flat_format $flat(crossing)] ns, and the destination's is given. Pin is the last lane's output." ""]
lappend lines {*}[flat_table $net_header $net_rows]
flat_write feedthrough_nets.txt $lines
flat_csv feedthrough.csv {bus slot segment where span delay budget margin flag} $segment_rows
flat_csv feedthrough_nets.csv {bus slot bit source crossed destination pin source_delay crossing_1 crossing_2 crossing_3
    destination_delay destination_budget margin slack flag} $net_rows
flat_csv feedthrough_paths.csv {slot startpoint endpoint arrival slack} $path_rows

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

proc flat_port_row {name direction} {
    if {[regexp {^(ftw|fte)_(in|out)_(data|valid)\[(\d+)\]$} $name -> bus side kind bit]} {
        set width [expr {$kind eq "valid" ? 1 : $::flat(slot_width,$bus)}]
        return "${bus}_$side slot [expr {$bit / $width}]"
    }
    set rows [expr {$direction eq "input" ? $::flat(input_rows) : $::flat(output_rows)}]
    foreach {pattern label} $rows {
        if {[regexp $pattern $name]} {
            return $label
        }
    }
    return ""
}

# Inputs: the latest arrival at the lane's first loads after the lane's
# mean clock arrival. Outputs: the time that the path beyond the pin
# takes, counted as the lane's output delay is, from the required time at
# the lane's driver. Both stand against the lane's own delay for the pin.
proc flat_port_figure {lane port direction} {
    set net [get_nets -quiet $lane/$port]
    if {![llength $net]} {
        return ""
    }
    set mean $::flat(mean,$lane)
    set worst ""
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $direction} {
            continue
        }
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_max_$edge]
            if {![flat_finite $arrival]} {
                continue
            }
            if {$direction eq "input"} {
                set figure [expr {$arrival - $mean}]
            } else {
                set slack [get_property $pin slack_max_$edge]
                if {![flat_finite $slack]} {
                    continue
                }
                set figure [expr {$::flat(period) - $::flat(lane_uncertainty) + $mean - ($arrival + $slack)}]
            }
            if {$worst eq "" || $figure > $worst} {
                set worst $figure
            }
        }
    }
    return $worst
}

# The early side, taken at the lane's pin, where the timer gives the
# arrival of the pin's driver. Returns the earliest arrival after the
# lane's mean clock arrival and, for an output, the largest minimum output
# delay that the hold requirement beyond the pin allows: the mean clock
# arrival plus the hold uncertainty, less the hold required time.
proc flat_port_earliest {lane port direction} {
    set pin [get_pins -quiet $lane/$port]
    if {![llength $pin]} {
        return {"" ""}
    }
    set mean $::flat(mean,$lane)
    set earliest ""
    set allowed ""
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_min_$edge]
        if {![flat_finite $arrival]} {
            continue
        }
        if {$earliest eq "" || $arrival - $mean < $earliest} {
            set earliest [expr {$arrival - $mean}]
        }
        set slack [get_property $pin slack_min_$edge]
        if {$direction eq "output" && [flat_finite $slack]} {
            set figure [expr {$mean + $::flat(lane_hold_uncertainty) - ($arrival - $slack)}]
            if {$allowed eq "" || $figure < $allowed} {
                set allowed $figure
            }
        }
    }
    return [list $earliest $allowed]
}

set rows [dict create]
foreach port $flat(lane_ports_list) {
    if {$port eq "clk"} {
        continue
    }
    set direction [get_property [get_pins u_lane0/$port] direction]
    set row [flat_port_row $port $direction]
    if {$row eq ""} {
        flat_stop "the lane port $port belongs to no row of the budget table"
    }
    if {![dict exists $flat(budgets) $port]} {
        flat_fault "the lane's constraints give $port no delay"
        continue
    }
    lassign [dict get $flat(budgets) $port] kind budget
    if {$kind ne $direction} {
        flat_fault "the lane's constraints give the $direction $port an $kind delay"
        continue
    }
    set minimum ""
    if {[dict exists $flat(min_budgets) $port]} {
        lassign [dict get $flat(min_budgets) $port] kind minimum
        if {$kind ne $direction} {
            flat_fault "the lane's constraints give the $direction $port an $kind minimum delay"
            continue
        }
    }
    dict lappend rows $row [list $port $direction $budget $minimum]
}

set order {}
foreach {pattern label} $flat(input_rows) {
    lappend order $label
}
foreach bus {ftw fte} {
    for {set slot 0} {$slot < $flat(slots,$bus) - 1} {incr slot} {
        lappend order "${bus}_in slot $slot"
    }
}
foreach {pattern label} $flat(output_rows) {
    lappend order $label
}
foreach bus {ftw fte} {
    for {set slot 0} {$slot < $flat(slots,$bus)} {incr slot} {
        lappend order "${bus}_out slot $slot"
    }
}

# A budget shared by the bits of a row is shown once, otherwise as its
# range.
proc flat_budget_text {values} {
    set values [lsort -unique -real [lsearch -all -inline -not -exact $values ""]]
    if {![llength $values]} {
        return --
    }
    if {[llength $values] == 1} {
        return [flat_format $values]
    }
    return "[flat_format [lindex $values 0]]-[flat_format [lindex $values end]]"
}

# The early side is judged at the hold corner only.
set flat(early) [expr {$flat(side) eq "min"}]

set budget_rows {}
set early_rows {}
set csv_rows {}
set flat(port_rows) 0
set flat(broken) 0
set flat(early_rows) 0
set flat(early_broken) 0
foreach row $order {
    if {![dict exists $rows $row]} {
        continue
    }
    set bits [dict get $rows $row]
    set direction [lindex $bits 0 1]
    set dir [expr {$direction eq "input" ? "in" : "out"}]
    set cells {}
    set worst_margin ""
    set worst_figure ""
    set worst_pin ""
    set early_cells {}
    set early_margin ""
    set early_figure ""
    set early_pin ""
    set allowed ""
    foreach lane $flat(lanes) {
        set lane_worst ""
        set lane_early ""
        foreach bit $bits {
            lassign $bit port bit_direction budget minimum
            set figure [flat_port_figure $lane $port $direction]
            if {$figure ne ""} {
                if {$lane_worst eq "" || $figure > $lane_worst} {
                    set lane_worst $figure
                }
                set margin [expr {$budget - $figure}]
                if {$worst_margin eq "" || $margin < $worst_margin} {
                    set worst_margin $margin
                    set worst_figure $figure
                    set worst_pin $lane/$port
                }
            }
            if {!$flat(early)} {
                continue
            }
            lassign [flat_port_earliest $lane $port $direction] figure bit_allowed
            if {$bit_allowed ne "" && ($allowed eq "" || $bit_allowed < $allowed)} {
                set allowed $bit_allowed
            }
            if {$figure eq ""} {
                continue
            }
            if {$lane_early eq "" || $figure < $lane_early} {
                set lane_early $figure
            }
            if {$minimum eq ""} {
                if {$early_figure eq "" || $figure < $early_figure} {
                    set early_figure $figure
                    set early_pin $lane/$port
                }
                continue
            }
            set margin [expr {$direction eq "input" ? $figure - $minimum : $figure + $minimum}]
            if {$early_margin eq "" || $margin < $early_margin} {
                set early_margin $margin
                set early_figure $figure
                set early_pin $lane/$port
            }
        }
        lappend cells [flat_format $lane_worst]
        lappend early_cells [flat_format $lane_early]
    }

    set flag ""
    if {$worst_margin eq ""} {
        set flag untimed
    } elseif {$worst_margin < 0} {
        set flag BROKEN
        incr flat(broken)
        flat_fault "lane budget of $row broken at $worst_pin by [flat_format [expr {-$worst_margin}]] ns"
    }
    incr flat(port_rows)
    set shown [flat_budget_text [lmap bit $bits { lindex $bit 2 }]]
    lappend budget_rows [list $row $dir $shown {*}$cells \
        [flat_format $worst_figure] [flat_format $worst_margin] $flag [expr {$worst_pin eq "" ? "--" : $worst_pin}]]

    set early_shown --
    set early_flag ""
    if {$flat(early)} {
        set early_shown [flat_budget_text [lmap bit $bits { lindex $bit 3 }]]
        if {$early_figure eq ""} {
            set early_flag untimed
        } elseif {$early_shown eq "--"} {
            set early_flag "no budget"
        } elseif {$early_margin < 0} {
            set early_flag BROKEN
            incr flat(early_broken)
            flat_fault "lane minimum budget of $row broken at $early_pin by [flat_format [expr {-$early_margin}]] ns"
        }
        incr flat(early_rows)
        lappend early_rows [list $row $dir $early_shown {*}$early_cells [flat_format $early_figure] \
            [flat_format $early_margin] $early_flag [expr {$early_pin eq "" ? "--" : $early_pin}] [flat_format $allowed]]
    }
    lappend csv_rows [list $row $dir [flat_budget_text [lmap bit $bits { lindex $bit 3 }]] $shown \
        {*}$cells [flat_format $worst_figure] [flat_format $worst_margin] $flag $worst_pin \
        {*}[expr {$flat(early) ? $early_cells : {-- -- -- --}}] [flat_format $early_figure] \
        [flat_format $early_margin] $early_flag $early_pin [flat_format $allowed]]
}

# Top budgets by group of ports: the name up to its first underscore,
# the direction, the clock and the delays
set groups [dict create]
foreach port [lsort -dictionary [dict keys $flat(top_budgets)]] {
    lassign [dict get $flat(top_budgets) $port] kind clock minimum maximum bound
    regsub {\[\d+\]$} $port "" base
    set prefix [expr {[string first _ $base] > 0 ? [string range $base 0 [string first _ $base]] : $base}]
    dict lappend groups [list $prefix $kind $clock $minimum $maximum $bound] $port
}
set top_rows {}
dict for {key ports} $groups {
    lassign $key prefix kind clock minimum maximum bound
    set bases {}
    foreach port $ports {
        if {[regexp {^(.*)\[(\d+)\]$} $port -> base bit]} {
            dict lappend bases $base $bit
        } else {
            dict set bases $port {}
        }
    }
    if {[dict size $bases] > 1} {
        set label "$prefix*"
    } else {
        set base [lindex [dict keys $bases] 0]
        set indices [lsort -integer [dict get $bases $base]]
        if {[llength $indices] > 1} {
            set label "$base\[[lindex $indices end]:[lindex $indices 0]\]"
        } elseif {[llength $indices]} {
            set label "$base\[$indices\]"
        } else {
            set label $base
        }
    }
    lappend top_rows [list $label [expr {$kind eq "input" ? "in" : "out"}] $clock [llength $ports] \
        [flat_format $minimum] [flat_format $maximum] [flat_format $bound]]
}

set lines [list "Lane port budgets, $heading" "" "Mean clock arrival at each lane's registers (ns)" ""]
lappend lines {*}[flat_table $flat(lanes) [list [lmap lane $flat(lanes) { flat_format $flat(mean,$lane) }]]]
lappend lines "" "Worst figure of each bus at each lane against the lane's budget (ns)" ""
lappend lines {*}[flat_table [list Bus Dir Budget {*}$flat(lanes) Worst Margin Flag {Worst pin}] $budget_rows]
if {$flat(early)} {
    lappend lines "" "Earliest arrival of each bus at each lane's pins against the lane's minimum delay (ns)." \
        "An input must not arrive before its minimum input delay, and an output must not change" \
        "before the negative of its minimum output delay. Allowed is the largest minimum output" \
        "delay that the hold requirement beyond the pin allows, for information." ""
    lappend lines {*}[flat_table [list Bus Dir Minimum {*}$flat(lanes) Earliest Margin Flag {Earliest pin} Allowed] $early_rows]
}
lappend lines "" "Top port budgets of $flat(top_sdc) (ns). Bound is a maximum delay from the pin." ""
lappend lines {*}[flat_table {Ports Dir Clock Bits Minimum Maximum Bound} $top_rows]
flat_write port_budgets.txt $lines

flat_csv port_budgets.csv [list bus dir minimum maximum {*}[lmap lane $flat(lanes) { set lane latest_$lane }] \
    latest latest_margin latest_flag latest_pin {*}[lmap lane $flat(lanes) { set lane earliest_$lane }] \
    earliest earliest_margin earliest_flag earliest_pin allowed] $csv_rows
flat_csv top_budgets.csv {ports dir clock bits minimum maximum bound} $top_rows

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set seconds [expr {([clock milliseconds] - $flat(start)) / 1000.0}]
set verdict [expr {[llength $flat(faults)] ? "FAIL" : "PASS"}]
set lines [list \
    [format "%-24s %s" corner "$flat(corner) ([file rootname [file tail [dict get $flat(libs) $flat(corner)]]])"] \
    [format "%-24s %s" mode $flat(mode)] \
    [format "%-24s %s" commit $flat(commit)] \
    [format "%-24s %s" "top stage" $flat(top_stage)] \
    [format "%-24s %s" "top wires" "$flat(top_wires) ($flat(top_spef))"] \
    [format "%-24s %s" "lane netlist" $flat(lane_netlist)] \
    [format "%-24s %s" "lane wires" $flat(lane_spef)] \
    [format "%-24s %d" cells $flat(cells)] \
    [format "%-24s %s ns" "worst $flat(check) slack" [flat_format $flat(worst)]] \
    [format "%-24s %s ns" "$flat(check) TNS" [flat_format $flat(total)]] \
    [format "%-24s %d" "failing endpoints" $flat(missed)] \
    [format "%-24s %d of %d over budget" "feedthrough segments" $flat(over) $flat(segments)] \
    [format "%-24s %d of %d broken" "port budget rows" $flat(broken) $flat(port_rows)] \
    [format "%-24s %s" "minimum budget rows" [expr {$flat(early) ? "$flat(early_broken) of $flat(early_rows) broken" : "not judged at this corner"}]] \
    [format "%-24s %d of %d over budget, %d unloaded" "feedthrough nets" $flat(nets_over) $flat(nets) $flat(nets_unloaded)] \
    [format "%-24s %.1f s" "run time" $seconds] \
    [format "%-24s %s" verdict $verdict] \
    "" \
    "Worst $flat(check) endpoints (ns)" \
    ""]
lappend lines {*}[flat_table {Slack Startpoint Endpoint} $worst_paths]
if {[llength $flat(faults)]} {
    lappend lines "" "Faults" ""
    lappend lines {*}$flat(faults)
}
flat_write summary.txt $lines
puts [join $lines \n]

puts [format "flat timing %s %s: worst %s %s ns, TNS %s ns, %d of %d segments and %d of %d nets over budget, %d of %d port rows broken%s, %s" \
    $flat(corner) $flat(mode) $flat(check) [flat_format $flat(worst)] [flat_format $flat(total)] \
    $flat(over) $flat(segments) $flat(nets_over) $flat(nets) $flat(broken) $flat(port_rows) \
    [expr {$flat(early) ? ", $flat(early_broken) of $flat(early_rows) minimum rows broken" : ""}] $verdict]
if {$verdict ne "PASS"} {
    exit 1
}
