# ===========================================================================
# top.tcl  Procedures of the top level's floorplan and reports
# ===========================================================================

# The view procedures at the head of this file are plain Tcl, so a script
# without a database can source it too.

# ---------------------------------------------------------------------------
# Run-time copies of views
# ---------------------------------------------------------------------------

proc top_read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc top_write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Adds a gate area to every input pin of a LEF that states none. The
# SRAM's LEF and the abstract of a hardened block carry no antenna values,
# so without this the antenna check passes nets that break the rule in
# the GDS.
proc top_lef_gate_area {text area} {
    set result {}
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            set input 0
            set stated 0
        } elseif {$pin ne "" && [regexp {DIRECTION\s+INPUT} $line]} {
            set input 1
        } elseif {$pin ne "" && [regexp {ANTENNAGATEAREA} $line]} {
            set stated 1
        } elseif {$pin ne "" && [regexp {^\s*PORT\s*$} $line] && $input && !$stated} {
            regexp {^(\s*)} $line -> indent
            lappend result "${indent}ANTENNAGATEAREA $area ;"
            set stated 1
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
            set pin ""
        }
        lappend result $line
    }
    return [join $result \n]
}

# Drops the layer from every gate area of a LEF, so that the gate counts
# from the pin's own layer on. A hardened block's abstract names the layer
# through which its wiring reaches each gate, which the sign-off antenna
# check does not read.
proc top_lef_gate_area_any_layer {text} {
    set count [regsub -all -line {^(\s*ANTENNAGATEAREA\s+[0-9.]+)\s+LAYER\s+\S+\s*;} $text {\1 ;} text]
    if {$count == 0} {
        error "the LEF states no gate area by layer"
    }
    return $text
}

# Adds obstructions on one layer to the OBS section of a macro's LEF
proc top_lef_obstructions {text layer boxes} {
    set lines [list "   LAYER  $layer ;"]
    foreach box $boxes {
        lappend lines "      RECT  [join $box { }] ;"
    }
    if {![regsub {(\n\s*OBS\s*\n)} $text "\\1[join $lines \n]\n" text]} {
        error "the LEF has no OBS section"
    }
    return $text
}

# Drops every max_transition line with the given value from a Liberty file
proc top_lib_drop_limit {text value} {
    set kept {}
    set dropped 0
    foreach line [split $text \n] {
        if {[regexp {^\s*max_transition\s*:\s*([0-9.]+)\s*;} $line -> limit] && $limit == $value} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    if {$dropped == 0} {
        error "no max_transition of $value in the library"
    }
    return [join $kept \n]
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The block instance whose name starts with a prefix, such as u_tb0 for
# u_tb0.u_macro
proc top_macro {prefix} {
    set found {}
    foreach inst [[flow_block] getInsts] {
        if {[[$inst getMaster] isBlock] && ([$inst getName] eq $prefix || [string match $prefix.* [$inst getName]])} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match $prefix"
    }
    return [lindex $found 0]
}

proc top_place_macro {inst x y orient} {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation [flow_dbu $x] [flow_dbu $y]
    $inst setPlacementStatus FIRM
}

# Outline of an instance in microns: x1 y1 x2 y2
proc top_box {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { flow_microns $value }]
}

# Centre of a group of an instance's pins, such as dout1[*]
proc top_pin_center {inst pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "[$inst getName] has no pin $pattern"
    }
    return [list [flow_microns [expr {$sum_x / $count}]] [flow_microns [expr {$sum_y / $count}]]]
}

# Lowest y at or above a height where a tier's top edge may lie: a whole
# multiple of the grid plus the offset
proc top_tier_top {y grid offset} {
    return [expr {ceil(($y - $offset) / $grid - 1e-9) * $grid + $offset}]
}

proc top_snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Lanes sorted west to east, and the SRAM tiers sorted south to north,
# each tier a list of its SRAMs west to east
proc top_lanes {} {
    set lanes {}
    foreach inst [[flow_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::block(lane_cell)} {
            lappend lanes [list [lindex [top_box $inst] 0] $inst]
        }
    }
    return [lmap entry [lsort -real -index 0 $lanes] { lindex $entry 1 }]
}

proc top_tiers {} {
    array set rows {}
    foreach inst [[flow_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::kit(sram_name)} {
            lassign [top_box $inst] x1 y1
            lappend rows([format %.3f $y1]) [list $x1 $inst]
        }
    }
    set tiers {}
    foreach y [lsort -real [array names rows]] {
        lappend tiers [lmap entry [lsort -real -index 0 $rows($y)] { lindex $entry 1 }]
    }
    return $tiers
}

