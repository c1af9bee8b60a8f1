# ---------------------------------------------------------------------------
# b1_violations.tcl : spares and base nets under routing violations
# ---------------------------------------------------------------------------
# A held wire over a pin that the patch needs cannot move. Where a violation
# of a changed net lies on a spare cell, that spare is left out of the next
# round, and where it lies on another cell, the base net is given up for
# another of the same function.
proc b1_violations {report changed exclude} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set violations 0
    set spares {}
    set nets {}
    set unresolved 0
    if {[file exists $report]} {
        set file [open $report]
        set sources {}
        foreach line [split [read $file] \n] {
            if {[regexp {srcs: (.*)} $line -> sources]} continue
            if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} continue
            incr violations
            set margin [expr {1.0 * $dbu}]
            set box [list [expr {$x1 * $dbu - $margin}] [expr {$y1 * $dbu - $margin}] [expr {$x2 * $dbu + $margin}] [expr {$y2 * $dbu + $margin}]]
            set resolved 0
            foreach source $sources {
                if {![regexp {^net:(.*)$} $source -> name] || ![dict exists $changed $name]} continue
                foreach iterm [[$block findNet $name] getITerms] {
                    set inst [$iterm getInst]
                    set bbox [$inst getBBox]
                    if {[$bbox xMax] < [lindex $box 0] || [$bbox xMin] > [lindex $box 2] ||
                        [$bbox yMax] < [lindex $box 1] || [$bbox yMin] > [lindex $box 3]} continue
                    if {[string match spare_* [$inst getName]]} {
                        lappend spares [$inst getName]
                        set resolved 1
                    } elseif {![string match b1_* $name]} {
                        lappend nets $name
                        set resolved 1
                    }
                }
            }
            if {!$resolved} { incr unresolved }
        }
        close $file
    }
    set spares [lsort -unique $spares]
    set nets   [lsort -unique $nets]
    puts "b1_route: $violations violations in [file tail $report], spares to leave out: [join $spares { }],\
        base nets to give up: [join $nets { }], $unresolved unresolved"
    set file [open $exclude w]
    foreach name $spares { puts $file "spare $name" }
    foreach name $nets { puts $file "net $name" }
    close $file
}
