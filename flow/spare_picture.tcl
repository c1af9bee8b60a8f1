# ---------------------------------------------------------------------------
# spare_picture.tcl : final layout picture with the spare groups marked
# ---------------------------------------------------------------------------
source flow/spare_cells.tcl
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set width  [expr {[[$block getDieArea] xMax] / $dbu}]
set height [expr {[[$block getDieArea] yMax] / $dbu}]

set centres [spare_centres $block]
if {[dict size $centres] == 0} {
    puts "spare_picture: no spare group in [$block getName]"
    exit 1
}

# Marks over the finish stage's picture, which spans the die
set pixels [lindex [exec identify -format "%w %h" $::env(PICTURE_PNG)] 0]
set scale  [expr {$pixels / $width}]
set radius [expr {max(6, round(12 * $scale))}]
set draw {}
dict for {group centre} $centres {
    lassign $centre x y
    set px [expr {round($x / $dbu * $scale)}]
    set py [expr {round(($height - $y / $dbu) * $scale)}]
    lappend draw -stroke yellow -fill none -strokewidth 3 -draw "circle $px,$py [expr {$px + $radius}],$py"
}
exec convert $::env(PICTURE_PNG) {*}$draw -resize $::env(PICTURE_WIDTH)x -colors 64 $::env(PICTURE_OUT)
puts "spare_picture: [dict size $centres] groups of [$block getName] marked in $::env(PICTURE_OUT)"
