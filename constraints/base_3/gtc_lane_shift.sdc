# ===========================================================================
# gtc_lane_shift.sdc  Lane constraints, scan shift mode at 83.33 MHz
# ===========================================================================

set mode shift

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]

# ---------------------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------------------

# Shift holds the scan enable high, so every scan flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Test mode only bypasses reset synchronizers, which the lane does not
# hold, so the port is tied here only where the netlist reads it.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet test_mode]]]} {
    # Shift holds test mode high.
    set_case_analysis 1 [get_ports test_mode]
}

source [file join [file dirname [info script]] gtc_lane_ports.sdc]
