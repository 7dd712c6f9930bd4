# ===========================================================================
# picture.tcl  Layout picture of a saved stage
# ===========================================================================

# FLOW_PICTURE_DEF and FLOW_PICTURE_PNG name the layout and the picture.
source [file join [file dirname [info script]] kit.tcl]

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
if {[info exists ::env(FLOW_PICTURE_LEFS)]} {
    foreach lef $::env(FLOW_PICTURE_LEFS) {
        read_lef $lef
    }
}
read_def $::env(FLOW_PICTURE_DEF)

save_image -width 1200 $::env(FLOW_PICTURE_PNG)
