# ===========================================================================
# check_exceptions.tcl
# Timing exceptions against same-clock register paths
# ===========================================================================
# Run from the repository root in openroad. It starts one openroad session
# for each mode at SS and judges their lines. CHECK_DB names the database,
# by default the final one, CHECK_SPEF its parasitics and CHECK_CONSTRAINTS
# the folder of the mode SDCs. The endpoints that each exception covers are
# written to CHECK_OUTPUT. A missing input fails the check.

source [file join [file dirname [file normalize [info script]]] check_common.tcl]

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set results     [setting FLOW_RESULTS build/flow/results/asap7/wuc/base]
set database    [setting CHECK_DB $results/6_final.odb]
set spef        [setting CHECK_SPEF [file rootname $database].spef]
set constraints [setting CHECK_CONSTRAINTS constraints]
set output      [setting CHECK_OUTPUT build/checks]
set modes       {func shift}

# ===========================================================================
# Mode session
# ===========================================================================
if {[info exists ::env(CHECK_MODE)]} {
    set mode $::env(CHECK_MODE)

    # The reset ports fall at any time (specification, section 3.2)
    set asynchronous_ports {rst_n presetn}

    # Libraries of the slow corner. The SRAMs have a typical view only.
    read_corner_libraries ss $mode CHECK_EXCEPTIONS_MODE

    read_db $database
    read_parasitics $spef $mode

    # Case analysis and path exceptions are held back while the SDC is read,
    # so that the paths each one would cover can be found before it applies.
    # They are applied later through uplevel, because OpenSTA parses the
    # command line of its caller.
    set held_commands {set_case_analysis set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
    set ::held {}
    foreach command $held_commands {
        rename $command held_$command
        proc $command {args} [format {
            set frame [info frame -1]
            set place [file tail $::sdc_file]
            if {[dict exists $frame file]} { set place [file tail [dict get $frame file]]:[dict get $frame line] }
            lappend ::held [list %s $args $place]
        } $command]
    }
    set ::clock_tree_built 1
    set ::sdc_file $constraints/$mode.sdc
    set status [catch {read_sdc $::sdc_file} message]
    foreach command $held_commands {
        rename $command {}
        rename held_$command $command
    }
    if {$status} {
        result "constraints, $mode" 0 "$::sdc_file: $message"
        finish CHECK_EXCEPTIONS_MODE
    }
    set_propagated_clock [all_clocks]

    proc replay {kinds} {
        foreach entry $::held {
            lassign $entry command arguments place
            if {($command eq "set_case_analysis") == ("case" in $kinds)} {
                uplevel #0 [linsert $arguments 0 $command]
            }
        }
    }

    # {endpoint {startpoint start_clock end_clock start_is_port is_path_delay
    # end_is_port}} for the worst path to each endpoint that the filters select
    proc endpoints {side args} {
        set found {}
        foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args] {
            set start [sta::get_property $path_end startpoint]
            set start_clock [sta::get_property $path_end startpoint_clock]
            set end_clock [sta::get_property $path_end endpoint_clock]
            set end [sta::get_property $path_end endpoint]
            dict set found [get_full_name $end] [list [get_full_name $start] \
                [expr {$start_clock in {NULL {}} ? "" : [get_name $start_clock]}] \
                [expr {$end_clock in {NULL {}} ? "" : [get_name $end_clock]}] \
                [$start is_top_level_port] [$path_end is_path_delay] [$end is_top_level_port]]
        }
        return $found
    }

    # Clock pins of the flip-flops and SRAMs on one clock
    proc register_starts {clock} {
        set pins [all_registers -clock_pins -clock $clock]
        foreach inst [get_cells -hierarchical -filter "is_memory==1" *] {
            foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
                if {[get_property [sta::Pin_liberty_port $pin] is_clock] && \
                        [lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] >= 0} {
                    lappend pins $pin
                }
            }
        }
        return $pins
    }

    # -----------------------------------------------------------------------
    # Endpoints before and after case analysis
    # -----------------------------------------------------------------------
    set free_setup [dict size [endpoints max]]
    set free_hold  [dict size [endpoints min]]
    replay case
    set mode_setup [dict size [endpoints max]]
    set mode_hold  [dict size [endpoints min]]
    foreach entry $::held {
        lassign $entry command arguments place
        if {$command ne "set_case_analysis"} { continue }
        lassign $arguments value ports
        note "case analysis, $mode" "[join [lmap port $ports {get_full_name $port}]] = $value at $place"
    }
    note "case analysis, $mode" "setup endpoints $free_setup free, $mode_setup in the mode;\
        hold endpoints $free_hold free, $mode_hold in the mode"

    # -----------------------------------------------------------------------
    # Paths that each exception covers
    # -----------------------------------------------------------------------
    file mkdir $::output
    set listing [open [file join $::output exceptions_$mode.tsv] w]
    puts $listing [join {index command place side endpoint startpoint start_clock end_clock class} \t]
    set covered {}
    set index 0
    foreach entry $::held {
        lassign $entry command arguments place
        if {$command eq "set_case_analysis"} { continue }
        incr index
        set label "exception $index, $mode"
        if {$command eq "set_clock_groups"} {
            result $label 0 "$command at $place: clock groups cover whole clock pairs and are not audited"
            continue
        }

        set filters {}
        for {set word 0} {$word < [llength $arguments]} {incr word} {
            switch -- [lindex $arguments $word] {
                -from - -rise_from - -fall_from {
                    lappend filters -from [lindex $arguments [incr word]]
                }
                -to - -rise_to - -fall_to {
                    lappend filters -to [lindex $arguments [incr word]]
                }
                -through - -rise_through - -fall_through {
                    lappend filters -through [lindex $arguments [incr word]]
                }
            }
        }
        switch -- $command {
            set_max_delay { set sides max }
            set_min_delay { set sides min }
            default {
                set sides [expr {"-setup" in $arguments ? "max" : ("-hold" in $arguments ? "min" : "max min")}]
            }
        }

        set crossing 0
        set crossing_ports 0
        set asynchronous 0
        set same {}
        set count 0
        foreach side $sides {
            dict for {end facts} [endpoints $side {*}$filters] {
                lassign $facts start start_clock end_clock start_port
                if {$start_port && $start in $asynchronous_ports} {
                    set class asynchronous
                    incr asynchronous
                } elseif {$start_clock ne $end_clock && $start_clock ne "" && $end_clock ne ""} {
                    set class crossing
                    incr crossing
                    if {$start_port} { incr crossing_ports }
                } else {
                    set class same-clock
                    lappend same "$start -> $end"
                }
                incr count
                dict set covered $end 1
                puts $listing [join [list $index $command $place $side $end $start $start_clock $end_clock $class] \t]
            }
        }
        result $label [expr {[llength $same] == 0}] \
            [string trim "$command ($sides) at $place: $count endpoints, $crossing crossing clocks\
             ($crossing_ports from an input port), $asynchronous from asynchronous ports, [llength $same] on one clock\
             [join [lrange [lsort -unique $same] 0 1] {, }]"]
    }
    close $listing
    note "covered endpoints, $mode" "[dict size $covered] endpoints have a path under an exception"

    # -----------------------------------------------------------------------
    # Same-clock register paths with and without the exceptions
    # -----------------------------------------------------------------------
    set before {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set starts($name) [register_starts $name]
        foreach side {max min} {
            dict set before $name $side [endpoints $side -from $starts($name) -to $clock]
        }
    }

    replay exceptions

    foreach clock [all_clocks] {
        set name [get_name $clock]
        set period [get_property $clock period]
        foreach side {max min} {
            set after [endpoints $side -from $starts($name) -to $clock]
            set lost 0
            set excepted 0
            set register_ends 0
            dict for {end facts} [dict get $before $name $side] {
                if {[lindex $facts 5]} { continue }
                incr register_ends
                if {![dict exists $after $end]} {
                    incr lost
                } elseif {[lindex [dict get $after $end] 4]} {
                    incr excepted
                }
            }
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            result "$name $check, $mode" [expr {$register_ends > 0 && $lost == 0 && $excepted == 0}] \
                "$register_ends register endpoints on $name paths, $lost no longer timed, $excepted under a delay bound,\
                 period [format %g $period]"
        }
    }

    # Worst path of every endpoint, with everything applied
    foreach side {max min} {
        set bounded 0
        set wrong {}
        set all [endpoints $side]
        dict for {end facts} $all {
            lassign $facts start start_clock end_clock start_port path_delay
            if {!$path_delay} { continue }
            incr bounded
            if {!($start_port && $start in $asynchronous_ports) && ($start_clock eq $end_clock)} {
                lappend wrong "$start -> $end"
            }
        }
        result "worst paths [expr {$side eq "max" ? "setup" : "hold"}], $mode" [expr {[llength $wrong] == 0}] \
            [string trim "[dict size $all] endpoints timed, $bounded under a delay bound, [llength $wrong] of them on one clock\
             [join [lrange $wrong 0 1] {, }]"]
    }

    # Samples for the record
    puts "\n==== $mode: worst same-clock register path on clk"
    report_checks -path_delay max -from $starts(clk) -to [get_clocks clk] -format full_clock -digits 1
    puts "\n==== $mode: worst path from pclk to clk"
    report_checks -path_delay max -from [get_clocks pclk] -to [get_clocks clk] -format full_clock -digits 1

    finish CHECK_EXCEPTIONS_MODE
}

# ===========================================================================
# Driver
# ===========================================================================
if {![file readable $database]} {
    result database 0 "$database is missing"
    finish CHECK_EXCEPTIONS
}
note database $database
note definition "an exception may cover paths between clocks and paths from rst_n or presetn, never a path between registers of one clock"

# One openroad session for each mode
file mkdir $output
foreach mode $modes {
    run_session [info script] [file join $output check_exceptions_$mode.log] \
        CHECK_EXCEPTIONS_MODE $mode [list CHECK_MODE $mode]
}

# Endpoints under an exception in either mode
set covered {}
foreach mode $modes {
    if {![file readable [file join $output exceptions_$mode.tsv]]} { continue }
    set handle [open [file join $output exceptions_$mode.tsv]]
    gets $handle
    while {[gets $handle line] >= 0} { dict set covered [lindex [split $line \t] 4] 1 }
    close $handle
}
note "covered endpoints" "[dict size $covered] endpoints have a path under an exception in some mode"
finish CHECK_EXCEPTIONS
