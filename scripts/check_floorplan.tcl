# ===========================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ===========================================================================

source [file join [file dirname [info script]] open_design.tcl]
source [file join [file dirname [info script]] utilization.tcl]

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Utilization is held to its target within the band, in points either
# side. Placement adds port buffers and repeaters to the floorplan's cells.
set target(utilization_band) 3.0

set target(gtc_lane,utilization) 50.0
set target(gtc_lane,aspect)      1.0
set target(gtc_lane,aspect_band) 0.05
set target(gtc_lane,top_layer)   met4
set target(gtc_lane,chains)      4

set target(gtc_top,utilization)  44.0
set target(gtc_top,aspect)       2.0
set target(gtc_top,aspect_band)  0.02
set target(gtc_top,top_layer)    met5
set target(gtc_top,lanes)        4
set target(gtc_top,channel)      20.0
set target(gtc_top,tier_grid)    6.9
set target(gtc_top,tier_offset)  0.8

# Edges by port name, exact or by prefix (a name ending in _)
set target(gtc_lane,edges) {
    north {clk rst_n scan_en test_mode scan_in scan_out hold px_ tr_ al_ cf_ sc_}
    west  {fte_in_ hx_w_out_ hx_w_in_ ftw_out_}
    east  {fte_out_ hx_e_in_ hx_e_out_ ftw_in_}
}
set target(gtc_lane,edge_layers) {north met2 west met3 east met3}
set target(gtc_top,edges) {
    west  {pix_ fsr_ fsw_}
    east  {dr_}
    south {apb_ pclk presetn}
    north {clk rst_n scan_ test_}
}

# The top's own chains and the clock of each
set target(gtc_top,chains) {
    {scan_in[16]} {scan_out[16]} clk
    {scan_in[17]} {scan_out[17]} clk
    {scan_in[18]} {scan_out[18]} clk
    {scan_in[19]} {scan_out[19]} pclk
}

# Both synchronizers of the RTL name their first stage meta.
set target(first_stage) {(^|\.)meta(\$|\[|$)}

# Kept repeaters stand in three bands, each a tenth of the lane's width:
# the west and east tenths and the tenth around the middle.
set target(gtc_lane,band_share) 0.1
set target(gtc_lane,bands)      {west west mid middle east east}

# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------

# A rule's body runs at global level and appends to faults. A rule that
# stops with an error can't be evaluated, and fails. CHECK_RULES, where
# set, names the only rules to run, separated by commas, for a stage that
# the other rules do not suit.
set report {}
set rules 0
set failed 0
set selected {}
if {[info exists ::env(CHECK_RULES)]} {
    set selected [lmap name [split $::env(CHECK_RULES) ,] { string trim $name }]
}
set ran {}
proc rule {name body} {
    global faults detail report rules failed selected ran
    if {[llength $selected] && $name ni $selected} {
        return
    }
    lappend ran $name
    incr rules
    set faults {}
    set detail ""
    if {[catch {uplevel #0 $body} message]} {
        lappend faults "can't be evaluated: $message"
    }
    set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
    set line [format "%-5s %-22s %s" $verdict $name $detail]
    puts $line
    lappend report $line
    foreach fault [lrange $faults 0 19] {
        puts "      $fault"
        lappend report "      $fault"
    }
    if {[llength $faults] > 20} {
        puts "      and [expr {[llength $faults] - 20}] more"
        lappend report "      and [expr {[llength $faults] - 20}] more"
    }
    if {[llength $faults]} {
        incr failed
    }
}

proc setting {name} {
    if {![info exists ::block($name)]} {
        error "the flow's settings have no block($name)"
    }
    return $::block($name)
}

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

proc check_die {} {
    set die [$::check(block) getDieArea]
    return [list [check_um [$die xMin]] [check_um [$die yMin]] [check_um [$die xMax]] [check_um [$die yMax]]]
}

# Edges that a box touches
proc check_edges {box} {
    lassign [check_die] x0 y0 x1 y1
    set edges {}
    if {abs([check_um [$box xMin]] - $x0) < 1e-3} { lappend edges west }
    if {abs([check_um [$box xMax]] - $x1) < 1e-3} { lappend edges east }
    if {abs([check_um [$box yMin]] - $y0) < 1e-3} { lappend edges south }
    if {abs([check_um [$box yMax]] - $y1) < 1e-3} { lappend edges north }
    return $edges
}

proc check_port_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    return $boxes
}

proc check_center_y {box} {
    return [check_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc check_level {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "no layer $layer_name"
    }
    return [$layer getRoutingLevel]
}

proc check_box_level {box} {
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            set via [$box getBlockVia]
        }
        return [[$via getTopLayer] getRoutingLevel]
    }
    return [[$box getTechLayer] getRoutingLevel]
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

proc check_is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc check_is_clock_gate {inst} {
    return [string match "*__sdlclkp_*" [[$inst getMaster] getName]]
}

# Cells that pass a scan or clock signal on: buffer, inverter or neither
proc check_pass_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv_[0-9]+$|__bufinv_[0-9]+$} $name]} {
        return inv
    }
    if {[regexp {__(clk)?buf_[0-9]+$|__bufbuf_[0-9]+$|__(clk)?dly[a-z0-9]+_[0-9]+$} $name]} {
        return buf
    }
    return ""
}

