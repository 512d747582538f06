# ===========================================================================
# check_outline.tcl
# Outline, aspect ratio and starting utilization
# ===========================================================================
# Run from the repository root in openroad. CHECK_FLOORPLAN_DB names the
# floorplan database and CHECK_SYNTH_DB the synthesized one. A missing input
# fails the check.

source [file join [file dirname [file normalize [info script]]] check_common.tcl]

# ---------------------------------------------------------------------------
# Databases
# ---------------------------------------------------------------------------
set results [setting FLOW_RESULTS build/flow/results/asap7/wuc/base]
set floorplan [setting CHECK_FLOORPLAN_DB $results/2_floorplan.odb]
set synthesis [setting CHECK_SYNTH_DB $results/1_synth.odb]
require_inputs CHECK_OUTLINE [list $floorplan $synthesis]
note floorplan $floorplan
note synthesis $synthesis

# A netlist newer than the floorplan would be measured against an outline
# that was not made from it
set age [expr {[file mtime $floorplan] - [file mtime $synthesis]}]
result "floorplan after synthesis" [expr {$age >= 0}] "floorplan written $age s after the netlist"

set synth_block [read_block $synthesis]
read_db $floorplan
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Die and core
# ---------------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]
set sizes {}
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    set width  [expr {[$box dx] / double($dbu)}]
    set height [expr {[$box dy] / double($dbu)}]
    if {$width <= 0 || $height <= 0} {
        result "$name size" 0 "empty $name area"
        finish CHECK_OUTLINE
    }
    set aspect [expr {$width / $height}]
    dict set sizes $name [list $width $height]
    result "$name aspect" [expr {$aspect >= 1.5 && $aspect <= 1.7}] \
        [format "%.3f x %.3f um, %.3f:1, limits 1.5 to 1.7" $width $height $aspect]
}
lassign [dict get $sizes die] die_width die_height
result "long side east-west" [expr {$die_width > $die_height}] \
    [format "die %.3f um wide, %.3f um high" $die_width $die_height]

# ---------------------------------------------------------------------------
# Starting utilization
# ---------------------------------------------------------------------------
# As the outline was derived: standard cells of the synthesized netlist and
# the SRAMs at their LEF size, over the core.
set synth_dbu [$synth_block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $synth_dbu / $synth_dbu}]
    incr cells
}

set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { continue }
    set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    incr macros
}

lassign [dict get $sizes core] core_width core_height
set core_area [expr {$core_width * $core_height}]
if {$cells == 0 || $macros == 0} {
    result "starting utilization" 0 "$cells synthesized cells and $macros SRAMs found"
    finish CHECK_OUTLINE
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result "starting utilization" [expr {$utilization >= 50.0 && $utilization <= 54.0}] \
    [format "%.1f%%, limits 50%% to 54%%: %d cells of %.0f um2 and %d SRAMs of %.0f um2 in %.0f um2 of core" \
         $utilization $cells $cell_area $macros $macro_area $core_area]

finish CHECK_OUTLINE
