# ===========================================================================
# stage.tcl  Launch gates held in reset, from spare cells by routing
# ===========================================================================

# FLOW_RESULTS holds the routed start, FLOW_HOLD_START names its stage and
# FLOW_HOLD_RESULTS the folder of the changed top. FLOW_HOLD_USE is the
# use list, FLOW_HOLD_STAGE the new stage's name, and FLOW_HOLD_REVISION
# gives pairs of revision bit and new value.
source [file join [file dirname [info script]] .. .. flow gtc_top setup.tcl]

set hold(start)    $::env(FLOW_HOLD_START)
set hold(results)  $::env(FLOW_HOLD_RESULTS)
set hold(use)      $::env(FLOW_HOLD_USE)
set hold(stage)    $::env(FLOW_HOLD_STAGE)
set hold(revision) $::env(FLOW_HOLD_REVISION)

set ::clock_tree_built 1
top_open_corners $hold(start) $block(repair_corners)
foreach corner $block(repair_corners) {
    read_spef -corner $corner [flow_result $hold(start)_$corner.spef]
}
read_sdc $block(sdc)

set block(results) $hold(results)
file mkdir $hold(results)

set_routing_layers -signal $block(signal_layers) -clock $block(signal_layers)
foreach {layer adjustment} $block(route_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set db_block [flow_block]

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

proc hold_kind {inst} {
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} kind
    return $kind
}

