# ===========================================================================
# top.tcl  Metal-only rehearsal of a merge bit and revision
# ===========================================================================

# The routed 2.0 top is read from FLOW_RESULTS, with its own extracted
# wires, and the rebuilt top is written to FLOW_REHEARSAL_RESULTS.
source [file join [file dirname [info script]] .. .. flow gtc_top setup.tcl]

set rehearsal(results)  $::env(FLOW_REHEARSAL_RESULTS)
set rehearsal(stage)    8_rehearsal
set rehearsal(cluster)  merge
set rehearsal(register) u_defect_merge.open_peak
set rehearsal(bit)      3
set rehearsal(revision) 0

set ::clock_tree_built 1
top_open_corners 8_eco $block(repair_corners)
foreach corner $block(repair_corners) {
    read_spef -corner $corner [flow_result 8_eco_$corner.spef]
}

# The port delays follow the mean clock arrival, so the constraints are
# read again on the start's own wires, as after the extraction at the end.
read_sdc $block(sdc)

set block(results) $rehearsal(results)
file mkdir $rehearsal(results)

set_routing_layers -signal $block(signal_layers) -clock $block(signal_layers)
foreach {layer adjustment} $block(route_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set db_block [flow_block]

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

proc rehearsal_master {inst} {
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} kind
    return $kind
}

