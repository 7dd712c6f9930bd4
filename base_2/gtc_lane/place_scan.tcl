# ===========================================================================
# place_scan.tcl  Lane spare clusters, then chains stitched by location
# ===========================================================================

source flow/gtc_lane/setup.tcl
source [file join [file dirname [info script]] .. spares.tcl]

flow_open 4_1_global

# ---------------------------------------------------------------------------
# Spare clusters
# ---------------------------------------------------------------------------

# The lane's utilization band leaves room for about 1,300 um2 of spares,
# so the grid clusters are small and one larger cluster beside the detect
# unit's test step holds a fix of release 1.2's size. That fix took eight
# flops, a clock buffer and 14 gates of the full library; from two-input
# spares, its compare of an 8-bit value with a carry in and an OR of 16
# bits takes an xor2 and a mux2 a bit and about 16 NAND or NOR gates.
set grid_mix {sdfrtp_1 1 inv_1 1 nand2_1 1 nor2_1 1 a21oi_1 1 o21ai_1 1 mux2_1 1}
set test_mix {
    sdfrtp_1 8 clkbuf_4 1 clkbuf_2 1 sdlclkp_1 1 dlygate4sd3_1 2
    xor2_1 8 mux2_1 8 nand2_1 8 nor2_1 8 inv_1 4 and2_1 2 or2_1 2 a21oi_1 2 o21ai_1 2
}

spares_free_rows
set registers [spares_registers]

# A 3 x 3 grid over the core puts every point within about 108 um of a
# cluster, and the registers lie nearer.
set core [[flow_block] getCoreArea]
set x0 [flow_microns [$core xMin]]
set y0 [flow_microns [$core yMin]]
set width [expr {[flow_microns [$core xMax]] - $x0}]
set height [expr {[flow_microns [$core yMax]] - $y0}]
set index 0
foreach row {0 1 2} {
    foreach column {0 1 2} {
        set mix $grid_mix
        if {$index % 2 == 0} {
            lappend mix xor2_1 1
        } else {
            lappend mix buf_4 1
        }
        if {$index == 2 || $index == 6} {
            lappend mix dlygate4sd3_1 1 sdlclkp_1 1
        }
        if {$index == 4} {
            lappend mix clkbuf_2 1
        }
        spares_cluster g$row$column [expr {$x0 + (2 * $column + 1) * $width / 6.0}] \
            [expr {$y0 + (2 * $row + 1) * $height / 6.0}] $mix $registers
        incr index
    }
}

# The test cluster's flops hang on the test step's own gated leaf, like
# the registers that a fix there would replace.
set test_registers [spares_registers u_detect.test_*]
spares_cluster test {*}[spares_centroid $test_registers] $test_mix $test_registers
spares_report [flow_report_file spares.rpt]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

scan_stitch $block(scan_inputs) $block(scan_outputs) $block(first_stage)
global_connect

set faults [scan_check_chains $block(scan_inputs) $block(scan_outputs)]
flow_fail_on $faults [flow_report_file scan.faults]

flow_save 4_2_scan
