# ---------------------------------------------------------------------------
# b1_trace.tcl : full paths of listed endpoints, one corner and mode
# ---------------------------------------------------------------------------
# Writes the worst path of each listed endpoint with both clock paths
# expanded, input pins, loads, slews and nets, for b1_trace.py to compare
# stage by stage between release 2.0 and B1. TRACE_LIST holds lines of
# "side endpoint" (side setup or hold), or "side endpoint startpoint pin ..."
# for one given path, timed from the startpoint through each pin in turn.
# An endpoint, startpoint or pin missing from the design, or a path that
# cannot be found, stops the session.
set corner $::env(TRACE_CORNER)
set mode   $::env(TRACE_MODE)
set out    $::env(TRACE_OUT)
set_thread_count $::env(THREADS)

read_db $::env(TRACE_ODB)

# Views of the corner, as in b1_timing.tcl
set cells  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set srams  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corners $corner] cell_corner memory_corner
read_liberty ${cells}_$cell_corner.lib
read_liberty $srams/RM_IHPSG13_1P_256x16_c2_bm_bist_$memory_corner.lib
read_liberty $srams/RM_IHPSG13_2P_256x32_c2_bm_bist_$memory_corner.lib
read_liberty $::env(TILE_LIB)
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