proc rehearsal_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rehearsal_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc rehearsal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc rehearsal_net_name {net} {
    return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# A register by its name in the RTL and its bit
proc rehearsal_register {name bit} {
    set prefix "$name\\\[$bit\\\]\$"
    set found {}
    foreach inst [[flow_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [scan_is_scan_flop $inst]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers named $prefix"
    }
    return [lindex $found 0]
}

# The clock gate above a leaf net, through the tree's buffers
proc rehearsal_clock_gate {net} {
    while {1} {
        set driver [scan_net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[scan_is_clock_gate $inst]} {
            return $inst
        }
        if {![scan_is_buffer $inst]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The clock port's net above a leaf, through buffers and clock gates
proc rehearsal_clock_root {net} {
    while {1} {
        set driver [scan_net_driver $net]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {[scan_is_clock_gate $inst]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[scan_is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return NULL
        }
    }
}

proc rehearsal_nearest {place insts} {
    set nearest ""
    set best Inf
    foreach inst $insts {
        set distance [rehearsal_distance $place [rehearsal_center $inst]]
        if {$distance < $best} {
            set nearest $inst
            set best $distance
        }
    }
    return $nearest
}

# A load that only shifts: a scan input, or a buffer or delay cell that
# the hold repair put on a chain and that feeds nothing else
proc rehearsal_scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
    }
    set inst [$iterm getInst]
    if {![regexp {^((clk)?buf|dlygate)} [rehearsal_master $inst]]} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set loads [rehearsal_loads [$output getNet]]
            if {![llength $loads] || [llength [[$output getNet] getBTerms]]} {
                return 0
            }
            foreach load $loads {
                if {![rehearsal_scan_only $load]} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Every pin change goes through here, so that the nets whose pins change
# are known. Spares, the revision ties and the tie nets are dont_touch,
# which odb enforces on connections, so the flags are lifted for the
# change and set again.
set touched {}
proc rehearsal_connect {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set touched [$net getName] 1
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# ---------------------------------------------------------------------------
# Spares of the cluster
# ---------------------------------------------------------------------------

set tie [$db_block findInst spare_$rehearsal(cluster)_tie]
if {$tie eq "NULL"} {
    error "no tie cell of spare cluster $rehearsal(cluster)"
}
set low [[$tie findITerm LO] getNet]
if {$low eq "NULL"} {
    error "the tie of spare cluster $rehearsal(cluster) holds no net"
}

# A spare flop is free while its D is on the tie.
set free {}
foreach inst [$db_block getInsts] {
    if {[string match spare_$rehearsal(cluster)_sdfrtp_1_* [$inst getName]] && [[$inst findITerm D] getNet] eq $low} {
        lappend free $inst
    }
}
puts "rehearsal: [llength $free] free spare flops in cluster $rehearsal(cluster)"

# ---------------------------------------------------------------------------
# Register to rebuild
# ---------------------------------------------------------------------------

set register [rehearsal_register $rehearsal(register) $rehearsal(bit)]
set clock [[$register findITerm CLK] getNet]
set gate [rehearsal_clock_gate $clock]
set root [rehearsal_clock_root $clock]
if {$root eq "NULL"} {
    error "the clock of [$register getName] ([$clock getName]) reaches no port through buffers and clock gates"
}
set data [[$register findITerm D] getNet]
set output [[$register findITerm Q] getNet]
set reset [$register findITerm RESET_B]
set reset [expr {$reset eq "NULL" ? "NULL" : [$reset getNet]}]

set moved {}
set kept {}
foreach iterm [rehearsal_loads $output] {
    if {[rehearsal_scan_only $iterm]} {
        lappend kept $iterm
    } else {
        lappend moved $iterm
    }
}
if {![llength $moved] || [llength [$output getBTerms]]} {
    error "[$register getName] drives [llength $moved] functional loads and [llength [$output getBTerms]] ports"
}
puts "rehearsal: [$register getName] on [$clock getName] below [expr {$gate eq "NULL" ? "no gate" : [$gate getName]}], D [$data getName], reset [rehearsal_net_name $reset]"
puts "rehearsal: [llength $moved] functional loads move, [llength $kept] scan loads stay"

# A spare below the register's clock gate needs no enable of its own,
# and its clock pin stays where it is. One on the register's own leaf is
# taken first, the nearest of them.
set place [rehearsal_center $register]
set spare ""
set best Inf
foreach inst $free {
    set spare_clock [[$inst findITerm CLK] getNet]
    if {[rehearsal_clock_gate $spare_clock] ne $gate || [rehearsal_clock_root $spare_clock] ne $root} {
        continue
    }
    set distance [expr {[rehearsal_distance $place [rehearsal_center $inst]] + ($spare_clock eq $clock ? 0 : 1e9)}]
    if {$distance < $best} {
        set spare $inst
        set best $distance
    }
}

# Failing that, the nearest spare on the ungated clock above the gate
# takes the register, and a spare mux2 of the cluster holds the gate's
# enable: S on the net at the gate's GATE pin, A1 on the register's D, A0
# on the spare's own Q. With scan enable low, a flop below a latch-based
# gate loads D exactly when GATE is high before the rising edge, which is
# what the mux gives.
set enable ""
if {$spare eq "" && $gate ne "NULL"} {
    set gate_enable [[$gate findITerm GATE] getNet]
    if {$gate_enable eq "NULL"} {
        error "[$gate getName] has no net on its GATE pin"
    }
    set ungated {}
    foreach inst $free {
        set spare_clock [[$inst findITerm CLK] getNet]
        if {[rehearsal_clock_gate $spare_clock] eq "NULL" && [rehearsal_clock_root $spare_clock] eq $root} {
            lappend ungated $inst
        }
    }
    set spare [rehearsal_nearest $place $ungated]
    if {$spare ne ""} {
        set muxes {}
        foreach inst [$db_block getInsts] {
            if {![string match spare_$rehearsal(cluster)_* [$inst getName]] || ![string match mux2_* [rehearsal_master $inst]]} {
                continue
            }
            set open 1
            foreach iterm [$inst getITerms] {
                if {([$iterm isInputSignal] && [$iterm getNet] ne $low) || ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL")} {
                    set open 0
                }
            }
            if {$open} {
                lappend muxes $inst
            }
        }
        puts "rehearsal: [llength $ungated] free spare flops on [$root getName] ungated, [llength $muxes] free spare mux2"
        set enable [rehearsal_nearest [rehearsal_center $spare] $muxes]
        if {$enable eq ""} {
            error "no free spare mux2 of cluster $rehearsal(cluster) for the enable of [$gate getName]"
        }
    }
}
if {$spare eq ""} {
    error "no free spare flop of cluster $rehearsal(cluster) below [expr {$gate eq "NULL" ? "no gate" : [$gate getName]}] or on [$root getName] ungated"
}
puts "rehearsal: [$spare getName] on [[[$spare findITerm CLK] getNet] getName] takes the register, enable [expr {$enable eq "" ? "from the clock gate" : "from [$enable getName]"}]"

# ---------------------------------------------------------------------------
# Start figures
# ---------------------------------------------------------------------------

set start_lines {}
foreach corner $block(repair_corners) {
    set scene [sta::find_scene $corner]
    lappend start_lines [format "rehearsal: start %-5s setup %s ns, hold %s ns" $corner \
        [top_ns [sta::worst_slack_scene $scene max]] [top_ns [sta::worst_slack_scene $scene min]]]
}
puts [join $start_lines \n]
set start_wire [top_wire_length -detailed_route]
set moved_pins [get_pins [lmap iterm $moved { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]

with_output_to_variable text {
    report_checks -path_delay max -scenes slow -through $moved_pins
    report_checks -path_delay max -scenes slow -to [get_pins [$register getName]/D]
    report_checks -path_delay min -scenes fast -through $moved_pins
    report_checks -path_delay min -scenes fast -to [get_pins [$register getName]/D]
    if {$enable ne ""} {
        report_checks -path_delay max -scenes slow -to [get_pins [$gate getName]/GATE]
        report_checks -path_delay min -scenes fast -to [get_pins [$gate getName]/GATE]
    }
}
top_write_text [flow_report_file $rehearsal(stage).start_paths.rpt] $text
foreach line [split $text \n] {
    if {[regexp {^(Startpoint|Endpoint|\s+[-0-9.]+\s+slack)} $line]} {
        puts "start paths: [string trim $line]"
    }
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Register from a spare
# ---------------------------------------------------------------------------

# A register without a reset gets a spare whose RESET_B is on the tie's
# HI pin, which the cluster leaves open, so that it never resets.
set spare_output [[$spare findITerm Q] getNet]
if {$enable eq ""} {
    rehearsal_connect $spare D $data
} else {
    set enable_output [odb::dbNet_create $db_block [$enable getName]_x]
    if {$enable_output eq "NULL"} {
        error "net [$enable getName]_x exists already"
    }
    rehearsal_connect $enable S $gate_enable
    rehearsal_connect $enable A1 $data
    rehearsal_connect $enable A0 $spare_output
    rehearsal_connect $enable X $enable_output
    rehearsal_connect $spare D $enable_output
    puts "rehearsal: [$enable getName] holds the enable: S [$gate_enable getName] ([$gate getName]/GATE), A1 [$data getName], A0 [$spare_output getName], X [$enable_output getName]"
}
if {$reset eq "NULL"} {
    set high [[$tie findITerm HI] getNet]
    if {$high eq "NULL"} {
        set high [odb::dbNet_create $db_block spare_$rehearsal(cluster)_high]
        rehearsal_connect $tie HI $high
    }
    rehearsal_connect $spare RESET_B $high
} else {
    rehearsal_connect $spare RESET_B $reset
}
foreach iterm $moved {
    rehearsal_connect [$iterm getInst] [[$iterm getMTerm] getName] $spare_output
}
puts "rehearsal: [$spare getName] holds [$register getName]: D [$data getName], CLK [[[$spare findITerm CLK] getNet] getName], RESET_B [[[$spare findITerm RESET_B] getNet] getName], Q [$spare_output getName]"
foreach iterm $moved {
    puts "rehearsal: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to [$spare_output getName]"
}

# ---------------------------------------------------------------------------
# Revision bit
# ---------------------------------------------------------------------------

# The bit's net moves from the tie's LO pin to its HI pin, which the
# layout keeps open, so its loads and their wires stay on the same net.
set revision [$db_block findInst "u_registers.g_revision\\\[$rehearsal(revision)\\\].u_bit.g_tie.u_cell"]
if {$revision eq "NULL"} {
    error "no tie cell of revision bit $rehearsal(revision)"
}
set revision_low [$revision findITerm LO]
set revision_high [$revision findITerm HI]
if {$revision_high eq "NULL" || $revision_low eq "NULL"} {
    error "[$revision getName] has no HI or LO pin"
}
set revision_net [$revision_low getNet]
if {$revision_net eq "NULL" || [$revision_high getNet] ne "NULL"} {
    error "revision bit $rehearsal(revision) is not on LO with HI open: LO [rehearsal_net_name $revision_net], HI [rehearsal_net_name [$revision_high getNet]]"
}
if {![llength [rehearsal_loads $revision_net]]} {
    error "revision bit $rehearsal(revision) ([$revision_net getName]) has no load"
}
rehearsal_connect $revision LO NULL
rehearsal_connect $revision HI $revision_net
puts "rehearsal: [$revision getName] drives [$revision_net getName] from HI, loads [join [lmap iterm [rehearsal_loads $revision_net] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] {, }]"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires. Fill stays in place,
# since the change may touch no layer below the wires.
set start_lengths {}
foreach name [lsort [dict keys $touched]] {
    set net [$db_block findNet $name]
    set wire [$net getWire]
    set length 0
    if {$wire ne "NULL"} {
        set length [$wire getLength]
        odb::dbWire_destroy $wire
    }
    dict set start_lengths $name $length
}
puts "rehearsal: [dict size $touched] nets rerouted: [join [lsort [dict keys $touched]] {, }]"

global_route -end_incremental

lassign [split $block(signal_layers) -] bottom top
detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top \
    -output_drc [flow_report_file $rehearsal(stage).route.rpt] \
    -verbose 1

set lines [list [format "%-36s %10s %10s" net "start um" "final um"]]
set start_total 0
set final_total 0
foreach name [lsort [dict keys $touched]] {
    set wire [[$db_block findNet $name] getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set start_total [expr {$start_total + [dict get $start_lengths $name]}]
    set final_total [expr {$final_total + $length}]
    lappend lines [format "%-36s %10.1f %10.1f" $name [flow_microns [dict get $start_lengths $name]] [flow_microns $length]]
}
lappend lines [format "%-36s %10.1f %10.1f" total [flow_microns $start_total] [flow_microns $final_total]]
top_write_text [flow_report_file $rehearsal(stage).rerouted] [join $lines \n]\n

# ---------------------------------------------------------------------------
# Supplies and checks
# ---------------------------------------------------------------------------

global_connect

set violations [flow_report_file $rehearsal(stage).drc.rpt]
file delete $violations
drt::check_drc -output_file $violations
set antennas [check_antennas -report_file [flow_report_file $rehearsal(stage).antenna.rpt]]

flow_save $rehearsal(stage)
write_verilog -remove_cells $kit(fill_cells) [flow_result $rehearsal(stage).v]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set drc [top_count_markers $violations]
top_extract $rehearsal(stage) $block(repair_corners)
top_report $rehearsal(stage) $block(repair_corners) [list \
    [format "%-26s %s" "register rebuilt" [$register getName]] \
    [format "%-26s %s" "from spare" [$spare getName]] \
    [format "%-26s %s" "enable from" [expr {$enable eq "" ? "clock gate" : [$enable getName]}]] \
    [format "%-26s %d" "nets rerouted" [dict size $touched]] \
    [format "%-26s %.1f um" "their wire, start" [flow_microns $start_total]] \
    [format "%-26s %.1f um" "their wire, final" [flow_microns $final_total]] \
    [format "%-26s %d" "checker violations" $drc] \
    [format "%-26s %d" antennas $antennas] \
    [format "%-26s %s um" "wire length, start" $start_wire] \
    [format "%-26s %s um" "wire length" [top_wire_length -detailed_route]]]
puts [join $start_lines \n]

with_output_to_variable text {
    report_checks -path_delay max -scenes slow -through $moved_pins
    report_checks -path_delay max -scenes slow -to [get_pins [$spare getName]/D]
    report_checks -path_delay min -scenes fast -through $moved_pins
    report_checks -path_delay min -scenes fast -to [get_pins [$spare getName]/D]
    if {$enable ne ""} {
        foreach pin {S A1} {
            report_checks -path_delay max -scenes slow -through [get_pins [$enable getName]/$pin]
            report_checks -path_delay min -scenes fast -through [get_pins [$enable getName]/$pin]
        }
    }
}
top_write_text [flow_report_file $rehearsal(stage).new_paths.rpt] $text
foreach line [split $text \n] {
    if {[regexp {^(Startpoint|Endpoint|\s+[-0-9.]+\s+slack)} $line]} {
        puts "new paths: [string trim $line]"
    }
}

if {$drc || $antennas} {
    puts "rehearsal: $drc checker violations and $antennas antenna violations"
    exit 1
}
