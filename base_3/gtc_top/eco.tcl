# ===========================================================================
# eco.tcl  Top repair round of 3.0, with hold delay trimmed on late paths
# ===========================================================================

# The hold repair before the detailed route times the clock on estimated
# wires. In run F11 the estimate put the registers behind the fsr_ inputs
# 0.13 ns after the mean at the fast corner (global route), while the
# extracted tree clocks them 0.07 ns before it. The delay cells placed
# for that estimate stayed: fsr_data[125] carried 1.34 ns of hold cells at
# the slow corner and missed setup there by 0.062 ns, while its hold
# slack at the fast corner was 0.44 ns on the extracted wires.
#
# Before the setup repair of this round, on the extracted wires of both
# corners, each path that misses the setup margin at the slow corner gives
# up the hold delay that it does not need, one cell a path and round, the
# slowest at the fast corner first. A cell goes where the hold slack
# through it at the fast corner, less its own delay there, stays at or
# above the flow's hold margin. Any other, and one that the repair may not
# remove (it serves as a port's buffer), becomes the fastest cell of a
# ladder of buffers and delay cells that keeps the margin, or stays. A
# net that a removal joins has no extracted wires until the round routes
# it, so later rounds time it as shorter, which errs on the side of hold.
# Cells of the hold repair are the instances that it names hold*.
set base_3_trim_rounds 8
# Cells that a hold cell may become, fastest first
set base_3_trim_ladder {
    sky130_fd_sc_hd__buf_2
    sky130_fd_sc_hd__buf_1
    sky130_fd_sc_hd__dlygate4sd1_1
    sky130_fd_sc_hd__dlygate4sd2_1
    sky130_fd_sc_hd__dlygate4sd3_1
}

proc base_3_pin_delay {in out edge} {
    return [expr {[get_property $out arrival_min_$edge] - [get_property $in arrival_min_$edge]}]
}

# Delay at the fast corner and hold slack through a cell with one input
proc base_3_hold_figures {name} {
    set inst [get_cells $name]
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set delay [expr {max([base_3_pin_delay $input $output rise], [base_3_pin_delay $input $output fall])}]
    return [list $delay [get_property $output slack_min]]
}

proc base_3_trim_hold_delay {setup_corner setup_target keep rounds} {
    set removed 0
    set resized 0
    set done {}
    set report {}
    for {set round 1} {$round <= $rounds} {incr round} {
        # Hold cells of each late path, by name, before any change
        set paths {}
        foreach end [find_timing_paths -path_delay max -scenes $setup_corner -slack_max $setup_target \
                         -group_path_count 100000 -endpoint_path_count 1] {
            set names {}
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                    continue
                }
                set name [get_full_name [get_cells -of_objects $pin]]
                if {[string match hold* $name] && ![dict exists $done $name]
                    && [llength [get_pins -of_objects [get_cells $name] -filter "direction == input"]] == 1} {
                    lappend names $name
                }
            }
            if {[llength $names]} {
                lappend paths [list [get_full_name [get_property $end endpoint]] [get_property $end slack] $names]
            }
        }
        set changed 0
        foreach path $paths {
            lassign $path endpoint slack names
            set ranked {}
            foreach name $names {
                if {[dict exists $done $name] || ![llength [get_cells -quiet $name]]} {
                    continue
                }
                lassign [base_3_hold_figures $name] delay hold
                lappend ranked [list $name $delay $hold]
            }
            foreach entry [lsort -real -decreasing -index 1 $ranked] {
                lassign $entry name delay hold
                dict set done $name 1
                if {$hold - $delay >= $keep} {
                    set before [llength [get_cells -quiet hold*]]
                    remove_buffers $name
                    if {[llength [get_cells -quiet hold*]] == $before - 1} {
                        lappend report [format "%d %-22s %-14s %-44s setup %7.3f  fast delay %6.3f  hold %6.3f" \
                                            $round $name removed $endpoint $slack $delay $hold]
                        incr removed
                        incr changed
                        break
                    }
                }
                # The fastest cell of the ladder, below the cell's own, that
                # keeps the hold margin and is faster than the cell
                set master [get_property [get_cells $name] ref_name]
                set rung [lsearch -exact $::base_3_trim_ladder $master]
                set ladder [expr {$rung < 0 ? $::base_3_trim_ladder : [lrange $::base_3_trim_ladder 0 [expr {$rung - 1}]]}]
                set kept ""
                foreach cell $ladder {
                    replace_cell [get_cells $name] $cell
                    lassign [base_3_hold_figures $name] new_delay new_hold
                    if {$new_hold >= $keep && $new_delay < $delay - 0.01} {
                        set kept $cell
                        break
                    }
                }
                if {$kept eq ""} {
                    replace_cell [get_cells $name] $master
                    continue
                }
                lappend report [format "%d %-22s %-14s %-44s setup %7.3f  fast delay %6.3f  hold %6.3f  now %6.3f %6.3f" \
                                    $round $name [string map {sky130_fd_sc_hd__ ""} $kept] $endpoint $slack $delay $hold $new_delay $new_hold]
                incr resized
                incr changed
                break
            }
        }
        if {!$changed} {
            break
        }
    }
    top_write_text [flow_report_file 8_eco.hold_trim.rpt] [join [list \
        "Hold cells trimmed on paths under $setup_target ns of setup slack at $setup_corner, keeping $keep ns of hold" \
        "round, cell, change, endpoint, setup slack, and at the fast corner the cell's delay and the hold slack through it" \
        {*}$report \
        "cells removed $removed" \
        "cells resized $resized"] \n]\n
    puts "hold trim: $removed cells removed and $resized resized on paths under $setup_target ns at $setup_corner"
    return [expr {$removed + $resized}]
}

# The trim runs once, ahead of the round's first setup repair, whose
# margin it shares.
set base_3_trimmed 0
rename repair_timing base_3_repair_timing
proc repair_timing {args} {
    if {!$::base_3_trimmed && [lsearch -exact $args -setup] >= 0} {
        set ::base_3_trimmed 1
        base_3_trim_hold_delay slow $::block(setup_margin) $::block(hold_margin) $::base_3_trim_rounds
    }
    uplevel 1 [list base_3_repair_timing {*}$args]
}

source flow/gtc_top/eco.tcl
