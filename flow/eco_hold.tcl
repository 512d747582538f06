# ===========================================================================
# eco_hold.tcl
# Hold repair at the fast corner
# ===========================================================================

# Sign-off must read at least 10 ps. The repair aims 4 ps higher, because
# the new buffers' nets are timed without wires until they are extracted,
# and the block is routed again after the change.
set hold_margin 14

repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
