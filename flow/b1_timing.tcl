# ---------------------------------------------------------------------------
# b1_timing.tcl : slack of B1's paths, endpoints and ports, one corner
# ---------------------------------------------------------------------------
# TIMING_SPEF empty means placement estimates, which give the prediction
# before routing.
set corner $::env(TIMING_CORNER)
set mode   $::env(TIMING_MODE)
set out    $::env(TIMING_OUT)
set_thread_count $::env(THREADS)

source [file dirname [info script]]/b1_views.tcl
b1_read_views $::env(TIMING_ODB) $corner

if {$::env(TIMING_SPEF) eq ""} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $::env(TIMING_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/jet_finder.$mode.sdc

# ---------------------------------------------------------------------------
# Paths through the patch
# ---------------------------------------------------------------------------
# The used spares' outputs and the rewired base pins, from the used list
set through {}
if {[info exists ::env(TIMING_USED)] && $::env(TIMING_USED) ne ""} {
    set file [open $::env(TIMING_USED)]
    foreach line [split [read $file] \n] {
        if {[string match #* $line] || [llength $line] < 6} continue
        lassign $line kind inst master pin net
        set name [string map {[ \\[ ] \\]} $inst]
        if {$kind eq "base"} {
            lappend through [get_pins $name/$pin]
        } else {
            foreach output [get_pins -quiet $name/*] {
                if {[get_property $output direction] eq "output"} { lappend through $output }
            }
        }
    }
    close $file
    set through [lsort -unique $through]
}

set file [open $out.paths w]
foreach side {max min} {
    foreach target $through {
        set paths [find_timing_paths -path_delay $side -through $target -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            puts $file [format "%-4s %-40s %s" $side [get_full_name $target] "no path"]
            continue
        }
        set path [lindex $paths 0]
        puts $file [format "%-4s %-40s %8.3f  %s" $side [get_full_name $target] [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $file

# ---------------------------------------------------------------------------
# Every endpoint and port
# ---------------------------------------------------------------------------
if {[info exists ::env(TIMING_ENDPOINTS)] && $::env(TIMING_ENDPOINTS) eq "1"} {
    report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 4 > $out.setup
    report_checks -path_delay min -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 4 > $out.hold
    set file [open $out.inputs w]
    foreach port [get_ports -quiet *] {
        if {[get_property $port direction] ne "input" || [llength [get_clocks -quiet [get_full_name $port]]]} continue
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -from $port -group_path_count 1 -endpoint_path_count 1]
            set slack [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
            puts $file "[get_full_name $port] $side $slack"
        }
    }
    close $file

    # Endpoints of paths through a pin of a changed net
    if {[info exists ::env(TIMING_CHANGED)] && $::env(TIMING_CHANGED) ne ""} {
        set pins {}
        set file [open $::env(TIMING_CHANGED)]
        foreach name [split [string trim [read $file]] \n] {
            set net [get_nets -quiet $name]
            if {![llength $net]} { set net [get_nets -quiet [string map {\\ {}} $name]] }
            if {![llength $net]} { error "b1_timing: changed net $name is not in the netlist" }
            foreach pin [get_pins -quiet -of_objects $net] { lappend pins $pin }
        }
        close $file
        set file [open $out.fanout w]
        set endpoints {}
        foreach path [find_timing_paths -through $pins -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
            dict set endpoints [get_full_name [get_property $path endpoint]] 1
        }
        foreach name [dict keys $endpoints] { puts $file $name }
        close $file
    }
}
puts "b1_timing: $corner $mode setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
