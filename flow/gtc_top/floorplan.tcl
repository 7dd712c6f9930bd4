# ===========================================================================
# floorplan.tcl  Top die, macros, blockages, scan swap, taps and pins
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_read_netlist

# ---------------------------------------------------------------------------
# Measured areas
# ---------------------------------------------------------------------------

set site [[[ord::get_db] findMaster $kit(tap_cell)] getSite]
set site_width [flow_microns [$site getWidth]]
set row_height [flow_microns [$site getHeight]]

set lane_master [[ord::get_db] findMaster $block(lane_cell)]
set lane_width  [flow_microns [$lane_master getWidth]]
set lane_height [flow_microns [$lane_master getHeight]]
set sram_master [[ord::get_db] findMaster $kit(sram_name)]
set sram_width  [flow_microns [$sram_master getWidth]]
set sram_height [flow_microns [$sram_master getHeight]]

set lanes [lmap prefix {u_lane0 u_lane1 u_lane2 u_lane3} { top_macro $prefix }]
set template [lmap prefix {u_tb0 u_tb1 u_tb2 u_tb3} { top_macro $prefix }]
set shared [lmap prefix {u_lb0 u_mr u_lb1} { top_macro $prefix }]
set sram_count [expr {[llength $template] + [llength $shared]}]

array set lane_area {}
foreach line [split [top_read_text $block(lane_area)] \n] {
    if {[llength $line] == 2} {
        set lane_area([lindex $line 0]) [lindex $line 1]
    }
}

array set area [flow_cell_area]
set scan_growth [scan_swap_growth]
set top_cells   [expr {$area(cells) + $scan_growth}]
set lane_cells  [expr {[llength $lanes] * ($lane_area(cell_area) + $lane_area(tap_area))}]
set lane_blocks [expr {[llength $lanes] * $lane_width * $lane_height}]
set srams       [expr {$sram_count * $sram_width * $sram_height}]

# ---------------------------------------------------------------------------
# Die size
# ---------------------------------------------------------------------------

# Taps take the same share of the free core as in the lane, so the core
# that holds everything at the target is
#   core = (cells + lane cells + SRAMs - share · macro outlines) / (target - share)
set tap_share [expr {$lane_area(tap_area) / $lane_area(core_area)}]
set core_target [expr {($top_cells + $lane_cells + $srams - $tap_share * ($lane_blocks + $srams)) / ($block(utilization) - $tap_share)}]

