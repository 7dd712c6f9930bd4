# ===========================================================================
# place_global.tcl  Lane repeaters, port buffers and global placement
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_open 3_pdn

# ---------------------------------------------------------------------------
# Crossing repeaters
# ---------------------------------------------------------------------------

# Three repeaters carry each feedthrough bit: one in a band at the input's
# edge, one in the middle and one at the output's edge.
flow_place_feedthroughs [flow_bus_ports ftw_in_*] *u_ftw_rep_* $block(band_inset)
flow_place_feedthroughs [flow_bus_ports fte_in_*] *u_fte_rep_* $block(band_inset)

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# The feedthrough nets are dont_touch and keep their repeaters as the
# only buffers.
flow_hook optimization
buffer_ports -inputs -outputs

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $block(density)

flow_save 4_1_global
flow_report 4_1_global
