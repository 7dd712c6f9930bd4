# ===========================================================================
# check_spares.tcl  Spare cell clusters of a placed or routed level
# ===========================================================================

source [file join [file dirname [info script]] .. scripts open_design.tcl]

set level $check(level)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Spare cells of a level, ties included
set target(gtc_lane,cells) {100 150}
set target(gtc_top,cells)  {300 400}

set target(gtc_lane,clocks) {clk}
set target(gtc_top,clocks)  {clk pclk}

# Kinds that must appear somewhere at the level, and one of each group
set target(gtc_lane,kinds) {
    inv_1 buf_4 nand2_1 nor2_1 and2_1 or2_1 xor2_1 mux2_1 a21oi_1 o21ai_1
    sdfrtp_1 dlygate4sd3_1 sdlclkp_1
}
set target(gtc_top,kinds)  [concat $target(gtc_lane,kinds) buf_8]
set target(kind_groups)    {{clkbuf_2 clkbuf_4}}

set target(flops_per_clock_buffer) 8
set target(clusters_per_gate)      4

# Clusters that must hold a fix of release 1.2's size
set target(gtc_lane,fix) {test}
set target(gtc_top,fix)  {merge pixel linebuf sequencer fill writeback solver apb sync}
set target(fix_flops)    8
set target(fix_buffers)  1
set target(fix_logic)    14

# The lane's 3 x 3 grid leaves no point of the core more than about 108 um
# from a cluster, so every register is held within 110 um of one.
set target(gtc_lane,reach) 110.0

# A top cluster with flops stands by its unit, so a register of the
# design lies within this distance of its centre.
set target(gtc_top,beside) 150.0

# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------

# A rule's body runs at global level and appends to faults. A rule that
# stops with an error can't be evaluated, and fails.
set report {}
set rules 0
set failed 0
proc rule {name body} {
    global faults detail report rules failed
    incr rules
    set faults {}
    set detail ""
    if {[catch {uplevel #0 $body} message]} {
        lappend faults "can't be evaluated: $message"
    }
    set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
    set line [format "%-5s %-12s %s" $verdict $name $detail]
    puts $line
    lappend report $line
    foreach fault [lrange $faults 0 29] {
        puts "      $fault"
        lappend report "      $fault"
    }
    if {[llength $faults] > 30} {
        puts "      and [expr {[llength $faults] - 30}] more"
        lappend report "      and [expr {[llength $faults] - 30}] more"
    }
    if {[llength $faults]} {
        incr failed
    }
}

# ---------------------------------------------------------------------------
# Cells and nets
# ---------------------------------------------------------------------------

proc spare_kind {inst} {
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} kind
    return $kind
}

proc spare_role {kind} {
    switch -regexp -- $kind {
        {^se?df}    { return flop }
        {^sdlclkp_} { return gate }
        {^conb_}    { return tie }
        {^clkbuf_}  { return clock }
        {^(buf|clkinv|clkdly|dly|bufinv)} { return other }
        default     { return logic }
    }
}

proc net_name {net} {
    return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [check_um [expr {([$box xMin] + [$box xMax]) / 2}]] [check_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The source of a net through buffers, inverters and delay cells, and
# through clock gates where asked: an input port, a cell that stops the
# trace or none, with the inversions on the way
proc net_source {net {through_gates 0}} {
    set inversions 0
    for {set step 0} {$step < 64} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list none "" $inversions]
        }
        set inst [$driver getInst]
        set kind [spare_kind $inst]
        if {$through_gates && [string match sdlclkp_* $kind]} {
            set net [pin_net $inst CLK]
        } elseif {[regexp {^(clk)?inv|^bufinv} $kind]} {
            incr inversions
            set net [pin_net $inst A]
        } elseif {[regexp {^(clk)?buf_|^bufbuf_|^(clk)?dly} $kind]} {
            set net [pin_net $inst A]
        } else {
            return [list cell [$inst getName] $inversions]
        }
        if {$net eq "NULL"} {
            return [list none "" $inversions]
        }
    }
    return [list loop "" $inversions]
}

# A clock net is driven by a clock buffer, clock inverter, clock gate or
# clock port, and traces back to one of the level's clock ports.
proc clock_fault {inst pin} {
    set net [pin_net $inst $pin]
    if {$net eq "NULL"} {
        return "$pin of [$inst getName] is open"
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![regexp {^(clkbuf|clkinv|clkdlybuf|sdlclkp)} [spare_kind [$driver getInst]]]} {
        return "$pin of [$inst getName] is on [$net getName], driven by [[$driver getInst] getName] ([spare_kind [$driver getInst]])"
    }
    lassign [net_source $net 1] kind name inversions
    if {$kind ne "port" || $name ni $::target($::level,clocks)} {
        return "$pin of [$inst getName] is on [$net getName], which comes from $kind $name, not a clock port"
    }
    return ""
}