proc hold_net_name {net} {
    return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

proc hold_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc hold_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc hold_register {prefix} {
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

# The cell that drives a net through buffers and inverters, with the
# inversions on the way
proc hold_source {net} {
    set inversions 0
    for {set step 0} {$step < 64} {incr step} {
        set driver [expr {$net eq "NULL" ? "NULL" : [scan_net_driver $net]}]
        if {$driver eq "NULL"} {
            return [list NULL $inversions]
        }
        set inst [$driver getInst]
        set kind [hold_kind $inst]
        if {[regexp {^(clk)?inv|^bufinv} $kind]} {
            incr inversions
        } elseif {![regexp {^(clk)?buf_|^bufbuf_|^(clk)?dly|^dlygate} $kind]} {
            return [list $inst $inversions]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "[$net getName] loops through buffers"
}

# A reset net is the named synchronizer's released flop, directly or
# through the test bypass, a mux2 whose A0 leg test_mode low selects.
proc hold_is_reset_of {net synchronizer} {
    lassign [hold_source $net] source inversions
    if {$source eq "NULL" || $inversions % 2} {
        return 0
    }
    if {[string match $synchronizer.* [$source getName]]} {
        return 1
    }
    if {![string match mux2* [hold_kind $source]]} {
        return 0
    }
    lassign [hold_source [hold_pin_net $source A0]] flop inversions
    return [expr {$flop ne "NULL" && $inversions % 2 == 0 && [string match $synchronizer.* [$flop getName]]}]
}

# Spares, ties and tie nets are dont_touch, which odb enforces on
# connections, so the flags are lifted for the change and set again.
set touched {}
proc hold_connect {inst pin net} {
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
    puts [format "hold: %-40s %-7s %s -> %s" [$inst getName] $pin [hold_net_name $old] [hold_net_name $net]]
}

proc hold_fail {faults} {
    foreach fault $faults {
        puts "FAULT $fault"
    }
    if {[llength $faults]} {
        puts "hold: [llength $faults] faults, nothing changed"
        exit 1
    }
}

proc hold_paths {file paths} {
    set text ""
    set lines {}
    foreach path $paths {
        lassign $path label delay scene selection
        with_output_to_variable report {
            report_checks -path_delay $delay -scenes $scene {*}$selection -digits 3
        }
        append text "# $label ($delay, $scene)\n$report\n"
        set slack [expr {[regexp {(-?[0-9.]+)\s+slack} $report -> value] ? $value : "none"}]
        set start -
        regexp -line {^Startpoint: (\S+)} $report -> start
        lappend lines [format "%-36s %-5s %-5s %8s  from %s" $label [expr {$delay eq "max" ? "setup" : "hold"}] $scene $slack $start]
    }
    top_write_text $file "[join $lines \n]\n\n$text"
    foreach line $lines {
        puts "paths: $line"
    }
}

# ---------------------------------------------------------------------------
# Use list
# ---------------------------------------------------------------------------

# Rows are instance, cluster, clock, reset and what the cell becomes. A
# crossing takes an AND of its launch enable with its source reset, or,
# where the enable's nor2 lies too far from the spares to drive the wire,
# a mux2 that ORs the inverted reset into the nor2's acknowledge input
# (the mux2's A0 on its cluster tie's HI pin). The tie is listed where its
# HI pin was open, and a spare of an earlier release that loads a moving
# enable is listed as that load.
set crossings {
    u_config_sync u_apb_reset
    u_status_sync u_core_reset
}
set forms {
    "launch enable"          and2_*
    "acknowledge or reset"   mux2_*
}

proc hold_high {tie} {
    set net [hold_pin_net $tie HI]
    if {$net eq "NULL"} {
        regsub {_tie$} [$tie getName] {_high} name
        set net [odb::dbNet_create [flow_block] $name]
        hold_connect $tie HI $net
        $net setDoNotTouch 1
    }
    return $net
}

proc hold_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The synchronizer's reset as the register nearest the spare receives it
proc hold_nearest_reset {spare synchronizer} {
    lassign [hold_center $spare] x y
    set best NULL
    set best_distance Inf
    set verdicts {}
    foreach inst [[flow_block] getInsts] {
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {![dict exists $verdicts [$net getName]]} {
            dict set verdicts [$net getName] [hold_is_reset_of $net $synchronizer]
        }
        if {![dict get $verdicts [$net getName]]} {
            continue
        }
        lassign [hold_center $inst] inst_x inst_y
        set distance [expr {hypot($inst_x - $x, $inst_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no register takes $synchronizer's reset"
    }
    return $best
}

set faults {}
set use {}
set listed_loads {}
set channel [open $hold(use)]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* [string trimleft $line]]} {
        continue
    }
    set fields [split $line \t]
    lassign $fields name cluster clock reset
    set becomes [join [lrange $fields 4 end] \t]
    set inst [$db_block findInst $name]
    if {$inst eq "NULL"} {
        lappend faults "$name is not in the design"
        continue
    }
    if {![regexp {^spare_([a-z0-9]+)_} $name -> own] || $own ne $cluster} {
        lappend faults "$name is not a spare of cluster $cluster"
        continue
    }
    set tie [$db_block findInst spare_${cluster}_tie]
    set low [expr {$tie eq "NULL" ? "NULL" : [hold_pin_net $tie LO]}]
    if {$low eq "NULL"} {
        lappend faults "cluster $cluster has no tie with a net on LO"
        continue
    }
    if {$becomes eq "mux2 A0 high"} {
        if {$name ne [$tie getName]} {
            lappend faults "$name is not the tie of cluster $cluster"
        }
        continue
    }
    if {[regexp {^load of (u_[a-z]+_sync) launch enable$} $becomes -> crossing]} {
        lappend listed_loads [list $crossing $inst]
        continue
    }
    if {![regexp {^(u_[a-z]+_sync) (.+)$} $becomes -> crossing form] || ![dict exists $crossings $crossing] || ![dict exists $forms $form]} {
        lappend faults "use list: no role '$becomes'"
        continue
    }
    if {![string match [dict get $forms $form] [hold_kind $inst]] || $clock ne "-" || $reset ne "-"} {
        lappend faults "$name ([hold_kind $inst], $clock, $reset) can't be the $form of $crossing"
    }
    foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] && [$iterm getNet] ne $low) || ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL")} {
            lappend faults "$name is not free in the start"
            break
        }
    }
    if {[dict exists $use $crossing]} {
        lappend faults "$crossing is given twice"
    }
    dict set use $crossing [list $form $inst]
}
close $channel
dict for {crossing synchronizer} $crossings {
    if {![dict exists $use $crossing]} {
        lappend faults "the use list gives no spare for $crossing"
    }
}
hold_fail $faults

# ---------------------------------------------------------------------------
# Nets of the design
# ---------------------------------------------------------------------------

