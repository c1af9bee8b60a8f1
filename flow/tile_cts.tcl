# ---------------------------------------------------------------------------
# tile_cts.tcl : tile clock tree, timing repair and clock report
# ---------------------------------------------------------------------------
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/scan.odb

# Both corners, so that repair meets setup at the slow one and hold at the
# fast one in the same pass
define_corners slow fast
read_liberty -corner slow $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_sdc constraints/jet_tile.func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on the clock too, so leaf clusters are
# 8 sinks at most, and the root gets a buffer every 100 um. Without buffers
# at the branching points, a small gated tree gets one root buffer driving
# 16 branches. Non-default rules are left off, because repair after the tree
# can stop on them (ODB-0445). Dummy loads are left off too, because with two
# corners loaded the builder finds no master for them (CTS-0118).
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
detailed_placement

# Clock entry buffer
# The clk pin reached the subtree roots through a wire tree of 0.099 pF and
# 631 ohm, which the tile's view can only give as a lumped pin capacitance:
# the top's buffer then drove 0.100 pF in the view and 0.042 pF flat, and the
# view's clock came 0.014 ns late (fast corner, run outline-3to1). One buffer at
# the pin leaves a single gate input on it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set clock_y [expr {[$clock_box yMax] / double($dbu) + 6.0}]
insert_buffer -buffer_cell sg13g2_buf_8 \
    -load_pins [get_pins -of_objects [get_nets clk] -filter "direction == input"] \
    -location [list $clock_x $clock_y] -buffer_name clk_entry -net_name clk_entry_net
detailed_placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# The SDC is read again with the tree built, so the clock is propagated and
# the port budgets count from the registers' mean arrival. scan_en is left
# free while repairing, so the shift paths along the chains get hold repair.
# The parasitics come first, since the lane bounds read the mean arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/jet_tile.func.sdc

# Clock gate subtrees to one mean arrival, then every register leaf to the
# latest leaf
source flow/clock_balance.tcl
set balance_cells [balance_clock_subtrees [gate_subtrees] 0.0 1]
incr balance_cells [balance_leaves "" 0.07e-9]
puts "tile_cts: $balance_cells clock balance buffers"
detailed_placement
estimate_parasitics -placement
read_sdc constraints/jet_tile.func.sdc
unset_case_analysis [get_ports scan_en]

# Sign-off times the slow corner with 1.12 times the extracted capacitance
# and the fast one with 0.88 times, so setup keeps 0.15 ns and hold 0.08 ns.
repair_design
repair_timing -setup -setup_margin 0.15 -repair_tns 100

# Lane capture branches
# Each lane input drives its capture register and the feedthrough mux. Hold
# repair buffers a net at its driver, which would delay the feedthrough too,
# so the capture register gets a buffer of its own beside it first.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach side {westward eastward} {
    foreach bterm [$block getBTerms] {
        if {![string match "${side}_in*" [$bterm getName]]} continue
        regexp {\[([0-9]+)\]} [$bterm getName] -> bit
        set flop [$block findInst "${side}_capture\\\[$bit\\\]\$_DFF_P_"]
        if {$flop eq "NULL"} { error "tile_cts: no capture register for [$bterm getName]" }
        set location [$flop getLocation]
        insert_buffer -buffer_cell sg13g2_buf_1 \
            -load_pins [[sta::find_instance [$flop getName]] find_pin D] \
            -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
            -buffer_name ${side}_capture_buffer_$bit -net_name ${side}_capture_net_$bit
    }
}
detailed_placement
estimate_parasitics -placement

# Delay cells at the failing registers
source flow/delay_cells.tcl

# Own cells sized first, then hold repair for the rest, then the sizes again
# where that repair's cells broke setup
set tuned [balance_delays 1]
incr tuned [balance_delays 1]
repair_timing -hold -hold_margin 0.08
incr tuned [balance_delays 0]
detailed_placement
optimize_mirroring
estimate_parasitics -placement
incr tuned [balance_delays 0]
puts "tile_cts: $tuned delay cells balanced"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# Reported in functional mode, scan_en held at 0 as the SDC sets it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set timing $build/cts_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $timing
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing
report_clock_skew -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# Slack over both corners. Arrival spread over the registers at the slow
# corner, midway between early and late
set latencies [dict get [::clock_arrival::latencies] clk]
set times {}
set total 0.0
dict for {pin corners} $latencies {
    set time [dict get $corners slow]
    lappend times $time
    set total [expr {$total + $time}]
}
set mean [expr {$total / [llength $times]}]
proc nanoseconds {seconds} { return [format %.3f [expr {$seconds * 1e9}]] }
set summary [open $build/cts_summary.txt w]
puts $summary "setup_wns_ns        [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns        [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns         [format %.3f [sta::worst_slack -min]]"
puts $summary "hold_tns_ns         [format %.3f [sta::total_negative_slack -min]]"
puts $summary "registers           [llength $times]"
puts $summary "latency_min_ns      [nanoseconds [tcl::mathfunc::min {*}$times]]"
puts $summary "latency_mean_ns     [nanoseconds $mean]"
puts $summary "latency_max_ns      [nanoseconds [tcl::mathfunc::max {*}$times]]"
puts $summary "latency_spread_ns   [nanoseconds [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]"
close $summary

write_db $build/cts.odb
