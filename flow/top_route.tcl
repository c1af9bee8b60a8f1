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
# Diodes at the inputs of hardened blocks
# ---------------------------------------------------------------------------
# The tile's abstract holds neither the gates nor the metal inside it, and
# check_antennas leaves out the metal inside a memory, whose abstract gives
# its own ratio as up to 41% of the limit (ANTENNAMAXAREACAR 82.4 against
# 200). So a wire here into such an input can break the antenna rule at a
# gate inside while check_antennas passes. The same holds for the wires of
# chip integration into this block's own inputs. A diode protects only from the lowest layer that joins it to the
# gate, so each such input gets one beside it:
#   - each input of this block, and each gate that such an input drives
#   - each input of a memory or tile whose net a cell here drives, except a
#     tie cell's net, which the tie cell's own diffusion beside it holds
#   - each gate here that a tile output drives, since the tile's abstract
#     holds no driver area either
# The tiles' inputs have diodes beside their gates inside the tile, and a
# net from one tile to the next has no row beside its pins.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global block diode diodes
    set cell [odb::dbInst_create $block $diode "input_diode_[incr diodes]"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
}
proc is_diode {iterm} {
    return [expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}]
}
proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# This block's inputs and the gates that they drive
set port_diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT" && ![is_diode $load]} { lappend loads $load }
    }
    add_diode $net {*}[center [[lindex [$bterm getBPins] 0] getBBox]]
    incr port_diodes
    foreach load $loads {
        if {[[[$load getInst] getMaster] isBlock]} {
            add_diode $net {*}[center [$load getBBox]]
        } else {
            set box [[$load getInst] getBBox]
            add_diode $net [$box xMin] [$box yMin]
        }
        incr port_diodes
    }
}

# Memory and tile inputs driven from here
set macro_diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set skip 1
        foreach driver [$net getITerms] {
            if {[$driver getIoType] ne "OUTPUT"} continue
            set master [[$driver getInst] getMaster]
            set skip [expr {[$master isBlock] || [string match sg13g2_tie* [$master getName]]}]
        }
        if {$skip} continue
        add_diode $net {*}[center [$iterm getBBox]]
        incr macro_diodes
    }
}

# Gates driven by the tiles
set tile_diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "jet_tile"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock] || [is_diode $load]} continue
            set box [[$load getInst] getBBox]
            add_diode $net [$box xMin] [$box yMin]
            incr tile_diodes
        }
    }
}
puts "top_route: $port_diodes diodes at the block's inputs and their gates, $macro_diodes at memory and tile inputs,\
      $tile_diodes at gates driven by the tiles"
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
