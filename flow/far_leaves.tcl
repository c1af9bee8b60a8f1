# ---------------------------------------------------------------------------
# far_leaves.tcl : far-register leaves of the top raised on the routed wires
# ---------------------------------------------------------------------------
# Sourced by the top's timing ECO after clock_balance.tcl, whose has_room it
# uses. Kept apart from clock_balance.tcl, which the clock-tree stages read.
# The tree stage judges the far-register leaves on placement parasitics. On
# the routed top of run antenna-diodes the 8 latest clk registers, 4.95 to
# 5.10 ns against the top's mean of 4.69 ns at the slow corner, were sort
# capture registers behind far-register buffers, and the flat spread came to
# 0.553 ns. With the routed parasitics loaded, each far-register buffer
# whose leaf mean lies more than LIMIT after the mean of the top's own clk
# registers is driven one level further up, from the input net of the
# buffer that drives it, while that net keeps within the fanout of 8. The
# ECO's reroute and repair then take the changed nets as they take its other
# edits. Returns the buffers raised.
proc raise_late_far_leaves {limit} {
    sta::worst_slack_cmd max
    set leaves {}
    set total 0.0
    set count 0
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set time [dict get $corners slow]
        set total [expr {$total + $time}]
        incr count
        dict lappend leaves [[$iterm getNet] getName] $time
    }
    if {!$count} { error "raise_late_far_leaves: no clk register latency" }
    set mean [expr {$total / $count}]
    set block [ord::get_db_block]
    set raised {}
    dict for {name times} $leaves {
        set leaf_total 0.0
        foreach time $times { set leaf_total [expr {$leaf_total + $time}] }
        set leaf_mean [expr {$leaf_total / [llength $times]}]
        if {$leaf_mean <= $mean + $limit} continue
        set buffer [[[$block findNet $name] getFirstOutput] getInst]
        if {![string match clk_far* [$buffer getName]]} continue
        set input [$buffer findITerm A]
        set above [[[$input getNet] getFirstOutput] getInst]
        if {![string match clk* [$above getName]]} continue
        set upstream [[$above findITerm A] getNet]
        if {![has_room $upstream]} continue
        puts [format "clock_balance: %s, leaf mean %.3f ns against %.3f ns, driven from %s" [$buffer getName] \
            [expr {$leaf_mean * 1e9}] [expr {$mean * 1e9}] [$upstream getName]]
        $input disconnect
        $input connect $upstream
        lappend raised [$buffer getName]
    }
    return $raised
}
