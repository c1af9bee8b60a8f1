# ---------------------------------------------------------------------------
# top_scan.tcl : jet_finder own scan chains stitched by location
# ---------------------------------------------------------------------------
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

read_db $::env(TOP_PLACED_ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(TILE_SLOW_LIB)
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

source flow/scan_chains.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------------------
# Chains 16 to 18 take the clk flops and chain 19 the aclk flops, so that no
# chain mixes the two clocks.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] $inst }
}
set by_clock {}
foreach clock {clk aclk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {![dict exists $scan_flops $name]} continue
        if {[dict exists $by_clock $name]} { error "top_scan: $name is clocked by both clocks" }
        dict set by_clock $name $clock
    }
}
set groups {clk {} aclk {}}
dict for {name inst} $scan_flops {
    if {![dict exists $by_clock $name]} { error "top_scan: scan flop $name has no clock" }
    dict lappend groups [dict get $by_clock $name] $inst
}
puts "top_scan: [llength [dict get $groups clk]] clk flops, [llength [dict get $groups aclk]] aclk flops"

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
set scan_en [[$block findBTerm scan_en] getNet]
dict for {name inst} $scan_flops {
    [$inst findITerm SCE] connect $scan_en
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# The band is cut into strips of equal count by x, and each chain walks its
# strip in bands of 20 um, east and west in turn, from the south edge where
# the scan ports are. A synchronizer's first stage never ends a chain,
# because its output would then reach a port unsynchronized.
proc safe_tail {order} {
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [string match *first_stage* [[lindex $order $last] getName]]} { incr last -1 }
    if {$last < 0} { error "top_scan: a chain holds synchronizer first stages only" }
    return [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]
}

set band   [expr {20 * $dbu}]
set sorted [by_x [dict get $groups clk]]
set total  [llength $sorted]
set first  0
set chains {}
foreach chain {16 17 18} {
    set index  [expr {$chain - 16}]
    set length [expr {$total / 3 + ($index < $total % 3)}]
    lappend chains $chain [safe_tail [serpentine [lrange $sorted $first [expr {$first + $length - 1}]] $band]]
    incr first $length
}
lappend chains 19 [safe_tail [serpentine [dict get $groups aclk] $band]]

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
set report [open $::env(TOP_REPORT_DIR)/scan_chains.txt w]
foreach {chain order} $chains {
    stitch_chain $block $chain $order

    puts $report [format "chain %d  clock %-4s  flops %4d  first %s  last %s" $chain \
        [dict get $by_clock [[lindex $order 0] getName]] [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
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

write_db $::env(TOP_SCAN_ODB)
