# ===========================================================================
# stage.tcl  Throttle flag from spare cells, by routing alone
# ===========================================================================

# The routed 2.0 top is read from FLOW_RESULTS with its own extracted
# wires, and the changed top is written to FLOW_THROTTLE_RESULTS. The
# spares are those of the use list, which the stage checks but never
# chooses.
source [file join [file dirname [info script]] .. .. flow gtc_top setup.tcl]

set throttle(results)  $::env(FLOW_THROTTLE_RESULTS)
set throttle(use)      [expr {[info exists ::env(FLOW_THROTTLE_USE)] ? $::env(FLOW_THROTTLE_USE) : [file join [file dirname [info script]] use.tsv]}]
set throttle(stage)    9_throttle
set throttle(revision) 0

set ::clock_tree_built 1
top_open_corners 8_eco $block(repair_corners)
foreach corner $block(repair_corners) {
    read_spef -corner $corner [flow_result 8_eco_$corner.spef]
}

# The port delays follow the mean clock arrival, so the constraints are
# read again on the start's own wires, as after the extraction at the end.
read_sdc $block(sdc)

set block(results) $throttle(results)
file mkdir $throttle(results)

set_routing_layers -signal $block(signal_layers) -clock $block(signal_layers)
foreach {layer adjustment} $block(route_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set db_block [flow_block]

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

proc throttle_kind {inst} {
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} kind
    return $kind
}