proc top_short_name {inst} {
    return [lindex [split [$inst getName] .] 0]
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

# The channels that buses cross, found from the placed macros: the west
# passage, the gaps between the SRAMs of each tier, the pin channel
# between the lane row and the template tier, the channels between lanes,
# and each SRAM for met5. Each entry is name, layers and box in microns.
proc top_channels {} {
    set core [[flow_block] getCoreArea]
    set core_west [flow_microns [$core xMin]]
    set lanes [top_lanes]
    set tiers [top_tiers]
    set template [lindex $tiers 0]
    set all_layers {met1 met2 met3 met4 met5}
    set channels {}

    lassign [top_box [lindex $template 0]] x1 y1 x2 y2
    lappend channels [list "west passage" $all_layers [list $core_west $y1 $x1 $y2]]

    foreach tier $tiers {
        foreach west [lrange $tier 0 end-1] east [lrange $tier 1 end] {
            lassign [top_box $west] - y1 x1 y2
            set x2 [lindex [top_box $east] 0]
            lappend channels [list "[top_short_name $west] | [top_short_name $east]" $all_layers [list $x1 $y1 $x2 $y2]]
        }
    }

    lassign [top_box [lindex $lanes 0]] lane_west - - lane_top
    set lane_east [lindex [top_box [lindex $lanes end]] 2]
    set tier_west [lindex [top_box [lindex $template 0]] 0]
    lassign [top_box [lindex $template end]] - tier_bottom tier_east
    lappend channels [list "pin channel" $all_layers \
        [list [expr {min($lane_west, $tier_west)}] $lane_top [expr {max($lane_east, $tier_east)}] $tier_bottom]]

    set upper [lindex $tiers 1]
    lassign [top_box [lindex $template 0]] - - - tier_top
    lassign [top_box [lindex $upper 0]] upper_west upper_bottom
    set upper_east [lindex [top_box [lindex $upper end]] 2]
    lappend channels [list "tier gap" $all_layers [list $upper_west $tier_top $upper_east $upper_bottom]]

    foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
        lassign [top_box $west] - y1 x1 y2
        set x2 [lindex [top_box $east] 0]
        lappend channels [list "[$west getName] | [$east getName]" $all_layers [list $x1 $y1 $x2 $y2]]
    }

    foreach tier $tiers {
        foreach inst $tier {
            lappend channels [list "over [top_short_name $inst]" {met5} [top_box $inst]]
        }
    }
    return $channels
}

# ---------------------------------------------------------------------------
# Blockages
# ---------------------------------------------------------------------------

proc top_blockage {box soft} {
    lassign [lmap value $box { flow_dbu $value }] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create [flow_block] $x1 $y1 $x2 $y2]
    if {$soft} {
        $blockage setSoft
    }
    return $blockage
}

# Rows are cut where they cross a box, keeping the pieces on either side
proc top_cut_rows {box} {
    lassign [lmap value $box { flow_dbu $value }] x1 y1 x2 y2
    set cut 0
    foreach row [[flow_block] getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $y1 || [$bounds yMin] >= $y2 || [$bounds xMax] <= $x1 || [$bounds xMin] >= $x2} {
            continue
        }
        set site [$row getSite]
        set width [$site getWidth]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        set spacing [$row getSpacing]
        set west [expr {($x1 - $x) / $spacing}]
        set east_x [expr {$x + int(ceil(double($x2 - $x) / $spacing)) * $spacing}]
        set east [expr {([$bounds xMax] - $east_x) / $spacing}]
        odb::dbRow_destroy $row
        if {$west > 0} {
            odb::dbRow_create [flow_block] ${name}_w $site $x $y $orient $direction $west $spacing
        }
        if {$east > 0} {
            odb::dbRow_create [flow_block] ${name}_e $site $east_x $y $orient $direction $east $spacing
        }
        incr cut
    }
    puts [format "rows cut %d     %9.2f %9.2f %9.2f %9.2f" $cut {*}$box]
    return $cut
}

