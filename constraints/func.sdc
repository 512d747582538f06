# ===========================================================================
# func.sdc
# Functional mode of wuc for sign-off
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks {clk pclk}]

# ---------------------------------------------------------------------------
# Test inputs
# ---------------------------------------------------------------------------

# Test mode is off in operation, so both resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off in operation, so every flip-flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Ports, derates and crossings
# ---------------------------------------------------------------------------

set constraints [file dirname [file normalize [info script]]]
source [file join $constraints wuc_common.tcl]
source [file join $constraints reset_ports.tcl]
