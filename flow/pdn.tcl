# ===========================================================================
# pdn.tcl
# Rails on M1 and M2, straps on M9
# ===========================================================================
# No straps on M3 to M8: via stacks join the M9 straps to the rails and to
# the SRAMs' M4 supply pins. Widths and pitches follow the IR budget in the
# specification (section 10.2). M8 straps cannot be added: every rail stack
# of one net would cross the other net's M8 strap, which pdngen left as
# 1,362 shorts when M8 had a grid of its own, and refused (PDN-0179) when it
# shared the rails' grid.

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid: rails and M9 straps
# ---------------------------------------------------------------------------
set strap_width   0.600
set strap_pitch   3.240
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
# Two cut columns a rail keep the stacks narrow, which leaves the vertical
# tracks of M3, M5 and M7 free beside them.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# ---------------------------------------------------------------------------
# SRAM grids
# ---------------------------------------------------------------------------
# The register files draw up to 6.3 mW over 8.36 um, so their stacks are
# four cuts wide (0.37 um of M7). Stacks as wide as a strap put 1.17 um of
# M7 across its vertical direction, over the 0.64 um limit (M7.W.2), and
# four cuts on the other SRAMs cost 218 stacks that pdngen removed
# (PDN-0195).
define_pdn_grid -name regfile -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid regfile -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 4

define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 2