proc check_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# What a net reaches through buffers and inverters: scan inputs of flops,
# scan inputs of partitions and output ports, each with its inversions
proc check_scan_reach {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inversions]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[string match "scan_in*" $pin]} {
                    lappend found [list partition [list $inst $pin] $inversions]
                }
                continue
            }
            if {$pin eq "SCD" && [check_is_scan_flop $inst]} {
                lappend found [list flop $inst $inversions]
                continue
            }
            set kind [check_pass_kind $inst]
            set next [check_output_net $inst]
            if {$kind ne "" && $next ne "NULL"} {
                lappend nets $next [expr {$inversions + ($kind eq "inv")}]
            }
        }
    }
    return $found
}

# Walks one chain from its scan input. Returns the flops in order, the
# partitions it passes and its faults.
proc check_walk_chain {scan_input scan_output} {
    set bterm [$::check(block) findBTerm $scan_input]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list {} {} [list "$scan_input is missing or drives nothing"]]
    }
    set net [$bterm getNet]
    set flops {}
    set partitions {}
    set faults {}
    array set seen {}
    while {1} {
        set steps {}
        set at_output 0
        foreach item [check_scan_reach $net] {
            lassign $item kind object inversions
            if {$kind eq "port"} {
                set at_output [expr {$at_output || $object eq $scan_output}]
                continue
            }
            lappend steps $kind $object
            if {$inversions % 2} {
                lappend faults "chain from $scan_input is inverted after [llength $flops] flops"
            }
        }
        if {[llength $steps] == 0} {
            if {!$at_output} {
                lappend faults "chain from $scan_input stops after [llength $flops] flops without reaching $scan_output"
            }
            break
        }
        if {[llength $steps] > 2} {
            lappend faults "chain from $scan_input splits after [llength $flops] flops"
            break
        }
        lassign $steps kind object
        if {$kind eq "flop"} {
            if {[info exists seen($object)]} {
                lappend faults "chain from $scan_input reaches [$object getName] a second time"
                break
            }
            set seen($object) 1
            lappend flops $object
            set net [[$object findITerm Q] getNet]
        } else {
            lassign $object inst pin
            lappend partitions "[$inst getName]/$pin"
            set out [$inst findITerm [string map {scan_in scan_out} $pin]]
            set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
        }
        if {$net eq "NULL"} {
            lappend faults "chain from $scan_input ends in a pin without a net"
            break
        }
    }
    if {[llength $flops] && [regexp $::target(first_stage) [[lindex $flops end] getName]]} {
        lappend faults "chain from $scan_input ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    return [list $flops $partitions $faults]
}

