# ---------------------------------------------------------------------------
# top_cts.tcl : jet_finder clock trees, timing repair and clock report
# ---------------------------------------------------------------------------
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram $kit/sg13g2_sram/lib
set_thread_count $::env(THREADS)

read_db $::env(TOP_SCAN_ODB)

# Both corners, with the tile's view of each. The SRAMs' fast view is
# characterized at -55 C, the cells' at -40 C.
define_corners slow fast
foreach {corner cells memories tile_lib} [list \
        slow slow_1p08V_125C slow_1p08V_125C $::env(TILE_SLOW_LIB) \
        fast fast_1p32V_m40C fast_1p32V_m55C $::env(TILE_FAST_LIB)] {
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $sram/RM_IHPSG13_1P_256x16_c2_bm_bist_$memories.lib
    read_liberty -corner $corner $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$memories.lib
    read_liberty -corner $corner $tile_lib
}
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# SRAM clock pins off clk while the trees are built. The builder puts every
# macro on one tree with the tiles and delays the SRAMs to the tiles'
# insertion, so they are hung back on beside a register leaf afterwards.
set srams {}
foreach iterm [[$block findNet clk] getITerms] {
    if {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} { dict lappend srams [$iterm getInst] $iterm }
}
dict for {sram pins} $srams {
    foreach iterm $pins { $iterm disconnect }
}

# One zone of the band's ungated registers under each tile, each behind a
# driver of its own. The builder splits every level into halves of equal
# sink count, and most of these registers lie in the western third, so a
# single tree hung western registers on eastern branches 600 to 1,200 um
# away. sg13g2_buf_16 is left out of the buffer list, so each driver is a
# root of its own tree like a clock gate.
set edges {}
foreach tile {u_tile0 u_tile1 u_tile2} {
    set east [[[$block findInst $tile] getBBox] xMax]
    set next [[[$block findInst u_tile[expr {[string index $tile end] + 1}]] getBBox] xMin]
    lappend edges [expr {($east + $next) / 2}]
}
set zones {}
foreach iterm [[$block findNet clk] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} continue
    set zone 0
    foreach edge $edges { if {[lindex [[$iterm getInst] getLocation] 0] >= $edge} { incr zone } }
    dict lappend zones $zone $iterm
}
dict for {zone pins} $zones {
    set loads {}
    set x 0.0
    set y 0.0
    foreach iterm $pins {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [[$iterm getInst] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -buffer_name clk_zone_$zone -net_name clk_zone_net_$zone \
        -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 \
    -distance_between_buffers 100 \
    -branching_point_buffers_distance 50 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -repair_clock_nets \
    -apply_ndr none \
    -dont_use_dummy_load

# Builder's delay buffers out
# Its latency balance stacked up to 16 of them above single clock gates and
# missed the placed arrivals by up to 0.6 ns, so the subtrees are balanced
# below by timing instead.
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    odb::dbInst_destroy $inst
    foreach iterm $loads { $iterm connect $input }
    odb::dbNet_destroy $output
}

# Far registers
# The builder left registers of the scattered sort capture tree up to
# 411 um from their leaf buffer, and the longest leaf wire reached 222 ps
# of clock slew at the typical corner against 150 ps (run eco-closure).
# Registers more than 120 um from their leaf buffer get a buffer of their
# own group, placed among them.
set far_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_(leaf_[0-9]+|[0-9]+_[0-9]+_[0-9]+)_} [$inst getName]]} continue
    lassign [$inst getLocation] dx dy
    set far {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [string match sg13g2_buf_* [$master getName]]
            || [$master getName] eq "sg13g2_slgcp_1"} continue
        lassign [[$iterm getInst] getLocation] lx ly
        if {abs($lx - $dx) + abs($ly - $dy) > 120 * $dbu} { lappend far $iterm }
    }
    while {[llength $far]} {
        lassign [[[lindex $far 0] getInst] getLocation] gx gy
        set group {}
        set rest {}
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] lx ly
            if {abs($lx - $gx) + abs($ly - $gy) <= 60 * $dbu} { lappend group $iterm } else { lappend rest $iterm }
        }
        set far $rest
        set x 0.0
        set y 0.0
        set loads {}
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] lx ly
            set x [expr {$x + $lx / double([llength $group])}]
            set y [expr {$y + $ly / double([llength $group])}]
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name clk_far -net_name clk_far_net \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
        incr far_buffers

        # In series behind the leaf buffer, such a group came 0.2 to 0.37 ns
        # after its subtree's mean (run cts-balance), so the buffer is moved
        # beside the leaf buffer where its net has room within the fanout of 8.
        set far_buffer [[[[lindex $group 0] getNet] getFirstOutput] getInst]
        set upstream [[$inst findITerm A] getNet]
        if {[llength [$upstream getITerms]] <= 8} {
            set input [$far_buffer findITerm A]
            $input disconnect
            $input connect $upstream
        }
    }
}
puts "top_cts: $far_buffers buffers for far registers"

