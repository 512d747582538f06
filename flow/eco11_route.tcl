# ===========================================================================
# eco11_route.tcl
# Scratch route of the touched nets, every other net held
# ===========================================================================
# The detailed router takes up kept wires of a routed block after its first
# iterations and holds the tree's nets to their double-spacing rule (eco-7).
# Here every net that the change did not touch becomes a special net, its
# wires special wires, so the router sees them only as fixed shapes and
# routes the touched nets alone. The session starts from DEF: the sign-off
# tool's notes on ECOs report a crash when the nets are made special in a
# database read from .odb.
#
# The router does not hold new wires to the convex-corner spacing of M2 and
# M3 (20 nm) against special wires, which left 14 such violations to
# sign-off (eco-9) and 6 after freeing the held nets in conflict (eco-10).
# Each round's result is therefore checked on the patched database by the
# router's own checker (eco11_check.tcl, eco11_markers.py). The held nets
# that a marker absent from 1.0 names are freed: the next round, in a
# session of its own, keeps them as ordinary routed nets, which the router
# checks against its new wires and may move. In a round that frees no net,
# a marker that names no held net becomes a routing blockage in this
# session for the next round (blockages for every marker failed at pins'
# access between held neighbours in eco-13). Held nets that the router's
# own violations name are freed in the same way, and then the round writes
# no DEF. Nets with a non-default rule are always
# held. Violations against fixed shapes did not clear after the fourth
# iteration in eco-12 and eco-13, so a round stops at 16.

set input   $::env(WUC_ECO11_DEF)
set touched $::env(WUC_ECO11_TOUCHED)
set output  $::env(WUC_ECO11_ROUTED)
set threads $::env(NUM_CORES)
set freed   $::env(WUC_ECO11_FREED)
set blocks  $::env(WUC_ECO11_BLOCKS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $input
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set_thread_count $threads

set handle [open $touched]
set names [split [string trim [read $handle]] "\n"]
close $handle
set routed {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO 1.1 route: touched net $name is not in the DEF" }
    if {[$net getWire] ne "NULL"} { error "ECO 1.1 route: touched net $name still has wires" }
    dict set routed $name 1
}

# Held nets freed by the rounds before
set free {}
if {[file exists $freed]} {
    set handle [open $freed]
    foreach name [split [string trim [read $handle]] "\n"] {
        if {$name eq ""} { continue }
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "ECO 1.1 route: freed net $name has no wires" }
        if {[$net getNonDefaultRule] ne "NULL"} { error "ECO 1.1 route: freed net $name has a non-default rule" }
        dict set free $name 1
    }
    close $handle
}

# ---------------------------------------------------------------------------
# Patches of the DEF's wiring
# ---------------------------------------------------------------------------
# The path iterator leaves out the small patches (RECT) that the router
# adds for minimum area, so they are read from the DEF text, by net.
proc def_patches {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "\nNETS " $text]
    set body [string range $text $start [string first "\nEND NETS" $text $start]]
    set patches {}
    foreach {entry name} [regexp -all -inline {\n    - (\S+) [^;]*} $body] {
        if {[string first RECT $entry] < 0} { continue }
        foreach {match layer x y x1 y1 x2 y2} [regexp -all -inline \
            {(M\d) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $entry] {
            dict lappend patches $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    return $patches
}
set input_patches [def_patches $input]

# ---------------------------------------------------------------------------
# Held nets as special wires
# ---------------------------------------------------------------------------
set held 0
set held_nets {}
set path  [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]] || [dict exists $free [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    lappend held_nets $net
    set special [odb::dbSWire_create $net ROUTED]
    set walker [odb::new_dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getVia] }
                lassign [$box getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$box getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
    }
    odb::delete_dbWirePathItr $walker
    if {[dict exists $input_patches [$net getName]]} {
        foreach patch [dict get $input_patches [$net getName]] {
            lassign $patch layer x1 y1 x2 y2
            odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO 1.1 route: $held nets held as special wires, [dict size $free] kept as routed nets,\
 [dict size $routed] nets to route"

# ---------------------------------------------------------------------------
# Blockages of the rounds before
# ---------------------------------------------------------------------------
# One line a blockage: layer and box in database units, around a marker
# that the check of an earlier round found between a new and a held wire.
set blocked 0
if {[file exists $blocks]} {
    set handle [open $blocks]
    foreach line [split [string trim [read $handle]] "\n"] {
        if {$line eq ""} { continue }
        lassign $line name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || ![string is integer -strict $y2]} { error "ECO 1.1 route: blockage line '$line'" }
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
        incr blocked
    }
    close $handle
}
puts "ECO 1.1 route: $blocked blockages around earlier markers"

# ---------------------------------------------------------------------------
# Global and detailed routing of the touched nets
# ---------------------------------------------------------------------------
# The touched nets stay on M1 to M5, the layers that their 1.0 wires used,
# so that M6 to M9 and the vias above V4 keep their 1.0 masks.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -verbose
detailed_route -output_drc $output.drc.rpt -droute_end_iter 16 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "ECO 1.1 route: $violations violations"

set unrouted {}
foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} { error "ECO 1.1 route: nets without wires: $unrouted" }

# Held nets that the router's violations name are freed too, since the
# router cannot move their wires. A violation among routed nets alone fails.
set named {}
if {$violations != 0} {
    set handle [open $output.drc.rpt]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} { continue }
        set held_here 0
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source -> name]} { continue }
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] eq "NULL"} {
                dict set named [$net getName] 1
                set held_here 1
            }
        }
        if {!$held_here} { error "ECO 1.1 route: a violation between routed nets ($output.drc.rpt): $sources" }
    }
    close $handle
    puts "ECO 1.1 route: $violations violations, [dict size $named] held nets named in them"
}

set more [lsort [dict keys $named]]
if {[llength $more] != 0} {
    set handle [open $freed w]
    puts $handle [join [lsort -dictionary [concat [dict keys $free] $more]] "\n"]
    close $handle
    puts "ECO 1.1 route: [llength $more] more nets freed for the next round"
} else {
    write_def $output
}
