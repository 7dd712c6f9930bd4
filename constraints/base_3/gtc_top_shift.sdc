# ===========================================================================
# gtc_top_shift.sdc  Top constraints, scan shift mode at 83.33 MHz
# ===========================================================================

set mode shift

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# ---------------------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------------------

# Shift holds the scan enable high, so every scan flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Shift holds test mode high, so the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] gtc_top_ports.sdc]