# SRAMs back on, each through a buffer of its own driven from the net above
# the nearest register leaf whose net has room for one more load within
# the fanout limit of 8. Two SRAMs on one such net made 9 (run eco-closure).
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*clk_zone_net_* [$inst getName]]} { lappend leaves $inst }
}
dict for {sram pins} $srams {
    lassign [[lindex $pins 0] getAvgXY] ok px py
    set nearest ""
    set best 1e12
    foreach leaf $leaves {
        set loads [expr {[llength [[[$leaf findITerm A] getNet] getITerms]] - 1}]
        lassign [$leaf getLocation] lx ly
        if {$loads < 8 && abs($lx - $px) + abs($ly - $py) < $best} {
            set nearest $leaf
            set best [expr {abs($lx - $px) + abs($ly - $py)}]
        }
    }
    if {$nearest eq ""} { error "top_cts: no clk net with room for [$sram getName]" }
    set loads {}
    foreach iterm $pins {
        $iterm connect [[$nearest findITerm A] getNet]
        lappend loads [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name clk_sram -net_name clk_sram_net \
        -location [list [expr {$px / $dbu}] [expr {$py / $dbu - 8.0}]]
}
detailed_placement

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TOP_SDC)

# ---------------------------------------------------------------------------
# clk subtree balance
# ---------------------------------------------------------------------------
# Each root first gets one buffer, so that the later steps behind it leave
# the loads of the shared tree unchanged.
source flow/clock_balance.tcl
set subtrees [clock_subtrees]
set balance_cells 0
dict for {name subtree} $subtrees {
    delay_root [lindex $subtree 0]
    incr balance_cells
}
set insertion [tile_insertion $::env(TILE_SLOW_LIB)]
incr balance_cells [balance_clock_subtrees $subtrees $insertion 1]

# Band leaves up to the tiles' mean register arrival
set tile_arrivals [lmap tile {u_tile0 u_tile1 u_tile2 u_tile3} { subtree_arrival [dict get $subtrees $tile] $insertion }]
set tile_mean [expr {[tcl::mathop::+ {*}$tile_arrivals] / 4.0}]
puts "top_cts: [advance_far_leaves $tile_mean 0.07e-9] far-register buffers driven from their subtree's root"
incr balance_cells [balance_leaves $tile_mean 0.07e-9]
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# aclk balance
# ---------------------------------------------------------------------------
# aclk runs in phase with clk and its registers exchange data with clk ones,
# so its tree is delayed at the root until its mean arrival meets clk's at
# the slow corner. Each step is one delay cell, placed beside the root pin.
proc mean_arrival {clock} {
    return [mean_clock_arrival $clock slow]
}

set aclk_port [$block findBTerm aclk]
set aclk_pin  [lindex [$aclk_port getBPins] 0]
set root_box  [$aclk_pin getBBox]
set dbu       [$block getDbUnitsPerMicron]
set root_xy   [list [expr {[$root_box xMin] / double($dbu)}] [expr {([$root_box yMax] / double($dbu)) + 10.0}]]
set gap       [expr {[mean_arrival clk] - [mean_arrival aclk]}]
puts [format "top_cts: clk %.3f ns, aclk %.3f ns before balance" [mean_arrival clk] [mean_arrival aclk]]
set step 0
while {$gap > 0.30 && $step < 12} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets [[$aclk_port getNet] getName]] \
        -location $root_xy -buffer_name aclk_balance_$step -net_name aclk_balance_net_$step
    estimate_parasitics -placement
    set gap [expr {[mean_arrival clk] - [mean_arrival aclk]}]
    incr step
}
if {$gap > 0.10} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [[$aclk_port getNet] getName]] \
        -location $root_xy -buffer_name aclk_balance_$step -net_name aclk_balance_net_$step
    estimate_parasitics -placement
    set gap [expr {[mean_arrival clk] - [mean_arrival aclk]}]
}
puts [format "top_cts: clk %.3f ns, aclk %.3f ns after %d delay cells" [mean_arrival clk] [mean_arrival aclk] $step]
detailed_placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# The SDC is read again, so that the port budgets count from the new mean
# arrivals. scan_en and test_mode are left free, so that the shift paths get
# hold repair too.
estimate_parasitics -placement
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design

# Slow wires
# Setup repair leaves a gate that drives a long wire at a slow edge alone:
# an sg13g2_o21ai_1 in the sort drove 67 fF at 1.03 ns of slew, 0.84 ns of a
# path that missed setup by 0.50 ns at this stage (run outline-3to1). Each
# signal driver with more than 0.8 ns of slew gets a buffer beside it, as
# the ECO stage does on the routed top.
set slow_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {[get_property $pin is_clock] || [get_property $pin slew_max] <= 0.8} continue
  lassign [$driver getAvgXY] ok x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name slow_wire -net_name slow_wire_net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr slow_wires
}
puts "top_cts: $slow_wires slow wires buffered"
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# Hold cells that break setup are resized to the size that leaves the most
# of both slacks, as in the tile
source flow/delay_cells.tcl
puts "top_cts: [balance_delays 0 0.10 0.05] delay cells balanced"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set timing $::env(TOP_REPORT_DIR)/cts_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $timing
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

set summary [open $::env(TOP_REPORT_DIR)/cts_summary.txt w]
puts $summary "setup_wns_ns        [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns        [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns         [format %.3f [sta::worst_slack -min]]"
puts $summary "hold_tns_ns         [format %.3f [sta::total_negative_slack -min]]"
puts $summary "clk_mean_slow_ns    [format %.3f [mean_arrival clk]]"
puts $summary "aclk_mean_slow_ns   [format %.3f [mean_arrival aclk]]"
puts $summary "aclk_delay_cells    $step"
puts $summary "clk_balance_cells   $balance_cells"
close $summary

write_db $::env(TOP_CTS_ODB)
