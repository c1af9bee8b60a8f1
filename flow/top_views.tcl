# ---------------------------------------------------------------------------
# top_views.tcl : jet_finder abstract LEF for chip integration
# ---------------------------------------------------------------------------
set lef $::env(TOP_LEF)

proc fail {message} {
  puts "ERROR: top_views: $message"
  exit 1
}

proc microns {values dbu} {
  lmap value $values {expr {$value % $dbu == 0 ? $value / $dbu : $value / double($dbu)}}
}

read_db $::env(TOP_FINAL_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# LEF coordinates are taken as database coordinates below
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fail "die origin is at [$die xMin] [$die yMin], not at 0 0"
}

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------

# Hard placement blockage with Metal1 to Metal4 obstructions of the same box
set keepout_metals {Metal1 Metal2 Metal3 Metal4}
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
    continue
  }
  set box [$blockage getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set layers {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $corners} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer $keepout_metals {
    if {$layer ni $layers} {
      lappend missing $layer
    }
  }
  if {[llength $missing] == [llength $keepout_metals]} {
    continue
  }
  if {[llength $missing]} {
    fail "blockage at $corners has no [join $missing {, }] obstruction"
  }
  lappend keepouts $corners
}
if {[llength $keepouts] != 1} {
  fail "found [llength $keepouts] keep-outs in $::env(TOP_FINAL_ODB), expected one"
}
set keepout [lindex $keepouts 0]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
puts "Keep-out      [join [microns $keepout $dbu]] um"

# Metal1 to Metal4 and the cuts between them stay open over the keep-out
set first [[$tech findLayer [lindex $keepout_metals 0]] getNumber]
set last  [[$tech findLayer [lindex $keepout_metals end]] getNumber]
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getNumber] >= $first && [$layer getNumber] <= $last} {
    lappend open_layers [$layer getName]
  }
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# OBS rectangles of a LEF as {layer x0 y0 x1 y1} in database units, with
# the list indices of the section's OBS and END lines
proc obstructions {lines dbu} {
  set start [lsearch -regexp $lines {^\s*OBS\s*$}]
  if {$start < 0} {
    error "no OBS section"
  }
  set rects {}
  set layer ""
  for {set number [expr {$start + 1}]} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^\s*END\s*$} $line]} {
      return [list $rects $start $number]
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
      continue
    } elseif {$layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1]} {
      lappend rects [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    } else {
      error "unparsed OBS line [expr {$number + 1}]: [string trim $line]"
    }
  }
  error "OBS section has no END"
}

proc overlap {x0 y0 x1 y1 keepout} {
  lassign $keepout kx0 ky0 kx1 ky1
  return [expr {max(0, min($x1, $kx1) - max($x0, $kx0)) * max(0, min($y1, $ky1) - max($y0, $ky0))}]
}

# The bloated abstract obstructs every occupied layer over the whole die,
# keep-out included, so its OBS section is written again below.
set abstract $lef.abstract
write_abstract_lef -bloat_occupied_layers $abstract
set file [open $abstract]
set abstract_lines [split [read $file] "\n"]
close $file
file delete $abstract
if {[catch {obstructions $abstract_lines $dbu} result]} {
  fail "$abstract: $result"
}
lassign $result abstract_rects obs_start obs_end

# Each rectangle on an open layer becomes the parts south, north, west and east of the keep-out
set rects {}
foreach rect $abstract_rects {
  lassign $rect layer x0 y0 x1 y1
  if {$layer ni $open_layers || [overlap $x0 $y0 $x1 $y1 $keepout] == 0} {
    lappend rects $rect
    continue
  }
  set inner_x0 [expr {max($x0, $keepout_x0)}]
  set inner_y0 [expr {max($y0, $keepout_y0)}]
  set inner_x1 [expr {min($x1, $keepout_x1)}]
  set inner_y1 [expr {min($y1, $keepout_y1)}]
  foreach part [list [list $x0 $y0 $x1 $inner_y0] [list $x0 $inner_y1 $x1 $y1] \
                     [list $x0 $inner_y0 $inner_x0 $inner_y1] [list $inner_x1 $inner_y0 $x1 $inner_y1]] {
    lassign $part px0 py0 px1 py1
    if {$px1 > $px0 && $py1 > $py0} {
      lappend rects [list $layer {*}$part]
    }
  }
}

set obs_lines {}
set layer ""
foreach rect $rects {
  if {[lindex $rect 0] ne $layer} {
    set layer [lindex $rect 0]
    lappend obs_lines "    LAYER $layer ;"
  }
  lappend obs_lines "     RECT  [join [microns [lrange $rect 1 4] $dbu]] ;"
}
set file [open $lef w]
puts -nonewline $file [join [lreplace $abstract_lines [expr {$obs_start + 1}] [expr {$obs_end - 1}] {*}$obs_lines] "\n"]
close $file

# ---------------------------------------------------------------------------
# Abstract checks
# ---------------------------------------------------------------------------

# Read back: nothing on an open layer over the keep-out, and every layer
# obstructed as in the bloated abstract apart from that
set file [open $lef]
set lef_lines [split [read $file] "\n"]
close $file
if {[catch {obstructions $lef_lines $dbu} result]} {
  file delete $lef
  fail "$lef: $result"
}
set written_rects [lindex $result 0]

set problems {}
set expected [dict create]
foreach rect $abstract_rects {
  lassign $rect layer x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  if {$layer in $open_layers} {
    set area [expr {$area - [overlap $x0 $y0 $x1 $y1 $keepout]}]
  }
  dict incr expected $layer $area
}
set written [dict create]
foreach rect $written_rects {
  lassign $rect layer x0 y0 x1 y1
  if {$layer in $open_layers && [overlap $x0 $y0 $x1 $y1 $keepout] > 0} {
    lappend problems "$layer RECT [join [microns [lrange $rect 1 4] $dbu]] overlaps the keep-out"
  }
  dict incr written $layer [expr {($x1 - $x0) * ($y1 - $y0)}]
}
foreach layer [lsort -unique [concat [dict keys $expected] [dict keys $written]]] {
  set area_expected [expr {[dict exists $expected $layer] ? [dict get $expected $layer] : 0}]
  set area_written  [expr {[dict exists $written $layer] ? [dict get $written $layer] : 0}]
  if {$area_written != $area_expected} {
    lappend problems [format "%s obstructs %.3f um2, the abstract less the keep-out %.3f um2" \
      $layer [expr {double($area_written) / $dbu / $dbu}] [expr {double($area_expected) / $dbu / $dbu}]]
  }
}

set counts [dict create]
foreach rect $written_rects {
  dict incr counts [lindex $rect 0]
}
puts "OBS rects     [join [lmap {layer count} $counts {list $layer $count}] {, }]"
if {[llength $problems]} {
  foreach problem $problems {
    puts "ERROR: top_views: $problem"
  }
  file delete $lef
  exit 1
}
puts "Keep-out open on [join $open_layers {, }]"
