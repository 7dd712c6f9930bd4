# ===========================================================================
# common.tcl  Procedures common to every level of the flow
# ===========================================================================

source [file join [file dirname [info script]] kit.tcl]

set flow(threads) [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $flow(threads)

# ---------------------------------------------------------------------------
# Files of a block
# ---------------------------------------------------------------------------

proc flow_result {name} {
    return [file join $::block(results) $name]
}

proc flow_report_file {name} {
    file mkdir [file join $::block(results) reports]
    return [file join $::block(results) reports $name]
}

# Constraints of a level stand in one folder per speed grade. The
# variable FLOW_CONSTRAINTS names it, and constraints/ is the default.
proc flow_constraints {name} {
    set folder [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "constraints"}]
    return [file join $folder $name]
}

# Hooks hold what a particular tool adds to a step. The variable
# FLOW_HOOKS names their folder, and a missing hook is skipped.
proc flow_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set path [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $path]} {
        uplevel #0 [list source $path]
    }
}

# ---------------------------------------------------------------------------
# Database units
# ---------------------------------------------------------------------------

proc flow_block {} {
    return [ord::get_db_block]
}

proc flow_microns {dbu} {
    return [expr {double($dbu) / [[flow_block] getDbUnitsPerMicron]}]
}

proc flow_dbu {microns} {
    return [expr {round($microns * [[flow_block] getDbUnitsPerMicron])}]
}

# ---------------------------------------------------------------------------
# Loading and saving
# ---------------------------------------------------------------------------

proc flow_read_timing_libraries {} {
    read_liberty $::kit(slow_lib)
    foreach lib $::block(macro_libs) {
        read_liberty $lib
    }
}

proc flow_read_constraints {} {
    read_sdc $::block(sdc)
    source $::kit(rc)
    set_dont_use $::kit(dont_use)
}

proc flow_read_netlist {} {
    read_lef $::kit(tech_lef)
    read_lef $::kit(cell_lef)
    foreach lef $::block(macro_lefs) {
        read_lef $lef
    }
    flow_read_timing_libraries
    read_verilog $::block(netlist)
    link_design $::block(name)
    flow_read_constraints
}

proc flow_open {stage} {
    read_db [flow_result $stage.odb]
    flow_read_timing_libraries
    flow_read_constraints
}