proc throttle_net_name {net} {
    return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

proc throttle_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc throttle_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A register by its name in the netlist, up to the suffix that synthesis
# adds after the dollar sign
proc throttle_register {prefix} {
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

# The cell that drives a net through buffers, delay cells and inverters,
# with the inversions on the way
proc throttle_source {net} {
    set inversions 0
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} {
            return [list NULL $inversions]
        }
        set driver [scan_net_driver $net]
        if {$driver eq "NULL"} {
            return [list NULL $inversions]
        }
        set inst [$driver getInst]
        set kind [throttle_kind $inst]
        if {[regexp {^(clk)?inv|^bufinv} $kind]} {
            incr inversions
        } elseif {![regexp {^(clk)?buf_|^bufbuf_|^(clk)?dly|^dlygate} $kind]} {
            return [list $inst $inversions]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "[$net getName] loops through buffers"
}

# The clock gate above a leaf net, through the tree's buffers
proc throttle_clock_gate {net} {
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
proc throttle_clock_root {net} {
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

# A clock as the use list writes it: the port, or the port and the gate
# below which the leaf hangs
proc throttle_clock_name {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return -
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return open
    }
    set root [throttle_clock_root $net]
    if {$root eq "NULL" || ![llength [$root getBTerms]]} {
        return "no port"
    }
    set port [[lindex [$root getBTerms] 0] getName]
    set gate [throttle_clock_gate $net]
    return [expr {$gate eq "NULL" ? $port : "$port/[$gate getName]"}]
}

# The core's synchronized reset leaves u_core_reset through the test
# bypass, a mux2 whose A0 is the synchronizer's output.
proc throttle_reset_name {inst} {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL"} {
        return -
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return open
    }
    if {[regexp {^spare_([a-z0-9]+)_} [$inst getName] -> cluster]} {
        set tie [[flow_block] findInst spare_${cluster}_tie]
        if {$tie ne "NULL" && [throttle_pin_net $tie HI] eq $net} {
            return HI
        }
    }
    lassign [throttle_source $net] source inversions
    if {$source eq "NULL" || $inversions % 2} {
        return [$net getName]
    }
    if {[string match u_core_reset.* [$source getName]]} {
        return core
    }
    if {[string match mux2* [throttle_kind $source]]} {
        lassign [throttle_source [throttle_pin_net $source A0]] synchronizer inversions
        if {$synchronizer ne "NULL" && $inversions % 2 == 0 && [string match u_core_reset.* [$synchronizer getName]]} {
            return core
        }
    }
    return [$net getName]
}

# Pairs of inputs that an AND takes together: A and B of a two-input AND,
# and each two-pin group of an and-or cell (A1 A2 of a22o, a221oi)
proc throttle_and_pairs {inst} {
    set kind [throttle_kind $inst]
    if {[regexp {^n?and2_} $kind]} {
        return {{A B}}
    }
    if {![regexp {^a[0-9]+oi?_} $kind]} {
        return {}
    }
    array set groups {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [regexp {^([A-Z])[0-9]$} [[$iterm getMTerm] getName] -> letter]} {
            lappend groups($letter) [[$iterm getMTerm] getName]
        }
    }
    set pairs {}
    foreach letter [lsort [array names groups]] {
        if {[llength $groups($letter)] == 2} {
            lappend pairs $groups($letter)
        }
    }
    return $pairs
}

# The nets that a register's D cone ANDs with a bit of the status word,
# within a few levels of logic, as {net source inversions}
proc throttle_gating {register word_bit} {
    set word "u_status_sync.target_word\\\[$word_bit\\\]\$"
    set found {}
    set seen {}
    set frontier [list [throttle_pin_net $register D]]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $frontier {
            set inst [lindex [throttle_source $net] 0]
            if {$inst eq "NULL" || [dict exists $seen [$inst getName]] || [scan_is_scan_flop $inst]} {
                continue
            }
            dict set seen [$inst getName] 1
            foreach pair [throttle_and_pairs $inst] {
                lassign $pair one other
                foreach {data gate} [list $one $other $other $one] {
                    lassign [throttle_source [throttle_pin_net $inst $data]] source inversions
                    if {$source ne "NULL" && [string first $word [$source getName]] == 0 && $inversions % 2 == 0} {
                        set gate_net [throttle_pin_net $inst $gate]
                        lassign [throttle_source $gate_net] gate_source gate_inversions
                        if {$gate_source ne "NULL"} {
                            lappend found [list $gate_net $gate_source $gate_inversions]
                        }
                    }
                }
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Every pin change goes through here, so that the nets whose pins change
# are known. Spares, the revision ties and the tie nets are dont_touch,
# which odb enforces on connections, so the flags are lifted for the
# change and set again.
set touched {}
proc throttle_connect {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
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
    puts [format "throttle: %-36s %-3s %s -> %s" [$inst getName] $pin [throttle_net_name $old] [throttle_net_name $net]]
}

# A new net takes the name of the spare that drives it.
proc throttle_output {inst} {
    set net [odb::dbNet_create [flow_block] [$inst getName]_x]
    if {$net eq "NULL"} {
        error "net [$inst getName]_x exists already"
    }
    return $net
}

# The tie's HI pin is open in release 2.0, so its net is made here.
proc throttle_high {tie} {
    set net [throttle_pin_net $tie HI]
    if {$net eq "NULL"} {
        regsub {_tie$} [$tie getName] {_high} name
        set net [odb::dbNet_create [flow_block] $name]
        throttle_connect $tie HI $net
    }
    return $net
}

proc throttle_fail {faults} {
    foreach fault $faults {
        puts "FAULT $fault"
    }
    if {[llength $faults]} {
        puts "throttle: [llength $faults] faults, nothing changed"
        exit 1
    }
}

proc throttle_pins {pins} {
    return [get_pins [lmap pin $pins { string cat [[lindex $pin 0] getName]/[lindex $pin 1] }]]
}

# Paths as {label delay scene from-through-to}, reported in full to a
# file and as start, end and slack to the log
proc throttle_paths {file paths} {
    set text ""
    foreach path $paths {
        lassign $path label delay scene selection
        with_output_to_variable report {
            report_checks -path_delay $delay -scenes $scene {*}$selection -digits 3
        }
        append text "# $label ($delay, $scene)\n$report\n"
        set slack [expr {[regexp {(-?[0-9.]+)\s+slack} $report -> value] ? $value : "none"}]
        set start -
        set end -
        regexp -line {^Startpoint: (\S+)} $report -> start
        regexp -line {^Endpoint: (\S+)} $report -> end
        lappend lines [format "%-34s %-4s %-5s %8s  %s -> %s" $label [expr {$delay eq "max" ? "setup" : "hold"}] $scene $slack $start $end]
    }
    top_write_text $file "[join $lines \n]\n\n$text"
    foreach line $lines {
        puts "paths: $line"
    }
    return $lines
}

# Roles of spare cells as the spare check counts them
proc throttle_role {kind} {
    switch -regexp -- $kind {
        {^se?df}    { return flop }
        {^sdlclkp_} { return gate }
        {^conb_}    { return tie }
        {^clkbuf_}  { return clock }
        {^(buf|clkinv|clkdly|dly|bufinv)} { return other }
        default     { return logic }
    }
}

# A spare is free while every input is on its cluster's tie and its
# output is open, a flop while its D is on the tie, and a tie while its
# HI pin is open.
proc throttle_free {inst low} {
    set kind [throttle_kind $inst]
    if {[string match conb_* $kind]} {
        return [expr {[throttle_pin_net $inst HI] eq "NULL"}]
    }
    if {[scan_is_scan_flop $inst]} {
        return [expr {[throttle_pin_net $inst D] eq $low}]
    }
    if {[scan_is_clock_gate $inst]} {
        return [expr {[throttle_pin_net $inst GATE] eq $low && [throttle_pin_net $inst GCLK] eq "NULL"}]
    }
    foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] && [$iterm getNet] ne $low) || ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL")} {
            return 0
        }
    }
    return 1
}

