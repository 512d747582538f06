# ===========================================================================
# handoff_names.tcl
# Net names of the hand-off views, free of the checkout's path
# ===========================================================================
# Synthesis names the result nets of a Verilog function after its source
# file, with that file's absolute path, for example
#   u_blend.gen_lane[0].lane_unit.compress$func$/path/rtl/wuc_blend_lane.v:68$16668.$result[10]
# so that one layout built in two checkouts would give views that differ in
# those names only (release-1). Each hand-off session renames such nets in
# its own copy of the database to the file name alone,
#   u_blend.gen_lane[0].lane_unit.compress$func$wuc_blend_lane.v:68$16668.$result[10]
# before it writes a view; the database on disk keeps its names. The GDS's
# net properties get the same rule in mk/handoff.mk.

proc handoff_path_free {name} {
    regsub -all {\$func\$[^$:\s]*/} $name {$func$} name
    return $name
}

set renamed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    set path_free [handoff_path_free $name]
    if {$path_free eq $name} { continue }
    if {![$net rename $path_free]} {
        error "handoff: net $name cannot be renamed to $path_free"
    }
    incr renamed
}
puts "handoff: $renamed net names given without their source file's path"
