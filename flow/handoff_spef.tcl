# ===========================================================================
# handoff_spef.tcl
# Extracted parasitics of one corner
# ===========================================================================

set corner $::env(HANDOFF_CORNER)
set source $::env(HANDOFF_DB)

read_db $source
source [file join [file dirname [file normalize [info script]]] handoff_names.tcl]
set block [ord::get_db_block]

# Extraction reads the detailed routing, which an earlier database lacks
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "[file tail $source] has no detailed routing to extract"
}

# ASAP7 has one rule set, so both corners' files hold the same values. Each
# is written under its own name, for read_spef -corner at the top.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(HANDOFF_DIR)/wuc_$corner.spef
write_spef $spef

# The header's date is fixed, so that a rebuild from the same layout gives
# the same file and the committed copy can be compared with it
set channel [open $spef r]
set text [read $channel]
close $channel
if {![regsub {\n\*DATE "[^"\n]*"\n} $text "\n*DATE \"\"\n" text]} {
    error "no *DATE line in $spef"
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
