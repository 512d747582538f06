# ===========================================================================
# reset_ports.tcl
# Asynchronous reset ports in operation
# ===========================================================================

# rst_n and presetn fall at any time and enter two-stage synchronizers, rst_n
# on both clocks and presetn on pclk. Their raw paths are bounded by one core
# period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n presetn}]

# An asynchronous edge has no hold relation to either clock. Test mode, in
# which the ports drive the registers' reset logic, times their hold.
set_false_path -hold -from [get_ports {rst_n presetn}]

# The timer reports a path from an input with no input delay as
# unconstrained, even under set_max_delay. A zero delay on each reset's own
# clock clears that and changes no check, since the bound above replaces
# setup and hold is cut.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
