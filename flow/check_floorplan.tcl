# ---------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets of jet_finder
# ---------------------------------------------------------------------------

set placed_odb     $::env(TOP_PLACED_ODB)
set floorplan_odb  $::env(TOP_FLOORPLAN_ODB)
set tile_odb       $::env(TILE_FLOORPLAN_ODB)
set top_limits     $::env(TOP_LIMITS)
set tile_limits    $::env(TILE_LIMITS)

# Targets (um, percent)
set tile_utilization  58.0
set band_utilization  53.0
set utilization_range 2.0
set channel_limit     30.0
set keepout_size      200.0
set keepout_y         30.0
set table             RM_IHPSG13_1P_256x16_c2_bm_bist
set fifo              RM_IHPSG13_2P_256x32_c2_bm_bist

set failures 0

source flow/layout_common.tcl

# Run one check; a check that cannot run fails
proc check {name body} {
  if {[catch {uplevel #0 $body} result]} {
    set result [list 0 "cannot run: [lindex [split $result \n] 0]"]
  }
  lassign $result ok detail
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-4s  %-20s  %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# First few offenders, for the report line
proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ": [join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? ", ..." : ""}]"
}

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
      set area [expr {$area + double([[$inst getMaster] getArea])}]
    }
  }
  return $area
}

proc limit {file key} {
  set text [read [open $file]]
  if {![regexp "\\\[routing\\\]\[^\\\[\]*\\m$key\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} {
    error "$key not found in $file"
  }
  return $value
}

proc is_flop {master} {
  return [expr {[$master isCore] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

proc is_scan_flop {master} {
  return [expr {[is_flop $master] && [$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"}]
}

# Side of a pin box on the die edge
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box yMax] == [$die yMax]} {return north}
  return none
}

# Edge that a macro's signal pins face once placed
proc facing {inst} {
  set master [$inst getMaster]
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
      incr low
    } elseif {[$box yMax] == [$master getHeight]} {
      incr high
    }
  }
  set bottom [expr {$low > $high}]
  if {[$inst getOrient] in {MX R180}} {
    set bottom [expr {!$bottom}]
  }
  return [expr {$bottom ? "south" : "north"}]
}

proc die_size {block} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
}

# ---------------------------------------------------------------------------
# Utilization at floorplan
# ---------------------------------------------------------------------------

# Tile: cell area over the core less macros
check "tile utilization" {
  set database [odb::dbDatabase_create]
  odb::read_db $database $tile_odb
  set block [[$database getChip] getBlock]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set free [expr {$free - [[$inst getMaster] getArea]}]
    }
  }
  set value [expr {100.0 * [cell_area $block] / $free}]
  list [expr {abs($value - $tile_utilization) <= $utilization_range}] \
    [format "%.1f %% cell area over core less macros (%.0f +- %.0f)" $value $tile_utilization $utilization_range]
}

# Outlines against their goals
check "tile outline" {
  set database [odb::dbDatabase_create]
  odb::read_db $database $tile_odb
  lassign [die_size [[$database getChip] getBlock]] width height
  lassign [goal_bounds $tile_limits die_area_um2] area_min area_max
  list [expr {$area_max ne "" && $width * $height <= $area_max}] \
    [format "die %.2f x %.2f um, %.0f um2 (at most %s)" $width $height [expr {$width * $height}] $area_max]
}

check "top outline" {
  set database [odb::dbDatabase_create]
  odb::read_db $database $floorplan_odb
  lassign [die_size [[$database getChip] getBlock]] width height
  lassign [goal_bounds $top_limits die_area_um2] area_min area_max
  lassign [goal_bounds $top_limits die_aspect_ratio] aspect_min aspect_max
  set aspect [expr {$width / $height}]
  list [expr {$area_max ne "" && $width * $height <= $area_max && $aspect_min ne "" && $aspect_max ne ""
              && $aspect >= $aspect_min && $aspect <= $aspect_max}] \
    [format "die %.2f x %.2f um, %.0f um2 (at most %s), aspect %.3f (%s to %s)" $width $height \
       [expr {$width * $height}] $area_max $aspect $aspect_min $aspect_max]
}

