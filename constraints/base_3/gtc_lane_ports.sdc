# ===========================================================================
# gtc_lane_ports.sdc  Lane margins, environment and port budgets at 83.33 MHz
# ===========================================================================

# ---------------------------------------------------------------------------
# Margins
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 0.4  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------------------
# Environment
# ---------------------------------------------------------------------------

# The timing views leave the driver out, because a view counts its delay
# into every arc and the top times its own drivers at these pins.
if {$mode ne "view"} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# The top holds every net to 1.0 ns, and a lane output's slew reaches the
# top's first cell. The halo outputs left the lane at up to 1.2 ns, with
# their port buffers driving 0.1 pF inside it, and the top's repair hung
# buffers on them in the pin channel, 260 um away, because the channel
# between the lanes has no rows (run T6).
set_max_transition 1.0 [current_design]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Each bus has a latest and an earliest time, counted from the mean clock
# arrival at the lane's registers. The figures are release 2.0's, taken
# to 12.0 ns as the integration notes' budget table derives them: times
# set by wires and gates keep their figure in ns, times set by the clock
# edges follow the period, and the feedthrough split is re-derived from
# the measured segments. Outputs keep an earliest time of 0, since a lane
# output never changes before the clock edge.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc lane_bits {bus first count} {
    set bits {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend bits [get_ports "$bus\[$bit\]"]
    }
    return $bits
}

proc lane_input {ports latest {earliest 0.0}} {
    set_input_delay {*}$::outside -max $latest   $ports
    set_input_delay {*}$::outside -min $earliest $ports
}

proc lane_output {ports latest} {
    set_output_delay {*}$::outside -max $latest $ports
    set_output_delay {*}$::outside -min 0.0     $ports
}

set core_period  12.0
set setup_margin 0.4
set source_time  2.0

# One crossing is three kept repeaters and the port buffers over the
# lane's width. Source 2.0 ns and crossing 1.4 ns leave slot 3 of fte_
# 4.9 ns of destination with 0.5 ns of margin, where the merge's count
# needs 4.6 ns.
set crossing     1.4

# Template, line-buffer and reference bytes come straight from SRAM read
# ports, whose data follows the falling clock edge, plus the wire from the
# template tier. Their valid and line-start bits and the line buffers'
# select come from top registers, which set the earliest times of tr_ and
# px_lb_, and px_mr takes that of px_lb_ although its bytes come later.
# The budgets are release 2.0's less the 0.667 ns by which the falling
# edge moves at 12.0 ns. In shift mode the falling edge lies at 20 ns.
if {$mode eq "shift"} {
    set sram_late 20.0
} else {
    set sram_late 0.0
}
lane_input [get_ports {tr_*}]     [expr {$sram_late + 8.63}] 0.2
lane_input [get_ports {px_lb_*}]  [expr {$sram_late + 9.43}] 0.45
lane_input [get_ports {px_mr[*]}] [expr {$sram_late + 9.33}] 0.45

# Top registers across the pin channel; the live pixel and configuration
# registers sit at the west edge and reach lane 3 or lane 0 last
lane_input [get_ports {px_live_*}] 6.6 0.4
lane_input [get_ports {px_pr_*}]   5.0 0.05
lane_input [get_ports {al_*}]      4.3 0.2
lane_input [get_ports {cf_*}]      5.9 0.15
lane_input [get_ports {hold}]      3.9 0.1
# The core reset reaches lanes 0 and 1 0.21 ns after release 2.0's 6.5 ns
# once the top's clock tree is built (run F1), and the lane's reset tree
# needs far less than the 4.4 ns that 7.2 ns leaves inside.
lane_input [get_ports {rst_n}]     7.2 0.3

# Lane registers, keeping the source time for the clock-to-output and the
# wire to the pin
set register_out [expr {$core_period - $setup_margin - $source_time}]
# The score beats keep release 2.0's 1.533 ns inside the lane.
lane_output [get_ports {sc_*}] 10.067
lane_output [concat [lane_bits ftw_out_data 0 32] [get_ports {ftw_out_valid[0]}]] $register_out
lane_output [concat [lane_bits fte_out_data 0 31] [get_ports {fte_out_valid[0]}]] $register_out

# Halo registers of neighbouring lanes, half a cycle on each side of the
# 20 um channel
lane_input  [get_ports {hx_w_in_*}]   6.0 0.1
lane_input  [get_ports {hx_e_in_*}]   6.0 0.0
lane_output [get_ports {hx_w_out_* hx_e_out_*}] 6.0

# Feedthrough slot k has crossed k lanes when it enters, so it arrives after
# the source time and k crossings. Its output delay leaves this lane exactly
# one crossing after the setup margin. The earliest arrivals were 0.11,
# 0.42 and 0.77 ns for ftw_ and 0.16, 0.53 and 0.83 ns for fte_.
set ftw_earliest {0.0 0.3 0.65}
set fte_earliest {0.05 0.4 0.7}
for {set slot 0} {$slot < 3} {incr slot} {
    set arrival  [expr {$source_time + $slot * $crossing}]
    set required [expr {$core_period - $setup_margin - $crossing - $arrival}]
    lane_input  [concat [lane_bits ftw_in_data [expr {32 * $slot}] 32] [get_ports "ftw_in_valid\[$slot\]"]] \
        $arrival [lindex $ftw_earliest $slot]
    lane_output [concat [lane_bits ftw_out_data [expr {32 * ($slot + 1)}] 32] [get_ports "ftw_out_valid\[[expr {$slot + 1}]\]"]] $required
    lane_input  [concat [lane_bits fte_in_data [expr {31 * $slot}] 31] [get_ports "fte_in_valid\[$slot\]"]] \
        $arrival [lindex $fte_earliest $slot]
    lane_output [concat [lane_bits fte_out_data [expr {31 * ($slot + 1)}] 31] [get_ports "fte_out_valid\[[expr {$slot + 1}]\]"]] $required
}

# Scan and test pins come from the top's north edge, whose own budget is
# 6.0 ns in function and 16 ns in shift, plus 1.333 ns of wire down to
# the lane row and 2.5 ns more for scan data, as release 2.0 measured.
if {$mode eq "shift"} {
    set test_time 17.5
} else {
    set test_time 7.333
}
lane_input  [get_ports {scan_en test_mode}] $test_time
lane_input  [get_ports {scan_in[*]}]        [expr {$test_time + 2.5}] 0.2
lane_output [get_ports {scan_out[*]}]       [expr {$test_time + 2.5}]
