# ===========================================================================
# lane.tcl  Metal-only rehearsal of a floor fix from spares
# ===========================================================================

# The routed 2.0 lane is read from FLOW_RESULTS, with its own extracted
# wires, and the rebuilt lane is written to FLOW_REHEARSAL_RESULTS.
source [file join [file dirname [info script]] .. .. flow gtc_lane setup.tcl]

set rehearsal(results) $::env(FLOW_REHEARSAL_RESULTS)
set rehearsal(stage)   8_rehearsal
set rehearsal(cluster) test

set ::clock_tree_built 1
lane_open_corners 7_final $block(repair_corners)
foreach corner $block(repair_corners) {
    read_spef -corner $corner [flow_result 7_final_$corner.spef]
}
set block(results) $rehearsal(results)
file mkdir $rehearsal(results)

lassign $block(route_layers) bottom top
set_routing_layers -signal $bottom-$top -clock $bottom-$top
foreach {layer adjustment} $block(layer_adjustments) {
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

proc rehearsal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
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

# A register of the design by its name in the RTL and its bit, such as
# u_detect.test_k2 and 3, or u_detect.test_detect and no bit
proc rehearsal_register {name {bit {}}} {
    set prefix [expr {$bit eq "" ? "$name\$" : "$name\\\[$bit\\\]\$"}]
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

# The register behind a net, through buffers and inverters, with the
# number of inversions on the way
proc rehearsal_source {net} {
    set inversions 0
    while {1} {
        set driver [scan_net_driver $net]
        if {$driver eq "NULL"} {
            return [list NULL $inversions]
        }
        set inst [$driver getInst]
        if {[scan_is_scan_flop $inst]} {
            return [list $inst $inversions]
        }
        if {![regexp {^(?:clk)?(buf|inv)_[0-9]+$} [rehearsal_master $inst] -> kind]} {
            return [list NULL $inversions]
        }
        if {$kind eq "inv"} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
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

# Every pin change goes through here, so that the nets whose pins change
# are known. Spares and their tie nets are dont_touch, which odb enforces
# on connections, so the flags are lifted for the change and set again.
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
    $iterm connect $net
    dict set touched [$net getName] 1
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

# A spare flop in place of a register without a reset has its RESET_B on
# the tie's HI pin, which the cluster leaves open, so that it never resets.
proc rehearsal_high {} {
    global tie rehearsal
    set high [[$tie findITerm HI] getNet]
    if {$high eq "NULL"} {
        set high [odb::dbNet_create [flow_block] spare_$rehearsal(cluster)_high]
        rehearsal_connect $tie HI $high
    }
    return $high
}

# A spare is free while every input is on the tie and, flops aside, its
# output is open.
set free {}
foreach inst [$db_block getInsts] {
    if {![regexp "^spare_$rehearsal(cluster)_(.+)_\[0-9\]+\$" [$inst getName]]} {
        continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCD SCE} && $net ne $low} {
            set open 0
        }
        if {[$iterm isOutputSignal] && ![scan_is_scan_flop $inst] && $net ne "NULL"} {
            set open 0
        }
    }
    if {$open} {
        dict lappend free [rehearsal_master $inst] $inst
    }
}

# Cells that the rebuilt compare needs, by kind
set needed {sdfrtp_1 8 xor2_1 8 mux2_1 8 nor2_1 8 nand2_1 3 and2_1 2 or2_1 2}
set short {}
foreach {kind count} $needed {
    set have [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
    puts [format "rehearsal: %-10s needed %2d, free %2d" $kind $count $have]
    if {$have < $count} {
        lappend short "$kind [expr {$count - $have}]"
    }
}
if {[llength $short]} {
    error "spare cluster $rehearsal(cluster) is short of: [join $short {, }]"
}

# The free spare of a kind nearest a point
proc rehearsal_take {kind place} {
    global free
    set best ""
    set best_distance -1
    foreach inst [dict get $free $kind] {
        lassign [rehearsal_center $inst] x y
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    return $best
}

# A gate from the spare of its kind nearest the drivers of its inputs,
# with a new net on its output
set used {}
proc rehearsal_gate {kind inputs output name} {
    global used
    set sum_x 0
    set sum_y 0
    set count 0
    foreach {pin net} $inputs {
        set driver [scan_net_driver $net]
        if {$driver ne "NULL"} {
            lassign [rehearsal_center [$driver getInst]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    set inst [rehearsal_take $kind [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
    foreach {pin net} $inputs {
        rehearsal_connect $inst $pin $net
    }
    set net [odb::dbNet_create [flow_block] $name]
    rehearsal_connect $inst $output $net
    lappend used $inst
    return $net
}

# ---------------------------------------------------------------------------
# The floor compare in the start database
# ---------------------------------------------------------------------------

# Each copy of K2 feeds one majority gate, outside the scan chain and its
# hold buffers, and the gates form the carry chain of test_square[11:4]
# against test_k2.
set k2_flops {}
set carry_gates {}
for {set bit 0} {$bit < 8} {incr bit} {
    set flop [rehearsal_register u_detect.test_k2 $bit]
    set gates {}
    foreach iterm [rehearsal_loads [[$flop findITerm Q] getNet]] {
        if {![rehearsal_scan_only $iterm]} {
            lappend gates [$iterm getInst]
        }
    }
    if {[llength $gates] != 1 || ![string match maj3_* [rehearsal_master [lindex $gates 0]]]} {
        error "[$flop getName] feeds [llength $gates] gates, not one majority gate"
    }
    lappend k2_flops $flop
    lappend carry_gates [lindex $gates 0]
}
for {set bit 1} {$bit < 8} {incr bit} {
    set carry [[[lindex $carry_gates [expr {$bit - 1}]] findITerm X] getNet]
    set next [lindex $carry_gates $bit]
    if {[lsearch -exact [lmap iterm [rehearsal_loads $carry] { $iterm getInst }] $next] < 0} {
        error "carry $bit of the floor compare does not reach [$next getName]"
    }
}

# The last carry meets the high bits in one NAND, whose output is the
# floor compare, and that has one load: the defect gate, with test_detect.
set last [rehearsal_loads [[[lindex $carry_gates 7] findITerm X] getNet]]
if {[llength $last] != 1 || ![string match nand* [rehearsal_master [[lindex $last 0] getInst]]]} {
    error "the floor compare's last carry does not end on one NAND"
}
set floor_gate [[lindex $last 0] getInst]
set old_floor [[$floor_gate findITerm Y] getNet]
set floor_loads [rehearsal_loads $old_floor]
if {[llength $floor_loads] != 1} {
    error "the floor compare [$old_floor getName] has [llength $floor_loads] loads"
}
set floor_pin [lindex $floor_loads 0]
set defect_gate [$floor_pin getInst]
set detect [[rehearsal_register u_detect.test_detect] getName]
set sees_detect 0
foreach iterm [$defect_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lassign [rehearsal_source [$iterm getNet]] source inversions
        if {$source ne "NULL" && [$source getName] eq $detect && $inversions == 0} {
            set sees_detect 1
        }
    }
}
if {![string match and3_* [rehearsal_master $defect_gate]] || !$sees_detect} {
    error "the floor compare feeds [$defect_gate getName], not the defect gate with test_detect"
}
puts "rehearsal: floor compare [$old_floor getName] from [$floor_gate getName] into [$defect_gate getName]/[[$floor_pin getMTerm] getName]"

# Each copy of K2 loads the row's K2, through the repair's buffers. A
# spare takes the net on its original's D pin rather than square_k2's own
# output, so the multiplier's side of square_k2 gets no new load and each
# spare sees the path that its original sees.
set k2_inputs {}
foreach flop $k2_flops bit {0 1 2 3 4 5 6 7} {
    set net [[$flop findITerm D] getNet]
    lassign [rehearsal_source $net] source inversions
    if {$source eq "NULL" || $source ne [rehearsal_register u_detect.square_k2 $bit] || $inversions % 2} {
        error "[$flop getName] does not load u_detect.square_k2\[$bit\]"
    }
    lappend k2_inputs $net
}

set square {}
for {set bit 0} {$bit < 24} {incr bit} {
    lappend square [[[rehearsal_register u_detect.test_square $bit] findITerm Q] getNet]
}

# ---------------------------------------------------------------------------
# Start figures
# ---------------------------------------------------------------------------

set start_lines {}
foreach corner $block(repair_corners) {
    set scene [sta::find_scene $corner]
    lappend start_lines [format "rehearsal: start %-5s setup %s ns, hold %s ns" $corner \
        [lane_ns [sta::worst_slack_scene $scene max]] [lane_ns [sta::worst_slack_scene $scene min]]]
}
puts [join $start_lines \n]
set start_wire [lane_wire_length -detailed_route]

# Worst paths through the original compare, for the record
with_output_to_variable text {
    report_checks -path_delay max -scenes slow -through [get_nets [$old_floor getName]]
    report_checks -path_delay min -scenes fast -through [get_nets [$old_floor getName]]
}
set channel [open [flow_report_file $rehearsal(stage).start_paths.rpt] w]
puts $channel $text
close $channel
foreach line [split $text \n] {
    if {[regexp {^(Startpoint|Endpoint|\s+[-0-9.]+\s+slack)} $line]} {
        puts "start paths: [string trim $line]"
    }
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Copies of K2
# ---------------------------------------------------------------------------

# The spare flops hang on leaves of the test step's gated clock, like the
# copies they replace. A flop on another clock is moved to the leaf of
# its copy of K2.
set k2_gate [rehearsal_clock_gate [[[lindex $k2_flops 0] findITerm CLK] getNet]]
if {$k2_gate eq "NULL"} {
    error "no clock gate above [[lindex $k2_flops 0] getName]"
}
set k2 {}
set spare_flops {}
foreach flop $k2_flops input $k2_inputs bit {0 1 2 3 4 5 6 7} {
    set place [rehearsal_center [[scan_net_driver [lindex $square [expr {$bit + 4}]]] getInst]]
    set spare [rehearsal_take sdfrtp_1 $place]
    rehearsal_connect $spare D $input
    set reset [$flop findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        rehearsal_connect $spare RESET_B [rehearsal_high]
    } else {
        rehearsal_connect $spare RESET_B [$reset getNet]
    }
    set gate [rehearsal_clock_gate [[$spare findITerm CLK] getNet]]
    if {$gate ne $k2_gate} {
        puts "rehearsal: [$spare getName] is clocked below [expr {$gate eq "NULL" ? "no gate" : [$gate getName]}], moved to the leaf of [$flop getName]"
        rehearsal_connect $spare CLK [[$flop findITerm CLK] getNet]
    }
    lappend used $spare
    lappend spare_flops [$spare getName]
    lappend k2 [[$spare findITerm Q] getNet]
    puts "rehearsal: [$spare getName] holds test_k2\[$bit\], clocked from [[[$spare findITerm CLK] getNet] getName], reset from [[[$spare findITerm RESET_B] getNet] getName]"
}

# ---------------------------------------------------------------------------
# Ripple compare
# ---------------------------------------------------------------------------

# floor_ok = |test_square[23:12] | (test_square[11:4] > test_k2)
#          | (test_square[11:4] == test_k2 & |test_square[3:0])
# Stage i keeps x[i] where x[i] and k[i] differ and passes the stage
# below where they agree, so the carry in is |test_square[3:0].
set low0 [rehearsal_gate nor2_1 [list A [lindex $square 0] B [lindex $square 1]] Y rehearsal_low_nor0]
set low1 [rehearsal_gate nor2_1 [list A [lindex $square 2] B [lindex $square 3]] Y rehearsal_low_nor1]
set greater [rehearsal_gate nand2_1 [list A $low0 B $low1] Y rehearsal_carry_in]

for {set bit 0} {$bit < 8} {incr bit} {
    set x [lindex $square [expr {$bit + 4}]]
    set differ [rehearsal_gate xor2_1 [list A $x B [lindex $k2 $bit]] X rehearsal_differ$bit]
    set greater [rehearsal_gate mux2_1 [list S $differ A1 $x A0 $greater] X rehearsal_greater$bit]
}

# |test_square[23:12] from NOR pairs, joined by AND into two groups of
# four and by NAND back to true OR terms
set pairs {}
for {set pair 0} {$pair < 6} {incr pair} {
    set bit [expr {12 + 2 * $pair}]
    lappend pairs [rehearsal_gate nor2_1 [list A [lindex $square $bit] B [lindex $square [expr {$bit + 1}]]] \
        Y rehearsal_high_nor$pair]
}
set none0 [rehearsal_gate and2_1 [list A [lindex $pairs 0] B [lindex $pairs 1]] X rehearsal_high_none0]
set none1 [rehearsal_gate and2_1 [list A [lindex $pairs 2] B [lindex $pairs 3]] X rehearsal_high_none1]
set any0 [rehearsal_gate nand2_1 [list A $none0 B $none1] Y rehearsal_high_any0]
set any1 [rehearsal_gate nand2_1 [list A [lindex $pairs 4] B [lindex $pairs 5]] Y rehearsal_high_any1]
set high [rehearsal_gate or2_1 [list A $any0 B $any1] X rehearsal_high]

# The carry chain is the long path, so it meets the high bits last.
set floor_ok [rehearsal_gate or2_1 [list A $greater B $high] X rehearsal_floor_ok]
rehearsal_connect $defect_gate [[$floor_pin getMTerm] getName] $floor_ok

# ---------------------------------------------------------------------------
# Record of the change
# ---------------------------------------------------------------------------

set kinds {}
foreach inst $used {
    dict incr kinds [rehearsal_master $inst]
}
foreach kind [lsort [dict keys $kinds]] {
    puts [format "rehearsal: used %-10s %2d" $kind [dict get $kinds $kind]]
}
set left {}
foreach kind [lsort [dict keys $free]] {
    if {[llength [dict get $free $kind]]} {
        lappend left "$kind [llength [dict get $free $kind]]"
    }
}
puts "rehearsal: left in cluster $rehearsal(cluster): [join $left {, }]"

set lines {}
foreach inst $used {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
        }
    }
    lappend lines [format "%-26s %-10s %s" [$inst getName] [rehearsal_master $inst] [join $pins " "]]
}
set channel [open [flow_report_file $rehearsal(stage).cells] w]
puts $channel [join $lines \n]
close $channel

# The original compare's cells that now drive nothing, from its last gate
# back towards the registers
set dead {}
set candidates [list $floor_gate]
while {[llength $candidates]} {
    set candidates [lassign $candidates inst]
    if {[dict exists $dead [$inst getName]] || [scan_is_scan_flop $inst]} {
        continue
    }
    set alive 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            set alive 1
        }
        foreach load [rehearsal_loads [$iterm getNet]] {
            if {![dict exists $dead [[$load getInst] getName]]} {
                set alive 1
            }
        }
    }
    if {$alive} {
        continue
    }
    dict set dead [$inst getName] [rehearsal_master $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set driver [scan_net_driver [$iterm getNet]]
            if {$driver ne "NULL"} {
                lappend candidates [$driver getInst]
            }
        }
    }
}
set channel [open [flow_report_file $rehearsal(stage).unused] w]
dict for {name kind} $dead {
    puts $channel [format "%-40s %s" $name $kind]
}
close $channel
puts "rehearsal: [dict size $dead] cells of the original compare drive nothing now, listed in [flow_report_file $rehearsal(stage).unused]"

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
puts "rehearsal: [dict size $touched] nets rerouted"

global_route -end_incremental

detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top \
    -output_drc [flow_report_file $rehearsal(stage).route.rpt] \
    -verbose 1

set lines [list [format "%-28s %10s %10s" net "start um" "final um"]]
set start_total 0
set final_total 0
foreach name [lsort [dict keys $touched]] {
    set wire [[$db_block findNet $name] getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set start_total [expr {$start_total + [dict get $start_lengths $name]}]
    set final_total [expr {$final_total + $length}]
    lappend lines [format "%-28s %10.1f %10.1f" $name [flow_microns [dict get $start_lengths $name]] [flow_microns $length]]
}
lappend lines [format "%-28s %10.1f %10.1f" total [flow_microns $start_total] [flow_microns $final_total]]
set channel [open [flow_report_file $rehearsal(stage).rerouted] w]
puts $channel [join $lines \n]
close $channel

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

set drc [lane_count_markers $violations]
lane_extract $rehearsal(stage) $block(repair_corners)
lane_report $rehearsal(stage) $block(repair_corners) [list \
    [format "%-22s %d" "spares used" [llength $used]] \
    [format "%-22s %d" "nets rerouted" [dict size $touched]] \
    [format "%-22s %.1f um" "their wire, start" [flow_microns $start_total]] \
    [format "%-22s %.1f um" "their wire, final" [flow_microns $final_total]] \
    [format "%-22s %d" "checker violations" $drc] \
    [format "%-22s %d" antennas $antennas] \
    [format "%-22s %s um" "wire length, start" $start_wire] \
    [format "%-22s %s um" "wire length" [lane_wire_length -detailed_route]]]
puts [join $start_lines \n]

# Worst paths through the rebuilt compare at each corner
set spare_inputs [lmap name $spare_flops { string cat $name /D }]
with_output_to_variable text {
    report_checks -path_delay max -scenes slow -through [get_nets rehearsal_floor_ok] -format full_clock_expanded
    report_checks -path_delay max -scenes slow -from [get_cells $spare_flops]
    report_checks -path_delay max -scenes slow -to [get_pins $spare_inputs]
    report_checks -path_delay min -scenes fast -through [get_nets rehearsal_floor_ok]
    report_checks -path_delay min -scenes fast -to [get_pins $spare_inputs]
}
set channel [open [flow_report_file $rehearsal(stage).new_paths.rpt] w]
puts $channel $text
close $channel
foreach line [split $text \n] {
    if {[regexp {^(Startpoint|Endpoint|\s+[-0-9.]+\s+slack)} $line]} {
        puts "new paths: [string trim $line]"
    }
}

if {$drc || $antennas} {
    puts "rehearsal: $drc checker violations and $antennas antenna violations"
    exit 1
}
