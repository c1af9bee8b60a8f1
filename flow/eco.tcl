# ---------------------------------------------------------------------------
# eco.tcl : timing ECO on a routed database, tile or top
# ---------------------------------------------------------------------------
set design $::env(ECO_DESIGN)
set build  $::env(ECO_BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $::env(ECO_IN_ODB)

# Both corners, each with its own views. The SRAMs' fast view is
# characterized at -55 C, the cells' at -40 C.
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow ${cells}_slow_1p08V_125C.lib
read_liberty -corner fast ${cells}_fast_1p32V_m40C.lib
if {$design eq "jet_finder"} {
    foreach {corner memories tile_lib} [list slow slow_1p08V_125C $::env(TILE_SLOW_LIB) fast fast_1p32V_m55C $::env(TILE_FAST_LIB)] {
        read_liberty -corner $corner $srams/RM_IHPSG13_1P_256x16_c2_bm_bist_$memories.lib
        read_liberty -corner $corner $srams/RM_IHPSG13_2P_256x32_c2_bm_bist_$memories.lib
        read_liberty -corner $corner $tile_lib
    }
    set layers Metal2-Metal5
    set test_ports {scan_en test_mode}
} else {
    set layers Metal2-Metal4
    set test_ports {scan_en}
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $layers -clock $layers
set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------
# From flow/extract.tcl, run on the same database
read_spef -corner slow $::env(ECO_SPEF)_slow.spef
read_spef -corner fast $::env(ECO_SPEF)_fast.spef

# Shift paths get hold repair too
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports $test_ports]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc slacks {label} {
    puts [format "eco: %-8s setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::worst_slack -min] [sta::total_negative_slack -min]]
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side] 0]
        puts [format "eco: %-8s worst %s at %s" $label $side [get_full_name [get_property $path endpoint]]]
    }
}
slacks before

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
# Each net's pins and each cell's master and place, to find what changed
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
    }]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# The top's clk subtrees again, from the routed clock wires. Balanced at
# placement, the first routed top read tile pins 0.24 ns apart.
if {$design eq "jet_finder"} {
    source flow/clock_balance.tcl
    puts "eco: [balance_clock_subtrees [clock_subtrees] [tile_insertion $::env(TILE_SLOW_LIB)] 0] clock balance cells"
    source flow/far_leaves.tcl
    puts "eco: far-register buffers driven one level up: [raise_late_far_leaves 0.25e-9]"
    slacks clocked
}

# Lane repeaters
# The placer's repeaters between a lane's output mux and its port buffer
# were moved beside the pin with the launch register, where they only add
# delay to the feedthrough. The one that drives the port buffer goes, which
# leaves the launch path about 0.05 ns of its output hold. On the tile of
# the 3:1 outline every lane had one such repeater 6 um from its port
# buffer, and the feedthrough missed its 1.0 ns by 0.027 ns behind it.
if {$design eq "jet_tile"} {
    set repeaters {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^(westward|eastward)_out\[} [$bterm getName]]} continue
        set chain {}
        set driver [net_driver [$bterm getNet]]
        while {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            lappend chain $driver
            set driver [net_driver [[$driver findITerm A] getNet]]
        }
        if {[llength $chain] >= 2} { lappend repeaters [[lindex $chain 1] getName] }
    }
    # By hand, because remove_buffers stops incremental global routing
    # (GRT-0703)
    foreach name $repeaters {
        set repeater [$block findInst $name]
        set input  [[$repeater findITerm A] getNet]
        set output [[$repeater findITerm X] getNet]
        set loads  [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        foreach iterm $loads { $iterm disconnect }
        odb::dbInst_destroy $repeater
        foreach iterm $loads { $iterm connect $input }
        odb::dbNet_destroy $output
    }
    puts "eco: [llength $repeaters] lane repeaters removed"
    slacks trimmed
}

