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

# The floorplan script reads the die's figures from the caller, so the
# outline's own replacement is called in the script's frame. Once the die
# exists the save is wrapped, since the script sources the flow's
# procedures again before it.
rename initialize_floorplan base_3_initialize_floorplan
proc initialize_floorplan {args} {
    uplevel 1 [list base_3_initialize_floorplan {*}$args]
    rename flow_save base_3_flow_save
    proc flow_save {stage} {
        base_3_place_pins $::base_3_pins
        flow_write_pins [flow_report_file pins.rpt]
        base_3_flow_save $stage
    }
}

source flow/gtc_top/floorplan.tcl
