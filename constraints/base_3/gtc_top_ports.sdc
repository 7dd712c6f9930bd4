# ===========================================================================
# gtc_top_ports.sdc  Top margins, environment, budgets and crossings at 83.33 MHz
# ===========================================================================

# ---------------------------------------------------------------------------
# Margins
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 0.4  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its own delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ---------------------------------------------------------------------------
# Environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The SRAM's Liberty limits its address and mask inputs to 0.04 ns, which
# no cell meets at the slow corner. The layout reads a copy without that
# limit, and this design limit holds those pins, with all others, instead.
set_max_transition 1.0 [current_design]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

proc top_bits {bus first count} {
    set bits {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend bits [get_ports "$bus\[$bit\]"]
    }
    return $bits
}

proc top_budget {clock ports delay} {
    set inputs  [get_ports -quiet -filter "direction == input"  $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $delay $inputs
        set_input_delay {*}$clock -min 0.0    $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $delay $outputs
        set_output_delay {*}$clock -min 0.0    $outputs
    }
}

# Scan chain 19 runs on pclk, every other chain on clk.
set core_scan [concat [top_bits scan_in 0 19] [top_bits scan_out 0 19]]
set apb_scan  [get_ports {scan_in[19] scan_out[19]}]

# The resets and the scan enable are bounded under Crossings instead.
if {$mode eq "shift"} {
    top_budget $core_clock [concat [get_ports {pix_* fsr_* fsw_* dr_* test_mode}] $core_scan] 16.0
    top_budget $apb_clock  [concat [get_ports apb_*] $apb_scan] 16.0
} else {
    top_budget $core_clock [get_ports pix_*]         5.3
    top_budget $core_clock [get_ports {fsr_* fsw_*}] 8.7
    top_budget $core_clock [get_ports dr_*]          6.0
    top_budget $apb_clock  [get_ports apb_*]         18.0
    top_budget $core_clock [concat [get_ports test_mode] $core_scan] 6.0
    top_budget $apb_clock  $apb_scan 6.0
}

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# pclk and clk are asynchronous. Configuration and status cross through
# a request and acknowledge handshake, each side synchronized by two flops,
# with the data word held stable while it is sampled. The data path is
# bounded to one core period so the word settles before it is sampled.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Across the asynchronous boundary hold has no meaning, since the
# synchronizers take the word only once it has settled.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Both resets are asserted asynchronously and released through a
# two-stage synchronizer in their own domain, and the scan enable reaches
# the registers of both clocks. In function all three are bounded from the
# pin to half the core period, the part of the period that their port
# budget of 6.0 ns leaves inside. In shift the tester holds the resets
# while the registers shift, and test mode takes them past the
# synchronizers to every register, so the bound is the core period, well
# inside the 24 ns that the shift budget leaves. Their input delay counts
# from the clock's source edge with nothing outside, because a delay
# against the mean clock arrival would add the tree's latency to a bound
# that ignores clock latency.
set asynchronous [get_ports {rst_n presetn scan_en}]
set_input_delay 0.0 -clock clk  [get_ports {rst_n scan_en}]
set_input_delay 0.0 -clock pclk [get_ports presetn]
if {$mode eq "shift"} {
    set_max_delay 12.0 -ignore_clock_latency -from $asynchronous
} else {
    set_max_delay 6.0 -ignore_clock_latency -from $asynchronous
}

# These pins have no hold relation to any clock edge, for the same reason.
set_false_path -hold -from $asynchronous
