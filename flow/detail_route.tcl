# ---------------------------------------------------------------------------
# detail_route.tcl : detailed route with antenna repair, shared by the route
# and ECO stages of both levels
# ---------------------------------------------------------------------------
# Antennas that detailed routing leaves get diodes and another pass, at most
# three times, and the last check is written to the antenna report.
proc detail_route {drc_report antenna_report} {
    detailed_route -output_drc $drc_report -verbose 1
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas
        detailed_route -output_drc $drc_report -verbose 1
        incr rounds
    }
    check_antennas -report_file $antenna_report
}
