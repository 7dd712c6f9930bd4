# ===========================================================================
# check_ledger.tcl  Spare cells of release 2.1 against its use list
# ===========================================================================

# CHECK_START names release 2.0's routed top, CHECK_DESIGN the changed top,
# CHECK_USE_LIST the use list and CHECK_RESULTS the folder of the report.
# The tool holds one design at a time, so the start is read first and kept
# as the names of its spares' pins and nets.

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
    set lines [list [format "%-5s %-8s %s" $verdict $name $detail]]
    foreach fault [lrange $faults 0 99] {
        lappend lines "      $fault"
    }
    if {[llength $faults] > 100} {
        lappend lines "      and [expr {[llength $faults] - 100}] more"
    }
    puts [join $lines \n]
    lappend report {*}$lines
    if {[llength $faults]} {
        incr failed
    }
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set input_faults {}
foreach {key variable} {start CHECK_START design CHECK_DESIGN uses CHECK_USE_LIST results CHECK_RESULTS} {
    set ledger($key) ""
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set ledger($key) $::env($variable)
    } else {
        lappend input_faults "$variable is not set"
    }
}
if {$ledger(results) ne "" && [catch {file mkdir $ledger(results)} message]} {
    lappend input_faults "can't make the results folder: $message"
    set ledger(results) ""
}

# Release 2.0's spare check gives the roles of the cells and the size of
# release 1.2's fix, so both are taken from there rather than repeated.
set ledger(reckoning) [file join [file dirname [info script]] .. .. base_2 check_spares.tcl]
proc read_reckoning {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        if {[regexp {^\s*(set target\((fix_[a-z]+|gtc_top,fix)\)|proc spare_(kind|role) )} $command]} {
            uplevel #0 $command
        }
        set command ""
    }
    foreach name {fix_flops fix_buffers fix_logic gtc_top,fix} {
        if {![info exists ::target($name)]} {
            error "$path sets no target($name)"
        }
    }
    if {[info commands spare_role] eq "" || [info commands spare_kind] eq ""} {
        error "$path has no spare_role or spare_kind"
    }
}
if {[catch {read_reckoning $ledger(reckoning)} message]} {
    lappend input_faults "can't read the reckoning of release 2.0: $message"
}

proc open_database {path} {
    if {![file readable $path]} {
        error "can't read $path"
    }
    if {[file extension $path] ne ".odb"} {
        error "$path is not a database (.odb)"
    }
    read_db $path
    return [ord::get_db_block]
}

# ---------------------------------------------------------------------------
# Use list
# ---------------------------------------------------------------------------

# Rows are instance, cluster, clock, reset and the rest of the line, which
# says what the cell became.
set rows {}
set row_faults {}
proc read_use_list {path} {
    global rows row_faults
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S.*)$} $line -> inst cluster clock reset becomes]} {
            lappend row_faults "line $number has fewer than five columns: $line"
            continue
        }
        if {![regexp {^((clk|pclk)(/\S+)?|-)$} $clock]} {
            lappend row_faults "line $number: clock $clock is none of clk, pclk/GATE, clk/GATE or -"
        }
        if {$reset ni {core HI -}} {
            lappend row_faults "line $number: reset $reset is none of core, HI or -"
        }
        lappend rows [dict create line $number inst $inst cluster $cluster clock $clock reset $reset becomes $becomes]
    }
    close $channel
}
if {$ledger(uses) ne ""} {
    if {[catch {read_use_list $ledger(uses)} message]} {
        lappend input_faults "can't read the use list: $message"
    }
}

# ---------------------------------------------------------------------------
# Cells and nets
# ---------------------------------------------------------------------------

proc signal_iterms {inst} {
    return [lmap iterm [$inst getITerms] { expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm} }]
}

proc pin_name {iterm} {
    return [[$iterm getMTerm] getName]
}

proc net_label {net} {
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc shown {name} {
    return [expr {$name eq "" ? "open" : $name}]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getInst] getName]/[pin_name $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend pins port:[$bterm getName]
    }
    return [lsort $pins]
}