# The port that drives a net through buffers, with its inversions, or
# the cell that stops the trace
proc check_source {net} {
    set inversions 0
    for {set step 0} {$step < 64} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return [list none "" $inversions]
        }
        set kind [check_pass_kind $driver]
        if {$kind eq ""} {
            return [list cell [$driver getName] $inversions]
        }
        incr inversions [expr {$kind eq "inv"}]
        set net [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
    return [list loop "" $inversions]
}

# Flops and clock gates behind each clock port, through buffers,
# inverters and clock gates
proc check_clock_domains {clocks} {
    array set domain {}
    foreach clock $clocks {
        set bterm [$::check(block) findBTerm $clock]
        if {$bterm eq "NULL"} {
            error "no clock port $clock"
        }
        set nets [list [$bterm getNet]]
        array unset visited
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL" || [info exists visited($net)]} {
                continue
            }
            set visited($net) 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[check_is_clock_gate $inst] || [check_pass_kind $inst] ne ""} {
                    lappend nets [check_output_net $inst]
                } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                    lappend domain($inst) $clock
                }
            }
        }
    }
    return [array get domain]
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

set level $check(level)

rule utilization {
    set wanted $target($level,utilization)
    if {abs(100.0 * [setting utilization] - $wanted) > 1e-6} {
        lappend faults "the flow sizes the core at [expr {100.0 * [setting utilization]}]%, not $wanted%"
    }
    if {$level eq "gtc_lane"} {
        set figure $utilization(cells)
        set detail [format "cells %.1f%%, with taps %.1f%% (target %.0f%%)" $figure $utilization(plan) $wanted]
    } else {
        set figure $utilization(plan)
        set detail [format "plan %.1f%%, outlines %.1f%% (target %.0f%% by the plan)" $figure $utilization(outline) $wanted]
    }
    if {abs($figure - $wanted) > $target(utilization_band)} {
        lappend faults [format "utilization %.1f%% is not within %.0f points of %.0f%%" $figure $target(utilization_band) $wanted]
    }
}

rule outline {
    lassign [check_die] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$level eq "gtc_lane"} {
        set ratio [expr {max($width, $height) / min($width, $height)}]
    } else {
        set ratio [expr {$width / $height}]
        if {abs([setting aspect] - $target($level,aspect)) > 1e-6} {
            lappend faults "the flow's aspect ratio is [setting aspect], not $target($level,aspect)"
        }
    }
    set detail [format "%.2f x %.2f um, ratio %.3f (target %.1f)" $width $height $ratio $target($level,aspect)]
    if {abs($ratio - $target($level,aspect)) > $target($level,aspect_band) * $target($level,aspect)} {
        lappend faults [format "outline ratio %.3f is off %.1f by more than %.0f%%" $ratio $target($level,aspect) [expr {100 * $target($level,aspect_band)}]]
    }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

rule "pin edges" {
    set placed 0
    foreach bterm [$check(block) getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        regsub {\[[0-9]+\]$} $name "" base
        set wanted ""
        foreach {edge items} $target($level,edges) {
            foreach item $items {
                if {$base eq $item || ([string index $item end] eq "_" && [string match $item* $base])} {
                    set wanted $edge
                }
            }
        }
        if {$wanted eq ""} {
            lappend faults "$name has no edge in the pin plan"
            continue
        }
        set boxes [check_port_boxes $bterm]
        if {![llength $boxes]} {
            lappend faults "$name has no pin shape"
            continue
        }
        foreach box $boxes {
            set edges [check_edges $box]
            if {$wanted ni $edges} {
                lappend faults "$name lies on [expr {[llength $edges] ? [join $edges ,] : {no edge}}], not $wanted"
            }
            if {[info exists target($level,edge_layers)]} {
                set layer [dict get $target($level,edge_layers) $wanted]
                if {[[$box getTechLayer] getName] ne $layer} {
                    lappend faults "$name is on [[$box getTechLayer] getName], not $layer"
                }
            }
        }
        incr placed
    }
    set detail "$placed signal ports"
}

