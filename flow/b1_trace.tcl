# ---------------------------------------------------------------------------
# b1_trace.tcl : full paths of listed endpoints, one corner and mode
# ---------------------------------------------------------------------------
# Writes the worst path of each listed endpoint with both clock paths
# expanded, input pins, loads, slews and nets, for b1_trace.py to compare
# stage by stage between the base top and B1. TRACE_LIST holds lines of
# "side endpoint" (side setup or hold), or "side endpoint startpoint pin ..."
# for one given path, timed from the startpoint through each pin in turn.
# An endpoint, startpoint or pin missing from the design, or a path that
# cannot be found, stops the session.
set corner $::env(TRACE_CORNER)
set mode   $::env(TRACE_MODE)
set out    $::env(TRACE_OUT)
set_thread_count $::env(THREADS)

source [file dirname [info script]]/b1_views.tcl
b1_read_views $::env(TRACE_ODB) $corner
read_spef $::env(TRACE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/jet_finder.$mode.sdc

set file [open $::env(TRACE_LIST)]
set wanted [split [string trim [read $file]] \n]
close $file
if {![llength $wanted]} { error "b1_trace: $::env(TRACE_LIST) lists no endpoint" }

# Ports by name, since a bus bit's brackets read as a pattern in get_ports
set ports {}
foreach port [get_ports *] { dict set ports [get_full_name $port] $port }

proc find_object {name kinds} {
    set escaped [string map {[ \\[ ] \\]} $name]
    foreach kind $kinds {
        if {$kind eq "port"} {
            if {[dict exists $::ports $name]} { return [dict get $::ports $name] }
        } else {
            set object [get_$kind -quiet $escaped]
            if {[llength $object]} { return $object }
            # A bus pin of a macro's Liberty model is found by its index as
            # written, so the unescaped name is tried too, taking only the
            # object of exactly that name
            foreach object [get_$kind -quiet $name] {
                if {[get_full_name $object] eq $name} { return $object }
            }
        }
    }
    error "b1_trace: $name is not in the design"
}

close [open $out w]
set count 0
foreach line $wanted {
    set side [lindex $line 0]
    set name [lindex $line 1]
    set delay [dict get {setup max hold min} $side]
    set options [list -to [find_object $name {pins port}] -path_delay $delay]
    if {[llength $line] > 2} {
        lappend options -from [find_object [lindex $line 2] {cells port pins}]
        foreach pin [lrange $line 3 end] { lappend options -through [find_object $pin {pins port}] }
    }
    if {![llength [find_timing_paths {*}$options -group_path_count 1 -endpoint_path_count 1]]} {
        error "b1_trace: no $side path to $name as listed"
    }
    set marker [open $out a]
    puts $marker "TRACE $side $name"
    close $marker
    report_checks {*}$options -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {input_pins cap slew net} -digits 6 >> $out
    incr count
}
set marker [open $out a]
puts $marker "TRACE END $count"
close $marker
puts "b1_trace: $corner $mode, $count paths written to $out"