proc spare_cluster {name} {
    if {[regexp {^spare_([a-z0-9]+)_} $name -> cluster]} {
        return $cluster
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------

# Each spare of the start by its pins' nets, and every such net by its pins
set start_spares [dict create]
set start_nets [dict create]
proc read_start {block} {
    global start_spares start_nets
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        set pins [dict create]
        set outputs {}
        foreach iterm [signal_iterms $inst] {
            set net [$iterm getNet]
            dict set pins [pin_name $iterm] [net_label $net]
            if {[$iterm isOutputSignal]} {
                lappend outputs [pin_name $iterm]
            }
            if {$net ne "NULL" && ![dict exists $start_nets [$net getName]]} {
                dict set start_nets [$net getName] [net_pins $net]
            }
        }
        dict set start_spares $name [dict create master [[$inst getMaster] getName] kind [spare_kind $inst] \
            dont_touch [$inst isDoNotTouch] pins $pins outputs $outputs]
    }
}

set ready 0
if {![llength $input_faults]} {
    if {[catch {read_start [open_database $ledger(start)]} message]} {
        lappend input_faults "can't read the start: $message"
    } elseif {![dict size $start_spares]} {
        lappend input_faults "the start $ledger(start) holds no spare cells"
    } else {
        ord::clear
        if {[catch {set design [open_database $ledger(design)]} message]} {
            lappend input_faults "can't read the design: $message"
        } else {
            set ready 1
        }
    }
}

rule inputs {
    lappend faults {*}$input_faults
    set detail "start $ledger(start), design $ledger(design), use list $ledger(uses)"
}

proc require_inputs {} {
    if {!$::ready} {
        error "the inputs were not read"
    }
}

# ---------------------------------------------------------------------------
# Connections against the start
# ---------------------------------------------------------------------------

# A pin keeps its connection when its net has the same name, or when its
# net was renamed and holds the same pins. An output's net must also hold
# the same pins, except a tie's LO, whose loads leave as spares are used.
proc pin_changes {name {pins {}}} {
    global design start_spares start_nets
    set start [dict get $start_spares $name]
    set inst [$design findInst $name]
    set changes {}
    dict for {pin start_net} [dict get $start pins] {
        if {[llength $pins] && $pin ni $pins} {
            continue
        }
        set net [pin_net $inst $pin]
        set design_net [net_label $net]
        set output [expr {$pin in [dict get $start outputs]}]
        if {$design_net eq $start_net} {
            if {$net eq "NULL" || !$output || [string match conb_* [dict get $start kind]]} {
                continue
            }
            set now [net_pins $net]
            set before [dict get $start_nets $start_net]
            set gained [lmap item $now { expr {$item in $before ? [continue] : $item} }]
            set lost [lmap item $before { expr {$item in $now ? [continue] : $item} }]
            if {[llength $gained]} {
                lappend changes "$pin's net $start_net gained [join $gained {, }]"
            }
            if {[llength $lost]} {
                lappend changes "$pin's net $start_net lost [join $lost {, }]"
            }
        } elseif {$start_net ne "" && $net ne "NULL" && [net_pins $net] eq [dict get $start_nets $start_net]} {
            continue
        } else {
            lappend changes "$pin moved from [shown $start_net] to [shown $design_net]"
        }
    }
    return $changes
}

# ---------------------------------------------------------------------------
# Clocks and resets
# ---------------------------------------------------------------------------

proc is_buffer {kind} {
    return [regexp {^((clk)?buf_|bufbuf_|clkdlybuf|dlygate|dlymetal)} $kind]
}

proc is_inverter {kind} {
    return [regexp {^(clk)?inv(lp)?_} $kind]
}

# A pin's clock is written as the use list writes it, the port followed by
# the nearest clock gate above the pin where there is one. Buffers and
# clock gates are passed as the rehearsal's trace does, and an odd count of
# inverters is shown, so that it never matches the list.
proc clock_of {net} {
    set gate ""
    set inversions 0
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} {
            return "open"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set clock [$bterm getName]
                if {$gate ne ""} {
                    append clock /$gate
                }
                return [expr {$inversions % 2 ? "$clock inverted" : $clock}]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return "undriven net [$net getName]"
        }
        set inst [$driver getInst]
        set kind [spare_kind $inst]
        if {[string match sdlclkp_* $kind]} {
            if {$gate eq ""} {
                set gate [string map {\\ ""} [$inst getName]]
            }
            set net [pin_net $inst CLK]
        } elseif {[is_buffer $kind]} {
            set net [pin_net $inst A]
        } elseif {[is_inverter $kind]} {
            incr inversions
            set net [pin_net $inst A]
        } else {
            return "cell [$inst getName] ($kind)"
        }
    }
    return "a loop"
}

