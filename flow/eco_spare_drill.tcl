# ===========================================================================
# eco_spare_drill.tcl
# Metal-only change on spare cells, for a drill of the ECO stage
# ===========================================================================
# Two spare inverters of the last spare cluster, at the APB registers, are
# put in series ahead of the data pin of the nearest pclk scan flip-flop.
# The function is unchanged and no cell is added, moved or resized, so only
# wires and vias change: the shape of a metal-only change after release.
# Sourced by flow/eco.tcl, which names the database's top block $block.

set clusters [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_*_tie]]
set cluster  [expr {$clusters - 1}]
set spares   [lmap kind {inv_0 inv_1} { $block findInst spare_${cluster}_$kind }]
if {"NULL" in $spares} { error "drill: cluster $cluster has no two spare inverters" }
set tie_net [$block findNet spare_${cluster}_low]

# The nearest pclk scan flip-flop whose data net has a driver
lassign [[lindex $spares 0] getLocation] spare_x spare_y
set best ""
set best_distance 0
foreach inst [$block getInsts] {
    if {![string match u_apb.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { continue }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
    }
}
if {$best eq ""} { error "drill: no pclk scan flip-flop found" }
set load [$best findITerm D]
set net  [$load getNet]
puts "drill: spare_${cluster}_inv_0 and _inv_1 ahead of [$best getName]/D on [$net getName],\
 [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um away"

# The spares and their tie net are dont_touch until used
foreach spare $spares { $spare setDoNotTouch 0 }
$tie_net setDoNotTouch 0

set middle [odb::dbNet_create $block eco_drill_n1]
set output [odb::dbNet_create $block eco_drill_n2]
lassign $spares first second
[$first findITerm A] disconnect
[$first findITerm A] connect $net
[$first findITerm Y] connect $middle
[$second findITerm A] disconnect
[$second findITerm A] connect $middle
[$second findITerm Y] connect $output
$load disconnect
$load connect $output
