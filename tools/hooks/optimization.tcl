# ===========================================================================
# optimization.tcl  Repair settings for laypnr before placement
# ===========================================================================

# Repairs may otherwise fold a port's buffer into the logic behind it,
# and sign-off wants a buffer at every port that switches. The settings
# are stored in the database, so later stages keep them.
set_opt_config -keep_port_buffers 1