# Rows shorter than the tap distance beside a macro get no tap, so cells
# must not be placed there. Each stretch of a macro's side, with its halo,
# is looked at towards the next macro or core edge on the same level, and
# a gap under the least row width is blocked whole.
proc top_block_slivers {halo least} {
    set core [[flow_block] getCoreArea]
    set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { flow_microns $value }]
    set boxes {}
    foreach inst [[flow_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [top_box $inst] x1 y1 x2 y2
            lappend boxes [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
        }
    }
    set blocked {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        foreach side {west east} {
            set edge [expr {$side eq "west" ? $x1 : $x2}]
            set limit [expr {$side eq "west" ? [lindex $core_box 0] : [lindex $core_box 2]}]
            foreach other $boxes {
                lassign $other ox1 oy1 ox2 oy2
                if {$other eq $box || $oy2 <= $y1 || $oy1 >= $y2} {
                    continue
                }
                if {$side eq "west" && $ox2 <= $edge} {
                    set limit [expr {max($limit, $ox2)}]
                } elseif {$side eq "east" && $ox1 >= $edge} {
                    set limit [expr {min($limit, $ox1)}]
                }
            }
            set gap [expr {abs($edge - $limit)}]
            if {$gap > 0.0 && $gap < $least} {
                set low [expr {max($y1, [lindex $core_box 1])}]
                set high [expr {min($y2, [lindex $core_box 3])}]
                set gap_box [list [expr {min($edge, $limit)}] $low [expr {max($edge, $limit)}] $high]
                if {$gap_box ni $blocked} {
                    top_blockage $gap_box 0
                    lappend blocked $gap_box
                }
            }
        }
    }
    foreach gap_box $blocked {
        puts [format "sliver blocked   %9.2f %9.2f %9.2f %9.2f" {*}$gap_box]
    }
    return [llength $blocked]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Places a group of ports evenly on the tracks of one edge between two
# coordinates along it, keeping the given clearance from both ends
proc top_place_pin_group {edge layer ports low high clearance} {
    set tracks [flow_track_grid $layer]
    set first 0
    while {[lindex $tracks $first] < $low + $clearance} {
        incr first
    }
    set last [expr {[llength $tracks] - 1}]
    while {[lindex $tracks $last] > $high - $clearance} {
        incr last -1
    }
    set count [llength $ports]
    set step [expr {($last - $first) / max(1, $count - 1)}]
    if {$step < 2} {
        error "$count pins do not fit on the $edge edge between $low and $high um"
    }
    set start [expr {$first + ($last - $first - $step * ($count - 1)) / 2}]
    flow_place_edge_pins $edge $layer $ports $start $step
    return [list [lindex $tracks $start] [lindex $tracks [expr {$start + $step * ($count - 1)}]]]
}

# Places a group of ports on one edge with one port on the track nearest a
# point and the rest on both sides of it at a fixed step
proc top_place_pins_around {edge layer west center east point step} {
    set tracks [flow_track_grid $layer]
    set middle 0
    for {set index 0} {$index < [llength $tracks]} {incr index} {
        if {abs([lindex $tracks $index] - $point) < abs([lindex $tracks $middle] - $point)} {
            set middle $index
        }
    }
    set ports [concat [lreverse $west] [list $center] $east]
    flow_place_edge_pins $edge $layer $ports [expr {$middle - $step * [llength $west]}] $step
}

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

# Makes the ends of the supply straps that reach the die edge into pins of
# their net. The pins are as long as the strap is wide, so a parent feeds
# the grid only at the edge.
proc top_supply_pins {net_name layer_name} {
    set block [flow_block]
    set die [$block getDieArea]
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set count 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
                continue
            }
            set x1 [$sbox xMin]
            set y1 [$sbox yMin]
            set x2 [$sbox xMax]
            set y2 [$sbox yMax]
            set ends {}
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set length [expr {$y2 - $y1}]
                if {$x1 <= [$die xMin]} { lappend ends [list $x1 $y1 [expr {$x1 + $length}] $y2] }
                if {$x2 >= [$die xMax]} { lappend ends [list [expr {$x2 - $length}] $y1 $x2 $y2] }
            } else {
                set length [expr {$x2 - $x1}]
                if {$y1 <= [$die yMin]} { lappend ends [list $x1 $y1 $x2 [expr {$y1 + $length}]] }
                if {$y2 >= [$die yMax]} { lappend ends [list $x1 [expr {$y2 - $length}] $x2 $y2] }
            }
            foreach end $ends {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer {*}$end
                $bpin setPlacementStatus FIRM
                incr count
            }
        }
    }
    if {$count == 0} {
        error "no $layer_name strap of $net_name reaches the die edge"
    }
    puts "supply pins: $count on $layer_name for $net_name"
}

# ---------------------------------------------------------------------------
# Congestion by channel
# ---------------------------------------------------------------------------