if {$level eq "gtc_lane"} {
    rule "feedthrough heights" {
        set pairs 0
        foreach bterm [$check(block) getBTerms] {
            set name [$bterm getName]
            set partner ""
            foreach {from to} {ftw_in_ ftw_out_ fte_in_ fte_out_ hx_w_out_ hx_e_in_ hx_w_in_ hx_e_out_} {
                if {[string match $from* $name]} {
                    set partner $to[string range $name [string length $from] end]
                }
            }
            if {$partner eq ""} {
                continue
            }
            set other [$check(block) findBTerm $partner]
            if {$other eq "NULL"} {
                lappend faults "$name has no partner $partner"
                continue
            }
            set box [lindex [check_port_boxes $bterm] 0]
            set other_box [lindex [check_port_boxes $other] 0]
            if {$box eq "" || $other_box eq ""} {
                lappend faults "$name or $partner has no pin shape"
                continue
            }
            set edges [concat [check_edges $box] [check_edges $other_box]]
            if {[lsort $edges] ne {east west}} {
                lappend faults "$name and $partner are not on the west and east edges"
            }
            if {abs([check_center_y $box] - [check_center_y $other_box]) > 1e-3} {
                lappend faults [format "%s at y %.3f and %s at y %.3f" $name [check_center_y $box] $partner [check_center_y $other_box]]
            }
            incr pairs
        }
        set detail "$pairs pairs"
        if {$pairs == 0} {
            lappend faults "no feedthrough or halo ports found"
        }
    }
}

# ---------------------------------------------------------------------------
# Kept repeaters
# ---------------------------------------------------------------------------

set check(rtl) [file normalize [file join [file dirname [info script]] .. rtl]]

proc check_read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc check_rtl_parameter {text name} {
    if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value]} {
        error "the RTL package sets no $name"
    }
    return $value
}

# The repeaters that the lane's RTL instantiates, as a dict of instance
# name to band, and the cell inside the wrapper. Each feedthrough bus has
# a slot loop over its bits and the valid, with one wrapper a band.
proc check_kept_repeaters {} {
    set package [check_read_text $::check(rtl)/common/gtc_pkg.sv]
    set lane [check_read_text $::check(rtl)/lane/gtc_lane.sv]
    set wrapper [check_read_text $::check(rtl)/common/gtc_repeater.sv]
    if {![regexp {(sky130_fd_sc_hd__\w+)\s+u_cell} $wrapper -> cell]} {
        error "the repeater wrapper holds no cell u_cell"
    }
    set expected [dict create]
    set sums {}
    foreach bus {ftw fte} {
        set label "begin : g_${bus}_slot"
        set start [string first $label $lane]
        if {$start < 0 || ![regexp "slot < (\\d+); slot\\+\\+\\) $label" $lane -> slots]} {
            error "the lane's RTL has no slot loop g_${bus}_slot"
        }
        set stop [string first "\n  end\n" $lane $start]
        set block [string range $lane $start $stop]
        if {![regexp {index (<=?) (\w+);} $block -> relation limit]} {
            error "the slot loop g_${bus}_slot has no bit loop"
        }
        set bits [expr {[check_rtl_parameter $package $limit] + ($relation eq "<=")}]
        set names [lmap {- name} [regexp -all -inline "gtc_repeater\\s+(u_${bus}_rep_\\w+)" $block] { set name }]
        if {![llength $names]} {
            error "the slot loop g_${bus}_slot holds no repeater"
        }
        foreach name $names {
            set suffix [lindex [split $name _] end]
            if {![dict exists $::target(gtc_lane,bands) $suffix]} {
                error "the repeater $name has no band"
            }
            for {set slot 0} {$slot < $slots} {incr slot} {
                for {set bit 0} {$bit < $bits} {incr bit} {
                    dict set expected "g_${bus}_slot\[$slot\].g_bit\[$bit\].$name.u_cell" \
                        [dict get $::target(gtc_lane,bands) $suffix]
                }
            }
        }
        lappend sums "$bus $slots x $bits x [llength $names]"
    }
    return [list $expected $cell $sums]
}

