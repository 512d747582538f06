# ===========================================================================
# check_slvt.tcl
# SLVT share of the standard cells
# ===========================================================================
# Run from the repository root in openroad. CHECK_DB names the database,
# by default the final one. A missing input fails the check.

source [file join [file dirname [file normalize [info script]]] check_common.tcl]
set limit_pct 35.0

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
set results [setting FLOW_RESULTS build/flow/results/asap7/wuc/base]
set database [setting CHECK_DB $results/6_final.odb]
require_inputs CHECK_SLVT [list $database]
read_db $database
note database $database

# ---------------------------------------------------------------------------
# Instances by threshold flavour
# ---------------------------------------------------------------------------
# Fill, decap and tap cells are all of the first flavour in the flow's list,
# so they dilute the share. Both shares are judged.
set flavours {SL 0 L 0 R 0 SRAM 0}
set logic_flavours $flavours
set physical {fill 0 decap 0 tap 0}
set macros 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr flavours $flavour
    if {[string match FILLER* $name]} {
        dict incr physical fill
    } elseif {[string match DECAP* $name]} {
        dict incr physical decap
    } elseif {[string match TAPCELL* $name] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict incr physical tap
    } elseif {[$master getType] eq "CORE_SPACER"} {
        dict incr physical fill
    } else {
        dict incr logic_flavours $flavour
    }
}

set unknown [lsort -unique $unknown]
result "flavour by master name" [expr {[llength $unknown] == 0}] \
    [string trim "[llength $unknown] masters without an ASAP7 flavour suffix [join [lrange $unknown 0 3] {, }]"]

# ---------------------------------------------------------------------------
# Shares
# ---------------------------------------------------------------------------
proc share {name counts} {
    global limit_pct
    set total [tcl::mathop::+ {*}[dict values $counts]]
    if {$total == 0} {
        result $name 0 "no standard cells counted"
        return
    }
    set parts {}
    foreach flavour {SL L R SRAM} {
        lappend parts [format "%s %d (%.1f%%)" $flavour [dict get $counts $flavour] \
                           [expr {100.0 * [dict get $counts $flavour] / $total}]]
    }
    set pct [expr {100.0 * [dict get $counts SL] / $total}]
    result $name [expr {$pct <= $limit_pct}] \
        [format "SLVT %.1f%% of %d cells, limit %.0f%%: %s" $pct $total $limit_pct [join $parts {, }]]
}

note "not counted" "$macros SRAM macros"
note "physical cells" \
    "fill [dict get $physical fill], decap [dict get $physical decap], tap [dict get $physical tap]"
share "all standard cells" $flavours
share "without fill, decap, tap" $logic_flavours

finish CHECK_SLVT
