# ===========================================================================
# handoff_check_liberty.tcl
# Read-back of the SS and FF timing views in OpenSTA
# ===========================================================================
# The pin order file gives the signal pins that each view must carry.

set output   $::env(HANDOFF_DIR)
source [file join [file dirname [file normalize [info script]]] .. scripts check_common.tcl]

require_inputs CHECK_LIBERTY [list $output/wuc_pins.csv $output/wuc_ss.lib $output/wuc_ff.lib]

# ---------------------------------------------------------------------------
# Signal pins
# ---------------------------------------------------------------------------
set signals {}
set csv [open $output/wuc_pins.csv r]
gets $csv
while {[gets $csv line] >= 0} {
    lassign [split $line ,] name direction
    dict set signals $name $direction
}
close $csv

# No functional arc starts from the test inputs, which func holds at 0, or
# from the inputs that the APB slave never reads. The resets have a setup
# arc only, since their hold check is cut.
set no_arcs {test_mode scan_en apb_paddr[0] apb_paddr[1] apb_penable}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# Each view is read for its own corner, so the probe below is timed by the
# SS view at ss and by the FF view at ff.
define_corners ss ff
foreach corner {ss ff} {
    read_liberty -corner $corner $output/wuc_$corner.lib
}

# ---------------------------------------------------------------------------
# Pins and arcs of each view
# ---------------------------------------------------------------------------
foreach corner {ss ff} {
    set cell [get_lib_cells -quiet wuc_$corner/wuc]
    if {$cell eq ""} {
        result "$corner cell" 0 "no cell wuc in library wuc_$corner"
        finish CHECK_LIBERTY
    }

    set pins {}
    foreach port [get_lib_pins -of_objects $cell] {
        if {[$port is_bus]} { continue }
        dict set pins [get_name $port] [get_property $port direction]
    }
    set wrong {}
    dict for {name direction} $signals {
        if {![dict exists $pins $name] || [dict get $pins $name] ne $direction} {
            lappend wrong $name
        }
    }
    result "$corner pins" [expr {[llength $wrong] == 0}] \
        "[dict size $signals] signal pins[expr {[llength $wrong] ? ", missing or turned: [lrange $wrong 0 4]" : ""}]"

    # Roles of the arcs that end at each pin
    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
        dict lappend roles [get_name [$arc_set to]] [$arc_set role]
    }

    set wrong {}
    dict for {name direction} $signals {
        set found [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
        if {$direction eq "output"} {
            set needed {"Reg Clk to Q"}
        } elseif {$name in {clk pclk} || $name in $no_arcs} {
            set needed {}
        } elseif {$name in {rst_n presetn}} {
            set needed {setup}
        } else {
            set needed {setup hold}
        }
        foreach role $needed {
            if {$role ni $found} { lappend wrong "$name $role" }
        }
    }
    result "$corner arcs" [expr {[llength $wrong] == 0}] \
        "clock to output on every output, checks on every timed input[expr {[llength $wrong] ? ", missing: [lrange $wrong 0 4]" : ""}]"
}

# ---------------------------------------------------------------------------
# Corners apart
# ---------------------------------------------------------------------------
# With two corners in one session write_timing_model gives the fast view the
# slow clock-to-output. A probe that takes one output of each clock must
# therefore be faster at ff than at ss.
set probe [file tempfile probe_file .v]
puts $probe "module probe (input clk, input pclk, output pixel, output apb);"
puts $probe "  wuc u_wuc (.clk(clk), .pclk(pclk), .m_axis_tvalid(pixel), .apb_pready(apb));"
puts $probe "endmodule"
close $probe
read_verilog $probe_file
file delete $probe_file
link_design probe

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock clk  [get_ports pixel]
set_output_delay 0 -clock pclk [get_ports apb]

# report_lib_cell crashes OpenSTA on these views, so the probe's paths are
# the printed report
foreach corner {ss ff} {
    report_checks -corner $corner -path_delay max -format full_clock -digits 1
}

foreach {port output} {pixel m_axis_tvalid apb apb_pready} {
    set delays {}
    foreach corner {ss ff} {
        set path [find_timing_paths -to [get_ports $port] -path_delay max -corner $corner]
        lappend delays [sta::time_sta_ui [$path data_arrival_time]]
    }
    lassign $delays slow fast
    result "clock to $output" [expr {$fast < $slow}] [format "%.1f ps at ss, %.1f ps at ff" $slow $fast]
}

finish CHECK_LIBERTY