if {$level eq "gtc_lane"} {
    rule "kept repeaters" {
        lassign [check_kept_repeaters] expected cell sums
        lassign [check_die] x0 y0 x1 y1
        set share [expr {$target($level,band_share) * ($x1 - $x0)}]
        set middle [expr {($x0 + $x1) / 2.0}]
        set limits [dict create \
            west   [list $x0 [expr {$x0 + $share}]] \
            middle [list [expr {$middle - $share / 2}] [expr {$middle + $share / 2}]] \
            east   [list [expr {$x1 - $share}] $x1]]

        array unset found
        foreach inst [$check(block) getInsts] {
            set name [string map {\\ ""} [$inst getName]]
            if {[regexp {(^|\.)u_ft[we]_rep_} $name]} {
                set found($name) $inst
            }
        }
        foreach name [lsort [array names found]] {
            if {![dict exists $expected $name]} {
                lappend faults "$name is not a repeater of the RTL"
            }
        }

        set kept 0
        set lines {}
        array set spread {}
        foreach name [lsort -dictionary [dict keys $expected]] {
            set band [dict get $expected $name]
            if {![info exists found($name)]} {
                lappend faults "$name is missing"
                lappend lines [format "%-48s %-24s %9s  %-6s  %s" $name -- -- $band missing]
                continue
            }
            set inst $found($name)
            set master [[$inst getMaster] getName]
            set box [$inst getBBox]
            set x [check_um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set verdict ok
            if {$master ne $cell} {
                lappend faults "$name is $master, not $cell"
                set verdict resized
            }
            if {![$inst isPlaced]} {
                lappend faults "$name is not placed"
                set verdict unplaced
            } else {
                lassign [dict get $limits $band] low high
                if {$x < $low || $x > $high} {
                    lappend faults [format "%s at x %.2f um is outside the %s band (%.2f to %.2f um)" $name $x $band $low $high]
                    set verdict "out of band"
                }
                lappend spread($band) $x
            }
            if {$verdict eq "ok"} {
                incr kept
            }
            lappend lines [format "%-48s %-24s %9.2f  %-6s  %s" $name $master $x $band $verdict]
        }

        set ranges {}
        foreach band {west middle east} {
            if {[info exists spread($band)]} {
                set xs [lsort -real $spread($band)]
                lappend ranges [format "%s %.1f-%.1f" $band [lindex $xs 0] [lindex $xs end]]
            }
        }
        set total [dict size $expected]
        set detail "$kept of $total ([join $sums { + }]) $cell in band; x [join $ranges {, }] um"
        check_write kept_repeaters.txt [concat \
            [list "Kept repeaters of $check(design)" "" \
                [format "%-48s %-24s %9s  %-6s  %s" Instance Cell "x (um)" Band Verdict]] $lines]
    }
}

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

rule layers {
    set top_layer $target($level,top_layer)
    set top_level [check_level $top_layer]
    if {$level eq "gtc_lane"} {
        set routing [lindex [setting route_layers] end]
    } else {
        set routing [lindex [split [setting signal_layers] -] end]
    }
    if {$routing ne $top_layer} {
        lappend faults "the flow routes up to $routing, not $top_layer"
    }
    set shapes 0
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$check(block) getNets] {
        set high 0
        foreach bterm [$net getBTerms] {
            foreach box [check_port_boxes $bterm] {
                set high [expr {max($high, [check_box_level $box])}]
                incr shapes
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $itr begin $wire
            while {[$itr next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set high [expr {max($high, [[$via getTopLayer] getRoutingLevel])}]
                } else {
                    set high [expr {max($high, [[$shape getTechLayer] getRoutingLevel])}]
                }
                incr shapes
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set high [expr {max($high, [check_box_level $box])}]
                incr shapes
            }
        }
        if {$high > $top_level} {
            lappend faults "net [$net getName] has shapes above $top_layer"
        }
    }
    set detail "$shapes shapes up to $top_layer"
}

if {$level eq "gtc_lane"} {
    rule "supply pins" {
        set layer [setting strap_layer]
        if {$layer ne $target($level,top_layer)} {
            lappend faults "the flow's straps are on $layer, not $target($level,top_layer)"
        }
        set pins 0
        foreach name [list [setting power] [setting ground]] {
            set bterm [$check(block) findBTerm $name]
            if {$bterm eq "NULL"} {
                lappend faults "no supply port $name"
                continue
            }
            set boxes [check_port_boxes $bterm]
            if {![llength $boxes]} {
                lappend faults "$name has no pin shape"
            }
            foreach box $boxes {
                if {[[$box getTechLayer] getName] ne $target($level,top_layer)} {
                    lappend faults "$name has a pin on [[$box getTechLayer] getName]"
                }
                incr pins
            }
        }
        set detail "$pins pin shapes on $target($level,top_layer)"
    }
}

# ---------------------------------------------------------------------------
# Top floorplan
# ---------------------------------------------------------------------------

if {$level eq "gtc_top"} {
    rule "lane row" {
        if {[setting lane_channel] > $target($level,channel)} {
            lappend faults "the flow allows channels of [setting lane_channel] um"
        }
        set core [$check(block) getCoreArea]
        set previous ""
        set channels {}
        for {set lane 0} {$lane < $target($level,lanes)} {incr lane} {
            set inst [$check(block) findInst u_lane$lane]
            if {$inst eq "NULL" || ![$inst isPlaced]} {
                lappend faults "u_lane$lane is missing or not placed"
                continue
            }
            set box [$inst getBBox]
            if {[$box yMin] != [$core yMin]} {
                lappend faults [format "u_lane%d is %.3f um off the core's south edge" $lane [check_um [expr {[$box yMin] - [$core yMin]}]]]
            }
            if {$previous ne ""} {
                set channel [check_um [expr {[$box xMin] - [$previous xMax]}]]
                lappend channels [format %.2f $channel]
                if {$channel < 0} {
                    lappend faults "u_lane$lane is not east of u_lane[expr {$lane - 1}]"
                } elseif {$channel > $target($level,channel)} {
                    lappend faults [format "channel west of u_lane%d is %.2f um" $lane $channel]
                }
            }
            set previous $box
        }
        set detail "channels [join $channels {, }] um"
    }

    rule "SRAM read ports" {
        set sram_count 0
        foreach inst [$check(block) getInsts] {
            if {[[$inst getMaster] getName] ne $kit(sram_name)} {
                continue
            }
            set box [$inst getBBox]
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            set north 0
            set pins 0
            foreach iterm [$inst getITerms] {
                if {[string match "dout1*" [[$iterm getMTerm] getName]]} {
                    set pin [$iterm getBBox]
                    incr pins
                    if {([$pin yMin] + [$pin yMax]) / 2 > $middle} {
                        incr north
                    }
                }
            }
            if {$pins == 0} {
                lappend faults "[$inst getName] has no read port pins"
            } elseif {$north} {
                lappend faults "[$inst getName] ([$inst getOrient]) has its read port facing north"
            }
            incr sram_count
        }
        set detail "$sram_count SRAMs"
        if {$sram_count == 0} {
            lappend faults "no SRAM found"
        }
    }

    rule "tier edges" {
        set grid $target($level,tier_grid)
        set offset $target($level,tier_offset)
        if {abs([setting tier_grid] - $grid) > 1e-6 || abs([setting tier_offset] - $offset) > 1e-6} {
            lappend faults "the flow's tier grid is [setting tier_grid] um with an offset of [setting tier_offset] um"
        }
        lassign [check_die] x0 y0
        set tops {}
        foreach inst [$check(block) getInsts] {
            if {[[$inst getMaster] getName] ne $kit(sram_name)} {
                continue
            }
            set edge [expr {[check_um [[$inst getBBox] yMax]] - $y0}]
            set rest [expr {fmod($edge - $offset, $grid)}]
            if {min($rest, $grid - $rest) > 1e-3} {
                lappend faults [format "%s top edge at %.3f um is %.3f um off the grid" [$inst getName] $edge $rest]
            }
            lappend tops [format %.2f $edge]
        }
        set detail "top edges [join [lsort -unique -real $tops] {, }] um"
        if {![llength $tops]} {
            lappend faults "no SRAM found"
        }
    }
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

rule "scan flops" {
    set flops 0
    set gates 0
    array unset sources
    foreach inst [$check(block) getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[check_is_clock_gate $inst]} {
            incr gates
        } elseif {[check_is_scan_flop $inst]} {
            incr flops
        } elseif {[$master isSequential]} {
            lappend faults "[$inst getName] ([$master getName]) is no scan flop"
            continue
        } else {
            continue
        }
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL"} {
            lappend faults "SCE of [$inst getName] is open"
            continue
        }
        if {![info exists sources($net)]} {
            set sources($net) [check_source $net]
        }
        lassign $sources($net) kind name inversions
        if {$kind ne "port" || $name ne [setting scan_enable] || $inversions % 2} {
            lappend faults "SCE of [$inst getName] comes from $kind $name, not [setting scan_enable]"
        }
    }
    set detail "$flops scan flops and $gates clock gates on [setting scan_enable]"
}

