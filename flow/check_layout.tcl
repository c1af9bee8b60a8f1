# ---------------------------------------------------------------------------
# check_layout.tcl : routed layout targets of jet_tile and jet_finder
# ---------------------------------------------------------------------------

set tile_odb     $::env(TILE_ODB)
set top_odb      $::env(TOP_ODB)
set tile_limits  $::env(TILE_LIMITS)
set top_limits   $::env(TOP_LIMITS)

# Targets (um)
set channel_limit      30.0

# Keep-out from x = W/2 - 500 um and y = 30 um, closed to Metal1 to Metal4
set keepout_offset     500.0
set keepout_size       200.0
set keepout_y          30.0
set keepout_top_level  4

set failures 0

source flow/layout_common.tcl

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

# One line a target. A body returns value, limit, pass and a note; a body
# that cannot run fails.
proc target {level name body} {
  if {[catch {uplevel #0 $body} result]} {
    set result [list - - 0 "cannot run: [lindex [split $result \n] 0]"]
  }
  lassign $result value limit ok note
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-4s  %-10s  %-17s  %-16s  %-18s  %s" [expr {$ok ? "PASS" : "FAIL"}] $level $name $value $limit $note]
}

proc first_few {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set more [expr {[llength $items] > 3 ? ", ..." : ""}]
  return ": [join [lrange $items 0 2] {, }]$more"
}

# Each level is read into a database of its own, so both are open at once
proc load_block {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$file holds no block"
  }
  return [$chip getBlock]
}

proc block_of {level} {
  if {[dict exists $::load_errors $level]} {
    error [dict get $::load_errors $level]
  }
  return [dict get $::blocks $level]
}

# Die area and aspect ratio against their goals
proc outline {level limits} {
  set block [block_of $level]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width  [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set area [expr {$width * $height}]
  lassign [goal_bounds $limits die_area_um2] area_min area_max
  set ok [expr {$area_max ne "" && $area <= $area_max}]
  set text [format "%.0f um2" $area]
  set note [format "die %.2f x %.2f um" $width $height]
  if {$level eq "jet_finder"} {
    lassign [goal_bounds $limits die_aspect_ratio] aspect_min aspect_max
    set aspect [expr {$width / $height}]
    set ok [expr {$ok && $aspect_min ne "" && $aspect_max ne "" && $aspect >= $aspect_min && $aspect <= $aspect_max}]
    append text [format ", %.3f" $aspect]
    set area_max "$area_max, $aspect_min to $aspect_max"
  }
  list $text "at most $area_max" $ok $note
}

# The [routing] table of a limits file, read by a TOML parser
proc routing_limit {file key} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set script {import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["routing"][sys.argv[2]])}
  if {[catch {exec python3 -c $script $file $key} value]} {
    error "no $key under \[routing\] in $file"
  }
  return $value
}

proc layer_level {block name} {
  set layer [[[$block getDataBase] getTech] findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    error "$name is not a routing layer"
  }
  return [$layer getRoutingLevel]
}

proc layer_name {block level} {
  return [[[[$block getDataBase] getTech] findRoutingLayer $level] getName]
}

proc inside {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Cell area without fill and decap, which the kit classes as spacers
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

proc fill_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      incr count
    }
  }
  return $count
}

proc microns {block value} {
  return [format %.2f [expr {double($value) / [$block getDbUnitsPerMicron]}]]
}

# Keep-out of the process monitor and temperature sensor, from the die width
proc keepout_box {block} {
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {round(([[$block getDieArea] dx] / 2.0 / $dbu - $::keepout_offset) * $dbu)}]
  set y0 [expr {round($::keepout_y * $dbu)}]
  set size [expr {round($::keepout_size * $dbu)}]
  return [list $x0 $y0 [expr {$x0 + $size}] [expr {$y0 + $size}]]
}

proc tiles_of {block} {
  set tiles {}
  foreach k {0 1 2 3} {
    set inst [$block findInst u_tile$k]
    if {$inst eq "NULL"} {
      error "no instance u_tile$k"
    }
    lappend tiles $inst
  }
  return $tiles
}

# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------

