# ---------------------------------------------------------------------------
# b1_strip.tcl : changed nets without wires, as DEF for routing
# ---------------------------------------------------------------------------
set out $::env(B1_DIR)
read_db $out/edit.odb
set block [ord::get_db_block]

set changed {}
set file [open $out/changed_nets.txt]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "b1_strip: changed net $name is not in the database" }
    lappend changed $net
}
close $file

# A port net keeps its wires: none may be in the list
foreach net $changed {
    if {[llength [$net getBTerms]]} { error "b1_strip: changed net [$net getName] is a port net" }
}

# B1 keeps Metal5 and above, so no changed net may have a wire there
source flow/layout_common.tcl
foreach net $changed {
    foreach_shape $net shape {
        if {[lindex [shape_levels $shape] 1] >= 5} {
            error "b1_strip: changed net [$net getName] has a wire on Metal5 or above in release 2.0"
        }
    }
}

foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "b1_strip: [llength $changed] changed nets without wires"
write_db $out/stripped.odb
write_def $out/stripped.def
