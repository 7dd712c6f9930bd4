# ===========================================================================
# antenna_check.tcl  Antenna check of a routed stage from its DEF
# ===========================================================================

# FLOW_ANTENNA_DEF names the routed layout, FLOW_ANTENNA_LEFS the macros'
# LEF files and FLOW_ANTENNA_REPORT the report, and FLOW_ANTENNA_FAIL makes
# a violation fail the run. The layout tool's own check forms the partial
# areas at macro pins otherwise and passed a net that this check fails.
source [file join [file dirname [info script]] .. kit.tcl]

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $::env(FLOW_ANTENNA_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_ANTENNA_DEF)

# The report names each net and pin that breaks a rule, and stays empty
# when none does.
set report $::env(FLOW_ANTENNA_REPORT)
file delete $report
set violations [check_antennas -report_file $report]
if {![file exists $report]} {
    close [open $report w]
}
puts "antenna violations: $violations"
if {$violations > 0 && [info exists ::env(FLOW_ANTENNA_FAIL)]} {
    exit 1
}
