# ---------------------------------------------------------------------------
# top_place.tcl : jet_finder placement of the band's cells
# ---------------------------------------------------------------------------

set pdn_odb     $::env(TOP_PDN_ODB)
set sdc_file    $::env(TOP_SDC)
set tile_lib    $::env(TILE_SLOW_LIB)
set placed_odb  $::env(TOP_PLACED_ODB)
set report_dir  $::env(TOP_REPORT_DIR)

set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set_thread_count $threads
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Design at the slow corner
# ---------------------------------------------------------------------------

read_db $pdn_odb
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $tile_lib
read_sdc $sdc_file

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] is not placed by the floorplan"
  }
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.60

# Spare groups on aclk
# The two spare groups nearest the AXI registers, as global placement left
# them, take aclk and its synchronized reset. Only their flops' clock and
# reset pins change; the groups stay where the floorplan fixed them.
source flow/spare_cells.tcl
set aclk_net [[$block findBTerm aclk] getNet]
set axi_x 0.0
set axi_y 0.0
set axi_registers 0
foreach iterm [$aclk_net getITerms] {
  set inst [$iterm getInst]
  if {[string match spare_* [$inst getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
  set box [$inst getBBox]
  set axi_x [expr {$axi_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set axi_y [expr {$axi_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr axi_registers
}
if {$axi_registers == 0} {
  error "top_place: no register on aclk"
}
set axi_x [expr {$axi_x / $axi_registers}]
set axi_y [expr {$axi_y / $axi_registers}]
set nearest {}
dict for {group centre} [spare_centres $block] {
  lassign $centre x y
  lappend nearest [list [expr {hypot($x - $axi_x, $y - $axi_y)}] $group]
}
foreach item [lrange [lsort -real -index 0 $nearest] 0 1] {
  lassign $item distance group
  set_spare_domain $block $group $aclk_net [$block findNet axi_rst_n]
  puts [format "top_place: spare group %s on aclk, %.0f um from the centre of %d AXI registers" $group \
    [expr {$distance / [$block getDbUnitsPerMicron]}] $axi_registers]
}

repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Tied tile pins
# The end tiles' idle lane and neighbour inputs on the outer edges are tied
# low, one tie cell each from the band's corner. On the 3:1 outline the 96
# wires up the 30 um margin beside tile 3 overflowed global routing into
# the tile (123 overflows). Pins of one edge share a tie cell in groups of
# 8 along the edge, the fanout limit.
set tied {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi} || [string match spare_* [$inst getName]]} continue
  set net [[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] { $iterm isOutputSignal }] 1]] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne "jet_tile"} continue
  set load [lindex $loads 0]
  lassign [$load getAvgXY] ok x y
  dict lappend tied [list [[$load getInst] getName] $master $x] [list $y $inst $net $load]
}
set shared 0
dict for {edge pins} $tied {
  set pins [lsort -integer -index 0 $pins]
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set group [lrange $pins $first [expr {$first + 7}]]
    set net [lindex $group 0 2]
    foreach pin [lrange $group 1 end] {
      lassign $pin y inst old load
      $load disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      $load connect $net
      incr shared
    }
  }
}
puts "top_place: $shared tied tile pins moved onto shared tie cells"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

# SRAM pins
# An SRAM output is rated for 64 fF and an input for a 0.595 ns slew, which
# the band's routed wires exceeded, and repair leaves a net that a macro
# drives as it is. Each output and each switching input but the clocks gets
# a buffer beside its pin.
set dbu [$block getDbUnitsPerMicron]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "jet_tile"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $location \
        -buffer_name sram_output_buffer -net_name sram_output_net
      incr sram_buffers
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
    }
    if {$driver eq "" || [string match sg13g2_tie* $driver]} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location $location -buffer_name sram_input_buffer -net_name sram_input_net
    incr sram_buffers
  }
}
puts "top_place: $sram_buffers SRAM pins buffered"

# Slew and load keep 20%, and no wire runs over 400 um unbuffered, because
# routed wires run longer than these estimates
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 400

# Setup repair at placement, so that the clock tree stage starts from met timing
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $placed_odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report_dir/place_timing.rpt
report_checks -unconstrained -path_delay max -group_path_count 1 > $report_dir/place_unconstrained.rpt

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set summary [open $report_dir/place_summary.txt w]
puts $summary [format "band cell area    %10.0f um2" $cell_area]
puts $summary [format "band row area     %10.0f um2" $row_area]
puts $summary [format "band utilization  %10.1f %% placed" [expr {100.0 * $cell_area / $row_area}]]
puts $summary [format "setup WNS slow    %10.3f ns" [sta::worst_slack -max]]
puts $summary [format "setup TNS slow    %10.3f ns" [sta::total_negative_slack -max]]
close $summary
puts [exec cat $report_dir/place_summary.txt]

# Layout picture without the power grid
if {![info exists ::env(QT_QPA_PLATFORM)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}
set die [$block getDieArea]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/place.png
