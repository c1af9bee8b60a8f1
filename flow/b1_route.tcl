# ---------------------------------------------------------------------------
# b1_route.tcl : route the changed nets around every held wire
# ---------------------------------------------------------------------------
# The router rips up neighbours and clock trunks of a routed database, so
# this session reads the DEF, turns every net but the changed ones into a
# special net with its shapes as special wires, and routes what is left.
set out $::env(B1_DIR)
set_thread_count $::env(THREADS)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(TILE_LEF)
read_def $out/stripped.def
set block [ord::get_db_block]

set changed [dict create]
set file [open $out/changed_nets.txt]
foreach name [split [string trim [read $file]] \n] { dict set changed $name 1 }
close $file

# ---------------------------------------------------------------------------
# Held nets
# ---------------------------------------------------------------------------
# A via becomes its boxes, cut included, which is all the router needs of
# an obstacle.
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    $net setSpecial
    incr held
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box  [$shape getBox]
                set vbox [$via getBBox]
                set dx [expr {[$box xMin] - [$vbox xMin]}]
                set dy [expr {[$box yMin] - [$vbox yMin]}]
                foreach part [$via getBoxes] {
                    odb::dbSBox_create $swire [$part getTechLayer] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
                        [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}] NONE
                    incr shapes
                }
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                incr shapes
            }
        }
    }
    odb::dbWire_destroy $wire
}
puts "b1_route: $held nets held as special nets with $shapes shapes, [dict size $changed] nets to route"

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
# Metal1 to Metal4 only, and no antenna repair, because a diode is a new cell
set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -verbose 1 -droute_end_iter 20
check_antennas -report_file $out/route_antennas.rpt
write_def $out/routed_scratch.def

# ---------------------------------------------------------------------------
# Violations left
# ---------------------------------------------------------------------------
# A held wire over a pin that the patch needs cannot move. Where a violation
# of a changed net lies on a spare cell, that spare is left out of the next
# round, and where it lies on another cell, the base net is given up for
# another of the same function.
set violations 0
set spares {}
set nets {}
set unresolved 0
if {[file exists $out/route_drc.rpt]} {
    set file [open $out/route_drc.rpt]
    set sources {}
    foreach line [split [read $file] \n] {
        if {[regexp {srcs: (.*)} $line -> sources]} continue
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} continue
        incr violations
        set dbu [$block getDbUnitsPerMicron]
        set margin [expr {1.0 * $dbu}]
        set box [list [expr {$x1 * $dbu - $margin}] [expr {$y1 * $dbu - $margin}] [expr {$x2 * $dbu + $margin}] [expr {$y2 * $dbu + $margin}]]
        set resolved 0
        foreach source $sources {
            if {![regexp {^net:(.*)$} $source -> name] || ![dict exists $changed $name]} continue
            foreach iterm [[$block findNet $name] getITerms] {
                set inst [$iterm getInst]
                set bbox [$inst getBBox]
                if {[$bbox xMax] < [lindex $box 0] || [$bbox xMin] > [lindex $box 2] ||
                    [$bbox yMax] < [lindex $box 1] || [$bbox yMin] > [lindex $box 3]} continue
                if {[string match spare_* [$inst getName]]} {
                    lappend spares [$inst getName]
                    set resolved 1
                } elseif {![string match b1_* $name]} {
                    lappend nets $name
                    set resolved 1
                }
            }
        }
        if {!$resolved} { incr unresolved }
    }
    close $file
}
set spares [lsort -unique $spares]
set nets   [lsort -unique $nets]
puts "b1_route: $violations violations, spares to leave out: [join $spares { }], base nets to give up: [join $nets { }], $unresolved unresolved"
set file [open $out/route_exclude.txt w]
foreach name $spares { puts $file "spare $name" }
foreach name $nets { puts $file "net $name" }
close $file