# Every net's wires, vias and port pins, in one pass a level. Gives the
# highest routing level of each wired net by kind, and the nets with a shape
# of Metal1 to Metal4 inside the keep-out box, if one is given. A via counts
# at its top layer for the height and at its bottom layer for the keep-out.
proc scan_wiring {block keepout} {
  set signal [dict create]
  set supply [dict create]
  set inside_keepout {}
  foreach net [$block getNets] {
    set highest 0
    set hit 0
    set shapes 0

    foreach_shape $net shape {
      lassign [shape_levels $shape] bottom top
      incr shapes
      set highest [expr {max($highest, $top)}]
      if {[llength $keepout] == 4 && $bottom <= $::keepout_top_level && [inside $shape {*}$keepout]} {
        set hit 1
      }
    }

    # Port pins
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set level [[$box getTechLayer] getRoutingLevel]
          incr shapes
          set highest [expr {max($highest, $level)}]
          if {[llength $keepout] == 4 && $level <= $::keepout_top_level && [inside $box {*}$keepout]} {
            set hit 1
          }
        }
      }
    }

    if {$shapes == 0} {
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
      dict set supply [$net getName] $highest
    } else {
      dict set signal [$net getName] $highest
    }
    if {$hit} {
      lappend inside_keepout [$net getName]
    }
  }
  return [dict create signal $signal supply $supply keepout $inside_keepout]
}

# Scanned once a level, on first use
set wiring [dict create]
proc wiring_of {level} {
  if {![dict exists $::wiring $level]} {
    set block [block_of $level]
    set keepout [expr {$level eq "jet_finder" ? [keepout_box $block] : {}}]
    set result [scan_wiring $block $keepout]
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        incr routed
      }
    }
    dict set result routed $routed
    dict set ::wiring $level $result
  }
  return [dict get $::wiring $level]
}

# Signal wiring that is judged needs a routed database
proc routed_wiring_of {level} {
  set result [wiring_of $level]
  if {[dict get $result routed] == 0} {
    error "no signal net has wires: the database is not routed"
  }
  return $result
}

# Signal nets above the level limit, and the highest layer used
proc signal_layers {level limits} {
  set block [block_of $level]
  set limit [routing_limit $limits top_layer]
  set limit_level [layer_level $block $limit]
  set result [routed_wiring_of $level]
  set highest 0
  set above {}
  dict for {net top} [dict get $result signal] {
    set highest [expr {max($highest, $top)}]
    if {$top > $limit_level} {
      lappend above "$net [layer_name $block $top]"
    }
  }
  list [layer_name $block $highest] "up to $limit" [expr {[llength $above] == 0}] \
    "[dict get $result routed] routed nets, [llength $above] above $limit[first_few $above]"
}

# Supply wiring and supply pins up to exactly the limit layer
proc supply_layers {level limits} {
  set block [block_of $level]
  set limit [routing_limit $limits top_supply_layer]
  set limit_level [layer_level $block $limit]
  set result [wiring_of $level]
  set highest 0
  set wrong {}
  dict for {net top} [dict get $result supply] {
    set highest [expr {max($highest, $top)}]
    if {$top != $limit_level} {
      lappend wrong "$net up to [layer_name $block $top]"
    }
  }
  set pinned {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] == $limit_level} {
          lappend pinned [[$bterm getNet] getName]
        }
      }
    }
  }
  foreach net {VDD VSS} {
    if {![dict exists $result supply $net]} {
      lappend wrong "$net has no wiring"
    } elseif {$net ni $pinned} {
      lappend wrong "$net has no pin on $limit"
    }
  }
  set value [expr {$highest > 0 ? [layer_name $block $highest] : "none"}]
  list $value "exactly $limit" [expr {[llength $wrong] == 0}] \
    "[dict size [dict get $result supply]] supply nets, pins on $limit[first_few $wrong]"
}

# ---------------------------------------------------------------------------
# Databases
# ---------------------------------------------------------------------------

set blocks [dict create]
set load_errors [dict create]
foreach {level file} [list jet_tile $tile_odb jet_finder $top_odb] {
  if {[catch {load_block $file} result]} {
    dict set load_errors $level $result
  } else {
    dict set blocks $level $result
  }
}

puts [format "%-4s  %-10s  %-17s  %-16s  %-18s  %s" "" Level Target Value Limit Note]

# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------

