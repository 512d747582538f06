# ===========================================================================
# wuc_common.tcl
# Ports, derates and crossings shared by every mode
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical Liberty only, so their delays carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The leaves are built for 20 to 25 ps at SS, and the slowest clock pin of
# the built tree reads 60 ps. Beyond 70 ps the flip-flops' hold requirement
# grows well past the hold uncertainty, so a slower edge marks a leaf that
# no longer follows the cluster rule.
set_max_transition -clock_path 70 [get_clocks {clk pclk}]

# ---------------------------------------------------------------------------
# clk: pixel input and output streams
# ---------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core_clock -max 400 $pixel_inputs
set_input_delay {*}$core_clock -min 0   $pixel_inputs

set_output_delay {*}$core_clock -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0   [get_ports s_axis_tready]

set pixel_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$core_clock -max 500 $pixel_outputs
set_output_delay {*}$core_clock -min 0   $pixel_outputs

# ---------------------------------------------------------------------------
# pclk: APB3 slave
# ---------------------------------------------------------------------------

set apb_clock [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_clock -max 2500 $apb_inputs
set_input_delay {*}$apb_clock -min 0    $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max 2500 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Chains 0 to 6 shift on clk and chain 7 on pclk. Their ports get 40% of the
# clock period, which is 4 ns at the 100 MHz shift rate.
set core_period [get_property [get_clocks clk] period]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay  {*}$core_clock -min 0                            $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0                            $core_scan_out

set apb_period [get_property [get_clocks pclk] period]
set_input_delay  {*}$apb_clock -max [expr {0.4 * $apb_period}] [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_clock -min 0                           [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max [expr {0.4 * $apb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0                           [get_ports {scan_out[7]}]

# ---------------------------------------------------------------------------
# Crossings between clk and pclk
# ---------------------------------------------------------------------------

# The handshake request and its held command and data cross from pclk to clk.
# A bound of one core period settles every data bit before the synchronized
# request can capture it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]

# The clocks are asynchronous in operation, and a test capture pulses only
# one of them (integration notes, section 8), so no hold relation exists
# from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge, the counter word it qualifies and the sticky status bits
# cross from clk to pclk. The same bound keeps the word settled before the
# synchronized acknowledge.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]

# No hold relation exists from clk to pclk either, for the same reasons.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
