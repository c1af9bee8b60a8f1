# ---------------------------------------------------------------------------
# b1_picture.tcl : B1 top picture with the used spares marked
# ---------------------------------------------------------------------------
source flow/spare_cells.tcl
read_db $::env(PICTURE_ODB)
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set width  [expr {[[$block getDieArea] xMax] / $dbu}]
set height [expr {[[$block getDieArea] yMax] / $dbu}]
set work   $::env(PICTURE_WORK)
file mkdir $work

# Used spares by group from the spare lines of the used list
set names {}
foreach instance [$block getInsts] {
    dict set names [string map {\\ ""} [$instance getName]] $instance
}
set used {}
set channel [open $::env(PICTURE_USED)]
foreach line [split [read $channel] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] ne "spare"} {
        continue
    }
    set name [lindex $fields 1]
    if {![dict exists $names $name] || ![regexp {^spare_([0-9]+)_(.+)$} $name -> group cell]} {
        puts "b1_picture: $name in $::env(PICTURE_USED) is not a spare of [$block getName]"
        exit 1
    }
    dict set used $group $cell [dict get $names $name]
}
close $channel
if {[dict size $used] == 0} {
    puts "b1_picture: $::env(PICTURE_USED) names no spare"
    exit 1
}

# Layout without the power grid, scaled to the picture's width
set ::env(QT_QPA_PLATFORM) offscreen
save_image -area [list 0 0 $width $height] -width 1600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $work/layout.png
set pixels $::env(PICTURE_WIDTH)
set scale  [expr {$pixels / $width}]

proc pixel {x y} {
    return [list [expr {round($x / $::dbu * $::scale)}] [expr {round(($::height - $y / $::dbu) * $::scale)}]]
}

# Free groups faintly, used spares in cyan with their group's label, over
# a darkened layout so that the marks stand out from the routing
set draw {}
dict for {group centre} [spare_centres $block] {
    if {[dict exists $used $group]} {
        continue
    }
    lassign [pixel {*}$centre] px py
    lappend draw -stroke "rgba(255,255,0,0.5)" -fill none -strokewidth 1 -draw "circle $px,$py [expr {$px + 5}],$py"
}
# Labels stack upward from the marks, one line a group, so that nearby
# groups do not cover each other's
set line [dict size $used]
dict for {group cells} $used {
    incr line -1
    set label "group $group: [join [lsort [dict keys $cells]] {, }]"
    dict for {cell instance} $cells {
        set box [$instance getBBox]
        lassign [pixel [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] px py
        lappend draw -stroke cyan -fill none -strokewidth 3 -draw "circle $px,$py [expr {$px + 10}],$py"
        lappend draw -stroke none -fill white -draw "circle $px,$py [expr {$px + 2}],$py"
    }
    # Labels of groups in the east third go to the left of their marks
    set x [expr {$px > 2 * $pixels / 3 ? $px - 14 - 8 * ([string length $label] + 2) : $px + 14}]
    lappend draw -stroke none -fill white -undercolor "rgba(0,0,0,0.7)" -font DejaVu-Sans -pointsize 14 \
        -annotate +$x+[expr {max(16, $py - 16 - 20 * $line)}] " $label "
    puts "b1_picture: $label"
}
file delete -force $::env(PICTURE_OUT)
exec convert $work/layout.png -resize ${pixels}x -fill black -colorize 35% {*}$draw -colors 64 $::env(PICTURE_OUT)
puts "b1_picture: [dict size $used] groups with used spares marked in $::env(PICTURE_OUT)"