# The die is aspect times as wide as high, with the lane's margins, so
# its height h solves a·h² + b·h + c = 0 with the coefficients below.
set margin_x [expr {$block(margin_sites) * $site_width}]
set margin_y [expr {$block(margin_rows) * $row_height}]
set a $block(aspect)
set b [expr {-(2.0 * $a * $margin_y + 2.0 * $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_guess [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_height [expr {ceil(($die_guess - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set core_width [expr {ceil(($a * $die_height - 2.0 * $margin_x) / $block(width_step)) * $block(width_step)}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set core_area [expr {$core_width * $core_height}]

set derivation [list \
    [format "top cells as synthesized    %12.1f um2" $area(cells)] \
    [format "scan swap growth            %12.1f um2" $scan_growth] \
    [format "top cells with scan         %12.1f um2" $top_cells] \
    [format "lane cells and taps         %12.1f um2  (%d x %.1f + %.1f)" $lane_cells [llength $lanes] $lane_area(cell_area) $lane_area(tap_area)] \
    [format "SRAMs                       %12.1f um2  (%d x %.2f x %.2f)" $srams $sram_count $sram_width $sram_height] \
    [format "lane outlines               %12.1f um2  (%d x %.2f x %.2f)" $lane_blocks [llength $lanes] $lane_width $lane_height] \
    [format "tap share of free core      %12.4f" $tap_share] \
    [format "target utilization          %12.2f" $block(utilization)] \
    [format "core area needed            %12.1f um2" $core_target] \
    [format "core                        %12.2f x %.2f um" $core_width $core_height] \
    [format "die                         %12.2f x %.2f um (ratio %.4f)" $die_width $die_height [expr {$die_width / $die_height}]] \
    [format "utilization at start        %12.1f %%  (lanes by cells, taps estimated)" \
        [expr {100.0 * ($top_cells + $lane_cells + $srams + $tap_share * ($core_area - $lane_blocks - $srams)) / $core_area}]]]
puts [join $derivation \n]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site      [$site getName]
source $kit(tracks)

set core_west  $margin_x
set core_south $margin_y
set core_east  [expr {$margin_x + $core_width}]
set core_north [expr {$margin_y + $core_height}]

# ---------------------------------------------------------------------------
# Tiers
# ---------------------------------------------------------------------------

# The lane row sits on the core's south edge. The template tier keeps at
# least the pin channel above it and the shared tier at least the tier gap
# above that, and each top edge is raised to the next allowed height.
set lane_y [top_snap $core_south $block(lane_step_y)]
set lane_top [expr {$lane_y + $lane_height}]
set template_top [top_tier_top [expr {$lane_top + $block(pin_channel) + $sram_height}] $block(tier_grid) $block(tier_offset)]
set template_y [expr {$template_top - $sram_height}]
set shared_top [top_tier_top [expr {$template_top + $block(tier_gap) + $sram_height}] $block(tier_grid) $block(tier_offset)]
set shared_y [expr {$shared_top - $sram_height}]
if {$shared_top > $core_north} {
    error "the shared tier ends at $shared_top um, above the core's north edge at $core_north um"
}

# Template buffers west to east after the passage, read port south
set x [expr {ceil(($core_west + $block(passage)) / $block(macro_step)) * $block(macro_step)}]
foreach inst $template {
    top_place_macro $inst $x $template_y MX
    set x [expr {ceil(($x + $sram_width + $block(sram_gap)) / $block(macro_step)) * $block(macro_step)}]
}
set template_east [lindex [top_box [lindex $template end]] 2]
if {$template_east > $core_east} {
    error "the template tier ends at $template_east um, beyond the core's east edge"
}

# ---------------------------------------------------------------------------
# Lane row
# ---------------------------------------------------------------------------

# The lane pitch is smaller than the SRAM pitch, so the row is centred
# under the template buffers' read ports, and each buffer then takes the
# mirror (MX or R180) that brings its read port nearer its own lane.
set lane_channel [expr {floor($block(lane_channel) / $block(lane_step_x)) * $block(lane_step_x)}]
set row_width [expr {[llength $lanes] * $lane_width + ([llength $lanes] - 1) * $lane_channel}]
proc lane_row_west {} {
    set sum 0.0
    foreach inst $::template {
        set sum [expr {$sum + [lindex [top_pin_center $inst dout1*] 0]}]
    }
    set center [expr {$sum / [llength $::template]}]
    return [top_snap [expr {$center - $::row_width / 2.0}] $::block(lane_step_x)]
}

set row_west [lane_row_west]
set index 0
foreach inst $template {
    set lane_center [expr {$row_west + $index * ($lane_width + $lane_channel) + $lane_width / 2.0}]
    lassign [top_box $inst] x
    set best MX
    set best_offset Inf
    foreach orient {MX R180} {
        top_place_macro $inst $x $template_y $orient
        set offset [expr {abs([lindex [top_pin_center $inst dout1*] 0] - $lane_center)}]
        if {$offset < $best_offset} {
            set best $orient
            set best_offset $offset
        }
    }
    top_place_macro $inst $x $template_y $best
    incr index
}

set row_west [lane_row_west]
if {$row_west < $core_west || $row_west + $row_width > $core_east} {
    error "the lane row does not fit the core"
}
set x $row_west
foreach inst $lanes {
    top_place_macro $inst $x $lane_y R0
    set x [expr {$x + $lane_width + $lane_channel}]
}

# ---------------------------------------------------------------------------
# Shared tier
# ---------------------------------------------------------------------------

# Line buffers and the median reference feed every lane, so the tier is
# centred over the template tier, mirrored the same way.
set template_west [lindex [top_box [lindex $template 0]] 0]
set shared_width [expr {[llength $shared] * $sram_width + ([llength $shared] - 1) * $block(sram_gap)}]
set x [expr {ceil((($template_west + $template_east - $shared_width) / 2.0) / $block(macro_step)) * $block(macro_step)}]
foreach inst $shared {
    top_place_macro $inst $x $shared_y MX
    set x [expr {ceil(($x + $sram_width + $block(sram_gap)) / $block(macro_step)) * $block(macro_step)}]
}

set placements [list [format "%-10s %-5s %9s %9s %9s %9s %10s" macro orient x y "x east" "y north" "read x"]]
foreach inst [concat $lanes $template $shared] {
    set read --
    if {[[$inst getMaster] getName] eq $kit(sram_name)} {
        set read [format %.1f [lindex [top_pin_center $inst dout1*] 0]]
    }
    lappend placements [format "%-10s %-5s %9.2f %9.2f %9.2f %9.2f %10s" [top_short_name $inst] [$inst getOrient] {*}[top_box $inst] $read]
}
puts [join $placements \n]

# ---------------------------------------------------------------------------
# Blockages
# ---------------------------------------------------------------------------

# The placer fills the gaps between SRAMs with logic, and global routing
# then overflows at their mouths. Soft blockages keep the placer out and
# leave room for repair buffers.
foreach tier [list $template $shared] {
    foreach west [lrange $tier 0 end-1] east [lrange $tier 1 end] {
        lassign [top_box $west] - y1 x1 y2
        top_blockage [list $x1 $y1 [lindex [top_box $east] 0] $y2] 1
    }
}

# The repair's inverter pairs on routes that turn round the template
# tier's north-west corner piled up against it, and met2 at the mouth of
# the west passage overflowed by one track (run T5). The rows stop short
# of that corner, so that they land a few rows away. A blockage would
# cover the taps.
lassign [top_box [lindex $template 0]] x1 - - y2
top_cut_rows [list [expr {$x1 - $block(mouth)}] [expr {$y2 - $block(mouth)}] $x1 $y2]

top_block_slivers $block(halo) $block(tap_distance)

# ---------------------------------------------------------------------------
# Scan flops and taps
# ---------------------------------------------------------------------------

scan_swap $block(scan_enable)

# Row pieces shorter than the tap distance are dropped, so no tap or cell
# is left in a sliver.
tapcell \
    -distance       $block(tap_distance) \
    -tapcell_master $kit(tap_cell) \
    -halo_width_x   $block(halo) \
    -halo_width_y   $block(pin_halo) \
    -row_min_width  $block(tap_distance)

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

array set placed [flow_cell_area]
set plan [expr {100.0 * ($placed(cells) + $placed(taps) + $lane_cells + $srams) / $core_area}]
set outline [expr {100.0 * ($placed(cells) + $placed(taps) + $lane_blocks + $srams) / $core_area}]
set figures [list \
    [format "top cells after scan swap   %12.1f um2" $placed(cells)] \
    [format "top taps                    %12.1f um2" $placed(taps)] \
    [format "utilization, lanes by cells %12.1f %%" $plan] \
    [format "utilization, lane outlines  %12.1f %%" $outline]]
puts [join $figures \n]
top_write_text [flow_report_file floorplan.rpt] [join [concat $derivation $figures [list ""] $placements] \n]\n

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# West edge, south to north: the writeback beside the lane row, the
# template fetch beside the tiers and the pixel stream beside the north
# band, each next to the logic that takes it
set fsw {}
set fsr {}
set pix {}
foreach pattern {fsw_data* fsw_valid fsw_ready} { lappend fsw {*}[flow_bus_ports $pattern] }
foreach pattern {fsr_data* fsr_valid fsr_ready fsr_restart} { lappend fsr {*}[flow_bus_ports $pattern] }
foreach pattern {pix_data* pix_sol pix_sof pix_valid pix_ready} { lappend pix {*}[flow_bus_ports $pattern] }
top_place_pin_group west $block(side_layer) $fsw $core_south $lane_top $block(pin_clearance)
top_place_pin_group west $block(side_layer) $fsr $template_y $shared_y $block(pin_clearance)
top_place_pin_group west $block(side_layer) $pix $shared_top $core_north $block(pin_clearance)

# East edge, beside the merge in the south-east
set dr {}
foreach pattern {dr_data* dr_valid dr_ready} { lappend dr {*}[flow_bus_ports $pattern] }
top_place_pin_group east $block(side_layer) $dr $core_south $lane_top $block(pin_clearance)

# South edge, east of the lane row, with pclk amid the APB pins
set apb {}
foreach pattern {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* presetn pclk apb_prdata* apb_pready apb_pslverr} {
    lappend apb {*}[flow_bus_ports $pattern]
}
set row_east [expr {$row_west + $row_width}]
top_place_pin_group south $block(end_layer) $apb $row_east $core_east $block(pin_clearance)

# North edge, with clk at its middle and the scan and test pins either side
set north_west [concat [list rst_n scan_en test_mode] [flow_bus_ports scan_in*]]
set north_east [flow_bus_ports scan_out*]
top_place_pins_around north $block(end_layer) $north_west clk $north_east [expr {$die_width / 2.0}] $block(north_step)

set placed_ports [concat $fsw $fsr $pix $dr $apb $north_west clk $north_east]
foreach port [flow_bus_ports *] {
    if {$port ni $placed_ports} {
        error "port $port has no place in the pin plan"
    }
}
flow_write_pins [flow_report_file pins.rpt]

flow_save 2_floorplan