# The clocks of the design's registers that each reset source clears, by
# the source's name, so that a spare flop's reset can be held to its own
# clock's domain
proc reset_domains {} {
    array set domains {}
    foreach inst [$::check(block) getInsts] {
        if {[string match spare_* [$inst getName]] || [$inst findITerm RESET_B] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set reset [pin_net $inst RESET_B]
        set clock [pin_net $inst CLK]
        if {$reset eq "NULL" || $clock eq "NULL"} {
            continue
        }
        set source [lindex [net_source $reset] 1]
        lassign [net_source $clock 1] kind port
        if {$kind eq "port" && $port ni [array get domains $source]} {
            lappend domains($source) $port
        }
    }
    return [array get domains]
}

proc reset_fault {inst domains} {
    set source [lindex [net_source [pin_net $inst RESET_B]] 1]
    lassign [net_source [pin_net $inst CLK] 1] kind port
    if {![dict exists $domains $source]} {
        return "RESET_B of [$inst getName] comes from $source, which resets no register of the design"
    }
    if {$port ni [dict get $domains $source]} {
        return "RESET_B of [$inst getName] ($port) comes from $source, which resets registers on [join [dict get $domains $source] {, }] only"
    }
    return ""
}

# The scan enable of a spare is that of the nearest scan flop of the
# design, or a net that reaches the scan enable port without inversion.
proc enable_fault {inst} {
    set net [pin_net $inst SCE]
    if {$net eq "NULL"} {
        return "SCE of [$inst getName] is open"
    }
    lassign [center $inst] x y
    set nearest ""
    set best Inf
    foreach register $::registers {
        lassign $register rx ry other
        set distance [expr {hypot($rx - $x, $ry - $y)}]
        if {$distance < $best && [$other findITerm SCE] ne "NULL"} {
            set nearest $other
            set best $distance
        }
    }
    if {$nearest ne "" && [pin_net $nearest SCE] eq $net} {
        return ""
    }
    lassign [net_source $net] kind name inversions
    if {$kind eq "port" && $name eq $::block(scan_enable) && $inversions % 2 == 0} {
        return ""
    }
    return "SCE of [$inst getName] is on [$net getName], from $kind $name, not the scan enable"
}

proc is_tie_net {net} {
    if {[string match spare_*_low [$net getName]]} {
        return 1
    }
    lassign [net_source $net] kind name
    return [expr {$kind eq "cell" && [string match conb_* [spare_kind [$::check(block) findInst $name]]]}]
}

# ---------------------------------------------------------------------------
# Spares and registers
# ---------------------------------------------------------------------------

# Spares are named spare_CLUSTER_KIND_N, and each cluster's tie cell
# spare_CLUSTER_tie. Registers are the design's other sequential cells,
# clock gates left out.
array set members {}
array set ties {}
set misnamed {}
set registers {}
foreach inst [$check(block) getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master isSequential] && [spare_role [spare_kind $inst]] ne "gate"} {
            lappend registers [concat [center $inst] [list $inst]]
        }
        continue
    }
    if {![regexp {^spare_([a-z0-9]+)_(.+)$} $name -> cluster rest]} {
        lappend misnamed "$name has no cluster name"
        continue
    }
    lappend members($cluster) $inst
    if {[string match conb_* [spare_kind $inst]]} {
        lappend ties($cluster) $inst
    }
    if {$rest eq "tie"} {
        if {![string match conb_* [spare_kind $inst]]} {
            lappend misnamed "$name is [spare_kind $inst], not a tie cell"
        }
    } elseif {![regexp {^(.+)_[0-9]+$} $rest -> kind] || $kind ne [spare_kind $inst]} {
        lappend misnamed "$name is [spare_kind $inst], which its name does not give"
    }
}
set clusters [lsort [array names members]]

array set tally {}
foreach cluster $clusters {
    foreach role {flop gate tie clock logic other} {
        set tally($cluster,$role) 0
    }
    foreach inst $members($cluster) {
        incr tally($cluster,[spare_role [spare_kind $inst]])
        incr kinds([spare_kind $inst])
    }
}

proc total {role} {
    set sum 0
    foreach cluster $::clusters {
        incr sum $::tally($cluster,$role)
    }
    return $sum
}

# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------

rule count {
    lassign $target($level,cells) low high
    set cells [llength [concat {*}[lmap cluster $clusters { set members($cluster) }]]]
    set detail "$cells spare cells in [llength $clusters] clusters (wanted $low to $high)"
    if {$cells < $low || $cells > $high} {
        lappend faults "$cells spare cells, not $low to $high"
    }
}

# ---------------------------------------------------------------------------
# Mix
# ---------------------------------------------------------------------------