proc flow_save {stage} {
    write_db [flow_result $stage.odb]
    write_def [flow_result $stage.def]
    puts "saved [flow_result $stage.odb]"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Area of the cells, the taps and the macros, in square microns
proc flow_cell_area {} {
    set area(cells) 0.0
    set area(taps) 0.0
    set area(macros) 0.0
    foreach inst [[flow_block] getInsts] {
        set master [$inst getMaster]
        set size [expr {[flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set area(macros) [expr {$area(macros) + $size}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set area(taps) [expr {$area(taps) + $size}]
        } else {
            set area(cells) [expr {$area(cells) + $size}]
        }
    }
    return [array get area]
}

proc flow_core_area {} {
    set core [[flow_block] getCoreArea]
    return [expr {[flow_microns [$core dx]] * [flow_microns [$core dy]]}]
}

proc flow_report {stage} {
    estimate_parasitics -placement
    set file [flow_report_file $stage.rpt]
    array set area [flow_cell_area]
    set core [flow_core_area]
    set cells 0
    set flops 0
    set gates 0
    foreach inst [[flow_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        if {[string match "*dlclkp*" [$master getName]]} {
            incr gates
        } elseif {[$master isSequential]} {
            incr flops
        }
    }
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    set lines [list \
        [format "stage          %s" $stage] \
        [format "cells          %d" $cells] \
        [format "flops          %d" $flops] \
        [format "clock gates    %d" $gates] \
        [format "cell area      %.1f um2" $area(cells)] \
        [format "tap area       %.1f um2" $area(taps)] \
        [format "core area      %.1f um2" $core] \
        [format "utilization    %.1f %%" [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core}]] \
        [format "setup WNS      %.3f ns" [expr {min(0.0, $wns)}]] \
        [format "setup TNS      %.3f ns" $tns] \
        [format "worst setup    %.3f ns" $wns] \
        [format "worst hold     %.3f ns" $hold] \
        [format "slew misses    %d" [sta::max_slew_violation_count]] \
        [format "load misses    %d" [sta::max_capacitance_violation_count]]]
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        > [flow_report_file $stage.setup.rpt]
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        > [flow_report_file $stage.hold.rpt]
}

# Buffers and largest fanout of the tree behind an input port
proc flow_report_tree {port} {
    set buffers 0
    set widest 0
    set nets [list [[[flow_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in [flow_buffer_masters]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts "tree of $port: $buffers buffers, largest fanout $widest"
}

proc flow_buffer_masters {} {
    global flow_buffers
    if {![info exists flow_buffers]} {
        set flow_buffers {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [$master getName]]} {
                    lappend flow_buffers [$master getName]
                }
            }
        }
    }
    return $flow_buffers
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Track positions of a layer in its preferred direction, in microns
proc flow_track_grid {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[flow_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    return [lmap position $positions { flow_microns $position }]
}

# Places ports on one edge of the die, one to a slot. Slots are counted
# from the edge's low end in units of the layer's track pitch, so a pin
# lands on a track whatever the edge length.
proc flow_place_edge_pins {edge layer ports first_track step} {
    set die [[flow_block] getDieArea]
    set tracks [flow_track_grid $layer]
    set depth 1.0
    set track $first_track
    foreach port $ports {
        if {$port ne ""} {
            set along [lindex $tracks $track]
            switch $edge {
                west  { set location [list [expr {[flow_microns [$die xMin]] + $depth / 2}] $along] }
                east  { set location [list [expr {[flow_microns [$die xMax]] - $depth / 2}] $along] }
                south { set location [list $along [expr {[flow_microns [$die yMin]] + $depth / 2}]] }
                north { set location [list $along [expr {[flow_microns [$die yMax]] - $depth / 2}]] }
            }
            if {$edge in {west east}} {
                set size [list $depth [flow_layer_width $layer]]
            } else {
                set size [list [flow_layer_width $layer] $depth]
            }
            place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        }
        incr track $step
    }
    return $track
}

proc flow_layer_width {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    return [flow_microns [$layer getWidth]]
}

# Port names of a bus, lowest bit first, as the database spells them
proc flow_bus_ports {pattern} {
    set names {}
    foreach bterm [[flow_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            lappend names $name
        }
    }
    return [lsort -command flow_compare_bits $names]
}

proc flow_compare_bits {left right} {
    set left_base $left
    set right_base $right
    set left_bit -1
    set right_bit -1
    regexp {^(.*)\[(\d+)\]$} $left -> left_base left_bit
    regexp {^(.*)\[(\d+)\]$} $right -> right_base right_bit
    if {$left_base ne $right_base} {
        return [string compare $left_base $right_base]
    }
    return [expr {$left_bit - $right_bit}]
}

# One line a port: name, layer and centre in microns, for the parent's
# floorplan and for checks of the pin plan
proc flow_write_pins {file} {
    set channel [open $file w]
    puts $channel [format "%-24s %-6s %10s %10s" port layer x y]
    foreach name [flow_bus_ports *] {
        set bterm [[flow_block] findBTerm $name]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [flow_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                puts $channel [format "%-24s %-6s %10.3f %10.3f" $name [[$box getTechLayer] getName] $x $y]
            }
        }
    }
    close $channel
}

# ---------------------------------------------------------------------------
# Placement by script
# ---------------------------------------------------------------------------

# Places a cell on the free sites nearest to a point and fixes it there.
# Taps and cells fixed before count as taken. Sites are searched outwards
# in the row of the point, then in the rows above and below.
proc flow_place_near {inst x y} {
    set block [flow_block]
    set width [[$inst getMaster] getWidth]
    set rows [lsort -command flow_compare_rows [$block getRows]]
    set target_y [flow_dbu $y]
    set target_x [flow_dbu $x]
    set order [lsort -integer -index 0 [lmap row $rows {
        list [expr {abs([lindex [$row getOrigin] 1] + [[$row getSite] getHeight] / 2 - $target_y)}] $row
    }]]
    foreach entry $order {
        set row [lindex $entry 1]
        set site_width [[$row getSite] getWidth]
        set row_x [lindex [$row getOrigin] 0]
        set row_y [lindex [$row getOrigin] 1]
        set sites [$row getSiteCount]
        set wanted [expr {int(round(double($target_x - $width / 2 - $row_x) / $site_width))}]
        for {set step 0} {$step < $sites} {incr step} {
            foreach candidate [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
                if {$candidate < 0 || $candidate * $site_width + $width > $sites * $site_width} {
                    continue
                }
                set left [expr {$row_x + $candidate * $site_width}]
                if {[flow_sites_free $row_y $left [expr {$left + $width}]]} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $left $row_y
                    $inst setPlacementStatus FIRM
                    flow_take_sites $row_y $left [expr {$left + $width}]
                    return
                }
            }
        }
    }
    error "no free site for [$inst getName] near $x $y"
}

proc flow_compare_rows {left right} {
    return [expr {[lindex [$left getOrigin] 1] - [lindex [$right getOrigin] 1]}]
}

# Taken stretches of each row, filled from the placed cells on first use
proc flow_sites_free {row_y left right} {
    global flow_taken
    if {![info exists flow_taken]} {
        array set flow_taken {}
        foreach inst [[flow_block] getInsts] {
            if {[$inst isPlaced]} {
                set box [$inst getBBox]
                for {set y [$box yMin]} {$y < [$box yMax]} {incr y [flow_row_height]} {
                    lappend flow_taken($y) [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    if {![info exists flow_taken($row_y)]} {
        return 1
    }
    foreach stretch $flow_taken($row_y) {
        if {$left < [lindex $stretch 1] && $right > [lindex $stretch 0]} {
            return 0
        }
    }
    return 1
}

proc flow_take_sites {row_y left right} {
    global flow_taken
    lappend flow_taken($row_y) [list $left $right]
}

proc flow_row_height {} {
    return [[[lindex [[flow_block] getRows] 0] getSite] getHeight]
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Each check returns a list of faults, which the caller counts.

# Endpoints without a timing check, inputs and outputs without a delay,
# registers without a clock and loops, as the timer's own check lists them
proc flow_check_unconstrained {} {
    set faults {}
    with_output_to_variable text {
        check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops
    }
    set heading ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: (.*)$} $line -> heading]} {
            continue
        }
        set line [string trim $line]
        if {$line ne ""} {
            lappend faults "$heading $line"
        }
    }
    return $faults
}

# The check above reads the timer's listing, which some timers send to
# the log alone. Before any clock exists every register is unclocked, so
# an empty listing then shows that the check can't run.
proc flow_check_listing {} {
    with_output_to_variable text {
        check_setup -verbose -no_clock
    }
    if {[string trim $text] eq ""} {
        return [list "the listing of the constraint check can't be read in this tool"]
    }
    return {}
}

proc flow_check_macros {} {
    set faults {}
    set block [flow_block]
    set die [$block getDieArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "macro $name is not placed"
            continue
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "macro $name leaves the die"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            lappend faults "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "macro $name overlaps [$other getName]"
            }
        }
    }
    return $faults
}

# Supply pins without a net, and grid shapes that do not reach a supply
# pin of the block. Before detailed placement the cells are not yet on
# the rails, so only the grid itself is checked.
proc flow_check_supplies {placed} {
    set faults {}
    foreach inst [[flow_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    foreach net [[flow_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set options [list -net [$net getName] -fed_at_ports -error_file [flow_report_file [$net getName].grid]]
        if {!$placed} {
            lappend options -floorplanning
        }
        if {[catch {check_power_grid {*}$options} message]} {
            lappend faults "grid of [$net getName]: $message"
        }
    }
    return $faults
}

# Runs a script under a watch on the SDC queries and lists the patterns
# that matched nothing. Queries with -quiet are left alone.
proc flow_check_constraint_matches {script} {
    global flow_unmatched
    set flow_unmatched {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::flow_original_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::flow_original_QUERY {*}$args]]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::flow_unmatched "QUERY $args"
            }
            return $found
        }]
    }
    set status [catch {uplevel #0 $script} message]
    foreach query $queries {
        rename $query {}
        rename ::flow_original_$query $query
    }
    if {$status} {
        error $message
    }
    return [lmap item $flow_unmatched { string cat "constraint matches nothing: " $item }]
}

proc flow_fail_on {faults file} {
    set channel [open $file w]
    foreach fault $faults {
        puts $channel $fault
    }
    close $channel
    foreach fault [lrange $faults 0 19] {
        puts "FAULT $fault"
    }
    if {[llength $faults]} {
        puts "[llength $faults] faults, listed in $file"
        exit 1
    }
    puts "no faults"
}

# ---------------------------------------------------------------------------
# Feedthroughs
# ---------------------------------------------------------------------------

# The repeaters that carry one feedthrough bit, from its input port to its
# output port, and the nets between them
proc flow_trace_feedthrough {port pattern} {
    set block [flow_block]
    set net [[$block findBTerm $port] getNet]
    set insts {}
    set nets [list $net]
    while {1} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        lappend insts $next
        foreach iterm [$next getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        lappend nets $net
    }
    set ends [$net getBTerms]
    if {[llength $ends] != 1} {
        error "feedthrough from $port does not end on one port"
    }
    return [list $insts $nets [[lindex $ends 0] getName]]
}

proc flow_port_center {port} {
    set box [[lindex [[[flow_block] findBTerm $port] getBPins] 0] getBBox]
    return [list [flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [flow_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Places the repeaters of each feedthrough evenly from a band inside the
# input's edge to a band inside the output's edge, at the heights of the
# two pins, and keeps them and their nets from any later change.
proc flow_place_feedthroughs {ports pattern inset} {
    set core [[flow_block] getCoreArea]
    set west [expr {[flow_microns [$core xMin]] + $inset}]
    set east [expr {[flow_microns [$core xMax]] - $inset}]
    set count 0
    foreach port $ports {
        lassign [flow_trace_feedthrough $port $pattern] insts nets end
        lassign [flow_port_center $port] in_x in_y
        lassign [flow_port_center $end] out_x out_y
        set from [expr {$in_x < $out_x ? $west : $east}]
        set to [expr {$in_x < $out_x ? $east : $west}]
        set last [expr {max(1, [llength $insts] - 1)}]
        set index 0
        foreach inst $insts {
            set share [expr {double($index) / $last}]
            flow_place_near $inst [expr {$from + ($to - $from) * $share}] [expr {$in_y + ($out_y - $in_y) * $share}]
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            incr index
            incr count
        }
        foreach net $nets {
            $net setDoNotTouch 1
        }
    }
    puts "feedthroughs: $count repeaters on [llength $ports] bits"
}
