# ===========================================================================
# floorplan.tcl  Lane floorplan of release 3.0 on its own outline
# ===========================================================================

# The 3.0 lane holds the added pipeline registers, so its outline is
# derived again from its synthesized cells at 50% utilization by release
# 1.0's floorplan script, which release 2.0 had fixed to 1.0's outline.
source flow/gtc_lane/floorplan.tcl
