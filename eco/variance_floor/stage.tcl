# ===========================================================================
# stage.tcl  Variance-floor ECO on the routed lane
# ===========================================================================

# The lane's settings point at release 1.0's build, whose routed database
# the ECO starts from. Its own results go to FLOW_ECO_RESULTS.
source [file join [file dirname [info script]] .. .. flow gtc_lane setup.tcl]

set eco(start)   $block(results)
set eco(results) $::env(FLOW_ECO_RESULTS)
set eco(plan)    $::env(FLOW_ECO_PLAN)
set eco(stage)   8_variance_floor

set ::clock_tree_built 1
lane_open_corners 7_final $block(repair_corners)
foreach corner $block(repair_corners) {
    read_spef -corner $corner [flow_result 7_final_$corner.spef]
}
set block(results) $eco(results)
file mkdir $eco(results)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

lassign $block(route_layers) bottom top
set_routing_layers -signal $bottom-$top -clock $bottom-$top
foreach {layer adjustment} $block(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set db_block [flow_block]
source $eco(plan)

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

proc eco_write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Names as the database keeps them, with bus brackets escaped
proc eco_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Ports keep their bus bits unescaped.
proc eco_port {name} {
    set port [[flow_block] findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    return $port
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The clock buffers that a net drives
proc eco_clock_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {__clkbuf_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
            lappend found [$iterm getInst]
        }
    }
    if {![llength $found]} {
        error "no clock buffer on [$net getName]"
    }
    return $found
}

proc eco_net_driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [eco_center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

# ---------------------------------------------------------------------------
# Anchor
# ---------------------------------------------------------------------------

# New cells start at the middle of the detect unit's square and test
# steps, and move towards what they connect to.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$db_block getInsts] {
    if {[string match {u_detect.test_square*} [$inst getName]] || [string match {u_detect.test_threshold*} [$inst getName]]
            || [string match {u_detect.square_k2*} [$inst getName]]} {
        lassign [eco_center $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
if {$count == 0} {
    error "no square or test register of the detect unit in the start database"
}
set eco(anchor) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
puts "variance_floor: anchor at [flow_microns [lindex $eco(anchor) 0]] [flow_microns [lindex $eco(anchor) 1]] um"

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------

proc eco_drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {$other ne $iterm} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

# Cells that already drive nothing in the start database are not the
# change's to remove.
set start_cells {}
set dead_before {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ni $kit(fill_cells)} {
        dict set start_cells [$inst getName] [$inst getPlacementStatus]
        if {![[$inst getMaster] isBlock] && [eco_drives_nothing $inst]} {
            dict set dead_before [$inst getName] 1
        }
    }
}
puts "variance_floor: [dict size $dead_before] start cells drive nothing before the change"

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# New cells and nets
# ---------------------------------------------------------------------------

set touched {}
set added {}
foreach name [dict get $plan new_nets] {
    odb::dbNet_create $db_block $name
}

# Registers go in as their scan twins, as every register of the start
# database is.
foreach item [dict get $plan instances] {
    set master_name [dict get $item master]
    set master [[ord::get_db] findMaster $master_name]
    if {[dict get $item register]} {
        set twin [scan_twin $master_name]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $db_block $master [eco_name [dict get $item name]]]
    if {$inst eq "NULL"} {
        error "can't create [dict get $item name]"
    }
    $inst setLocation {*}$eco(anchor)
    $inst setPlacementStatus PLACED
    dict set added [$inst getName] $item
}

# A boundary net is the start database's own: a register's or port's net,
# the branch of the nearest register on a net that the start database
# buffered, or the nearest of the nets with the same function. A branch
# takes at most four new loads (eight clock pins on a copy of a leaf), so no
# leaf of a tree is overloaded.
proc eco_by_branch {reference} {
    return [expr {[dict exists $reference sinks] && [llength [dict get $reference sinks]]
                  && ([dict get $reference fanout] > 8 || [dict exists $reference port])}]
}

proc eco_resolve {reference place {most 4}} {
    global eco_loads
    set db_block [flow_block]
    if {[dict exists $reference new]} {
        return [$db_block findNet [dict get $reference new]]
    }
    set best NULL
    set best_distance -1
    if {[eco_by_branch $reference]} {
        foreach sink [dict get $reference sinks] {
            lassign $sink inst_name pin
            set inst [$db_block findInst [eco_name $inst_name]]
            if {$inst eq "NULL"} {
                continue
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[info exists eco_loads($net)] && $eco_loads($net) >= $most} {
                continue
            }
            set distance [eco_distance [eco_center $inst] $place]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best ne "NULL"} {
            incr eco_loads($best)
            return $best
        }
    }
    if {[dict exists $reference driver]} {
        lassign [dict get $reference driver] inst_name pin
        set inst [$db_block findInst [eco_name $inst_name]]
        if {$inst eq "NULL"} {
            error "no instance $inst_name in the start database"
        }
        return [[$inst findITerm $pin] getNet]
    }
    if {[dict exists $reference port]} {
        return [[eco_port [dict get $reference port]] getNet]
    }
    foreach name [dict get $reference equal] {
        set net [$db_block findNet [eco_name $name]]
        if {$net eq "NULL"} {
            continue
        }
        set distance [eco_distance [eco_net_driver_place $net] $place]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no net of the start database for $reference"
    }
    return $best
}

# Branches of buffered nets are chosen once the new cells have their
# places, below.
foreach name [dict keys $added] {
    set item [dict get $added $name]
    set inst [$db_block findInst $name]
    foreach connection [dict get $item connections] {
        if {[eco_by_branch [dict get $connection net]]} {
            continue
        }
        set net [eco_resolve [dict get $connection net] $eco(anchor)]
        [$inst findITerm [dict get $connection pin]] connect $net
        dict set touched [$net getName] 1
    }
}

# The mended net of the start database hands every load to the net that
# the copied cone drives.
if {[dict exists $plan mend]} {
    set mend [dict get $plan mend]
    set old_net [$db_block findNet [eco_name [dict get $mend start]]]
    if {$old_net eq "NULL"} {
        error "no net [dict get $mend start] in the start database"
    }
    set new_net [eco_resolve [dict get $mend net] $eco(anchor)]
    set moved 0
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] || [dict exists $added [[$iterm getInst] getName]]} {
            continue
        }
        $iterm disconnect
        $iterm connect $new_net
        incr moved
    }
    if {[llength [$old_net getBTerms]]} {
        error "the mended net [dict get $mend start] reaches a port"
    }
    dict set touched [$old_net getName] 1
    dict set touched [$new_net getName] 1
    puts "variance_floor: $moved loads of [$old_net getName] moved to [$new_net getName]"
}

