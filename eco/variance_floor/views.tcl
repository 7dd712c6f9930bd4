# ===========================================================================
# views.tcl  Lane LEF and timing views from the ECO database
# ===========================================================================

# FLOW_VIEW names the view (lef, slow, typ or fast) and FLOW_VIEW_STAGE the
# ECO stage, whose routed wires are extracted for every timing view.
source [file join [file dirname [info script]] .. .. flow gtc_lane setup.tcl]

set view $::env(FLOW_VIEW)
set stage $::env(FLOW_VIEW_STAGE)
set folder [flow_result views]
file mkdir $folder

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

if {$view eq "lef"} {
    read_db [flow_result $stage.odb]
    write_abstract_lef -bloat_occupied_layers [file join $folder $block(name).lef]
    exit
}

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------

# One corner a session, from constraints without a driving cell, as the
# views of release 1.0
set library [dict get $block(corner_libs) $view]
set name [string map [list sky130_fd_sc_hd__ $block(name)_] [file rootname [file tail $library]]]
read_db [flow_result $stage.odb]
read_liberty $library

set ::clock_tree_built 1
read_sdc $block(view_sdc)
source $kit(rc)

extract_parasitics -ext_model_file $block(rc_rules).[dict get $block(corner_rc) $view].calibre
write_spef [file join $folder $name.spef]
read_spef [file join $folder $name.spef]

write_timing_model -library_name $name -cell_name $block(name) [file join $folder $name.lib]