# The core reset is u_core_reset's released flop behind the synchronizer's
# scan bypass, a mux on test_mode. The trace takes the mux's leg that
# test_mode low selects, so a reset from the rst_n pin alone never passes.
proc reset_of {net} {
    set inversions 0
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} {
            return "open"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port [$bterm getName]"
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return "undriven net [$net getName]"
        }
        set inst [$driver getInst]
        set kind [spare_kind $inst]
        if {[string match conb_* $kind]} {
            return "[pin_name $driver] of [$inst getName]"
        } elseif {[is_buffer $kind]} {
            set net [pin_net $inst A]
        } elseif {[is_inverter $kind]} {
            incr inversions
            set net [pin_net $inst A]
        } elseif {[regexp {^mux2(i?)_} $kind -> inverting]} {
            set select [reset_of_select [pin_net $inst S]]
            if {$select eq ""} {
                return "mux [$inst getName] whose S is not on test_mode"
            }
            if {$inverting eq "i"} {
                incr inversions
            }
            set net [pin_net $inst [expr {$select % 2 ? "A1" : "A0"}]]
        } elseif {[regexp {^u_core_reset\.released($|\$)} [$inst getName]] && [pin_name $driver] eq "Q"} {
            return [expr {$inversions % 2 ? "core inverted" : "core"}]
        } else {
            return "cell [$inst getName] ($kind)"
        }
    }
    return "a loop"
}

# Inversions between the test_mode port and a mux's S, or "" for another
# source
proc reset_of_select {net} {
    set inversions 0
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {[$bterm getName] eq "test_mode" ? $inversions : ""}]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set kind [spare_kind [$driver getInst]]
        if {[is_inverter $kind]} {
            incr inversions
        } elseif {![is_buffer $kind]} {
            return ""
        }
        set net [pin_net [$driver getInst] A]
    }
    return ""
}

# ---------------------------------------------------------------------------
# Loads
# ---------------------------------------------------------------------------

# A load that only shifts: a scan input, or a buffer or delay cell on a
# chain that feeds nothing else
proc scan_only {iterm} {
    if {[pin_name $iterm] eq "SCD"} {
        return 1
    }
    set inst [$iterm getInst]
    if {![regexp {^((clk)?buf|dlygate)} [spare_kind $inst]]} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {![llength $loads]} {
            return 0
        }
        foreach load $loads {
            if {![scan_only $load]} {
                return 0
            }
        }
    }
    return 1
}

proc functional_loads {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set count [llength [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]} }]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![scan_only $iterm]} {
            incr count
        }
    }
    return $count
}

# ---------------------------------------------------------------------------
# Listed cells
# ---------------------------------------------------------------------------

# Rows that name a spare of both layouts, once each, go on to the use rule.
set listed [dict create]
rule listed {
    require_inputs
    lappend faults {*}$row_faults
    array set row_lines {}
    foreach row $rows {
        lappend row_lines([dict get $row inst]) [dict get $row line]
    }
    foreach row $rows {
        set name [dict get $row inst]
        set line [dict get $row line]
        if {[llength $row_lines($name)] > 1} {
            if {$line == [lindex $row_lines($name) 0]} {
                lappend faults "$name is listed [llength $row_lines($name)] times (lines [join $row_lines($name) {, }])"
            }
            continue
        }
        if {![string match spare_* $name]} {
            lappend faults "line $line: $name is not a spare cell"
            continue
        }
        if {![dict exists $start_spares $name]} {
            lappend faults "line $line: $name is not a spare cell of the start"
            continue
        }
        if {[$design findInst $name] eq "NULL"} {
            lappend faults "line $line: $name is missing from the design"
            continue
        }
        if {[spare_cluster $name] ne [dict get $row cluster]} {
            lappend faults "line $line: $name belongs to cluster [spare_cluster $name], not [dict get $row cluster]"
        }
        if {![llength [pin_changes $name]]} {
            lappend faults "line $line: $name is listed but keeps the start's connections"
        }
        dict set listed $name $row
    }
    set detail "[llength $rows] rows, [dict size $listed] spare cells of the start"
}

# ---------------------------------------------------------------------------
# Unused cells
# ---------------------------------------------------------------------------

