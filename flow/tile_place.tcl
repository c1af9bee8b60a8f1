# ---------------------------------------------------------------------------
# tile_place.tcl : tile placement, repair and placed timing
# ---------------------------------------------------------------------------
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/pdn.odb
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_sdc constraints/jet_tile.func.sdc

# Wire estimates
# The platform's layer values are correlated with extraction on this kit.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# Target density a little above the 58% utilization, so cells spread evenly
global_placement -density 0.66 -timing_driven

# ---------------------------------------------------------------------------
# Lane launch registers
# ---------------------------------------------------------------------------
# A wrap lane launches the column from the far edge of the tile, so the
# placer leaves its launch register and output mux midway, and the 1.2 ns
# launch budget then carries half the tile's width. Each launch register
# and the cell between it and its pin are moved beside the pin, so that the
# long wire lies ahead of the register, inside the full period.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set inset [expr {15 * $dbu}]
set moved 0

# The cell that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

foreach bterm [$block getBTerms] {
    if {![regexp {^(west|east|westward|eastward)_out\[} [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]

    # Back through the placer's buffers to the launch register, taking the
    # lane's output mux on the way
    set cells {}
    set driver [net_driver [$bterm getNet]]
    while {$driver ne "NULL" && [llength $cells] < 8} {
        lappend cells $driver
        if {[string match "*_launch*" [$driver getName]]} break
        set sources {}
        foreach iterm [$driver getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set source [net_driver [$iterm getNet]]
            if {$source ne "NULL"} { lappend sources $source }
        }
        set driver NULL
        foreach source $sources {
            set behind NULL
            if {[string match sg13g2_buf_* [[$source getMaster] getName]]} {
                set behind [net_driver [[$source findITerm A] getNet]]
            }
            if {[llength $sources] == 1 || [string match "*_launch*" [$source getName]]
                || ($behind ne "NULL" && [string match "*_launch*" [$behind getName]])} {
                set driver $source
            }
        }
    }
    if {![string match "*_launch*" [[lindex $cells end] getName]]} {
        error "tile_place: no launch register found behind [$bterm getName]"
    }
    foreach inst $cells {
        $inst setLocation $x $y
        incr moved
    }
}
puts "tile_place: $moved launch cells moved beside their pins"

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------
# Every port gets a buffer of its own, so that the top's wires meet a
# buffer at the tile's edge
estimate_parasitics -placement
buffer_ports

# Slew and load keep 20%, and no wire runs over 500 um unbuffered, because
# the launch registers' inputs now cross the tile and routed wires run
# longer than these estimates
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 500
repair_timing -setup -setup_margin 0.15 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers from repair need their supply pins joined too
global_connect

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $build/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/place_timing.txt

set block [ord::get_db_block]
set counts [dict create cells 0 buffers 0 ties 0]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    dict incr counts cells
    if {[string match sg13g2_buf_* $name]} { dict incr counts buffers }
    if {[string match sg13g2_tie* $name]}  { dict incr counts ties }
}
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set summary [open $build/place_summary.txt w]
puts $summary [format "wns_ns          %.3f" [sta::worst_slack -max]]
puts $summary [format "tns_ns          %.3f" [sta::total_negative_slack -max]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
puts $summary [format "cell_area_um2   %.0f" $cell_area]
puts $summary [format "cells           %d" [dict get $counts cells]]
puts $summary [format "logic_cells     %d" [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]]
puts $summary [format "die_um          %.2f x %.2f" \
    [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]
close $summary

# ---------------------------------------------------------------------------
# Database, DEF and picture
# ---------------------------------------------------------------------------
write_db  $build/placed.odb
write_def $build/placed.def
# The picture is drawn off screen, with no display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 1.0 $build/placed.png
