# ===========================================================================
# picture.tcl  Top layout picture without the supply grid
# ===========================================================================

# FLOW_PICTURE_DEF and FLOW_PICTURE_PNG name the layout and the picture,
# and FLOW_PICTURE_LEFS the macros' LEF files.
source [file join [file dirname [info script]] .. kit.tcl]

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $::env(FLOW_PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)

# The grid covers the whole die at this size and would hide the cells.
save_image -width 2000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FLOW_PICTURE_PNG)