rule mix {
    lappend faults {*}$misnamed
    if {![llength $clusters]} {
        error "no spare cells in the design"
    }
    foreach cluster $clusters {
        set count [expr {[info exists ties($cluster)] ? [llength $ties($cluster)] : 0}]
        if {$count != 1} {
            lappend faults "cluster $cluster has $count tie cells, not 1"
        }
        if {[$check(block) findInst spare_${cluster}_tie] eq "NULL"} {
            lappend faults "cluster $cluster has no spare_${cluster}_tie"
        }
    }

    foreach kind $target($level,kinds) {
        if {![info exists kinds($kind)]} {
            lappend faults "no spare $kind"
        }
    }
    foreach group $target(kind_groups) {
        if {![llength [lmap kind $group { expr {[info exists kinds($kind)] ? $kind : [continue]} }]]} {
            lappend faults "no spare [join $group { or }]"
        }
    }

    set flops [total flop]
    set buffers [total clock]
    set wanted_buffers [expr {($flops + $target(flops_per_clock_buffer) - 1) / $target(flops_per_clock_buffer)}]
    if {$buffers < $wanted_buffers} {
        lappend faults "$buffers clock buffers for $flops spare flops, fewer than $wanted_buffers"
    }

    # One clock gate per four clusters that hold flops
    set holding [llength [lmap cluster $clusters { expr {$tally($cluster,flop) ? $cluster : [continue]} }]]
    set gates [total gate]
    set wanted_gates [expr {($holding + $target(clusters_per_gate) - 1) / $target(clusters_per_gate)}]
    set gate_rule "1 per $target(clusters_per_gate) of $holding clusters with flops"
    if {$gates < $wanted_gates} {
        lappend faults "$gates clock gates, fewer than $wanted_gates ($gate_rule)"
    }

    foreach cluster $target($level,fix) {
        if {![info exists members($cluster)]} {
            lappend faults "no cluster $cluster"
            continue
        }
        set fix_flops [llength [lmap inst $members($cluster) { expr {[spare_kind $inst] eq "sdfrtp_1" ? $inst : [continue]} }]]
        if {$fix_flops < $target(fix_flops)} {
            lappend faults "cluster $cluster holds $fix_flops sdfrtp_1, fewer than $target(fix_flops)"
        }
        if {$tally($cluster,clock) < $target(fix_buffers)} {
            lappend faults "cluster $cluster holds $tally($cluster,clock) clock buffers, fewer than $target(fix_buffers)"
        }
        if {$tally($cluster,logic) < $target(fix_logic)} {
            lappend faults "cluster $cluster holds $tally($cluster,logic) logic gates, fewer than $target(fix_logic)"
        }
    }
    set detail "flops $flops, clock buffers $buffers (at least $wanted_buffers), clock gates $gates (at least $wanted_gates, $gate_rule), fix clusters [join $target($level,fix) {, }]"
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

rule connections {
    if {![llength $clusters]} {
        error "no spare cells in the design"
    }
    set domains [reset_domains]
    set checked 0
    foreach cluster $clusters {
        if {![info exists ties($cluster)]} {
            lappend faults "cluster $cluster has no tie, so its cells can't be checked"
            continue
        }
        set tie [$check(block) findInst spare_${cluster}_tie]
        if {$tie eq "NULL"} {
            set tie [lindex $ties($cluster) 0]
        }
        set low [pin_net $tie LO]
        if {$low eq "NULL"} {
            lappend faults "LO of [$tie getName] is open"
            continue
        }
        foreach inst $members($cluster) {
            set name [$inst getName]
            set role [spare_role [spare_kind $inst]]
            incr checked
            if {$role ne "flop" && ![$inst isDoNotTouch]} {
                lappend faults "$name is not dont_touch"
            }
            if {$role eq "tie"} {
                continue
            }

            if {$role eq "flop"} {
                set fault [clock_fault $inst CLK]
                if {$fault ne ""} {
                    lappend faults $fault
                }
                if {[pin_net $inst D] ne $low} {
                    lappend faults "D of $name is on [net_name [pin_net $inst D]], not [$low getName]"
                }
                set reset [pin_net $inst RESET_B]
                if {$reset eq "NULL"} {
                    lappend faults "RESET_B of $name is open"
                } elseif {[is_tie_net $reset]} {
                    lappend faults "RESET_B of $name is on the tie net [$reset getName]"
                } else {
                    set fault [reset_fault $inst $domains]
                    if {$fault ne ""} {
                        lappend faults $fault
                    }
                }
                set fault [enable_fault $inst]
                if {$fault ne ""} {
                    lappend faults $fault
                }
                set data [pin_net $inst SCD]
                if {$data eq "NULL"} {
                    lappend faults "SCD of $name is open"
                } elseif {$data eq [pin_net $inst Q]} {
                    lappend faults "SCD of $name is on its own Q, so it is not stitched"
                }
                continue
            }

            if {$role eq "gate"} {
                if {[pin_net $inst GATE] ne $low} {
                    lappend faults "GATE of $name is on [net_name [pin_net $inst GATE]], not [$low getName]"
                }
                set fault [clock_fault $inst CLK]
                if {$fault ne ""} {
                    lappend faults $fault
                }
                set fault [enable_fault $inst]
                if {$fault ne ""} {
                    lappend faults $fault
                }
                if {[pin_net $inst GCLK] ne "NULL"} {
                    lappend faults "GCLK of $name drives [[pin_net $inst GCLK] getName]"
                }
                continue
            }

            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net ne $low} {
                    lappend faults "$pin of $name is on [net_name $net], not [$low getName]"
                } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                    lappend faults "$pin of $name drives [$net getName]"
                }
            }
        }
    }
    set detail "$checked spare cells on their clusters' ties"
}

