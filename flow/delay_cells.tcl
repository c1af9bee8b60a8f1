# ---------------------------------------------------------------------------
# delay_cells.tcl : own delay cells at input registers, sized by slack
# ---------------------------------------------------------------------------
# Registers fed from the tile's pins need about 0.3 ns of hold delay at the
# fast corner within a 1.0 to 1.5 ns setup budget at the slow one, where a
# delay cell is about 2.7 times slower. Output ports held 0.15 ns past the
# mean edge are alike. Hold repair picks the largest delay cell and stacks
# them, which breaks setup there, so each delay cell that alone drives a
# failing register or port buffer is set to the size that leaves the most
# of both slacks. The sizes' delays over sg13g2_buf_1 (slow, fast) were
# measured on a lane capture register of this tile after the tree.
set ladder {
    sg13g2_buf_1         {0.000 0.000}
    sg13g2_dlygate4sd1_1 {0.140 0.050}
    sg13g2_dlygate4sd2_1 {0.231 0.087}
    sg13g2_dlygate4sd3_1 {0.532 0.203}
}

proc sole_driver {iterm} {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} { return NULL }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [dict exists $::ladder [[[$other getInst] getMaster] getName]]} { return [$other getInst] }
    }
    return NULL
}

# A register's data pin, for an SRAM pin the input of the buffer that drives
# it, or for an output port the input of its port buffer. A delay cell
# between an SRAM pin and its buffer drove the pin at 1.09 ns of slew
# against 0.595 ns (run eco-closure), so it goes before the buffer.
proc endpoint_load {pin} {
    if {![get_property $pin is_port]} {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {[[[$iterm getInst] getMaster] isBlock] && $net ne "NULL" && [llength [$net getITerms]] == 2} {
            foreach other [$net getITerms] {
                set master [[[$other getInst] getMaster] getName]
                if {[$other isOutputSignal] && [string match sg13g2_buf_* $master] && ![dict exists $::ladder $master]} {
                    return [[$other getInst] findITerm A]
                }
            }
        }
        return $iterm
    }
    set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal]} { return $input }
        }
    }
    return NULL
}

proc balance_delays {split_hold {setup_margin 0.15} {hold_margin 0.08} {estimate 1}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set endpoints {}
    foreach side {min max} margin [list $hold_margin $setup_margin] {
        foreach path [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path endpoint]
            if {[get_property $pin direction] eq "input" || [get_property $pin is_port]} {
                dict lappend endpoints [get_full_name $pin] $side
            }
        }
    }

    # The margins are those of the parasitics in use. Without estimate, the
    # parasitics read from a file stand, and no cell is added.
    # With split_hold, a register that misses hold alone gets a cell of its
    # own, or one more where its own is the largest already. One that also
    # misses setup only has its own cell resized.
    set tuned {}
    dict for {name sides} $endpoints {
        set iterm [endpoint_load [sta::find_pin $name]]
        if {$iterm eq "NULL"} continue
        set inst  [sole_driver $iterm]
        set full [expr {$inst ne "NULL" && [[$inst getMaster] getName] eq "sg13g2_dlygate4sd3_1"}]
        if {($inst eq "NULL" || $full) && $split_hold && $sides eq "min"} {
            set location [[$iterm getInst] getLocation]
            if {[[[$iterm getInst] getMaster] isBlock]} { set location [lrange [$iterm getAvgXY] 1 2] }
            # A net held by dont_touch takes no cell, and hold repair is
            # left to mend that register
            if {[catch {insert_buffer -buffer_cell sg13g2_buf_1 \
                    -load_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
                    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
                    -buffer_name input_delay -net_name input_delay_net} message]} {
                puts "balance_delays: no cell before $name ($message)"
            }
            set inst [sole_driver $iterm]
        }
        if {$inst ne "NULL"} { lappend tuned [$inst getName] }
    }

    # A delay cell that hold repair put where paths still share it, such as
    # on an input port's net, is sized by the worst paths through it
    foreach inst [$block getInsts] {
        if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
        if {[get_property [get_pins [$inst getName]/X] slack_max] < $setup_margin} { lappend tuned [$inst getName] }
    }
    set tuned [lsort -unique $tuned]
    if {$estimate} { estimate_parasitics -placement }

    # One cell at a time, so that two cells on one path do not both take
    # the same hold miss. A cell fed by another delay cell that drives only
    # it is sized together with that one, because one step of either alone
    # can be too coarse for the window.
    set done {}
    foreach cell $tuned {
        if {$cell in $done} continue
        set output [get_pins $cell/X]
        set setup  [get_property $output slack_max]
        set hold   [get_property $output slack_min]
        set chain  [list [$block findInst $cell]]
        set before [sole_driver [[$block findInst $cell] findITerm A]]
        if {$before ne "NULL"} { set chain [linsert $chain 0 $before] }
        set slow 0.0
        set fast 0.0
        foreach inst $chain {
            lassign [dict get $::ladder [[$inst getMaster] getName]] cell_slow cell_fast
            set slow [expr {$slow + $cell_slow}]
            set fast [expr {$fast + $cell_fast}]
        }
        set choices [dict keys $::ladder]
        if {[llength $chain] == 2} {
            set choices [concat {*}[lmap first $choices { lmap second $choices { list $first $second } }]]
        }
        set best ""
        set best_score -1e9
        foreach choice $choices {
            set new_slow 0.0
            set new_fast 0.0
            foreach master $choice {
                lassign [dict get $::ladder $master] cell_slow cell_fast
                set new_slow [expr {$new_slow + $cell_slow}]
                set new_fast [expr {$new_fast + $cell_fast}]
            }
            set score [expr {min($setup + $slow - $new_slow - $setup_margin, $hold - $fast + $new_fast - $hold_margin)}]
            if {$score > $best_score} {
                set best $choice
                set best_score $score
            }
        }
        foreach inst $chain master $best {
            replace_cell [sta::find_instance [$inst getName]] $master
            lappend done [$inst getName]
        }
    }
    if {$estimate} { estimate_parasitics -placement }
    return [llength $tuned]
}

