# ===========================================================================
# gtc_lane_func.sdc  Lane constraints, functional mode
# ===========================================================================

set mode func

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period 13.333 [get_ports clk]

source [file join [file dirname [info script]] gtc_lane_ports.sdc]
