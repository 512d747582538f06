# ===========================================================================
# wuc.sdc
# Flow constraints of wuc, functional clocks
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
# Ports, derates and crossings
# ---------------------------------------------------------------------------

# Synthesis reads a copy of this file from its results folder. The common
# file is found beside the original, which SDC_FILE names while it is set.
set constraints [file dirname [file normalize [info script]]]
if {[info exists ::env(SDC_FILE)]} {
    set constraints [file dirname [file normalize $::env(SDC_FILE)]]
}
source [file join $constraints wuc_common.tcl]

# ---------------------------------------------------------------------------
# Test inputs
# ---------------------------------------------------------------------------

# test_mode and scan_en stay free here, and the resets are timed as in test
# mode, so that the reset bypass, the scan enable network and every shift
# hop are timed and repaired for hold. Their setup is judged by sign-off in
# shift mode at 100 MHz. The flow gives them 100 ps, so that the copy
# launched on each clock stays within the crossing bound into the other
# domain: the APB stop through the slave's start and request staging
# missed it by 16 ps at 200 ps.
set test_inputs [get_ports {test_mode scan_en rst_n presetn}]
set_input_delay {*}$core_clock -max 100 $test_inputs
set_input_delay {*}$core_clock -min 0   $test_inputs
set_input_delay {*}$apb_clock  -max 100 -add_delay $test_inputs
set_input_delay {*}$apb_clock  -min 0   -add_delay $test_inputs
