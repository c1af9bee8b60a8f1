# ---------------------------------------------------------------------------
# frozen_start_odb.tcl : top start database of the [frozen] table
# ---------------------------------------------------------------------------
# A DEF carries no core area, and read_def takes the core from the rows,
# which cover only the band at the top. The core of release 1.0's final
# database comes from the committed macro list instead.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(TILE_LEF)
read_def $::env(START_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Die and core of release 1.0
set areas {}
set handle [open $::env(MACRO_REFERENCE)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(die|core)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$} $line -> kind x0 y0 x1 y1]} {
        dict set areas $kind [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
}
close $handle
foreach kind {die core} {
    if {![dict exists $areas $kind]} {
        puts "frozen_start_odb: no $kind line in $::env(MACRO_REFERENCE)"
        exit 1
    }
}
set die [$block getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [dict get $areas die]} {
    puts "frozen_start_odb: the die of $::env(START_DEF) differs from that of $::env(MACRO_REFERENCE)"
    exit 1
}
$block setCoreArea [odb::Rect x {*}[dict get $areas core]]

set core [$block getCoreArea]
write_db $::env(START_ODB)
puts [format "frozen_start_odb: %s with core %.2f %.2f %.2f %.2f um" $::env(START_ODB) \
    [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
