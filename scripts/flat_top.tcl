# ===========================================================================
# flat_top.tcl  Top netlist and estimated wires for flat timing
# ===========================================================================

# FLAT_TOP_DEF names the top's saved stage, FLAT_LANE_LEF the lane's
# abstract, and FLAT_TOP_NETLIST and FLAT_TOP_ESTIMATE the two results.
source [file join [file dirname [info script]] .. flow kit.tcl]

set top(def)      $::env(FLAT_TOP_DEF)
set top(lane_lef) $::env(FLAT_LANE_LEF)
set top(netlist)  $::env(FLAT_TOP_NETLIST)
set top(estimate) $::env(FLAT_TOP_ESTIMATE)

foreach path [list $top(def) $top(lane_lef)] {
    if {![file exists $path]} {
        puts "FAIL $path is missing"
        exit 1
    }
}
file mkdir [file dirname $top(netlist)] [file dirname $top(estimate)]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
read_lef $top(lane_lef)

# The wire values of the kit are given in the units of the first Liberty
# file, so a library is read before them. Without one, the capacitances
# came out a million times too large.
read_liberty $kit(slow_lib)
read_liberty $kit(sram_lib)

read_def $top(def)

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

# Taps and fill have no timing view, so they are left out of the netlist.
write_verilog -remove_cells [concat $kit(tap_cell) $kit(fill_cells)] $top(netlist)

source $kit(rc)
estimate_parasitics -placement -spef_file $top(estimate)

if {![file exists $top(estimate)]} {
    puts "FAIL no estimated wires were written"
    exit 1
}
puts "top netlist $top(netlist), estimated wires $top(estimate)"
