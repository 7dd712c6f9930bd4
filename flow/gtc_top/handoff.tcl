# ===========================================================================
# handoff.tcl  Top abstract and timing views for the parent
# ===========================================================================

# FLOW_VIEW names the view: lef, or a corner (slow, typ or fast) for its
# timing view. FLOW_VIEW_DEF is the final layout, FLOW_VIEW_SPEF the
# corner's parasitics and FLOW_VIEW_OUT the file to write.
source [file join [file dirname [info script]] setup.tcl]

set view $::env(FLOW_VIEW)
set output $::env(FLOW_VIEW_OUT)

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $block(macro_lefs) {
    read_lef $lef
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Every layer in use is blocked over the whole die, as in the lane's
# abstract, so a parent reaches the top only at its edge pins.
if {$view eq "lef"} {
    read_def $::env(FLOW_VIEW_DEF)
    write_abstract_lef -bloat_occupied_layers $output
    exit
}

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------

# One corner a session, since with several loaded every view takes the
# slow clock-to-output. The SRAM has a typical view alone at every corner.
set library [dict get $block(corner_libs) $view]
set name [string map [list sky130_fd_sc_hd__ $block(name)_] [file rootname [file tail $library]]]
read_liberty $library
foreach lib [dict get $block(corner_macro_libs) $view] {
    read_liberty $lib
}
read_def $::env(FLOW_VIEW_DEF)
read_spef $::env(FLOW_VIEW_SPEF)

# The port constraints give every input a driving cell, which the view
# would count into each arc while the parent times its own drivers, so the
# command is set aside while they are read.
set ::clock_tree_built 1
rename ::set_driving_cell ::flow_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $block(sdc)
rename ::set_driving_cell {}
rename ::flow_set_driving_cell ::set_driving_cell

write_timing_model -library_name $name -cell_name $block(name) $output
