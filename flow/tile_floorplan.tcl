# ---------------------------------------------------------------------------
# tile_floorplan.tcl : tile die, tracks, scan flops and pins
# ---------------------------------------------------------------------------
set build $::env(BUILD_DIR)
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

# Kit views and netlist
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $build/synth.v
link_design jet_tile
read_sdc constraints/jet_tile.func.sdc

# Scan flops
# Swapped before the floorplan is sized, so the die holds their real area,
# and well before the power grid, which makes scan_replace crash on this kit.
scan_replace

# ---------------------------------------------------------------------------
# Die
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Core at 58% utilization, 1.17 wide to high, in whole sites and rows
set site_width 0.48
set row_height 3.78
set utilization 0.58
set aspect 1.17
set core_area [expr {$cell_area / $utilization}]
set rows  [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Margin for the pins, on the track grid: 16 sites and 2 rows (18 tracks)
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "tile die %.2f x %.2f um, cell area %.0f um2, %d rows" $die_width $die_height $cell_area $rows]

# Tracks
# The platform's own tracks miss the cells' pin grid, which these pitches match.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Each west pin faces its east partner at the same y, so abutted tiles line
# up across the channel with no offset.
set partners {
    west_in      east_out
    west_out     east_in
    eastward_in  eastward_out
    westward_out westward_in
}
set west_pins {}
foreach {west east} $partners {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${west}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
            lappend bits $bit
        }
    }
    foreach bit [lsort -integer $bits] {
        lappend west_pins [list $west $bit]
    }
}

# West and east: Metal3, spread evenly over the core's height on whole tracks
set track_y 0.42
set count   [llength $west_pins]
set spacing [expr {int($core_height / $count / $track_y) * $track_y}]
if {$spacing < 2 * $track_y} {
    error "tile_floorplan: $count side pins do not fit on a core $core_height um high"
}
set first_y [expr {round(($die_height - ($count - 1) * $spacing) / 2 / $track_y) * $track_y}]
set index 0
foreach pin $west_pins {
    lassign $pin bus bit
    set y [expr {$first_y + $index * $spacing}]
    set east [dict get $partners $bus]
    place_pin -pin_name "$bus\[$bit\]"  -layer Metal3 -location [list 0.4 $y] \
        -pin_size {0.8 0.2} -force_to_die_boundary
    place_pin -pin_name "$east\[$bit\]" -layer Metal3 -location [list [expr {$die_width - 0.4}] $y] \
        -pin_size {0.8 0.2} -force_to_die_boundary
    incr index
}

# South: every other port, Metal2, in the middle third of the edge. The top's
# tables sit under the outer thirds.
set south_pins {}
foreach bterm [$block getBTerms] {
    regexp {^[^\[]+} [$bterm getName] bus
    if {$bus in $partners} continue
    lappend south_pins [$bterm getName]
}
set track_x 0.48
set spacing [expr {5 * $track_x}]
set count   [llength $south_pins]
set first_x [expr {round(($die_width - ($count - 1) * $spacing) / 2 / $track_x) * $track_x}]
if {$first_x < $die_width / 3 || $first_x + ($count - 1) * $spacing > 2 * $die_width / 3} {
    error "tile_floorplan: $count south pins do not fit in the middle third of $die_width um"
}
set index 0
foreach name $south_pins {
    place_pin -pin_name $name -layer Metal2 -location [list [expr {$first_x + $index * $spacing}] 0.4] \
        -pin_size {0.2 0.8} -force_to_die_boundary
    incr index
}

# Pin pairs must line up exactly
proc pin_box {block name} {
    set pins [[$block findBTerm $name] getBPins]
    if {[llength $pins] != 1} {
        error "tile_floorplan: pin $name is not placed once"
    }
    return [[lindex $pins 0] getBBox]
}
set die_right [expr {round($die_width * $dbu)}]
foreach pin $west_pins {
    lassign $pin bus bit
    set west_box [pin_box $block "$bus\[$bit\]"]
    set east_box [pin_box $block "[dict get $partners $bus]\[$bit\]"]
    if {[$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]
        || [$west_box xMin] != 0 || [$east_box xMax] != $die_right} {
        error "tile_floorplan: $bus\[$bit\] and its partner are not aligned on the west and east edges"
    }
}
puts "tile pins: [llength $west_pins] aligned pairs, [llength $south_pins] on the south edge"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Thirty groups on a 6 x 5 grid over the core, added after the die is sized
# so that the outline stays that of the tile without them
source flow/spare_cells.tcl
set core [$block getCoreArea]
set log  [open $build/spare_groups.txt w]
set groups [add_spare_grid $block [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] 6 5 \
    [[$block findBTerm clk] getNet] [[$block findBTerm rst_n] getNet] $log]
close $log
hold_spare_ties $block
if {$groups != 30} {
    error "tile_floorplan: $groups spare groups built, 30 expected"
}
lassign [spare_area $block] logic_area spare_area
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "tile utilization %.1f %% without spares, %.1f %% with %d spare groups (%.0f um2, %.2f %% of cell area)" \
    [expr {100.0 * $logic_area / $core_area}] [expr {100.0 * ($logic_area + $spare_area) / $core_area}] $groups \
    $spare_area [expr {100.0 * $spare_area / ($logic_area + $spare_area)}]]

write_db $build/floorplan.odb
