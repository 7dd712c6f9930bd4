# ===========================================================================
# check.tcl  Release 2.0's stage check: 1.0's, with a wider chain walk
# ===========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl

# Release 1.0's chain walk passes buffers, inverters and delay cells by
# name, and its list lacks the low-power clock inverters (clkinvlp) that
# the repair put on a 2.0 chain. Here every cell with one signal input
# and one signal output passes, counted as an inversion where its name
# says inverter (inv, clkinv, clkinvlp, bufinv).
proc scan_reach {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inversions]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inversions]
                continue
            }
            set inputs 0
            set outputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    incr inputs
                } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend outputs [$pin getNet]
                }
            }
            set master [$inst getMaster]
            if {$inputs == 1 && [llength $outputs] == 1 && ![$master isSequential] && ![$master isBlock]} {
                set inverting [regexp {__(clk)?inv|__bufinv} [$master getName]]
                lappend nets [lindex $outputs 0] [expr {$inversions + $inverting}]
            }
        }
    }
    return $found
}

# ---------------------------------------------------------------------------
# Checks of the stage, as release 1.0's
# ---------------------------------------------------------------------------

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
