# ---------------------------------------------------------------------------
# b1_timing.tcl : slack of B1's paths, endpoints and ports, one corner
# ---------------------------------------------------------------------------
# TIMING_SPEF empty means placement estimates, which give the prediction
# before routing.
set corner $::env(TIMING_CORNER)
set mode   $::env(TIMING_MODE)
set out    $::env(TIMING_OUT)
set_thread_count $::env(THREADS)

read_db $::env(TIMING_ODB)

# Views of the corner
set cells  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set srams  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corners $corner] cell_corner memory_corner
read_liberty ${cells}_$cell_corner.lib
read_liberty $srams/RM_IHPSG13_1P_256x16_c2_bm_bist_$memory_corner.lib
read_liberty $srams/RM_IHPSG13_2P_256x32_c2_bm_bist_$memory_corner.lib
read_liberty $::env(TILE_LIB)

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

    # Endpoints behind the changed nets
    if {[info exists ::env(TIMING_CHANGED)] && $::env(TIMING_CHANGED) ne ""} {
        set pins {}
        set file [open $::env(TIMING_CHANGED)]
        foreach name [split [string trim [read $file]] \n] {
            foreach pin [get_pins -quiet -of_objects [get_nets -quiet [string map {\\ {}} $name]]] {
                if {[get_property $pin direction] eq "input"} { lappend pins $pin }
            }
        }
        close $file
        set file [open $out.fanout w]
        foreach pin [all_fanout -from $pins -endpoints_only -flat] { puts $file [get_full_name $pin] }
        close $file
    }
}
puts "b1_timing: $corner $mode setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
