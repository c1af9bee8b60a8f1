# ---------------------------------------------------------------------------
# eco_picture.tcl : ECO top picture with its changed cells marked
# ---------------------------------------------------------------------------
# Added cells are every cell of the ECO top that release 1.0 does not hold,
# and removed cells every cell of release 1.0 that the ECO top does not hold.
set out $::env(ECO_DIR)

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START_ODB)
set start [[$start_db getChip] getBlock]
set dbu   [expr {double([$start getDbUnitsPerMicron])}]
set before {}
foreach inst [$start getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict set before [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
set width  [expr {[[$start getDieArea] xMax] / $dbu}]
set height [expr {[[$start getDieArea] yMax] / $dbu}]

read_db $out/final.odb
set final [ord::get_db_block]
set marks [open $out/changes.txt w]
set added 0
set after {}
foreach inst [$final getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    dict set after [$inst getName] 1
    if {[dict exists $before [$inst getName]]} continue
    set box [$inst getBBox]
    puts $marks [format "added   %.2f %.2f %s %s" [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] \
        [$inst getName] [[$inst getMaster] getName]]
    incr added
}
set removed 0
dict for {name place} $before {
    if {[dict exists $after $name]} continue
    puts $marks [format "removed %.2f %.2f %s" {*}$place $name]
    incr removed
}
close $marks
puts "eco_picture: $added cells added, $removed removed, die $width x $height um"

# Marks over the finish stage's picture, which spans the die
set image  $::env(ECO_PICTURE)
set pixels [lindex [exec identify -format "%w %h" $out/final.png] 0]
set scale  [expr {$pixels / $width}]
set draw {}
set channel [open $out/changes.txt]
foreach line [split [string trim [read $channel]] \n] {
    lassign $line kind x y
    set px [expr {round($x * $scale)}]
    set py [expr {round(($height - $y) * $scale)}]
    set colour [expr {$kind eq "added" ? "red" : "cyan"}]
    lappend draw -stroke $colour -fill none -strokewidth 2 -draw "circle $px,$py [expr {$px + 7}],$py"
}
close $channel
exec convert $out/final.png {*}$draw -resize 900x -colors 64 $image
puts "eco_picture: $image"