# The router's usage of a gcell counts the tracks that obstructions, power
# straps and layer adjustments take, as well as the wires. The wires are
# counted apart from the route guides: every guide that runs along its
# layer over more than one gcell adds one track to each gcell it covers.
proc top_wire_usage {grid} {
    global top_wires
    array unset top_wires
    array set top_wires {}
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    foreach net [[flow_block] getNets] {
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            set box [$guide getBox]
            set i1 [lsearch -integer -bisect $xs [$box xMin]]
            set i2 [lsearch -integer -bisect $xs [expr {[$box xMax] - 1}]]
            set j1 [lsearch -integer -bisect $ys [$box yMin]]
            set j2 [lsearch -integer -bisect $ys [expr {[$box yMax] - 1}]]
            if {[$layer getDirection] eq "HORIZONTAL" ? $i2 == $i1 : $j2 == $j1} {
                continue
            }
            set name [$layer getName]
            for {set i $i1} {$i <= $i2} {incr i} {
                for {set j $j1} {$j <= $j2} {incr j} {
                    if {[info exists top_wires($name,$i,$j)]} {
                        incr top_wires($name,$i,$j)
                    } else {
                        set top_wires($name,$i,$j) 1
                    }
                }
            }
        }
    }
}

# Sums over the gcells whose centre lies in a box, for one layer: gcells,
# tracks, tracks taken by obstructions and adjustments, wires, overflow
# and the fullest gcell's usage over its tracks
proc top_gcell_sums {grid layer box} {
    global top_wires
    lassign [lmap value $box { flow_dbu $value }] x1 y1 x2 y2
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [[flow_block] getDieArea]
    lappend xs [$die xMax]
    lappend ys [$die yMax]
    set name [$layer getName]
    set cells 0
    set capacity 0
    set blocked 0
    set wires 0
    set overflow 0
    set fullest 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set center_x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
        if {$center_x < $x1 || $center_x > $x2} {
            continue
        }
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set center_y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
            if {$center_y < $y1 || $center_y > $y2} {
                continue
            }
            set cell_capacity [expr {int([$grid getCapacity $layer $i $j])}]
            set cell_usage [expr {int([$grid getUsage $layer $i $j])}]
            set cell_wires [expr {[info exists top_wires($name,$i,$j)] ? $top_wires($name,$i,$j) : 0}]
            incr cells
            incr capacity $cell_capacity
            incr blocked [expr {max(0, $cell_usage - $cell_wires)}]
            incr wires $cell_wires
            incr overflow [expr {max(0, $cell_usage - $cell_capacity)}]
            if {$cell_capacity > 0} {
                set fullest [expr {max($fullest, double($cell_usage) / $cell_capacity)}]
            }
        }
    }
    return [list $cells $capacity $blocked $wires $overflow $fullest]
}

proc top_congestion_line {name layer box grid} {
    lassign [top_gcell_sums $grid $layer $box] cells capacity blocked wires overflow fullest
    set free [expr {$capacity - $blocked}]
    set share [expr {$free > 0 ? 100.0 * $wires / $free : ($wires > 0 ? Inf : 0.0)}]
    set corners [expr {$name eq "whole die" ? "" : [format "%.0f,%.0f %.0f,%.0f" {*}$box]}]
    set line [format "%-18s %-5s %-3s %-21s %6d %8d %8d %8d %7.1f %8d %7.0f" \
        $name [$layer getName] [string index [$layer getDirection] 0] $corners \
        $cells $capacity $blocked $wires $share $overflow [expr {100.0 * $fullest}]]
    return [list $line $overflow]
}

# Writes the table of congestion by crossing channel, layer and direction,
# with the whole die by layer below it
proc top_report_crossings {file} {
    set block [flow_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "no global routing grid: run global_route first"
    }
    top_wire_usage $grid
    set tech [[ord::get_db] getTech]
    set rule [string repeat - 110]
    set lines [list \
        "Global route congestion by crossing channel" \
        "" \
        "tracks: tracks of the layer over the channel's gcells" \
        "blocked: tracks taken by obstructions, power straps and layer adjustments" \
        "wires: tracks taken by routed wires (use % of the tracks left free)" \
        "overflow: tracks over the adjusted capacity; fullest: worst gcell, all usage over tracks" \
        "" \
        [format "%-18s %-5s %-3s %-21s %6s %8s %8s %8s %7s %8s %7s" \
            channel layer dir "box (um)" gcells tracks blocked wires "use %" overflow "full %"] \
        $rule]
    foreach channel [top_channels] {
        lassign $channel name layers box
        foreach layer_name $layers {
            lappend lines [lindex [top_congestion_line $name [$tech findLayer $layer_name] $box $grid] 0]
        }
    }
    lappend lines $rule
    set die [$block getDieArea]
    set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { flow_microns $value }]
    set total 0
    foreach layer_name {met1 met2 met3 met4 met5} {
        lassign [top_congestion_line "whole die" [$tech findLayer $layer_name] $die_box $grid] line overflow
        lappend lines $line
        incr total $overflow
    }
    lappend lines $rule "total overflow $total tracks"
    top_write_text $file [join $lines \n]\n
    puts [join $lines \n]
    return $total
}

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# Opens a saved stage with the cell and macro views of each corner. Set
# ::clock_tree_built first on a stage that has a tree, so the port budgets
# count from the mean clock arrival.
proc top_open_corners {stage corners} {
    read_db [flow_result $stage.odb]
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [dict get $::block(corner_libs) $corner]
        foreach lib [dict get $::block(corner_macro_libs) $corner] {
            read_liberty -corner $corner $lib
        }
    }
    flow_read_constraints
}