# Band: cell area over its rows, which cover the band less SRAMs, halos and keep-out
check "band utilization" {
  set database [odb::dbDatabase_create]
  odb::read_db $database $floorplan_odb
  set block [[$database getChip] getBlock]
  set rows 0.0
  foreach row [$block getRows] {
    set rows [expr {$rows + double([[$row getBBox] dx]) * [[$row getBBox] dy]}]
  }
  set value [expr {100.0 * [cell_area $block] / $rows}]
  list [expr {abs($value - $band_utilization) <= $utilization_range}] \
    [format "%.1f %% cell area over band less SRAMs, halos, keep-out (%.0f +- %.0f)" $value $band_utilization $utilization_range]
}

# ---------------------------------------------------------------------------
# Placed design
# ---------------------------------------------------------------------------

read_db $placed_odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set keepout_x0 [expr {round(([$die dx] / 2.0 / $dbu - 500.0) * $dbu)}]
set keepout_x1 [expr {$keepout_x0 + round($keepout_size * $dbu)}]
set keepout_y0 [expr {round($keepout_y * $dbu)}]
set keepout_y1 [expr {$keepout_y0 + round($keepout_size * $dbu)}]
set keepout    [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

set tiles {}
foreach k {0 1 2 3} {
  lappend tiles [$block findInst u_tile$k]
}

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------

check "keep-out blockages" {
  set placement 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 \
        && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
      set placement 1
    }
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    if {$layer ni $layers} {
      lappend missing $layer
    }
  }
  list [expr {$placement && [llength $missing] == 0}] \
    "x [microns $keepout_x0] to [microns $keepout_x1], placement [expr {$placement ? "blocked" : "open"}], routing open on [llength $missing] of Metal1 to Metal4[examples $missing]"
}

check "keep-out contents" {
  set found {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} {
      lappend found [$inst getName]
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} {
      lappend found "row [$row getName]"
    }
  }
  list [expr {[llength $found] == 0}] "[llength $found] instances or rows inside[examples $found]"
}

check "keep-out metal" {
  set found {}
  foreach net [$block getNets] {
    foreach_shape $net shape {
      set bottom [lindex [shape_levels $shape] 0]
      if {$bottom >= 1 && $bottom <= 4 && [overlaps $shape {*}$keepout]} {
        lappend found [$net getName]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] <= 4 && [overlaps $box {*}$keepout]} {
          lappend found [$bterm getName]
        }
      }
    }
  }
  set found [lsort -unique $found]
  list [expr {[llength $found] == 0}] "[llength $found] nets with Metal1 to Metal4 shapes inside[examples $found]"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

check "pin sides" {
  set table_bottom [$die yMax]
  set fifo_top 0
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
      $table {set table_bottom [expr {min($table_bottom, [[$inst getBBox] yMin])}]} \
      $fifo  {set fifo_top [expr {max($fifo_top, [[$inst getBBox] yMax])}]}
  }
  set tile_bottom [[[lindex $tiles 0] getBBox] yMin]
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [$bpins getBBox]
    set edge [edge_of $box]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[string match tower_* $name]} {
      set ok [expr {$edge eq "west" && $y < $table_bottom}]
    } elseif {[string match jet_* $name]} {
      set ok [expr {$edge eq "east" && $y > $fifo_top && $y < $tile_bottom}]
    } elseif {[regexp {^(s_axi_.*|clk|aclk|rst_n|aresetn|scan_.*|test_mode)$} $name]} {
      set ok [expr {$edge eq "south" && $x > $keepout_x1 && $x < 3 * [$die xMax] / 4}]
    } else {
      set ok 0
    }
    if {!$ok} {
      lappend wrong "$name $edge"
    }
  }
  list [expr {[llength $wrong] == 0}] "[llength $wrong] ports off their edge[examples $wrong]"
}

# ---------------------------------------------------------------------------
# Tiles and SRAMs
# ---------------------------------------------------------------------------

