# ---------------------------------------------------------------------------
# eco_prediction.tcl : ECO round's own timing against its routed result
# ---------------------------------------------------------------------------
# The round's edits are made by flow/eco.tcl itself, and the session stops
# where that script would legalize, so the first view is the one that the
# round repaired against. The same netlist is then timed twice more: with
# the round's input SPEF read again, and with the SPEF of its routed result.

set endpoint_count 5
if {[info exists ::env(PREDICTION_ENDPOINTS)]} { set endpoint_count $::env(PREDICTION_ENDPOINTS) }
set views {session reread routed}

# ---------------------------------------------------------------------------
# Timing of one view
# ---------------------------------------------------------------------------
# The three worst paths to each endpoint within 0.5 ns at the slow corner,
# keyed by endpoint and startpoint: slack, clock and setup terms, and the
# arrival at every point. Pin arrivals are read only once every path end is
# stored, because the search they start frees the path ends.
proc capture_view {} {
    set view {}
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 3 \
        -unique_paths_to_endpoint -slack_max 0.5]
    foreach path $paths {
        set end   [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        if {[dict exists $view $end $start]} continue
        set points [lmap point [get_property $path points] {
            list [get_full_name [get_property $point pin]] [get_property $point arrival]
        }]
        dict set view $end $start [dict create \
            slack    [get_property $path slack] \
            capture  [sta::time_sta_ui [$path target_clk_delay]] \
            setup    [sta::time_sta_ui [$path margin]] \
            required [sta::time_sta_ui [$path data_required_time]] \
            points   $points]
    }
    set latencies {}
    dict for {end starts} $view {
        dict for {start path} $starts {
            if {![dict exists $latencies $start]} { dict set latencies $start [launch_latency [sta::find_pin $start]] }
            dict set view $end $start launch [dict get $latencies $start]
        }
    }
    return $view
}

# Clock arrival at the launching register, 0 for a port
proc launch_latency {start} {
    if {[get_property $start is_port]} { return 0.0 }
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
        if {[get_property $pin is_register_clock]} { return [get_property $pin arrival_max_rise] }
    }
    return 0.0
}

# The startpoint of the worst path of a view to an endpoint
proc worst_start {view end} {
    set best ""
    dict for {start path} [dict get $view $end] {
        if {$best eq "" || [dict get $path slack] < [dict get $view $end $best slack]} { set best $start }
    }
    return $best
}

proc read_view_spef {prefix} {
    read_spef -corner slow ${prefix}_slow.spef
    read_spef -corner fast ${prefix}_fast.spef
}

# ---------------------------------------------------------------------------
# What the round changed
# ---------------------------------------------------------------------------
# Against the net pins and cells that flow/eco.tcl recorded before its edits.
# That script routes the nets of every class but the last again.
proc net_class {net_name} {
    if {![dict exists $::pins_before $net_name]} { return "new net" }
    set net [[ord::get_db_block] findNet $net_name]
    set before [dict get $::pins_before $net_name]
    set pins [lsort [lmap pin $before { lrange $pin 0 1 }]]
    set now [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    if {$pins ne $now} { return "pins changed" }
    if {$before ne [net_pins $net]} { return "resized cell" }
    if {[llength [$net getBTerms]]} { return "port net" }
    return "unchanged net"
}

# The net behind a point: the net into an input pin, or the net that an
# output pin drives, which sets that cell's delay
proc point_class {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || [get_property $pin is_port]} { return [list port ""] }
    set iterm [sta::sta_to_db_pin $pin]
    set net_name [[$iterm getNet] getName]
    set net [net_class $net_name]
    if {![$iterm isOutputSignal]} { return [list $net "wire $net_name"] }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $::cells_before $name]} {
        set cell "new $master"
    } elseif {[lindex [dict get $::cells_before $name] 0] ne $master} {
        set cell "[lindex [dict get $::cells_before $name] 0] to $master"
    } else {
        set cell $master
    }
    return [list $net "cell $cell"]
}

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
# Each stage is the arrival difference between two points of the routed
# view's worst path, taken on the same path in the other views. The table
# lists stages that differ by 2 ps or more, and the slack change from one
# view to the next summed by class.
proc number {value} {
    if {$value eq "-"} { return - }
    return [format %.3f $value]
}

proc row {stage class values} {
    if {"-" in $values} {
        set change -
    } else {
        set change [format %+.3f [expr {[lindex $values 2] - [lindex $values 0]}]]
    }
    puts [format "  %-48s %-14s %8s %8s %8s %8s" $stage $class {*}$values $change]
}

proc accumulate {name key values sign} {
    upvar 1 $name table
    if {"-" in $values} return
    if {![dict exists $table $key]} { dict set table $key {0.0 0.0} }
    lassign [dict get $table $key] first second
    set first  [expr {$first  + $sign * ([lindex $values 1] - [lindex $values 0])}]
    set second [expr {$second + $sign * ([lindex $values 2] - [lindex $values 1])}]
    dict set table $key [list $first $second]
}