set row_names [lmap row $rows { dict get $row inst }]
set changed [dict create]
rule unused {
    require_inputs
    set kept 0
    set unlisted 0
    dict for {name start} $start_spares {
        if {$name in $row_names} {
            continue
        }
        incr unlisted
        set inst [$design findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is missing from the design"
            dict set changed $name 1
            continue
        }
        if {[[$inst getMaster] getName] ne [dict get $start master]} {
            lappend faults "$name is [[$inst getMaster] getName], not [dict get $start master]"
            dict set changed $name 1
            continue
        }
        set changes [pin_changes $name]
        if {[llength $changes]} {
            lappend faults "$name is not on the use list, but its connections changed: [join $changes {; }]"
            dict set changed $name 1
            continue
        }
        if {[dict get $start dont_touch] && ![$inst isDoNotTouch]} {
            lappend faults "$name lost its dont_touch mark"
        }
        incr kept
    }
    foreach inst [$design getInsts] {
        if {[string match spare_* [$inst getName]] && ![dict exists $start_spares [$inst getName]]} {
            lappend faults "[$inst getName] is a spare cell that the start does not hold"
        }
    }
    set detail "$kept of $unlisted unlisted spare cells keep the start's connections"
}

# ---------------------------------------------------------------------------
# Used cells
# ---------------------------------------------------------------------------

# Nets on which a spare input counts as unconnected
proc tie_low_nets {} {
    set nets {}
    dict for {name start} $::start_spares {
        if {[string match conb_* [dict get $start kind]]} {
            set inst [$::design findInst $name]
            if {$inst ne "NULL" && [pin_net $inst LO] ne "NULL"} {
                lappend nets [[pin_net $inst LO] getName]
            }
        }
    }
    return $nets
}

rule used {
    require_inputs
    set low_nets [tie_low_nets]
    dict for {name row} $listed {
        set inst [$design findInst $name]
        set start [dict get $start_spares $name]
        set clock [dict get $row clock]
        set reset [dict get $row reset]
        set tie spare_[spare_cluster $name]_tie

        if {[[$inst getMaster] getName] ne [dict get $start master]} {
            lappend faults "$name is [[$inst getMaster] getName], not [dict get $start master]"
            continue
        }
        if {[dict get $start dont_touch] && ![$inst isDoNotTouch]} {
            lappend faults "$name lost its dont_touch mark"
        }

        # Tie
        if {[string match conb_* [dict get $start kind]]} {
            if {$clock ne "-" || $reset ne "-"} {
                lappend faults "$name is a tie, listed with clock $clock and reset $reset, not - and -"
            }
            foreach change [pin_changes $name LO] {
                lappend faults "$name: $change"
            }
            if {![functional_loads [pin_net $inst HI]]} {
                lappend faults "HI of $name drives no load ([shown [net_label [pin_net $inst HI]]])"
            }
            continue
        }

        # Inputs and outputs
        set loads 0
        foreach iterm [signal_iterms $inst] {
            set pin [pin_name $iterm]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                incr loads [functional_loads $net]
            } elseif {$net eq "NULL"} {
                lappend faults "$pin of $name is open"
            } elseif {[$net getName] in $low_nets} {
                lappend faults "$pin of $name is still on the tie net [$net getName]"
            }
        }
        if {!$loads} {
            lappend faults "$name drives no load, or only scan inputs"
        }

        # Scan pins
        foreach change [pin_changes $name {SCD SCE}] {
            lappend faults "$name left the start's scan connection: $change"
        }

        # Clock
        set clock_net [pin_net $inst CLK]
        set found [expr {[$inst findITerm CLK] eq "NULL" ? "-" : [clock_of $clock_net]}]
        if {$found ne $clock && $found eq "-"} {
            lappend faults "$name has no clock pin, listed on $clock"
        } elseif {$found ne $clock} {
            lappend faults "CLK of $name is on [shown [net_label $clock_net]] from $found, listed as $clock"
        }

        # Reset
        set reset_net [pin_net $inst RESET_B]
        set driver [expr {$reset_net eq "NULL" ? "NULL" : [net_driver $reset_net]}]
        if {[$inst findITerm RESET_B] eq "NULL"} {
            set found -
        } elseif {$driver ne "NULL" && [pin_name $driver] eq "HI" && [[$driver getInst] getName] eq $tie} {
            set found HI
        } else {
            set found [reset_of $reset_net]
        }
        if {$found ne $reset && $found eq "-"} {
            lappend faults "$name has no reset pin, listed with reset $reset"
        } elseif {$found ne $reset} {
            lappend faults "RESET_B of $name is on [shown [net_label $reset_net]] from [expr {$found eq "HI" ? "HI of $tie" : $found}], listed as $reset"
        }
    }
    set detail "connection, clock and reset of [dict size $listed] listed spare cells"
}