# ---------------------------------------------------------------------------
# Use list
# ---------------------------------------------------------------------------

# Each role takes a cell kind, and a flop takes the clock and reset of the
# register it becomes. A buffer role is used only where the list gives it.
set roles {
    "u_defect_merge.throttled"          {sdfrtp_* clk core required}
    "u_defect_merge.throttled D"        {or2_* - - required}
    "u_status_sync.held_word[75]"       {sdfrtp_* clk HI required}
    "held_word[75] enable"              {mux2_* - - required}
    "RESET_B high for the held bit"     {conb_* - - required}
    "u_status_sync.target_word[75]"     {sdfrtp_* pclk/u_status_sync.u_capture_gate.u_cell HI required}
    "RESET_B high for the captured bit" {conb_* - - required}
    "STATUS[17] read term"              {and2_* - - required}
    "u_registers.status_throttled_read" {sdfrtp_* pclk/u_registers.u_read_gate.u_cell HI required}
    "RESET_B high for the read register" {conb_* - - required}
    "apb_prdata[17] OR"                 {or2_* - - required}
    "apb_prdata[17] buffer"             {buf_* - - required}
}

set faults {}
set use {}
set channel [open $throttle(use)]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    if {[string trim $line] eq "" || [string match #* [string trimleft $line]]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 5} {
        lappend faults "use list line $number has [llength $fields] fields, not 5"
        continue
    }
    lassign $fields name cluster clock reset becomes
    if {![dict exists $roles $becomes]} {
        lappend faults "use list line $number: no role '$becomes'"
    } elseif {[dict exists $use $becomes]} {
        lappend faults "use list line $number: '$becomes' is given twice"
    } else {
        dict set use $becomes [list $name $cluster $clock $reset]
    }
}
close $channel
foreach role [dict keys $roles] {
    if {![dict exists $use $role] && [lindex [dict get $roles $role] 3] eq "required"} {
        lappend faults "the use list gives no spare for '$role'"
    }
}
throttle_fail $faults

# Each listed spare must be free in the start and on the listed clock and
# reset. A spare listed with HI keeps its domain's reset until it is moved.
set spare {}
set ledger {}
dict for {role row} $use {
    lassign $row name cluster clock reset
    lassign [dict get $roles $role] pattern role_clock role_reset
    set inst [$db_block findInst $name]
    if {$inst eq "NULL"} {
        lappend faults "$name ($role) is not in the design"
        continue
    }
    if {![regexp {^spare_([a-z0-9]+)_} $name -> own] || $own ne $cluster} {
        lappend faults "$name is not a spare of cluster $cluster"
        continue
    }
    set kind [throttle_kind $inst]
    if {![string match $pattern $kind]} {
        lappend faults "$name is $kind, which can't be $role"
    }
    if {$clock ne $role_clock} {
        lappend faults "$name is listed on $clock, but $role needs $role_clock"
    }
    if {$reset ne $role_reset} {
        lappend faults "$name is listed with reset $reset, but $role needs $role_reset"
    }
    set tie [$db_block findInst spare_${cluster}_tie]
    if {$tie eq "NULL" || [throttle_pin_net $tie LO] eq "NULL"} {
        lappend faults "cluster $cluster has no tie with a net on LO"
        continue
    }
    if {[string match conb_* $kind] && $name ne [$tie getName]} {
        lappend faults "$name is not the tie of cluster $cluster"
    }
    if {![throttle_free $inst [throttle_pin_net $tie LO]]} {
        lappend faults "$name ($kind) is not free in the start"
    }
    set found [throttle_clock_name $inst]
    if {$found ne $clock} {
        lappend faults "$name is on clock $found, not $clock as listed"
    }
    set found [throttle_reset_name $inst]
    if {$reset ne "HI" && $found ne $reset} {
        lappend faults "$name has reset $found, not $reset as listed"
    }
    dict set spare $role $inst
    set clock_net [expr {[$inst findITerm CLK] eq "NULL" ? "NULL" : [throttle_pin_net $inst CLK]}]
    lappend ledger [list $name $cluster $kind $clock_net $role]
}
throttle_fail $faults

