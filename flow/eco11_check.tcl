# ===========================================================================
# eco11_check.tcl
# Router's design-rule check of a database over the ECO's region
# ===========================================================================
# Runs the detailed router's checker on one database over one box and
# writes its markers. The ECO stage runs it on the 1.0 database and on each
# round's patched database over the same box; eco11_markers.py then keeps
# only the markers that 1.0 lacks. The box is the pins' extent of the
# touched and freed nets, widened by 5 um, and is written to a file when
# the database holds those nets, or read from it otherwise (the 1.0
# database lacks the new nets).

set database $::env(WUC_ECO11_CHECK_DB)
set box_file $::env(WUC_ECO11_CHECK_BOX)
set report   $::env(WUC_ECO11_CHECK_REPORT)

read_db $database
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

if {[info exists ::env(WUC_ECO11_CHECK_NETS)]} {
    set names {}
    foreach file $::env(WUC_ECO11_CHECK_NETS) {
        if {![file exists $file]} { continue }
        set handle [open $file]
        foreach name [split [string trim [read $handle]] "\n"] {
            if {$name ne ""} { lappend names $name }
        }
        close $handle
    }
    if {[llength $names] == 0} { error "ECO 1.1 check: no nets" }
    set margin [expr {5 * [$block getDbUnitsPerMicron]}]
    set x1 ""
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "ECO 1.1 check: no net $name" }
        set box [$net getTermBBox]
        if {$x1 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        } else {
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
    }
    set die [$block getDieArea]
    set area [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
                   [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
    set handle [open $box_file w]
    puts $handle $area
    close $handle
} else {
    set handle [open $box_file]
    set area [string trim [read $handle]]
    close $handle
}
if {[llength $area] != 4} { error "ECO 1.1 check: box '$area'" }

file delete $report
drt::check_drc -box $area -output_file $report -marker_name eco11
set category [$block findMarkerCategory eco11]
if {$category eq "NULL" || ![file exists $report]} { error "ECO 1.1 check: the checker wrote no result" }
puts "ECO 1.1 check: [$category getMarkerCount] markers over $area in $report"
