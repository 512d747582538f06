# ===========================================================================
# handoff_check_spef.tcl
# Read-back of each corner's SPEF on the netlist
# ===========================================================================

set output   $::env(HANDOFF_DIR)
source [file join [file dirname [file normalize [info script]]] .. scripts check_common.tcl]

set corners {ss ff}
require_inputs CHECK_SPEF [list $output/wuc.v $output/wuc_ss.spef $output/wuc_ff.spef]

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
read_platform_views
read_verilog $output/wuc.v
link_design wuc

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Each file is read under its own name, so a net missing from one of them
# is not hidden by the other. Drivers whose output is left open (the dummy
# clock loads, unused half-adder outputs) have no net to annotate.
foreach corner $corners {
    read_spef -name $corner $output/wuc_$corner.spef

    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set report [sta::redirect_string_end]
    puts $report

    set open_outputs 0
    set missing {}
    foreach line [split $report \n] {
        if {![regexp {^ (\S+)$} $line -> name]} { continue }
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net eq "" || [llength [get_pins -of_objects $net]] < 2} {
            incr open_outputs
        } else {
            lappend missing $name
        }
    }
    result "$corner SPEF" [expr {[regexp {Found \d+ unannotated drivers} $report] && [llength $missing] == 0}] \
        "[llength [get_nets *]] nets, $open_outputs open outputs unannotated[expr {[llength $missing] ? ", missing: [lrange $missing 0 4]" : ""}]"
}

finish CHECK_SPEF
