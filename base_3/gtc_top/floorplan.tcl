# ===========================================================================
# floorplan.tcl  Top floorplan of release 3.0 with release 2.0's pins
# ===========================================================================

# The die is release 2.0's, fixed as 2.0 fixes it. The 3.0 lane is larger,
# so release 1.0's script places the lane row and the tiers afresh, and
# the pins that it would move with them are put back where release 2.0
# has them, from 2.0's pin report, before the floorplan is saved.
source [file join [file dirname [info script]] .. .. base_2 outline.tcl]
base_2_fix_outline gtc_top

set base_3_pins [expr {[info exists ::env(BASE_3_PINS)] ? $::env(BASE_3_PINS) : "build/base_2/gtc_top/reports/pins.rpt"}]

proc base_3_place_pins {file} {
    set die [[flow_block] getDieArea]
    set west  [flow_microns [$die xMin]]
    set east  [flow_microns [$die xMax]]
    set south [flow_microns [$die yMin]]
    set north [flow_microns [$die yMax]]
    set depth 1.0
    set count 0

    set channel [open $file r]
    gets $channel
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 4} {
            continue
        }
        lassign $line port layer x y
        if {[[flow_block] findBTerm $port] eq "NULL"} {
            error "release 2.0's port $port is not a port of the 3.0 top"
        }
        if {abs($x - $west) < $depth || abs($x - $east) < $depth} {
            set size [list $depth [flow_layer_width $layer]]
        } elseif {abs($y - $south) < $depth || abs($y - $north) < $depth} {
            set size [list [flow_layer_width $layer] $depth]
        } else {
            error "release 2.0's pin $port at $x $y is on no edge"
        }
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
        incr count
    }
    close $channel

    set ports [llength [flow_bus_ports *]]
    if {$count != $ports} {
        error "release 2.0's pin report holds $count pins for $ports ports"
    }
    puts "pins placed from $file: $count"
}

# The alignment solver settled in the pin channel above lane 2, among the
# buses from the template tier to the lanes, and global routing overflowed
# there by up to four tracks (runs F6 and F7). A soft blockage over the
# channel keeps the placer's first cells out of it and leaves its rows to
# the repair's buffers, as between the SRAMs. Without it the channel
# overflowed by seven tracks even with the wider tiers (run F11).
proc base_3_clear_pin_channel {} {
    set south 0.0
    set west Inf
    set east 0.0
    foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
        lassign [top_box [top_macro $name]] x1 - x2 y2
        set south [expr {max($south, $y2)}]
        set west [expr {min($west, $x1)}]
        set east [expr {max($east, $x2)}]
    }
    set north Inf
    foreach name {u_tb0 u_tb1 u_tb2 u_tb3} {
        set north [expr {min($north, [lindex [top_box [top_macro $name]] 1])}]
    }
    if {$north <= $south} {
        error "no pin channel lies between the lane row and the template tier"
    }
    top_blockage [list $west $south $east $north] 1
    puts [format "pin channel blocked for global placement: %.2f %.2f %.2f %.2f" $west $south $east $north]
}

# The floorplan script reads the die's figures from the caller, so the
# outline's own replacement is called in the script's frame. Once the die
# exists the save is wrapped, since the script sources the flow's
# procedures again before it.
# At 12.0 ns the repair puts more buffers between the macros, and global
# routing overflowed in the tier gap, the pin channel and the gaps between
# the SRAMs (runs F6 to F10). The die keeps 121 um free above the shared
# tier, so the tier gap grows from 120 to 180 um and the pin channel from
# 170 to 200 um, and the SRAMs stand 100 um apart instead of 60.
set base_3_tier_gap    180.0
set base_3_pin_channel 200.0
set base_3_sram_gap    100.0

rename initialize_floorplan base_3_initialize_floorplan
proc initialize_floorplan {args} {
    uplevel 1 [list base_3_initialize_floorplan {*}$args]
    set ::block(tier_gap) $::base_3_tier_gap
    set ::block(pin_channel) $::base_3_pin_channel
    set ::block(sram_gap) $::base_3_sram_gap
    puts "tier gap $::block(tier_gap) um, pin channel $::block(pin_channel) um"

    # Release 2.0's pins replace the script's pin plan, whose west groups
    # follow the tiers and no longer fit once the tiers move up.
    proc top_place_pin_group {args} {}
    proc top_place_pins_around {args} {}
    rename flow_save base_3_flow_save
    proc flow_save {stage} {
        base_3_place_pins $::base_3_pins
        base_3_clear_pin_channel
        flow_write_pins [flow_report_file pins.rpt]
        base_3_flow_save $stage
    }
}

source flow/gtc_top/floorplan.tcl
