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

# A tile's clk pin carries 0.14 pF. Driven by sg13g2_buf_2 it saw 0.45 ns of
# slew at the slow corner (run eco-closure), which the tile's view, timed
# from an ideal edge, does not see, and flat timing put the tiles'
# registers 0.15 ns later than the balance counted. A tile pin is driven by
# sg13g2_buf_8.
proc delay_root {root} {
    set pin [sta::sta_to_db_pin $root]
    lassign [$pin getAvgXY] ok x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cell [expr {[[[$pin getInst] getMaster] isBlock] ? "sg13g2_buf_8" : "sg13g2_buf_2"}]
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
