# ---------------------------------------------------------------------------
# spares_bad_input.tcl : spare cell database with one fault
# ---------------------------------------------------------------------------
# SPARE_BAD_EDIT is one of: disconnect INSTANCE PIN, remove INSTANCE,
# move INSTANCE DX DY (um), resize INSTANCE CELL, connect INSTANCE PIN NET.
read_db $::env(SPARE_BAD_SOURCE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

lassign $::env(SPARE_BAD_EDIT) action name argument other
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    error "spares_bad_input: no instance $name"
}

# The spare tie nets are dont_touch, so the flag is lifted before the edit
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}

switch $action {
    disconnect {
        [$inst findITerm $argument] disconnect
    }
    remove {
        odb::dbInst_destroy $inst
    }
    move {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + round($argument * $dbu)}] [expr {$y + round($other * $dbu)}]
        $inst setPlacementStatus LOCKED
    }
    resize {
        $inst swapMaster [[ord::get_db] findMaster $argument]
    }
    connect {
        set iterm [$inst findITerm $argument]
        set net [$block findNet $other]
        if {$net eq "NULL"} {
            error "spares_bad_input: no net $other"
        }
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
    }
    default {
        error "spares_bad_input: unknown edit $action"
    }
}
puts "spares_bad_input: $::env(SPARE_BAD_EDIT)"

write_db $::env(SPARE_BAD_ODB)
