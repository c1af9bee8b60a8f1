# ---------------------------------------------------------------------------
# eco_timing.tcl : slack of the whole top and of the ECO's paths
# ---------------------------------------------------------------------------
# Both corners, each with its own views. The SRAMs' fast view is
# characterized at -55 C, the cells' at -40 C.
proc read_eco_corners {} {
    set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
    set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    define_corners slow fast
    read_liberty -corner slow ${cells}_slow_1p08V_125C.lib
    read_liberty -corner fast ${cells}_fast_1p32V_m40C.lib
    foreach {corner memories tile_lib} [list slow slow_1p08V_125C $::env(TILE_SLOW_LIB) fast fast_1p32V_m55C $::env(TILE_FAST_LIB)] {
        read_liberty -corner $corner $srams/RM_IHPSG13_1P_256x16_c2_bm_bist_$memories.lib
        read_liberty -corner $corner $srams/RM_IHPSG13_2P_256x32_c2_bm_bist_$memories.lib
        read_liberty -corner $corner $tile_lib
    }
}

# Worst slack of one corner and side, over everything or through the given
# pins; a missing path is an error, never a pass
proc eco_slack {corner side {through {}}} {
    set args [list -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {[llength $through]} { lappend args -through $through }
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} { error "eco_timing: no $side path at $corner [expr {[llength $through] ? {through the ECO cells} : {}}]" }
    set worst 1e9
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# One line for each corner and side, printed and appended to a file
proc report_eco_slacks {label file} {
    set through [get_pins -quiet eco_*/*]
    set channel [open $file a]
    foreach corner {slow fast} {
        foreach side {max min} {
            set line [format "%-9s %-4s %-5s all %7.3f ns  eco paths %7.3f ns" $label $corner [expr {$side eq "max" ? "setup" : "hold"}] \
                [eco_slack $corner $side] [eco_slack $corner $side $through]]
            puts "eco: $line"
            puts $channel $line
        }
    }
    close $channel
}
