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
# Patch rectangles, which the path walk above leaves out
set rects 0
proc b1_rect {name layer x1 y1 x2 y2} {
    global block rects
    set net [$block findNet $name]
    set swire [lindex [$net getSWires] 0]
    if {$net eq "NULL" || $swire eq ""} { error "b1_route: held net $name has no special wire for its patches" }
    odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
    incr rects
}
source $out/held_rects.tcl
puts "b1_route: $held nets held as special nets with $shapes shapes and $rects patch rectangles, [dict size $changed] nets to route"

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
source flow/b1_violations.tcl
b1_violations $out/route_drc.rpt $changed $out/route_exclude.txt