# ---------------------------------------------------------------------------
# Distance
# ---------------------------------------------------------------------------

# A cluster stands at the centre of its cells.
array set place {}
foreach cluster $clusters {
    set x 0.0
    set y 0.0
    foreach inst $members($cluster) {
        lassign [center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set place($cluster) [list [expr {$x / [llength $members($cluster)]}] [expr {$y / [llength $members($cluster)]}]]
    set served($cluster) 0
    set farthest($cluster) 0.0
}

foreach register $registers {
    lassign $register x y inst
    set best ""
    set best_distance Inf
    foreach cluster $clusters {
        set distance [expr {hypot([lindex $place($cluster) 0] - $x, [lindex $place($cluster) 1] - $y)}]
        if {$distance < $best_distance} {
            set best $cluster
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        incr served($best)
        if {$best_distance > $farthest($best)} {
            set farthest($best) $best_distance
            set farthest_register($best) [$inst getName]
        }
    }
}

if {[info exists target($level,reach)]} {
    rule distance {
        set reach $target($level,reach)
        if {![llength $registers]} {
            error "no registers in the design"
        }
        if {![llength $clusters]} {
            error "no clusters to measure from"
        }
        set worst ""
        foreach cluster $clusters {
            if {$worst eq "" || $farthest($cluster) > $farthest($worst)} {
                set worst $cluster
            }
        }
        set far 0
        foreach register $registers {
            lassign $register x y inst
            set nearest [tcl::mathfunc::min {*}[lmap cluster $clusters {
                expr {hypot([lindex $place($cluster) 0] - $x, [lindex $place($cluster) 1] - $y)}
            }]]
            if {$nearest > $reach} {
                incr far
                if {$far <= 10} {
                    lappend faults [format "%s is %.1f um from the nearest cluster" [$inst getName] $nearest]
                }
            }
        }
        if {$far > 10} {
            lappend faults "[expr {$far - 10}] more registers beyond $reach um"
        }
        set detail [format "%d registers, farthest %s at %.1f um from %s (at most %.0f um)" \
            [llength $registers] $farthest_register($worst) $farthest($worst) $worst $reach]
    }
}

if {[info exists target($level,beside)]} {
    rule beside {
        set beside $target($level,beside)
        if {![llength $registers]} {
            error "no registers in the design"
        }
        set worst_cluster ""
        set worst 0.0
        foreach cluster $clusters {
            if {!$tally($cluster,flop)} {
                continue
            }
            set nearest [tcl::mathfunc::min {*}[lmap register $registers {
                expr {hypot([lindex $place($cluster) 0] - [lindex $register 0], [lindex $place($cluster) 1] - [lindex $register 1])}
            }]]
            if {$nearest > $beside} {
                lappend faults [format "cluster %s stands %.1f um from the nearest register" $cluster $nearest]
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_cluster $cluster
            }
        }
        set detail [format "every cluster with flops within %.0f um of a register; farthest %s at %.1f um" \
            $beside $worst_cluster $worst]
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set table [list [format "%-10s %8s %8s %6s %6s %6s %6s %6s %9s %9s" \
    cluster x y cells flops clkbuf gates logic registers farthest]]
foreach cluster $clusters {
    lappend table [format "%-10s %8.1f %8.1f %6d %6d %6d %6d %6d %9d %9.1f" $cluster {*}$place($cluster) \
        [llength $members($cluster)] $tally($cluster,flop) $tally($cluster,clock) $tally($cluster,gate) \
        $tally($cluster,logic) $served($cluster) $farthest($cluster)]
}
lappend table "" "cells by kind: [join [lmap kind [lsort [array names kinds]] { format {%s %d} $kind $kinds($kind) }] {, }]"

set closing "$level: [expr {$rules - $failed}] of $rules spare rules passed"
puts $closing
check_write spares.rpt [concat [list "Spare check of $check(design)" ""] $report [list ""] $table [list "" $closing]]
if {$failed} {
    exit 1
}
