# ---------------------------------------------------------------------------
# spare_cells.tcl : spare cell groups on a regular grid
# ---------------------------------------------------------------------------

# Cells of a group
set spare_group_cells {
    inv_2     2
    buf_4     1
    nand2_1   2
    nor2_1    2
    and2_1    1
    or2_1     1
    xor2_1    1
    xnor2_1   1
    mux2_1    1
    a21oi_1   1
    o21ai_1   1
    sdfrbpq_1 2
}
set spare_flop sdfrbpq_1

# Instance names of a group, with their cell
proc spare_instances {group} {
    set instances [list [list spare_${group}_tielo sg13g2_tielo] [list spare_${group}_tiehi sg13g2_tiehi]]
    foreach {cell count} $::spare_group_cells {
        for {set index 0} {$index < $count} {incr index} {
            set suffix [expr {$count > 1 ? "_[string index ab $index]" : ""}]
            lappend instances [list spare_${group}_${cell}${suffix} sg13g2_$cell]
        }
    }
    return $instances
}

# Two adjacent rows that both hold the span, lower one first, or nothing
proc spare_rows {block x0 x1 y} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
            lappend rows [list [$box yMin] [$box yMax] $row]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] low high row
        if {$y < $low || $y >= $high} continue
        foreach pair [list [list $index [expr {$index + 1}]] [list [expr {$index - 1}] $index]] {
            lassign $pair lower upper
            if {$lower < 0 || $upper >= [llength $rows]} continue
            if {[lindex $rows $lower 1] == [lindex $rows $upper 0]} {
                return [list [lindex $rows $lower 2] [lindex $rows $upper 2]]
            }
        }
    }
    return {}
}

# True when the box overlaps a blockage or a placed instance
proc spare_box_taken {block box} {
    lassign $box x0 y0 x1 y1
    foreach blockage [$block getBlockages] {
        set other [$blockage getBBox]
        if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} { return 1 }
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set other [$inst getBBox]
        if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} { return 1 }
    }
    return 0
}

# ---------------------------------------------------------------------------
# One group
# ---------------------------------------------------------------------------
# The group is built only where two adjacent rows hold its whole cluster
# around the grid point; otherwise the point is left out and nothing is
# created. The flops' scan pins are joined by the scan stage.
proc add_spare_group {block group x y clock_net reset_net} {
    set db   [ord::get_db]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]

    # Split into two rows of near equal width, widest cells first
    set cells {}
    foreach instance [spare_instances $group] {
        lassign $instance name cell
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "spare_cells: no cell $cell in the libraries" }
        lappend cells [list $name $master [$master getWidth]]
    }
    set lower {}
    set upper {}
    set lower_width 0
    set upper_width 0
    foreach cell [lsort -integer -decreasing -index 2 $cells] {
        if {$lower_width <= $upper_width} {
            lappend lower $cell
            incr lower_width [lindex $cell 2]
        } else {
            lappend upper $cell
            incr upper_width [lindex $cell 2]
        }
    }
    set width [expr {max($lower_width, $upper_width)}]

    # Rows and free space
    set rows [spare_rows $block [expr {$x - $width / 2}] [expr {$x + $width / 2 + $site_width}] $y]
    if {[llength $rows] != 2} { return "no two rows hold it" }
    set origin_x [lindex [[lindex $rows 0] getOrigin] 0]
    set x0 [expr {$origin_x + (($x - $width / 2 - $origin_x) / $site_width) * $site_width}]
    set y0 [[[lindex $rows 0] getBBox] yMin]
    set y1 [[[lindex $rows 1] getBBox] yMax]
    if {[spare_box_taken $block [list $x0 $y0 [expr {$x0 + $width}] $y1]]} { return "a macro, blockage or cell lies on it" }

    # Cells, placed and locked, never resized
    set placed {}
    foreach row $rows members [list $lower $upper] {
        set cursor $x0
        set row_y [[$row getBBox] yMin]
        foreach member $members {
            lassign $member name master cell_width
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} { error "spare_cells: cannot create $name" }
            $inst setOrient [$row getOrient]
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus LOCKED
            dict set placed $name $inst
            incr cursor $cell_width
        }
    }

    # Held inputs on the group's own tie-low cell
    set low [odb::dbNet_create $block spare_${group}_low]
    [[dict get $placed spare_${group}_tielo] findITerm L_LO] connect $low
    dict for {name inst} $placed {
        if {[string match *_tie* $name]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            if {[string match *_${::spare_flop}_* $name] && [$mterm getName] ne "D"} continue
            $iterm connect $low
        }
    }

    # Live clock and reset on the flops
    dict for {name inst} $placed {
        if {![string match *_${::spare_flop}_* $name]} continue
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm RESET_B] connect $reset_net
    }
    return ""
}

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------
# Points sit at the centres of a columns by rows grid over the area. Returns
# the count of groups built.
proc add_spare_grid {block area columns rows clock_net reset_net {log ""}} {
    lassign $area x0 y0 x1 y1
    set pitch_x [expr {($x1 - $x0) / double($columns)}]
    set pitch_y [expr {($y1 - $y0) / double($rows)}]
    set dbu [$block getDbUnitsPerMicron]
    set built 0
    set left 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round($x0 + ($column + 0.5) * $pitch_x)}]
            set y [expr {round($y0 + ($row + 0.5) * $pitch_y)}]
            set group [format "%02d" $built]
            set reason [add_spare_group $block $group $x $y $clock_net $reset_net]
            set where [format "(%.1f, %.1f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            if {$reason eq ""} {
                if {$log ne ""} { puts $log [format "group %s  at %-18s" $group $where] }
                incr built
            } else {
                if {$log ne ""} { puts $log [format "left out   at %-18s  %s" $where $reason] }
                incr left
            }
        }
    }
    puts [format "spare cells: %d groups on a %d x %d grid of %.1f x %.1f um, %d points left out" \
        $built $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $left]
    return $built
}

# Group centres, by group
proc spare_centres {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
        set box [$inst getBBox]
        if {[dict exists $boxes $group]} {
            lassign [dict get $boxes $group] x0 y0 x1 y1
            dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set centres {}
    dict for {group box} $boxes {
        lassign $box x0 y0 x1 y1
        dict set centres $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    return $centres
}

# The tie nets are never buffered. The cells themselves stay free of
# dont_touch, because the scan, clock tree and reset repair must join their
# flops' pins; they are locked in place, and no timing path reaches them
# for repair to resize.
proc hold_spare_ties {block} {
    foreach net [$block getNets] {
        if {[regexp {^spare_[0-9]+_low$} [$net getName]]} { $net setDoNotTouch 1 }
    }
}

# Moves a group's flops to another clock and reset
proc set_spare_domain {block group clock_net reset_net} {
    foreach inst [$block getInsts] {
        if {![string match spare_${group}_${::spare_flop}_* [$inst getName]]} continue
        foreach {pin net} [list CLK $clock_net RESET_B $reset_net] {
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $net
        }
    }
}

# Cell area of the spare instances and of the rest
proc spare_area {block} {
    set dbu [$block getDbUnitsPerMicron]
    set spare 0.0
    set other 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match spare_* [$inst getName]]} {
            set spare [expr {$spare + $area}]
        } else {
            set other [expr {$other + $area}]
        }
    }
    return [list $other $spare]
}