check "tile row" {
  set widths {}
  set wrong {}
  foreach west [lrange $tiles 0 2] east [lrange $tiles 1 3] {
    set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    lappend widths [microns $channel]
    if {$channel < 0 || $channel > round($channel_limit * $dbu)} {
      lappend wrong "channel [$west getName]-[$east getName]"
    }
    if {[[$east getBBox] yMin] != [[$west getBBox] yMin]} {
      lappend wrong "[$east getName] off the row"
    }
  }
  foreach tile $tiles {
    if {[$tile getOrient] ne "R0"} {
      lappend wrong "[$tile getName] [$tile getOrient]"
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    foreach west [lrange $tiles 0 2] east [lrange $tiles 1 3] {
      if {[overlaps [$inst getBBox] [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [[$west getBBox] yMax]]} {
        lappend wrong "[$inst getName] in a channel"
      }
    }
  }
  list [expr {[llength $wrong] == 0}] "channels [join $widths {, }] um (at most $channel_limit)[examples $wrong]"
}

check "channel pin pairs" {
  set pairs 0
  set wrong {}
  foreach net [$block getNets] {
    set ends {}
    foreach iterm [$net getITerms] {
      set k [lsearch $tiles [$iterm getInst]]
      if {$k >= 0} {
        set box [$iterm getBBox]
        set tile_box [[$iterm getInst] getBBox]
        if {[$box xMin] == [$tile_box xMin]} {
          lappend ends [list $k west [expr {[$box yMin] + [$box yMax]}]]
        } elseif {[$box xMax] == [$tile_box xMax]} {
          lappend ends [list $k east [expr {[$box yMin] + [$box yMax]}]]
        }
      }
    }
    if {[llength $ends] != 2} {
      continue
    }
    lassign [lsort -integer -index 0 $ends] first second
    if {[lindex $first 1] ne "east" || [lindex $second 1] ne "west" || [lindex $second 0] != [lindex $first 0] + 1} {
      continue
    }
    incr pairs
    if {[lindex $first 2] != [lindex $second 2] || [llength [$net getITerms]] != 2} {
      lappend wrong [$net getName]
    }
  }
  list [expr {$pairs > 0 && [llength $wrong] == 0}] "$pairs east-west pairs, [llength $wrong] off in y or not pin to pin[examples $wrong]"
}

check "macro orientation" {
  set wrong {}
  set count 0
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
      $table {set want south} \
      $fifo  {set want north} \
      default {continue}
    incr count
    if {[facing $inst] ne $want} {
      lappend wrong "[$inst getName] faces [facing $inst]"
    }
  }
  list [expr {$count == 10 && [llength $wrong] == 0}] "$count SRAMs, tables face south, FIFO faces north[examples $wrong]"
}

# Outline and macro places of release 1.0, written by flow/macro_positions.tcl
proc release_reference {file} {
  set reference [dict create macros {}]
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[regexp {^(die|core)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)$} $line -> area x0 y0 x1 y1]} {
      if {[dict exists $reference $area]} {
        error "second $area line in $file"
      }
      set box {}
      foreach value [list $x0 $y0 $x1 $y1] {
        lappend box [expr {round($value * $::dbu)}]
      }
      dict set reference $area $box
    } elseif {[regexp {^(\S+)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(\S+)\s+\S+$} $line -> name cell x y orient]} {
      dict set reference macros $name [list $cell [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}] $orient]
    } else {
      error "unparsed line in $file: $line"
    }
  }
  foreach area {die core} {
    if {![dict exists $reference $area]} {
      error "no $area line in $file"
    }
  }
  return $reference
}

