# ---------------------------------------------------------------------------
# top_route.tcl : jet_finder global route, antennas and detailed route
# ---------------------------------------------------------------------------
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

read_db $::env(TOP_CTS_ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(TILE_SLOW_LIB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Diodes at the gates that the tiles drive
# ---------------------------------------------------------------------------
# The tile's abstract has no antenna values, so a wire from a tile output to
# a gate here can break the antenna rule while check_antennas passes. Each
# such gate gets a diode beside it. The tiles' own inputs have theirs inside
# the tile.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "jet_tile"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
            set box [[$load getInst] getBBox]
            set cell [odb::dbInst_create $block $diode "tile_diode_[incr diodes]"]
            $cell setLocation [$box xMin] [$box yMin]
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
        }
    }
}
puts "top_route: $diodes diodes at gates driven by the tiles"
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Signals on Metal2 to Metal5, TopMetal1 and TopMetal2 hold the grid. Metal1
# is left to pin access. Metal2 is kept light because crowding it slows
# detailed routing most.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Stops with an error on overflow, leaving the congestion report
global_route -congestion_iterations 50 -congestion_report_file $::env(TOP_REPORT_DIR)/route_congestion.rpt -verbose

estimate_parasitics -global_routing
read_sdc $::env(TOP_SDC)
set timing $::env(TOP_REPORT_DIR)/route_timing.txt
report_worst_slack -max -digits 3 > $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -digits 3 >> $timing

# Repair at global route
# Routed lengths show nets that placement took for short: the first route
# left an o21ai_1 driving 185 fF with a 2.7 ns slew. Setup keeps 0.10 ns for
# the slow corner's 1.12 times capacitance in sign-off, and slew and load
# keep 15% for the detailed route's longer wires.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.10 -repair_tns 100
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -digits 3 >> $timing
write_db $::env(TOP_REPORT_DIR)/global_routed.odb

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
source flow/detail_route.tcl
detail_route $::env(TOP_REPORT_DIR)/route_drc.rpt $::env(TOP_REPORT_DIR)/route_antennas.rpt

write_db $::env(TOP_ROUTED_ODB)
