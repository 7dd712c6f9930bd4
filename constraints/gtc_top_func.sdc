# ===========================================================================
# gtc_top_func.sdc  Top constraints, functional mode
# ===========================================================================

set mode func

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period 13.333 [get_ports clk]
create_clock -name pclk -period 40.0   [get_ports pclk]

source [file join [file dirname [info script]] gtc_top_ports.sdc]