# Ties of the held, the captured and the read bit are their own clusters'.
foreach {bit tie} {"u_status_sync.held_word[75]" "RESET_B high for the held bit" "u_status_sync.target_word[75]" "RESET_B high for the captured bit" "u_registers.status_throttled_read" "RESET_B high for the read register"} {
    regexp {^spare_([a-z0-9]+)_} [[dict get $spare $bit] getName] -> cluster
    if {[[dict get $spare $tie] getName] ne "spare_${cluster}_tie"} {
        lappend faults "[[dict get $spare $tie] getName] is not the tie of [[dict get $spare $bit] getName]'s cluster"
    }
}
throttle_fail $faults

set sticky   [dict get $spare "u_defect_merge.throttled"]
set set_term [dict get $spare "u_defect_merge.throttled D"]
set held     [dict get $spare {u_status_sync.held_word[75]}]
set enable   [dict get $spare {held_word[75] enable}]
set captured [dict get $spare {u_status_sync.target_word[75]}]
set term     [dict get $spare {STATUS[17] read term}]
set read_bit [dict get $spare u_registers.status_throttled_read]
set read_or  [dict get $spare {apb_prdata[17] OR}]
set buffer   [dict get $spare {apb_prdata[17] buffer}]
puts "throttle: [dict size $spare] spares of the use list are free and on their clocks and resets"
puts "throttle: [$captured getName] hangs on [[throttle_pin_net $captured CLK] getName], [throttle_clock_name $captured]"

# ---------------------------------------------------------------------------
# Nets of the design
# ---------------------------------------------------------------------------

# merge_full is the OR of the four queues' crowded flags.
set flags {}
for {set queue 0} {$queue < 4} {incr queue} {
    set flag [throttle_register "u_defect_merge.g_queue\\\[$queue\\\].u_queue.crowded\$"]
    lappend flags [throttle_pin_net $flag Q]
}
set flag_names [lsort [lmap net $flags { $net getName }]]
set merge_full ""
foreach iterm [throttle_loads [lindex $flags 0]] {
    set inst [$iterm getInst]
    set inputs [lsort [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? [throttle_net_name [$pin getNet]] : [continue]} }]]
    if {$inputs eq $flag_names && [string match or4* [throttle_kind $inst]]} {
        set output [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]} }]
        lappend merge_full {*}$output
    }
}
if {[llength $merge_full] != 1} {
    error "[llength $merge_full] OR cells of the four crowded flags, not 1"
}
puts "throttle: merge_full is [$merge_full getName], the OR of [join $flag_names {, }]"

# STATUS bit 16 ANDs the status word's bit 10 with the net that means
# STATUS selected and status loaded, and bits 9:0 AND their own bits with
# a copy of that net. The new term takes bit 16's copy.
set bit_16 [throttle_register "u_registers.apb_prdata\\\[16\\\]\$"]
set bit_17 [throttle_register "u_registers.apb_prdata\\\[17\\\]\$"]
set gating [throttle_gating $bit_16 10]
if {[llength $gating] != 1} {
    error "apb_prdata\[16\]'s D cone ANDs the status word's bit 10 with [llength $gating] nets, not 1"
}
lassign [lindex $gating 0] gating_net gating_source gating_inversions
if {$gating_inversions % 2} {
    error "[$gating_net getName] is inverted from [$gating_source getName]"
}
for {set bit 0} {$bit < 10} {incr bit} {
    set register [throttle_register "u_registers.apb_prdata\\\[$bit\\\]\$"]
    set same 0
    foreach item [throttle_gating $register $bit] {
        lassign $item net source inversions
        if {$source eq $gating_source && $inversions % 2 == 0} {
            set same 1
        }
    }
    if {!$same} {
        lappend faults "apb_prdata\[$bit\]'s D cone does not AND status word bit $bit with [$gating_source getName]'s output"
    }
}
throttle_fail $faults
puts "throttle: STATUS bits 9:0 and 16 are gated by [$gating_source getName] ([throttle_kind $gating_source]), read term on [$gating_net getName]"