target jet_tile "final utilization" {
  set block [block_of jet_tile]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set free [expr {$free - [[$inst getMaster] getArea]}]
    }
  }
  set value [expr {100.0 * [cell_area $block] / $free}]
  list [format "%.1f %%" $value] "reported" 1 \
    "cell area over core less macros, [fill_count $block] fill and decap cells left out; the 58% target is the starting figure, held at the floorplan by check_floorplan.tcl"
}

target jet_tile "outline" {
  outline jet_tile $tile_limits
}

target jet_tile "signal layers" {
  signal_layers jet_tile $tile_limits
}

target jet_tile "supply layers" {
  supply_layers jet_tile $tile_limits
}

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

# The rows cover the band less the SRAMs, their halos and the keep-out
target jet_finder "final band utilization" {
  set block [block_of jet_finder]
  set rows 0.0
  foreach row [$block getRows] {
    set rows [expr {$rows + double([[$row getBBox] dx]) * [[$row getBBox] dy]}]
  }
  if {$rows == 0} {
    error "the database has no rows"
  }
  set value [expr {100.0 * [cell_area $block] / $rows}]
  list [format "%.1f %%" $value] "reported" 1 \
    "cell area over the band's rows, [fill_count $block] fill and decap cells left out; the 53% target is the starting figure, held at the floorplan by check_floorplan.tcl"
}

target jet_finder "outline" {
  outline jet_finder $top_limits
}

target jet_finder "channel width" {
  set block [block_of jet_finder]
  set tiles [tiles_of $block]
  set widest 0
  set widths {}
  set wrong {}
  foreach west [lrange $tiles 0 2] east [lrange $tiles 1 3] {
    set width [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    set widest [expr {max($widest, $width)}]
    lappend widths [microns $block $width]
    if {$width <= 0 || $width > round($channel_limit * [$block getDbUnitsPerMicron])} {
      lappend wrong "[$west getName] to [$east getName]"
    }
  }
  foreach tile [lrange $tiles 1 3] {
    if {[[$tile getBBox] yMin] != [[[lindex $tiles 0] getBBox] yMin]} {
      lappend wrong "[$tile getName] off the row of u_tile0"
    }
  }
  list "[microns $block $widest] um" [format "up to %.0f um" $channel_limit] [expr {[llength $wrong] == 0}] \
    "channels [join $widths {, }] um[first_few $wrong]"
}

# Hold on the neighbour paths is fixed inside the tiles, so nothing sits between them
target jet_finder "channel cells" {
  set block [block_of jet_finder]
  set tiles [tiles_of $block]
  set found {}
  foreach inst [$block getInsts] {
    if {[lsearch $tiles $inst] >= 0} {
      continue
    }
    foreach west [lrange $tiles 0 2] east [lrange $tiles 1 3] {
      if {[inside [$inst getBBox] [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [[$west getBBox] yMax]]} {
        lappend found [$inst getName]
      }
    }
  }
  list [llength $found] none [expr {[llength $found] == 0}] "instances in the three channels[first_few $found]"
}

target jet_finder "keep-out cells" {
  set block [block_of jet_finder]
  set keepout [keepout_box $block]
  set found {}
  foreach inst [$block getInsts] {
    if {[inside [$inst getBBox] {*}$keepout]} {
      lappend found [$inst getName]
    }
  }
  foreach row [$block getRows] {
    if {[inside [$row getBBox] {*}$keepout]} {
      lappend found "row [$row getName]"
    }
  }
  lassign $keepout x0 y0 x1 y1
  list [llength $found] none [expr {[llength $found] == 0}] \
    "instances and rows in x [microns $block $x0] to [microns $block $x1], y [microns $block $y0] to [microns $block $y1][first_few $found]"
}

target jet_finder "keep-out metal" {
  set found [dict get [routed_wiring_of jet_finder] keepout]
  list [llength $found] none [expr {[llength $found] == 0}] \
    "nets with Metal1 to Metal4 wires, vias or pins inside[first_few $found]"
}

target jet_finder "signal layers" {
  signal_layers jet_finder $top_limits
}

target jet_finder "supply layers" {
  supply_layers jet_finder $top_limits
}

if {$failures > 0} {
  puts "layout check: $failures failed"
  exit 1
}
puts "layout check: all passed"
exit 0
