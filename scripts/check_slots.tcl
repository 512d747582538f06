# ===========================================================================
# check_slots.tcl
# Bit-sliced registers kept in their floorplan slots
# ===========================================================================
# Run from the repository root in openroad. CHECK_DB names the database
# under test, by default the final one, and CHECK_REFERENCE_DB the one in
# which flow/columns.tcl fixed the slots (the floorplan's last step). A
# missing input fails the check.

source [file join [file dirname [file normalize [info script]]] check_common.tcl]

# ---------------------------------------------------------------------------
# Databases
# ---------------------------------------------------------------------------
set results [setting FLOW_RESULTS build/flow/results/asap7/wuc/base]
set database  [setting CHECK_DB $results/6_final.odb]
set reference [setting CHECK_REFERENCE_DB $results/2_floorplan.odb]
require_inputs CHECK_SLOTS [list $reference $database]
note reference $reference
note "database under test" $database

set reference_block [read_block $reference]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Column registers by name
# ---------------------------------------------------------------------------
# The same query as flow/columns.tcl: scan flip-flops of the matrix, limiter
# and dither whose names carry a stage and a channel.
proc column_registers {block} {
    set pattern {^u_(matrix|limiter|dither)[./]s([0-9]+)_([A-Za-z0-9_]+)_([rgb])_q(\[([0-9]+)\])?(\$.*)?$}
    set found {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
        set name [$inst getName]
        if {[regexp $pattern [string map {\\ {}} $name] -> unit stage]} {
            dict set found $name [list $stage $inst]
        }
    }
    return $found
}

set fixed_slots [column_registers $reference_block]
set current     [column_registers $block]

set loose 0
dict for {name entry} $fixed_slots {
    if {![[lindex $entry 1] isFixed]} { incr loose }
}
result "registers in reference" [expr {[dict size $fixed_slots] > 0 && $loose == 0}] \
    "[dict size $fixed_slots] found by name, $loose of them not fixed"
result "registers under test" [expr {[dict size $current] > 0}] "[dict size $current] found by name"

set missing {}
foreach name [dict keys $fixed_slots] {
    if {![dict exists $current $name]} { lappend missing $name }
}
set extra {}
foreach name [dict keys $current] {
    if {![dict exists $fixed_slots $name]} { lappend extra $name }
}
result "same register set" [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
    [string trim "[llength $missing] missing, [llength $extra] not in the reference [join [lrange [concat $missing $extra] 0 3] {, }]"]

# ---------------------------------------------------------------------------
# Slots
# ---------------------------------------------------------------------------
# A resized register keeps its origin, so origin and orientation are compared
# exactly, in database units.
set checked {}
set moved {}
dict for {name entry} $fixed_slots {
    lassign $entry stage slot
    if {![dict exists $current $name]} { continue }
    set inst [lindex [dict get $current $name] 1]
    dict incr checked $stage
    lassign [$slot getLocation] slot_x slot_y
    lassign [$inst getLocation] x y
    if {$x != $slot_x || $y != $slot_y || [$inst getOrient] ne [$slot getOrient]} {
        dict lappend moved $stage [format "%s at (%.3f, %.3f) %s, slot (%.3f, %.3f) %s" \
            $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] \
            [expr {$slot_x / double($dbu)}] [expr {$slot_y / double($dbu)}] [$slot getOrient]]
    }
}

set total_moved 0
foreach stage [lsort -integer [dict keys $checked]] {
    set stage_moved [expr {[dict exists $moved $stage] ? [llength [dict get $moved $stage]] : 0}]
    incr total_moved $stage_moved
    result "column s$stage" [expr {$stage_moved == 0}] "[dict get $checked $stage] registers, $stage_moved off their slot"
    if {$stage_moved > 0} {
        foreach line [lrange [dict get $moved $stage] 0 9] {
            puts [format "%-4s %-28s %s" "" "" $line]
        }
    }
}
set total_checked [tcl::mathop::+ 0 {*}[dict values $checked]]
result "registers checked" [expr {$total_checked > 0}] "$total_checked compared, $total_moved moved or turned"

finish CHECK_SLOTS