proc compare_views {timing} {
    global endpoint_count views
    set routed [dict get $timing routed]
    puts ""
    puts [format "eco_prediction: worst setup, slow corner: session %.3f ns, reread %.3f ns, routed %.3f ns" \
        {*}[lmap view $views { dict get $timing worst $view }]]

    # Worst endpoints of each view
    set ranked {}
    foreach view $views {
        set table [dict get $timing $view]
        set ends [lmap end [dict keys $table] { list $end [dict get $table $end [worst_start $table $end] slack] }]
        foreach item [lrange [lsort -real -index 1 $ends] 0 [expr {$endpoint_count - 1}]] {
            if {[lindex $item 0] ni $ranked} { lappend ranked [lindex $item 0] }
        }
    }
    puts ""
    puts "eco_prediction: worst $endpoint_count endpoints of each view, setup slack (ns)"
    puts [format "  %-48s %8s %8s %8s" endpoint {*}$views]
    set rows [lmap end $ranked {
        list $end {*}[lmap view $views {
            set table [dict get $timing $view]
            if {[dict exists $table $end]} { number [dict get $table $end [worst_start $table $end] slack] } else { list - }
        }]
    }]
    foreach item [lsort -index 3 -real $rows] {
        puts [format "  %-48s %8s %8s %8s" {*}$item]
    }

    # The routed view's worst endpoints and the session's worst one
    set ends [lmap end [dict keys $routed] { list $end [dict get $routed $end [worst_start $routed $end] slack] }]
    set ends [lmap item [lrange [lsort -real -index 1 $ends] 0 [expr {$endpoint_count - 1}]] { lindex $item 0 }]
    set session [dict get $timing session]
    set worst [lindex [lsort -real -index 1 [lmap end [dict keys $session] {
        list $end [dict get $session $end [worst_start $session $end] slack]
    }]] 0 0]
    if {$worst ni $ends && [dict exists $routed $worst]} { lappend ends $worst }
    foreach end $ends {
        set start [worst_start $routed $end]
        set paths {}
        foreach view $views {
            set table [dict get $timing $view]
            dict set paths $view [expr {[dict exists $table $end $start] ? [dict get $table $end $start] : {}}]
        }
        puts ""
        puts "eco_prediction: endpoint $end, from $start"
        puts [format "  %-48s %-14s %8s %8s %8s %8s" stage class {*}$views change]
        set totals {}

        # Clock terms, signed as they enter the slack
        foreach {term sign label} {
            launch  -1 "launch clock latency"
            capture  1 "capture clock latency"
            setup   -1 "setup time"
            other    1 "period, uncertainty, CRPR"
        } {
            set values [lmap view $views {
                set path [dict get $paths $view]
                if {$path eq ""} {
                    list -
                } elseif {$term eq "other"} {
                    number [expr {[dict get $path required] - [dict get $path capture] + [dict get $path setup]}]
                } else {
                    number [dict get $path $term]
                }
            }]
            row $label "clock path" $values
            accumulate totals "clock path" $values $sign
        }

        # Data path, the first stage from the launch clock
        set arrivals [dict map {view path} $paths { expr {$path eq "" ? {} : [concat {*}[dict get $path points]]} }]
        set previous ""
        foreach point [dict get $routed $end $start points] {
            set pin [lindex $point 0]
            set values [lmap view $views {
                set table [dict get $arrivals $view]
                set path [dict get $paths $view]
                if {![dict exists $table $pin]} {
                    list -
                } elseif {$previous eq ""} {
                    number [expr {[dict get $table $pin] - [dict get $path launch]}]
                } elseif {[dict exists $table $previous]} {
                    number [expr {[dict get $table $pin] - [dict get $table $previous]}]
                } else {
                    list -
                }
            }]
            lassign [point_class $pin] class label
            accumulate totals $class $values -1
            if {"-" in $values || abs([lindex $values 2] - [lindex $values 0]) >= 0.002
                || abs([lindex $values 1] - [lindex $values 0]) >= 0.002} {
                row $pin $class $values
                if {$label ne ""} { puts "    $label" }
            }
            set previous $pin
        }
        row slack "" [lmap view $views {
            set path [dict get $paths $view]
            if {$path eq ""} { list - } else { number [dict get $path slack] }
        }]
        if {[dict size $totals]} {
            puts "  slack change by class, session to reread and reread to routed:"
        }
        dict for {class pair} $totals {
            puts [format "    %-16s %+8.3f %+8.3f ns" $class {*}$pair]
        }
    }
}

# ---------------------------------------------------------------------------
# The round up to legalization
# ---------------------------------------------------------------------------
# flow/eco.tcl calls detailed_placement once, after every timing edit. The
# full path reports are kept for the session's worst endpoints and printed
# for the one that is worst once routed.
proc detailed_placement {args} {
    global views endpoint_count
    set timing {}
    set reports {}
    set report_ends {}
    foreach view $views {
        if {$view eq "reread"} { read_view_spef $::env(ECO_SPEF) }
        if {$view eq "routed"} { read_view_spef $::env(ROUTED_SPEF) }
        dict set timing worst $view [sta::worst_slack -max]
        dict set timing $view [capture_view]
        if {$view eq "session"} {
            set table [dict get $timing session]
            set ends [lmap end [dict keys $table] { list $end [dict get $table $end [worst_start $table $end] slack] }]
            set report_ends [lmap item [lrange [lsort -real -index 1 $ends] 0 [expr {2 * $endpoint_count - 1}]] { lindex $item 0 }]
        }
        foreach end $report_ends {
            sta::redirect_string_begin
            report_checks -path_delay max -corner slow -to [sta::find_pin $end] -fields {slew cap input_pins} -digits 3
            dict set reports $view $end [sta::redirect_string_end]
        }
    }
    set routed [dict get $timing routed]
    set worst ""
    foreach end $report_ends {
        if {![dict exists $routed $end]} continue
        set slack [dict get $routed $end [worst_start $routed $end] slack]
        if {$worst eq "" || $slack < $worst_slack} {
            set worst $end
            set worst_slack $slack
        }
    }
    foreach view $views {
        if {$worst eq ""} break
        puts "eco_prediction: view $view"
        puts [dict get $reports $view $worst]
    }
    compare_views $timing
    exit
}

source flow/eco.tcl
