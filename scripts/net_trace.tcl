# ===========================================================================
# net_trace.tcl
# Tracing of nets on an odb block, shared by the floorplan check and the
# scan chain extraction
# ===========================================================================

# Driver of a net, as an instance terminal, or empty
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Input port on a net, or empty
proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

# Clock port behind a clock pin, through the tree's buffers, inverters and
# clock gates, or empty where the trace ends on anything else
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set port [input_port $net]
        if {$port ne ""} { return $port }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
