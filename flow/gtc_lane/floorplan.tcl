# ===========================================================================
# floorplan.tcl  Lane die, rows, scan swap, taps and pins
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_read_netlist

# ---------------------------------------------------------------------------
# Die size
# ---------------------------------------------------------------------------

set site [[[ord::get_db] findMaster $kit(tap_cell)] getSite]
set site_width [flow_microns [$site getWidth]]
set row_height [flow_microns [$site getHeight]]

array set area [flow_cell_area]
set scan_growth [scan_swap_growth]
set cell_area [expr {$area(cells) + $scan_growth}]
set core_target [expr {$cell_area / $block(utilization)}]
set core_width [expr {ceil(sqrt($core_target) / $block(width_step)) * $block(width_step)}]
set core_height [expr {ceil($core_target / $core_width / $row_height) * $row_height}]
set margin_x [expr {$block(margin_sites) * $site_width}]
set margin_y [expr {$block(margin_rows) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set derivation [list \
    [format "synthesized cell area    %10.1f um2" $area(cells)] \
    [format "scan swap growth         %10.1f um2" $scan_growth] \
    [format "cell area with scan      %10.1f um2" $cell_area] \
    [format "target utilization       %10.2f" $block(utilization)] \
    [format "core area needed         %10.1f um2" $core_target] \
    [format "core                     %10.2f x %.2f um" $core_width $core_height] \
    [format "die                      %10.2f x %.2f um" $die_width $die_height] \
    [format "utilization at start     %10.1f %%" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]]
puts [join $derivation \n]
set channel [open [flow_report_file floorplan.rpt] w]
puts $channel [join $derivation \n]
close $channel

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site      [$site getName]
source $kit(tracks)

# ---------------------------------------------------------------------------
# Scan flops and taps
# ---------------------------------------------------------------------------

scan_swap $block(scan_enable)

set ::env(TAP_CELL_NAME) $kit(tap_cell)
source $kit(taps)

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# North edge, west to east in the order of the data flow
set north {}
foreach pattern {clk rst_n scan_en test_mode scan_in* scan_out* hold px_live_* px_lb_* px_mr* px_pr_* tr_* al_* cf_* sc_*} {
    lappend north {*}[flow_bus_ports $pattern]
}

# West and east edges share one list of heights. A feedthrough slot's in
# pin on one edge and out pin on the other sit at the same height, so the
# neighbours join straight across the channel, and the bits of the four
# slots alternate so each bit moves up one place as it crosses the lane.
# Halo pins face their partners on the neighbour in the same way.
set west {}
set east {}
for {set bit 0} {$bit < 32} {incr bit} {
    for {set slot 0} {$slot < 4} {incr slot} {
        if {$bit < 31} {
            set suffix "data\[[expr {31 * $slot + $bit}]\]"
        } else {
            set suffix "valid\[$slot\]"
        }
        lappend west [expr {$slot < 3 ? "fte_in_$suffix" : ""}]
        lappend east fte_out_$suffix
    }
}
foreach suffix {data[0] data[1] data[2] data[3] data[4] data[5] data[6] data[7] valid} {
    lappend west hx_w_out_$suffix hx_w_in_$suffix
    lappend east hx_e_in_$suffix hx_e_out_$suffix
}
for {set bit 0} {$bit < 33} {incr bit} {
    for {set slot 0} {$slot < 4} {incr slot} {
        if {$bit < 32} {
            set suffix "data\[[expr {32 * $slot + $bit}]\]"
        } else {
            set suffix "valid\[$slot\]"
        }
        lappend west ftw_out_$suffix
        lappend east [expr {$slot < 3 ? "ftw_in_$suffix" : ""}]
    }
}

# First track and step for a row of pins centred on an edge. The pins keep
# clear of the corners by the pin margin, or by 5 um where the edge is too
# short for a free track between neighbours.
proc lane_spread {layer count} {
    set tracks [flow_track_grid $layer]
    foreach margin [list $::block(pin_margin) 5.0] {
        set first 0
        while {[lindex $tracks $first] < $margin} {
            incr first
        }
        set last [expr {[llength $tracks] - 1}]
        while {[lindex $tracks $last] > [lindex $tracks end] - $margin} {
            incr last -1
        }
        set step [expr {($last - $first) / max(1, $count - 1)}]
        if {$step >= 2} {
            break
        }
    }
    if {$step < 1} {
        error "$count pins do not fit on one edge in $layer"
    }
    set start [expr {$first + ($last - $first - $step * ($count - 1)) / 2}]
    return [list $start $step]
}

set placed_ports [concat $north $west $east]
foreach port [flow_bus_ports *] {
    if {$port ni $placed_ports} {
        error "port $port has no place in the pin plan"
    }
}

lassign [lane_spread $block(north_layer) [llength $north]] start step
flow_place_edge_pins north $block(north_layer) $north $start $step
lassign [lane_spread $block(side_layer) [llength $west]] start step
flow_place_edge_pins west $block(side_layer) $west $start $step
flow_place_edge_pins east $block(side_layer) $east $start $step
flow_write_pins [flow_report_file pins.rpt]

flow_save 2_floorplan