# Delay cells at the registers and port buffers first, then sizing for
# setup, then hold repair for the rest. The margins are small because these
# are the routed parasitics. repair_design is left out, because with the
# parasitics read from a file it falls back on wire load models (EST-0027)
# and rebuffered the reset tree 0.2 ns slower.
# At the top, the margins cover what the second round lost to the routes
# of its own changes, which it times without parasitics: it repaired to
# +0.032 ns of setup and sign-off read -0.109 ns, and hold went from
# +0.030 to -0.010 ns (run eco-closure). On the 3:1 outline each round lost
# 0.22 to 0.25 ns that way at a setup margin of 0.15 ns and ended at
# -0.117 ns; at 0.35 ns the second round read +0.097 ns once routed
# (run outline-3to1, ECO trial).
if {$design eq "jet_finder"} {
    set setup_margin 0.35
    set hold_margin  0.06
} else {
    set setup_margin 0.03
    set hold_margin  0.03
}
# Capture buffers with hold to spare
# A lane capture buffer from the clock tree stage holds an input port's
# hold at the fast corner. Where its register misses setup and the hold
# slack at the buffer's input still keeps the margin, the buffer goes: on
# the revision B tile eastward_capture[40] missed setup by 0.038 ns behind
# its sg13g2_buf_1 (0.098 ns slow) with 0.134 ns of hold at the register.
if {$design eq "jet_tile"} {
    set captures {}
    foreach inst [$block getInsts] {
        if {![string match *_capture_buffer_* [$inst getName]]} continue
        set output [[$inst findITerm X] getNet]
        set loads  [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1} continue
        set load  [lindex $loads 0]
        set setup [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slack_max]
        set hold  [get_property [get_pins [$inst getName]/A] slack_min]
        if {$setup < $setup_margin && $hold >= 2 * $hold_margin} {
            lappend captures [list [$inst getName] $setup $hold]
        }
    }
    foreach capture $captures {
        lassign $capture name setup hold
        set buffer [$block findInst $name]
        set input  [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm X] getNet]
        set load   [lindex [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
        $load disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $load connect $input
        puts [format "eco: %s removed (setup %.3f ns, hold %.3f ns at its input)" $name $setup $hold]
    }
    puts "eco: [llength $captures] capture buffers removed"
    slacks captured
}

source flow/delay_cells.tcl
set tuned [balance_delays 1 0.03 $hold_margin 0]
incr tuned [balance_delays 0 0.03 $hold_margin 0]
slacks balanced

# A lone delay cell that still misses a margin at its best size, because
# one step of the ladder is too coarse, gets a second cell in front of it
# and the pair is sized together: on the entry-buffer tile a lane capture
# cell (sg13g2_dlygate4sd3_1) missed setup by 0.019 ns at the slow corner
# with 0.094 ns of hold to spare at the fast one, and a step down to
# sg13g2_dlygate4sd2_1 takes 0.30 ns at the slow corner and 0.12 ns at the
# fast one. The pair's delay counts the second cell's own sg13g2_buf_1
# delay, which the ladder leaves out: 0.15 ns (slow) and 0.05 ns (fast), read
# on that capture path.
proc split_coarse_delays {setup_margin hold_margin} {
    set block [ord::get_db_block]
    set own {0.15 0.05}
    set masters [lmap master [dict keys $::ladder] { if {[string match sg13g2_dlygate* $master]} { set master } else continue }]
    set split 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $masters} continue
        set name   [$inst getName]
        set setup  [get_property [get_pins $name/X] slack_max]
        set hold   [get_property [get_pins $name/X] slack_min]
        if {$setup >= $setup_margin && $hold >= $hold_margin} continue
        if {[sole_driver [$inst findITerm A]] ne "NULL"} continue
        lassign [dict get $::ladder $master] slow fast
        set best_single -1e9
        foreach choice [dict keys $::ladder] {
            lassign [dict get $::ladder $choice] new_slow new_fast
            set best_single [expr {max($best_single, min($setup + $slow - $new_slow - $setup_margin, $hold - $fast + $new_fast - $hold_margin))}]
        }
        set best ""
        set best_pair -1e9
        foreach first [dict keys $::ladder] {
            foreach second [dict keys $::ladder] {
                lassign [dict get $::ladder $first]  first_slow first_fast
                lassign [dict get $::ladder $second] second_slow second_fast
                set new_slow [expr {[lindex $own 0] + $first_slow + $second_slow}]
                set new_fast [expr {[lindex $own 1] + $first_fast + $second_fast}]
                set score [expr {min($setup + $slow - $new_slow - $setup_margin, $hold - $fast + $new_fast - $hold_margin)}]
                if {$score > $best_pair} {
                    set best [list $first $second]
                    set best_pair $score
                }
            }
        }
        if {$best_pair <= $best_single + 0.005} continue
        lassign [$inst getLocation] x y
        set dbu [expr {double([$block getDbUnitsPerMicron])}]
        insert_buffer -buffer_cell [lindex $best 0] -load_pins [get_pins $name/A] \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name delay_split -net_name delay_split_net
        replace_cell [sta::find_instance $name] [lindex $best 1]
        puts [format "eco: %s (%s, setup %.3f, hold %.3f ns) split into %s" $name $master $setup $hold [join $best " + "]]
        incr split
    }
    return $split
}
puts "eco: [split_coarse_delays 0.03 $hold_margin] delay cells split"
slacks split

