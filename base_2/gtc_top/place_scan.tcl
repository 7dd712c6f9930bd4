# ===========================================================================
# place_scan.tcl  Top spare clusters, then chains stitched by location
# ===========================================================================

source flow/gtc_top/setup.tcl
source [file join [file dirname [info script]] .. spares.tcl]

flow_open 4_1_global

# ---------------------------------------------------------------------------
# Spare clusters
# ---------------------------------------------------------------------------

# Each unit's cluster holds a fix of release 1.2's size (eight flops, a
# clock buffer, 14 gates) with a clock gate, and the merge's holds two,
# since release 1.1's fix there took 48 flops. Half of a cluster's spare
# flops hang on the leaf of its unit's register nearest the cluster, so
# the register unit's are on pclk, and half on the ungated clock above
# that leaf: a unit's registers sit behind several clock gates or none,
# and a spare on the ungated clock can stand in for any of them with a
# mux2 as its enable. The pin channel's clusters
# hold buffers for rebuffering a bus on metal.
set unit_mix {
    sdfrtp_1 8 clkbuf_2 1 sdlclkp_1 1 dlygate4sd3_1 2
    inv_1 2 nand2_1 2 nor2_1 2 and2_1 2 or2_1 2 xor2_1 2 mux2_1 2 a21oi_1 2 o21ai_1 2 buf_4 1 buf_8 1
}
set merge_mix {
    sdfrtp_1 16 clkbuf_2 1 clkbuf_4 1 sdlclkp_1 1 dlygate4sd3_1 4
    inv_1 4 nand2_1 4 nor2_1 4 and2_1 4 or2_1 4 xor2_1 4 mux2_1 4 a21oi_1 4 o21ai_1 4 buf_4 2 buf_8 2
}
set channel_mix {buf_4 2 buf_8 2 inv_1 2 nand2_1 1 nor2_1 1 dlygate4sd3_1 1}

spares_free_rows
set registers [spares_registers]

# The pixel input's data registers sit at the west edge by the pix_
# pins, and its line-buffer control between the tiers, so each has a
# cluster of its own.
set units {
    pixel     {u_pixel_input.write_data*} {}
    linebuf   {u_pixel_input.*} {u_pixel_input.write_data*}
    sequencer {u_row_sequencer.*} {}
    fill      {u_template_fill.*} {}
    writeback {u_writeback_collector.*} {}
    solver    {u_alignment_solver.*} {}
    apb       {u_registers.*} {}
    sync      {u_config_sync.* u_status_sync.* u_core_reset.* u_apb_reset.* u_status_reset.*} {}
}
foreach {name patterns excluded} $units {
    set members {}
    foreach pattern $patterns {
        foreach register [spares_registers $pattern] {
            set kept 1
            foreach other $excluded {
                if {[string match $other [[lindex $register 2] getName]]} {
                    set kept 0
                }
            }
            if {$kept} {
                lappend members $register
            }
        }
    }
    spares_cluster $name {*}[spares_centroid $members] $unit_mix $members 4
}
set merge [spares_registers u_defect_merge.*]
spares_cluster merge {*}[spares_centroid $merge] $merge_mix $merge 8

# Pin channel, over the middle of each lane and in the west passage
# beside u_tb0, halfway between the lane row and the template tier
set lanes [lmap prefix {u_lane0 u_lane1 u_lane2 u_lane3} { top_macro $prefix }]
set templates [lmap prefix {u_tb0 u_tb1 u_tb2 u_tb3} { top_macro $prefix }]
set lane_north [flow_microns [[[lindex $lanes 0] getBBox] yMax]]
set template_south [flow_microns [[[lindex $templates 0] getBBox] yMin]]
set channel_y [expr {($lane_north + $template_south) / 2.0}]
set core_west [flow_microns [[[flow_block] getCoreArea] xMin]]
set passage_east [flow_microns [[[lindex $templates 0] getBBox] xMin]]
set stations [list [expr {($core_west + $passage_east) / 2.0}]]
foreach lane $lanes {
    set box [$lane getBBox]
    lappend stations [expr {([flow_microns [$box xMin]] + [flow_microns [$box xMax]]) / 2.0}]
}
set index 0
foreach x $stations {
    spares_cluster channel$index $x $channel_y $channel_mix $registers
    incr index
}
spares_report [flow_report_file spares.rpt]

# ---------------------------------------------------------------------------
# Revision ties
# ---------------------------------------------------------------------------

# The eight tie cells of the revision field stay as synthesized, beside
# the register unit, where the placer put them next to its read
# multiplexer.
set ties [lsearch -all -inline -glob [lmap inst [[flow_block] getInsts] { $inst getName }] u_registers.g_revision*]
foreach name $ties {
    [[flow_block] findInst $name] setDoNotTouch 1
}
if {[llength $ties] != 8} {
    error "[llength $ties] revision ties found, not 8"
}
puts "revision ties kept: [join $ties {, }]"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Each clock's flops form chains of their own, so no chain changes clock.
scan_stitch $block(clk_scan_inputs) $block(clk_scan_outputs) $block(first_stage) [scan_clock_flops clk]
scan_stitch $block(pclk_scan_inputs) $block(pclk_scan_outputs) $block(first_stage) [scan_clock_flops pclk]
global_connect

set faults [scan_check_chains $block(scan_inputs) $block(scan_outputs)]
flow_fail_on $faults [flow_report_file scan.faults]

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# The timing-driven placement may turn an input's buffer into an
# inverter pair, and the repair may then fold that inverter into logic,
# which left pix_valid meeting a nand2 in run B4. The one buffer or
# inverter that each input meets is held as it is from here on, once the
# chains have taken their scan inputs' buffers. Outputs keep their
# buffers free, since the repair sizes them for slew (run B7).
set held 0
foreach port [[flow_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$port getIoType] ne "INPUT"} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] != 1} {
        continue
    }
    set cell [[lindex $pins 0] getInst]
    if {[regexp {__(clk)?(buf|inv)_[0-9]+$} [[$cell getMaster] getName]]} {
        $cell setDoNotTouch 1
        incr held
    }
}
puts "input buffers held: $held"

flow_save 4_2_scan
