# ---------------------------------------------------------------------------
# top_floorplan.tcl : jet_finder die, tiles, SRAMs, keep-out and pins
# ---------------------------------------------------------------------------

set netlist        $::env(TOP_NETLIST)
set tile_lef       $::env(TILE_LEF)
set floorplan_odb  $::env(TOP_FLOORPLAN_ODB)

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set table    RM_IHPSG13_1P_256x16_c2_bm_bist
set fifo     RM_IHPSG13_2P_256x32_c2_bm_bist

# Floorplan figures (um)
set band_utilization  0.53
set channel_width     20.0
set channel_limit     30.0
set tile_margin       30.0
set core_margin       10.0
set macro_halo        10.0
set macro_clearance   20.0
set macro_gap         40.0
set table_inset       10.0
set keepout_size      200.0
set keepout_y         30.0
set row_min_width     70.0
set aspect_min        2.9
set aspect_max        3.1

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# SRAM and tile timing views are read at placement
suppress_message ORD 2011
suppress_message PPL 70

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$table.lef
read_lef $kit/sg13g2_sram/lef/$fifo.lef
read_lef $tile_lef
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $netlist
link_design jet_finder

# Scan flops
# Swapped before the band is sized, so that it holds their real area, and
# before the power grid, which makes scan_replace crash on this kit.
scan_replace

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set dbu   [$block getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set tiles {}
foreach k {0 1 2 3} {
  set inst [$block findInst u_tile$k]
  if {$inst eq "NULL"} {
    fail "tile instance u_tile$k not found"
  }
  lappend tiles $inst
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width  [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# SRAMs sorted by hierarchical name, which carries the lane index
set tables {}
set fifos {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $table {lappend tables [$inst getName]} \
    $fifo  {lappend fifos [$inst getName]}
}
set tables [lsort -dictionary $tables]
set fifos  [lsort -dictionary $fifos]
if {[llength $tables] != 8 || [llength $fifos] != 2} {
  fail "expected 8 $table and 2 $fifo, found [llength $tables] and [llength $fifos]"
}

# Top cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# ---------------------------------------------------------------------------
# Die and band
# ---------------------------------------------------------------------------

set channel_width [snap $channel_width $site_width]
set tile_margin   [snap $tile_margin $site_width]
set core_margin_x [snap $core_margin $site_width]
set core_margin_y [snap $core_margin $row_height]
set tile_pitch    [expr {$tile_width + $channel_width}]
set die_width     [snap [expr {2 * $tile_margin + 4 * $tile_width + 3 * $channel_width}] $site_width]
set core_width    [expr {$die_width - 2 * $core_margin_x}]

# Band height from the top's own cells at the target over the band less SRAMs, halos and keep-out
set table_master [[ord::get_db] findMaster $table]
set fifo_master  [[ord::get_db] findMaster $fifo]
set table_width  [expr {double([$table_master getWidth]) / $dbu}]
set table_height [expr {double([$table_master getHeight]) / $dbu}]
set fifo_width   [expr {double([$fifo_master getWidth]) / $dbu}]
set fifo_height  [expr {double([$fifo_master getHeight]) / $dbu}]

# Rows lost to SRAMs, halos, the keep-out and the strip under the tiles, rounded out to whole rows.
# Along the tables only the stretch between each tile's two tables keeps its rows, and the FIFO
# pair sits on the core's south-east corner.
set tile_rows    [expr {ceil($macro_halo / $row_height)}]
set table_rows   [expr {ceil(($table_height + 2 * $macro_halo) / $row_height) + 1}]
set fifo_rows    [expr {ceil(($fifo_height + $macro_halo) / $row_height)}]
set keepout_rows [expr {ceil($keepout_size / $row_height) + 1}]
set middle       [expr {$tile_width - 2 * ($table_inset + $table_width + $macro_halo)}]
set blocked_area [expr {$core_width * $tile_rows * $row_height \
                      + ($core_width - 4 * $middle) * $table_rows * $row_height \
                      + (2 * $fifo_width + $macro_gap + $macro_halo) * $fifo_rows * $row_height \
                      + $keepout_size * $keepout_rows * $row_height}]
set band_area    [expr {$cell_area / $band_utilization + $blocked_area}]
set band_rows    [expr {int(ceil($band_area / $core_width / $row_height))}]
set band_bottom  $core_margin_y
set band_top     [expr {$band_bottom + $band_rows * $row_height}]
set die_height   [snap [expr {$band_top + $tile_height + $tile_margin + $core_margin_y}] $row_height]

puts [format "Top cells     %10.0f um2" $cell_area]
puts [format "Die           %10.2f x %.2f um" $die_width $die_height]
puts [format "Band          %10.2f um high, %d rows" [expr {$band_top - $band_bottom}] $band_rows]

# The chip's slot takes a block of about 3:1
set aspect [expr {$die_width / $die_height}]
puts [format "Aspect        %10.3f" $aspect]
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  fail [format "die aspect ratio %.3f (%.2f x %.2f um) is outside %.1f to %.1f" $aspect $die_width $die_height $aspect_min $aspect_max]
}

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Metal1 to Metal5 on the cell grid
make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# Rows only in the band: the tile row and its channels stay free of cells
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > round($band_top * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------

# All four R0 at one y, so that every west pin meets its west neighbour's east pin
foreach inst $tiles k {0 1 2 3} {
  set x [expr {$tile_margin + $k * $tile_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $band_top] -orientation R0 -exact
}

foreach inst $tiles {
  if {[$inst getOrient] ne "R0"} {
    fail "[$inst getName] is [$inst getOrient], not R0"
  }
}

# Neighbour and wrap nets join an east pin to the next tile's west pin at equal y
set pairs {0 0 0}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set ends {}
  foreach iterm $iterms {
    set k [lsearch $tiles [$iterm getInst]]
    if {$k >= 0} {
      lappend ends [list $k [$iterm getBBox] [$iterm getName]]
    }
  }
  if {[llength $ends] != 2} {
    continue
  }
  lassign [lsort -integer -index 0 $ends] west east
  lassign $west west_tile west_box west_name
  lassign $east east_tile east_box east_name
  if {$east_tile != $west_tile + 1} {
    fail "net [$net getName] joins u_tile$west_tile and u_tile$east_tile, which are not neighbours"
  }
  set west_y [expr {[$west_box yMin] + [$west_box yMax]}]
  set east_y [expr {[$east_box yMin] + [$east_box yMax]}]
  if {$west_y != $east_y} {
    fail "$west_name and $east_name are [expr {abs($west_y - $east_y) / 2.0 / $dbu}] um apart in y"
  }
  lset pairs $west_tile [expr {[lindex $pairs $west_tile] + 1}]

  # Channel nets stay pin to pin: no repair buffer may land in a channel
  $net setDoNotTouch 1
}
puts "Channel pin pairs at equal y: $pairs"

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# Signal pins of a kit SRAM lie on one edge: return bottom or top
proc pin_edge {master} {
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
  return [expr {$low > $high ? "bottom" : "top"}]
}

proc facing {master side} {
  set edge [pin_edge $master]
  if {($side eq "south") == ($edge eq "bottom")} {
    return R0
  }
  return MX
}

# Tables two per tile (lanes 2k, 2k+1), one under each end, pins south into the logic strip
set table_orient [facing $table_master south]
set table_y [expr {$band_bottom + [snap_down [expr {$band_top - $macro_gap - $table_height - $band_bottom}] $row_height]}]
foreach name $tables lane {0 1 2 3 4 5 6 7} {
  set tile_x [expr {$tile_margin + ($lane / 2) * $tile_pitch}]
  if {$lane % 2 == 0} {
    set x [snap [expr {$tile_x + $table_inset}] $site_width]
  } else {
    set x [snap_down [expr {$tile_x + $tile_width - $table_inset - $table_width}] $site_width]
  }
  place_macro -macro_name $name -location [list $x $table_y] -orientation $table_orient -exact
}

# FIFO halves side by side in the south-east corner, pins north
set fifo_orient [facing $fifo_master north]
set fifo_x [snap_down [expr {$die_width - $core_margin_x - $fifo_width}] $site_width]
foreach name [lreverse $fifos] {
  place_macro -macro_name $name -location [list $fifo_x $band_bottom] -orientation $fifo_orient -exact
  set fifo_x [snap_down [expr {$fifo_x - $macro_gap - $fifo_width}] $site_width]
}

set sram_insts {}
foreach name [concat $tables $fifos] {
  lappend sram_insts [$block findInst $name]
}

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------

# The process monitor and temperature sensor sit here: no rows, no cells, nothing on Metal1 to Metal4
set keepout_x [expr {$die_width / 2 - 500.0}]
set keepout [list [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
                  [expr {round(($keepout_x + $keepout_size) * $dbu)}] [expr {round(($keepout_y + $keepout_size) * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# A row shorter than the TopMetal1 pitch could miss the straps of one supply, so it goes
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Split the rows that cross the keep-out
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $keepout_x0 || [$box xMin] >= $keepout_x1 || [$box yMax] <= $keepout_y0 || [$box yMin] >= $keepout_y1} {
    continue
  }
  set name   [$row getName]
  set orient [$row getOrient]
  set width  [$site getWidth]
  set y      [lindex [$row getOrigin] 1]
  set west   [expr {($keepout_x0 - [$box xMin]) / $width}]
  set east_x [expr {[$box xMin] + int(ceil(double($keepout_x1 - [$box xMin]) / $width)) * $width}]
  set east   [expr {([$box xMax] - $east_x) / $width}]
  set shortest [expr {round($row_min_width * $dbu / $width)}]
  odb::dbRow_destroy $row
  if {$west >= $shortest} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orient HORIZONTAL $west $width
  }
  if {$east >= $shortest} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east $width
  }
}

# ---------------------------------------------------------------------------
# Floorplan checks
# ---------------------------------------------------------------------------

proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
  return [expr {hypot($dx, $dy)}]
}

proc inst_box {inst {grow 0}} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

set halo_dbu      [expr {round($macro_halo * $dbu)}]
set clearance_dbu [expr {$macro_clearance * $dbu}]
foreach inst $sram_insts {
  set halo [inst_box $inst $halo_dbu]
  if {[box_gap $halo $keepout] < $clearance_dbu} {
    fail "halo of [$inst getName] is within $macro_clearance um of the keep-out"
  }
  foreach other [concat $sram_insts $tiles] {
    if {$other ne $inst && [box_gap $halo [inst_box $other]] < $clearance_dbu} {
      fail "halo of [$inst getName] is within $macro_clearance um of [$other getName]"
    }
  }
  set box [$inst getBBox]
  if {[$box xMin] < round($core_margin_x * $dbu) || [$box xMax] > round(($die_width - $core_margin_x) * $dbu) \
      || [$box yMin] < round($band_bottom * $dbu) || [$box yMax] > round($band_top * $dbu)} {
    fail "[$inst getName] lies outside the band"
  }
}

foreach west [lrange $tiles 0 2] east [lrange $tiles 1 3] {
  set channel [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
  if {$channel > $channel_limit} {
    fail "channel between [$west getName] and [$east getName] is $channel um"
  }
}


# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Spread ports evenly over one stretch of an edge, in bus order
proc place_ports {ports edge low high} {
  set layer [expr {$edge eq "south" ? "Metal2" : "Metal3"}]
  set size  [expr {$edge eq "south" ? {0.2 1.0} : {1.0 0.2}}]
  set step  [expr {($high - $low) / [llength $ports]}]
  set position [expr {$low + $step / 2}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach port $ports {
    switch $edge {
      west  {set location [list 0 $position]}
      east  {set location [list [expr {double([$die xMax]) / $dbu}] $position]}
      south {set location [list $position 0]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set tower_ports {}
set jet_ports {}
set south_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match tower_* $name]} {
    lappend tower_ports $name
  } elseif {[string match jet_* $name]} {
    lappend jet_ports $name
  } elseif {[regexp {^(s_axi_.*|clk|aclk|rst_n|aresetn|scan_.*|test_mode)$} $name]} {
    lappend south_ports $name
  } else {
    fail "port $name belongs to no pin group"
  }
}

# Towers enter at the height of the logic strip below the tables
place_ports [lsort -dictionary $tower_ports] west [expr {$band_bottom + $macro_halo}] [expr {$table_y - $macro_halo}]

# Jets leave above the FIFO
place_ports [lsort -dictionary $jet_ports] east [expr {$band_bottom + $fifo_height + $macro_gap}] $band_top

# AXI, clocks, resets and scan between the keep-out and the FIFO, near the centre
set fifo_west  [expr {double([[[$block findInst [lindex $fifos 0]] getBBox] xMin]) / $dbu}]
set south_low  [expr {$keepout_x + $keepout_size + $macro_gap}]
set south_high [expr {$fifo_west - $macro_gap}]
set south_pitch [expr {min(4.0, ($south_high - $south_low) / [llength $south_ports])}]
set south_middle [expr {($south_low + $south_high) / 2}]
set south_span [expr {$south_pitch * [llength $south_ports] / 2}]
place_ports [lsort -dictionary $south_ports] south [expr {$south_middle - $south_span}] [expr {$south_middle + $south_span}]

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# A grid of about 170 um over the band. Points on a macro, its halo or the
# keep-out find no free rows and are left out. Every group starts on clk;
# the placement stage moves the two nearest the AXI registers to aclk.
source flow/spare_cells.tcl
set spare_columns 24
set spare_rows    3
set log [open $::env(TOP_REPORT_DIR)/spare_groups.txt w]
set spare_groups [add_spare_grid $block [list [expr {round($core_margin_x * $dbu)}] [expr {round($band_bottom * $dbu)}] \
  [expr {round(($die_width - $core_margin_x) * $dbu)}] [expr {round($band_top * $dbu)}]] $spare_columns $spare_rows \
  [[$block findBTerm clk] getNet] [$block findNet core_rst_n] $log]
if {$spare_groups < 45 || $spare_groups > 50} {
  fail "$spare_groups spare groups built in the band, 45 to 50 expected"
}
close $log
hold_spare_ties $block
lassign [spare_area $block] logic_area spare_area

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set utilization [expr {100.0 * ($cell_area + $spare_area) / $row_area}]
puts [format "Band rows     %10.0f um2" $row_area]
puts [format "Band use      %10.1f %% without spares (cell area over rows)" [expr {100.0 * $cell_area / $row_area}]]
puts [format "Band use      %10.1f %% with %d spare groups (%.0f um2, %.2f %% of cell area)" $utilization $spare_groups \
  $spare_area [expr {100.0 * $spare_area / ($cell_area + $spare_area)}]]
if {abs($utilization - 100.0 * $band_utilization) > 2.0} {
  fail [format "band utilization %.1f %% is more than two points from %.0f %%" $utilization [expr {100.0 * $band_utilization}]]
}

write_db $floorplan_odb
