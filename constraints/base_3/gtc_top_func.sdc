# ===========================================================================
# gtc_top_func.sdc  Top constraints, functional mode at 83.33 MHz
# ===========================================================================

set mode func

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period 12.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# ---------------------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------------------

# Functional operation holds test mode low, so the reset pins reach only
# the first stages of their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] gtc_top_ports.sdc]
