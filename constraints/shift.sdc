# ===========================================================================
# shift.sdc
# Scan shift and capture mode of wuc for sign-off
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks {clk pclk}]

# ---------------------------------------------------------------------------
# Test inputs
# ---------------------------------------------------------------------------

# Test mode stays high through shift and capture, so the tester drives both
# domain resets directly.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Ports, derates and crossings
# ---------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] wuc_common.tcl]

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# scan_en is timed against both clocks, so that every SE pin, clock-gate test
# enable and SRAM enable gate is checked and hold-repaired on its own clock.
set_input_delay {*}$core_clock -max 4000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0    [get_ports scan_en]
set_input_delay {*}$apb_clock  -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock  -min 0    -add_delay [get_ports scan_en]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# Test mode takes rst_n and presetn past their synchronizers to the reset
# logic of the registers, so the tester drives them like scan_en and their
# hold is checked.
set reset_inputs [get_ports {rst_n presetn}]
set_input_delay {*}$core_clock -max 4000 $reset_inputs
set_input_delay {*}$core_clock -min 0    $reset_inputs
set_input_delay {*}$apb_clock  -max 4000 -add_delay $reset_inputs
set_input_delay {*}$apb_clock  -min 0    -add_delay $reset_inputs