# ---------------------------------------------------------------------------
# Reserve
# ---------------------------------------------------------------------------

# Release 2.0's reckoning is applied to every spare of the start and to the
# spares that the design leaves free, which are neither listed nor changed.
proc holds_fix {flops buffers logic} {
    return [expr {$flops >= $::target(fix_flops) && $buffers >= $::target(fix_buffers) && $logic >= $::target(fix_logic)}]
}

set table {}
set lost_regions {}
rule reserve {
    require_inputs
    array set tally {}
    set clusters {}
    dict for {name start} $start_spares {
        set cluster [spare_cluster $name]
        set kind [dict get $start kind]
        set role [spare_role $kind]
        if {$cluster ni $clusters} {
            lappend clusters $cluster
            foreach key {cells used flops buffers logic free_flops free_buffers free_logic} {
                set tally($cluster,$key) 0
            }
            set free_kinds($cluster) [dict create]
        }
        incr tally($cluster,cells)
        set free [expr {$name ni $row_names && ![dict exists $changed $name]}]
        if {!$free} {
            incr tally($cluster,used)
        } else {
            dict incr free_kinds($cluster) $kind
        }
        foreach {key counted} [list flops [expr {$kind eq "sdfrtp_1"}] buffers [expr {$role eq "clock"}] logic [expr {$role eq "logic"}]] {
            incr tally($cluster,$key) $counted
            if {$free} {
                incr tally($cluster,free_$key) $counted
            }
        }
    }

    lappend table [format "%-10s %5s %5s %5s %8s %6s %6s %8s %8s  %s" \
        cluster cells used free sdfrtp_1 clkbuf logic "fix 2.0" "fix 2.1" "free by kind"]
    set holding 0
    foreach cluster [lsort $clusters] {
        set before [holds_fix $tally($cluster,flops) $tally($cluster,buffers) $tally($cluster,logic)]
        set after [holds_fix $tally($cluster,free_flops) $tally($cluster,free_buffers) $tally($cluster,free_logic)]
        incr holding $after
        set kinds [join [lmap kind [lsort [dict keys $free_kinds($cluster)]] { format "%s %d" $kind [dict get $free_kinds($cluster) $kind] }] {, }]
        lappend table [format "%-10s %5d %5d %5d %8d %6d %6d %8s %8s  %s" $cluster $tally($cluster,cells) \
            $tally($cluster,used) [expr {$tally($cluster,cells) - $tally($cluster,used)}] $tally($cluster,free_flops) \
            $tally($cluster,free_buffers) $tally($cluster,free_logic) [expr {$before ? "yes" : "no"}] \
            [expr {$after ? "yes" : "no"}] $kinds]
        if {$before && !$after} {
            lappend lost_regions [format "region %s no longer holds a fix of release 1.2's size (free and wanted: sdfrtp_1 %d/%d, clock buffers %d/%d, logic gates %d/%d)" \
                $cluster $tally($cluster,free_flops) $target(fix_flops) $tally($cluster,free_buffers) $target(fix_buffers) \
                $tally($cluster,free_logic) $target(fix_logic)]
        }
        if {$cluster in $target(gtc_top,fix) && !$before} {
            lappend faults "cluster $cluster held no fix of release 1.2's size in the start"
        }
    }
    foreach cluster $target(gtc_top,fix) {
        if {$cluster ni $clusters} {
            lappend faults "no cluster $cluster in the start"
        }
    }
    set detail "$holding of [llength $clusters] regions hold a fix of $target(fix_flops) sdfrtp_1, $target(fix_buffers) clock buffer and $target(fix_logic) logic gates"
}
foreach line $lost_regions {
    puts $line
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set closing "ledger check: [expr {$failed ? "FAIL" : "PASS"}]"
if {$ledger(results) ne ""} {
    set path [file join $ledger(results) ledger_check.rpt]
    set lines [concat [list "Ledger check of $ledger(design) against $ledger(start)" "Use list $ledger(uses)" ""] \
        $report [list ""] $table [list ""] $lost_regions [list "" "[expr {$rules - $failed}] of $rules ledger rules passed" $closing]]
    if {[catch {
        set channel [open $path w]
        puts $channel [join $lines \n]
        close $channel
    } message]} {
        puts "can't write the report: $message"
        set closing "ledger check: FAIL"
        set failed 1
    }
}
puts $closing
exit [expr {$failed ? 1 : 0}]