# The enable net at each launch gate and its loads, the acknowledge net
# into the enable's nor2, and the source reset nearest the spare
set changes {}
dict for {crossing synchronizer} $crossings {
    lassign [dict get $use $crossing] form spare
    set gate [$db_block findInst $crossing.u_launch_gate.u_cell]
    if {$gate eq "NULL" || ![scan_is_clock_gate $gate]} {
        error "no clock gate $crossing.u_launch_gate.u_cell"
    }
    set enable [hold_pin_net $gate GATE]
    if {$enable eq "NULL"} {
        error "[$gate getName] has no net on GATE"
    }
    set reset [hold_nearest_reset $spare $synchronizer]
    set loads [lmap iterm [hold_loads $enable] { list [$iterm getInst] [[$iterm getMTerm] getName] }]
    set nor {}
    if {$form eq "acknowledge or reset"} {
        set driver [scan_net_driver $enable]
        set request [hold_pin_net [hold_register "$crossing.request\$"] Q]
        set acknowledge [hold_pin_net [hold_register "$crossing.u_acknowledge_sync.q\$"] Q]
        if {$driver eq "NULL" || ![string match nor2_* [hold_kind [$driver getInst]]]} {
            error "[$enable getName] is not driven by a nor2"
        }
        set driver [$driver getInst]
        set pins [dict create [hold_net_name [hold_pin_net $driver A]] A [hold_net_name [hold_pin_net $driver B]] B]
        if {![dict exists $pins [$request getName]] || ![dict exists $pins [$acknowledge getName]]} {
            error "[$driver getName] is not the nor2 of [$request getName] and [$acknowledge getName]"
        }
        set nor [list $driver [dict get $pins [$acknowledge getName]] $acknowledge]
    }
    puts "hold: $crossing by $form ([$spare getName]), enable [$enable getName] with loads\
        [join [lmap load $loads { string cat [[lindex $load 0] getName]/[lindex $load 1] }] {, }], reset [$reset getName]"
    dict set changes $crossing [list $form $spare $gate $enable $reset $loads $nor]
}

# A spare that an earlier release took and that loads an enable moving to
# a new net is listed, and a listed load must be one.
foreach item $listed_loads {
    lassign $item crossing inst
    lassign [dict get $changes $crossing] form spare gate enable reset loads
    if {$form ne "launch enable" || [lsearch -exact [lmap load $loads { lindex $load 0 }] $inst] < 0} {
        lappend faults "[$inst getName] is listed as a load of $crossing's launch enable, but is none"
    }
}
dict for {crossing change} $changes {
    lassign $change form spare gate enable reset loads
    foreach load $loads {
        set inst [lindex $load 0]
        if {[string match spare_* [$inst getName]] && [lsearch -exact [lmap item $listed_loads { lindex $item 1 }] $inst] < 0} {
            lappend faults "[$inst getName] loads $crossing's launch enable but is not listed"
        }
    }
}
hold_fail $faults

# Revision ties: the bit's net moves to the pin of its new value, and the
# other pin is left open.
set revisions {}
foreach {bit value} $hold(revision) {
    set tie [$db_block findInst "u_registers.g_revision\\\[$bit\\\].u_bit.g_tie.u_cell"]
    if {$tie eq "NULL"} {
        error "no tie cell of revision bit $bit"
    }
    set to   [expr {$value ? "HI" : "LO"}]
    set from [expr {$value ? "LO" : "HI"}]
    set net [hold_pin_net $tie $from]
    if {$net eq "NULL" || [hold_pin_net $tie $to] ne "NULL" || ![llength [hold_loads $net]]} {
        error "revision bit $bit is not on $from with loads and $to open"
    }
    lappend revisions [list $tie $from $to $net]
}

# ---------------------------------------------------------------------------
# Start figures
# ---------------------------------------------------------------------------

set start_lines {}
foreach corner $block(repair_corners) {
    set scene [sta::find_scene $corner]
    lappend start_lines [format "hold: start %-5s setup %s ns, hold %s ns" $corner \
        [top_ns [sta::worst_slack_scene $scene max]] [top_ns [sta::worst_slack_scene $scene min]]]
}
puts [join $start_lines \n]
set start_wire [top_wire_length -detailed_route]

