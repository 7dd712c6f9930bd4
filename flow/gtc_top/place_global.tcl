# ===========================================================================
# place_global.tcl  Top port buffers and global placement
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_open 3_pdn

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

flow_hook optimization
buffer_ports -inputs -outputs

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# The lanes and SRAMs were fixed by the floorplan.
global_placement -timing_driven -density $block(density)

flow_save 4_1_global
flow_report 4_1_global
