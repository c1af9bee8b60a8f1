# ---------------------------------------------------------------------------
# tile_scan.tcl : tile scan chains stitched by location
# ---------------------------------------------------------------------------
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/placed.odb
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_sdc constraints/jet_tile.func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

source flow/scan_chains.tcl

set block [ord::get_db_block]
set chains 4

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst $flops {
    [$inst findITerm SCE] connect $scan_en
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# The flops are cut into four strips of equal count across the tile. Each
# chain runs north through the west half of its strip and back south through
# the east half, in bands of 20 um walked east and west in turn, so both
# chain ends lie near the scan ports on the south edge.
set band   [expr {20 * [$block getDbUnitsPerMicron]}]
set sorted [by_x $flops]
set total  [llength $sorted]
set first  0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains)}]
    set strip  [lrange $sorted $first [expr {$first + $length - 1}]]
    set half   [expr {$length / 2}]
    set north  [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1]
    set south  [serpentine [lrange $strip $half end] $band 0]
    lappend orders [concat $north $south]
    incr first $length
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# Strips go to the ports in the order of their x, west strip to the west
# port.
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
    lappend ports [list [[$pin getBBox] xMin] $chain]
}
set ports [lmap item [lsort -integer -index 0 $ports] {lindex $item 1}]

set report [open $build/scan_chains.txt w]
foreach order $orders chain $ports {
    stitch_chain $block $chain $order
    set head [lindex $order 0]
    set tail [lindex $order end]
    puts $report [format "chain %d  flops %4d  first %s  last %s" \
        $chain [llength $order] [$head getName] [$tail getName]]
}
close $report

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------
# scan_en now reaches every flop. Its case analysis is lifted, because
# repair_design leaves a constant net without a buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

write_db $build/scan.odb