set start_cells [lsort [lmap inst [$db_block getInsts] { $inst getName }]]
array set start_length {}
foreach net [$db_block getNets] {
    set wire [$net getWire]
    set start_length([$net getName]) [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Launch enables
# ---------------------------------------------------------------------------

# launch = source_rst_n & ~request & ~acknowledge_seen. An AND takes the
# gate's old enable and the reset, and every load of the old enable moves
# to its output, so a bit held by a spare flop whose mux selects on the
# enable is loaded exactly when the gate opens. A mux2 gives the nor2
# acknowledge_seen | ~source_rst_n in place of acknowledge_seen.
dict for {crossing change} $changes {
    lassign $change form spare gate enable reset loads nor
    set output [odb::dbNet_create $db_block [$spare getName]_x]
    if {$form eq "launch enable"} {
        hold_connect $spare A $enable
        hold_connect $spare B $reset
        hold_connect $spare X $output
        foreach load $loads {
            hold_connect {*}$load $output
        }
    } else {
        lassign $nor driver pin acknowledge
        hold_connect $spare S $reset
        hold_connect $spare A1 $acknowledge
        regexp {^spare_([a-z0-9]+)_} [$spare getName] -> cluster
        hold_connect $spare A0 [hold_high [$db_block findInst spare_${cluster}_tie]]
        hold_connect $spare X $output
        hold_connect $driver $pin $output
    }
}

foreach item $revisions {
    lassign $item tie from to net
    hold_connect $tie $from NULL
    hold_connect $tie $to $net
}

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
puts "hold: [dict size $touched] nets rerouted: [join [lsort [dict keys $touched]] {, }]"

global_route -end_incremental

lassign [split $block(signal_layers) -] bottom top
detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top \
    -output_drc [flow_report_file $hold(stage).route.rpt] \
    -verbose 1

set lines [list [format "%-40s %10s %10s" net "start um" "final um"]]
set start_total 0
set final_total 0
foreach name [lsort [dict keys $touched]] {
    set wire [[$db_block findNet $name] getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set start_total [expr {$start_total + [dict get $start_lengths $name]}]
    set final_total [expr {$final_total + $length}]
    lappend lines [format "%-40s %10.1f %10.1f" $name [flow_microns [dict get $start_lengths $name]] [flow_microns $length]]
}
lappend lines [format "%-40s %10.1f %10.1f" total [flow_microns $start_total] [flow_microns $final_total]]

set moved_wires {}
foreach net [$db_block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name]} {
        continue
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set before [expr {[info exists start_length($name)] ? $start_length($name) : 0}]
    if {$before != $length} {
        lappend moved_wires $name
        lappend lines [format "%-40s %10.1f %10.1f  outside the change" $name [flow_microns $before] [flow_microns $length]]
    }
}
top_write_text [flow_report_file $hold(stage).rerouted] [join $lines \n]\n
puts "hold: [llength $moved_wires] nets outside the change have new wire lengths"

# ---------------------------------------------------------------------------
# Supplies, checks and results
# ---------------------------------------------------------------------------

global_connect

set violations [flow_report_file $hold(stage).drc.rpt]
file delete $violations
drt::check_drc -output_file $violations
set antennas [check_antennas -report_file [flow_report_file $hold(stage).antenna.rpt]]

flow_save $hold(stage)
write_verilog -remove_cells $kit(fill_cells) [flow_result $hold(stage).v]

set drc [top_count_markers $violations]
set final_cells [lsort [lmap inst [$db_block getInsts] { $inst getName }]]
set cells_changed [expr {$final_cells eq $start_cells ? 0 : max(1, abs([llength $final_cells] - [llength $start_cells]))}]
top_extract $hold(stage) $block(repair_corners)
top_report $hold(stage) $block(repair_corners) [list \
    [format "%-26s %d" "spares used" [dict size $use]] \
    [format "%-26s %d" "revision bits moved" [llength $revisions]] \
    [format "%-26s %d" "nets rerouted" [dict size $touched]] \
    [format "%-26s %.1f um" "their wire, start" [flow_microns $start_total]] \
    [format "%-26s %.1f um" "their wire, final" [flow_microns $final_total]] \
    [format "%-26s %d" "other nets rewired" [llength $moved_wires]] \
    [format "%-26s %d" "cells added or removed" $cells_changed] \
    [format "%-26s %d" "checker violations" $drc] \
    [format "%-26s %d" antennas $antennas] \
    [format "%-26s %s um" "wire length, start" $start_wire] \
    [format "%-26s %s um" "wire length" [top_wire_length -detailed_route]]]
puts [join $start_lines \n]

with_output_to_variable electrical {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
top_write_text [flow_report_file $hold(stage).electrical.rpt] $electrical
puts $electrical

# Paths through each new AND, from the enable and from the reset
set paths {}
dict for {crossing change} $changes {
    lassign $change form spare
    foreach pin [expr {$form eq "launch enable" ? {A B} : {S A1}}] {
        foreach {delay scene} {max slow min fast} {
            lappend paths [list "$crossing [hold_kind $spare] $pin" $delay $scene [list -through [get_pins [$spare getName]/$pin]]]
        }
    }
}
hold_paths [flow_report_file $hold(stage).new_paths.rpt] $paths

if {$drc || $antennas || $cells_changed} {
    puts "hold: $drc checker violations, $antennas antenna violations, $cells_changed cells added or removed"
    exit 1
}
