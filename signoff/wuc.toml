# ===========================================================================
# wuc.toml
# Sign-off configuration of the wuc block
# ===========================================================================

include  = "signoff/wuc.limits.toml"
design   = "design.json"
patience = 4

# The layout under test is the ECO's. The ECO stage runs the parasitics group
# alone on the base database (-D layout=build/flow/results/asap7/wuc/base), so
# that the change is timed on sign-off's own extraction.
[vars]
layout = "build/flow/results/asap7/wuc/eco"

[files]
synth = "build/flow/results/asap7/wuc/base/1_2_yosys.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------------------
# ECO against the routed base database
# ---------------------------------------------------------------------------

[frozen]
start = "build/flow/results/asap7/wuc/base/6_final.odb"
keep  = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets, drivers and loads
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "s_axis_tready"
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["rst_n", "presetn"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------------------
# SRAM macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.v"]

# ---------------------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the slave ignores the byte-address bits of the word-aligned register map"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "presetn"]
reason = "test mode bypasses the reset synchronizers, so scan patterns drive both domain resets from the ports"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "presetn"]
reason = "asynchronous reset ports, each taken into two-stage synchronizers on the clocks that read it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req_q"]
reason = "handshake request, a level from a pclk flip-flop into a two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.busy_q", "u_cdc.ack_q"]
reason = "busy and acknowledge levels of the handshake, from clk flip-flops into two-stage synchronizers on pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_axis_in.sticky_q", "u_axis_in.active_q"]
reason = "sticky status bits and the frame state, independent levels from clk flip-flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.cmd_q", "u_apb.req_data_q"]
reason = "command and data held stable while the request is high, loaded by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.ack_data_q"]
reason = "counter word held while the acknowledge is high, loaded by the slave only on the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the eight scan chains are stitched after synthesis, on the placed design"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"

# ---------------------------------------------------------------------------
# Committed hand-off views
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/1.2/wuc.gds.gz"
built     = "build/handoff/wuc.gds.gz"

[[rebuilt]]
committed = "handoff/1.2/wuc.lef"
built     = "build/handoff/wuc.lef"

[[rebuilt]]
committed = "handoff/1.2/wuc.v"
built     = "build/handoff/wuc.v"

[[rebuilt]]
committed = "handoff/1.2/wuc_pins.csv"
built     = "build/handoff/wuc_pins.csv"

[[rebuilt]]
committed = "handoff/1.2/wuc.sdc"
built     = "build/handoff/wuc.sdc"

[[rebuilt]]
committed = "handoff/1.2/wuc_*.lib"
built     = "build/handoff/wuc_*.lib"

[[rebuilt]]
committed = "handoff/1.2/wuc_*.spef.gz"
built     = "build/handoff/wuc_*.spef.gz"