# Setup repair leaves the delay cells alone, because upsizing them to gain
# setup took the hold delay away (a lane capture cell went to sg13g2_buf_2
# and missed hold by 0.09 ns). It removes no buffers, because that move
# crashed on the extracted parasitics (signal 11 in stitchTrees).
set delay_cells [lmap inst [$block getInsts] {
    if {[dict exists $::ladder [[$inst getMaster] getName]] && ![string match sg13g2_buf_* [[$inst getMaster] getName]]
        || [string match input_delay* [$inst getName]] || [string match *_capture_buffer_* [$inst getName]]} {
        sta::find_instance [$inst getName]
    } else continue
}]
set_dont_touch $delay_cells
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
unset_dont_touch $delay_cells
repair_timing -hold -hold_margin $hold_margin
incr tuned [balance_delays 0 0.03 $hold_margin 0]
puts "eco: $tuned delay cells balanced"
slacks repaired

# Top only: slow wires and bare ports
# A net that the router took around an obstacle can carry several times the
# capacitance that setup repair counts for it, and repair left it alone: an
# sg13g2_o21ai_1 in the sort drove 103 fF at 1.55 ns of slew, 1.29 ns of the
# path that missed setup by 0.072 ns (run cts-balance). Each signal driver
# with more than 0.8 ns of slew at the slow corner gets a buffer beside it,
# which takes the wire. Input ports that the scan chains stitched straight
# to a register get the port buffer that sign-off asks for (scan_in[16] and
# scan_in[17] in the same run).
if {$design eq "jet_finder"} {
    set slow_wires {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {[get_property $pin is_clock]} continue
        if {[get_property $pin slew_max] > 0.8 && [get_property $pin slack_max] < 0.3} { lappend slow_wires [list $net $driver] }
    }
    foreach item $slow_wires {
        lassign $item net driver
        lassign [$driver getAvgXY] ok x y
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name slow_wire -net_name slow_wire_net \
            -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    }
    puts "eco: [llength $slow_wires] slow wires buffered"
    set bare 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set logic 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^sg13g2_(buf_|dlygate|antenna)} $master]} { set logic 1 }
        }
        if {!$logic} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set dbu [expr {double([$block getDbUnitsPerMicron])}]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer_net \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
        incr bare
    }
    puts "eco: $bare input ports buffered"
}

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets whose pins changed lose their wires. So do the port nets, because
# the router's patches at the pins come back from the database as
# non-orthogonal wires, which it refuses (DRT-1010).
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]
        && ![llength [$net getBTerms]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
source flow/detail_route.tcl
detail_route $build/eco_drc.rpt $build/eco_antennas.rpt
if {$design eq "jet_finder"} {
    source flow/antenna_margin.tcl
    set margin_report $build/[file rootname [file tail $::env(ECO_OUT_ODB)]]_antenna_ratios.rpt
    puts "eco: [repair_near_antennas 10 $margin_report $build/eco_drc.rpt $build/eco_antennas.rpt] diodes at gates\
          within 10% of an antenna limit"
    file delete $margin_report
}

write_db $::env(ECO_OUT_ODB)
