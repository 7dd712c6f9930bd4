# ===========================================================================
# place_detail.tcl  Top detailed placement
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_open 4_3_repair

# A tie cell that abuts some cells breaks the rule npc.2 of the kit, so it
# keeps a site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

detailed_placement
check_placement -verbose

flow_save 4_4_detail
flow_report 4_4_detail