# Bit 17's register drives the port's buffer and the next scan flop.
# The port's buffer moves to the OR, and the scan path stays.
set read_data [throttle_pin_net $bit_17 Q]
set port_loads {}
foreach iterm [throttle_loads $read_data] {
    if {[[$iterm getMTerm] getName] ni {SCD}} {
        lappend port_loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
}
if {[llength $port_loads] != 1 || ![regexp {^output[0-9]+$} [[lindex $port_loads 0 0] getName]]} {
    error "apb_prdata\[17\]'s register drives [llength $port_loads] loads beside its scan path, not one output buffer"
}
lassign [lindex $port_loads 0] port_buffer port_pin
set launch [$db_block findInst u_status_sync.u_launch_gate.u_cell]
if {$launch eq "NULL" || ![scan_is_clock_gate $launch]} {
    error "no clock gate u_status_sync.u_launch_gate.u_cell"
}
set gate_enable [throttle_pin_net $launch GATE]
if {$gate_enable eq "NULL"} {
    error "[$launch getName] has no net on its GATE pin"
}
if {[throttle_clock_name $sticky] ne "clk" || [throttle_clock_name $held] ne "clk"} {
    error "the sticky and the held bit must hang on the ungated clk"
}

set revision [$db_block findInst "u_registers.g_revision\\\[$throttle(revision)\\\].u_bit.g_tie.u_cell"]
if {$revision eq "NULL"} {
    error "no tie cell of revision bit $throttle(revision)"
}
set revision_net [throttle_pin_net $revision LO]
if {$revision_net eq "NULL" || [throttle_pin_net $revision HI] ne "NULL"} {
    error "revision bit $throttle(revision) is not on LO with HI open"
}
if {![llength [throttle_loads $revision_net]]} {
    error "revision bit $throttle(revision) ([$revision_net getName]) has no load"
}

# ---------------------------------------------------------------------------
# Start figures
# ---------------------------------------------------------------------------

set start_lines {}
foreach corner $block(repair_corners) {
    set scene [sta::find_scene $corner]
    lappend start_lines [format "throttle: start %-5s setup %s ns, hold %s ns" $corner \
        [top_ns [sta::worst_slack_scene $scene max]] [top_ns [sta::worst_slack_scene $scene min]]]
}
puts [join $start_lines \n]
set start_wire [top_wire_length -detailed_route]

set bit_16_gate [lmap iterm [throttle_loads $gating_net] { list [$iterm getInst] [[$iterm getMTerm] getName] }]
set merge_full_loads [lmap iterm [throttle_loads $merge_full] { list [$iterm getInst] [[$iterm getMTerm] getName] }]
set shared_paths [list \
    [list "merge_full"            max slow [list -through [throttle_pins $merge_full_loads]]] \
    [list "merge_full"            min fast [list -through [throttle_pins $merge_full_loads]]] \
    [list "launch gate enable"    max slow [list -to [throttle_pins [list [list $launch GATE]]]]] \
    [list "launch gate enable"    min fast [list -to [throttle_pins [list [list $launch GATE]]]]] \
    [list "STATUS gating"         max slow [list -through [throttle_pins $bit_16_gate]]] \
    [list "STATUS gating"         min fast [list -through [throttle_pins $bit_16_gate]]] \
    [list "apb_prdata\[17\] D"    max slow [list -to [throttle_pins [list [list $bit_17 D]]]]] \
    [list "apb_prdata\[17\] D"    min fast [list -to [throttle_pins [list [list $bit_17 D]]]]]]
throttle_paths [flow_report_file $throttle(stage).start_paths.rpt] $shared_paths

# Cells and the wire of every net, so that any cell the router adds and
# its moves outside the change show
set start_cells [lsort [lmap inst [$db_block getInsts] { $inst getName }]]
array set start_length {}
foreach net [$db_block getNets] {
    set wire [$net getWire]
    set start_length([$net getName]) [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Sticky bit
# ---------------------------------------------------------------------------

# throttled <= throttled | merge_full, on the core's reset that the spare
# already has
set sticky_q [throttle_pin_net $sticky Q]
set set_term_x [throttle_output $set_term]
throttle_connect $set_term A $sticky_q
throttle_connect $set_term B $merge_full
throttle_connect $set_term X $set_term_x
throttle_connect $sticky D $set_term_x

# ---------------------------------------------------------------------------
# Held bit
# ---------------------------------------------------------------------------

# The held bit hangs on the ungated clk, and the mux2 holds the launch
# gate's enable: S on the net at the gate's GATE pin, A1 on the sticky
# bit, A0 on the held bit's own Q. With scan enable low, a flop below a
# latch-based gate loads D exactly when GATE is high before the rising
# edge, which is what the mux gives. held_word has no reset, so RESET_B
# goes to the cluster tie's HI pin.
set held_q [throttle_pin_net $held Q]
set enable_x [throttle_output $enable]
throttle_connect $enable S $gate_enable
throttle_connect $enable A1 $sticky_q
throttle_connect $enable A0 $held_q
throttle_connect $enable X $enable_x
throttle_connect $held D $enable_x
throttle_connect $held RESET_B [throttle_high [dict get $spare "RESET_B high for the held bit"]]

# ---------------------------------------------------------------------------
# Captured bit
# ---------------------------------------------------------------------------

# The captured bit hangs below the capture gate, so its clock pin stays.
set captured_q [throttle_pin_net $captured Q]
throttle_connect $captured D $held_q
throttle_connect $captured RESET_B [throttle_high [dict get $spare "RESET_B high for the captured bit"]]

# ---------------------------------------------------------------------------
# Read term
# ---------------------------------------------------------------------------

# The read term is registered by a spare flop below the read data's
# clock gate, as apb_prdata is, and ORed with bit 17's register after it.
# The port's buffer is about 540 um of wire from the OR, so a spare buf_4
# drives that wire. The flop's RESET_B goes to the cluster tie's HI pin,
# since the RTL register has no reset.
set term_x [throttle_output $term]
throttle_connect $term A $gating_net
throttle_connect $term B $captured_q
throttle_connect $term X $term_x
throttle_connect $read_bit D $term_x
throttle_connect $read_bit RESET_B [throttle_high [dict get $spare "RESET_B high for the read register"]]

set read_bit_q [throttle_pin_net $read_bit Q]
set read_or_x [throttle_output $read_or]
set buffer_x [throttle_output $buffer]
throttle_connect $read_or A $read_bit_q
throttle_connect $read_or B $read_data
throttle_connect $read_or X $read_or_x
throttle_connect $buffer A $read_or_x
throttle_connect $buffer X $buffer_x
throttle_connect $port_buffer $port_pin $buffer_x

# ---------------------------------------------------------------------------
# Revision bit
# ---------------------------------------------------------------------------

# The bit's net moves from the tie's LO pin to its HI pin, which the
# layout keeps open, so its loads and their wires stay on the same net.
throttle_connect $revision LO NULL
throttle_connect $revision HI $revision_net

# ---------------------------------------------------------------------------
# Connections as listed
# ---------------------------------------------------------------------------

# The new HI nets are tie nets, held like the LO nets.
foreach role {"RESET_B high for the held bit" "RESET_B high for the captured bit" "RESET_B high for the read register"} {
    [throttle_pin_net [dict get $spare $role] HI] setDoNotTouch 1
}

dict for {role row} $use {
    lassign $row name cluster clock reset
    set inst [dict get $spare $role]
    if {[throttle_clock_name $inst] ne $clock} {
        lappend faults "$name ends on clock [throttle_clock_name $inst], not $clock"
    }
    if {[throttle_reset_name $inst] ne $reset} {
        lappend faults "$name ends with reset [throttle_reset_name $inst], not $reset"
    }
}

# Only the held bit's Q crosses from clk to pclk.
if {[throttle_pin_net $captured D] ne $held_q} {
    lappend faults "[$captured getName] does not sample [$held getName]"
}
foreach {inst pin} [list $term X $read_bit D $read_or X $buffer X] {
    set crossing [find_timing_paths -path_delay max -from [get_clocks clk] -through [get_pins [$inst getName]/$pin]]
    if {[llength $crossing]} {
        lappend faults "a clk path reaches [$inst getName]/$pin"
    }
}
throttle_fail $faults
puts "throttle: [$revision getName] drives [$revision_net getName] from HI, loads [join [lmap iterm [throttle_loads $revision_net] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] {, }]"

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
puts "throttle: [dict size $touched] nets rerouted: [join [lsort [dict keys $touched]] {, }]"

global_route -end_incremental

lassign [split $block(signal_layers) -] bottom top
detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top \
    -output_drc [flow_report_file $throttle(stage).route.rpt] \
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

# Nets outside the change whose wire length the router changed
set moved_wires {}
foreach net [$db_block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name]} {
        continue
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    if {![info exists start_length($name)] || $start_length($name) != $length} {
        lappend moved_wires $name
        lappend lines [format "%-36s %10.1f %10.1f  outside the change" $name \
            [flow_microns [expr {[info exists start_length($name)] ? $start_length($name) : 0}]] [flow_microns $length]]
    }
}
top_write_text [flow_report_file $throttle(stage).rerouted] [join $lines \n]\n
puts "throttle: [llength $moved_wires] nets outside the change have new wire lengths[expr {[llength $moved_wires] ? ": [join $moved_wires {, }]" : ""}]"

# ---------------------------------------------------------------------------
# Supplies and checks
# ---------------------------------------------------------------------------

global_connect

set violations [flow_report_file $throttle(stage).drc.rpt]
file delete $violations
drt::check_drc -output_file $violations
set antennas [check_antennas -report_file [flow_report_file $throttle(stage).antenna.rpt]]

flow_save $throttle(stage)
write_verilog -remove_cells $kit(fill_cells) [flow_result $throttle(stage).v]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set drc [top_count_markers $violations]
set final_cells [lsort [lmap inst [$db_block getInsts] { $inst getName }]]
set cells_changed [expr {[llength $final_cells] - [llength $start_cells]}]
if {$final_cells ne $start_cells} {
    puts "throttle: the route added or removed cells, [llength $start_cells] before and [llength $final_cells] after"
    set cells_changed [expr {max(1, abs($cells_changed))}]
}
top_extract $throttle(stage) $block(repair_corners)
top_report $throttle(stage) $block(repair_corners) [list \
    [format "%-26s %d" "spares used" [dict size $spare]] \
    [format "%-26s %s" "merge_full" [$merge_full getName]] \
    [format "%-26s %s" "STATUS gating" "[$gating_net getName] from [$gating_source getName]"] \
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

# Slew and load of the changed nets against the limits
with_output_to_variable electrical {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
top_write_text [flow_report_file $throttle(stage).electrical.rpt] $electrical
puts $electrical

set new_paths [list \
    [list "throttled D"           max slow [list -to [throttle_pins [list [list $sticky D]]]]] \
    [list "throttled D"           min fast [list -to [throttle_pins [list [list $sticky D]]]]] \
    [list "held_word\[75\] D"     max slow [list -to [throttle_pins [list [list $held D]]]]] \
    [list "held_word\[75\] D"     min fast [list -to [throttle_pins [list [list $held D]]]]] \
    [list "held_word\[75\] enable" max slow [list -through [throttle_pins [list [list $enable S]]]]] \
    [list "held_word\[75\] enable" min fast [list -through [throttle_pins [list [list $enable S]]]]] \
    [list "target_word\[75\] D"   max slow [list -to [throttle_pins [list [list $captured D]]]]] \
    [list "STATUS\[17\] read term" max slow [list -through [throttle_pins [list [list $term X]]]]] \
    [list "STATUS\[17\] read term" min fast [list -through [throttle_pins [list [list $term X]]]]] \
    [list "status_throttled_read D" max slow [list -to [throttle_pins [list [list $read_bit D]]]]] \
    [list "status_throttled_read D" min fast [list -to [throttle_pins [list [list $read_bit D]]]]] \
    [list "apb_prdata\[17\] port"  max slow [list -through [throttle_pins [list [list $buffer X]]]]] \
    [list "apb_prdata\[17\] port"  min fast [list -through [throttle_pins [list [list $buffer X]]]]] \
    {*}$shared_paths]
throttle_paths [flow_report_file $throttle(stage).new_paths.rpt] $new_paths

# ---------------------------------------------------------------------------
# Ledger
# ---------------------------------------------------------------------------

# Clusters that must still hold a fix of release 1.2's size, counted as
# the spare check counts them
set fix(clusters) {merge pixel linebuf sequencer fill writeback solver apb sync}
set fix(flops)    8
set fix(buffers)  1
set fix(logic)    14

set lines [list "Spare ledger of $throttle(stage)" "" "Spares used" "" \
    [format "%-24s %-8s %-14s %-22s %-48s %-24s %s" instance cluster kind "clock net" "clock root" reset becomes]]
foreach item $ledger {
    lassign $item name cluster kind clock_net role
    set inst [$db_block findInst $name]
    if {$clock_net eq "NULL"} {
        set clock_text -
        set root_text -
    } else {
        set clock_text [$clock_net getName]
        set gate [throttle_clock_gate $clock_net]
        set root_text "[[throttle_clock_root $clock_net] getName][expr {$gate eq "NULL" ? ", ungated" : " below [$gate getName]"}]"
    }
    set reset_text -
    if {[$inst findITerm RESET_B] ne "NULL"} {
        set reset_text "[throttle_net_name [throttle_pin_net $inst RESET_B]] ([throttle_reset_name $inst])"
    } elseif {[string match conb_* $kind]} {
        set reset_text "HI on [throttle_net_name [throttle_pin_net $inst HI]]"
    }
    lappend lines [format "%-24s %-8s %-14s %-22s %-48s %-24s %s" $name $cluster $kind $clock_text $root_text $reset_text $role]
}

array set members {}
foreach inst [$db_block getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_} [$inst getName] -> cluster]} {
        lappend members($cluster) $inst
    }
}
lappend lines "" "Spares left" "" [format "%-10s %6s %6s %6s %6s %6s %6s  %s" cluster left of flops clock logic other "free cells by kind"]
set short {}
foreach cluster [lsort [array names members]] {
    set low [throttle_pin_net [$db_block findInst spare_${cluster}_tie] LO]
    unset -nocomplain free_kinds
    array set free_kinds {}
    array set count {flop 0 gate 0 tie 0 clock 0 logic 0 other 0}
    set flops 0
    set left 0
    foreach inst $members($cluster) {
        set kind [throttle_kind $inst]
        if {[string match conb_* $kind] || ![throttle_free $inst $low]} {
            continue
        }
        incr free_kinds($kind)
        incr count([throttle_role $kind])
        incr left
        if {$kind eq "sdfrtp_1"} {
            incr flops
        }
    }
    set total [llength [lmap inst $members($cluster) { expr {[string match conb_* [throttle_kind $inst]] ? [continue] : $inst} }]]
    lappend lines [format "%-10s %6d %6d %6d %6d %6d %6d  %s" $cluster $left $total $flops $count(clock) $count(logic) $count(other) \
        [join [lmap kind [lsort [array names free_kinds]] { format "%s %d" $kind $free_kinds($kind) }] {, }]]
    if {$cluster in $fix(clusters)} {
        set missing {}
        if {$flops < $fix(flops)} {
            lappend missing "$flops sdfrtp_1 of $fix(flops)"
        }
        if {$count(clock) < $fix(buffers)} {
            lappend missing "$count(clock) clock buffers of $fix(buffers)"
        }
        if {$count(logic) < $fix(logic)} {
            lappend missing "$count(logic) gates of $fix(logic)"
        }
        if {[llength $missing]} {
            lappend short [format "%-10s %s" $cluster [join $missing {, }]]
        }
    }
}
lappend lines "" "Regions without a fix of release 1.2's size ($fix(flops) sdfrtp_1, $fix(buffers) clock buffer, $fix(logic) gates)" ""
if {[llength $short]} {
    lappend lines {*}$short
} else {
    lappend lines "none"
}
top_write_text [flow_report_file ledger.rpt] [join $lines \n]\n
puts [join $lines \n]

if {$drc || $antennas || $cells_changed} {
    puts "throttle: $drc checker violations, $antennas antenna violations, $cells_changed cells added or removed"
    exit 1
}
