# ---------------------------------------------------------------------------
# tile_route.tcl : tile global route, antennas and detailed route
# ---------------------------------------------------------------------------
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/cts.odb
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set ::clock_tree_built 1
read_sdc constraints/jet_tile.func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# ---------------------------------------------------------------------------
# Port diodes
# ---------------------------------------------------------------------------
# The top sees the tile only as an abstract without antenna values, so its
# wires into the tile can break the antenna rule at gates in here while
# check_antennas passes at both levels. Every input gets a diode beside its
# pin, and another beside each gate that it drives. A diode protects only
# from the lowest layer that joins it to the gate, and the router may join
# the pin's diode through a layer above the wires to the gate, so only the
# diode beside the gate holds every layer.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set gate_diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set inst [odb::dbInst_create $block $diode "port_diode_[incr diodes]"]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set master [[$load getInst] getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
        set cell_box [[$load getInst] getBBox]
        set cell [odb::dbInst_create $block $diode "gate_diode_[incr gate_diodes]"]
        $cell setLocation [$cell_box xMin] [$cell_box yMin]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
    }
}
puts "tile_route: $diodes port diodes, $gate_diodes diodes at the gates that the ports drive"
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Metal5 holds the tile's supply pins, so signals stop at Metal4. Metal1 is
# left to pin access, as the kit's rails run on it. Metal2 is kept light
# because crowding it slows detailed routing most.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15

# Stops with an error on overflow, leaving the congestion report
global_route -congestion_iterations 50 -congestion_report_file $build/route_congestion.rpt -verbose

estimate_parasitics -global_routing
read_sdc constraints/jet_tile.func.sdc
set timing $build/route_timing.txt
report_worst_slack -max -digits 3 > $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -digits 3 >> $timing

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
detail_route $build/route_drc.rpt $build/route_antennas.rpt

write_db $build/routed.odb
