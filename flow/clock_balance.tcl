# ---------------------------------------------------------------------------
# clock_balance.tcl : clk subtrees brought to one mean arrival
# ---------------------------------------------------------------------------
# The subtrees are the band's register zones, the clk clock gates and the
# tiles. Each is brought to the latest of them at the slow corner, counting
# a tile as its pin arrival plus the middle of its view's clock tree paths,
# so that the tiles' registers centre on the band's.

proc tile_insertion {tile_lib} {
    set file [open $tile_lib]
    set view [read $file]
    close $file
    set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    set paths {}
    foreach side {min max} {
        if {![regexp [string map [list SIDE $side] $pattern] $view -> delay]} { error "no ${side}_clock_tree_path in $tile_lib" }
        lappend paths $delay
    }
    return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2 * 1e-9}]
}

# Midway between the early and late arrival, as the port budgets count it
proc slow_arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk slow]} { error "no slow clk arrival at [get_full_name $pin]" }
    return [dict get $times clk slow]
}

proc registers_below {iterm} {
    set pins {}
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                lappend nets [[[$load getInst] findITerm X] getNet]
            } elseif {![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1"} {
                lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc subtree_arrival {subtree insertion} {
    lassign $subtree root pins
    if {[llength $pins] == 0} { return [expr {[slow_arrival $root] + $insertion}] }
    set step [expr {max(1, [llength $pins] / 60)}]
    set total 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set total [expr {$total + [slow_arrival [lindex $pins $index]]}]
        incr count
    }
    return [expr {$total / $count}]
}

# The tile's timing views are written with 0.040 ns of clock slew at its
# clk pin at the slow corner, and their clock-to-output arcs hold for that
# slew alone. A pin driven by sg13g2_buf_8 saw 0.045 to 0.050 ns there, and
# flat timing put the tiles' outputs up to 0.008 ns later than the views
# (run clock-pin-slew). A tile pin is driven by sg13g2_buf_16.
proc delay_root {root} {
    set pin [sta::sta_to_db_pin $root]
    lassign [$pin getAvgXY] ok x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cell [expr {[[[$pin getInst] getMaster] isBlock] ? "sg13g2_buf_16" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $cell -load_pins $root -buffer_name clk_balance -net_name clk_balance_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 6.0}]]
}

# Zones, clk gates and tiles, each as its root pin and its registers. The
# clock arrivals are brought up to date first: without that, the gates had
# no arrival yet at the clock tree stage, were left out of its balance and
# sat 1.3 to 1.7 ns early until the ECO stage (run eco-closure).
proc clock_subtrees {} {
    sta::worst_slack_cmd max
    set subtrees {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match clk_zone_* $name] && [$inst findITerm A] ne "NULL"} {
            dict set subtrees $name [list [get_pins $name/A] [registers_below [$inst findITerm X]]]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set times [::clock_arrival::at_vertex [lindex [[get_pins $name/CLK] vertices] 0] rise]
            if {[dict exists $times clk]} {
                dict set subtrees $name [list [get_pins $name/CLK] [registers_below [$inst findITerm GCLK]]]
            }
        } elseif {$master eq "jet_tile"} {
            dict set subtrees $name [list [get_pins $name/clk] {}]
        }
    }
    return $subtrees
}

# A step is about 0.1 ns, and 70% of the gap is taken at once. With
# estimate, the placement parasitics are estimated again each pass.
proc balance_clock_subtrees {subtrees insertion estimate} {
    set cells 0
    set target ""
    for {set pass 0} {$pass < 12} {incr pass} {
        if {$estimate} { estimate_parasitics -placement }
        sta::worst_slack_cmd max
        set arrivals [dict map {name subtree} $subtrees { subtree_arrival $subtree $insertion }]
        if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $arrivals]] }
        set short [dict filter $arrivals script {name time} { expr {$time < $target - 0.04e-9} }]
        puts [format "clock_balance: pass %d, %d subtrees short of %.3f ns" $pass [dict size $short] [expr {$target * 1e9}]]
        if {![dict size $short]} break
        dict for {name time} $short {
            for {set step 0} {$step < max(1, int(0.7 * ($target - $time) / 0.1e-9))} {incr step} {
                delay_root [lindex [dict get $subtrees $name] 0]
                incr cells
            }
        }
    }
    return $cells
}

# ---------------------------------------------------------------------------
# Register leaves
# ---------------------------------------------------------------------------
# The builder balances each gated subtree on its own and leaves leaves one
# level shallower than their neighbours: in the tile of run cts-balance the
# history stages' registers spread over 0.25 ns each, and the leaves' means
# over 0.53 ns. After the subtrees are balanced, every leaf whose mean falls
# short of the target gets buffers of its own in series, placed among its
# registers. Tiles and macros are no leaves.
proc leaf_means {} {
    sta::worst_slack_cmd max
    set leaves {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        dict lappend leaves [[$iterm getNet] getName] [list $pin [dict get $corners slow]]
    }
    set means {}
    dict for {net items} $leaves {
        set total 0.0
        foreach item $items { set total [expr {$total + [lindex $item 1]}] }
        dict set means $net [list [expr {$total / [llength $items]}] [lmap item $items { lindex $item 0 }]]
    }
    return $means
}

