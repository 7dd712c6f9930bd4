# ===========================================================================
# check.tcl  Constraint, macro, supply and scan checks of one stage
# ===========================================================================

# FLOW_BLOCK names the block, FLOW_CHECK_STAGE the saved stage and
# FLOW_CHECK_SDC the constraints of the mode to check.
source [file join [file dirname [info script]] $::env(FLOW_BLOCK) setup.tcl]

set stage $::env(FLOW_CHECK_STAGE)
set sdc $::env(FLOW_CHECK_SDC)
set placed [expr {[info exists ::env(FLOW_CHECK_PLACED)] && $::env(FLOW_CHECK_PLACED)}]

read_db [flow_result $stage.odb]
flow_read_timing_libraries

set faults [flow_check_listing]
lappend faults {*}[flow_check_constraint_matches [list read_sdc $sdc]]
source $kit(rc)
estimate_parasitics -placement

lappend faults {*}[flow_check_unconstrained]
lappend faults {*}[flow_check_macros]
lappend faults {*}[flow_check_supplies $placed]
if {[info exists block(scan_inputs)]} {
    lappend faults {*}[scan_check_chains $block(scan_inputs) $block(scan_outputs)]
}

flow_fail_on $faults [flow_report_file $stage.[file rootname [file tail $sdc]].faults]
