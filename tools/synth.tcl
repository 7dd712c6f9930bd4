# ===========================================================================
# synth.tcl  Synthesis of one level for gatesyn
# ===========================================================================

# Arguments: level, result folder and the level's own RTL folder, from the
# project's root. gtc_top reads the lane as a black box.
lassign $argv level out_dir level_rtl
if {$level_rtl eq ""} {
    set level_rtl [expr {$level eq "gtc_top" ? "rtl/top" : "rtl/lane"}]
}
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
source flow/kit.tcl

# The slow cell library comes first because it sets the time unit, and the
# SRAM's typical-only view comes last.
read_liberty $kit(slow_lib)
if {$level eq "gtc_top"} {
    read_liberty $kit(sram_lib)
}

# The technology LEF gives the wires of the process in place of the
# library's wire-load model.
read_lef -tech $kit(tech_lef)
read_lef $kit(cell_lef)
if {$level eq "gtc_top"} {
    read_lef $kit(sram_lef)
}

set_dont_use $kit(synth_dont_use)

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

set sources [list rtl/common/gtc_pkg.sv]
foreach file [lsort [glob rtl/common/*.sv]] {
    if {$file ni $sources} {
        lappend sources $file
    }
}
lappend sources {*}[lsort [glob $level_rtl/*.sv]]
if {$level eq "gtc_top"} {
    lappend sources rtl/lane/gtc_lane.sv
    read_rtl -top $level -blackbox gtc_lane {*}$sources
} else {
    read_rtl -top $level {*}$sources
}

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# Every register of the RTL stays under its own name and polarity, so that
# sign-off's structure check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -auto -cells $kit(clock_gate)

# ---------------------------------------------------------------------------
# Constraints and synthesis
# ---------------------------------------------------------------------------

# The speed grade's constraints folder, constraints/ unless named
set constraints [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "constraints"}]
read_sdc -read_dir /opt/signoff $constraints/${level}_func.sdc

synthesize -stages $out_dir/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
write_netlist $out_dir/$level.v
