# ---------------------------------------------------------------------------
# antenna_margin.tcl : diodes at the top's gates near an antenna limit
# ---------------------------------------------------------------------------
# Sourced by the top's timing ECO after its detailed route, with
# detail_route.tcl loaded. check_antennas reads the gate areas of the LEF and
# the routed shapes of the database, and the GDS check (make antenna-top)
# the drawn gates and metal, so their ratios part by a few tenths of a
# percent. On the first top of run clock-pin-slew the GDS check marked the D
# pin of access_rdata[77] at a cumulative Metal4 ratio of 200.9 against
# 200, which check_antennas read as 199.9. Each gate pin whose ratio by
# check_antennas lies within MARGIN percent of a limit gets a diode beside
# its cell (flow/antenna_margin.py finds them). The diodes are legalized with
# every other cell held, their nets lose their wires, and the detailed route
# runs again. Returns the diodes added.
proc repair_near_antennas {margin report drc_report antenna_report} {
    set block [ord::get_db_block]
    check_antennas -verbose -report_file $report
    set near [exec python3 flow/antenna_margin.py $report $margin]
    if {$near eq ""} { return 0 }

    global_route -start_incremental
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set nets [dict create]
    set added 0
    set index 0
    foreach line [split $near \n] {
        lassign [split $line \t] net_name inst_name term
        set net  [$block findNet $net_name]
        set inst [$block findInst $inst_name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term]}]
        if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} {
            error "repair_near_antennas: $inst_name/$term is not on net $net_name"
        }
        while {[$block findInst "antenna_margin_$index"] ne "NULL"} { incr index }
        set cell [odb::dbInst_create $block $diode "antenna_margin_$index"]
        set box [$inst getBBox]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        dict set nets $net_name $net
        incr added
    }

    # Only the diodes move in legalization
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_margin_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detail_route $drc_report $antenna_report
    return $added
}