# ---------------------------------------------------------------------------
# Gates left driving nothing
# ---------------------------------------------------------------------------

set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$db_block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $added [$inst getName]] || [dict exists $dead_before [$inst getName]]
                || ![eco_drives_nothing $inst]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [$iterm getNet]
            }
        }
        lappend removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
        foreach net $nets {
            dict set touched [$net getName] 1
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset touched [$net getName]
                odb::dbNet_destroy $net
            }
        }
        set sweeping 1
    }
}
foreach item $removed {
    puts "variance_floor: removed [lindex $item 1] [lindex $item 0]"
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Each new cell moves to the mean of the cells that it connects to, over
# nets of up to 24 pins, so the cone spreads along its own data flow.
proc eco_neighbours {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 24} {
            continue
        }
        foreach other $pins {
            if {[$other getInst] ne $inst} {
                lappend places [eco_center [$other getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend places [eco_net_driver_place $net]
        }
    }
    return $places
}

for {set round 0} {$round < 30} {incr round} {
    foreach name [dict keys $added] {
        set inst [$db_block findInst $name]
        set places [eco_neighbours $inst]
        if {![llength $places]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach place $places {
            incr sum_x [lindex $place 0]
            incr sum_y [lindex $place 1]
        }
        $inst setLocation [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
    }
}

# A new register's clock comes from a copy of the leaf buffer of its
# nearest register on the same clock, driven from that buffer's input, so
# the leaves of the start database keep their loads and the new registers
# sit as deep in the tree as their neighbours. Where that input comes from
# a weak buffer (clkbuf_4 or less), the buffer is copied too, since a copy
# on its net slowed every leaf below it (0.07 ns at ff in the frame-number ECO's run E5).
set leaf_copies {}
set leaf_count 0
proc eco_leaf_copy {leaf place} {
    global leaf_copies leaf_count
    set db_block [flow_block]
    set key [$leaf getName]
    if {![dict exists $leaf_copies $key]} {
        set index $leaf_count
        incr leaf_count
        set copy [odb::dbInst_create $db_block [$leaf getMaster] variance_floor_clock$index]
        set net [odb::dbNet_create $db_block variance_floor_clock_net$index]
        $net setSigType CLOCK
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                set parent [scan_net_driver $input]
                if {$parent ne "NULL" && [regexp {__clkbuf_[124]$} [[[$parent getInst] getMaster] getName]]} {
                    set input [eco_leaf_copy [$parent getInst] $place]
                }
                [$copy findITerm [[$iterm getMTerm] getName]] connect $input
            }
        }
        [$copy findITerm X] connect $net
        $copy setLocation {*}$place
        $copy setPlacementStatus PLACED
        dict set leaf_copies $key [list $copy $net]
    }
    return [lindex [dict get $leaf_copies $key] 1]
}

foreach name [lsort [dict keys $added]] {
    set item [dict get $added $name]
    set inst [$db_block findInst $name]
    foreach connection [dict get $item connections] {
        set reference [dict get $connection net]
        if {![eco_by_branch $reference]} {
            continue
        }
        set pin [dict get $connection pin]
        set clock_pin [expr {$pin eq "CLK" && [scan_is_scan_flop $inst]}]
        set net [eco_resolve $reference [eco_center $inst] [expr {$clock_pin ? 8 : 4}]]
        if {$clock_pin} {
            set leaf [scan_net_driver $net]
            if {$leaf ne "NULL" && [regexp {__clkbuf_[0-9]+$} [[[$leaf getInst] getMaster] getName]]} {
                set net [eco_leaf_copy [$leaf getInst] [eco_center $inst]]
            }
        }
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
}
# Clock gates on the clk tree
proc eco_clock_gates {clock_port} {
    set gates {}
    set nets [list [[[flow_block] findBTerm $clock_port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[scan_is_clock_gate $inst]} {
                dict set gates [$inst getName] 1
            } elseif {[regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $gates
}
set clk_gates [eco_clock_gates clk]

# A new clock gate takes the cell of the nearest clock gate of the start
# database, hangs from a copy of that gate's leaf buffer and drives its
# registers through a copy of its first tree buffer, so its registers are
# clocked as late as those of the gate beside it and the leaf keeps its
# load.
foreach name [lsort [dict keys $added]] {
    set inst [$db_block findInst $name]
    if {![scan_is_clock_gate $inst]} {
        continue
    }
    set place [eco_center $inst]
    set nearest NULL
    set nearest_distance -1
    foreach other [$db_block getInsts] {
        if {[dict exists $added [$other getName]] || ![scan_is_clock_gate $other]} {
            continue
        }
        if {![dict exists $clk_gates [$other getName]]} {
            continue
        }
        set distance [eco_distance [eco_center $other] $place]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest $other
            set nearest_distance $distance
        }
    }
    if {$nearest eq "NULL"} {
        error "no clock gate beside $name"
    }
    set clock [$inst findITerm CLK]
    dict set touched [[$clock getNet] getName] 1
    $clock disconnect
    set clock_net [[$nearest findITerm CLK] getNet]
    set leaf [scan_net_driver $clock_net]
    if {$leaf ne "NULL" && [regexp {__clkbuf_[0-9]+$} [[[$leaf getInst] getMaster] getName]]} {
        set clock_net [eco_leaf_copy [$leaf getInst] $place]
    }
    $clock connect $clock_net
    $inst swapMaster [$nearest getMaster]
    set first [lindex [eco_clock_buffers [[$nearest findITerm GCLK] getNet]] 0]
    set gated [[$inst findITerm GCLK] getNet]
    set buffer [odb::dbInst_create $db_block [$first getMaster] variance_floor_clock_gate_buffer]
    set net [odb::dbNet_create $db_block variance_floor_clock_gate_net]
    $net setSigType CLOCK
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    dict set added [$buffer getName] [dict create buffer_of $name]
    puts "variance_floor: $name takes [[$nearest getMaster] getName] and the clock of [$nearest getName], with [[$first getMaster] getName] [$buffer getName] behind it"
}

foreach key [dict keys $leaf_copies] {
    set copy [lindex [dict get $leaf_copies $key] 0]
    dict set added [$copy getName] [dict create copy_of $key]
    puts "variance_floor: [$copy getName] copies the clock leaf $key"
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Each new register joins the clk chain of its nearest scan flop, right
# behind it: it takes that flop's place as the driver of the next scan
# input, delay cells of hold repair included, and the scan enable of that
# flop.
set clk_flops [scan_clock_flops clk]
set chain_members {}
foreach flop $clk_flops {
    if {![dict exists $added [$flop getName]]} {
        lappend chain_members $flop
    }
}
foreach name [lsort [dict keys $added]] {
    set inst [$db_block findInst $name]
    if {![scan_is_scan_flop $inst]} {
        continue
    }
    set place [eco_center $inst]
    set nearest NULL
    set nearest_distance -1
    foreach flop $chain_members {
        set distance [eco_distance [eco_center $flop] $place]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest $flop
            set nearest_distance $distance
        }
    }
    set next {}
    foreach item [scan_reach [[$nearest findITerm Q] getNet]] {
        lassign $item kind object inversions
        if {$kind eq "flop" || ($kind eq "port" && [string match scan_out* $object])} {
            lappend next $item
        }
    }
    if {[llength $next] != 1} {
        error "[$nearest getName] has [llength $next] scan successors"
    }
    lassign [lindex $next 0] kind object inversions
    if {$kind eq "flop"} {
        set successor [$object findITerm SCD]
    } else {
        set successor [scan_net_driver [[$db_block findBTerm $object] getNet]]
        set successor [[$successor getInst] findITerm A]
    }
    set chain_net [$successor getNet]
    set own_q [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $chain_net
    [$inst findITerm SCE] connect [[$nearest findITerm SCE] getNet]
    $successor disconnect
    $successor connect $own_q
    foreach net [list $chain_net $own_q [[$nearest findITerm SCE] getNet]] {
        dict set touched [$net getName] 1
    }
    lappend chain_members $inst
    puts "variance_floor: [$inst getName] goes in behind [$nearest getName]"
}

# The chains' lengths in the form of the stitch step's report
proc eco_chain_lengths {scan_inputs} {
    set lengths {}
    foreach scan_input $scan_inputs {
        set net [[[flow_block] findBTerm $scan_input] getNet]
        set length 0
        while {1} {
            set flops {}
            foreach item [scan_reach $net] {
                if {[lindex $item 0] eq "flop"} {
                    lappend flops [lindex $item 1]
                }
            }
            if {[llength $flops] != 1} {
                break
            }
            incr length
            set net [[[lindex $flops 0] findITerm Q] getNet]
        }
        lappend lengths $length
    }
    return $lengths
}

# New cells keep four rows clear of the core's edges while they are
# legalized. The pins' own nets run there, and the router moved the wire
# of scan_in[2] around two new flops in the top row, which changed that
# pin's antenna area in the LEF (first run of the views).
set core [$db_block getCoreArea]
set strip [expr {4 * [[[lindex [$db_block getRows] 0] getSite] getHeight]}]
set edge_blockages {}
foreach box [list \
        [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $strip}]] \
        [list [$core xMin] [expr {[$core yMax] - $strip}] [$core xMax] [$core yMax]] \
        [list [$core xMin] [$core yMin] [expr {[$core xMin] + $strip}] [$core yMax]] \
        [list [expr {[$core xMax] - $strip}] [$core yMin] [$core xMax] [$core yMax]]] {
    lappend edge_blockages [odb::dbBlockage_create $db_block {*}$box]
}

# Only new and resized cells may move: every start cell is locked while
# the new ones are legalized, and gets its own status back after.
foreach inst [$db_block getInsts] {
    if {![dict exists $added [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [dict get $start_cells $name]
    }
}

# Repair sizes and buffers the new logic on the start database's wires.
# Start cells may not change, so it can only size new cells and buffer
# nets. The start database meets setup and hold without margin, so repair
# aims at zero slack: with the flow's margins it buffered start paths
# across the lane (193 hold and 6 setup buffers in the first run).
foreach inst [$db_block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch true
    }
}
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setDoNotTouch false
    } elseif {![dict exists $added $name]} {
        dict set added $name [dict create repair 1]
    }
}
foreach inst [$db_block getInsts] {
    if {![dict exists $added [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [dict get $start_cells $name]
    }
}
foreach blockage $edge_blockages {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose

foreach name [dict keys $added] {
    set inst [$db_block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "variance_floor: placed %-48s %-30s %9.2f %9.2f" $name [[$inst getMaster] getName] [flow_microns $x] [flow_microns $y]]
}

set faults [scan_check_chains $block(scan_inputs) $block(scan_outputs)]
flow_fail_on $faults [flow_report_file $eco(stage).scan.faults]
puts "scan stitch: chains of [join [eco_chain_lengths $block(scan_inputs)] {, }] flops"

# The order around each new flop once every one is stitched, since the
# lines above name the flop that was nearest when each went in
foreach scan_input $block(scan_inputs) {
    set net [[$db_block findBTerm $scan_input] getNet]
    set order [list $scan_input]
    while {1} {
        set flops {}
        set ends {}
        foreach item [scan_reach $net] {
            if {[lindex $item 0] eq "flop"} {
                lappend flops [lindex $item 1]
            } elseif {[string match scan_out* [lindex $item 1]]} {
                lappend ends [lindex $item 1]
            }
        }
        if {[llength $flops] != 1} {
            lappend order {*}$ends
            break
        }
        lappend order [[lindex $flops 0] getName]
        set net [[[lindex $flops 0] findITerm Q] getNet]
    }
    for {set index 1} {$index < [llength $order] - 1} {incr index} {
        if {[dict exists $added [lindex $order $index]]} {
            puts "variance_floor: $scan_input chain: [lindex $order [expr {$index - 1}]] -> [lindex $order $index] -> [lindex $order [expr {$index + 1}]]"
        }
    }
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Every signal net whose pins changed loses its wires and is routed again:
# the nets of every new cell, and those that lost a removed cell or a scan
# input. Clock nets keep their wires, and the router joins the pins that
# they gained to them.
foreach name [dict keys $added] {
    foreach iterm [[$db_block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$db_block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "variance_floor: $rerouted nets rerouted"
eco_write_text [flow_report_file $eco(stage).rerouted] [join [lsort [dict keys $touched]] \n]\n

global_route -end_incremental

detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top \
    -output_drc [flow_report_file $eco(stage).route.rpt] \
    -verbose 1

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------

filler_placement $kit(fill_cells)
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set violations [flow_report_file $eco(stage).drc.rpt]
file delete $violations
drt::check_drc -output_file $violations
set antennas [check_antennas -report_file [flow_report_file $eco(stage).antenna.rpt]]

flow_save $eco(stage)
write_verilog -remove_cells $kit(fill_cells) [flow_result $eco(stage).v]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set drc [lane_count_markers $violations]
lane_extract $eco(stage) $block(repair_corners)
lane_report $eco(stage) $block(repair_corners) [list \
    [format "%-22s %d" "cells added" [dict size $added]] \
    [format "%-22s %d" "cells removed" [llength $removed]] \
    [format "%-22s %d" "nets rerouted" $rerouted] \
    [format "%-22s %d" "checker violations" $drc] \
    [format "%-22s %d" antennas $antennas] \
    [format "%-22s %s um" "wire length" [lane_wire_length -detailed_route]]]

# Worst paths through the new logic at each corner
set new_paths [flow_report_file $eco(stage).new_paths.rpt]
with_output_to_variable text {
    report_checks -path_delay max -scenes slow -through [get_cells variance_floor_gate*] -format full_clock_expanded
    report_checks -path_delay max -scenes slow -to [get_pins {u_detect.test_k2*/D}]
    report_checks -path_delay max -scenes slow -from [get_cells {u_detect.test_k2*}]
    report_checks -path_delay min -scenes fast -through [get_cells variance_floor_gate*]
    report_checks -path_delay min -scenes fast -to [get_pins {u_detect.test_k2*/D u_detect.test_k2*/SCD}]
    report_checks -path_delay min -scenes fast -from [get_cells {u_detect.test_k2*}]
}
eco_write_text $new_paths $text
foreach line [split $text \n] {
    if {[regexp {^(Startpoint|Endpoint|Corner|\s+[-0-9.]+\s+slack)} $line]} {
        puts "new paths: [string trim $line]"
    }
}
