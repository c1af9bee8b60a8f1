# ---------------------------------------------------------------------------
# scan_chains.tcl : chain ordering by location and stitching
# ---------------------------------------------------------------------------
proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bands of the given height, walked east and west in turn, from the south
# or from the north
proc serpentine {insts band {north 1}} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {$y / $band}]
        if {!$north} { set row [expr {-$row}] }
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc by_x {insts} {
    set keyed [lmap inst $insts {list [lindex [location $inst] 0] $inst}]
    return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# The RTL ties each scan_out low through a port buffer, which is moved onto
# the chain's last flop. The tie cell goes once nothing else reads it.
proc stitch_chain {block chain order} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain\[$chain\]_[$inst getName]"]
            $q connect $previous
        }
    }

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffers [lmap iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { $iterm getInst } else { continue }
    }]
    if {[llength $buffers] != 1 || [[lindex $buffers 0] findITerm A] eq "NULL"} {
        error "scan_out\[$chain\] is not driven by one buffer"
    }
    set input [[lindex $buffers 0] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous

    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
}