# Die and stored core area of release 1.0. The [frozen] outline item takes
# a DEF start's core from its rows, which cover only the band, and the final
# database's core from the stored core area, so it cannot hold the top.
check "release 1.0 outline" {
  set reference [release_reference $::env(MACRO_REFERENCE)]
  set wrong {}
  set found {}
  foreach area {die core} box [list [$block getDieArea] [$block getCoreArea]] {
    set here [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend found "$area [join [lmap value $here {microns $value}]]"
    if {$here ne [dict get $reference $area]} {
      lappend wrong "$area was [join [lmap value [dict get $reference $area] {microns $value}]]"
    }
  }
  list [expr {[llength $wrong] == 0}] "[join $found {, }] um, [llength $wrong] differ from release 1.0[examples $wrong]"
}

# Macro places of release 1.0, so that the top drops in for it
check "macro positions" {
  set reference [dict get [release_reference $::env(MACRO_REFERENCE)] macros]
  set wrong {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set here [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    if {![dict exists $reference $name]} {
      lappend wrong "$name not in release 1.0"
    } elseif {[dict get $reference $name] ne $here} {
      lappend wrong "$name at [microns $x] [microns $y] [$inst getOrient]"
    }
  }
  list [expr {$count == [dict size $reference] && $count == 14 && [llength $wrong] == 0}] \
    "$count macros, [dict size $reference] in release 1.0, [llength $wrong] differ[examples $wrong]"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

check "routing layers" {
  set top_layer [limit $top_limits top_layer]
  set supply_layer [limit $top_limits top_supply_layer]
  set level [[$tech findLayer $top_layer] getRoutingLevel]
  set wrong {}
  set signal_max [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  set clock_max [$block getMaxLayerForClock]
  if {$signal_max ne $top_layer} {
    lappend wrong "signals up to $signal_max"
  }
  if {$clock_max > $level} {
    lappend wrong "clock up to level $clock_max"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $level} {
          lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set supply_max 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          set supply_max [expr {max($supply_max, [[$sbox getTechLayer] getRoutingLevel])}]
        }
      }
    }
  }
  set supply_top [[$tech findRoutingLayer $supply_max] getName]
  if {$supply_top ne $supply_layer} {
    lappend wrong "grid up to $supply_top"
  }
  list [expr {[llength $wrong] == 0}] "signals $signal_max, grid $supply_top (limits $top_layer, $supply_layer)[examples $wrong]"
}

check "tile pin layers" {
  set signal_level [[$tech findLayer [limit $tile_limits top_layer]] getRoutingLevel]
  set supply_layer [limit $tile_limits top_supply_layer]
  set wrong {}
  foreach mterm [[[lindex $tiles 0] getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
          if {[$layer getName] ne $supply_layer} {
            lappend wrong "[$mterm getName] on [$layer getName]"
          }
        } elseif {[$layer getRoutingLevel] > $signal_level} {
          lappend wrong "[$mterm getName] on [$layer getName]"
        }
      }
    }
  }
  set wrong [lsort -unique $wrong]
  list [expr {[llength $wrong] == 0}] "[llength $wrong] tile pins off their layers[examples $wrong]"
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

check "scan flops" {
  set flops 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_flop $master]} {
      incr flops
      if {![is_scan_flop $master]} {
        lappend plain [$inst getName]
      }
    }
  }
  list [expr {$flops > 0 && [llength $plain] == 0}] "$flops flip-flops, [llength $plain] without scan[examples $plain]"
}

# Next chain element after a net: a scan flop's SCD, a tile's scan_in or a scan_out port,
# looked for through buffers, inverters and lockup latches
proc chain_step {net} {
  set queue [list $net]
  for {set depth 0} {$depth < 6 && [llength $queue] > 0} {incr depth} {
    set next {}
    foreach net $queue {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [is_scan_flop $master]} {
          return [list flop $inst]
        }
        if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          return [list tile [$inst findITerm "scan_out\[$index\]"]]
        }
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dllrq)_} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set queue $next
  }
  return {}
}

# Chains are stitched after placement. Before that stage the caller sets
# UNSTITCHED=1, and the chain check is reported as open instead of run.
if {[info exists ::env(UNSTITCHED)] && $::env(UNSTITCHED) eq "1"} {
  puts [format "%-4s  %-20s  %s" OPEN "scan chains" "not checked: chains are not stitched at this stage"]
} else {
check "scan chains" {
  set on_chain [dict create]
  set chains 0
  set top_flops 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    incr chains
    set net [$bterm getNet]
    set length 0
    while 1 {
      set step [expr {$net eq "NULL" ? {} : [chain_step $net]}]
      lassign $step kind item
      if {$kind eq "flop"} {
        if {[dict exists $on_chain $item]} {
          lappend wrong "loop at [$item getName]"
          break
        }
        dict set on_chain $item $index
        incr length
        incr top_flops
        set net [[$item findITerm Q] getNet]
      } elseif {$kind eq "tile"} {
        set net [$item getNet]
      } elseif {$kind eq "port"} {
        if {$item ne "scan_out\[$index\]"} {
          lappend wrong "scan_in\[$index\] ends at $item"
        }
        break
      } else {
        lappend wrong "scan_in\[$index\] breaks after $length flops"
        break
      }
    }
  }
  if {$top_flops == 0} {
    list 0 "not yet checked: no chain is stitched through the top's flops"
  } else {
    foreach inst [$block getInsts] {
      if {[is_scan_flop [$inst getMaster]] && ![dict exists $on_chain $inst]} {
        lappend wrong "[$inst getName] on no chain"
      }
    }
    list [expr {[llength $wrong] == 0}] "$chains chains, $top_flops top flops on them[examples $wrong]"
  }
}
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
