# ---------------------------------------------------------------------------
# eco_repair.tcl : design and timing repair of the ECO's changed nets
# ---------------------------------------------------------------------------
set out $::env(ECO_DIR)
set_thread_count $::env(THREADS)

read_db $out/edit.odb
source flow/eco_timing.tcl
read_eco_corners
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set block [ord::get_db_block]

# Extracted parasitics of the routed edit, from flow/extract.tcl
read_spef -corner slow $out/edit_slow.spef
read_spef -corner fast $out/edit_fast.spef
set ::clock_tree_built 1
read_sdc constraints/jet_finder.func.sdc
file delete $out/slacks.txt
report_eco_slacks edit $out/slacks.txt

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Only the new cells and the nets whose pins the edit changed may change.
set changed {}
set channel [open $out/edit_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
    dict set changed $name 1
}
close $channel

# State before repair
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
    }]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Fanout first: where a net that the new cells joined now has more loads
# than the limit, the new loads get a buffer of their own beside them.
# Antenna diodes are no loads here, as in sign-off, and the tiles' and
# SRAMs' pins have no fanout limit.
proc signal_loads {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { set iterm } else continue
    }
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set split 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [[$driver getMaster] isBlock]} continue
    set loads [signal_loads $net]
    if {[llength $loads] <= 8} continue
    set new [lmap iterm $loads { if {[string match eco_* [[$iterm getInst] getName]]} { set iterm } else continue }]
    if {[llength $new] < 2 || [llength $loads] - [llength $new] + 1 > 8} {
        error "eco_repair: $name has [llength $loads] loads, [llength $new] of them new, and cannot be split under 8"
    }
    set xs [lmap iterm $new { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $new { lindex [[$iterm getInst] getLocation] 1 }]
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [lmap iterm $new { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] \
        -location $location -buffer_name eco_fanout -net_name eco_fanout_net
    puts "eco: $name had [llength $loads] loads, [llength $new] new ones now behind a buffer"
    incr split
}
puts "eco: $split nets split for fanout"

# Then the kit's repair, with every other cell and net held

set held_cells [lmap inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} continue
    sta::find_instance [$inst getName]
}]
set held_nets [lmap net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || ![dict exists $pins_before [$net getName]]} continue
    sta::find_net [$net getName]
}]
set_dont_touch $held_cells
set_dont_touch $held_nets

repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
unset_dont_touch $held_cells
unset_dont_touch $held_nets

# The prediction: parasitics as extracted, and none on nets that repair made
set new_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $pins_before [$net getName]]} { incr new_nets }
}
puts "eco: $new_nets nets made by repair, timed without parasitics"
report_eco_slacks repaired $out/slacks.txt

# ---------------------------------------------------------------------------
# Placement and routes of what repair changed
# ---------------------------------------------------------------------------
set status_before {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        dict set status_before $name [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        incr changed_cells
    }
}
puts "eco: $changed_cells cells added or resized by repair"
if {$changed_cells} {
    detailed_placement
    check_placement -verbose
}
foreach name [dict keys $status_before] {
    [$block findInst $name] setPlacementStatus [dict get $status_before $name]
}
global_connect

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental
if {$rerouted} {
    source flow/detail_route.tcl
    detail_route $out/repair_drc.rpt $out/repair_antennas.rpt
}
write_db $out/repaired.odb
