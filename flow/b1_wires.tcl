# ---------------------------------------------------------------------------
# b1_wires.tcl : routed changed nets into the edited database
# ---------------------------------------------------------------------------
set out $::env(B1_DIR)
read_db $out/stripped.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc b1_wire {name body} {
    global block tech
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "b1_wires: net $name is not in the database" }
    if {[$net getWire] ne "NULL"} { error "b1_wires: net $name has wires already" }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach line [split $body \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        lassign $line step first second third fourth
        switch $step {
            path  { $encoder newPath [$tech findLayer $first] ROUTED }
            point {
                if {$third ne ""} { error "b1_wires: net $name has a point with an extension, which this script does not encode" }
                $encoder addPoint $first $second
            }
            via {
                set via [$tech findVia $first]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [$block findVia $first]
                    if {$via eq "NULL"} { error "b1_wires: via $first of net $name is not in the database" }
                    $encoder addVia $via
                }
            }
            rect  { $encoder addRect $first $second $third $fourth }
            default { error "b1_wires: cannot read '$line' of net $name" }
        }
    }
    $encoder end
}
source $out/routes.tcl

# Every changed net with two pins or more is routed again
set file [open $out/changed_nets.txt]
set unrouted {}
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
close $file
if {[llength $unrouted]} { error "b1_wires: changed nets left without wires: $unrouted" }

write_db $out/routed.odb

# ---------------------------------------------------------------------------
# Local check
# ---------------------------------------------------------------------------
# The routing session saw the held nets as special shapes. The checker runs
# again here, where every net is a signal net, over the changed nets' area.
set dbu [$block getDbUnitsPerMicron]
set changed [dict create]
set file [open $out/changed_nets.txt]
foreach name [split [string trim [read $file]] \n] { dict set changed $name 1 }
close $file
set xs {}
set ys {}
foreach name [dict keys $changed] {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set margin [expr {20 * $dbu}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
file delete $out/wires_drc.rpt
drt::check_drc -box $area -output_file $out/wires_drc.rpt -marker_name b1
source flow/b1_violations.tcl
b1_violations $out/wires_drc.rpt $changed $out/wires_exclude.txt
