# ===========================================================================
# spares.tcl  Spare cell clusters and their report
# ===========================================================================

# A cluster is a list of cell kinds with counts. Every spare is named
# spare_CLUSTER_KIND_N, with no underscore in the cluster's name, and
# each cluster has one tie cell of its own,
# spare_CLUSTER_tie, whose LO pin holds every spare input low.
proc spares_master {kind} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$kind]
    if {$master eq "NULL"} {
        error "no cell sky130_fd_sc_hd__$kind"
    }
    return $master
}

proc spares_kind {inst} {
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} kind
    return $kind
}

proc spares_is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# Centre of a cell in microns
proc spares_center {inst} {
    set box [$inst getBBox]
    return [list [flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [flow_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Placed registers of the design, spares left out, as {x y inst}
proc spares_registers {{pattern *}} {
    set registers {}
    foreach inst [[flow_block] getInsts] {
        if {[scan_is_scan_flop $inst] && ![spares_is_spare $inst] && [string match $pattern [$inst getName]]} {
            lappend registers [concat [spares_center $inst] [list $inst]]
        }
    }
    return $registers
}

proc spares_centroid {registers} {
    if {![llength $registers]} {
        error "no registers to place a cluster by"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
        set sum_x [expr {$sum_x + [lindex $register 0]}]
        set sum_y [expr {$sum_y + [lindex $register 1]}]
    }
    return [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
}

# The register nearest a point, and with reset set the nearest whose reset
# pin is driven: a spare flop takes its leaf clock and scan enable from
# the first and its synchronized reset from the second.
proc spares_nearest_register {x y registers {reset 0}} {
    set best ""
    set best_distance Inf
    foreach register $registers {
        set inst [lindex $register 2]
        if {$reset} {
            set pin [$inst findITerm RESET_B]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
                continue
            }
        }
        set distance [expr {hypot([lindex $register 0] - $x, [lindex $register 1] - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register near $x $y"
    }
    return $best
}

# The ungated clock above a leaf net, through the clock gates that drive it
proc spares_clock_root {net} {
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![scan_is_clock_gate [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Free stretches of every row, from the placed cells, in database units
proc spares_free_rows {} {
    global spares_free
    array unset spares_free
    array set taken {}
    foreach inst [[flow_block] getInsts] {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            for {set y [$box yMin]} {$y < [$box yMax]} {incr y [flow_row_height]} {
                lappend taken($y) [list [$box xMin] [$box xMax]]
            }
        }
    }
    foreach row [[flow_block] getRows] {
        lassign [$row getOrigin] row_x row_y
        set end [expr {$row_x + [$row getSiteCount] * [[$row getSite] getWidth]}]
        set stretches {}
        if {[info exists taken($row_y)]} {
            set stretches [lsort -integer -index 0 $taken($row_y)]
        }
        set free {}
        set left $row_x
        foreach stretch $stretches {
            lassign $stretch from to
            if {$from > $left} {
                lappend free [list $left [expr {min($from, $end)}]]
            }
            set left [expr {max($left, $to)}]
        }
        if {$left < $end} {
            lappend free [list $left $end]
        }
        lappend spares_free($row_y) {*}[lmap piece $free { if {[lindex $piece 1] > [lindex $piece 0]} { set piece } else { continue } }]
        set spares_free($row_y,row) $row
    }
}

# Places a cell on the free sites nearest a point, searching the rows
# within reach, and fixes it there so that the detailed placer moves the
# design's cells around it. A tie cell keeps one free site on each side,
# as the detailed placer's padding asks (conb_1 beside some cells breaks
# the well rules).
proc spares_place {inst x y} {
    global spares_free
    set pad 0
    if {[spares_kind $inst] eq "conb_1"} {
        set pad [[[lindex [[flow_block] getRows] 0] getSite] getWidth]
    }
    set width [expr {[[$inst getMaster] getWidth] + 2 * $pad}]
    set target_x [flow_dbu $x]
    set target_y [flow_dbu $y]
    set best ""
    set best_distance Inf
    foreach key [array names spares_free -regexp {^[0-9]+$}] {
        set row $spares_free($key,row)
        set site_width [[$row getSite] getWidth]
        set row_x [lindex [$row getOrigin] 0]
        set center_y [expr {$key + [flow_row_height] / 2}]
        set dy [expr {abs($center_y - $target_y)}]
        if {$dy >= $best_distance} {
            continue
        }
        set index 0
        foreach piece $spares_free($key) {
            lassign $piece from to
            set first [expr {$row_x + int(ceil(double($from - $row_x) / $site_width)) * $site_width}]
            set last [expr {$row_x + int(floor(double($to - $width - $row_x) / $site_width)) * $site_width}]
            if {$last >= $first} {
                set wanted [expr {$row_x + int(round(double($target_x - $width / 2 - $row_x) / $site_width)) * $site_width}]
                set left [expr {min(max($wanted, $first), $last)}]
                set distance [expr {hypot($left + $width / 2 - $target_x, $dy)}]
                if {$distance < $best_distance} {
                    set best [list $key $index $left]
                    set best_distance $distance
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "no free site for [$inst getName] near $x $y"
    }
    lassign $best key index left
    set row $spares_free($key,row)
    lassign [lindex $spares_free($key) $index] from to
    set pieces [lreplace $spares_free($key) $index $index]
    if {$left > $from} {
        lappend pieces [list $from $left]
    }
    if {$to > $left + $width} {
        lappend pieces [list [expr {$left + $width}] $to]
    }
    set spares_free($key) $pieces
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$left + $pad}] $key
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------

# Builds one cluster at a point. Spare flops are sinks of the leaf clock
# of the register nearest the point among those given (the last
# root_flops of them of the ungated clock above it), with its scan
# enable and the reset of the nearest register of that clock that has
# one, D
# tied low and SCD on their own Q until the chains are stitched. The
# clock gate hangs on the ungated clock above that leaf, with its enable
# tied low and its test enable on the scan enable, like every gate. Every other spare has its inputs tied low and
# its output open, and is dont_touch.
proc spares_cluster {name x y mix registers {root_flops 0}} {
    set block [flow_block]
    set nearest [spares_nearest_register $x $y $registers]
    set clock [[$nearest findITerm CLK] getNet]
    set enable [[$nearest findITerm SCE] getNet]

    # The reset comes from the clock's own domain, so that a spare on pclk
    # is cleared by presetn's synchronizer and not by rst_n's.
    set root [spares_clock_root $clock]
    set domain {}
    foreach register [spares_registers] {
        if {[spares_clock_root [[[lindex $register 2] findITerm CLK] getNet]] eq $root} {
            lappend domain $register
        }
    }
    set reset [[[spares_nearest_register $x $y $domain 1] findITerm RESET_B] getNet]

    set tie [odb::dbInst_create $block [spares_master conb_1] spare_${name}_tie]
    set low [odb::dbNet_create $block spare_${name}_low]
    [$tie findITerm LO] connect $low
    $tie setDoNotTouch 1
    spares_place $tie $x $y

    set count 0
    foreach {kind number} $mix {
        for {set index 0} {$index < $number} {incr index} {
            set inst [odb::dbInst_create $block [spares_master $kind] spare_${name}_${kind}_$index]
            if {[scan_is_scan_flop $inst]} {
                set output [odb::dbNet_create $block spare_${name}_${kind}_${index}_q]
                if {$index < $number - $root_flops} {
                    [$inst findITerm CLK] connect $clock
                } else {
                    [$inst findITerm CLK] connect [spares_clock_root $clock]
                }
                [$inst findITerm RESET_B] connect $reset
                [$inst findITerm SCE] connect $enable
                [$inst findITerm D] connect $low
                [$inst findITerm Q] connect $output
                [$inst findITerm SCD] connect $output
            } elseif {[scan_is_clock_gate $inst]} {
                [$inst findITerm CLK] connect [spares_clock_root $clock]
                [$inst findITerm GATE] connect $low
                [$inst findITerm SCE] connect $enable
                $inst setDoNotTouch 1
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                $inst setDoNotTouch 1
            }
            spares_place $inst $x $y
            incr count
        }
    }

    # The tie's net is held as it is, so that a fix finds every spare input
    # on its own cluster's tie rather than behind a repair buffer.
    $low setDoNotTouch 1
    return $count
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Every register is served by its nearest cluster. The report gives each
# cluster's place (the centre of its cells), its cells by kind and the
# distance to the farthest register it serves, then the totals.
proc spares_report {file} {
    array set members {}
    foreach inst [[flow_block] getInsts] {
        if {[regexp {^spare_([a-z0-9]+)_} [$inst getName] -> cluster]} {
            lappend members($cluster) $inst
        }
    }
    set clusters [lsort [array names members]]
    if {![llength $clusters]} {
        error "no spare cells in the design"
    }

    array set place {}
    foreach cluster $clusters {
        set x 0.0
        set y 0.0
        foreach inst $members($cluster) {
            lassign [spares_center $inst] cx cy
            set x [expr {$x + $cx}]
            set y [expr {$y + $cy}]
        }
        set place($cluster) [list [expr {$x / [llength $members($cluster)]}] [expr {$y / [llength $members($cluster)]}]]
        set farthest($cluster) 0.0
        set served($cluster) 0
    }
    foreach register [spares_registers] {
        lassign $register x y
        set best ""
        set best_distance Inf
        foreach cluster $clusters {
            set distance [expr {hypot([lindex $place($cluster) 0] - $x, [lindex $place($cluster) 1] - $y)}]
            if {$distance < $best_distance} {
                set best $cluster
                set best_distance $distance
            }
        }
        set farthest($best) [expr {max($farthest($best), $best_distance)}]
        incr served($best)
    }

    array set total {}
    set lines [list [format "%-14s %8s %8s %6s %9s %10s  %s" cluster x y cells registers "farthest" mix]]
    foreach cluster $clusters {
        array unset kinds
        array set kinds {}
        foreach inst $members($cluster) {
            incr kinds([spares_kind $inst])
            incr total([spares_kind $inst])
        }
        set mix [join [lmap kind [lsort [array names kinds]] { format "%s %d" $kind $kinds($kind) }] ", "]
        lappend lines [format "%-14s %8.1f %8.1f %6d %9d %10.1f  %s" $cluster {*}$place($cluster) \
            [llength $members($cluster)] $served($cluster) $farthest($cluster) $mix]
    }
    set cells 0
    set area 0.0
    foreach kind [array names total] {
        incr cells $total($kind)
        set master [spares_master $kind]
        set area [expr {$area + $total($kind) * [flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
    }
    set farthest_all [tcl::mathfunc::max {*}[lmap cluster $clusters { set farthest($cluster) }]]
    lappend lines "" \
        [format "clusters %d, spare cells %d, area %.1f um2, farthest register %.1f um" [llength $clusters] $cells $area $farthest_all] \
        "cells by kind: [join [lmap kind [lsort [array names total]] { format "%s %d" $kind $total($kind) }] {, }]"
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