# Extracts the routed wires once for each corner with that corner's rules,
# keeps a SPEF file of each and hands it to the timer. The constraints are
# read again, so the register nearest the mean clock arrival is found on
# the extracted wires.
proc top_extract {stage corners} {
    foreach corner $corners {
        set rules $::block(rc_rules).[dict get $::block(corner_rc) $corner].calibre
        extract_parasitics -ext_model_file $rules
        set spef [flow_result ${stage}_$corner.spef]
        write_spef $spef
        read_spef -corner $corner $spef
    }
    read_sdc $::block(sdc)
}

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

# Arrival of a clock's rising edge at a pin, midway between early and
# late, as the port budgets count it
proc top_arrival {pin clock corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 4 $pin
    }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Names of the lanes and SRAMs. The timer takes the SRAMs for memories
# rather than macros, so the database tells them apart.
proc top_macro_names {} {
    set names {}
    foreach inst [[flow_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# Clock pins of the top's own registers on a clock, without clock gates
proc top_register_clock_pins {clock} {
    set macros [top_macro_names]
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_full_name $inst] in $macros} {
            continue
        }
        if {[string match "*sdlclkp*" [get_property [get_property $inst liberty_cell] name]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# Register clock pins on the paths of some ports: the registers that the
# inputs reach and those that drive the outputs
proc top_port_register_pins {patterns} {
    set macros [top_macro_names]
    set ports [get_ports -quiet $patterns]
    set pins {}
    foreach pin [get_fanout -from [get_ports -quiet -filter "direction == input" $ports] -endpoints_only] {
        set inst [$pin instance]
        if {$inst ne "" && [get_full_name $inst] ni $macros} {
            set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
            if {[llength $clock_pin]} {
                lappend pins $clock_pin
            }
        }
    }
    foreach pin [get_fanin -to [get_ports -quiet -filter "direction == output" $ports] -startpoints_only] {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [$pin instance]
        if {$inst ne "" && [get_full_name $inst] ni $macros} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# Spread of a clock at one corner: the registers' least, mean and largest
# arrival, the furthest port register from the mean, and the arrivals at
# the macros' clock pins against the mean
proc top_clock_spread {clock corner port_patterns} {
    set times {}
    foreach pin [top_register_clock_pins $clock] {
        set time [top_arrival $pin $clock $corner]
        if {$time ne ""} {
            dict set times [get_full_name $pin] $time
        }
    }
    if {![dict size $times]} {
        error "no register of $clock has a clock arrival at the corner $corner"
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_offset 0.0
    foreach pin [top_port_register_pins $port_patterns] {
        set name [get_full_name $pin]
        if {[dict exists $times $name]} {
            set port_offset [expr {max($port_offset, abs([dict get $times $name] - $mean))}]
        }
    }
    set sram_offsets {}
    set lane_arrivals {}
    foreach inst [[flow_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -quiet [$inst getName]/clk*] {
            set time [top_arrival $pin $clock $corner]
            if {$time eq ""} {
                continue
            }
            if {[[$inst getMaster] getName] eq $::block(lane_cell)} {
                lappend lane_arrivals $time
            } else {
                lappend sram_offsets [expr {$time - $mean}]
            }
        }
    }
    set result [dict create \
        early [tcl::mathfunc::min {*}$values] mean $mean late [tcl::mathfunc::max {*}$values] \
        port_offset $port_offset registers [llength $values]]
    if {[llength $sram_offsets]} {
        dict set result sram_early [tcl::mathfunc::min {*}$sram_offsets]
        dict set result sram_late [tcl::mathfunc::max {*}$sram_offsets]
    }
    if {[llength $lane_arrivals]} {
        dict set result lane_early [tcl::mathfunc::min {*}$lane_arrivals]
        dict set result lane_late [tcl::mathfunc::max {*}$lane_arrivals]
    }
    return $result
}

# ---------------------------------------------------------------------------
# Stage reports
# ---------------------------------------------------------------------------

proc top_ns {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

# Counts, slacks and clock spreads of a stage in one file, the corners side
# by side, with the worst paths of each corner beside it. Extra lines of
# the stage come first.
proc top_report {stage corners {extra {}}} {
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
        if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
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
        [format "%-26s %s" stage $stage] \
        [format "%-26s %d" cells $cells] \
        [format "%-26s %d" "clock buffers" $clock_buffers] \
        [format "%-26s %d" "hold buffers" $hold_buffers] \
        [format "%-26s %.1f %%" "utilization (outlines)" [expr {100.0 * $area / [flow_core_area]}]]]
    foreach line $extra {
        lappend lines $line
    }

    foreach corner $corners {
        set scene [sta::find_scene $corner]
        dict lappend values setup_worst [top_ns [sta::worst_slack_scene $scene max]]
        dict lappend values setup_total [top_ns [sta::total_negative_slack_scene_cmd $scene max]]
        dict lappend values hold_worst  [top_ns [sta::worst_slack_scene $scene min]]
        dict lappend values hold_total  [top_ns [sta::total_negative_slack_scene_cmd $scene min]]
        report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} > [flow_report_file $stage.setup_$corner.rpt]
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
            > [flow_report_file $stage.hold_$corner.rpt]
    }
    set slew_misses [sta::max_slew_violation_count]
    set load_misses [sta::max_capacitance_violation_count]

    set rows {
        setup_worst "worst setup (ns)"
        setup_total "setup TNS (ns)"
        hold_worst  "worst hold (ns)"
        hold_total  "hold TNS (ns)"
    }
    foreach {clock ports} $::block(port_groups) {
        foreach corner $corners {
            set spread [top_clock_spread $clock $corner $ports]
            foreach key {early mean late port_offset sram_early sram_late lane_early lane_late} {
                if {[dict exists $spread $key]} {
                    dict lappend values $clock,$key [format %.3f [dict get $spread $key]]
                } else {
                    dict lappend values $clock,$key --
                }
            }
            dict lappend values $clock,skew [format %.3f [expr {[dict get $spread late] - [dict get $spread early]}]]
        }
        lappend rows \
            $clock,early       "$clock registers early" \
            $clock,mean        "$clock registers mean" \
            $clock,late        "$clock registers late" \
            $clock,skew        "$clock register skew" \
            $clock,port_offset "$clock port regs off mean" \
            $clock,sram_early  "$clock SRAMs off mean, min" \
            $clock,sram_late   "$clock SRAMs off mean, max" \
            $clock,lane_early  "$clock lane pins, early" \
            $clock,lane_late   "$clock lane pins, late"
    }

    lappend lines [format "%-26s %s" corner [join [lmap corner $corners { format %10s $corner }] ""]]
    foreach {key label} $rows {
        if {[lsearch -exact [dict get $values $key] --] >= 0 && [llength [lsort -unique [dict get $values $key]]] == 1} {
            continue
        }
        lappend lines [format "%-26s %s" $label [join [lmap value [dict get $values $key] { format %10s $value }] ""]]
    }
    lappend lines [format "%-26s %d" "slew misses" $slew_misses]
    lappend lines [format "%-26s %d" "load misses" $load_misses]

    top_write_text [flow_report_file $stage.rpt] [join $lines \n]\n
    puts [join $lines \n]
}

# Markers in a report of the router or its checker
proc top_count_markers {file} {
    return [regexp -all -line {^violation type:} [top_read_text $file]]
}

proc top_wire_length {kind} {
    with_output_to_variable text {
        report_wire_length -summary $kind
    }
    set total 0.0
    foreach {-> length} [regexp -all -inline -line {^met\d+\s+([0-9.]+)um} $text] {
        set total [expr {$total + $length}]
    }
    return [format %.0f $total]
}

# ---------------------------------------------------------------------------
# Antennas at macro pins
# ---------------------------------------------------------------------------

# A net that reaches an SRAM pin from met5 breaks the via4 ratio of the
# pin's small gate area, which no diode mends. Each macro pin that an
# antenna report names gets a buffer beside it, so that the long wire
# ends on a standard cell. The caller routes the touched nets again.
# Returns the number of buffers.
proc top_buffer_antenna_pins {report} {
    set macros [top_macro_names]
    set names {}
    foreach line [split [top_read_text $report] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst pin] && $inst in $macros} {
            lappend names $inst/$pin
        }
    }
    foreach name [lsort -unique $names] {
        insert_buffer -buffer_cell $::kit(repeater) -load_pins [get_pins [string map {[ \\[ ] \\]} $name]]
        puts "antenna buffer at $name"
    }
    return [llength [lsort -unique $names]]
}

# ---------------------------------------------------------------------------
# Lane port budgets
# ---------------------------------------------------------------------------

# A lane's timing view lets the top deliver an input as late as the lane's
# own paths allow, which is later than the lane's budget for most buses,
# so the repair left px_lb_ 0.9 ns over its budget at lane 0 on a weakly
# buffered 2 mm route (run T4). Before each timing repair every lane input
# therefore gets a maximum delay that ends at its budget, counted from the
# lane's mean register clock, wherever that is tighter than the view's
# own check. The SRAMs launch on the falling edge, which a maximum delay
# counts from zero, so their paths get a limit half a period shorter.
# The feedthrough inputs are left out, since a maximum delay to a pin ends
# every path through it, and theirs go on through the lane.

proc top_budget_ports {names args} {
    set found {}
    foreach argument $args {
        foreach pattern $argument {
            if {[string match -* $pattern]} {
                continue
            }
            set pattern [string map {[ \\[ ] \\] \\ \\\\} $pattern]
            foreach name $names {
                if {[string match $pattern $name]} {
                    lappend found $name
                }
            }
        }
    }
    return $found
}

proc top_budget_record {args} {
    set side ""
    set values {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-max -min}} {
            set side [string range $word 1 end]
        } elseif {$word in {-clock -reference_pin}} {
            incr index
        } elseif {![string match -* $word] || [string is double -strict $word]} {
            lappend values $word
        }
    }
    lassign $values delay ports
    if {$side in {"" max}} {
        foreach item $ports {
            foreach port $item {
                dict set ::top_budgets $port $delay
            }
        }
    }
}

# Latest input delay of each lane input in function mode, and the
# feedthrough budgets
proc top_lane_input_budgets {file names} {
    set ::top_budgets [dict create]
    set child [interp create]
    $child eval {set mode func}
    $child eval {proc unknown {args} { return "" }}
    $child alias get_ports top_budget_ports $names
    $child alias set_input_delay top_budget_record
    $child eval [list source $file]
    foreach name {source_time crossing} {
        set ::top_feedthrough($name) [$child eval [list set $name]]
    }
    interp delete $child
    return $::top_budgets
}

# Mean of the early and late clock tree delays of a lane's view at its
# smallest clock slew. Flat timing puts the mean register about 0.2 ns
# later (run T4), which only tightens the limits.
proc top_lane_tree_delay {lib} {
    set text [top_read_text $lib]
    set delays {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type" $text]
        if {$at < 0 || ![regexp -start $at {values\s*\(\s*"([-0-9.eE]+)} $text -> value]} {
            error "the lane view $lib gives no $type"
        }
        lappend delays $value
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc top_pin_required {pin} {
    set required ""
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        set slack [get_property $pin slack_max_$edge]
        if {![string is double -strict $arrival] || ![string is double -strict $slack] ||
            abs($arrival) > 1e6 || abs($slack) > 1e6} {
            continue
        }
        set time [expr {$arrival + $slack}]
        if {$required eq "" || $time < $required} {
            set required $time
        }
    }
    return $required
}

proc top_lane_budgets {corner} {
    set lane_pins [get_pins -quiet u_lane0/*]
    set names [lmap pin $lane_pins { get_property $pin lib_pin_name }]
    set budgets [top_lane_input_budgets [flow_constraints gtc_lane_ports.sdc] $names]
    set tree [top_lane_tree_delay $::block(lane_views)/gtc_lane_ss_100C_1v60.lib]
    set period [get_property [get_clocks clk] period]
    set sram_clocks {}
    foreach name [top_macro_names] {
        if {![string match u_lane* $name]} {
            lappend sram_clocks {*}[get_pins -quiet $name/clk*]
        }
    }
    set limits 0
    foreach lane [lsort [lsearch -all -inline [top_macro_names] u_lane*]] {
        set clock [top_arrival [get_pins $lane/clk] clk $corner]
        if {$clock eq ""} {
            error "$lane has no clock arrival at the corner $corner"
        }
        set mean [expr {$clock + $tree}]
        dict for {port budget} $budgets {
            if {[regexp {^(ftw|fte)_in_} $port]} {
                continue
            }
            set pin [get_pins -quiet $lane/$port]
            if {![llength $pin] || [get_property $pin direction] ne "input"} {
                continue
            }
            set required [top_pin_required $pin]
            set limit [expr {$mean + $budget}]
            if {$required eq "" || $limit >= $required} {
                continue
            }
            set value [expr {$period + $limit - $required}]
            set_max_delay $value -to $pin
            set_max_delay [expr {$value - $period / 2.0}] -from $sram_clocks -to $pin
            incr limits
        }
    }
    puts "lane budgets: $limits lane inputs limited below their views' checks, clock tree delay [format %.3f $tree] ns"
}

# The top times a feedthrough through the lanes' views, whose crossings
# take about 1.1 ns of their 1.5, so the repair left the merge's valid
# count 0.47 ns over slot 3's destination budget (run T8). Before each
# timing repair the views' source and crossing arcs take their budgets
# instead, the source with the 0.5 ns margin that the destination budgets
# leave, so that the repair meets the destination budgets, at the slow
# corner. The values are divided by the late derate, which the timer
# applies on top of them.
proc top_feedthrough_budgets {corner derate margin} {
    set names [lmap pin [get_pins -quiet u_lane0/*] { get_property $pin lib_pin_name }]
    top_lane_input_budgets [flow_constraints gtc_lane_ports.sdc] $names
    set tree [top_lane_tree_delay $::block(lane_views)/gtc_lane_ss_100C_1v60.lib]
    set source [expr {($tree + $::top_feedthrough(source_time) + $margin) / $derate}]
    set crossing [expr {$::top_feedthrough(crossing) / $derate}]
    set arcs 0
    foreach lane [lsort [lsearch -all -inline [top_macro_names] u_lane*]] {
        foreach {bus width} {ftw 32 fte 31} {
            set slots [llength [get_pins -quiet $lane/${bus}_out_valid*]]
            for {set bit 0} {$bit <= $width} {incr bit} {
                set out [expr {$bit < $width ? "${bus}_out_data\[$bit\]" : "${bus}_out_valid\[0\]"}]
                set_assigned_delay -scene $corner -cell -max -from [get_pins $lane/clk] -to [get_pins $lane/$out] $source
                incr arcs
                for {set slot 1} {$slot < $slots} {incr slot} {
                    if {$bit < $width} {
                        set from "${bus}_in_data\[[expr {($slot - 1) * $width + $bit}]\]"
                        set to "${bus}_out_data\[[expr {$slot * $width + $bit}]\]"
                    } else {
                        set from "${bus}_in_valid\[[expr {$slot - 1}]\]"
                        set to "${bus}_out_valid\[$slot\]"
                    }
                    set_assigned_delay -scene $corner -cell -max -from [get_pins $lane/$from] -to [get_pins $lane/$to] $crossing
                    incr arcs
                }
            }
        }
    }
    puts "feedthrough budgets: $arcs lane arcs set to their budgets"
}

# ---------------------------------------------------------------------------
# Feedthrough outputs
# ---------------------------------------------------------------------------

# A lane's crossing is budgeted with a 15 fF load at its output, but the
# last slots leave lane 0 for the collector and lane 3 for the merge over
# a millimetre of the top's wire. The kept repeater at the edge then drove
# 139 fF, and fte slot 1 crossed lane 3 in 1.55 ns of 1.5 (run T6). Each of
# these outputs gets a buffer just outside the lane, which repair keeps.
proc top_buffer_feedthrough_outputs {cell} {
    set count 0
    foreach {lane pattern side} {u_lane0 ftw_out_* west u_lane3 fte_out_* east} {
        foreach pin [get_pins -quiet $lane/$pattern] {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                continue
            }
            set iterm [[flow_block] findITerm [get_full_name $pin]]
            set box [$iterm getBBox]
            set y [flow_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$side eq "west"} {
                set x [expr {[flow_microns [$box xMin]] - 8.0}]
            } else {
                set x [expr {[flow_microns [$box xMax]] + 8.0}]
            }
            set buffer [insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
                -buffer_name feedthrough_out -net_name feedthrough_out]
            set_dont_touch $buffer
            incr count
        }
    }
    puts "feedthrough outputs buffered: $count"
    return $count
}

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------

# The timer gives a net that case analysis holds constant no slew, so the
# repair never sees test_mode's nets, which sign-off still judges. On the
# first routed top an inverter drove 1.1 mm of it at 1.13 ns (run T4). The
# repair runs with the mode pin free.
proc top_repair_design {args} {
    set held [get_ports test_mode]
    unset_case_analysis $held
    repair_design {*}$args
    set_case_analysis 0 $held
}
