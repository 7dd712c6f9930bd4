# ===========================================================================
# abstract.tcl  Lane LEF and timing views for the top
# ===========================================================================

# FLOW_VIEW names the view: lef, or a corner (slow, typ or fast) for its
# timing view. FLOW_VIEW_STAGE can name an earlier stage than the final
# one, so the top can start before the lane is routed.
source [file join [file dirname [info script]] setup.tcl]

set view $::env(FLOW_VIEW)
set stage [expr {[info exists ::env(FLOW_VIEW_STAGE)] ? $::env(FLOW_VIEW_STAGE) : "7_final"}]
set folder [flow_result [expr {$stage eq "7_final" ? "views" : "views_$stage"}]]
file mkdir $folder

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Every layer that the lane uses is blocked over the whole die, so the top
# routes over it on met5 alone and reaches the pins at the edges.
if {$view eq "lef"} {
    read_db [flow_result $stage.odb]
    write_abstract_lef -bloat_occupied_layers [file join $folder $block(name).lef]
    exit
}

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------

# Each view is written in a session with its own corner alone, since with
# several loaded every view takes the slow clock-to-output. The view's
# constraints set no driving cell, because the view would count its delay
# into every arc and the top times its own drivers.
set library [dict get $block(corner_libs) $view]
set name [string map [list sky130_fd_sc_hd__ $block(name)_] [file rootname [file tail $library]]]
read_db [flow_result $stage.odb]
read_liberty $library

# Stages before the tree have ideal clocks, and stages before the detailed
# route have estimated wires.
set placed {2_floorplan 3_pdn 4_1_global 4_2_scan 4_3_repair 4_4_detail}
set ::clock_tree_built [expr {$stage ni $placed}]
read_sdc $block(view_sdc)
source $kit(rc)

if {$stage in {6_2_route 7_final}} {
    extract_parasitics -ext_model_file $block(rc_rules).[dict get $block(corner_rc) $view].calibre
    write_spef [file join $folder $name.spef]
    read_spef [file join $folder $name.spef]
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name $name -cell_name $block(name) [file join $folder $name.lib]