# Registers of one clock net can lie far apart: a buffer at the centroid of
# three registers 480 um apart drove them at 189 ps of clock slew at the
# typical corner (run outline-3to1, first tile). Each group of registers
# within 60 um of its first gets a buffer of its own.
proc delay_leaf {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    while {[llength $pins]} {
        lassign [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getLocation] gx gy
        set group {}
        set rest {}
        foreach pin $pins {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
            if {abs($px - $gx) + abs($py - $gy) <= 60 * $dbu} { lappend group $pin } else { lappend rest $pin }
        }
        set pins $rest
        set x 0.0
        set y 0.0
        foreach pin $group {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
            set x [expr {$x + $px / double([llength $group])}]
            set y [expr {$y + $py / double([llength $group])}]
        }
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $group -buffer_name clk_leaf_delay -net_name clk_leaf_delay_net \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
}

# One buffer adds about 0.14 ns to a leaf of 8 registers at the slow corner,
# so a leaf more than half a step short is taken to the nearest whole step.
# Buffers are not taken out again: destroying them left the estimated
# parasitics inconsistent (EST-0104). An empty target means the latest leaf.
proc balance_leaves {target tolerance} {
    set step 0.14e-9
    set cells 0
    for {set pass 0} {$pass < 6} {incr pass} {
        estimate_parasitics -placement
        set means [leaf_means]
        set times [lmap item [dict values $means] { lindex $item 0 }]
        if {$target eq ""} { set target [tcl::mathfunc::max {*}$times] }
        set short 0
        dict for {net item} $means {
            lassign $item time pins
            if {$time >= $target - $tolerance} continue
            set steps [expr {max(1, round(0.8 * ($target - $time) / $step))}]
            for {set index 0} {$index < $steps} {incr index} { delay_leaf $pins }
            incr cells $steps
            incr short
        }
        puts [format "clock_balance: leaf pass %d, %d leaves from %.3f to %.3f ns, %d short of %.3f ns" $pass \
            [dict size $means] [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}] \
            $short [expr {$target * 1e9}]]
        if {!$short} break
    }
    return $cells
}

# A far-register buffer beside its leaf buffer still came up to 0.36 ns late
# (run outline-3to1, clock tree trial): some registers of the sort capture
# tree are placed up to 1,200 um from the rest of it, and the single wire to
# them put 0.65 ns into their buffer. A late one is driven one level further
# up, which served 33 of 36, and one still late from the root net of its
# subtree, the net of the builder's first buffer, through an sg13g2_buf_8
# every 300 um, the last beside that buffer. The clock gate's own net is
# left alone: five such wires on it made its whole subtree 0.9 ns later.
# The leaf balance then pads them.
proc late_far_buffers {target tolerance} {
    estimate_parasitics -placement
    set late {}
    dict for {net item} [leaf_means] {
        lassign $item time pins
        if {$time <= $target + $tolerance} continue
        set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
        if {[string match clk_far* [$buffer getName]]} { lappend late $buffer }
    }
    return $late
}

# Nets within the fanout of 8, counting the driver's own pin
proc has_room {net} {
    return [expr {[llength [$net getITerms]] <= 8}]
}

proc advance_far_leaves {target tolerance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # One level up first, while that is enough
    for {set pass 0} {$pass < 3} {incr pass} {
        set raised 0
        foreach buffer [late_far_buffers $target $tolerance] {
            set input [$buffer findITerm A]
            set above [[[$input getNet] getFirstOutput] getInst]
            if {![string match clkbuf_* [$above getName]]} continue
            set upstream [[$above findITerm A] getNet]
            if {![has_room $upstream]} continue
            $input disconnect
            $input connect $upstream
            incr raised
        }
        puts "clock_balance: far pass $pass, $raised far-register buffers driven one level up"
        if {!$raised} break
    }

    # Then from the subtree's root
    set moved {}
    foreach buffer [late_far_buffers $target $tolerance] {
        set root [[$buffer findITerm A] getNet]
        while {1} {
            set above [[[[$root getFirstOutput] getInst] findITerm A] getNet]
            set driver [$above getFirstOutput]
            if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
            set root $above
        }
        if {![has_room $root]} continue
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $root
        lappend moved $buffer
    }

    # insert_buffer stops on parasitics older than the last connection (EST-0104)
    estimate_parasitics -placement
    foreach buffer $moved {
        lassign [$buffer getLocation] bx by
        lassign [[[[[$buffer findITerm A] getNet] getFirstOutput] getInst] getLocation] dx dy
        set count [expr {int((abs($bx - $dx) + abs($by - $dy)) / (300.0 * $dbu)) + 1}]
        for {set index 1} {$index <= $count} {incr index} {
            set fraction [expr {double($index) / $count}]
            set last [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
            set pin [get_pins [expr {$index > 1 ? [$last getName] : [$buffer getName]}]/A]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -buffer_name clk_far_repeater -net_name clk_far_repeater_net \
                -location [list [expr {($bx + $fraction * ($dx - $bx)) / $dbu}] [expr {($by + $fraction * ($dy - $by)) / $dbu}]]
        }
        puts "clock_balance: [$buffer getName] driven from its subtree's root through $count repeaters"
    }
    return [llength $moved]
}

# Subtrees of the tile's clock gates, each as its gate's clock pin and the
# registers below it
proc gate_subtrees {} {
    sta::worst_slack_cmd max
    set subtrees {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set name [$inst getName]
        dict set subtrees $name [list [get_pins $name/CLK] [registers_below [$inst findITerm GCLK]]]
    }
    return $subtrees
}
