# ---------------------------------------------------------------------------
# eco_edit.tcl : copy the ECO cones into the released top
# ---------------------------------------------------------------------------
set out $::env(ECO_DIR)
set_thread_count $::env(THREADS)

read_db $::env(ECO_START_ODB)
source $::env(ECO_CONES)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(TILE_SLOW_LIB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco_edit: instance $name is not in the database" }
    return $inst
}

proc cell_kind {inst} {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || ![string match sg13g2_* $name]} { return macro }
    if {[regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|sighold)} $name]} { return sequential }
    if {[regexp {^sg13g2_(buf_|dlygate)} $name]} { return buffer }
    if {[regexp {^sg13g2_(antenna|fill|decap)} $name]} { return physical }
    return logic
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [cell_kind [$iterm getInst]] ne "physical"} { lappend result $iterm }
    }
    return $result
}

proc input_nets {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend result [$iterm getNet] }
    }
    return $result
}

# The source of a net behind its repair buffers, as {instance pin} or {port name}
proc source_of {net} {
    while 1 {
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms] != 1} { error "eco_edit: net [$net getName] has no driver" }
            return [list port [[lindex $bterms 0] getName]]
        }
        set inst [$iterm getInst]
        if {[cell_kind $inst] ne "buffer"} {
            return [list [$inst getName] [[$iterm getMTerm] getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The net of a list whose nearest load is closest to the anchor, and that
# distance in database units
proc nearest {nets anchor} {
    set best NULL
    set best_distance 1e18
    foreach net [lsort -unique $nets] {
        foreach iterm [loads $net] {
            lassign [centre [$iterm getInst]] x y
            set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

proc nearest_net {nets anchor} {
    lindex [nearest $nets $anchor] 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------------------
# Checks on the input
# ---------------------------------------------------------------------------
# Every register, driver cell and master that the cones name must exist
# before anything is changed.
foreach cone $eco_cones {
    foreach output [dict get $cone outputs] {
        lassign $output register pin
        if {[[find_inst $register] findITerm $pin] eq "NULL"} { error "eco_edit: $register has no pin $pin" }
    }
    foreach input [dict get $cone inputs] {
        lassign $input id kind name pin
        if {$kind eq "cell"} {
            set inst [find_inst $name]
            if {[$inst findITerm $pin] eq "NULL"} { error "eco_edit: $name has no pin $pin" }
        } elseif {[$block findBTerm $name] eq "NULL"} {
            error "eco_edit: port $name is not in the database"
        }
    }
    foreach cell [dict get $cone cells] {
        lassign $cell name master pins
        if {[[ord::get_db] findMaster $master] eq "NULL"} { error "eco_edit: no master $master" }
    }
}

# ---------------------------------------------------------------------------
# State before the edit
# ---------------------------------------------------------------------------
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]
    }]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
set status_before {}
foreach inst [$block getInsts] {
    dict set status_before [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------
set added   {}
set old_all {}
set groups  {}
set anchors {}
foreach cone $eco_cones {
    set group [dict get $cone group]

    # Old cone, back from each D pin to registers, macros and ports
    set old {}
    set stack {}
    foreach output [dict get $cone outputs] {
        lassign $output register pin
        lappend stack [[[find_inst $register] findITerm $pin] getNet]
    }
    set visited {}
    while {[llength $stack]} {
        set net   [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        set iterm [driver $net]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {[cell_kind $inst] ni {logic buffer}} continue
        if {$inst ni $old} {
            lappend old $inst
            lappend stack {*}[input_nets $inst]
        }
    }
    set logic [lmap inst $old { if {[cell_kind $inst] eq "logic"} { set inst } else continue }]
    if {![llength $logic]} { error "eco_edit: $group has no old logic" }
    foreach inst $old { dict set old_all [$inst getName] 1 }

    # The new cells go where the old logic stood
    set xs [lmap inst $logic { lindex [centre $inst] 0 }]
    set ys [lmap inst $logic { lindex [centre $inst] 1 }]
    set anchor [list [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}] [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]]
    dict set anchors $group $anchor

    # Nets that fed the old logic, by source behind the repair buffers and
    # by polarity. The synthesis of the patched RTL may read a source
    # inverted where release 1.0 read it straight, or the other way round:
    # release 1.0 inverts access_addr[1] and access_addr[2] beside their
    # registers and carries the inverted bits across the band.
    set fed {}
    foreach inst $logic {
        foreach net [input_nets $inst] {
            set source [source_of $net]
            set driver_inst [$block findInst [lindex $source 0]]
            if {$driver_inst ne "NULL" && [lsearch -exact $logic $driver_inst] >= 0
                && [string match sg13g2_inv_* [[$driver_inst getMaster] getName]]} {
                dict lappend fed [list {*}[source_of [[$driver_inst findITerm A] getNet]] inverted] $net
            } elseif {$driver_inst eq "NULL" || [lsearch -exact $logic $driver_inst] < 0} {
                dict lappend fed [list {*}$source straight] $net
            }
        }
    }

    # Cone inputs by their database source
    set sources {}
    foreach input [dict get $cone inputs] {
        lassign $input id kind name pin
        if {$kind eq "cell"} {
            set own [[[find_inst $name] findITerm $pin] getNet]
            dict set sources $id [list [list [db_name $name] $pin] $own]
        } else {
            set own [[$block findBTerm $name] getNet]
            dict set sources $id [list [list port $name] $own]
        }
        if {$own eq "NULL"} { error "eco_edit: source $name $pin of $group drives no net" }
    }

    # An inverter of a cone input is not copied where the old logic already
    # read that input inverted: its loads join the inverted net instead.
    set nets   {}
    set copied {}
    foreach cell [dict get $cone cells] {
        lassign $cell name master pins
        set pin_nets [dict create {*}$pins]
        if {[string match sg13g2_inv_* $master] && [dict exists $sources [dict get $pin_nets A]]} {
            set key [list {*}[lindex [dict get $sources [dict get $pin_nets A]] 0] inverted]
            if {[dict exists $fed $key]} {
                set net [nearest_net [dict get $fed $key] $anchor]
                dict set nets [dict get $pin_nets Y] $net
                puts "eco_edit: $group inverter of [lindex $key 0] [lindex $key 1] joins [$net getName]"
                continue
            }
        }
        lappend copied $cell
    }

    # Each input that a copied cell reads joins the net that fed the old
    # logic straight, unless the old logic read it inverted much nearer the
    # lane (by 100 um or more), where it gets an inverter of its own from
    # that net. A source that the old logic did not read joins its own net.
    set read {}
    foreach cell $copied {
        foreach {pin id} [lindex $cell 2] { dict set read $id 1 }
    }
    set inverters {}
    set margin [expr {100 * $dbu}]
    foreach id [dict keys $sources] {
        if {![dict exists $read $id]} continue
        lassign [dict get $sources $id] source own
        set straight [list NULL 1e18]
        set inverted [list NULL 1e18]
        if {[dict exists $fed [list {*}$source straight]]} { set straight [nearest [dict get $fed [list {*}$source straight]] $anchor] }
        if {[dict exists $fed [list {*}$source inverted]]} { set inverted [nearest [dict get $fed [list {*}$source inverted]] $anchor] }
        if {[lindex $straight 0] ne "NULL" && [lindex $straight 1] <= [lindex $inverted 1] + $margin} {
            set net [lindex $straight 0]
            puts "eco_edit: $group input $source joins [$net getName]"
        } elseif {[lindex $inverted 0] ne "NULL"} {
            set net [odb::dbNet_create $block eco_${group}_$id]
            lappend inverters [list sg13g2_inv_1 [list A [lindex $inverted 0] Y $net]]
            puts "eco_edit: $group input $source from [[lindex $inverted 0] getName] through an inverter"
        } else {
            set net $own
            puts "eco_edit: $group input $source joins its source net [$net getName]"
        }
        dict set nets $id $net
    }

    # Each output takes over the net that the old logic drove, so that the
    # buffers between it and the register stay
    foreach output [dict get $cone outputs] {
        lassign $output register pin id
        set net [[[find_inst $register] findITerm $pin] getNet]
        while 1 {
            if {[llength [loads $net]] != 1} { error "eco_edit: [$net getName] before $register has other loads" }
            set iterm [driver $net]
            if {$iterm eq "NULL"} { error "eco_edit: [$net getName] before $register has no driver" }
            if {[cell_kind [$iterm getInst]] ne "buffer"} break
            set net [[[$iterm getInst] findITerm A] getNet]
        }
        if {[cell_kind [$iterm getInst]] ne "logic"} { error "eco_edit: $register is fed by [[$iterm getInst] getName] directly" }
        $iterm disconnect
        dict set nets $id $net
    }

    # New cells and their inner nets
    set new_cells {}
    set index 0
    foreach cell $copied {
        lassign $cell name master pins
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_${group}_$index]
        incr index
        foreach {pin id} $pins {
            if {![dict exists $nets $id]} {
                dict set nets $id [odb::dbNet_create $block eco_${group}_$id]
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco_edit: $master has no pin $pin" }
            $iterm connect [dict get $nets $id]
        }
        lappend new_cells $inst
    }
    foreach inverter $inverters {
        lassign $inverter master pins
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_${group}_$index]
        incr index
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        lappend new_cells $inst
    }
    foreach inst $new_cells {
        $inst setLocation {*}$anchor
        $inst setPlacementStatus PLACED
        lappend added $inst
        dict set groups [$inst getName] $group
    }
    puts "eco_edit: $group [llength $new_cells] cells at [format {%.2f %.2f} [expr {[lindex $anchor 0] / $dbu}] [expr {[lindex $anchor 1] / $dbu}]] um, [llength $logic] old logic cells"
}

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------
# Old cone cells whose outputs reach no load go, and so do the diodes left
# on their nets.
set removed {}
set changed 1
while {$changed} {
    set changed 0
    foreach name [dict keys $old_all] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set live 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [loads $net]] || [llength [$net getBTerms]])} { set live 1 }
        }
        if {$live} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            $iterm disconnect
            if {![llength [loads $net]] && ![llength [$net getBTerms]]} {
                foreach diode [$net getITerms] {
                    lappend removed [[$diode getInst] getName]
                    odb::dbInst_destroy [$diode getInst]
                }
                if {[driver $net] eq "NULL"} { odb::dbNet_destroy $net }
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        set changed 1
    }
}
puts "eco_edit: [llength $added] cells added, [llength $removed] removed"
global_connect

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------
# Every cell of release 1.0 is locked, so only the new cells move to free
# sites.
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement -verbose
set moved 0
foreach inst $added {
    lassign [dict get $anchors [dict get $groups [$inst getName]]] x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
}
puts [format "eco_edit: new cells at most %.2f um from their anchors" [expr {$moved / $dbu}]]
write_db $out/edit_placed.odb

# ---------------------------------------------------------------------------
# Routes of the changed nets
# ---------------------------------------------------------------------------
# Port nets lose their wires too, because the router's patches at the pins
# come back from the database as non-orthogonal wires, which it refuses
# (DRT-1010).
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]
        && ![llength [$net getBTerms]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
puts "eco_edit: [llength $rerouted] nets rerouted"
global_route -end_incremental

source flow/detail_route.tcl
detail_route $out/edit_drc.rpt $out/edit_antennas.rpt

# Release 1.0's cells take their placement status back
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status_before $name]} { $inst setPlacementStatus [dict get $status_before $name] }
}
write_db $out/edit.odb

# ---------------------------------------------------------------------------
# Records of the edit
# ---------------------------------------------------------------------------
set file [open $out/edit_cells.txt w]
foreach inst $added {
    puts $file "added   [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort $removed] {
    puts $file "removed $name"
}
close $file

# Changed nets, the diodes of antenna repair counted
set file [open $out/edit_nets.txt w]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    puts $file $name
}
close $file

set file [open $out/removed.toml w]
puts $file "# Generated by flow/eco_edit.tcl from the ECO's edit; do not edit."
puts $file "\[frozen\]"
puts $file "except = \["
foreach name [lsort $removed] {
    puts $file "    \"[string map {\\ \\\\} $name]\","
}
puts $file "\]"
puts $file "reason = \"gates of release 1.0 that drive nothing once the new bin encoders and STATUS read bit are in\""
close $file