if {$level eq "gtc_lane"} {
    rule "scan chains" {
        set inputs [lsort -command flow_compare_bits [lmap bterm [$check(block) getBTerms] {
            expr {[string match "scan_in*" [$bterm getName]] ? [$bterm getName] : [continue]}
        }]]
        if {[llength $inputs] != $target($level,chains)} {
            lappend faults "[llength $inputs] scan inputs, not $target($level,chains)"
        }
        set on_chains 0
        set lengths {}
        foreach scan_input $inputs {
            set scan_output [string map {scan_in scan_out} $scan_input]
            lassign [check_walk_chain $scan_input $scan_output] flops partitions chain_faults
            lappend faults {*}$chain_faults
            incr on_chains [llength $flops]
            lappend lengths [llength $flops]
        }
        set total [llength [lmap inst [$check(block) getInsts] { expr {[check_is_scan_flop $inst] ? 1 : [continue]} }]]
        if {$on_chains != $total} {
            lappend faults "chains reach $on_chains of $total scan flops"
        }
        set detail "chains of [join $lengths {, }] flops"
    }
} else {
    rule "scan chains" {
        array set domain [check_clock_domains {clk pclk}]
        set on_chains 0
        set lengths {}
        foreach {scan_input scan_output clock} $target($level,chains) {
            lassign [check_walk_chain $scan_input $scan_output] flops partitions chain_faults
            lappend faults {*}$chain_faults
            if {[llength $partitions]} {
                lappend faults "chain from $scan_input passes [join $partitions {, }]"
            }
            foreach flop $flops {
                set clocks [expr {[info exists domain($flop)] ? $domain($flop) : "none"}]
                if {$clocks ne $clock} {
                    lappend faults "chain from $scan_input ($clock) holds [$flop getName] on $clocks"
                }
            }
            incr on_chains [llength $flops]
            lappend lengths "[llength $flops] ($clock)"
        }
        set total [llength [lmap inst [$check(block) getInsts] { expr {[check_is_scan_flop $inst] ? 1 : [continue]} }]]
        if {$on_chains != $total} {
            lappend faults "the top's chains reach $on_chains of $total scan flops"
        }

        # Each lane's chains run from the top's scan pins through its own
        # scan pins, four bits a lane.
        for {set lane 0} {$lane < $target($level,lanes)} {incr lane} {
            for {set chain 0} {$chain < 4} {incr chain} {
                set bit [expr {4 * $lane + $chain}]
                lassign [check_walk_chain "scan_in\[$bit\]" "scan_out\[$bit\]"] flops partitions chain_faults
                lappend faults {*}$chain_faults
                if {$partitions ne [list "u_lane$lane/scan_in\[$chain\]"] || [llength $flops]} {
                    lappend faults "scan_in\[$bit\] passes [llength $flops] flops and [expr {[llength $partitions] ? [join $partitions {, }] : {no lane}}]"
                }
            }
        }
        set detail "top chains of [join $lengths {, }] flops, lanes on scan_in\[15:0\]"
    }
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

# The kit's distance is the one its tap script gives the tap command. Taps
# stand in a checkerboard, so a cell counts the taps of its own row and of
# the rows above and below, which share its wells.
rule taps {
    set channel [open $kit(taps)]
    set text [read $channel]
    close $channel
    if {![regexp -- {-distance\s+([0-9.]+)} $text -> distance]} {
        error "no -distance in $kit(taps)"
    }
    set rows [$check(block) getRows]
    if {![llength $rows]} {
        error "the design has no rows"
    }
    set height [[[lindex $rows 0] getSite] getHeight]
    set bottom [lindex [lsort -integer [lmap row $rows { lindex [$row getOrigin] 1 }]] 0]
    array unset taps
    array unset rows_at
    foreach row $rows {
        set rows_at([expr {([lindex [$row getOrigin] 1] - $bottom) / $height}]) 1
    }
    set standard {}
    foreach inst [$check(block) getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set index [expr {($y - $bottom) / $height}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            lappend taps($index) $x
        } else {
            lappend standard [list $inst $x $index]
        }
    }
    foreach index [array names rows_at] {
        if {![info exists taps($index)]} {
            lappend faults "row $index has no tap"
        }
    }
    set limit [expr {$distance * $check(dbu)}]
    set far 0
    set worst 0
    foreach item $standard {
        lassign $item inst x index
        set nearest inf
        foreach row [list [expr {$index - 1}] $index [expr {$index + 1}]] {
            if {[info exists taps($row)]} {
                foreach tap $taps($row) {
                    set nearest [expr {min($nearest, abs($x - $tap))}]
                }
            }
        }
        if {$nearest > $limit} {
            incr far
            if {$far <= 10} {
                lappend faults [format "%s is %s um from the nearest tap" [$inst getName] [expr {$nearest eq "inf" ? "far" : [format %.2f [check_um $nearest]]}]]
            }
        } else {
            set worst [expr {max($worst, $nearest)}]
        }
    }
    if {$far > 10} {
        lappend faults "[expr {$far - 10}] more cells beyond $distance um"
    }
    set detail [format "%d cells, nearest tap at most %.2f um (kit %s um)" [llength $standard] [check_um $worst] $distance]
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

foreach name $selected {
    if {$name ni $ran} {
        set line [format "%-5s %-22s %s" FAIL $name "no such rule at $level"]
        puts $line
        lappend report $line
        incr rules
        incr failed
    }
}
if {$rules == 0} {
    puts "no rule ran"
    exit 1
}

set closing "$check(level): [expr {$rules - $failed}] of $rules floorplan rules passed"
puts $closing
lappend report $closing
check_write floorplan.rpt [concat [list "Floorplan check of $check(design)" ""] $report]
if {$failed} {
    exit 1
}
